=====================================================
Hythe Dictionary Unifier Prototype: Specification
=====================================================

1 Design
========

The prototype carries the dictionary-unifier subsystem on an LFE5U-85F-7BG554
(ECP5, 85K LUTs, speed grade 7, caBGA554). Two RGMII ports receive pages in
the UDP page format of Hythe Dictionary Unifier Prototype: External
Interface, section 3. A dictionary page carries 8-byte values of one row
group. Every value is looked up in, or inserted into, a 16,384-entry
global hash table held in eight hash banks, and the global code of every
value is written into the local-to-global remap of its row group. A data page
carries 16-bit local codes, which are translated through the remap of its row
group. Every page is answered on the transmit side of the port it came from.

A 32-bit USB FIFO bridge carries the host register bus and the trace readout.
Trace events are written into an external 512K x 36 synchronous SRAM.

The RTL follows the style of the ASIC. SRAM macros, clock gates and clock
dividers are instantiated through wrapper modules (``hy_sram_1r1w``,
``hy_sram_2clk``, ``hy_clock_gate`` and the PLL wrapper), which become DP16KD
block RAM, clock enables and PLL outputs on the FPGA.

The units are listed in the table below with their clocks.

=====================================  =====  ===================  =====================================
Unit                                   Count  Clocks               Function
=====================================  =====  ===================  =====================================
RGMII port                             2      rx, tx, core         MAC, CRC-32, frame filter, receive
                                                                   and transmit buffers, PAUSE
Insertion lane                         4      core                 hash, walk contexts, chain walk,
                                                                   64-bit compare
Lane arbiter, crossbar, filter         1      core                 4 x 8 bank crossbar, bucket locks
Hash bank                              8      core                 entries, heads, SECDED, clear
Remap and translation lane             4      core                 double-buffered 4K remap
Sequencer and code allocator           1      core                 page order, dispatch, retirement
Trace capture and SRAM controller      1      core, sram           event merge, SRAM ring, overflow
USB bridge, register bus, CSRs         1      usb, core            host commands, registers, readout
Lane and bank counters                 1      core                 chain-length and conflict counters,
                                                                   snapshots into the trace
=====================================  =====  ===================  =====================================

2 Clocks and Resets
===================

2.1 Clocks
----------

The design has six clock domains, given in the table below. PLL0 takes the
25 MHz board oscillator and runs its VCO at 500 MHz. PLL1 takes the bridge
clock and returns it with zero delay.

==========  ==============  =======================  =========================================
Clock       Frequency       Source                   Logic
==========  ==============  =======================  =========================================
clk_core    50 MHz          PLL0                     sequencer, lanes, crossbar, banks, remap,
                                                     CSRs, trace merge, port core sides
clk_sram    100 MHz         PLL0                     SRAM controller
clk_tx      125 MHz         PLL0, with 90 degree     both transmit MACs
                            copy for TXC
clk_rx0/1   125 MHz         PHY RXC, PCLK pin        receive MAC, receive buffer write side
clk_usb     100 MHz         bridge CLK, PLL1         bridge interface, command parser, readout
==========  ==============  =======================  =========================================

A receive clock may be up to 200 ppm away from clk_tx. A unit that sits on a
divided clock receives that clock itself, never a clock and an enable, at its
boundary.

2.2 Resets
----------

Every domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in that domain. Where the reset of
one domain also empties logic on another clock (the core side of the
transmit buffers, the other side of an asynchronous FIFO), that logic keeps
the reset of its own domain and is cleared synchronously at edges of its own
clock. The sources of each reset
are given below.

==========  ==========================================================================
Reset       Sources
==========  ==========================================================================
core        board reset pin, PLL0 lock
sram        board reset pin, PLL0 lock, DOMAIN_RESET.sram
tx          board reset pin, PLL0 lock, DOMAIN_RESET.tx
rx0/rx1     board reset pin, PORTn_CONTROL.reset, receive clock watchdog, drain hold
usb         board reset pin, PLL1 lock
==========  ==========================================================================

What a reset of one domain alone does to the others is given below. No port
accepts a transfer while the logic behind it is in reset, and every
asynchronous FIFO reads as empty to its reader and full to its writer until
both of its sides are out of reset.

==========  ==========================================================================
Reset       Effect on the other domains
==========  ==========================================================================
core        All table, remap and row-group state is lost. Both receive buffers and
            both transmit buffers are emptied, the trace merge and the trace FIFO
            are emptied and their words are counted into an overflow marker.
            Register requests in flight are answered with an error.
rx0/rx1     The receive MAC of that port stops and its partial frame is discarded.
            Committed frames stay in the receive buffer and are drained and answered
            by the core (section 2.3). The other port and the core run on.
tx          Both transmit MACs stop at once, a frame on the wire is cut short and
            both transmit buffers are emptied. Replies built while tx is in reset are
            discarded and counted. Receive and insertion run on.
sram        The SRAM ring is emptied. Trace words that are lost are counted into the
            next overflow marker. The core runs on.
usb         Host commands in flight are lost. Trace words in the readout path are
            counted into an overflow marker. The core runs on and trace capture
            continues into the SRAM.
==========  ==========================================================================

2.3 Receive clock watchdog and port reset
-----------------------------------------

A free-running divider on RXC toggles a bit every 16 receive clocks. No reset
reaches the divider, because the watchdog needs the toggle to release the
reset of that same domain. The bit is synchronized into clk_core, and the
clock is declared lost when it has not changed for 64 core clocks. The clock
is declared alive again after the bit has toggled throughout 256 core clocks.

