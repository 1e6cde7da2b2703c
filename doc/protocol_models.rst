==================================================
Hythe Prototype: Insertion Protocol Model Checks
==================================================

1 Design
========

The insertion protocol of the engine is checked in two Murphi models before
its RTL is written. The message model (``model/murphi/insertion_messages.m``)
treats dispatch, the lanes, the duplicate filter, the hash banks, the
retirement queue and the code allocator as units that exchange messages, and
lets every message be delivered at any time. The pipeline model
(``model/murphi/insertion_pipeline.m``) advances the same units one core
clock at a time, with every register and table and only the stalls that the
specification states. Its write path and lock release follow the engine RTL
clock for clock. Both are checked by rumur with every state explored.

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on at most two threads with a limit of 300 s.
It then runs each model again with one protocol option cleared, and requires
each of those runs to stop on its expected error. The target fails when rumur or the
compiler is missing, when a verifier exits with any other status, and when
its result line is missing. It is not part of CI.

Both models share one small table, with values and buckets chosen so that
requests collide. The sizes are given below.

====================  =======  ========  ==========================================
Quantity              Message  Pipeline  Note
====================  =======  ========  ==========================================
lanes                 2        2         one walk context each
banks                 2        2         slot s and bucket b in bank s mod 2, b mod 2
buckets               3        3         bucket of v0 and v1 is 0, of v2 is 1,
                                         of v3 is 2
values                4        4         v0 to v3, any value at every dispatch
table slots           3        3         a fourth new value meets a full table
retirement queue      2        2         entries indexed by sequence mod 2
write trackers        -        2         a full set holds retirement
dispatches            4        5         values of one run
uncorrectable reads   1        1         on any read, at any time
column resets         1        1         between any two values
walk limit            3        3         entry reads of one walk
====================  =======  ========  ==========================================

Three buckets are needed because the bucket locks also cover the queue. With
two buckets at most two values are in flight, which a queue of two entries
always holds, so the fault of section 6.1 could not appear.

2 Message Model
===============

Each unit reacts to one message at a time, and every channel holds at most
one message, as a valid and ready interface does. A unit that receives a
message that its state does not expect stops the run with an error. The
messages are listed below.

==============  ===================  ===================  =======================================
Message         From                 To                   Contents
==============  ===================  ===================  =======================================
lookup          lane                 bank read port       head of a bucket or entry of a slot
read response   bank read port       lane                 head or entry, or uncorrectable
result          lane                 retirement queue     sequence, value, bucket, old head,
                                                          outcome, found code
allocate        retirement queue     code allocator       the oldest result, one at a time
entry write     code allocator       bank write port      slot, value, next pointer, last flag
head write      code allocator       bank write port      bucket, new slot
write-done      bank write port      code allocator       bucket, entry or head
lock release    code allocator       duplicate filter     bucket
head clear      sequencer            bank                 clear every head of the bank
clear-done      bank                 sequencer            bank
==============  ===================  ===================  =======================================

Dispatch takes a lock and reserves the queue entry of its sequence number in
the same step, because both are decided at dispatch in the engine. A lane
takes a new value only when the queue has taken its previous result.

The allocator takes the next result as soon as it has sent both writes of a
new value, and the entry and head writes are delivered in any order and in
any order against the writes of other buckets. This already covers
retirement in one clock, separate entry and head write ports and the head
written after its entry, so the message model was not changed for them.

3 Pipeline Model
================

One rule is one core clock. Each clock takes a free choice of the value
offered to dispatch (or none), of the lane that wins a bank read port when
two lanes want the same bank, of a read that returns an uncorrectable word,
and of a column reset request. Every register is updated from the values it
held in the clock before, so nothing decided in a clock is seen before the
next one. Reads are taken before the writes of the same edge, because the
memory wrapper returns the old word when both address it.

The model holds the walk context of each lane, the retirement queue, the
allocator with its code count, the registers of the entry and head write
paths, the write-done registers, the write trackers, the bucket lock table
with the release seen by the candidate compare, the head and entry memories
and the clear row counter.

