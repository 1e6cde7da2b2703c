=====================================================
Hythe Insertion Engine and Hash Banks: Unit Datasheet
=====================================================

1 Design
========

``hy_insertion_engine`` takes one dictionary value a core clock, finds it in
the global hash table or inserts it, and retires one result a clock in
dispatch order. It holds the units below, all in clk_core.

=========================  =====  ============================================================
Module                     Count  Function
=========================  =====  ============================================================
``hy_h3_hash``             1      bucket of a value, from the generated H3 rows
``hy_insertion_lane``      4      five walk contexts, 64-bit compare, next pointer
``hy_bank_crossbar``       1      4 x 8 read crossbar, one round-robin arbiter a bank,
                                  result return
``hy_retire_queue``        1      bucket locks, 32-entry retirement queue, code allocator,
                                  table writes and write-done tracking
``hy_hash_bank``           8      2,048 entries and 1,024 heads with SECDED, clear,
                                  error injection
=========================  =====  ============================================================

A value waits in a two-entry buffer, which also computes its bucket, and then
in a candidate register. It is dispatched into a free walk context of one of
the lanes when its bucket is not locked, the queue entry of its sequence
number is free, the lane chosen for the next start has a context free and no
clear is running. The context reads the head of the
bucket and follows the chain through the crossbar until the value is found
or the chain ends. The result goes into the queue entry, and the queue
retires entries in sequence order. A value that was not found takes the next
code, and its entry and then its head are written. Its bucket stays locked
until both writes are done.

Each bank stores the entries of slots s with s mod 8 equal to its index in
ten 2K x 9 blocks (the last one 6 bits wide), and the heads of its buckets in
two 1K x 18 blocks (11 and 10 bits). All twelve are ``hy_sram_1r1w``
instances, so the engine uses 96 DP16KD.

2 Interfaces
============

The ports of ``hy_insertion_engine`` are those of the specification (Hythe
Dictionary Unifier Prototype: Specification, section 9.3), with the clock and
reset named as below.

=====================  ====  ====================  ========================================
Port                   Dir   Type                  Note
=====================  ====  ====================  ========================================
clk_core               in    logic
reset_n                in    logic                 asynchronous assert, synchronized release
dispatch_valid/ready   --    logic                 ready is a register decode, never
                                                   combinational from dispatch
dispatch               in    dispatch_t
retire_valid, retire   out   logic, retire_t       code is zero unless FOUND or INSERTED
clear_start            in    logic                 ignored unless status.idle is high
inject, inject_taken   --    inject_config_t       inject_taken pulses one clock after the
                                                   entry write that takes the injection
status                 out   engine_status_t
trace_ecc              out   trace_event_t         ERROR words, at most one a clock
counter_events         out   counter_events_t      lane results, requests, grants and the
                                                   dispatch hold, one register late
=====================  ====  ====================  ========================================

``hy_hash_bank`` has the ports of the same section and the three below. Head rows
are 10 bits wide. The tag is 17 bits: context (2:0), lane (4:3), head flag (5)
and row (16:6), so the ERROR word can name the row without a side table.

=====================  ====  ====================  ========================================
Port                   Dir   Type                  Note
=====================  ====  ====================  ========================================
reset_n                in    logic
entry_inject           in    logic                 flip the bits named by inject on this
                                                   entry write
inject                 in    inject_config_t       bit positions, double flag and arm
=====================  ====  ====================  ========================================

A read or write is sampled at the clock edge at which its valid is high. The
bank timing is given below.

=====================  =========  ==================================================
Event                  Edge       Note
=====================  =========  ==================================================
read sampled           n          input register
RAM read               n + 1
RAM word registered    n + 2
result registered      n + 3      syndrome and correction before this edge,
                                  result_valid high in the clock after it
write sampled          w          input register, check bits encoded here
RAM written            w + 1      the write edge
write-done registered  w + 1      high in the clock after the write edge
=====================  =========  ==================================================

A read sampled at the same edge as a write of the same word returns the old
word, as the DP16KD does.

3 Chain-Walk Pipeline
=====================

Each chain step takes six core clocks. The registers of one step are given
below, counted in edges from the one that loads the lane request register.

=====  ================================================================
Edge   Register loaded
=====  ================================================================
0      lane request register, arbitrated by the bank in the next clock
1      bank input register
2      RAM output
3      RAM word register
4      corrected result register
5      crossbar return register in the lane
6      next request register, after the compare and next pointer
=====  ================================================================

A walk that continues is loaded straight into the request register, so the
next step starts at edge 6. A context therefore holds a walk of r reads
(head included) for 1 + 6 r clocks when no bank conflict delays it. The
bank input register and the return register take the long routes to and
from the 96 RAMs. The RAM word register is there because the DP16KD
clock-to-out (about 5 ns) leaves too little of the clock for the syndrome
tree.