The port reset is requested by a lost clock or by PORTn_CONTROL.reset. The
receive MAC first stops taking commits and drop events at a receive clock
edge, so a frame is committed whole or not at all, and is then held in reset
while the request lasts. Its partial frame is discarded. When the clock is
lost, no edge can take a commit, and the MAC reset asserts at once. The receive buffer keeps its committed frames and the core keeps
reading them until the committed count is exhausted. Only then are both sides
of the receive buffer reset. The port leaves reset when the clock is alive,
the control bit is clear and the drain has finished, and it accepts the next
frame that starts after that. The open row group of the port is failed with
PORT_RESET when the reset is requested, unless its dictionary is already
complete. The same sequence brings a port up at power-on, while the PHY is
still in reset and RXC is absent.

3 Page Format
=============

The page format, with the framing checks, headers and status codes, is given
in Hythe Dictionary Unifier Prototype: External Interface, section 3.

4 Row Groups and Remap
======================

4.1 Dictionary fragments
------------------------

Each port holds two row-group records, build and active, and each record owns
one remap buffer in both translation lanes of the port. A fragment with index
0 opens a new build record, which replaces whatever the build record held,
even a complete dictionary that no data page used. A fragment with a higher
index continues the build record when its row group, index and first local
index follow the previous fragment of that record exactly. A fragment that
does not follow fails its row group with FRAGMENT_GAP. When it names the row
group of the build record that record is failed, and otherwise it opens a new,
failed, build record. The values of a failed row group are still inserted,
and their codes are still returned.

The dictionary is complete when a fragment with the LAST flag has been
accepted and the values received equal the dictionary size. Every fragment
header carries the dictionary size, so a missing last fragment is seen by the
first data page.

4.2 Data pages and remap swap
-----------------------------

A data page for the row group of the build record waits until every value of
that record that has been dispatched has retired and been written into the
remap. The build record then becomes the active record, and the page and all
later pages of that row group use it. The record that was active is
discarded, so a later page of its row group receives NO_REMAP. A data page
for the row group of the active record uses it at once. A data page for any
other row group is answered with NO_REMAP.

When a record is swapped in with fewer values than its dictionary size, or
without its LAST fragment, the row group is failed with DICT_INCOMPLETE.

4.3 Translation
---------------

Each port has two translation lanes, and each lane translates one code per
core clock. A code c of a good row group is translated to remap[c] when c is
below the dictionary size, and to 0xFFFF otherwise. Remap entries at or
beyond the dictionary size are never read, so a remap buffer is not cleared
between row groups.

4.4 Settled cases
-----------------

The rules below settle cases that the sections above leave open. The model
and the RTL follow them.

* A fragment whose dictionary size differs from that of its record does not
  follow, so it fails the row group with FRAGMENT_GAP.
* A fragment after the LAST fragment of its record does not follow. A
  dictionary is complete only when LAST has been seen and the values received
  equal the dictionary size.
* Fragment 0 with a nonzero first local index opens a record that is already
  failed with FRAGMENT_GAP.
* When the build and the active record hold the same row group, a data page
  swaps in the build record.
* A NO_REMAP reply and the reply to a data page of a failed row group echo the
  local codes, with info 0.
* A BAD_PAGE request is never dispatched. It takes no dispatch number, writes
  no DISPATCH, INSERT, ROW_GROUP or ERROR word and changes no record. The
  dictionary-size and first-local checks apply to dictionary pages only, and
  a column reset with a nonzero count is BAD_PAGE.
* A column reset fails the incomplete build records at the moment it is
  dispatched. A data page that needs a record swap waits from the dispatch of
  a column reset until dispatch reopens, and a fragment dispatched before the
  column reset replies with the status its row group had before it.
* A value whose insertion failed is written into the remap as 0xFFFF, and the
  code field of its INSERT word is zero.
* A corrected ECC error is not written back to the bank.
* A port reset never replaces the first failure of a row group.
* A ROW_GROUP word carries the status of the record after its swap. A DATA_PAGE
  word is written for every data page, BAD_PAGE and NO_REMAP included. A page
  dropped for a short payload or a wrong magic writes an ERROR word (source 3,
  reason 3).
* A fragment joins its record when the dispatcher grants it, so a column reset
  dispatched ahead of the LAST fragment of a row group fails that row group.

5 Hash Table
============

5.1 Layout
----------

A global code is a table slot. Slot s is held in bank s mod 8 at row s div 8.
An entry holds the value, a next pointer and a last flag under one SECDED
code, as the table below gives. The table has 8,192 buckets, and the head of
bucket b is held in bank b mod 8 at row b div 8.

===========  ====  ===============================================================
Word         Bits  Layout (data bits, low first)
===========  ====  ===============================================================
entry data   79    value[63:0], next[77:64], last[78]
entry check  8     Hsiao SECDED over the 79 data bits
head data    15    pointer[13:0], valid[14]
head check   6     Hsiao SECDED over the 15 data bits
===========  ====  ===============================================================

The bucket of a value v is the H3 hash: the XOR of H3_ROW[i] over every bit
i that is set in v. The check bits of a word are the XOR of COLUMN[i] over
every data bit i that is set. The codeword is {check, data}, with the check
bits above the data. H3_ROW, ENTRY_COLUMN and HEAD_COLUMN are generated by
``tools/gen_tables.py`` into one SystemVerilog package and one Python module,
so the RTL and the model cannot differ.

A syndrome of zero is a good word. A syndrome equal to the column of a data
bit, or of weight one for a check bit, is corrected and counted. Any other
nonzero syndrome is uncorrectable.

5.2 Lookup and insert
---------------------

