=====================================================
Hythe Host Unit: Datasheet
=====================================================

1 Design
========

``hy_host`` connects the USB FIFO bridge to the register bus and carries
trace from the core to the external SRAM and back to the bridge. It spans
three clocks. The bridge interface, command parser and readout side run on
clk_usb, the CSRs and the trace merge on clk_core, and the SRAM controller on
clk_sram. Every crossing is one of three structures: an asynchronous FIFO
(``hy_async_fifo``), a held-data handshake, or a two-flop synchronizer.

The blocks are listed below with their clocks.

=============================  ===========  ==============================================
Block                          Clock        Function
=============================  ===========  ==============================================
``hy_host_bridge``             usb          bridge pins, word queues of 16 each way
``hy_host_parser``             usb          REG_READ, REG_WRITE, TRACE_READ
``hy_host_reg_cross``          usb, core    request and acknowledge toggles, held data
``hy_host_csr``                core         register map, port and board controls
``hy_host_trace_merge``        core         six inputs, TIMESTAMP and snapshot words into
                                            one stream
``hy_async_fifo`` (trace)      core, sram   1K x 36, 2 DP16KD, read ahead
``hy_skid_buffer`` (capture)   sram         two words, registered ready to the trace FIFO
``hy_host_sram_ctrl``          sram         512K x 36 ring, OVERFLOW words
``hy_async_fifo`` (readout)    sram, usb    512 x 36, 2 DP16KD, read ahead
``hy_host_snapshot``           sram, core   TRACE_WRITTEN and TRACE_LEVEL for the CSRs
``hy_host_snapshot``           usb, core    TRACE_DROPPED for the CSRs
=============================  ===========  ==============================================

The ports are those of the specification, section 9.5 (Host, trace and
SRAM), with one parameter added. ``RING_BITS`` (default 19) sets the ring to
2^RING_BITS words, and the unit testbench sets it to 12 so that the ring
fills in a short run.

2 Bridge Interface
==================

2.1 Pipeline
------------

Every bridge pin is registered in its I/O cell. Every output also passes two
fabric registers before its cell, and every data input two fabric registers
after it. The data bits 31:26, the byte enables and RESET_N sit in bank 4 at
the far corner of the die from the logic and from bank 7, and the two stages
give each half of that trip a whole clock. The handshake pins, RESET_N and the
output enables take the same stages, so every pin keeps the latency of the
others. The second fabric stage of each bank is kept apart in synthesis
(``near_data`` and ``near_tristate`` for bank 7, ``far_data`` and
``far_tristate`` for bank 4), and the floorplan places the bank 4 group beside
its pads, so the long route across the die ends on these registers. The
tristate registers hold the released level and feed the tristate registers of
the pads with no logic between. RESET_N is cleared without a clock when the
usb domain enters reset, so it also goes low while the bridge clock is stopped
and PLL1 has lost lock, and it is released three clocks after the domain. The
clock numbers below count from the clock c in which the design decides an
action.

==========================================  ===========
Event                                       Clock
==========================================  ===========
decision (RD, WR, OE, drive, data)          c
first fabric output register                c + 1
second fabric output register               c + 2
pin driven by the I/O register              c + 3
edge at which the bridge acts on the pin    end of c + 3
RXF_N and DATA captured in the I/O cell     end of c + 3
word written to the inbound queue           c + 6
==========================================  ===========

2.2 Reading
-----------

The design drives OE_N low for at least one clock before it drives RD_N low,
so the bridge already drives DATA at the first read edge. A word is counted
only where the delayed copies of its own RD_N and OE_N pins and the sampled
RXF_N were all low at the same edge. Up to six read decisions are unresolved
at any time. A new one is made only while the queue level plus the
unresolved decisions, the new one included, stays within the 16 words of the
queue. That sum grows only by a new decision, so its test is registered a
clock ahead. The sum is kept in a register of its own, which each decision
raises and each decision that took no word and each command taken lower, so
the test compares a register with a constant.

2.3 Writing
-----------