4 Walk Contexts
===============

Each lane holds five contexts with the value, sequence number, read
address (the bucket for the head, then the slot), old head and step count of
one walk. The states are given below.

==========  ==========================================================
State       Meaning
==========  ==========================================================
FREE        no walk
READY       waiting for the request register (new walk, or a request
            that lost its bank to a returning walk)
REQUESTED   in the request register
WAITING     granted, the read is in the bank pipeline
==========  ==========================================================

The request register takes, in this order: a walk whose result has just
returned and continues, the request that it already holds when it was not
granted, and the next READY context in round-robin order. A walk ends on an
uncorrectable word (ECC_ERROR), an invalid head, an entry whose value
matches (FOUND with the slot as code), an entry with its last flag set, or
the 16,384th entry read without either (WALK_LIMIT). The result is held one
clock in the lane and written into the queue entry of its sequence number.
The context is free at the edge that loads that register, because the
queue takes the register in the next clock whatever its state.

Each context also keeps the bank of its bucket head (bucket bits 2:0) from the
start. The result register carries the chain length and that bank for the
counters. The chain length is the number of entry reads of the walk with the
head read excluded: zero for a walk that ends at its head read, the step count
plus one for a walk that ends at an entry read, and 16,384 at WALK_LIMIT. The
step count and the bank are read from the context named by the crossbar a
clock before the result returns, with the value, so the counters add no load
to the compare and the walk-end decision of the chain-walk loop.

WALK_STEPS adds the entry reads granted in a clock at the end of the next
clock, from a register of the lanes' grants, because the adder behind the
arbitration and the grant ended the worst clk_core path. An entry read
granted in clock t is therefore seen in WALK_STEPS from clock t + 2, and the
count is complete whenever status.idle is high.

5 Crossbar Arbitration
======================

A lane presents at most one request a clock, so a lane is granted at most
one bank a clock, and because every bank has the same latency at most one
result returns to a lane in any clock. Each bank has its own round-robin
arbiter over the lanes that request it in that clock. The winner of a bank
gets the lowest priority of that bank in the next clock. A lane that loses
keeps its request unless a returning walk takes the register.

6 Dispatch and Bucket Locks
===========================

A bucket is locked from the dispatch of a value until the retirement of its
result, and for a new value until the bank has signalled write-done for both
its entry and its head. The locks are the buckets of the 32 queue entries and
of eight write trackers, which hold new values from retirement to the second
write-done. The lock compare for a value is made in the clock before it may
leave the candidate register, against the locks of that clock and the value
that leaves at the same edge. A lock released at that edge holds the value
for one extra clock, which is safe. Values are dispatched in order, so a
locked value also holds every value behind it.

The rule that the testbench checks is taken from the specification (section
6.2) and is stated at the walk start. No walk of a bucket may start while
another value of that bucket is in flight, or while an entry or head write
of an inserted value of that bucket has been issued and its write-done has
not been seen. A lock released at retirement breaks this rule when the next
walk of the bucket starts two clocks after the retirement edge, although the
head read of that walk still reaches the RAM after the head write, so a check
on the reads alone cannot see it.

The queue entry of a value is its sequence number modulo 32. Dispatch waits
while that entry is still reserved, so the queue can never be full when a
walk ends.

The lane for the next start is chosen one clock ahead, round robin over the
lanes that keep a free context after any start at that edge, and held in a
register. A context freed at an edge is offered to dispatch one clock later.
Both registers keep the lock compare and the lane counts out of the path
from the dispatch decision to the context enables, which is the longest
path of the engine.

7 Retirement and Code Allocation
================================

The oldest queue entry retires in the clock after its result arrives, one
entry a clock. A found value retires with its slot. A value that was not found
takes the code equal to the number of codes in use and retires as INSERTED,
or as TABLE_FULL with no write when all 16,384 codes are in use. A walk that
ended with ECC_ERROR or WALK_LIMIT retires with that outcome, no code and no
write, and its lock is released at the retirement edge. Retirement waits only
for a full set of write trackers, which one retirement a clock cannot fill.

The entry write of a new value is issued at the retirement edge, with the old
head as next pointer and last set when the old head was invalid. The head
write follows one clock later with the new slot and valid set, so a head
never names an entry that is not yet in the RAM. Entries and heads use separate
write ports of the banks, so the writes of consecutive retirements never
meet. The clocks of a new value whose head was empty, followed by an equal
value held at dispatch, are given below.

=====  ===================================================================
Edge   Event
=====  ===================================================================
0      new value dispatched, lock taken, queue entry reserved
1      head request registered
7      head empty, walk ends, result register loaded, context freed
8      result in the queue entry
9      retired, code allocated, entry write registered, lock moves to a
       write tracker
