==========================================
Hythe Prototype: Lane and Bank Counters
==========================================

1 Design
========

``hy_counters`` keeps the 148 lane and bank counters of Hythe Dictionary
Unifier Prototype: External Interface, section 4.4, answers their register
reads and sends their snapshots into the trace (section 5.4 of the same
document). Its ports and budgets are given in Hythe Dictionary Unifier
Prototype: Specification, sections 9.6 and 11. The block sees the engine
only through ``counter_events_t``, so its unit testbench drives that
structure directly and needs no engine.

2 Unit Testbench
================

2.1 Method
----------

``tb/unit/counters/tb_counters.sv`` places two instances of the block side by
side on the same inputs. The first has the design's CLEAR_VALUE of zero. The
second has 0xFFFF_FFFF_8000, so a counter saturates after 32,768 counts, and
its low 15 bits are zero, so its CHAIN_LONGEST also clears to zero. Both must
offer their words and answers in the same clocks.

The testbench keeps its own count of every counter since the last clear, and
each instance must show CLEAR_VALUE plus that count, or all ones once the sum
passes 0xFFFF_FFFF_FFFF. An event presented at the port in clock p is the
engine's event of clock p - 1, and it is added at the end of clock p + 3, so
it is seen from clock p + 4 on. A clear in clock c replaces the addition of
that clock. All inputs are driven and all outputs sampled at the falling
edge, and the reference then steps through the rising edge that ends the
clock. The counts of the last 16 clocks are kept for the register reads.

The reference sender follows the rules of section 5.4 of the External
Interface. A copy is the count of its clock, taken for a write or a due
period. A send ends when its 297th word is taken, and it is cut short by a
write, by trace disabled or by a core reset. Every skip (a period due during
a send, a send cut short, a period or a write while trace is disabled) is
counted.

2.2 Checks
----------

The checks of the testbench are given below.

===================================  ===========================================================
Check                                Rule
===================================  ===========================================================
register read                        answered once, within 8 clocks, mapped or unmapped as the
                                     address says (lane counters 11 to 15, bank counters 13 to
                                     15, units 12 to 15)
low word                             equal to bits 31:0 of the counter in one clock from the
                                     request to the answer
high word                            bits 47:32 of the same clock as the last low-word read,
                                     whatever counter its address names, also after a clear
snapshot order                       one SNAPSHOT word, then COUNTER_LOW and COUNTER_HIGH of
                                     each counter in the order of its code, 297 words
snapshot values                      every word equal to its counter in the copy clock, all ones
                                     in both words when saturated, also for the words of a
                                     send that is cut short
SNAPSHOT fields                      number of snapshots sent since the core reset modulo
                                     4,096, requested, cleared, and the skipped count, which
                                     must equal the skips from the copy of the last snapshot
                                     sent up to its own copy
word offer                           held until taken, no word offered without a send, the
                                     next word ready in every clock after the SNAPSHOT word,
                                     the SNAPSHOT word offered within 16 clocks of the copy
core reset                           no answer and no word while in reset
instances                            the same offers in the same clocks, and the same SNAPSHOT
                                     words
===================================  ===========================================================

The run also fails when a test no longer reaches its case. It must send at
least 50 snapshots whole, one of them at one word a clock, cut at least 20
short, send a saturated counter, and make at least 100 unmapped and 100
high-word reads. Each test checks its own case as well, such as a period
falling due during a send or the snapshot number passing 4,095.

2.3 Tests
---------

The tests run in the order below. Most end with a requested snapshot taken in
every clock and a read of every counter.

==========================  ==================================================================
Test                        Stimulus
==========================  ==================================================================
reset values                a read of each of the 512 addresses after a core reset
first clock                 a read and a write in the first clock after a core reset
chain bins                  one walk of each length 0, 1, 2, 3, 4, 5, 7, 8, 15, 16 and
                            16,384 on every lane, and lengths 0 to 20
