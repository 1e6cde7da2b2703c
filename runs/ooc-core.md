# Out-of-Context Timing of hy_sequencer

`make ooc-core` synthesizes `hy_sequencer` with its four translation lanes in Yosys (`read_slang`, `synth_ecp5 -nowidelut`) and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 67 --seed 1`. The target fails when nextpnr reports clk_core below 67 MHz or when the report line is missing. The 67 MHz target is a third above the 50 MHz of clk_core, which leaves room for the longer routes of the full chip.

## Runs

Six runs were made while the unit was written. The table below gives their figures, all on seed 1.

| Run | RTL state | clk_core | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|
| 1 | first complete version | 75.94 MHz | 2,864 | 1,539 | 32 |
| 2 | word 0 of a page taken in idle | 73.30 MHz | 2,849 | 1,539 | 32 |
| 3 | receive ready held low in reset | 73.50 MHz | 2,867 | 1,539 | 32 |
| 4 | record completeness kept in a flop | 70.71 MHz | 2,983 | 1,541 | 32 |
| 5 | fragment joins its record at grant | 80.96 MHz | 2,979 | 1,541 | 32 |
| 6 | record update in one combinational block, written for Icarus | 87.53 MHz | 2,893 | 1,541 | 32 |

In run 3 the critical path ran from the received count of a build record through the 13-bit compare with the dictionary size and the swap status into the enable of the ROW_GROUPS_FAILED counter.

```
Info: Critical path report for clock 'clk_core' (posedge -> posedge):
Info:                          Sink status_TRELLIS_FF_Q_49.CE
Info:      setup  0.00  13.61 Source status_TRELLIS_FF_Q_49.CE
```

The completeness of a record was then computed once, when a fragment joins it, and kept in the record. Run 4 still ended on the counter enable, from a record flop through a carry chain, and came out lower, so the change alone did not decide the figure. Run 5 carries a functional fix found by the unit testbench (a fragment that waited for the dispatcher during a column reset completed its record before the reset was applied). Its path now ends in the range compare of a translation lane and is mostly routing.

```
Info:                          Sink g_port[0].page.g_lane[1].translate.stage_miss_TRELLIS_FF_Q_DI_...
Info:      setup  0.00  12.35 Source g_port[0].page.g_lane[1].translate.stage_miss_...
Info: 3.66 ns logic, 8.69 ns routing
```

Run 6 is meant to change no function, and the unit testbench passes on it as before. The next state of the build record is computed in one combinational block instead of with automatic variables inside the clocked block, and enum selections and struct patterns are written so that Icarus reads them. Its path runs from a build record flop into the bypass flag of a page.

```
Info:                          Sink g_port[1].page.page_bypass_TRELLIS_FF_Q.DI
Info:      setup  0.00  11.43 Source g_port[1].page.page_bypass_TRELLIS_FF_Q.DI
Info: 3.62 ns logic, 7.80 ns routing
```

The spread of 70.7 to 87.5 MHz between runs of nearly equal logic comes mostly from placement. The netlists of runs 5 and 6 were therefore also routed on two more seeds.

| Seed | Run 5 | Run 6 |
|---|---|---|
| 1 | 80.96 MHz | 87.53 MHz |
| 2 | 83.34 MHz | 82.53 MHz |
| 3 | 84.07 MHz | 79.99 MHz |

## Range miss qualified with the lookup

Run 7 registers the range miss of each translation lane only with its lookup, because lane 1 reported a miss for the slot after the last code of an odd count when the request carried bytes there. The change adds one input to the result_miss register of each lane. Before it, the RTL of release 1.3 was placed again on seeds 1 to 3 on the same machine. That RTL maps to 2,920 LUT4 and 1,538 flip-flops, not the figures of run 6, because the sequencer changed after that run.

| Seed | Release 1.3 | Run 7 |
|---|---|---|
| 1 | 85.14 MHz | 82.91 MHz |
| 2 | 84.36 MHz | 82.77 MHz |
| 3 | 73.54 MHz | 87.18 MHz |

Run 7 uses 2,961 LUT4, 1,538 flip-flops and 32 DP16KD. A separate synthesis of `hy_translate_lane` gives 19 LUT4, 8 CCU2C and 38 flip-flops before and after the change, so the 41 LUT4 more of the whole unit come from the mapping of the sequencer around it. On seed 1 the path of both netlists runs from a page header register through the record logic into the status counters, and no lane register is on it.

```
Info:   clk-to-q  0.46  0.46 Source g_port[0].page.header_TRELLIS_FF_Q_6.Q      (run 7, seed 1)
Info:                          Sink status_TRELLIS_FF_Q.DI
Info: 4.24 ns logic, 7.83 ns routing
Info: Max frequency for clock 'clk_core': 82.91 MHz (PASS at 67.00 MHz)
```

## Trace order and column cut

Run 8 adds the grant hold, the ROW_GROUP priority of the page trace merge and the column cut of the build records to the RTL of release 1.3 (commit d3bcafe), without the change of run 7. They add about 120 LUT4. The release 1.3 figures beside them are those of the placement made again for run 7 with the same tools (Yosys 0.69, nextpnr 0.11.1).

| Seed | d3bcafe | Run 8 |
|---|---|---|
| 1 | 85.14 MHz | 82.41 MHz |
| 2 | 84.36 MHz | 81.02 MHz |
| 3 | 73.54 MHz | 84.52 MHz |
| LUT4, FF, DP16KD | 2,920, 1,538, 32 | 3,041, 1,540, 32 |

On seed 1 the path of run 8 runs from a build record flop of port 0 through the record update into a flop of the status output.

```
Info:   clk-to-q  0.46  0.46 Source g_port[0].page.build_TRELLIS_FF_Q_36.Q      (run 8, seed 1)
Info:      setup  0.00  12.14 Source status_TRELLIS_FF_Q_1.DI
Info: 4.03 ns logic, 8.11 ns routing
Info: Max frequency for clock 'clk_core': 82.41 MHz (PASS at 67.00 MHz)
```

Every seed stays above the 67 MHz target. The unit testbench passes on seeds 1 to 3.

## Both changes

Run 9 places the sequencer with the changes of runs 7 and 8 together, as they are merged for release 1.3.1.

| Seed | Release 1.3 | Run 9 |
|---|---|---|
| 1 | 85.14 MHz | 82.75 MHz |
| 2 | 84.36 MHz | 82.23 MHz |
| 3 | 73.54 MHz | 86.48 MHz |
| LUT4, FF, DP16KD | 2,920, 1,538, 32 | 3,004, 1,540, 32 |

On seed 1 the path runs from a page unit register through a carry chain into the enable of the stage register of translation lane 0. Every seed keeps 22 % or more above the 67 MHz target.

```
Info: 3.48 ns logic, 8.60 ns routing
Info: Max frequency for clock 'clk_core': 82.75 MHz (PASS at 67.00 MHz)
```

## Check of the target

With `CORE_FREQ=90` on the run 3 RTL, nextpnr stopped after routing with `ERROR: Max frequency for clock 'clk_core': 73.50 MHz (FAIL at 90.00 MHz)` and the make target failed. The final awk step was also run on a log without a frequency line, and it exited with status 1.

## Not checked

Hold time inside the unit is not reported by this flow. The unit has no I/O constraints out of context, so paths to and from its ports are timed only against the clock, not against the port and engine logic that will drive them in the full chip. Run 9 at 82.75 MHz on seed 1 is the committed figure, and its worst seed of the three reached 82.23 MHz. These figures say nothing of the placement that the unit will get among the lanes and banks of the chip.
