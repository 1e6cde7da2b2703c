# Out-of-Context Timing of hy_host

`make ooc-host` synthesizes `hy_host` in Yosys (`read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`) and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 --threads 1`. A pre-pack script sets clk_usb and clk_sram to 133 MHz and clk_core to 67 MHz, a third above the clocks of the chip. The pins are not pads out of context, so the I/O cell wrappers are replaced by the fabric models in `rtl/host/ooc/hy_io_cells_ooc.sv`, which keep a register on each side of every cell. The target fails when any of the three clocks is below its figure or when its report line is missing.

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

## Not met or not checked

The 133 MHz target of clk_sram is not met on any of the three seeds, with 125.44 MHz as the best, and that of clk_usb is met on seeds 2 and 3 but not on seed 1. Both clocks run at 100 MHz in the chip, and runs 8 to 10 are above that on every seed tried. Cross-clock paths (the held-data handshakes and the Gray pointers) are reported by nextpnr but not constrained, and their skew bound is not checked here. Hold time is not reported by this flow. The I/O cells are fabric models in this run, so the pin timing of the bridge and the SRAM is not part of these figures.