TXE_N low promises room for four words. A write decided in clock c reaches
the bridge at the end of clock c + 3, and the TXE_N sampled at the start of
clock c reflects every word taken up to the end of clock c - 2. The decisions
of clocks c - 4 to c are therefore all unseen by one sample. The design writes
in a clock in which the sampled TXE_N is low unless it wrote in each of the
four clocks before, so at most four words are in flight against one sample.
A long write burst runs at four words in five clocks (320 Mbyte/s at
100 MHz). Responses from the parser pass one register before the outbound
queue, and both queues keep their level in a counter with registered flags,
so no queue flag waits on pointer arithmetic.

2.4 Bus direction
-----------------

The bus is in read direction unless the outbound queue holds a word. On a
change to writing, OE_N is raised and two idle decisions follow, so the bridge
releases DATA one whole clock before the design drives it. On the change back,
the design stops driving in the same clock in which OE_N goes low, and the
bridge starts driving one clock later. The byte enables are driven all ones
with the data, and are ignored on input. RESET_N follows the usb reset through
the two fabric stages, which are cleared at once by the reset, and an output
register, so it stays high if clk_usb stops while PLL1 is unlocked.

3 Commands and Register Access
==============================

3.1 Parser
----------

Commands follow the specification, section 8.1 (Commands). The choices below
were made where the specification is silent.

==========================  ======================================================
Case                        Behaviour
==========================  ======================================================
REG_READ with an error      header with the status, then a data word of zero
unknown opcode              one header, status 3, bits 15:0 copied from the command
TRACE_READ group count      min(groups wanted, ceil(W / 8), 64), W the words visible
                            to the parser when the command is decoded
TRACE_READ words            min(W, 8 x groups) words taken from the readout FIFO,
                            the rest PAD, and a SYNC word with nothing lost takes
                            no slot
SRAM reset during a group   remaining slots of the open groups are PAD words
==========================  ======================================================

The count is fixed before the header is sent, so a response never waits for
trace, and a host that wants more simply sends TRACE_READ again. W counts the
512 words of the readout FIFO, its four read-ahead slots and the parser's own
stage, so it can reach 517 with the FIFO full. The first plan clock therefore
loads 64 groups for any W above 512, in parallel with the rounding, rather
than ceil(W / 8). Each trace
word passes a register in the parser on its way to the outbound queue, where
its type is decoded before the take logic uses it.

3.2 Register crossing
---------------------

A request toggles a bit in clk_usb with its address and data held in
registers. The core side sees the toggle through two flops, performs the
access in one clock, registers the response and toggles its acknowledge. The
parser takes the response when the synchronized acknowledge matches, at least
three clk_usb clocks after the response was registered. Both ends of the
handshake are cleared by a reset of either domain, and each end keeps its
own domain reset as its only asynchronous reset. The levels that the two
ends exchange for this are given below, each seen through two flops.

==============  ========  ====================================================
Level           Clock     Meaning
==============  ========  ====================================================
core_reset_n    core      the core is out of reset
core_link_down  core      set by a core reset and while the core end sees
                          usb_link_up low, when the core end is cleared
usb_link_up     usb       falls with a usb reset or when the core reset is
                          seen, rises when the core is up and core_link_down
                          has been seen
==============  ========  ====================================================

The usb end clears its toggle and held request only while usb_link_up is low
and core_link_down is seen, so the core end is already cleared, and
usb_link_up may rise in the same clock. The toggle and the held request have no
asynchronous reset, so a usb reset never changes them under a core end that
takes requests. link_up, the condition for a new request and for a toggle,
is usb_link_up and the synchronized core_reset_n both high. A request made
while link_up is low is answered at once with status 1, and a request in
flight when the core is reset is answered with status 1 when the core reset
has passed the two flops. The acknowledge passes a third flop in clk_usb,
because the core reset also clears the acknowledge toggle, and that change
must not be taken for an answer before link_up has fallen. A request is
never replayed to a core that has just left reset.

A counter read (addresses 0x200 to 0x3FF) is not answered in the clock of
the request. The CSRs pass it to the counter block through a register, the
answer returns five clocks after the request, and the core side registers it
and only then toggles its acknowledge. The CSRs see every request for
exactly one clock, so a write is performed once, and no request is presented
while an answer is awaited. The wait flag is cleared only by a core reset.
After a usb reset alone the answer of a read already in the counter block is
therefore waited out and dropped, and it can never answer a later request.
The held request is first captured into core registers two clocks after
its toggle reaches clk_core, and the CSRs decode the captured copy in the
next clock. The crossing therefore ends on named registers, whose route the
held-crossing entry bounds by the handshake.