10     entry sampled by the bank, head write registered
11     entry written, entry write-done set
12     head written, head write-done set
14     both write-dones seen, tracker freed
15     lock compare of the equal value clears
16     equal value dispatched
19     its head read reaches the RAM and returns the new head
=====  ===================================================================

The protocol models (Hythe Prototype: Insertion Protocol Model Checks,
section 8) settle the points that the specification leaves open. The RTL
follows them except where the table below says otherwise.

========  ===========================================  ==========================================
Decision  RTL                                          Reason
========  ===========================================  ==========================================
D1        the context is freed at the edge that loads  the queue takes that register in the next
          the lane result register, one clock before   clock in every state, so the result cannot
          the queue takes it                           be lost or overwritten
D3        a new value retires in one clock, and the    entries and heads have their own write
          next retirement does not wait                ports, so consecutive writes never meet,
                                                       and two clocks for each new value would
                                                       cap an all-new dictionary at 0.5 values a
                                                       clock against the 0.59 needed
D4, D5    the lock of a new value is released one      conservative, the write trackers free in
          clock after the head write-done is seen,     the clock after both write-dones, and the
          and dispatch sees it one clock after that    lock compare is registered for timing
========  ===========================================  ==========================================

8 SECDED
========

Entries carry 79 data bits (value 63:0, next 77:64, last 78) and 8 check
bits, and heads carry 15 data bits (pointer 13:0, valid 14) and 6 check bits,
with the check bits above the data in the stored word. The check columns are
the Hsiao columns of ``hythe_tables_pkg``. A bank encodes in its write input
register, registers the word read from the RAM, and computes the syndrome and
the correction in the next stage. A syndrome equal to the column of a data
bit flips that bit. A syndrome of weight one is an error in a check bit and
is counted as corrected. Any other nonzero syndrome is uncorrectable. The
corrected word is not written back.

Every corrected or uncorrectable read adds one to ECC_CORRECTED or
ECC_UNCORRECTABLE and produces an ERROR word of source 0x1 or 0x2 with the
bank, the head flag and the row. Each bank holds one waiting word, and the
words leave one a clock, lowest bank first. An event that finds the word of
its bank still waiting is counted but gets no word of its own.

9 Clear
=======

A clear writes the all-zero word, a correct codeword with valid clear, to all
1,024 head rows of every bank in parallel, one row a clock, and takes 1,024
clocks. ``clear_start`` is taken only while status.idle is high. It resets
the allocator to code 0, and the locks are empty because the engine is idle.
Entries are not cleared, since no head reaches them. A clear also runs after
every core reset, because block RAM keeps its contents through a reset that
does not reload the device, so status.idle stays low for about 1,026 clocks
after reset.

10 Error Injection
==================

While inject.arm is high the next entry write is injected: bit_a of the 87-bit
stored word is flipped, and bit_b as well when double_bit is set. Positions
87 to 127 flip nothing. With double_bit set and bit_b equal to bit_a the two
flips cancel, and the word is written unchanged. The engine takes one
injection for each rising edge of arm, and pulses inject_taken one clock
after the write is issued. Heads are never injected.

11 Insertion Rate
=================

By Little's law the busy contexts equal the value rate times the mean time a
context holds a walk. Both ports sending dictionary pages only need 0.59
values a clock. A walk of r reads holds its context for 1 + 6 r clocks
without conflicts. At a full table a new value reads the head and its whole
chain (Poisson, mean 2), so 19 clocks, and a found value of the oldest
quarter reads 3.77 in all (measured in the chain-length record), so 23.6
clocks. At 0.59 values a clock these need 11.2 and 13.9 of the 20 contexts.
Bank conflicts, the in-order queue and the locks add to this.

The unit testbench offers one value a clock and measures the values retired
a clock, the mean number of busy contexts and the dispatch stalls. The found
values of each mix are distinct, as the values of one dictionary are. The
figures below are from ``make test-engine``.

==========================================  =========  ========  =========  ==============
Mix                                         Fill       Values a  Busy       Clocks a walk
                                                       clock     contexts   (Little)
==========================================  =========  ========  =========  ==============
half found anywhere, half new               76 to 94%  0.760     14.4       19.0
found, oldest quarter of the codes          100%       0.662     16.9       25.6
==========================================  =========  ========  =========  ==============

With half new values the engine carries 0.76 values a clock, 29% above the
need. With every value taken from the oldest quarter of a full table, the
worst mix of the chain-length record, it carries 0.66 values a clock, 12%
above the need, with 85% of the contexts busy. In that mix dispatch is held
in 21% of the clocks because no lane has a context to spare, in 11% by a
reserved queue entry and in 2% by a locked bucket. Bank conflicts add about
2 clocks to the 23.6 of a conflict-free walk.

