=====================================
Hythe Prototype: Design Review Record
=====================================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding was shown with a concrete failing
case, and the plan was changed before the RTL was written. A second reading
of the plan against the requirements gave the findings of section 3, and the
review of the lane and bank counters gave those of section 4. The last column
names the test or run that covers each finding and its result at release 1.0
(commit 5e8ea67, runs/release-1.0.md) or, for the counters, at release 1.1
(commit 5f6200b, runs/release-1.1.md). Sections 5 and 6 hold the reviews of
the host software and of the host at line rate, with their results at
releases 1.2 and 1.3, and sections 7 and 8 the faults found at the top
level of releases 1.3 and 1.3.1.

2 First Review
==============

The findings of the first review are listed in the table below.

====  ==================================================  ========  ==================================================  ==========================================================
ID    Failing case                                        Severity  Fix                                                 Covered by, and result at release 1.0
====  ==================================================  ========  ==================================================  ==========================================================
R1    The receive buffer gave one 32-bit word a clock,    high      Receive buffer read side 72 bits wide, one value a  ``make release``, part tb-rate: no PAUSE and no dropped
      so dispatch peaked at 0.49 values a clock against             clock, and a dispatch-feed row in the budget.       frame at any of the four offset corners, 0.785 to 0.845
      0.59 for both ports at +200 ppm, and PAUSE fired                                                                  values a flowing clock (runs/release-1.0.md).
      or fragments were dropped.
R2    The clock-alive divider sat under the reset it had  high      Divider reset only by the board reset, and release  ``make test-port`` (clock stop and resume, CSR reset held
      to release, so a port with RXC absent at power-on,            also waits for the CSR port reset to clear.         200 clocks) and ``make tb-short`` cases top_power_on,
      or stopped for over 64 clocks, stayed dead until a                                                                top_rxc_stop, top_port_reset_long: pass at release 1.0.
      core reset.
R3    A bucket was released at retirement, three clocks   medium    Lock held until the write-done of both writes, and  Lock scoreboard of ``make test-engine`` with directed
      before its head write reached the RAM, so an equal            a value counts toward its row group only after its  fault D001 (caught), bank-port scoreboard of ``make
      value from the other port read the old head and               remap write.                                        tb-short``, and the pipeline model of ``make model``: pass
      took a second code.                                                                                               at release 1.0.
R4    A data page reply header was queued about 362       low       Reply committed only when complete, with the        ``make tb-short`` case out_of_range (last code of a full
      clocks before a late out-of-range code was                    status word written last into the reserved header   page out of range) and ``make test-core``: pass at release
      translated, so its status could not be reported.              slot.                                               1.0.
R5    The band between the two middle EBR rows holds      medium    Lane and crossbar region from the upper DSP row to  ``make release``: clk_core met on all four seeds, 58.06 to
      about 21,600 LUTs, so lanes and crossbar filled 92            the lowest EBR row, set by the pre-place            60.84 MHz (runs/release-1.0.md).
      % of it before the SECDED logic.                              floorplan.
R6    A reset of one side of an asynchronous FIFO left    high      Either side's reset clears both sides of every      ``make tb-short`` cases top_reset_core, top_reset_sram,
      the other side's pointer stale, so old frames were            asynchronous FIFO, each at edges of its own clock,  top_reset_tx, top_reset_usb, top_reset_rx0, top_reset_rx1
      read again and stale trace words were sent.                   reading empty and full until both are released.     and the top_first cases, with the exact trace loss count,
                                                                    Flushed trace words counted into the OVERFLOW       and ``make test-port``, ``make test-host``: pass at
                                                                    word.                                               release 1.0.
R7    The commit pointer jumped a whole frame in one      high      Commit crosses as a frame count stepping by one     Gray step assertions in ``make test-port``, ``make
      clock, so a sampled Gray value decoded past the               with lengths in a side queue. Gray skew bounded     test-host`` and ``make tb-short``: pass. Gray skew from
      committed end.                                                from routed delays.                                 the routed delays of ``make release``: within the smaller
                                                                                                                        period on every bus of all four seeds
                                                                                                                        (runs/release-1.0.md).
R8    Contexts were held until in-order retirement, so    medium    Context freed at the end of its walk into the       runs/chain-length.md, ``make test-engine`` (0.66 values a
      16 contexts carried 0.52 to 0.56 values a clock at            retirement queue, and the budget taken from the     clock at a full table) and ``make release`` part tb-rate,
      a full table against 0.59.                                    model's chain lengths.                              case rate_fill75 (0.785 values a flowing clock): pass.