The clocks of a new value followed by an equal value are given below. The
edge of a clock is its end.

=====  ============================================================================
Clock  Event
=====  ============================================================================
0      value X offered, dispatched at the edge (lock taken, queue entry reserved)
1      head read granted, data registered
2      head empty, result written into the queue entry at the edge
3      retirement, code allocated, entry write request and head staging register
       loaded, write tracker taken
4      entry request enters the bank input register, head write request loaded
5      entry written at the edge, head request enters the bank input register
6      entry write-done seen, head written at the edge
7      head write-done seen
8      tracker freed and lock released at the edge
9      candidate compare sees the bucket free, dispatch still held
10     equal value dispatched at the edge
11     head read granted, returns the new head
=====  ============================================================================

A new value retires in one clock. Its entry write request leaves the
allocator at the retirement edge and its head write request one clock later,
each on its own port of every bank. The next value can retire in the
following clock, and its entry write then runs in step with the head write
of the value before, on the other port. Retirement waits only while every write tracker is
in use. The trackers are taken in retirement order, and a write-done carries
no bucket, only the next position in that order for its kind. The oldest
tracker is freed in the clock after both of its write-dones are seen, one
tracker a clock, and the lock of its bucket is released at that edge. A
found or failed value releases its lock at its retirement edge.

Dispatch compares the lock of a value in the clock before it may leave. A
bucket released at an edge is therefore dispatched two edges later at the
earliest, where a freed queue entry or context is taken at the next edge.
The model registers which buckets were released at the last edge and holds
dispatch for them.

The registers of the model stand for the engine registers listed below.

==============  ======================================================  ===========
Model           Engine                                                  Loaded at
==============  ======================================================  ===========
entry_request   ``entry_write``, ``entry_bank``, ``entry_row``,         R
                ``entry_data`` (retirement queue)
entry_port      ``entry_write_q``, ``entry_row_q``, ``entry_word_q``    R + 1
                (bank)
entry_done      ``entry_write_done`` (bank)                             R + 2
head_staged     ``head_staged``, ``staged_bucket``, ``staged_code``     R
head_request    ``head_write``, ``head_bank``, ``head_row``,            R + 1
                ``head_data`` (retirement queue)
head_port       ``head_write_q``, ``head_row_q``, ``head_word_q``       R + 2
                (bank)
head_done       ``head_write_done`` (bank)                              R + 3
trackers        ``writer_valid``, ``writer_entry_pending``,             R to R + 5
                ``writer_head_pending``, ``writer_bucket``
just_released   ``candidate_locked``                                    release + 1
==============  ======================================================  ===========

R is the retirement edge. The RAM of a bank is written at the edge after its
input register is loaded, and write-done is set at that same edge.

4 Properties
============

The properties below are checked in every state of both models. The
reference code map is updated at retirement, which follows dispatch order.

==========================================  ============  ===========================================
Property                                    Kind          Check
==========================================  ============  ===========================================
one walk per bucket                         ownership     no two values of one bucket in lanes or
                                                          queue at once
walks hold their bucket lock                ownership     every value in flight holds the lock of
                                                          its bucket, recorded with its sequence
head read by the lock holder                ownership     a head is read only by the walk that
                                                          holds its bucket
no read before its write is performed       data          no read of a head or entry while a write
                                                          to it is pending, no read of an
                                                          unallocated slot
every code names exactly one value          data          no two written entries hold one value
equal values get one code                   data          a value with a code never retires as new,
                                                          a found value retires with its own code
inserted values reachable from their head   data          the chain of the bucket reaches the slot
heads name written entries                  data          pipeline model only, no head names a
                                                          slot whose entry write is pending
chains end within the table                 data          every chain ends with a last flag in at
                                                          most 3 steps
walk limit never reached                    data          no sound chain ends a walk with
                                                          WALK_LIMIT
retirement in sequence order                order         each retirement has the next sequence
write-done in issue order                   order         pipeline model only, each write-done
                                                          finds its tracker pending, and no tracker
                                                          is taken while in use