3.3 CSRs
--------

The register map is that of the specification, section 8.2 (Register map),
with MDIO_CONTROL at offset 0x0A of each port block. The rules below were
chosen where the specification is silent.

===============================  ===============================================
Register                         Behaviour
===============================  ===============================================
port offsets 0x01 to 0x09        writes are ignored while CONTROL.enable is set,
                                 so ``port_config`` never changes under traffic
unused bits of RW registers      read as zero, writes ignored
DOMAIN_RESET bits 1:0            read as zero
INJECT                           a write in the same clock as inject_taken wins
STATUS, PLL lock and MDIO input  synchronized into clk_core
TRACE_WRITTEN, TRACE_LEVEL       copied from clk_sram by a held-data snapshot,
                                 a few clocks old when read. A reset of the sram
                                 domain clears the counts at their source, and
                                 the copy follows section 3.4
TRACE_DROPPED                    copied from clk_usb by a held-data snapshot, and
                                 cleared only by a reset of all three domains
TRACE_CONTROL[21:16]             the source mask, sent to the merge without a
                                 further register
COUNTER_CONTROL                  a write with bit 0 or 1 set gives one
                                 ``counter_control`` pulse in the next clock
counter block, writes            ignored, status 2 where no counter exists
counter block, reads             one ``counter_read`` in the next clock, and the
                                 answer of the counter block is returned with
                                 status 2 for an unmapped counter
===============================  ===============================================

Because ``counter_control`` leaves the CSRs through a register, the counter
block clears and copies in the clock after the CSRs perform the write. The
clock of the copy is the snapshot clock of External Interface, section 5.4.

3.4 Held-data snapshots
-----------------------

``hy_host_snapshot`` copies a bus from a source clock into clk_core. The
source loads its held register and toggles a request, and clk_core takes the
held register two clocks after the request reaches it, then returns the
toggle as the acknowledge. The held register changes only while no copy is
pending, so the core never samples it as it changes.

A source reset clears the held register without a source clock edge. For
the SRAM counts that reset is ordered by DOMAIN_RESET.sram, and the copy is
closed around it, as listed below.

=====================================  ==============================================
Step                                   Timing
=====================================  ==============================================
DOMAIN_RESET.sram is written to 1      the CSR bit rises at core edge E
copy closed                            no copy is taken at edge E+1 or later
reset request leaves ``hy_host``       at edge E+1, from a register that follows the
                                       CSR bit, to the sram reset synchronizer
copy kept closed                       until the sram reset has been seen asserted
                                       and then released in clk_core, through a
                                       two-flop synchronizer of ``sram_reset_n``
first copy after the release           the cleared counts, zero
=====================================  ==============================================

The last copy before the reset is therefore taken at edge E at the latest,
one core clock before the clear can start, and TRACE_WRITTEN and TRACE_LEVEL
read that copy until the cleared counts arrive. The copy does not depend on
how long the bit stays set or how long the clear takes to arrive.

The TRACE_DROPPED copy has no such notice. Its source is reset without the
core only when the bridge clock is lost, which is outside the rated clocks,
and a copy in flight at that reset may then take a partly cleared bus (K69).

4 Trace Capture
================

4.1 Merge
---------

The six trace inputs and the TIMESTAMP word are registered as one row of
eight slots. Slot 0 carries an OVERFLOW word for rows dropped before it, and
slots 1 to 7 hold dispatch, insert, page, ECC, drop 0, drop 1 and timestamp,
in that order. A row with any valid slot enters a queue of 16 rows, and a
serializer writes one word a clock into the trace FIFO, lowest slot first.
Words of one clock therefore keep the source order above, and words of
different clocks keep their arrival order. TIMESTAMP is due when the low
TRACE_CONTROL[4:0] bits of the core clock count are zero.

An idle clock is one in which the input stage holds no event word, no loss
count waits, and the queue is empty or sends the last word of its only row.
The serializer would then stand idle in the next clock, and only then does a
TIMESTAMP or snapshot word enter the queue, as the only word of its row.

