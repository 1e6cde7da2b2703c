# Out-of-Context Timing of hy_host

`make ooc-host` synthesizes `hy_host` in Yosys through `flow/synth.tcl`, as the full flow does (`read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`), and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 --threads 1`. A pre-pack script sets clk_usb and clk_sram to 133 MHz and clk_core to 67 MHz, a third above the clocks of the chip. The pins are not pads out of context, so the I/O cell wrappers are replaced by the fabric models in `rtl/host/ooc/hy_io_cells_ooc.sv`, which keep a register on each side of every cell. The target fails when any of the three clocks is below its figure or when its report line is missing.

## Runs

Ten runs were made while the unit was written, all on seed 1. The table below gives the final post-route figures.

| Run | RTL state | clk_sram | clk_usb | clk_core |
|---|---|---|---|---|
| 1 | first complete version | 40.58 MHz | 68.79 MHz | 65.92 MHz |
| 2 | readout OVERFLOW path added | elaboration failed | | |
| 3 | trace FIFO output registered in the SRAM controller | 67.36 MHz | 73.13 MHz | 73.74 MHz |
| 4 | FIFO pointer decode registered, planned TRACE_READ | 79.89 MHz | 87.75 MHz | 75.30 MHz |
| 5 | held-word counts summed over registered steps | 94.47 MHz | 126.49 MHz | 76.86 MHz |
| 6 | loss sums formed ahead of the cycle choice, parser trace stage | 101.07 MHz | 124.92 MHz | 79.81 MHz |
| 7 | registered queue flags, readable flag and readout room | 99.69 MHz | 112.07 MHz | 84.86 MHz |
| 8 | staged word not taken while the trace FIFO is in reset | 122.99 MHz | 116.46 MHz | 86.48 MHz |
| 9 | level and room updates selected after the choice | 118.32 MHz | 122.94 MHz | 83.22 MHz |
| 10 | reads in flight added to the held-word count | 123.35 MHz | 129.95 MHz | 75.87 MHz |

In run 1 the critical path of clk_sram started at the block RAM output of the trace FIFO, which has 5.05 ns from clock to output, and ran through the OVERFLOW test and the saturating 32-bit adders into the loss counter.

```
Info:   clk-to-q  5.05  5.05 Source trace_fifo.storage.memory.0.1.DOB17
```

The FIFO output was then registered in the controller. Runs 3 to 8 moved the remaining long paths in the same way. Each one ran from a cycle or read decision into an adder (level, readout room, loss count), and the fix formed both sums from registers and let the decision select one. The held-word counts, which only feed a slow snapshot, were summed over three registered steps. Run 2 failed in `read_slang` with `identifier 'readout_lost' used before its declaration`, which the Verilator lint had accepted, and the declaration was moved.

By run 8 the clk_usb path ran from the parser state through the outbound queue into the bus state of the bridge with 2.67 ns of logic, and the clk_sram path from the readout loss count into the readout FIFO data with 3.54 ns of logic. The rest of each path is routing.

In run 10 the clk_sram path runs from the active flag of the readout FIFO through the readout loss sum into the register that yosys formed from the loss count and the readout FIFO write data, with 3.47 ns of logic in 8.11 ns. Run 10 only widened a registered sum that feeds the snapshot, so its change in clk_core comes from placement. The spread between runs of nearly equal logic comes from placement, so the run 10 netlist was also routed on two more seeds.

| Seed | clk_sram | clk_usb | clk_core |
|---|---|---|---|
| 1 | 123.35 MHz | 129.95 MHz | 75.87 MHz |
| 2 | 117.61 MHz | 135.96 MHz | 84.14 MHz |
| 3 | 125.44 MHz | 133.32 MHz | 82.54 MHz |

The make target stops on seed 1 with the lines below.

```
ERROR: Max frequency for clock 'clk_sram': 123.35 MHz (FAIL at 133.01 MHz)
Info: Max frequency for clock 'clk_core': 75.87 MHz (PASS at 67.00 MHz)
ERROR: Max frequency for clock  'clk_usb': 129.95 MHz (FAIL at 133.01 MHz)
```

## Resources

The figures below are from the run 10 synthesis and placement. A TRELLIS_DPR16X4 is a 16 x 4 LUT RAM, and a CCU2C is a carry cell of two LUTs. TRELLIS_COMB counts every LUT of the placed design, including those of the carry cells and the LUT RAM.

| Cell | Count |
|---|---|
| LUT4 | 2,744 |
| CCU2C | 470 |
| TRELLIS_DPR16X4 | 89 |
| TRELLIS_COMB (placed) | 4,432 |
| TRELLIS_FF | 2,598 |
| DP16KD | 3 |

The trace FIFO takes two DP16KD and the readout FIFO one. The LUT RAM holds the merge row queue and the two bridge word queues. The unit uses 4,432 LUTs against the 7,500 planned for the bridge, registers, trace capture and SRAM controller together, and 3 of the 6 planned DP16KD.

## Check of the target

The check was first written with the pattern `for clock 'clk_usb'`, which never matched, because nextpnr pads the shorter clock name with a second space (`for clock  'clk_usb'`). The check therefore failed on every run for want of a line, and the pattern now allows any number of spaces. The final awk step was also run on a log without frequency lines, and it exited with status 1.

## Not met or not checked in run 10

The 133 MHz target of clk_sram is not met on any of the three seeds, with 125.44 MHz as the best, and that of clk_usb is met on seeds 2 and 3 but not on seed 1. Both clocks run at 100 MHz in the chip, and runs 8 to 10 are above that on every seed tried. Cross-clock paths (the held-data handshakes and the Gray pointers) are reported by nextpnr but not constrained, and their skew bound is not checked here. Hold time is not reported by this flow. The I/O cells are fabric models in this run, so the pin timing of the bridge and the SRAM is not part of these figures.

## Bank 4 pipeline and cycle choice a clock ahead

The routed full design ran clk_sram at 86.10 to 90.04 MHz and clk_usb at 91.28 to 107.54 MHz on its four seeds, against 100 MHz for both. On seed 1 the clk_sram path started at a controller register, passed six LUTs that decided `do_read` and `do_write`, and ended in the CE_N stage and the carry chain of `level`. Yosys had merged the two level sums that the RTL formed ahead of the choice back into one adder with the choice on its carry input.

```
Info:      logic  0.21  7.18 Source host.sram_ctrl.do_write_LUT4_Z.F
Info:    routing  1.91  9.09 Net host.sram_ctrl.do_read_TRELLIS_FF_CE_Q_CCU2C_B1_B0[2] (39,45) -> (60,38)
Info:                          Sink host.sram_ctrl.ce_cell.d_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z.C
```

On the same seed the clk_usb path ran from the bridge's single drive-enable register, through the inverter in front of the tristate register, to a byte-enable pad in bank 4 at the far corner of the die. It had 8.60 ns of routing in 9.36 ns. On the other three seeds the clk_usb path ran from the outbound queue pointers through the level subtraction, TXE_N and the queue take into a second carry chain.

```
Info:    routing  5.67  9.26 Net host.bridge.bus_state_LUT4_B_Z_TRELLIS_FF_DI_Q_LUT4_D_Z (57,49) -> (116,95)
Info:                          Sink host.bridge.be_cells[2].pad_cell.buffer$IOL.TSDATA0
```

The committed RTL could not be run out of context at all, because the fabric model of `hy_io_bidir_reg` in `rtl/host/ooc/hy_io_cells_ooc.sv` had not been given the CAPTURE_FALLING parameter that the SRAM data pins now use.

```
rtl/host/hy_host_sram_ctrl.sv:355:24: error: parameter 'CAPTURE_FALLING' does not exist in 'hy_io_bidir_reg' [-Wundefined-param-override]
```

The model was given the parameter and a falling-edge sample, and the "before" figures below are from the committed RTL with that model.

### Fix

Every bridge output now passes two fabric registers before its I/O register, and every data input two after it. RD_N, WR_N, OE_N and RESET_N take the same two stages, so every pin keeps one latency. The drive enable has one register for bank 7 and one for bank 4 (`drive_near`, `drive_far`), kept apart with the keep attribute so that each can be placed by its pads. The read accounting follows the longer pipeline, with up to six reads unresolved. Five write decisions are now unseen by one TXE_N sample, so a write is skipped after four in a row, which keeps the four-word promise of TXE_N. Responses pass a register before the outbound queue, and both queues count their level in a register with flags chosen by the fire signals. The parser keeps flags for a nonzero word count, the group word state and the last group, and it plans a TRACE_READ over two clocks, so none of its compares reaches a queue.

The SRAM controller chooses each cycle a clock ahead into `cycle_write` and `cycle_read`, so the pointers, the level, the CE_N and WE_N stages and the loss counts start from registers. The choice uses the state as the current cycle leaves it. The full test is exact, from the level's top bit and a flag for a level of one less. The readable test uses registered flags of the visible count, and the readout room compares a registered sum of claimed words with constants. Where the next state is not known (a reset of the core or usb side, or a dropped OVERFLOW word), the choice takes the case that allows less. Loss increments pass a register before they are summed, and no write is chosen in the clock after a loss is counted, so an OVERFLOW word always carries its whole count. A word already in the controller's input register is now written after a core reset instead of being counted as lost, and the reset loss waits until that register is empty, so the OVERFLOW word follows it. Simulation assertions check that every write cycle finds a word and a free place and every read cycle a visible word.

### Results

`make test-host` passes. The reset counts of the final RTL are given below, with the bound of the testbench.

| Reset | Words counted | Words missing | Bound |
|---|---|---|---|
| sram | 303 | 309 | short by at most 16 |
| core | 170 | 179 | short by at most 16 |
| usb | 350 | 352 | short by at most 2 |

The out-of-context figures are given below. "Before" is the committed RTL with the corrected model, "after" the final RTL, and both were placed and routed from one synthesis each.

| Seed | RTL | clk_sram | clk_usb | clk_core |
|---|---|---|---|---|
| 1 | before | 120.16 MHz | 129.85 MHz | 75.27 MHz |
| 2 | before | 120.42 MHz | 131.51 MHz | 87.24 MHz |
| 3 | before | 119.40 MHz | 133.46 MHz | 88.39 MHz |
| 1 | after | 134.32 MHz | 147.17 MHz | 82.50 MHz |
| 2 | after | 144.61 MHz | 148.10 MHz | 80.67 MHz |
| 3 | after | 141.62 MHz | 142.61 MHz | 77.23 MHz |

Every clock meets its target on all three seeds after the change. Before it, clk_sram failed on all three seeds and clk_usb on seeds 1 and 2. `make ooc-host` passes on seed 1 with the lines below.

```
Info: Max frequency for clock 'clk_sram': 134.32 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_core': 82.50 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock  'clk_usb': 147.17 MHz (PASS at 133.01 MHz)
```

On seed 1 the clk_sram path now runs inside the readout FIFO, from its pointers through the full test to the block RAM write enable (2.37 ns of logic in 7.45 ns), and the clk_usb path from the RD_N stage through the sum of queue level and reads in flight into the read room flag (2.86 ns in 6.79 ns). The placed design uses 4,782 LUTs (4,592 before), 2,856 flip-flops (2,630 before), 89 LUT RAMs and 3 DP16KD.

Nine intermediate netlists were routed while the later paths were found, the first seven on seeds 1 and 2 and the last two on seeds 1 and 3. Their figures moved by several MHz between netlists with small changes, from placement alone, so the margin on seed 1 is small (1.3 MHz for clk_sram). Two of those runs were stopped in the router, which was still clearing congestion after about 30,000 iterations. The paths found on the way, after the bank stages and the cycle choice, were the readout room sum, the readout and trace loss sums, the chained adders of the reset loss, the FIFO level behind the held-word count, and the parser's group count and word count compares into the queues. One test run failed on the way. With the staged word written after a core reset, an OVERFLOW word for that reset was written ahead of the older staged word, and the testbench reported the words out of order. The loss now waits until the stage is empty.

The new testbench check of the two drive enables was tried on a copy of the bridge in which `drive_far` lagged `drive_near` by a clock. The testbench reported the difference at every turn of the bus and failed with 1,212 errors.

### Not run or not checked

The full design was not placed and routed again, so the figures of the routed design and the placement of the two drive-enable registers beside their banks are not confirmed. Out of context the pins are not pads, so the long route to bank 4 does not appear in these runs at all. Hold time is not reported by this flow. The readout write rate of four words in five clocks was not measured against the bridge model beyond the unit tests. Hythe Dictionary Unifier Prototype: External Interface, section 6.1, still says that the design's outputs act one clock after it decides them, and section 7.5 speaks of one fabric stage behind the bank 4 pins. Both describe the design before the fabric stages and are not changed here.

## Registered trace FIFO ready and exact loss count

The worst clk_sram path of the routed full design ran from the controller's registers through its cycle choice and `in_ready` into the read enable of the trace FIFO, and through the empty compare of the FIFO into the block RAM clock enable (7.97 ns of 10 ns on seed 1). The cause is that the FIFO's first-word fall-through output is the block RAM output register, so its read enable must know in the same clock whether the consumer takes the word. Out of context the unit reached 134.32 MHz on seed 1, and the figures moved by several MHz between nearly equal netlists.

### Fix

A two-entry stage (`hy_skid_buffer`) now sits between the trace FIFO and the SRAM controller. Its ready is a flop, so the read enable and read pointer of the FIFO depend only on that flag, the output flag and the empty compare, and the cycle choice drives only the stage. Both entries load straight from the block RAM output with no select in front. The same change moved the trace loss count to stream positions carried in SYNC words, as described in the host datasheet, section 5. This removed the reset loss sums, the readout loss path and the held-word snapshot from clk_sram, and added a 32-bit position adder to the readout side and a 32-bit position and difference to the parser in clk_usb.

### Results

Each row is one synthesis routed on the seeds shown, with the commands of `make ooc-host` (seeds 2 and 3 run by hand with the same nextpnr options and the same netlist). The "before" row is the RTL before the change, re-run on seed 1 only, and its seeds 2 and 3 are those recorded above for the same RTL.

| RTL | Seed | clk_sram | clk_usb | clk_core |
|---|---|---|---|---|
| before | 1 | 134.32 MHz | 147.17 MHz | 82.50 MHz |
| before | 2 | 144.61 MHz | 148.10 MHz | 80.67 MHz |
| before | 3 | 141.62 MHz | 142.61 MHz | 77.23 MHz |
| capture stage with a select, first position logic | 1 | 146.41 MHz | 137.87 MHz | 75.07 MHz |
| SYNC type decoded into the parser stage | 1 | 136.30 MHz | 138.48 MHz | 76.03 MHz |
| SYNC type decoded into the parser stage | 2 | 142.69 MHz | 137.32 MHz | 74.32 MHz |
| SYNC type decoded into the parser stage | 3 | 142.47 MHz | 140.90 MHz | 77.13 MHz |
| FIFO flags formed a clock ahead (withdrawn) | 1 | 102.84 MHz | 98.27 MHz | 76.60 MHz |
| FIFO flags formed a clock ahead (withdrawn) | 2 | 104.65 MHz | 94.75 MHz | 73.20 MHz |
| FIFO flags formed a clock ahead (withdrawn) | 3 | 102.64 MHz | 96.45 MHz | 74.44 MHz |
| after | 1 | 139.61 MHz | 142.92 MHz | 74.58 MHz |
| after | 2 | 152.02 MHz | 139.26 MHz | 75.06 MHz |
| after | 3 | 147.49 MHz | 138.06 MHz | 72.39 MHz |

`make ooc-host` passes on seed 1 with the lines below.

```
Info: Max frequency for clock  'clk_usb': 142.92 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_sram': 139.61 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_core': 74.58 MHz (PASS at 67.00 MHz)
```

The trace FIFO read enable is no longer on any worst path. On seed 1 the clk_sram path is the one that limited the "before" run on the same seed, inside the readout FIFO from its synchronized read pointer through the level subtraction and full compare to the block RAM write enable (2.29 ns of logic in 7.16 ns). On seeds 2 and 3, and on the first netlist, it is the block RAM output of the trace FIFO into the capture stage, where 5.05 ns of clock-to-output leaves about 1.5 to 2 ns for routing.

```
Info:      setup  0.23  7.16 Source readout_fifo.storage.memory.0.0.ADA3
Info:   clk-to-q  5.05  5.05 Source trace_fifo.storage.memory.0.1.DOB17
```

The clk_usb path now runs from the block RAM output of the readout FIFO into the SYNC flag of the parser stage (5.25 ns of logic, mostly clock-to-output, in 7.00 ns), and on seeds 2 and 3 from the readout FIFO output flag through the parser's take into the bridge's response register. The placed design uses 4,377 LUTs (4,782 before), 2,589 flip-flops (2,856 before), 89 LUT RAMs and 3 DP16KD.

One attempt was withdrawn. Forming the full and not-empty flags of `hy_async_fifo` a clock ahead, from the next pointer and the freshly decoded synchronized pointer, put the Gray decode (eight LUT levels as Yosys builds it) back into the flag paths, and clk_sram and clk_usb fell to about 100 MHz on all three seeds. The FIFO was returned to its registered decode. The port, engine and core unit tests were run on that version and passed.

### Not met or not checked

The aim of 140 MHz on clk_sram is met on seeds 2 and 3 but missed by 0.39 MHz on seed 1, where the readout FIFO's own full compare limits it. The 133 MHz targets of the make target are met on all three seeds. The full design was not placed and routed, so the 7.97 ns path of the routed design is not re-measured. A routed run with `--detailed-timing-report` on seed 1 lists the new TRACE_DROPPED snapshot (`dropped_cross.held`, 32 bits, 1.88 ns) as a crossing checked against the smaller period. `tools/timing_report.py` fails on that run for `register_response` (9.02 ns) and `inject_taken`, because out of context the nets lack the `host.` prefix that `flow/held_crossings.txt` matches, and this was not compared with a run of the earlier RTL. Hold time is not reported by this flow.

## Source mask and snapshot take in place of a TIMESTAMP

The merge now applies the six-bit source mask of TRACE_CONTROL[21:16] at its input stage, and takes a snapshot word either in an idle clock, where the queue is empty or sends the last word of its only row, or in place of a lone TIMESTAMP. The take crosses to the serializer in the counter region, so it was formed from registered flags of the input stage, the loss count, the queue occupancy and the head row.

The target could not be run on the committed RTL at first. Since the bridge tristate registers became instantiated FD1P3BX cells, `read_slang` stopped on the cell, which the target never read from the library.

```
rtl/lib/hy_keep_reg_preset.sv:17:3: error: unknown module 'FD1P3BX'
```

The target now reads the ECP5 cell models before the RTL, as the full flow does. The "before" rows below are the committed RTL with that change.

The first version of the take still used the trace FIFO ready for the case of a row leaving, and the loss count chose its start from the row push, which the take drives. On seed 1 the clk_core path ran from the FIFO write pointer through the level compare, the take and the row push into the saturating loss adders.

```
Info:                          Sink snapshot_valid_LUT4_B_Z_LUT4_Z_2.D
Info:                          Sink merge.row_push_LUT4_Z.D
ERROR: Max frequency for clock 'clk_core': 66.08 MHz (FAIL at 67.00 MHz)
```

A waiting loss count always leaves with the next row that finds room, and no snapshot is taken while one waits, so the adders now start from the count only while the queue is full. That removed the adders from the path, but on seed 2 the FIFO level compare still reached the take and the row write enables (3.50 ns of logic in 13.82 ns). The merge now writes only while the FIFO level of the previous clock left room for two words, which implies room in the current clock, so the take, the pop and the FIFO valid start from flops. This gives up one of the 1,024 words of the trace FIFO. An assertion checks that the FIFO ready is high whenever the flag allows a write.

### Results

Each row is one synthesis. Seed 1 is the run of `make ooc-host`, and seeds 2 and 3 were routed by hand from the same netlist with the same nextpnr options.

| RTL | Seed | clk_sram | clk_usb | clk_core |
|---|---|---|---|---|
| before | 1 | 146.16 MHz | 113.10 MHz | 74.00 MHz |
| before | 2 | 145.75 MHz | 110.29 MHz | 73.30 MHz |
| before | 3 | 144.82 MHz | 107.53 MHz | 73.45 MHz |
| take through the FIFO ready and loss adders | 1 | 141.36 MHz | 102.52 MHz | 66.08 MHz |
| loss count off the take | 1 | 141.52 MHz | 148.30 MHz | 80.79 MHz |
| loss count off the take | 2 | 137.17 MHz | 132.43 MHz | 72.39 MHz |
| loss count off the take | 3 | 139.96 MHz | 138.56 MHz | 79.23 MHz |
| after, registered FIFO room | 1 | 138.91 MHz | 138.81 MHz | 76.10 MHz |
| after, registered FIFO room | 2 | 132.47 MHz | 131.16 MHz | 76.88 MHz |
| after, registered FIFO room | 3 | 148.06 MHz | 133.82 MHz | 76.29 MHz |

`make ooc-host` passes on seed 1 with the lines below.

```
Info: Max frequency for clock 'clk_sram': 138.91 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_core': 76.10 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock  'clk_usb': 138.81 MHz (PASS at 133.01 MHz)
```

The worst clk_core path of seed 1 is the one of the committed RTL, from the read address of the row queue through the head word and the OVERFLOW weight into the sent count (4.19 ns of logic in 13.14 ns). On seed 2 it runs from TRACE_CONTROL through the TIMESTAMP period compare and the input gating into the accepted count (4.06 ns of logic in 13.01 ns). The take is on no worst path. The placed design uses 4,715 LUTs (4,570 before), 2,710 flip-flops (2,679 before), 90 LUT RAMs and 3 DP16KD.

### Not met or not checked

On seed 2 clk_sram misses its target by 0.54 MHz, in the full compare of the readout FIFO, and clk_usb by 1.85 MHz, from the block RAM output of the readout FIFO into the parser. Neither clock's logic was changed, and the committed RTL missed clk_usb on all three seeds, from the parser's group plan and the bridge response path. The full design was not placed and routed, so the route of the take to the counter region is not measured. Hold time and the cross-clock paths are not reported by this flow.

## Read-ahead FIFOs and registered full flag

The committed RTL met every clock on seeds 1 and 3, and on seed 2 reached 132.47 MHz on clk_sram and 131.16 MHz on clk_usb. Both figures were reproduced with the same commands before any change. On all three seeds the clk_usb path started at the block RAM output of the readout FIFO, whose 5.05 ns from clock to output left about 2 ns for the route to the parser and the SYNC type compare in front of `stage_is_sync`. On seed 2 the clk_sram path ran inside the readout FIFO, from the synchronized read pointer through the level subtraction and the full compare to the write enable of the block RAM. On seeds 1 and 3 it ran from the visible count of the SRAM controller through its decrement and the 20-bit nonzero test into `visible_many` (7.20 ns and 6.75 ns).

```
Info:   clk-to-q  5.05  5.05 Source readout_fifo.storage.g_inferred.memory.0.0.DOB17
Info: 5.25 ns logic, 2.37 ns routing
Info:    routing  1.66  7.32 Net readout_fifo.write_fire (46,3) -> (46,22)
Info:                          Sink readout_fifo.storage.g_inferred.memory.0.0.ADA2
```

### Fix

Both paths are inside `hy_async_fifo`, whose only instances are the two FIFOs of this unit, so the FIFO in `rtl/lib` was changed rather than copied into `rtl/host`. A copy would also have lost the Gray pointer checks that the top-level testbench binds to `hy_async_fifo`. The full flag is now a register, formed from the level and the write of the same clock, so the write enable sees no compare. It takes the read pointer of the clock before, so full clears one write clock later than before and is never early. The SRAM controller claims readout room from a level at least two clocks old, so a returned read always finds the flag clear, and its existing assertion on this held in every test.

The block RAM of `hy_async_fifo` is now read through its output register, with the existing OUTPUT_REG option of `hy_sram_2clk`. That register cannot hold a word while the next one is read, so words are read ahead into four fabric slots, and a read is issued while fewer than four words are read and not yet taken. The read enable then depends on registers only, and four slots cover the loop from a take to the next word, so one word a clock still passes. A word reaches the output three read clocks after its block RAM read instead of one, and the read level counts the words in flight and in the slots. In runs 1 to 4 a parameter of `hy_async_fifo` selected this read, for the readout FIFO from run 1 and for the trace FIFO from run 2. Run 5 removed the parameter and the fall-through branch, which no instance used any more. The readout FIFO now takes two DP16KD (1K x 18 slices) instead of one.

The other changes follow the paths that each run left. The visible flags of the SRAM controller are taken from the count before its step (run 1). The bridge keeps the queue level plus the reads in flight in a register of its own, stepped by each decision, each read that took no word and each command taken, so the read room compare starts from a flop (run 2). The parser counts the groups left of a TRACE_READ down, so its last-group flag compares a register with a constant, and the read-ahead counts are formed for both outcomes of the take, which only selects (run 3). The SRAM controller decodes the type of its staged word and whether its count is nonzero into flags as the word is staged, so the loss flag and the take no longer pass the 32-bit loss test (run 4). The parser adds the count of each sent OVERFLOW word to TRACE_DROPPED a clock after the word, so the saturating sum starts from registers (run 6). TRACE_DROPPED is read through a snapshot crossing to clk_core, and the testbench compares it with the sum of the OVERFLOW counts after each loss phase. Simulation assertions check the committed count against the queue level and the reads in flight, the visible flags against the count, the staged flags against the word, and the read-ahead counts against each other. Each was seen to fail in `make test-host` on a copy of the RTL of its run with one bad line: the committed count without the step of a read that took no word, `visible_many` loaded from `visible_any` on a decrement, the staged count flag taken from the low 16 bits, and the slot valid flag formed without the take. The parser's existing flag check failed in the same way with the last-group flag compared against three groups left.

The first synthesis of run 1 stopped in `read_slang`, because the target read DP16KD only from the simulation models, without the parameters that the OUTPUT_REG wrapper sets. The target now synthesizes through `flow/synth.tcl`, which declares DP16KD on its own, as `make ooc-port` does.

```
rtl/lib/hy_sram_2clk.sv:53:10: error: parameter 'DATA_WIDTH_A' does not exist in 'DP16KD' [-Wundefined-param-override]
```

### Results

`make test-host` passed after each change. Each run is one synthesis routed on seeds 1, 2 and 3 side by side, with the nextpnr options of `make ooc-host`. The "before" rows are the committed RTL with the earlier read commands of the target.

| Run | Change | Seed | clk_sram | clk_usb | clk_core |
|---|---|---|---|---|---|
| before | committed RTL | 1 | 138.91 MHz | 138.81 MHz | 76.10 MHz |
| before | committed RTL | 2 | 132.47 MHz | 131.16 MHz | 76.88 MHz |
| before | committed RTL | 3 | 148.06 MHz | 133.82 MHz | 76.29 MHz |
| 1 | readout FIFO read ahead, registered full, visible flags | 1 | 144.38 MHz | 148.63 MHz | 75.54 MHz |
| 1 | readout FIFO read ahead, registered full, visible flags | 2 | 145.18 MHz | 144.84 MHz | 79.74 MHz |
| 1 | readout FIFO read ahead, registered full, visible flags | 3 | 144.57 MHz | 137.76 MHz | 78.72 MHz |
| 2 | trace FIFO read ahead, committed read count | 1 | 151.95 MHz | 142.73 MHz | 78.47 MHz |
| 2 | trace FIFO read ahead, committed read count | 2 | 157.65 MHz | 132.77 MHz | 75.14 MHz |
| 2 | trace FIFO read ahead, committed read count | 3 | 165.29 MHz | 139.24 MHz | 79.20 MHz |
| 3 | counts formed both ways, groups counted down | 1 | 150.67 MHz | 145.69 MHz | 81.69 MHz |
| 3 | counts formed both ways, groups counted down | 2 | 146.91 MHz | 146.26 MHz | 78.94 MHz |
| 3 | counts formed both ways, groups counted down | 3 | 139.76 MHz | 146.46 MHz | 82.38 MHz |
| 4 | staged word flags | 1 | 162.92 MHz | 158.68 MHz | 79.62 MHz |
| 4 | staged word flags | 2 | 143.35 MHz | 155.76 MHz | 78.00 MHz |
| 4 | staged word flags | 3 | 147.25 MHz | 166.31 MHz | 77.41 MHz |
| 5 | read-ahead parameter removed | 1 | 161.37 MHz | 159.29 MHz | 78.88 MHz |
| 5 | read-ahead parameter removed | 2 | 154.08 MHz | 168.78 MHz | 78.08 MHz |
| 5 | read-ahead parameter removed | 3 | 157.16 MHz | 137.17 MHz | 78.39 MHz |
| 6 | TRACE_DROPPED added a clock later | 1 | 142.78 MHz | 154.99 MHz | 81.33 MHz |
| 6 | TRACE_DROPPED added a clock later | 2 | 151.49 MHz | 156.01 MHz | 83.10 MHz |
| 6 | TRACE_DROPPED added a clock later | 3 | 146.37 MHz | 167.73 MHz | 76.37 MHz |

Runs 1 and 3 to 6 meet every clock on all three seeds. Run 6 is the committed RTL, and its smallest margin is 7.3 % above the target of clk_sram on seed 1. Run 2 missed clk_usb on seed 2 by 0.24 MHz, on a path from the readout FIFO active flag through the parser take and nine LUT levels into the read-ahead counts (7.53 ns), which run 3 shortened. In run 1 the clk_sram path on every seed was the block RAM output of the trace FIFO into the capture stage (6.9 ns), and the clk_usb path of seed 3 the bridge read room sum (7.26 ns). On seed 3 of run 2 it was the last-group compare behind its 16-bit adder (7.18 ns), on seed 3 of run 3 the staged word through the 32-bit loss test into `lost_any` (7.16 ns), and on seed 3 of run 5 the parser stage through the TRACE_DROPPED sum (7.29 ns). Run 5 changed no logic, so its spread against run 4 (clk_usb from 166.31 to 137.17 MHz on seed 3) comes from placement alone.

The worst paths of run 6 are given below. No block RAM output is on a worst path.

| Seed | Clock | Path | Delay |
|---|---|---|---|
| 1, 2, 3 | clk_sram | trace FIFO synchronized write pointer through the empty compare and the read enable into the read-ahead count | 7.00, 6.60, 6.83 ns |
| 1 | clk_usb | readout FIFO read pointer through the empty compare into the read-ahead count | 6.45 ns |
| 2 | clk_usb | parser stage word through the SYNC difference into `sync_loss` | 6.41 ns |
| 3 | clk_usb | parser stage through the take to a clock enable of the command sequence | 5.96 ns |
| 1, 2, 3 | clk_core | TRACE_CONTROL through the TIMESTAMP period compare into the accepted count of the merge | 12.30, 12.03, 13.10 ns |

```
Info:   clk-to-q  0.46  0.46 Source trace_fifo.write_pointer_sync.out_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q      (seed 1)
Info: 2.33 ns logic, 4.67 ns routing
Info:   clk-to-q  0.46  0.46 Source readout_fifo.read_binary_TRELLIS_FF_Q_2.Q      (seed 1)
Info: 1.92 ns logic, 4.54 ns routing
```

`make ooc-host` passes on seed 1 with the figures of run 6, as given below.

```
Info: Max frequency for clock  'clk_usb': 154.99 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_sram': 142.78 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_core': 81.33 MHz (PASS at 67.00 MHz)
```

`make tb-short`, the top-level cases of CI, passed on the RTL of run 6 with three cases at a time, 0 of 39 failing.

The placed design of run 6 uses 4,808 LUTs (4,715 before), 2,778 flip-flops (2,710 before), 108 LUT RAMs (90 before) and 4 DP16KD (3 before). Yosys maps the four slots of each FIFO into LUT RAM.

### Not run or not checked

The full design was not placed and routed, so the figures of the routed design and the readout RAM region of the floorplan with its second block are not confirmed. The full design should now take 144 DP16KD, one more than release 1.2, and this was not counted. The comment of the floorplan on the trace FIFO, which still speaks of 5 ns from the block RAM output, was left as it is, because the flow scripts are outside this change. Hold time and the cross-clock paths are not reported by this flow. The readout rate of one word a clock through the slots follows from the loop of four clocks and was not measured beyond the unit tests.

## TIMESTAMP hold and TRACE_READ group cap

The merge now loads a TIMESTAMP only while no earlier one waits in its input stage or queue, or in the clock in which the row that holds it is popped. A bit for each queue row and one flag record where the waiting TIMESTAMP is, so the load depends on registers, the pop and the head row's bit. The parser loads 64 groups in the first clock of its plan whenever more than 512 words are visible, beside the rounding of the visible words to groups. VERSION reads 0x00010300. The RTL is that of commit 7b10399, whose logic later commits leave unchanged (one comment of the merge was reworded), and each seed was routed with `make ooc-host` and its own build folder (`BUILD=build/ooc-seedN HOST_PNR_SEED=N`), one after another.

### Results

The "before" rows are run 6 of the section above, on the RTL of release 1.2.1.

| RTL | Seed | clk_sram | clk_usb | clk_core |
|---|---|---|---|---|
| before (run 6) | 1 | 142.78 MHz | 154.99 MHz | 81.33 MHz |
| before (run 6) | 2 | 151.49 MHz | 156.01 MHz | 83.10 MHz |
| before (run 6) | 3 | 146.37 MHz | 167.73 MHz | 76.37 MHz |
| TIMESTAMP hold, group cap | 1 | 128.29 MHz | 132.87 MHz | 78.54 MHz |
| TIMESTAMP hold, group cap | 2 | 165.67 MHz | 136.76 MHz | 78.82 MHz |
| TIMESTAMP hold, group cap | 3 | 149.52 MHz | 142.15 MHz | 78.27 MHz |

Seeds 2 and 3 meet every clock. Seed 1 misses clk_sram by 4.72 MHz and clk_usb by 0.14 MHz, so `make ooc-host` fails on the committed seed.

```
ERROR: Max frequency for clock 'clk_sram': 128.29 MHz (FAIL at 133.01 MHz)
Info: Max frequency for clock 'clk_core': 78.54 MHz (PASS at 67.00 MHz)
ERROR: Max frequency for clock  'clk_usb': 132.87 MHz (FAIL at 133.01 MHz)
```

Neither failing path passes the changed logic. The clk_sram path of seed 1 is the one of run 6, from the read pointer of the trace FIFO through the compare with the synchronized write pointer and the block RAM read enable into the read-ahead count, now 7.80 ns with 5.46 ns of routing against 7.00 ns. The clk_usb path of seed 1 starts at the active flag of the readout FIFO and passes the parser's response valid and six LUTs of the bridge into a clock enable of its response register (7.53 ns, 5.61 ns of routing). The group cap is on no worst path. On seed 2 the clk_usb path runs from the synchronized write pointer of the readout FIFO into its read-ahead count (7.31 ns).

The worst clk_core path is 12.7 ns on every seed. On seeds 1 and 3 it runs from the TRACE_CONTROL write through the TIMESTAMP period compare and the input gating into the accepted count, as in run 6, and on seed 2 from the read address of the row queue through the head word into the serializer output. The TIMESTAMP hold adds the pop and the head row's bit beside the period compare, and the clk_core margin stays 16 % or more.

The placed design uses 4,873 LUTs (4,808 in run 6), 2,795 flip-flops (2,778), 108 LUT RAMs and 4 DP16KD.

### Not met or not checked

Seed 1 misses two clocks on paths that this change does not touch, which moved with the placement. No change was tried against them. The full design was not placed and routed with this RTL. Hold time and the cross-clock paths are not reported by this flow.

## Registered stored-word flag and group word handshake

The netlist of the TIMESTAMP hold and group cap was routed again on seeds 1, 2 and 3, and every figure matched the section above. On seed 1 the clk_sram path ran from the read pointer of the trace FIFO through the 11-bit compare with the decoded write pointer, the read enable and the step of `held` into the read-ahead count, with nine LUTs and 5.46 ns of routing in 7.80 ns. The read enable also drives the clock enables of both read pointers and of the block RAM, so the compare sat in front of a net of high fan-out.

```
Info:   clk-to-q  0.46  0.46 Source trace_fifo.read_binary_TRELLIS_FF_Q_1.Q
Info:      logic  0.21  5.25 Source trace_fifo.memory_read_LUT4_Z.F
Info: 2.33 ns logic, 5.46 ns routing
```

The clk_usb path of seed 1 ran from the active flag of the readout FIFO through `word_from_fifo` into the parser's `response_valid`, which is the output mux over every parser state. The command sequence then used `response_valid && response_ready` as the handshake of the group word state, so five more LUTs decoded the state a second time before the clock enable of a group register (7.53 ns, 5.61 ns of routing).

```
Info:      logic  0.21  2.89 Source bridge.response_valid_LUT4_Z.F
Info:    routing  0.95  7.53 Net bridge.response_valid_LUT4_D_Z_LUT4_D_1_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z (67,11) -> (69,7)
Info:                          Sink bridge.response_data_LUT4_Z_18_D_LUT4_Z_A_TRELLIS_FF_Q.CE
```

### Fix

Attempt 1 changed `hy_async_fifo` only. A stored-word flag (`stored_any`) is registered from the read pointer of the next clock, so it is exactly the old compare of the clock in which it is used. Equal Gray codes mean equal pointers, so the flag compares the Gray code of the read pointer, or of its increment when a read is issued, with the synchronizer output, and the decode is left out. A slot-room flag (`slot_room`) is formed in the same way from the next value of `held`. The read enable is now the active flag, `stored_any` and `slot_room`. Both FIFOs of the unit use the module, and no other unit does.

Attempt 2 added a handshake of its own for the group word state of the parser (`group_fire`), formed from `response_ready`, `word_from_fifo` and `stage_out_valid`, in place of `response_valid && response_ready`. It is the same function, so the parser behaves as before in every clock.

The simulation assertion of the read-ahead counts now also compares `stored_any` with the pointer compare and `slot_room` with `held`. It was seen to fail in `make test-host` on two copies of the RTL with one bad line each. With the Gray code of the old read pointer used after a read, it failed at 375 ns in the trace FIFO (`held 1, slots 0`). With `slot_room` formed without the take, it failed in the readout FIFO.

### Results

`make test-host` passes after each attempt, and `make lint` passes on the RTL of attempt 2. `make tb-short` passed on the RTL of attempt 2 with three cases at a time, 0 of 41 cases failing. `make test-counters` and `make test-port` also pass, although neither unit uses `hy_async_fifo`. Each attempt is one synthesis routed on seeds 1, 2 and 3 side by side with `make ooc-host`, each seed in its own build folder.

| RTL | Seed | clk_sram | clk_usb | clk_core |
|---|---|---|---|---|
| before | 1 | 128.29 MHz | 132.87 MHz | 78.54 MHz |
| before | 2 | 165.67 MHz | 136.76 MHz | 78.82 MHz |
| before | 3 | 149.52 MHz | 142.15 MHz | 78.27 MHz |
| 1, stored-word and slot-room flags | 1 | 151.26 MHz | 159.41 MHz | 82.15 MHz |
| 1, stored-word and slot-room flags | 2 | 168.83 MHz | 141.62 MHz | 80.06 MHz |
| 1, stored-word and slot-room flags | 3 | 165.18 MHz | 145.12 MHz | 79.94 MHz |
| 2, attempt 1 and group handshake | 1 | 162.42 MHz | 142.98 MHz | 80.93 MHz |
| 2, attempt 1 and group handshake | 2 | 162.18 MHz | 153.56 MHz | 82.35 MHz |
| 2, attempt 1 and group handshake | 3 | 165.65 MHz | 146.52 MHz | 82.93 MHz |

Both attempts meet every clock on all three seeds. The smallest margin of attempt 2 is that of clk_usb on seed 1, 7.5 % above its target, against 6.5 % (clk_usb, seed 2) for attempt 1. Attempt 2 raised the lowest clk_sram figure from 151.26 to 162.18 MHz although it did not touch clk_sram logic, and it lowered clk_usb on seed 1 from 159.41 to 142.98 MHz, so a spread of more than 15 MHz between nearly equal netlists still comes from placement. `make ooc-host` passes on seed 1 with the lines below.

```
Info: Max frequency for clock  'clk_usb': 142.98 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_sram': 162.42 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_core': 80.93 MHz (PASS at 67.00 MHz)
```

The worst paths of attempt 2 are given below. None passes `response_valid`, and no read enable of a FIFO is on a worst path.

| Seed | Clock | Path | Delay |
|---|---|---|---|
| 1, 2 | clk_sram | trace FIFO read pointer through the increment and the Gray compare into `stored_any` | 6.16, 6.17 ns |
| 3 | clk_sram | `cycle_write` of the SRAM controller into `cycle_read` | 6.04 ns |
| 1 | clk_usb | parser command sequence register into a clock enable of another (1.50 ns logic) | 6.99 ns |
| 2 | clk_usb | parser trace stage into `sync_loss` | 6.51 ns |
| 3 | clk_usb | parser trace stage into a clock enable of the stage | 6.82 ns |
| 1, 2, 3 | clk_core | merge row read or TRACE_CONTROL into the merge output word or the accepted count | 12.36, 12.14, 12.06 ns |

The placed design of attempt 2 uses 4,864 LUTs (4,873 before), 2,788 flip-flops (2,795), 108 LUT RAMs and 4 DP16KD.

### Not met or not checked

The full design was not placed and routed with this RTL, so the figures of the routed design are not confirmed. The clk_usb margin on seed 1 rests on a path of mostly routing inside the parser, and placement alone moved it by 16 MHz between the two attempts. Hold time and the cross-clock paths are not reported by this flow. The four-state Icarus run and the netlist smoke test were not run.

## TIMESTAMP words only in idle clocks

The trace merge loaded a TIMESTAMP whenever no earlier one waited in it, so one TIMESTAMP joined every transit of the queue whatever the event load. While values retired one a clock the event words took every output slot, and each TIMESTAMP added a word that could not leave, until the 16-row queue was full and event rows were dropped. The new test of `make test-host` (TIMESTAMP at line rate, two bursts of two 181-value fragments at one INSERT a clock) lost words at periods 0 to 4 on the merge of commit d3bcafe, and at every period it delayed event words against a run with TIMESTAMP masked.

```
ERROR TIMESTAMP at line rate, period 0: 42 OVERFLOW words
ERROR TIMESTAMP at line rate, period 0: 853 event words moved by the TIMESTAMP words
ERROR TIMESTAMP at line rate, period 4: 46 OVERFLOW words
ERROR TIMESTAMP at line rate, period 6: 686 event words moved by the TIMESTAMP words
```

### Fix

A due TIMESTAMP now sets a pending flag. A copy of its word is loaded into slot 7 of the input stage in every pending clock, and it enters the queue only in an idle clock, the clock in which a snapshot word may be taken. In any other clock it is cleared at the queue input. The row bits and the queued flag of the old hold are gone, and the take in place of a TIMESTAMP now uses the idle-clock condition. The load depends on the period compare and registers only, so the change adds no logic to the path of the take.

### Results

Each row is one synthesis routed on the seed shown with `make ooc-host`, each seed in its own build folder (`BUILD=build/ooc-seedN HOST_PNR_SEED=N`). The "before" rows are attempt 2 of the section above, the RTL of commit d3bcafe.

| RTL | Seed | clk_sram | clk_usb | clk_core |
|---|---|---|---|---|
| before | 1 | 162.42 MHz | 142.98 MHz | 80.93 MHz |
| before | 2 | 162.18 MHz | 153.56 MHz | 82.35 MHz |
| before | 3 | 165.65 MHz | 146.52 MHz | 82.93 MHz |
| idle-clock TIMESTAMP | 1 | 147.04 MHz | 151.65 MHz | 81.35 MHz |
| idle-clock TIMESTAMP | 2 | 161.08 MHz | 161.34 MHz | 76.96 MHz |
| idle-clock TIMESTAMP | 3 | 155.52 MHz | 155.16 MHz | 80.46 MHz |

Every clock meets its target on all three seeds, and `make ooc-host` passes on seed 1 with the lines below.

```
Info: Max frequency for clock  'clk_usb': 151.65 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_sram': 147.04 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_core': 81.35 MHz (PASS at 67.00 MHz)
```

The change touches clk_core only. Its worst path on all three seeds runs from the read address of the merge row queue through the head word into the serializer output register (12.29, 12.99 and 12.43 ns), as in the last section, and no worst path passes the TIMESTAMP load. The smallest clk_core margin is 14.9 % above the target, on seed 2, against 20.8 % before. The clk_sram and clk_usb paths lie in the FIFOs, the parser and the SRAM controller, which the change does not touch, so their spread comes from placement. The placed design uses 4,851 LUTs (4,864 before), 2,771 flip-flops (2,788), 108 LUT RAMs and 4 DP16KD.

On the same RTL `make test-host` passed on seeds 1 to 10, `make tb-short` passed all 41 cases two at a time in 337 s, and `make tb-icarus` and `make tb-gate` passed short_frames.

### Not run or not checked

The full design was synthesized for `make tb-gate` but not placed and routed with this RTL, so the routed figures of clk_core are not confirmed. Hold time and the cross-clock paths are not reported by this flow.

## Reset handshake of the asynchronous FIFOs

This section starts again from the RTL of commit d3bcafe, without the
idle-clock TIMESTAMP of the section above.

Both FIFOs of the unit were reset from the union of their two domain resets,
so a reset of one side cleared the registers of the other side without an
edge of its clock. Each side now keeps its own reset and is cleared through
`hy_reset_handshake`, and the register crossing clears each end from a
synchronized copy of the other end's reset. The first run of the handshake
had combinational clear and active outputs in front of the read enables and
missed both fast clocks.

```
ERROR: Max frequency for clock 'clk_sram': 129.32 MHz (FAIL at 133.01 MHz)
ERROR: Max frequency for clock  'clk_usb': 88.25 MHz (FAIL at 133.01 MHz)
```

With registered outputs the clocks reached 116.13 MHz (clk_sram) and
109.08 MHz (clk_usb). The worst path of both ran from the read pointer
through the increment into `stored_any`, which the mapper had built as a
chain of twelve LUTs against three before. Leaving the flag out of the clear
did not help (96.85 and 109.58 MHz). Forming the compare from kept groups of
four bits closed both clocks. The register crossing was then changed once
more (core_link_down), and the figures of that final netlist and of the
netlist of d3bcafe, placed again on the same seeds, are given below.

| Seed | clk_sram d3bcafe | clk_sram now | clk_usb d3bcafe | clk_usb now | clk_core d3bcafe | clk_core now |
|---|---|---|---|---|---|---|
| 1 | 162.42 MHz | 146.71 MHz | 142.98 MHz | 146.63 MHz | 80.93 MHz | 81.35 MHz |
| 2 | 162.18 MHz | 138.27 MHz | 153.56 MHz | 166.75 MHz | 82.35 MHz | 77.78 MHz |
| 3 | 165.65 MHz | 143.84 MHz | 146.52 MHz | 151.54 MHz | 82.93 MHz | 81.52 MHz |

Every clock passes on every seed. The smallest margin is now clk_sram on
seed 2, 4.0 % above its target, where d3bcafe had 7.5 % (clk_usb, seed 1).
The worst clk_sram path on seed 3 is still the read pointer of the trace
FIFO into `stored_any` (2.49 ns logic, 4.46 ns routing). The placed design
uses 5,027 LUTs (4,864 before) and 2,821 flip-flops (2,788).

The full design was not placed and routed with this RTL, and the clk_sram
margin of seed 2 was not traced to its path. clk_sram lost 16 to 24 MHz
against d3bcafe on every seed, which this record does not explain beyond
the stored-word path.

## Both changes

The idle-clock TIMESTAMP and the reset handshake were placed together, as
they are merged for release 1.3.1, with VERSION 0x00010301, each seed in its
own build folder.

| Seed | clk_sram | clk_usb | clk_core |
|---|---|---|---|
| 1 | 148.19 MHz | 142.76 MHz | 74.85 MHz |
| 2 | 154.18 MHz | 139.66 MHz | 80.88 MHz |
| 3 | 164.28 MHz | 143.99 MHz | 79.20 MHz |

Every clock passes its target of 133.01 MHz (clk_sram, clk_usb) or 67 MHz
(clk_core) on every seed. The smallest margin is clk_usb on seed 2, 5.0 %
above its target, and clk_core keeps 11.7 % or more. The placed design uses
4,819 LUT4 and 2,804 flip-flops. The full design was placed and routed with
this RTL only in the release run of release 1.3.1 (runs/release-1.3.1.md).

## Count copy window

The copy window of the SRAM count copy (release 1.3.2, commit fa70925) adds
the register of the DOMAIN_RESET.sram request, a two-flop synchronizer of
sram_reset_n, one wait flop and one more term in the enable of the 65 copy
flops. `make ooc-host` was run on seeds 1 to 3, each in its own build
folder, beside the release run of the same commit.

| Seed | clk_sram | clk_usb | clk_core |
|---|---|---|---|
| 1 | 156.40 MHz | 139.22 MHz | 77.65 MHz |
| 2 | 152.21 MHz | 139.59 MHz | 84.62 MHz |
| 3 | 143.14 MHz | 148.57 MHz | 80.55 MHz |

Every clock passes its target on every seed. The smallest margin is clk_usb
on seed 1, 4.7 % above its target of 133.01 MHz, against 5.0 % (clk_usb,
seed 2) before the change, which did not touch clk_usb logic. clk_core keeps
15.9 % or more.
