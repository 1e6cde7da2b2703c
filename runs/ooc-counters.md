# Counter Block Out-of-Context Timing

Run of `make ooc UNIT=hy_counters FREQ=67` on the RTL of release 1.1: Yosys
0.69 (`read_slang`, `synth_ecp5 -nowidelut -top hy_counters`), then
nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 7
--out-of-context --placer static --freq 67 --seed 1` and no allow-fail
option. The target is a third above the 50 MHz of clk_core.

## Result

The block meets 67 MHz with 29 % to spare.

| Figure | Seed 1 |
|---|---|
| placed estimate | 77.82 MHz |
| Fmax, routed | 86.31 MHz |
| worst path | decode register of a walk length, the largest of four lengths of a bank (CHAIN_LONGEST sum stage), 11.59 ns |
| logic and routing of that path | 3.77 ns and 7.82 ns |
| TRELLIS_COMB | 21,491 of 83,640 (25 %) |
| TRELLIS_FF | 16,059 |
| TRELLIS_RAMW (LUT RAM) | 9 |

```
Info: 3.77 ns logic, 7.82 ns routing
Info: Max frequency for clock 'clk': 86.31 MHz (PASS at 67.00 MHz)
```

Synthesis gave 13,023 LUT4, 3,816 CCU2C, 9 TRELLIS_DPR16X4 and 16,059
TRELLIS_FF. The split of these cells is derived in the specification,
section 11.5.

## Earlier runs

The first netlist of the block (before the SNAPSHOT word waited for its first
counter word, and before the skipped count was fixed at the copy) reached
87.45 MHz with 21,444 logic cells. In the full design that netlist lost its
whole snapshot path, because the merge's unused input slot was never loaded
and synthesis folded the take condition to zero, so its full-design figures
of that time were not those of the block. The slot is now loaded with zero
(runs/release-1.1.md).

## Not checked

Only seed 1 was run out of context. The held crossing of the register
request, which now ends on the capture registers of the register crossing,
lies outside this block.