The queue is sized from the drain rate of one word a clock. A burst of B words
over T clocks needs B - T words of storage, held in at most T rows. With 16
rows the merge absorbs every input firing together for two clocks (12 words)
followed by any load at or below one word a clock, and any burst of up to 16
clocks whose excess fits in the rows. A sustained load above one word a clock
fills the queue, and rows are then dropped and counted.

A due TIMESTAMP sets a pending flag, which is cleared when a TIMESTAMP word
enters the queue or is replaced by a snapshot word. While the TIMESTAMP is
due or pending, slot 7 is loaded with the core clock count in every clock
except the one that uses the word loaded before. The word in slot 7 enters
the queue only in an idle clock, and in any other clock it is cleared at the
queue input, so it is dropped without being produced or counted, and the
copy of the next clock tries again. The load depends only on registers and
the period compare. The TIMESTAMP words thus take only slots that the events
leave at every period, and they can neither fill the queue nor delay an event
word while the trace FIFO has room (External Interface, section 5.4). After
the last event row the queue is down to one row once 119 words have been
sent.

CONTROL.trace_enable and the source mask (``source_mask``, TRACE_CONTROL[21:16])
gate every slot at the input. An event slot is gated by the bit of its word's
kind (DISPATCH, INSERT, ROW_GROUP, DATA_PAGE or ERROR) and the TIMESTAMP slot
by bit 21. The counts on trace_ecc_lost are gated by the ERROR bit. A masked
word is never registered, so it reaches neither the queue, the loss count nor
the accepted count of section 5.1. The mask comes straight from the CSR
register, and a write therefore applies to the words that reach the inputs in
the next clock.

A snapshot word from the counter block fills slot 0 of a row that holds
nothing else. It is taken in every idle clock while trace is enabled and the
domain is out of reset, in one of the two ways given below.

===============  =========================  ============================================
Take             Slot 7 in the idle clock   Row written
===============  =========================  ============================================
``take_idle``    empty                      a new row holding the snapshot word
``take_stamp``   TIMESTAMP word             the TIMESTAMP row, with the snapshot word in
                                            place of the TIMESTAMP
===============  =========================  ============================================

In both cases the queue takes the same event rows as without the snapshot.
A snapshot word is sent in the clock after its take, in which the serializer
would otherwise stand idle, and an event word that reaches the inputs in the
clock of the take enters the queue behind it. A replaced TIMESTAMP is not
produced. The accepted position counts a TIMESTAMP as it enters the queue and
a snapshot word as it is taken.

The take leaves the merge for the serializer in the counter region, which
lies across part of the die, so it is formed from ``snapshot_valid`` and
registered flags only. The input stage keeps flags for a row with no event
word and a row of one event word, and slot 7 is itself a flop. A loss flag
follows a nonzero loss count from the terms of its sum. The queue keeps flags
for empty, one row and full, and a flag for a head row with one unsent word,
on which the serializer also pops the row. A per-row bit records a row of one
word, so the head flag is known when the next row becomes the head. The
ready of the trace FIFO comes from a pointer subtraction, so the merge writes
only while the FIFO level of the clock before left room for two words, which
gives up one of its 1,024 words. Simulation assertions compare every flag
with the signal that it stands for, and check that a TIMESTAMP word enters
only as the one word of a row and only into a queue that stands empty after
that clock.

Note that an empty queue takes a TIMESTAMP or snapshot word in an idle clock
even while the trace FIFO is full or a SYNC word is due. In that case an
event word that arrives in the next clock is sent one clock later than it
would be without that word. Both conditions arise only while the sram side is
slow to drain or has just been reset.

4.2 SRAM ring
-------------

The SRAM controller follows the specification, section 8.4 (SRAM cycles).
The clock numbers below count from the clock c in which the cycle is held in
``cycle_write`` or ``cycle_read``, with clk_sram rising at the start of each
clock.

===================================================  ===================
Event                                                Time
===================================================  ===================
choice of a read or write                            c - 1
cycle register, pointer and level update             c
address and control on the pins                      c + 2
SRAM edge n (falling clk_sram)                       middle of c + 2
write data driven on DQ, OE_N high                   c + 4
SRAM edge n + 2, write data sampled                  middle of c + 4
read data driven by the SRAM                         middle of c + 4 to
                                                     middle of c + 5