four walks in one bank      four walks a clock with their heads in one bank
refusals                    one to four lanes naming one bank with one grant, then every
                            lane requesting in every clock over two banks
lock waits                  runs of one to eight lock waits on each bank, then at random
latency                     one walk, then a copy two, three, four or five clocks later
clear and event             walks in two consecutive clocks, then a clear one to six
                            clocks later
random traffic              12,000 clocks with random takes and a period of 2^10, then
                            6,000 with a take in every clock and a period of 2^9, reads
                            and occasional writes with and without clear
period during a send        a period of 2^8 with random takes, then short periods while
                            the merge leaves a SNAPSHOT word waiting
write during a send         40 writes at random points of a send, every other one with
                            clear
period and write            six writes in the clock in which a period of 2^10 falls due
trace disabled              periods and writes, one with clear, while disabled, and a
                            send cut short by disabling
core reset in a send        three core resets in mid-send with skips waiting
snapshot number             4,100 snapshots, each cut short after its SNAPSHOT word
skipped count               131,270 clocks disabled with a period of 2, so the count
                            saturates at 0xFFFF
saturation                  70,000 clocks of four longest walks a clock in bank 6, every
                            lane requesting, and lock waits on bank 5. The second
                            instance saturates, and CHAIN_READS of bank 6 passes 2^32 in
                            the first. The latch is then read across counters and a
                            clear, and a clear meets saturated counters still counting
==========================  ==================================================================

Fields that carry no event hold random values, and every refused request
meets a grant of the same bank, as the crossbar gives.

2.4 Unsettled cases
-------------------

The External Interface leaves a few outcomes open, and the testbench avoids
or accepts them as given below.

* Whether a send is still in progress in the clock in which its last word is
  taken is not settled, so the testbench never takes the last word in a
  clock with a due period or a write.
* A write in a clock with a due period while trace is disabled could count
  one skip or two, so the testbench never drives it.
* The specification offers the SNAPSHOT word in the fourth clock after the
  copy. The testbench allows 16 clocks.

2.5 Faults
----------

Three directed faults of ``tests/directed_faults.tsv`` plant a fault in the
counter RTL and run ``make test-counters``, which must fail with the text of
the row. They are given below.

====  ========================================================  ==============================================
ID    Fault                                                     Text that the run must print
====  ========================================================  ==============================================
D010  a write during a send no longer counts the send that it   ``SNAPSHOT skipped 0, expected 1``
      cuts short (``hy_counter_snapshot``, send_stopped)