A lookup reads the head of the bucket of the value. When the head is valid
it reads the entry at the head pointer and compares the value, and it
follows next pointers until the value is found or an entry with the last
flag ends the chain. A new value is inserted at the head of its chain. Its
entry is written with the old head as next pointer, and last set when the
old head was not valid, and the head is then written with the new slot. A
walk that has read 16,384 entries without a match or a last flag ends with
WALK_LIMIT.

5.3 Column reset
----------------

A column reset request is a page of its own, and it is dispatched between
fragments with a dispatch number of its own. Dispatch stops, every value in
flight retires and is answered, the code allocator and the bucket locks are
reset, every head is cleared in 1,024 core clocks, and dispatch reopens. The
reply is sent when dispatch reopens. Every build record whose dictionary is
not complete, on either port, is failed with COLUMN_RESET. Complete records
and active records are kept, because their codes were valid in the column in
which they were built.

6 Insertion Order
=================

6.1 Dispatch
------------

Dictionary fragments and column resets of both ports are dispatched one at a
time, in the order in which their headers reach the sequencer. When the
requests of both ports reach it in one clock and the dispatcher is idle, the
port that was not served last goes first, or port 0 when neither has been
served since the core reset. When they reach it in one clock while it is
busy, port 0 goes first. Each request receives the next dispatch number,
which counts from 0 after a core reset and is returned in its reply. The
values of a fragment are dispatched in order, at most one per core clock,
and each value takes the next sequence number.

A value is dispatched only when a retirement queue entry is free for its
sequence number, when no value in flight has the same bucket, and when a walk
context is free. The queue has 32 entries indexed by the sequence number, so
a value that finishes its walk always finds its own entry. Two equal values
have the same bucket, so they never walk at once, and the later one finds the
entry of the earlier one.

6.2 Retirement and code allocation
----------------------------------

Results retire strictly in sequence order, at most one per core clock. A found
value retires with its stored code. A new value receives the next free code,
which is the number of codes in use, and its entry and head are then written.
When all 16,384 codes are in use a new value retires with TABLE_FULL and no
write. A value whose walk ended with ECC_ERROR or WALK_LIMIT retires with that
outcome, no code and no write, so a later lookup of the same value cannot
create a second code for it while the chain is damaged.

The bucket of a value stays locked until its retirement is finished, and for
a new value until the bank has performed both writes. The bank signals this
with a write-done one clock after the write edge. A value counts toward the
completion of its row group only after its remap write is done.

As a result, global codes are allocated in dispatch order of first
occurrence, whichever lane finishes first, and the model reproduces every
code from the dispatch numbers in the replies.

6.3 Hand-off rules
------------------

The rules below were settled while the protocol was model-checked (see the
protocol model document). The RTL follows them, and no bypass is allowed
beyond what they state.

* A walk context is free in the clock after the retirement queue has taken
  its result.
* A queue entry is freed at retirement. The bucket lock alone covers the entry
  and head writes that follow.
* Retiring a new value takes two clocks, the entry write request and then the
  head write request, and the next retirement waits, so the two writes never
  meet on a bank write port.
* Each write passes one crossbar register before the bank write port. The lock
  of a new value is released at the edge at which the head write-done is seen.
  Found, TABLE_FULL, ECC_ERROR and WALK_LIMIT values release their lock at
  their retirement edge.
* Dispatch sees a released lock, a freed queue entry and a freed context one
  clock after the release.
* Only the holder of a bucket lock reads the head of that bucket.
* A walk whose head read is uncorrectable has no old head, so it retires with
  ECC_ERROR and writes nothing.
* The bank read arbiter is round robin, because the models show only that
  progress is possible, not that an arbiter provides it.
* A column reset starts its clear only when no lane is busy, the queue is
  empty, and no write, write-done or lock is pending. The allocator then
  restarts at code 0. Old entries stay in the banks and are unreachable once
  the heads are clear.

7 Trace
=======

The trace words, error sources and overflow rule are given in Hythe
Dictionary Unifier Prototype: External Interface, section 5. The overflow
markers count the lost words exactly, whether they were lost to a full queue
or ring or to a reset of the core, sram or usb domain, and each marker is
placed where its words were lost.

8 Host Bridge
=============

The host commands, register map, bridge cycles and SRAM cycles are given in
Hythe Dictionary Unifier Prototype: External Interface, sections 4 and 6.

9 Unit Interfaces
=================

9.1 Conventions
---------------

Every unit is a SystemVerilog module named ``hy_<unit>``. Types and limits
come from ``hythe_pkg`` and the generated ``hythe_tables_pkg``. Resets are
active low, asynchronous in assertion and already synchronized to the clock
of the logic they reach. A valid and ready pair transfers on a clock edge at
which both are high. Memories are instantiated only through
``hy_sram_1r1w`` and ``hy_sram_2clk``, clock gates through ``hy_clock_gate``,
and I/O cells through the ``hy_io_*`` wrappers. The SRAM data pins use
``hy_io_bidir_reg`` with CAPTURE_FALLING set, which packs the output, tristate
and IDDRX1F input registers into one I/O logic block. Port arrays of two are
indexed by port, and they are packed in the sequencer and unpacked in the host.

9.2 RGMII port
--------------

``hy_rgmii_port`` has the ports below. The receive stream and the transmit
interface are in clk_core.

===========================================================  ====  ==================================================
Port                                                         Dir   Meaning
===========================================================  ====  ==================================================
clk_rx                                                       in    RXC from its PCLK pin
clk_tx, clk_tx90                                             in    transmit clock and its 90 degree copy for TXC
clk_core                                                     in
board_reset_n                                                in    raw board reset, asynchronous
tx_reset_n, core_reset_n                                     in    synchronized resets of clk_tx and clk_core
tx_reset_request                                             in    clk_core, DOMAIN_RESET.tx
rgmii_rxd[3:0], rgmii_rx_ctl                                 in    pins
rgmii_txc, rgmii_txd[3:0], rgmii_tx_ctl                      out   pins
port_config                                                  in    port_config_t, clk_core, static while enable is
                                                                   clear