read data captured (falling clk_sram)                middle of c + 5
read data in fabric (IDDRX1F falling output)         c + 6
===================================================  ===================

By these rules a write chosen one clock after a read would drive DQ while the
read data is still on it, and OE_N high would cut the read short. The
controller therefore leaves one idle clock after a read before a write. Reads
run in bursts of up to eight, and a read burst starts only when no trace word
is waiting, so capture at one word a core clock (half of the SRAM cycles)
keeps up. A word is read back no sooner than four clocks after its write.
Reads are issued only while the readout FIFO has room for them and every read
in flight. The trace FIFO is read ahead through the block RAM output register
(section 6) into the two-word capture stage, whose ready is a register. The
controller registers the word once more, and decodes its type and whether its
count is nonzero into flags as it does, so the choice logic and the loss flag
start from registers.

The choice is made a clock ahead, so the pointers, the level, the CE_N and
WE_N stages and the loss count all start from a register. The choice looks at
the state as the cycle in the current clock will leave it. The ring-full test
is exact, taken from the level's top bit and a registered flag for a level of
2^RING_BITS - 1. Where the next state depends on something not yet known (a
count carried in a dropped OVERFLOW word, or a SYNC word that may not be
dropped), the choice takes the case that allows less and waits a clock. A
chosen write therefore always finds a word and a free place, and a chosen
read always finds a visible word. A lost word reaches the loss count one
clock after it is counted, and no write is chosen for that clock, so every
OVERFLOW word carries its whole count. The readout room is compared against
a registered sum of the words claimed in the readout FIFO, two clocks old,
which can only make a read late. SYNC words are written to the ring like
other words, so TRACE_WRITTEN and TRACE_LEVEL include them.

5 Overflow and Resets
=====================

Which words count as lost, and where their OVERFLOW word is placed, is
defined in Hythe Dictionary Unifier Prototype: External Interface,
section 5.3. This section describes how the design meets that definition.

5.1 Stream positions
--------------------

Every word of the stream has a weight, one for an event, TIMESTAMP or
snapshot word and the count for an OVERFLOW word. Three counters follow the stream
position in that measure, modulo 2^32, as given below.

======================  =========  ==============================================
Counter                 Clock      Counts
======================  =========  ==============================================
accepted (merge)        core       every event word taken into the input stage,
                                   every TIMESTAMP word that enters the queue,
                                   every snapshot word taken, and every count on
                                   trace_ecc_lost while the ERROR source is enabled
sent (merge)            core       every word written to the trace FIFO, at its
                                   weight, and set to the accepted count while
                                   the core domain is in reset
delivered (parser)      usb        every word placed into a response, at its
                                   weight
======================  =========  ==============================================

These counters are reset only while all three domains are in reset
together, through a reset synchronizer in each clock whose input is the OR
of the three active-low resets. A reset of one or two domains leaves them
running, so the merge and the parser each keep their position across a reset
of their own domain. The merge and the parser are also held in reset until
their counters have left it, so that no word is taken before it is counted.

A SYNC word (type 0x8) carries a position. The merge writes one, with its
sent count, as the first word after the trace FIFO has been emptied by a
reset of either side. The SRAM controller follows the position of every word
that it reads back from the ring, and after a reset of the usb side it writes
a SYNC word with that position into the readout FIFO before any read. Until
the first SYNC word after a reset of the sram domain has been read back the
controller does not know the position, and in that case the merge's SYNC
word is the first word of the readout FIFO anyway. When the parser takes a
SYNC word, the difference between its position and the delivered count is
exactly the weight of the words lost in between. The parser sends it as an
OVERFLOW word with that count, or takes the word without a slot when the
difference is zero, and sets the delivered count to the position. The
difference is registered and used from the second clock that the word spends
in the parser stage, so a SYNC word costs one clock of readout.

The SRAM controller never drops a SYNC word at a full ring. The word waits
in its input register for room, and any words behind it back up into the
trace FIFO and the merge, where they are counted if the merge queue fills.
TRACE_DROPPED is summed in the parser from the OVERFLOW words that it places
into responses, so it matches the stream by construction.