12 Timing and Resources
=======================

``make ooc-engine`` synthesizes ``hy_insertion_engine`` alone with
``synth_ecp5 -nowidelut`` and places and routes it out of context with the
static placer and a 67 MHz constraint (14.93 ns). The results of the final
netlist are given below, for the committed seed 1 and for seed 2. The runs
that led to it are recorded in ``runs/ooc-engine.md``.

===============================  ==============================  ==============================
Figure                           Seed 1                          Seed 2
===============================  ==============================  ==============================
Fmax, routed                     75.82 MHz                       73.72 MHz
worst path                       lane return register, compare,  bank RAM word register,
                                 context enables, 13.19 ns       syndrome, correction, 13.56 ns
logic cells (TRELLIS_COMB)       16,862 of 83,640                same netlist
flip-flops                       7,540
LUT RAM (TRELLIS_DPR16X4)        136
DP16KD                           96 of 208
===============================  ==============================  ==============================

The synthesized netlist holds 15,576 LUT4, 178 CCU2C and 136 DPR16X4. The
units synthesized one at a time give the split below, against the LUT
budget of the requirements for the same units. The budget places the code
allocator with the sequencer, and here it sits in the retirement queue.

=====================  =====  =========  ============  ========================================
Unit                   Count  LUT4 each  DPR16X4 each  Budget line
=====================  =====  =========  ============  ========================================
``hy_insertion_lane``  4      507        18            insertion lanes, 14,000 for four
``hy_bank_crossbar``   1      2,320      0             arbiter, crossbar and filter, 6,000
``hy_retire_queue``    1      6,110      40            the same line, with the allocator
``hy_hash_bank``       8      1,092      0             hash banks, 5,600 for eight
=====================  =====  =========  ============  ========================================

The banks take 8,736 LUT4 against 5,600, because every bank carries its own
encoder, syndrome tree and correction. The whole engine stays within the
25,600 of the three budget lines together.

13 Verification
===============

``make test-engine`` lints the RTL, runs the bank testbench and the engine
testbench in Verilator, and runs the engine testbench once more with one
expected code made wrong, which must fail. The bank testbench checks the
read latency, write-done timing, every single-bit injection position, 200
random double-bit injections and both clears.

The engine testbench holds a golden model that replays every value in
dispatch order on its own chains, and checks the outcome and code of every
retirement. A scoreboard on the ports of every ``hy_hash_bank`` marks the
head and slot of each INSERTED retirement as pending until the write-done of
that word, and fails any read of a pending word or of a slot at or above the
codes in use. A lock scoreboard counts for each bucket the walks started and
not yet retired, and the writes of its INSERTED retirements not yet done. It
fails a walk start (``dispatch_go``, with the bucket of the candidate value)
while either count is above zero. The cases are listed below.

==========================  ==============================================================
Case                        Content
==========================  ==============================================================
random overlap              4,000 values drawn from 1,500, 30% idle clocks
one bucket                  40 values of one bucket and 200 repeats
equal values                equal values back to back and after 1 to 6 others
single injection            one corrected entry, counters and ERROR words
double injection            an uncorrectable entry retires ECC_ERROR and never gets a
                            second code
clear and reinsert          clear, then 2,000 values, first code 0
rate                        fill to 76%, then the two rate mixes of section 11
table full                  700 new values beyond 16,384 retire TABLE_FULL, found values
                            still succeed
walk limit                  a chain closed into a loop by a backdoor write with correct
                            check bits ends two walks at 16,384 entry reads
ecc_walk_no_insert          the directed case of the protocol models, section 6.3
queue_reserve_long_walk     the directed case of the protocol models, section 6.1
==========================  ==============================================================

The target takes 45 to 60 s from a clean build, of which the engine run is
about 5 s. The read scoreboard was shown to fail on a copy of the RTL with
two extra clocks in the bank write path and the lock released at
retirement. With the write path of this RTL it cannot see the early release,
because a read of a released head reaches the RAM after the write. The lock
scoreboard sees it with the write path as it is. The directed fault D001 of
``tests/directed_faults.tsv`` removes the write trackers from the lock
compare, so that each lock ends at retirement. The engine testbench then
fails at cycle 1,411 of the random overlap case with ``walk of bucket 801
started with 2 of its writes not done`` and stops after 21 such errors, with
no retired code that differs from the golden model. The unchanged RTL passes
with 30,743 walk starts checked. Every run uses the fixed seed of the
simulator. An uncorrectable head read was not exercised, because injection
reaches entries only, and no Icarus run or coverage measurement was made for
this unit.