status (port_status_t)                                       out   clk_core
rx_valid, rx_word, rx_ready                                  --    receive stream (rx_word_t), one committed frame
                                                                   after another
port_reset_request                                           out   clk_core, high while the port reset is requested
tx_ready                                                     out   both sides of the transmit buffer out of reset
tx_space                                                     out   room for a reply of 1,464 bytes
tx_write, tx_data[31:0]                                      in    append a payload word after the reserved header
tx_header_write, tx_header_index[1:0], tx_header_data[31:0]  in    write header word 0 to 3 of the open reply
tx_commit, tx_length[10:0]                                   in    commit the open reply with its UDP payload length
                                                                   in bytes, and reserve the next header
trace_drop                                                   out   ERROR words for dropped frames and port resets
                                                                   (trace_event_t)
===========================================================  ====  ==================================================

9.3 Insertion engine
--------------------

``hy_insertion_engine`` holds the lanes, crossbar, duplicate filter,
retirement queue, code allocator and the eight ``hy_hash_bank`` instances.
Its ports are given below, all in clk_core, with its reset on reset_n.

=========================  ====  ==================================================
Port                       Dir   Meaning
=========================  ====  ==================================================
dispatch_valid/ready       --    one value a clock (dispatch_t)
dispatch                   in
retire_valid, retire       out   one result a clock in sequence order (retire_t),
                                 never stalled by the receiver
clear_start                in    pulse, only while status.idle is high
inject (inject_config_t)   in
inject_taken               out   pulse when an armed injection is applied
status (engine_status_t)   out
trace_ecc (trace_event_t)  out   ERROR words for ECC events
trace_ecc_lost[3:0]        out   ECC events in this clock that found no free ERROR
                                 word, counted by the trace merge into the next
                                 OVERFLOW word
counter_events             out   registered event taps for the counters
                                 (counter_events_t, section 9.6)
=========================  ====  ==================================================

``hy_hash_bank`` has a read port with a fixed latency and a write port, as
below. The testbench watches these ports to check that no read of a locked
head or of a newly allocated slot is issued before its write is performed.

========================================  ====  ==================================================
Port                                      Dir   Meaning
========================================  ====  ==================================================
read_valid, read_head                     in    read a head (read_head high) or an entry
read_row[10:0], read_tag                  in    row (a head row uses bits 9:0), and a 17-bit tag
                                                returned with the data, which carries the row
result_valid, result_tag                  out   fixed latency after the read
result_data[78:0]                         out   corrected data bits (head in bits 14:0)
result_corrected, result_uncorrectable    out   single-bit error corrected, uncorrectable error
entry_write, entry_row, entry_data[78:0]  in    write an entry
head_write, head_row, head_data[14:0]     in    write a head
entry_write_done, head_write_done         out   one clock after the write edge
clear_start, clear_busy                   --    clear every head, clear_busy rises the clock after
                                                clear_start
entry_inject, inject                      in    apply inject_config_t to the next entry write
========================================  ====  ==================================================

The write edge is the edge at which the bank writes its RAM, two clocks after
the write request, because the bank registers the request first.

9.4 Sequencer, remap and translation
------------------------------------

``hy_sequencer`` takes both receive streams, runs the row-group records of
section 4, dispatches to the engine, consumes retirements, writes the remaps,
drives the four ``hy_translate_lane`` instances and builds every reply into
the transmit interfaces. Its ports are given below, all in clk_core. Arrays
of two are indexed by port.

=========================================================  ====  ==============================================
Port                                                       Dir   Meaning
=========================================================  ====  ==============================================
clk_core, reset_n                                          in
rx_valid[2], rx_word[2], rx_ready[2]                       --    receive streams of both ports
port_reset_request[2]                                      in    from the ports, section 2.3
tx_ready[2], tx_space[2]                                   in    transmit interfaces of both ports, section 9.2
tx_write[2], tx_data[2]                                    out
tx_header_write[2], tx_header_index[2], tx_header_data[2]  out
tx_commit[2], tx_length[2]                                 out
dispatch_valid, dispatch, dispatch_ready                   --    to the engine
retire_valid, retire                                       in    from the engine
clear_start                                                out
engine_status                                              in
trace_dispatch                                             out   DISPATCH words
trace_insert                                               out   INSERT words
trace_page                                                 out   ROW_GROUP and DATA_PAGE words
status (sequencer_status_t)                                out   DISPATCH_COUNT, PAGES_BAD, ROW_GROUPS_FAILED
=========================================================  ====  ==============================================

9.5 Host, trace and SRAM
------------------------

``hy_host`` holds the bridge interface, command parser, register bus, CSRs,
trace merge, trace FIFO, SRAM controller and readout. Its ports are given
below.