R9    A column reset with values in flight revived stale  medium    Sequenced column reset (stop, drain, reset          ``make tb-short`` cases column_reset and column_reset_mid,
      chains and could close a loop that no walk leaves.            allocator and locks, clear heads, reopen) and a     and the clear and walk-limit tests of ``make
                                                                    walk limit.                                         test-engine``: pass at release 1.0.
R10   RGMII receive capture on the primary clock with no  high      PHY in RGMII-ID receive mode and a DELAYG on every  Receive budget in doc/interface.rst, checked by
      input delay failed hold by about 1.7 ns on grade              RXD and RX_CTL input, budget from the fixed         ``tools/io_budget.py --check`` in CI, and case top_mdio
      7.                                                            I/O-cell paths.                                     (RGMII-ID set over MDIO, frames lost with the receive
                                                                                                                        delay off). ``make release`` places IDDRX1F behind DELAYG
                                                                                                                        on all ten receive pins.
R11   Bridge inputs failed hold on the primary clock,     high      Oscillator on the PLL0 input in bank 1, bridge      Bridge budget in doc/interface.rst, pins in
      and the deskew PLL had no free input.                         clock on the PLL1 input in bank 7 with zero-delay   constraints/pins.txt, and clk_usb in ``make release``:
                                                                    feedback.                                           117.05 to 122.77 MHz on all four seeds.
R12   The SRAM clock forwarded in phase left about 0 ns   medium    SRAM clock inverted through an ODDRX1F and read     SRAM budget in doc/interface.rst, and the SRAM models of
      of hold at the SRAM.                                          data captured on a falling edge.                    ``make test-host`` and ``make tb-short``: pass at release
                                                                                                                        1.0.
R13   At a full table with found values deep in their     high      Five contexts a lane, freed at the end of the       ``make test-engine`` and ``make release`` part tb-rate:
      chains, 16 contexts ran at or above full load.                walk, and the count derived again from the chain    every case passed with no PAUSE or drop (runs/rate.md,
                                                                    lengths.                                            runs/release-1.0.md).
R14   A bridge handshake split across the die needed      low       Clock and handshake pins in bank 7, and bank 4      constraints/pins.txt and doc/pinout.rst, the bridge_far
      about 13 ns against a 10 ns cycle.                            carries only data, byte enables and reset,          region, and clk_usb in ``make release``: met on all four
                                                                    pipelined to one latency.                           seeds.
====  ==================================================  ========  ==================================================  ==========================================================

3 Second Review
===============

The findings of the second review are listed in the table below. Every case
held for the plan as written, and each was fixed in the specification before
the RTL was written.

====  ==================================================  ========  ==================================================  ==========================================================
ID    Failing case                                        Severity  Fix                                                 Covered by, and result at release 1.0
====  ==================================================  ========  ==================================================  ==========================================================
S1    Loss of a receive clock reset the receive buffer    high      Only the receive MAC is reset. The buffer keeps     ``make test-port`` (clock stop with three committed
      from both sides, so committed fragments vanished              its committed frames until the core drains them,    frames) and ``make tb-short`` case top_rxc_stop: pass at
      and the dispatcher waited on the dead port.                   and both sides are reset before release.            release 1.0.
S2    The retirement queue filled with younger results    high      Queue entry reserved at dispatch by sequence        ``make model`` with the reservation off finds the deadlock
      while an older value walked a long chain, so the              number, and dispatch stalls when none is free.      and with it on passes. Directed test
      engine deadlocked.                                                                                                queue_reserve_long_walk in ``make test-engine``: pass at
                                                                                                                        release 1.0.
S3    A lost last fragment could not be detected, so      medium    Dictionary size in every fragment header, and       ``make tb-short`` case dict_incomplete and ``make
      valid codes came back as out of range.                        DICT_INCOMPLETE at the swap.                        test-core``: pass at release 1.0.
S4    A column reset in the middle of a row group let     high      Column reset applied between fragments only, with   ``make tb-short`` cases column_reset and column_reset_mid,
      its later values take codes from 0 again, merging             its own dispatch number, failing incomplete build   and ``make test-core``: pass at release 1.0.
      two values.                                                   records with COLUMN_RESET.
