=====================================================
Hythe Sequencer and Translation Lanes: Unit Datasheet
=====================================================

1 Design
========

``hy_sequencer`` sits between the two receive streams, the insertion engine
and the two transmit interfaces, all in clk_core. It holds one page unit per
port (``hy_sequencer_port``), one dispatcher shared by both ports, the
retirement register and the page trace merge. Each page unit parses its own
receive stream, keeps the build and active row-group records of its port,
owns two ``hy_translate_lane`` instances and builds every reply of its port.
Types that only this unit uses are kept in ``hy_core_pkg``.

A page unit handles one page at a time and takes the header of the next page
only after the reply of the previous one is committed, so the replies of a
port leave in request order. The two page units run independently. They
meet only at the dispatcher, which serves one dictionary fragment or column
reset at a time, and at the retirement register, which routes each result to
the port named in it.

Every translation lane holds two 4K remap buffers in one 8K x 16 array
built through ``hy_sram_1r1w``, which maps onto eight DP16KD blocks. A
retirement writes the build buffer of both lanes of its port, and a lookup
reads the active buffer. The buffer select flips when the page unit swaps
its records.

2 Interfaces
============

The ports of ``hy_sequencer`` are those of the specification (Hythe
Dictionary Unifier Prototype: Specification, section 9.4), with no port
added. Arrays of two are packed arrays indexed by port. The table below
gives their types.

========================================  ====  =====================================
Port                                      Dir   Type
========================================  ====  =====================================
clk_core, reset_n                         in    logic
rx_valid, rx_ready                        --    logic [1:0]
rx_word                                   in    rx_word_t [1:0]
port_reset_request                        in    logic [1:0]
tx_ready, tx_space                        in    logic [1:0]
tx_write, tx_header_write, tx_commit      out   logic [1:0]
tx_data, tx_header_data                   out   logic [1:0][31:0]
tx_header_index                           out   logic [1:0][1:0]
tx_length                                 out   logic [1:0][10:0]
dispatch_valid, dispatch_ready            --    logic
dispatch                                  out   dispatch_t
retire_valid                              in    logic
retire                                    in    retire_t
clear_start                               out   logic, one-clock pulse
engine_status                             in    engine_status_t
trace_dispatch, trace_insert, trace_page  out   trace_event_t, one word a clock each
status                                    out   sequencer_status_t
========================================  ====  =====================================

``hy_translate_lane`` has the ports below. A lookup result appears
``LOOKUP_LATENCY`` (2) clocks after the lookup.

=====================================  ====  =====================================
Port                                   Dir   Meaning
=====================================  ====  =====================================
clk, reset_n                           in
swap                                   in    exchange the build and active buffers
write_enable, write_local, write_code  in    write a 16-bit code into the build
                                             buffer
lookup_valid, lookup_code              in    one code a clock
lookup_size                            in    dictionary size of the active record
lookup_bypass                          in    return the code unchanged
result_valid, result_code              out   translated code, or 0xFFFF at or
                                             above the dictionary size
result_miss                            out   the code was out of range, only with
                                             result_valid
=====================================  ====  =====================================

3 Operation
===========

3.1 Page handling
-----------------

A page unit takes word 0 of a page only in a clock in which tx_ready and
tx_space are both high, so a reply is never started without room for the
largest one. rx_ready is low during reset and in the first clock after it,
so a word offered then is taken one clock later. A page whose length is
below 24 bytes or whose magic is wrong is dropped by the port first (Hythe
RGMII Port: Unit Datasheet, section 3), so none reaches a page unit in the
design. A page unit that receives one anyway drops it to its last word,
counts it in pages_bad and traces an ERROR word. The header checks then run
in one clock, and a page that fails them is drained and answered with
BAD_PAGE, count 0 and info 0.

Dictionary fragments and column resets request the dispatcher. A data page
is translated at once when it names the active record, waits for the build
record to retire when it names that record, and is answered with NO_REMAP
otherwise.

3.2 Dispatch
------------

The dispatcher grants the oldest request, and breaks a tie between requests
that rise in the same clock as given in Hythe Dictionary Unifier Prototype:
Specification, section 6.1. Each grant takes the next dispatch number, which
counts from 0 after reset, and writes a DISPATCH word. The values of a
fragment then pass from the receive stream through one output register to
the engine at one value a clock, with the port, local index and last flag of
dispatch_t. Extra payload words after the last value are drained.

3.3 Retirement
--------------