==================================================================  ====  ==============================================
Port                                                                Dir   Meaning
==================================================================  ====  ==============================================
clk_core, core_reset_n                                              in
clk_sram, sram_reset_n                                              in
clk_usb, usb_reset_n                                                in    clk_usb is the deskewed bridge clock
usb_data[31:0], usb_be[3:0]                                         io    bridge pins, External Interface 6.1
usb_rxf_n, usb_txe_n                                                in
usb_rd_n, usb_wr_n, usb_oe_n                                        out
usb_reset_n_pin                                                     out   bridge reset
sram_clk                                                            out   inverted clk_sram through an ODDR
sram_address[18:0]                                                  out   SRAM pins, External Interface 6.2
sram_data[35:0]                                                     io
sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n                        out
pll_lock[1:0]                                                       in    PLL0 and PLL1 lock, for STATUS
port_config[2]                                                      out   port_config_t
port_status[2]                                                      in    port_status_t
mdio_control[2], mdio_in[2]                                         --    mdio_control_t and the MDIO input bit
domain_reset                                                        out   domain_reset_t, clk_core
engine_status                                                       in
inject, inject_taken                                                --    inject_config_t and its pulse
sequencer_status                                                    in
trace_dispatch, trace_insert, trace_page, trace_ecc, trace_drop[2]  in    trace_event_t, clk_core, one word a clock each
counter_control                                                     out   COUNTER_CONTROL write pulse (counter_control_t)
counter_read, counter_response                                      --    counter register read and its answer
                                                                          (counter_read_t, counter_response_t)
snapshot_period[4:0]                                                out   TRACE_CONTROL[12:8]
trace_enable, cycle_count                                           out   CONTROL.trace_enable and CYCLE_COUNT
snapshot_valid, snapshot_word[35:0]                                 in    snapshot word offered to the trace merge
snapshot_take                                                       out   the merge takes the word in this clock
==================================================================  ====  ==============================================

The MDIO_CONTROL register behind mdio_control is given with the port
registers in Hythe Dictionary Unifier Prototype: External Interface, section
4.3. The source mask of TRACE_CONTROL[21:16] passes from the CSRs to the trace
merge inside ``hy_host`` (``source_mask``), so it adds no port.

9.6 Lane and bank counters
--------------------------

``hy_counters`` holds the counters of External Interface, section 4.4, their
register read multiplexer, the snapshot register and the snapshot
serializer. It is instantiated as ``counters`` in ``hythe_top``, all in
clk_core, and its ports are given below.

===================================  ====  ==============================================
Port                                 Dir   Meaning
===================================  ====  ==============================================
clk, reset_n                         in    clk_core and the core reset
events                               in    counter_events_t from the engine
control                              in    counter_control_t, one clock a write
read                                 in    counter_read_t, one clock a read
response                             out   counter_response_t, one clock, within eight
                                           clocks of the read
trace_enable                         in    CONTROL.trace_enable
snapshot_period[4:0]                 in    TRACE_CONTROL[12:8]
cycle_count[31:0]                    in    CYCLE_COUNT
snapshot_valid, snapshot_word[35:0]  out   the next snapshot word, held until taken
snapshot_take                        in    the merge takes the word in this clock
===================================  ====  ==============================================

The engine copies its events into ``counter_events_t`` through one register,
so every field below describes the clock before the one in which it is seen
at the port.

==============================  ===================================================
Field                           Meaning
==============================  ===================================================
walk_done[4]                    lane l presented a walk result (done_valid)
walk_length[4][14:0]            its chain length
walk_bank[4][2:0]               the bank of its bucket head
request_valid[4]                lane l presented a read request
request_bank[4][2:0]            the bank it named
request_grant[4]                the crossbar granted it
lock_wait                       the dispatch candidate waited on its locked bucket
lock_bank[2:0]                  the bank of that bucket's head
==============================  ===================================================

The register types are given below.

==============================  ===================================================
Type and field                  Meaning
==============================  ===================================================
counter_control_t.write         a COUNTER_CONTROL write with bit 0 or bit 1 set
counter_control_t.clear         bit 0 of that write
counter_read_t.valid            a read of an address from 0x200 to 0x3FF
counter_read_t.address[8:0]     address bits 8:0
counter_response_t.valid        the answer to the read
counter_response_t.unmapped     no such counter
counter_response_t.data[31:0]   the low word, or the latched high word
==============================  ===================================================

10 Budgets
==========

10.1 Line rate
--------------

Line rate is taken with 1,518-byte frames, an 8-byte preamble and a 12-byte
gap, 1,538 byte times a frame. The figures below follow from it and from the
page format (External Interface, section 3).

=============================================  ====================  =========================================
Quantity                                       Value                 Derivation
=============================================  ====================  =========================================
frame time                                     12.304 us             1,538 x 8 ns
frames per port                                81,274 per second
core clocks per frame                          615.2                 12.304 us x 50 MHz
UDP payload of a full frame                    1,472 bytes           1,518 - 14 - 20 - 8 - 4
codes per full data page                       724                   (1,472 - 24) / 2
values per full dictionary fragment            181                   (1,472 - 24) / 8
codes, both ports                              117.7 million/s       2 x 724 x 81,274
translation capacity                           200 million/s         4 lanes x 50 MHz, 59 % load
data page translation time                     362 core clocks       724 / 2 lanes, against 615.2
values, both ports, dictionary pages only      29.4 million/s        0.59 per core clock
dispatch feed                                  50 million/s          one value a core clock, 59 % load
=============================================  ====================  =========================================

10.2 Clock offset
-----------------

Ethernet allows each end of a link 100 ppm, so a receive clock may run up to
200 ppm faster than clk_tx. Replies must therefore never take longer on the
wire than their requests. A full data page reply is 8 bytes shorter, 1,530
byte times against 1,538, which is 0.52 % shorter against the 0.02 % needed.
The smallest request is a column reset of 70 bytes, whose reply is padded to
64 bytes and is still six bytes shorter. The receive buffer therefore only
fills while the core is slower than the wire, as on a chain of values forced
into one bucket. PAUSE is a backstop for that case, not for the clock offset.

10.3 Buffers
------------

The buffer depths are given below.