S5    A walk that ended in an uncorrectable error         high      ECC_ERROR and WALK_LIMIT outcomes retire with no    ``make model`` with the fix off finds two codes for one
      retired as a miss and gave a second code to a                 code and no write.                                  value and with it on passes. Directed test
      value already present.                                                                                            ecc_walk_no_insert in ``make test-engine`` and case
                                                                                                                        top_ecc_inject (a double-bit error fails two row groups
                                                                                                                        and the value gets no second code): pass at release 1.0.
====  ==================================================  ========  ==================================================  ==========================================================

4 Counter Review
================

The lane and bank counters were reviewed in the same way before their
interface was fixed, by a reviewer who had only the requirements and the
plan with its counter section. The findings are listed in the table below,
and each was fixed in the plan before the RTL was written.

====  ==================================================  ========  ==================================================  ==========================================================
ID    Failing case                                        Severity  Fix                                                 Covered by, and result at release 1.1
====  ==================================================  ========  ==================================================  ==========================================================
C1    Snapshot words offered whenever the merge queue     high      A snapshot word enters the queue only in a clock    The top-level testbench fails any snapshot word taken in a
      had room raised its load from about 0.6 to 1.0                in which the queue is empty and no other word       clock with a row queued or another word entering.
      words a clock during a 300-word snapshot, so                  enters. Release 1.2 widens this with finding H4     ``make release``, part tb-rate: snapshots at the default
      INSERT words were lost to OVERFLOW and an                     (section 5), and the check follows the wider rule.  period, no lost trace word and the decode equal to the
      ordinary run no longer decoded.                                                                                   model at the four offset corners: pass at release 1.1.
C2    Counters sent as 24-bit values could not be         high      Every counter is sent whole as two 24-bit words     ``make test-counters`` (every snapshot word against its
      unwrapped after a clear, a core reset or a gap                behind a SNAPSHOT word with a number, a skipped     copy, header fields included) and ``make tb-short`` cases
      longer than one wrap, and a lane's CHAIN_READS                count and a cleared flag.                           top_counter_clear, top_counter_snapshot and
      passes 2^24 in about 1.1 s.                                                                                       top_first_counter, with every snapshot decoded and
                                                                                                                        compared with the testbench's own counts: pass at release 1.1.
C3    The logic estimate of 3,000 to 6,000 LUTs was too   medium    Estimate derived again from the RTL, and one        Resource figures in the specification, section 11.5, the
      low, because 148 counters of 48 bits need about               counter block placed in its own region behind       counters region of flow/floorplan.py, and ``make
      7,100 LUTs of adders alone, and counters beside               registered event taps. CHAIN_LONGEST is 15 bits.    release`` with every clock at least 5 % above its target
      the lanes and banks would fill the walk-loop                                                                      on the committed seed: 6.4 % or more above each clock
      region.                                                                                                           at release 1.1.
C4    A COUNTER_CONTROL write during a send copied the    low       The write stops the send, counts it as skipped,     ``make test-counters`` (writes and periods during a send)
      counters again, so one snapshot mixed two copies              and takes its own copy and clear in one clock.      and case top_counter_snapshot (two writes during a send),
      and its lane and bank sums differed by up to 59                                                                   with the lane and bank sums checked in every snapshot:
      walks.                                                                                                            pass at release 1.1.
C5    The model could not predict LOCK_WAITS, which       low       The testbench counts CONFLICTS, READS_SERVED and    The testbench's own counts of every counter in every case
      grows with every crossbar refusal met by the first            LOCK_WAITS itself, and the model predicts the       of ``make tb-short``, and the bank chain counters against
      walk, nor the chain counters when a clear falls               chain counters of the banks only where no clear     the model in one_bucket, lane_split, full_table and
      inside the traffic.                                           falls inside the traffic.                           top_ecc_inject: pass at release 1.1.
====  ==================================================  ========  ==================================================  ==========================================================

5 Host Software Review
======================

The host software, the virtual board and the trace source mask were reviewed
in the same way before their interfaces were fixed, against the requirements,
the plan with its host section and the interface and specification documents
alone. The findings are listed in the table below, and each was fixed in the
plan before any code was written.