Every retirement is registered once and then written into the build buffer
of both lanes of its port. One clock later, after the write edge, the value
counts toward its record, its code (0xFFFF for TABLE_FULL, ECC_ERROR and
WALK_LIMIT) is appended to the open dictionary reply, and a failed outcome
fails the record. An INSERT word is written for every retirement, in
retirement order.

3.4 Records
-----------

The build record follows the fragment rules of the specification (section
4.1). A fragment joins the record when the dispatcher grants it, so the
record holds exactly the fragments dispatched so far. The COLUMN_RESET
status that a column reset writes at the reopen is applied ahead of a
fragment granted in that clock, because that fragment is dispatched after
the column reset. A data page of the build row group waits until the
dispatched and retired counts of the record are equal and then swaps in the
build record (Hythe Dictionary Unifier Prototype: Specification, section
4.2), failing an incomplete dictionary with DICT_INCOMPLETE and writing a
ROW_GROUP word. A row group keeps its first failure. ROW_GROUPS_FAILED
counts each record once, when its status first leaves OK.

3.5 Translation
---------------

Each receive word carries four codes, which the two lanes translate in two
clocks. A lane returns remap[c] for a code below the dictionary size and
0xFFFF otherwise. For a failed row group or NO_REMAP the lanes return the
codes unchanged. Results are packed two to a transmit word, first code in
bits 31:16. For a page with an odd count, lane 1 makes no lookup for the
slot after the last code, so that half of the last reply word is zero and
never counts as out of range, whatever bytes the request carries there.

3.6 Replies
-----------

Payload words are appended as they are produced. When the last one is
written, the header words are written in the order 3, 2, 1, 0 through
tx_header_write, so the status in word 0 is always the final one, and
tx_commit follows with 16 + 2 x count bytes. A data page writes its
DATA_PAGE word with the commit.

3.7 Column reset
----------------

A granted column reset holds the dispatcher and cuts every build record, on
both ports, whose dictionary is incomplete and whose status is still OK. It
waits until the output register is empty, the engine is idle and no
retirement is in the pipeline, pulses clear_start, and waits for clear_busy
to rise and fall. Dispatch then reopens, every cut record that is still OK
is failed with COLUMN_RESET, and the requesting port writes its reply with
the dispatch number in the info field. From the grant to the reopen a data
page that needs a record swap waits. The engine must raise clear_busy in
some clock after the pulse, or the dispatcher stays held.

3.8 Port reset
--------------

A rising edge of port_reset_request fails the build record of that port with
PORT_RESET unless its dictionary is complete or a column reset has cut it.
The frames that the port still delivers are handled as usual.

3.9 Trace order
---------------

The replay of the reference model counts the DISPATCH words ahead of a
ROW_GROUP word or a port reset word to place that swap or port reset among
the dispatches, so these words must leave in the order in which their events
took effect. Their delays differ, as the table below gives.

==================  ====================  ==========================================
Word                Event                 Written
==================  ====================  ==========================================
DISPATCH            grant                 one clock later, on trace_dispatch
ROW_GROUP           record swap           two clocks later, through the trace
                                          register of the page unit and the page
                                          trace merge
port reset ERROR    port_reset_request    one clock later, by the port (RGMII Port:
                    rises                 Unit Datasheet, section 7.2)
==================  ====================  ==========================================

To keep the order, the dispatcher makes no grant while a page unit holds a
ROW_GROUP word or in a clock in which port_reset_request of either port
rises. The page trace merge takes a ROW_GROUP word ahead of the other port's
word, and port 1 does not swap in a clock in which port 0 swaps, so a
ROW_GROUP word is never delayed beyond two clocks. A swap and a grant in the
same clock never touch the same record, and the DISPATCH word is then
written first. A port reset that rises in the clock of a swap of its port
fails the record before the swap, and its word comes first.

4 Rates
=======

A 1,518-byte frame occupies 1,538 byte times on the wire, 12.3 us, which is
615 clk_core cycles. A full data page of 724 codes takes 362 clocks in the
lanes. With 3 header clocks, 1 check clock, 3 flush clocks, 4 header writes
and 1 commit, the page unit needs about 374 clocks, or 61% of the frame
time, and each port has its own page unit. A dictionary fragment is
dispatched at one value a clock whenever the engine is ready.

The table below gives the figures measured in the unit testbench with no
receive gaps and no engine stalls.

==========================================  ===========  ==========
Quantity                                    Limit        Measured
==========================================  ===========  ==========
full data page, header in to commit         615 clocks   376 clocks
clocks between values inside a fragment     1            1
==========================================  ===========  ==========

5 Choices Beyond the Specification
==================================