codes in dispatch order of first            order         each new code equals the count of values
occurrence                                                inserted before it in sequence order
engine drains                               deadlock      from every state a state with every value
                                                          retired and nothing in flight is reachable
no stuck state                              deadlock      message model only, a state with no rule
                                                          enabled is an error
==========================================  ============  ===========================================

The pipeline model writes registers only when told to, so a state that stops
moving repeats itself, and the drain property is the check there.

5 Results
=========

The runs of ``make model`` gave the figures below. The passing runs use two
threads and the failing runs one, so that their traces are the same on every
run. A time of 0 s is below one second.

===============================  =========  ===========  ====  ===============================
Run                              States     Rules fired  Time  Result
===============================  =========  ===========  ====  ===============================
message model                    1,004,493  3,766,298    96 s  no error
pipeline model                   261,046    1,561,406    28 s  no error
message, no reservation          2,703      6,090        0 s   deadlock (section 6.1)
pipeline, no reservation         48,557     245,946      6 s   engine drains violated
                                                               (section 6.2)
message, failed walk inserts     7,274      21,751       0 s   second code (section 6.3)
pipeline, failed walk inserts    8,519      60,998       2 s   second code (section 6.4)
===============================  =========  ===========  ====  ===============================

The pipeline model finds no fault in the retirement of a new value in one
clock. Copies of it with one change each were run once on one thread, with
the results below. They show that the model reaches the cases in question
and stops on the faults that would break them.

==========================================  =======  ==========================================
Copy                                        States   Result
==========================================  =======  ==========================================
lock of a new value released at retirement  1,792    head read before its write is performed
no hold of retirement on full trackers      2,792    write tracker taken while in use
head written one clock before its entry     370      heads name written entries violated
three write trackers                        265,988  no error, full set never reached
==========================================  =======  ==========================================

Two retirements of new values in consecutive clocks, with both write paths
busy, are reached after 416 states, and a full set of trackers is reached
as well.

6 Counterexamples and Directed Tests
====================================

Each counterexample below is written as a directed case for the top-level
testbench. The failing runs leave out the column reset and failing head
reads, to keep the traces short and within what the testbench can inject.
Codes are those of an empty table after a core reset.

6.1 Queue without reservation, message model
--------------------------------------------

Values v0 (bucket 0), v2 (bucket 1) and v3 (bucket 2) were dispatched in that
order into an empty table. The walk of v0 ended first, but its result was held
in its lane while v2 and then v3 took both queue entries. The queue could
retire only v0, which had no entry, so no rule was enabled.

The directed case ``queue_reserve_long_walk`` reproduces this at full size.
Fragment 0 of row group 1 carries 40 values that hash to one bucket B, and
they receive codes 0 to 39. Fragment 1 carries, in this order, the first value
of fragment 0 (its entry is the tail of the chain of B, so its walk reads 40
entries) and 40 new values whose buckets differ from B and from each other.
Every value must retire, with code 0 for the first and codes 40 to 79 for the
new values in order, and the engine must return to idle.

6.2 Queue without reservation, pipeline model
---------------------------------------------

Values v0 and v1 were inserted (codes 0 and 1, chain v1 then v0 in bucket 0).
Value v0 was then dispatched again in clock 22, and v2 and v3 one and four
clocks after it. The walk of v0 read its head and slot 1, and its read of
slot 0 lost bank 0 to the head read of v3 in clock 27. The results of v2 and
v3 filled the queue, and the result of v0 could never enter it. Its read of
slot 0 in clock 28 was also uncorrectable, which ends the walk but does not
change the outcome. The full-size case is that of section 6.1, which also
meets these bank conflicts.

6.3 Failed walk inserts, message model
--------------------------------------

Value v0 was inserted with code 0. Value v0 was dispatched again, its head read
returned slot 0, and its read of slot 0 was uncorrectable. Treated as the end
of the chain, the walk retired as new and received code 1.