====  ==================================================  ========  ==================================================  ==========================================================
ID    Failing case                                        Severity  Fix                                                 Covered by, and result at release 1.2
====  ==================================================  ========  ==================================================  ==========================================================
H1    A second run met the first run's table and          high      A run drains the trace, sends one column reset      ``make virtual-ci`` runs bring-up and two runs of one
      counters, so its first new value got code 9,000               alone and waits for its reply, clears the           column in a row on one virtual board, the second from an
      on the board and 0 in the model. A column reset               counters, and only then opens both port streams     empty table, and ``make test-software`` checks the start
      sent beside the other port's first fragment                   (External Interface, section 10.3).                 sequence on a fake board (drain, one column reset on port
      could be dispatched after it and fail that row                                                                    0 and its reply before any page, then the clear): pass at
      group with COLUMN_RESET.                                                                                          release 1.2. ``make virtual-run`` ran the release column
                                                                                                                        twice: pass.
H2    Bring-up wrote the port addresses while ENABLE      medium    Bring-up clears ENABLE before the address writes    The board file of ``make virtual-ci`` gives every port
      was set, so the writes were ignored, the                      and sets it after them, and the virtual-board run   address, MAC, IP and UDP port of host and port, values
      read-back failed and replies went to the reset                in CI uses addresses that differ from the reset     other than the reset ones, and ``make test-software``
      MAC. A virtual-board run with the reset                       values.                                             fails a bring-up that writes an address while ENABLE is
      addresses would hide it.                                                                                          set: pass at release 1.2.
H3    The trace drain ignored the 512-word limit of one   medium    The specification derives the drain from the        Drain derived in the specification, section 11.6. ``make
      TRACE_READ, so with one command in flight the                 512-word cap, and a run keeps 16 TRACE_READ         test-software`` checks the 16 TRACE_READ commands kept in
      host drained 4.1 M words a second against 30 M                commands in flight, twice the 8 needed at an        flight. No trace word was lost in any virtual-board run:
      produced, and the ring filled in about 20 ms.                 assumed round trip of 125 us.                       pass at release 1.2. The line-rate drain on a real board
                                                                                                                        was not run (K46).
H4    With a TIMESTAMP every clock or every second        medium    A waiting snapshot word takes the place of a lone   ``make test-host`` (snapshots whole in 297 consecutive
      clock the merge queue was never empty in a clock              TIMESTAMP in the input stage whenever the queue     clocks at timestamp periods 0, 1, 2 and 5, every other
      without an arriving word, so a snapshot waited                has room, and an idle clock includes one in which   word in the same clock as without the snapshot) and case
      for ever.                                                     the queue sends its last word. Finding T2           top_snapshot_timestamp of ``make tb-short`` at periods 0
                                                                    (section 7) replaces this rule at release 1.3.1.    and 1: pass at release 1.2. K33 is closed.
H5    CI could not take the new cases within twenty       medium    The long snapshot-only case and the virtual-board   The CI cases use a snapshot period of 2^10,
      minutes, because release 1.1 already took 19.6                run of the generated Parquet column go into the     rate_error_only and ``make virtual-run`` run in ``make
      minutes and a snapshot-only run of ten default                release target, the CI cases use a snapshot         release``, and the README records the CI time of the
      periods takes 70 to 100 s of simulation.                      period of 2^10 clocks, and every landing records    landing: 16.8 minutes on an otherwise idle machine at
                                                                    its CI time.                                        release 1.2, and 20.9 with the release run beside it.
                                                                                                                        At release 1.2.1, with one testbench model for each
                                                                                                                        scenario group, 12.6 on an idle machine and 13.9
                                                                                                                        with the routing runs of the release beside it
                                                                                                                        (K47, closed).
====  ==================================================  ========  ==================================================  ==========================================================

6 Host at Line Rate Review
==========================

The host at line rate, the line-rate board emulator and the two trace fixes
of the image were reviewed in the same way before their interfaces were
fixed, against the requirements and the plan with its section on the host at
line rate. The findings are listed in the table below, and each was fixed in
the plan before any code was written. The last column gives the result at
release 1.3.