5.2 Losses and their counts
---------------------------

Each cause of loss is counted at one place, as given below.

=======================  ==================================  ==============================
Loss                     Counted by                          OVERFLOW word placed
=======================  ==================================  ==============================
merge queue full         merge, into slot 0 of the next row  in the stream at the loss
ring full                SRAM controller, dropped words at   next word written to the ring
                         their weight
reset of core            parser, from the merge's SYNC word  in place of that SYNC word
reset of sram            parser, from the merge's SYNC word  in place of that SYNC word
reset of usb             parser, from the SRAM controller's  in place of that SYNC word
                         SYNC word
=======================  ==================================  ==============================

An OVERFLOW word that meets another OVERFLOW word in the SRAM controller is
merged into one word with the sum. Counts saturate at 0xFFFFFFFF, and the
positions are then no longer exact. A full ring can hold a SYNC word for as
long as the host does not read, which delays the count of that reset but
does not change it.

The position counters are updated by logic that the reset of their own
domain clears asynchronously. A reset asserted within the setup window of a
clock edge can therefore leave the count wrong by up to the words of that
one edge, while those words themselves may or may not have been taken. A
reset asserted away from the edge, and every simulation, gives the exact
count.

6 Asynchronous FIFO
===================

``hy_async_fifo`` is a Gray-pointer FIFO through ``hy_sram_2clk`` with a
first-word fall-through output. Either side's reset clears both sides. Each
side keeps its own domain reset as its only asynchronous reset and is cleared
at edges of its own clock through ``hy_reset_handshake``, one instance in
each clock, wired crosswise. The handshake signals below are levels, each
seen by the other side through a two-flop synchronizer.

=============  =========================================================
Level          Meaning
=============  =========================================================
request        set by the side's own reset, dropped when the acknowledge
               is seen
acknowledge    copy of the other side's request
up             the side is not cleared
=============  =========================================================

A side is cleared during its own reset, and from the clock after it has its
own request up or sees the other side's request or acknowledge. clear and
active are registers, because they reach every pointer and flag of the side.
A reset of one side therefore clears the other side three or four clocks
later, and the reset side leaves its clear only after the other side has
dropped its acknowledge, however short the reset was. A side reports itself
active when it is not cleared and sees the other side up. Until then it
reads as empty and as full. The words that the other side takes in the
clocks before its clear are lost with the rest.

The synchronized pointer is decoded into a register before the level
arithmetic, and the full flag is registered from the level and the write of
the same clock, so the block RAM write enable sees no compare. Full and empty
therefore come later than the pointers, and never early. Under simulation an
assertion checks that each Gray pointer changes by at most one bit a clock
outside reset and clear. The write and read levels are outputs, so a user
can count what a reset discards.

The block RAM is read through its own output register (the ``OUTPUT_REG``
option of ``hy_sram_2clk``), which cannot hold a word while the next one is
read. Words are therefore read ahead into four fabric slots, and the output
is taken from the slots. A block RAM read is issued while a word is stored
and fewer than four words are read and not yet taken. Both tests are flags
registered from the pointers and counts of the next clock, and the stored-word
flag compares the Gray codes of the read pointer and the synchronized write
pointer, so the read enable is a gate of three registers. Four slots cover
the loop of four clocks from a take to the word that replaces it, and one
word a clock still passes. Each slot count is formed for both outcomes of the
take, which only selects. A word is valid at the output three read clocks
after its block RAM read, and the read level includes the words in flight and
in the slots. The wrapper builds the output register from 1K x 18 slices, so
each FIFO of the unit takes two DP16KD.

7 Resources and Timing
======================

The out-of-context run of ``make ooc-host`` is recorded with its figures in
the run record for this unit. The I/O cell wrappers are replaced by fabric
models in that run, because the pins are not pads out of context.

8 Verification
==============

