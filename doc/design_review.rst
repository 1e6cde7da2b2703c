=====================================
Hythe Prototype: Design Review Record
=====================================

1 Scope
=======

The plan was reviewed before design work by reviewers who had the
requirements and the plan and nothing else. Each finding below was shown with
a concrete failing case, and the plan was changed before any RTL was written.
A second reading of the plan against the requirements gave the findings of
section 3. The last column names the test or run that covers each finding,
and says plainly where that test does not exist yet.

2 First Review
==============

The findings of the first review are listed in the table below.

====  ==========================================================  ========  ==========================================================  ============================================================
ID    Failing case                                                Severity  Fix                                                         Covered by
====  ==========================================================  ========  ==========================================================  ============================================================
R1    Receive buffer read 32 bits a clock, so dispatch reached    high      Receive buffer read side 72 bits wide, one value a clock;   ``make tb-rate`` case rate_dict_4k (both ports, +200 ppm,
      0.49 values a clock against 0.59 needed for both ports at             a dispatch-feed row in the budget (specification 10)        4K dictionaries, about 100 data pages a row group)
      +200 ppm, so PAUSE fired or fragments were dropped
R2    Clock-alive divider sat under the reset it had to           high      Divider reset only by the board reset; release also waits   ``make test-port`` (RXC absent at power-on, stop and
      release, so a port with RXC absent at power-on or stopped             for the CSR port reset to clear                             resume, CSR reset over 64 clocks); ``make tb-short``
      for over 64 clocks stayed dead until a core reset                                                                                 directed scenarios
R3    Bucket released at retirement, three clocks before the      medium    Lock held until write-done of both writes; a value counts   bank-read scoreboard in ``make test-engine`` and
      head write reached the RAM, so an equal value from the                toward row-group completion after its remap write           ``make tb-short``; case dup_split_ports; pipeline model
      other port read the old head and got a second code                                                                                in ``make model``
R4    Reply header queued long before a late out-of-range code    low       Reply committed only when complete, status written last     case late_out_of_range in ``make tb-short``;
      was translated, so its status could not be reported                   into the reserved header slot                               ``make test-core``
R5    Lane and crossbar band between the middle EBR rows too      medium    Lane and crossbar region widened to the band from the       ``make pnr`` record in runs/ (utilization by region and
      small (92 % before SECDED logic)                                      upper DSP row to the lowest EBR row                         chain-walk slack)
R6    Reset of one side of an asynchronous FIFO left the other    high      Every asynchronous FIFO reset from the union of both        per-domain reset scenarios in ``make tb-short``;
      side's pointer stale, so old frames were read again                   sides, empty and full until both are released; trace         ``make test-port``, ``make test-host``
                                                                            flushed trace words counted into the overflow word
R7    Commit pointer jumped a whole frame in one clock, so a      high      Commit crosses as a frame count that steps by one, length   Gray step assertions in ``make test-port`` and
      sampled Gray value decoded past the committed end                     in a side queue; routed skew of each Gray bus bounded       ``make tb-short``; crossing list of ``make pnr``
R8    Contexts held until in-order retirement, so the slowest     medium    Context freed at the end of its walk into the retirement    rate figures in ``make test-engine`` (table above 75 %);
      older value set the occupancy and 16 contexts carried                 queue; budget from the model's chain-length distribution    runs/chain-length.md; ``make tb-rate`` case
      0.52 to 0.56 values a clock against 0.59                                                                                          rate_full_table
R9    Column reset with values in flight revived stale chains     medium    Sequenced column reset (stop, drain, reset allocator and    case column_reset_mid in ``make tb-short``;
      and could close a loop that no walk leaves                            locks, clear heads, reopen) and a walk limit                ``make test-engine`` clear test
R10   RGMII receive capture failed hold by about 1.7 ns on        high      PHY in RGMII-ID mode and a DELAYG on every RXD and RX_CTL   RGMII receive budget in doc/interface.rst; placed design
      grade 7 with no input delay                                           input; budget from the fixed I/O-cell paths                 check of IDDRX1F and DELAYG in ``make pnr``
R11   Bridge inputs failed hold on the primary clock, and the     high      Oscillator on the PLL0 input in bank 1, bridge clock on     bridge budget in doc/interface.rst; LPF; clk_usb timing
      deskew PLL had no free input                                          the PLL1 input in bank 7 with zero-delay feedback           in ``make pnr``
R12   SRAM hold was zero with a clock forwarded in phase          medium    SRAM clock inverted through an ODDR, read data captured     SRAM budget in doc/interface.rst; SRAM model in the
                                                                            on the falling edge 2.5 cycles after the address            testbench with the stated latency (``make test-host``,
                                                                                                                                        ``make tb-short``)
R13   Walk contexts too few at a full table with found values     high      Five contexts a lane, freed at the end of the walk; count   rate figures of ``make test-engine``;
      deep in their chains                                                  derived again from the model's chain lengths                ``make tb-rate`` case rate_full_table
R14   Bridge handshake split across the die needed about 13 ns    low       Clock and handshake pins in bank 7, bank 4 carries only     LPF and doc/pinout.rst; clk_usb timing in ``make pnr``
      against a 10 ns cycle                                                 data, byte enables and reset, pipelined to one latency
====  ==========================================================  ========  ==========================================================  ============================================================

3 Second Review
===============

The findings of the second review are listed in the table below.

====  ==========================================================  ========  ==========================================================  ============================================================
ID    Failing case                                                Severity  Fix                                                         Covered by
====  ==========================================================  ========  ==========================================================  ============================================================
S1    Loss of a receive clock reset the receive buffer from both  high      Only the receive MAC is reset, the buffer keeps committed   ``make test-port`` (clock stop with committed frames);
      sides, so committed fragments vanished and the dispatcher             frames until the core drains them, then both sides are      directed RXC stop scenario in ``make tb-short``
      waited on port 0 while port 1 stalled                                 reset before release
S2    Retirement queue filled with younger results while an       high      Queue entry reserved at dispatch by sequence number,          message model with reservation off (deadlock found) and
      older value walked a long chain, so the engine deadlocked             dispatch stalls when none is free                             on (passes) in ``make model``; long-chain test in
                                                                                                                                          ``make test-engine``
S3    A lost last fragment could not be detected, so valid codes  medium    Dictionary size in every fragment header; DICT_INCOMPLETE   case missing_last_fragment in ``make tb-short``;
      came back as out of range                                             at swap                                                     ``make test-core``
S4    Column reset in the middle of a row group let its later     high      Reset applied between fragments only, with its own          case column_reset_mid in ``make tb-short``
      values take codes from 0 again, merging two values                    dispatch number; incomplete build records fail with
                                                                            COLUMN_RESET
S5    A walk ending in an uncorrectable error retired as a miss   high      ECC_ERROR and WALK_LIMIT outcomes retire with no code and   ECC injection test in ``make test-engine``; message model
      and inserted a second code for a value already present                no write                                                    with the fix off (two codes found) in ``make model``
====  ==========================================================  ========  ==========================================================  ============================================================