==================  ===========  ============  ==================================================
Buffer              Size         Blocks        Holds
==================  ===========  ============  ==================================================
receive, per port   1K x 72      4 DP16KD      8,192 bytes of payload, 5.5 full pages
transmit, per port  1K x 36      2 DP16KD      4,096 bytes, 2.7 full replies of 1,472 bytes
trace FIFO          1K x 36      2 DP16KD      20 us of trace at one word a core clock
readout FIFO        512 x 36     2 DP16KD
SRAM ring           512K x 36    external      10.5 ms at one word a core clock
==================  ===========  ============  ==================================================

Capture at one word a core clock takes 50 % of the SRAM's 100 million word
cycles a second, and readout uses what remains.

10.4 Pins
---------

The pin counts by interface are given below. The bottom and left banks (4, 6,
7 and 8) bond 107 pins on this package. The nominal pin counts of the two
parts there are 64 for the SRAM and 45 for the bridge, 109 in all, so both
cannot hold. The bonded count is kept because it is fixed by the package, and
the pin lists are reduced. The SRAM byte writes are tied enabled on the board
because trace writes whole words, and the bridge keeps one reset and no
wake-up or GPIO pins, which gives 60 and 43 pins, 103 in all.

==================  ====  ===================================================================
Interface           Pins  Contents
==================  ====  ===================================================================
RGMII port, each    15    RXC, RXD[3:0], RX_CTL, TXC, TXD[3:0], TX_CTL, MDC, MDIO, PHY reset
SRAM                60    CLK, A[18:0], DQ[35:0], CE_N, WE_N, ADV/LD, OE_N
USB bridge          43    CLK, DATA[31:0], BE[3:0], RXF_N, TXE_N, RD_N, WR_N, OE_N, RESET_N
board               6     oscillator, reset, 4 LEDs
==================  ====  ===================================================================

11 Lane and Bank Counters
=========================

11.1 Event taps
---------------

The counters of External Interface, section 4.4 are kept in one block,
``hy_counters``, placed in a region of its own above the hash banks, clear
of the cells of the lanes, crossbar and banks.
The engine copies the events through one register (``counter_events_t``,
section 9.6), so the counters add one flop of load to the lane results, the
crossbar requests and grants and the dispatch hold, and no logic. Each lane
also registers the chain length and the head bank of the returning walk with
its other results. The taps pass through one more register on the way to the
block, and the block decodes and sums them in two further stages. An event
of clock t therefore reaches its counters at the end of clock t + 4, and a
counter read or a snapshot in clock k sees the events of the clocks up to
k - 5. The value 5 is ``COUNTER_LATENCY`` in ``hythe_pkg``.

The chain-length bins, CHAIN_READS and CHAIN_LONGEST of a bank depend only on
the page order while no clear falls inside the traffic, because the bucket
locks serialize the walks of a bucket (section 6.1). The reference model
predicts them. The per-lane chain counters, every CONFLICTS count,
READS_SERVED and LOCK_WAITS depend on the timing, so the testbench counts
them itself from the lane results, the crossbar requests and grants and the
dispatch hold.

11.2 Counters
-------------

A counter is a 48-bit register, its adder and a saturation flag. The flag is
set when the adder carries out of bit 47, and the counter then reads as all
ones through the read multiplexer and the snapshot serializer. The counter
itself may wrap under the flag, so saturation costs one flop and no logic per
bit. A clear or a core reset sets every counter to the value of the
CLEAR_VALUE parameter and clears every flag. CLEAR_VALUE is zero in the
design. The unit testbench sets it near the top of the range so that
saturation is reached in a short run, and it is the only test hook of the
block.

CHAIN_LONGEST is a 15-bit register that takes the largest of its value and
the chain lengths of the walks ending in that clock. CONFLICTS of a bank is
the number of lanes naming that bank less one, whenever at least one does,
and READS_SERVED is set in that case.

11.3 Register reads and snapshots
---------------------------------

A counter read passes through a pipelined multiplexer of the live counters.
The core side of the register crossing waits for the answer of the CSRs, so
a counter read may take several core clocks while every other register is
answered in the clock of the request. The high-word latch is in the block.

The snapshot register is a copy of every counter and its flag, loaded in one
clock. The serializer reads it through a second pipelined multiplexer and
keeps the next words ready, so the trace merge can take a snapshot word in
every clock that it has idle. The SNAPSHOT word is offered once the first
counter word is ready, in the fourth clock after the snapshot clock, so the
297 words of a snapshot can leave in 297 consecutive clocks. An offered word
is held until it is taken or the send stops.

The merge takes an offered word in every idle clock (External Interface,
section 5.4). In an idle clock no event word and no loss enters the queue,
and the queue is empty or sends the last word of its only row, so the
serializer would stand idle in the next clock. A TIMESTAMP word in the input
stage in that clock is replaced. The snapshot word fills slot 0 of a row that
holds nothing else, and the queue takes the same event rows as without the
snapshot. The take travels from the merge to the serializer across part of
the die, so the merge forms it from ``snapshot_valid`` and its own
registered flags only.

11.4 Budgets
------------

The snapshot figures are given below, with the merge taking at most one word
a core clock.

=============================================  ====================  =========================================
Quantity                                       Value                 Derivation
=============================================  ====================  =========================================
counters                                       148                   4 lanes x 11 + 8 banks x 13
snapshot                                       297 words             1 + 2 x 148
default snapshot period                        1.31 ms               2^16 core clocks
trace bandwidth at the default period          0.45 %                297 / 65,536 word slots
rows written at line rate, dictionary phase    about 0.60 a clock    0.59 INSERT words and a DISPATCH word a
                                                                     fragment, one word a row