The directed case ``ecc_walk_no_insert`` reproduces this. INJECT is written
with 0x0000C607 (arm, bits 3 and 70, double), and row group 1 carries the
single value X, which receives code 0 while its entry is stored with two
flipped bits. Row group 2 carries X and then a new value Y. The reply must
give 0xFFFF for X with status ECC_ERROR, code 1 for Y, CODES_USED must read
2, and the trace must hold an ERROR word of source 0x2 for bank 0, row 0.

6.4 Failed walk inserts, pipeline model
---------------------------------------

The pipeline model found the same sequence in 16 clocks. Value v0 retired as
new in clock 3, its tracker was freed at the edge of clock 8, and v0 was
dispatched again at the edge of clock 10. Its read of slot 0 in clock 13 was
uncorrectable, and the walk retired as new in clock 15 with code 1. The case
of section 6.3 covers it.

7 Scope
=======

The models leave out the parts listed below. Each run finishes well within
its limit at the sizes of section 1, so no cut was needed for run time.

* Row groups, fragments, remap, translation, ports and replies. A column
  reset may arrive between any two values, which covers every fragment
  boundary.
* Five contexts a lane, eight banks, the full table and the walk limit of
  16,384. The models use one context a lane and a limit of 3 entry reads,
  which no sound chain reaches.
* SECDED coding. A corrected word is seen as a good word, and only one
  uncorrectable read occurs in a run. An uncorrectable read does not change
  the stored word.
* Read latency. A read returns in the clock after its grant, where the engine
  takes about six clocks a step. The lock is held until write-done whatever
  the latency of the write path, so the shorter model timing is the harder
  case for a read that overtakes a write.
* Fairness. The bank read port winner is free in every clock, so the drain
  property shows that progress is possible, not that an arbiter gives it.
* Eight write trackers. The pipeline model has two, so it reaches the hold of
  retirement on a full set. The engine never reaches it, because a tracker
  is held for five clocks and one retirement a clock keeps at most five in
  use. A copy with three trackers, which three slots can never fill, passes.
* Dispatch order. The value offered to dispatch is a free choice in every
  clock, where the engine keeps a locked value in its candidate register and
  every value behind it waits. The dispatch sequences of the model include
  those of the engine.

8 Decisions
===========

Writing the models needed the decisions below, where the specification does
not settle the point. The engine RTL must follow them, and each is proposed
for the specification.

====  ==================================================================================
No.   Decision
====  ==================================================================================
D1    A walk context is free in the clock after the queue has taken its result.
D2    A queue entry is freed when its result retires, before the writes of a new
      value are done. The bucket lock alone covers those writes.
D3    A new value retires in one clock. Its entry write is requested at the
      retirement edge and its head write one clock later, on separate entry and
      head write ports of every bank, and the next retirement does not wait.
      Retirement is held only while every write tracker is in use.
D4    Each write passes the allocator output register and the input register of
      the bank, and the RAM is written at the next edge. Write trackers are freed
      in retirement order, one a clock, in the clock after both write-dones of
      the oldest are seen, and the lock of a new value is released at that edge.
      The lock of a found or failed value is released at its retirement edge.
D5    Dispatch sees a freed queue entry and a freed context one clock later, and
      a released lock two clocks later, because the lock compare is registered.
      There is no bypass of any of them.
D6    A walk reads the head of its own locked bucket. Any other walk reading a
      locked head is an error.
D7    A walk whose head read is uncorrectable carries no old head. It retires with
      ECC_ERROR and writes nothing.
D8    The bank read arbiter must be fair, round robin among the lanes that request
      one bank in a clock, because the models show only that progress is possible.
D9    A column reset waits until no lane is busy, the queue is empty, no write or
      write-done is pending and no lock is held. The allocator restarts at code 0.
      Stale entries stay in the banks and are unreachable once the heads are clear.
D10   A value that is in the table but whose walk missed it is an error even when
      the table is full, because it would retire with TABLE_FULL in place of its
      own code.
====  ==================================================================================