The rules below fill places where the specification is silent.

* The dictionary size, first local and count checks apply to dictionary
  fragments, and the count and length checks to data pages. A column reset
  with a nonzero count is BAD_PAGE.
* A fragment with index 0 and a nonzero first local opens a new record that
  is already failed with FRAGMENT_GAP.
* A fragment does not follow when its dictionary size differs from the
  record, or when the record already holds its LAST fragment.
* A NO_REMAP reply echoes the local codes, as a failed row group does, and
  its info field is 0. A column reset reply carries status OK and count 0.
* A DATA_PAGE word is written for every data page, including BAD_PAGE
  replies. A dropped page writes an ERROR word (source 3, reason 3) on
  trace_page.
* A column reset takes effect on the build records at its grant, as a cut,
  and writes COLUMN_RESET into them only at the reopen. Until then the
  status of a cut record stays OK, so a fragment dispatched earlier still
  replies with the status it had before the column reset, and a value of
  that fragment that fails during the drain sets its own status first. A
  cut record counts as failed, so a port reset between the grant and the
  reopen never replaces its COLUMN_RESET. No record is swapped in while it
  is cut, and ROW_GROUPS_FAILED counts a cut record at the reopen.
* INSERT words of failed values carry code 0.
* The reply words are big-endian, the first byte in bits 31:24 of tx_data.

6 Verification
==============

``make test-core`` lints the unit in Verilator and runs the testbench
``tb_sequencer`` on three seeds. Its behavioural engine
(``hy_engine_standin``) takes values in dispatch order, gives each a random
latency of up to 30 clocks, retires in order, allocates codes in order of
first occurrence and models a full table, ECC_ERROR and WALK_LIMIT values
and the clear, which lasts 64 clocks unless a phase sets it longer. The
testbench drives both receive streams with random gaps and checks every
reply word against its own record model, every dispatched value against its
request, the dispatch numbers, the counters and the DISPATCH, INSERT,
DATA_PAGE and ROW_GROUP words. It requires every status code of the
specification (section 3.4) to be replied at least once. Each sweep phase
also fails when it misses the clock alignment that it is written for, and a
sweep against a column reset or a fragment fails when its replies do not
fall on both sides of that event.

The phases of the testbench are listed below in the order in which they
run.

* ordinary traffic on both ports, and transmit room withheld at random
* full data pages at line rate, with an out-of-range code as the last code
* data pages of odd and even counts with 0xFF bytes after the last code
* malformed and dropped requests
* fragment gaps, missing LAST fragments, short dictionaries and NO_REMAP
* ECC_ERROR and WALK_LIMIT values, and a full table
* port reset with one dictionary open and one complete
* column reset in the middle of a row group, and column resets beside
  dictionary traffic of the other port
* a record swap swept in one-clock steps against a column reset of the other
  port, and a port reset swept against a fragment of its own port
* a port reset swept against a column reset of the other port, and a port
  reset 1 to 4 us into a clear of 1,024 clocks, after a column reset of
  either port
* a port reset in the clock after a swap, with a page word or a swap of the
  other port due at the same time
* both ports interleaving 500-value dictionaries
* core reset in mid-traffic, with the next page offered in the first clock
  after the reset

The record model places column resets and port resets by the trace, as the
replay of the reference model does. A reset is applied to the records of a
port ahead of the first fragment or record swap of that port whose DISPATCH
or ROW_GROUP word follows the reset's own word. The testbench takes the
words of one clock in the order of the host trace merge and places the port
reset word one clock after port_reset_request rises, as the port writes it.
A port reset that the trace places after a fragment still reaches that
fragment's reply when the reply carries PORT_RESET, because the values of
the fragment can retire after the reset.

The same target runs ``tb_sequencer_xcheck`` in Icarus. It holds the engine
idle, offers one data page in the first clock after reset and fails on any
unknown value of rx_ready, the transmit strobes, dispatch_valid,
clear_start or a trace valid bit, and on a wrong NO_REMAP reply.

``make ooc-core`` synthesizes ``hy_sequencer`` with its lanes out of
context and fails when the routed clock is below 67 MHz. The results are
kept in the run record of the unit.

7 Resources
===========

The table below gives the out-of-context figures of the final design. The
lane figures come from a separate synthesis of ``hy_translate_lane``.

=====================================  ==========  =========  =======
Block                                  LUT4        Flip-flop  DP16KD
=====================================  ==========  =========  =======
one translation lane                   35          38         8
sequencer with four lanes              3,004       1,540      32
=====================================  ==========  =========  =======