``make test-host`` builds the unit testbench in Verilator and runs it with a
two-minute limit. The testbench holds a bridge model that applies the pin
rules of the specification, section 8.3, and checks every read and write edge,
bus contention and transmit-buffer overflow. An SRAM model applies the cycle
rules of section 8.4 on the forwarded clock pin and checks that write data is
driven at its edge and that OE_N stays low through every read window. At
every clk_usb edge the testbench also checks that the drive enables of banks
4 and 7 agree, and assertions in the SRAM controller check that every write
cycle finds a word and a free place and every read cycle a visible word.
Further assertions compare each registered flag or count with the value that
it stands for: the committed read count of the bridge, the visible and
staged-word flags of the SRAM controller and the read-ahead counts,
stored-word flags and slot-room flags of both FIFOs.

The testbench takes the words produced from the input stage of the merge,
and the TIMESTAMP and snapshot words from its queue input, half a clock after
each edge, and checks each against the event that it drove. It asserts a core reset half a clock after an edge, after that
clock's row has been recorded. Every received word must be the next
expected word, except that a run of OVERFLOW words must count exactly the
expected words skipped before the next word received, or before the end of
the phase. The previous design, which took reset counts from the last FIFO
levels seen across each crossing, failed this check on seed 1 with 6 errors
(303 words counted for 309 lost at an sram reset, 171 for 179 at a core
reset, 341 for 343 at a usb reset, and TRACE_DROPPED cleared by the sram
reset).

The sram reset source is built as at the top level, from a board reset and
the ``domain_reset.sram`` output of the unit, and reaches its synchronizer
through a transport delay that a test can set. A reset of the sram domain
alone is therefore always ordered through DOMAIN_RESET. The tests are listed
below.

====================================  ====================================================
Test                                  Checks
====================================  ====================================================
global and port registers             every reset value, read-only writes ignored,
                                      read-write fields, unmapped addresses, unknown
                                      opcode, configuration held while enabled,
                                      MDIO_CONTROL, INJECT arm cleared by inject_taken
core domain in reset                  status 1 while in reset, status 1 for a request
                                      in flight, correct access in the first clock after
random capture with bursts            every word read back through TRACE_READ in order
one word a clock with bursts          no loss, every word in order
merge overload (1.24 words a clock)   every run of OVERFLOW words equal to the words
                                      missing, TRACE_DROPPED equal to the total
ring full                             ring level 4,096, one OVERFLOW word with the exact
                                      count, TRACE_DROPPED equal to the total
sram, core and usb resets in traffic  sram reset by DOMAIN_RESET, OVERFLOW counts equal
                                      to the words missing, TRACE_DROPPED equal to the
                                      total, traffic resumes
SRAM reset during the count copy      no copy from the CSR bit to the release, reset
                                      request one core clock after the bit, counts held
                                      through the reset, then restarted from zero,
                                      OVERFLOW counts exact, a copy pending at the write
                                      in at least one round
timestamps                            TIMESTAMP every 16 core clocks at period 4
====================================  ====================================================

The count copy test runs 32 sram resets under traffic of one word a clock.
The reset path is 0 ns, 1 to 9 ns, 20 to 60 ns or 300 to 600 ns, and the
write is sent 0 to 7 core clocks later from one round to the next, so that it
meets every phase of the copy handshake. On the shorter paths
DOMAIN_RESET.sram stays set while TRACE_WRITTEN and TRACE_LEVEL are read
three times each. On the longest path the bit is written to 1 and 0 back to
back and stays set for about 150 ns, so the reset arrives after the bit has
fallen, and the reads are queued behind the writes. Every read performed
before the release must return the same pair, and that pair must have been
held at the source at a clk_sram edge before the write. After the release
each register must read a value below its value before the reset and no
larger than the clk_sram clocks since the release.

Each of three faults in the copy window fails this test on seed 1 (directed
faults D013 to D015 of ``tests/directed_faults.tsv``): a copy taken regardless
of the window, a notice that is not held until the release, and a reset
request taken straight from the CSR bit. The last one leaves the copied values
correct in simulation, and it is found only by the request timing check and by
the snapshot assertions.

9 Open Points
=============

The SRAM data pins use ``hy_io_bidir_reg`` for the registered output and
output enable, and ``hy_io_iddr`` on the same pad for the falling-edge
capture, because the input register of ``hy_io_bidir_reg`` samples on the
rising edge. This simulates correctly but cannot be packed, since one pad
takes one I/O cell. A wrapper that combines the registered output, the
registered output enable and an IDDRX1F input behind one BB is needed before
the top level is placed.