D011  the clear adds the step of its own clock                  ``(lane 0 CHAIN_BIN2, copy of clock``
      (``hy_counter_cell``)
D012  a saturated counter reads as its wrapped count            ``instance 1 read of lane 0 CHAIN_READS gave``
      (``hy_counter_read``, shown)
====  ========================================================  ==============================================

Every check of section 2.2 was seen to fail once by hand, on the RTL with
one of these faults, on the RTL as it stands (section 2.6), or on a
behavioural model of the block written for this purpose and not kept. The
faults of that model are given below with the check that failed first.

===================================================  ================================================
Fault                                                First failed check
===================================================  ================================================
events added one clock late                          snapshot values (lane 0 CHAIN_BIN6)
length 8 counted in CHAIN_BIN5                       snapshot values
bank CONFLICTS counting every lane naming the bank   snapshot values
lane CONFLICTS counted without a refusal             snapshot values
lock wait counted in another bank                    snapshot values
CHAIN_READS capped at 16,383                         snapshot values
a walk counted without walk_done                     low word
no saturation flag                                   snapshot values (all ones expected)
saturation flag from bit 47                          low word
a clear that adds its clock's events                 snapshot values
no clear with trace disabled                         snapshot values
low and high halves swapped in the words             snapshot values
a high-word latch for each counter                   high word
lane counter 11 mapped                               register read (unmapped answered as mapped)
answer after 11 clocks                               register read (not answered within 8 clocks),
                                                     and mapped reads answered as unmapped
answer held for two clocks                           register read (response with no read)
SNAPSHOT word of type 8                              snapshot order
snapshot number not counted                          SNAPSHOT number
requested flag inverted                              SNAPSHOT requested
cleared flag not set after a core reset              SNAPSHOT cleared
a send cut short not counted as skipped              SNAPSHOT skipped
a period in the clock of a write counted as skipped  SNAPSHOT skipped
skipped count wrapping instead of saturating         SNAPSHOT skipped
skipped count kept over a core reset                 SNAPSHOT skipped
a due period restarting a send                       word offer (changed before taken)
a counter word changing while offered                snapshot values
a one-clock gap after word 5                         word offer (next word not ready)
a stale word after the last word                     word offer (offered with no send), and a
                                                     word taken with no send
a send not stopped by trace disabled                 word offer (offered with no send)
SNAPSHOT word 20 clocks after the copy               word offer (SNAPSHOT word within 16 clocks)
snapshot_valid high in reset                         core reset
snapshot_valid of one instance dropped               instances
cleared flag of one instance inverted                instances (SNAPSHOT words differ)
===================================================  ================================================

The skipped count is now checked exactly, where the testbench first accepted
a skip counted in either of two SNAPSHOT words. The exact check was seen to
fail on a scratch copy of ``hy_counter_snapshot`` that fixes the skipped
count one clock after the copy, with three failures on seed 1, the first
``SNAPSHOT skipped 0, expected 2``.

The guards of the last paragraph of section 2.2 were seen to fail on copies
of the testbench with shortened or missing tests, and the guard on one word a
clock on the RTL as it stands. The guard on saturated counters was found
vacuous that way, because the high word of the second instance is all ones
from the start, and it now requires a whole counter of all ones.

2.6 Results
-----------

On the RTL first written for this testbench, ``make test-counters`` failed on
two rules of the snapshot words, and passed every other check. After the
SNAPSHOT word was taken, no counter word was ready for two clocks, so a
snapshot taken in every clock took 299 clocks. The skipped field of a waiting
SNAPSHOT word counted up when a period fell due, so the word changed before it
was taken. The SNAPSHOT word now waits for the first counter word, and its
skipped count is fixed at the copy (External Interface, section 5.4), and the
testbench passes on seeds 1 to 6.

2.7 Make target
---------------

``make test-counters`` builds the testbench in Verilator and runs it with
seed 1 and a two-minute limit. It then runs it again with the expected value
of one snapshot word made wrong, which must fail, so a checker that stops
comparing is caught. A third run with ``+counter_checks`` runs the checks of
section 2.8 alone. The build takes about 40 s, the first two runs about 3 s
together and the third less than 0.1 s.

2.8 Top-level counter checks
----------------------------

Four checks of the top-level testbench (``tb/top/tb_counter_model.svh``)
cannot be reached by a fault in the counter RTL, because they watch the
engine, CYCLE_COUNT, the register path and the trace merge. The unit build
therefore contains ``tb_counter_checks``, which includes that file unchanged
with its design paths pointed at stub interfaces. Under ``+counter_checks``
it drives a clean sequence (a walk, reads answered after five and eight
clocks, a requested snapshot sent whole), which must raise no failure, and
then one bad input for each check, which must raise the failure given below.
Any other outcome fails ``make test-counters``.

===============================================  ===================================================
Bad input                                        Failure raised
===============================================  ===================================================
walk result two clocks after its walk end        ``lane 1 done_valid 0 a clock after walk end 1``
CYCLE_COUNT stepping by two in one clock         ``CYCLE_COUNT steps from 00000165 to 00000167``
counter read answered after nine clocks          ``counter read of 0200 answered after 9 clocks``
first snapshot word taken while none is offered  ``snapshot word taken while not offered``
===============================================  ===================================================

The stubs carry the signal names that the file reads, so a change to the
names it watches must be made in ``tb_counter_checks`` as well, or the unit
build fails.