====  ==================================================  ========  ==================================================  ==========================================================
ID    Failing case                                        Severity  Fix                                                 Covered by, and result at release 1.3
====  ==================================================  ========  ==================================================  ==========================================================
L1    A page or command without an answer stopped the     high      Every reply names its page. A reply to a later      ``make test-pump`` (a request dropped by the responder is
      run for ever. With 16 pages in a port's window                page of the port or a deadline declares a page      settled by a later reply, the last pages of a silent port
      and its receive clock stopped for 1 ms, 11 slots              lost, and a lost page frees its slot and is         by the deadline, a cut TRACE_READ response is resynced
      were held by pages that would never be answered,              listed by row group. TRACE_READ commands have the   and its gap listed) and ``make emulator-loss`` (a run of
      and a bridge reset left 16 TRACE_READ commands                same deadline, after which the bridge word stream   seven row groups on the emulator with 0.07 % of its
      waiting.                                                      is brought back into step (External Interface,      requests dropped and one bridge reset, which must end with
                                                                    sections 10.6 and 10.8).                            every lost page listed in pump.json and summary.json and
                                                                                                                        every other check passing): pass in CI at release 1.3.
                                                                                                                        A TRACE_READ that is never answered at all also loses the
                                                                                                                        whole response before it (K63), and the bridge reset of
                                                                                                                        ``make emulator-loss`` found commands in flight in only 2
                                                                                                                        of 6 runs.
L2    A mapped page stream made the pump's resident       medium    The pump reads the stream through a fixed ring of   ``make host-rate`` compares the peak resident memory of
      memory grow with the run, about 485 MB for two                buffers with read(), and the memory bound counts    ``hythe run`` with its pump, file-backed pages included,
      seconds at line rate against about 50 MB for a                file-backed pages.                                  between the two-second column and the column a tenth as
      run a tenth as long, so the 20 % bound failed.                                                                    long: the release run failed on the pump (+35 %, buffers
                                                                                                                        left untouched by a short run), and after the fix the
                                                                                                                        run passed, 56,592 against 56,672 kB (runs/host-rate.md
                                                                                                                        sections 1 and 2).
L3    The bank chain counters of each snapshot            medium    Only the totals read after the engine is idle must  The counters check of every run compares the totals only,
      interval cannot equal the model on the device,                equal the model. The model's figures of each        and the report shows the model's figures beside each
      because walks end out of dispatch order with up               interval are shown beside the measured ones as a    interval as a reference (``make test-software``). The
      to 30 values in flight, and an emulator that                  reference, and the emulator ends each walk after a  emulator ends walks after a delay that grows with chain
      ends walks in dispatch order would hide it.                   delay that grows with its chain length.             length (``make test-emulator-model``, which also compares
                                                                                                                        its chain counters with the model): pass in CI.
====  ==================================================  ========  ==================================================  ==========================================================


7 Top-Level Faults of Release 1.3
=================================

The faults below were found in the image of release 1.3 by working concrete
cases through its top level. Each is a fault of the RTL or of a bound, not of
the documents, and each was mended in release 1.3.1 with a test that fails
on release 1.3. The last column gives the result at release 1.3.1.

====  ==================================================  ========  ==================================================  ==========================================================
ID    Failing case                                        Severity  Fix                                                 Covered by, and result at release 1.3.1
====  ==================================================  ========  ==================================================  ==========================================================
T1    PAUSE_QUANTA 1 with 40 one-value fragments behind   high      A refresh that falls due right after a PAUSE frame  ``make test-port`` (quanta 1, 2, 3, 24 and 0 with replies
      a chain of 150 values on one port: the refresh                gives way to one waiting reply, and a rise or fall  waiting) and case top_pause_short (quanta 1 and 2, every
      fell due within each PAUSE frame and went ahead of            of the request still goes first (RGMII port         request answered): both fail on release 1.3 and pass in CI
      every reply, so the port sent a PAUSE every 696 ns            datasheet, section 4.2).                            at release 1.3.1 (K66).
      and answered none of the 40 requests.
T2    TRACE_CONTROL 0x003F0000 + p with four              high      A TIMESTAMP word enters the queue only in an idle   The line-rate test of ``make test-host`` (periods 0 to 6)
      dictionaries of 724 values on each port at line               clock, as the only word of its row, and a snapshot  and cases top_stamp_period_0_1 and top_stamp_period_2_4:
      rate: one TIMESTAMP entered the merge queue for               word is taken in every idle clock (External         all fail on release 1.3 and pass in CI at release 1.3.1
      every transit of it, and 101, 146, 83 and 27 event            Interface, section 5.4).                            (K67).
      words were lost at periods 0, 1, 2 and 4.