first counter word after the snapshot clock    3 clocks              section 11.3
=============================================  ====================  =========================================

The load of the merge queue follows from the rule for TIMESTAMP and
snapshot words in External Interface, section 5.4. Either enters only in an
idle clock c, in which no event row is pushed and the queue stands empty
after c, and it forms a row of one word. In clock c + 1 that row is the only
one in the queue and sends its word. The event row in the input stage in
clock c + 1 is pushed at the end of c + 1 and sent from c + 2 on, as it would
be without the TIMESTAMP or snapshot word. By induction over the clocks,
every event row enters and leaves the queue in the same clocks as with the
TIMESTAMP source masked and no snapshot. The queue then holds the same event
rows in every clock, and one row more only in a clock in which it would
otherwise be empty. A row is lost at the full 16-row queue in exactly the
clocks in which it would be lost with the TIMESTAMP source masked, so no
TIMESTAMP period from 0 to 31 adds a loss. The events alone bring at most one
word a clock on average at line rate, about 0.60 in the dictionary phase, and
the bursts above one word a clock that the 16 rows absorb are given in Hythe
Host Unit: Datasheet, section 4.1. The argument holds while the trace FIFO
has room. While it is full the serializer sends nothing, and the queue can
hold the one TIMESTAMP or snapshot row that entered before.

The send time of a snapshot follows from the rate s at which the merge takes
its words. Event rows arrive in a share e of the clocks, one word a row, and
the serializer stands idle in the other 1 - e of them. Every idle clock takes
a snapshot word, with or without a TIMESTAMP word in the input stage, so
s = 1 - e at every timestamp period. At line rate e is 0.60 and s is 0.40. A
send takes 3 + 297 / s clocks, as given below.

==============================  ====  ======================
Trace                           s     Send time
==============================  ====  ======================
line rate, dictionary phase     0.40  746 clocks, 14.9 us
otherwise idle                  1     300 clocks, 6 us
snapshots and errors only       1     300 clocks, 6 us
==============================  ====  ======================

At the default snapshot period of 2^16 clocks a send at line rate takes
1.1 % of the period.

The drain of the merge after traffic follows from the same rule. In the
clock in which the last event row is in the input stage, the merge holds at
most the 16 rows of its queue and the input stage. An event row holds at most
seven words (an OVERFLOW word in slot 0 and six events), and a TIMESTAMP or
snapshot row one word, so the merge holds at most 17 x 7 = 119 words. These
words leave in order, one a clock while the trace FIFO has room. A TIMESTAMP
or snapshot word enters only a queue that stands empty after that clock, so
none enters ahead of them, and once the 119 words have been sent the queue
holds one row or none. It holds no more than one until the next event row.
The figures are given below.

=============================================  ====================  =========================================
Quantity                                       Value                 Derivation
=============================================  ====================  =========================================
words in the merge at the last event row       119                   17 rows x 7 words
drain after the last event row                 119 clocks, 2.4 us    one word a clock with the trace FIFO
                                                                     taking a word every clock
=============================================  ====================  =========================================

The fastest counters wrap as given below. A lane is granted at most one read
a clock, so the chain reads of all walks together grow by at most four a
clock on average, and one bank's CHAIN_READS at most as fast.

=============================  ===================  =======================  ==========================
Counter                        Events a clock, max  48-bit saturation        24-bit half wraps
=============================  ===================  =======================  ==========================
CHAIN_READS                    4 (mean)             16 days                  84 ms
chain bins of a bank           4                    16 days                  84 ms
CONFLICTS of a bank            3                    22 days                  112 ms
READS_SERVED, LOCK_WAITS       1                    65 days                  336 ms
=============================  ===================  =======================  ==========================

A 32-bit CHAIN_READS would wrap in 21 s at four a clock, which is why the
counters are 48 bits wide and each is sent whole in the trace rather than
as a 24-bit value that a decoder would have to unwrap.

11.5 Resources
--------------

The counter block was synthesized alone from the RTL as written, with the
flow's settings (``synth_ecp5 -nowidelut``), and gave the cells below. A
CCU2C holds two LUT4 of carry logic.

==========================  ========  =========================================================
Cell                        Count     Mostly
==========================  ========  =========================================================
LUT4                        13,008    read multiplexer, snapshot multiplexer, tap decode and sums
CCU2C                       3,816     136 adders of 48 bits (3,264), the bank sums and CHAIN_LONGEST
TRELLIS_FF                  16,059    148 counters and flags (7,252), their snapshot copy
                                      (7,252), taps, pipelines and the read latch
TRELLIS_DPR16X4             9         word queue of the serializer
==========================  ========  =========================================================

The block therefore takes about 20,600 LUTs and 16,100 flip-flops, against the
14,000 and 14,000 first estimated. The estimate left out that each adder bit
of a CCU2C counts as a LUT, and that both multiplexers read every counter with
its flag. The engine adds about 230 flip-flops for the event taps and for the
walk length and head bank that each lane keeps. The device holds it, with the
whole design at about 48,600 of the 83,640 LUTs and 31,600 flip-flops after
synthesis (runs/release-1.1.md).

11.6 Trace drain
----------------

The host reads the trace with TRACE_READ (External Interface, section 4.1).
One command returns at most 64 groups, the 512 words of the readout FIFO,
because the parser counts only the words visible to it when it decodes the
command. The host must therefore keep enough commands in flight to cover the
round trip of the bridge. The rates at line rate are derived below.

=============================================  ====================  =========================================
Quantity                                       Value                 Derivation
=============================================  ====================  =========================================
trace words a TRACE_READ, at most              512                   64 groups x 8
response words a TRACE_READ, at most           577                   1 + 9 x 64
trace rate at line rate                        30 million words/s    about 0.6 words a core clock x 50 MHz
TRACE_READ commands needed                     about 59,000 a        30 million / 512
                                               second
time between commands                          17.1 us               512 / 30 million
bridge round trip (assumed)                    125 us                command written to response received
commands in flight, least                      8                     125 / 17.1 = 7.3, rounded up
commands in flight, kept                       16                    twice the least, for margin
response words at line rate                    33.8 million/s        30 million x 577 / 512
response bytes at line rate                    135 Mbyte/s           4 bytes a word
bridge write rate                              80 million words/s    four words in five 100 MHz clocks
bridge load                                    42 %                  33.8 / 80
=============================================  ====================  =========================================

The 16 commands kept in flight are one word each and fit the 16-word inbound
queue of the bridge interface. The command words take well under 0.1 % of the
bridge cycles, and the two turns of the bus around each response a few clocks
more, under 1 % at 59,000 responses a second. Capture at 0.6 words a core
clock leaves readout 70 million of the 100 million SRAM cycles a second, more
than twice the 30 million that it needs. A host that keeps fewer than 8
commands in flight falls behind at line rate, and the 512K-word ring then
fills at the difference between the two rates, in no less than 17 ms.

12 Host at Line Rate
====================

12.1 Host rates
---------------

With both ports at line rate (section 10.1) the host must carry the rates
below. The trace rate is that of section 11.6, and a data reply is its
16-byte header and 724 codes.

=============================================  ====================  =========================================
Quantity                                       Value                 Derivation
=============================================  ====================  =========================================
requests, both ports                           162,549 a second      2 x 81,274
request payload, both ports                    239.3 Mbyte/s         162,549 x 1,472 bytes
replies, both ports                            162,549 a second      one a request
reply payload, both ports, at most             238.0 Mbyte/s         162,549 x 1,464 bytes
codes, both ports                              117.7 million/s       section 10.1
dictionary values, dictionary pages only       29.4 million/s        2 x 181 x 81,274
trace words, at most                           30 million/s          section 11.6
TRACE_READ responses                           58,600 a second       30 million / 512
trace readout bytes                            135 Mbyte/s           section 11.6
datagrams and responses, in all                384,000 a second      162,549 x 2 + 58,600
data replies of a one-minute run               14.3 Gbyte            238.0 Mbyte/s x 60 s
=============================================  ====================  =========================================

At a few microseconds of interpreter time for each datagram, reply and
response, a Python loop would need more than one core for these rates. The
streams of a run are therefore carried by the pump, a C program of the host
package, and Python keeps the start and the end of the run (External
Interface, section 10.3 and 10.7).

12.2 Window and socket buffers
------------------------------

A port's rate is set by a window of pages sent without a reply. The window
must cover line rate over the round trip from a request to its reply and
over the stops of the host's threads, which are derived below. The device
latency is assumed. The host figures were measured on the loopback interface
of the machines of this project against the line-rate emulator
(runs/emulator-rate.md, section 7.1), because no board was available.

=============================================  ====================  =========================================
Quantity                                       Value                 Derivation
=============================================  ====================  =========================================
request on the wire                            12.3 us               section 10.1
device latency (assumed)                       10 us                 data page translation of 362 core clocks
                                                                     (7.2 us) and the start of the reply
round trip, one page in flight (measured)      120 us                8,300 pages a second a port at a window
                                                                     of one
stops of a host thread (measured)              up to 4.1 ms          most under 1.4 ms
pages in flight at line rate, no stop          10 a port             81,274 x 120 us
pages a millisecond of stop                    81 a port             81,274 x 1 ms
default window                                 128 pages a port      covers 1.57 ms, a stop of 1.45 ms
socket buffer a datagram, at most              4,096 bytes           kernel accounting of a 1,472-byte
                                                                     datagram
reply socket buffer                            524,288 bytes         128 x 4,096
=============================================  ====================  =========================================

The pump sets the receive buffer of each reply socket to the window times
4,096 bytes. At the default window this is above the stock Linux limit of
212,992 bytes, so ``net.core.rmem_max`` must be raised to at least 524,288
(the machines of this project have 4,194,304), or replies are dropped by the
host and counted as lost pages. On a real board the port sends PAUSE when
its receive buffer of 5.5 frames fills, so the NIC holds the rest of the
window. On the virtual board and the line-rate emulator the window bounds
what waits in the request socket, and the emulator asks for request socket
buffers of 4 Mbyte, so no datagram is dropped on the loopback interface.

12.3 Deadlines
--------------

A page is normally declared lost by the reply to a later page of its port,
because the replies of a port leave in request order (External Interface,
section 10.6). The deadline covers the last pages of a port and a port that
has stopped. Its default is 250 ms, far above the round trip and the stops of
section 12.2, because runs at a window of 256 lost pages to a 50 ms deadline
on a loaded machine (runs/emulator-rate.md, section 7.1). TRACE_READ
commands have the same deadline, counted from the time at which a command
becomes the oldest in flight. The virtual board runs at simulation speed, so
its runs are given a deadline equal to their reply timeout.

12.4 Checks at scale
--------------------

After a run the model replays the dictionary pages in dispatch order, one at
a time, and the trace and the reply log are read in blocks beside it, so no
step holds a whole run. The model dominates the check time, at 8 to 21 s a
million dictionary values on the machines of this project, by the load of
the machine (runs/host-rate.md). A run of ordinary overlap carries about 0.4
million dictionary values a second of line rate and is checked in 3 to 9 s a
second of traffic. A dictionary-only stream carries 29.4 million values a
second of line rate and takes 4 to 10 minutes of checking a second of
traffic.