T3    PORTn_CONTROL.reset written while good frames       high      The stop is synchronized into clk_rx and gates      ``make reset-crossings`` lists the crossing on release
      arrive: the receive MAC reset asserted at any                 every MAC output into the buffer side, and the MAC  1.3, and the port testbench checks that no MAC output into
      clk_rx phase while the buffer side took a commit,             reset asserts only after the gate is seen closed    the buffer side changes between clk_rx edges: both fail on
      so a frame count could step without its length                in clk_core (RGMII port datasheet, section 7.2).    release 1.3 and pass in CI at release 1.3.1 (K69).
      entry, or the reverse.
T4    DOMAIN_RESET.tx written 1 while a page waits at     high      The clk_core side of each domain reset is a         ``make reset-crossings``: fails on release 1.3 and passes
      the head of a receive stream: the clk_core side of            synchronous clear from the clk_core request, and    in CI at release 1.3.1 (K69).
      the transmit buffer and the trace FIFO's write                each side of an asynchronous FIFO and of the
      side were cleared through untimed asynchronous                register crossing is cleared at its own clock
      resets, so the sequencer and the receive reader               edges through a handshake.
      could see tx_ready fall in different clocks.
T5    A data page whose swap came one clock before a      medium    A grant waits while a page unit holds a ROW_GROUP   ``make test-core`` and cases top_swap_order and
      column reset grant of the other port: the swap's              word and in the clock in which a port reset         top_port_reset_grant: all fail on release 1.3 and pass in
      ROW_GROUP word reached the trace after the column             request rises, so these words stay ahead of the     CI at release 1.3.1 (K68).
      reset's DISPATCH word, so the replay expected                 DISPATCH word of every later grant (sequencer
      COLUMN_RESET where DICT_INCOMPLETE was answered.              datasheet, section 3.9).
T6    A data page of count 1 with 0xFF bytes after its    medium    A lane counts a range miss only with its lookup.    ``make test-core`` and case odd_count_tail: both fail on
      last code: lane 1 counted a range miss for the                                                                    release 1.3 and pass in CI at release 1.3.1.
      slot after the last code, so the page was answered
      OUT_OF_RANGE with info 1.
T7    A port reset set while a column reset clears the    medium    A column reset marks every incomplete build record  ``make test-core`` and case top_port_reset_clear: both
      heads: the record of 30 of 31 values was failed               at its grant, and a port reset leaves a marked      fail on release 1.3 and pass in CI at release 1.3.1 (K68).
      with PORT_RESET, because the column reset's                   record alone (sequencer datasheet, sections 3.7
      failure was applied only when dispatch reopened.              and 3.8).
T8    The bound of the DOMAIN_RESET.sram route was 32     low       The bound is 30 ns, and tools/timing_report.py      ``make flow-tools-check`` refuses the bounds of release
      ns, 40 ns less one clk_tx period, where the                   checks every held bound against the hold time less  1.3 (tests/cases/flow/held_sram_bound.txt): pass in CI at
      synchronizer runs on clk_sram, whose period is 10             one period of the sink clock.                       release 1.3.1.
      ns.
====  ==================================================  ========  ==================================================  ==========================================================

8 Top-Level Fault of Release 1.3.1
==================================

The fault below was found in the image of release 1.3.1 by working a
concrete case through its top level. It is a fault of the RTL under a legal
host command with every clock at its rate, and it was mended in release 1.3.2
with checks that fail on release 1.3.1.

====  ==================================================  ========  ==================================================  ==========================================================
ID    Failing case                                        Severity  Fix                                                 Covered by, and result at release 1.3.2
====  ==================================================  ========  ==================================================  ==========================================================
T9    DOMAIN_RESET.sram written 1 while trace is written  medium    The reset request leaves the host unit one clock    ``make reset-crossings``, which now follows held data
      to the SRAM: the clear reached the held bus of the            after the register bit, and the copy takes no       between clocks, lists the crossing on release 1.3.1, and
      SRAM count copy without a clk_sram edge at any                value from the clock after the write until the      the count copy phase of ``make test-host`` fails on its
      point of a copy, so on a build where it arrived               release has been seen in clk_core (host datasheet,  host unit (copies taken 60 ns after the write) and on
      within the setup and hold window of the copying               section 3.4).                                       directed faults D013 to D015: both pass in CI at release
      clk_core edge, TRACE_WRITTEN and TRACE_LEVEL read                                                                 1.3.2.
      a mix of old counts and zeros until the release.
====  ==================================================  ========  ==================================================  ==========================================================
