# Insertion Engine Out-of-Context Timing

Runs of `make ooc-engine`: Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut
-top hy_insertion_engine`), then nextpnr-ecp5 0.11.1 with `--85k --package
CABGA554 --speed 7 --out-of-context --placer static --freq 67 --seed 1` and
no allow-fail option. The target fails when nextpnr misses 67 MHz or when its
Max frequency line is missing.

## Final run

The final netlist met 67 MHz on the committed seed and on seed 2, which was
placed and routed from the same netlist by hand with `--seed 2`. Run 7 was
synthesized before two edits that change only names, comments and
alignment. `make ooc-engine` was run again on the final sources (run 8,
about 8 minutes) and gave the same cell counts and the same 75.82 MHz.

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| placed estimate | 68.42 MHz | 59.96 MHz |
| Fmax, routed | 75.82 MHz | 73.72 MHz |
| worst path | lane return register, 64-bit compare, walk end, context enables, 13.19 ns | bank RAM word register, syndrome, correction, 13.56 ns |
| logic and routing of that path | 3.16 ns and 10.03 ns | 2.96 ns and 10.61 ns |
| TRELLIS_COMB | 16,862 of 83,640 (20 %) | same netlist |
| TRELLIS_FF | 7,540 | |
| TRELLIS_RAMW (LUT RAM) | 136 | |
| DP16KD | 96 of 208 (46 %) | |

```
Info: 3.16 ns logic, 10.03 ns routing
Info: Max frequency for clock 'clk_core': 75.82 MHz (PASS at 67.00 MHz)
```

Synthesis gave 15,576 LUT4, 178 CCU2C, 136 TRELLIS_DPR16X4, 7,540
TRELLIS_FF and 96 DP16KD. Each unit was also synthesized alone, by hand with
the same script and its own top, for the split by unit: 1,092 LUT4 a bank,
507 LUT4 and 18 DPR16X4 a lane, 2,320 LUT4 for the crossbar and 6,110 LUT4
and 40 DPR16X4 for the retirement queue.

## Runs that changed the design

| Run | Change before the run | Placed estimate | Routed Fmax | Worst path |
|---|---|---|---|---|
| 1 | first complete engine | 49.86 MHz | 58.24 MHz | lock compare to dispatch and lane start, 17.17 ns |
| 2 | candidate register, lock compare registered | 48.83 MHz | 55.18 MHz | bank clear busy to dispatch to lock compare, 18.12 ns |
| 3 | clear busy gathered in a register, both lock compares in parallel | 57.54 MHz | 64.75 MHz | context round robin (adder and modulo) to request register, 15.44 ns |
| 4 | round robin with constant indices, request address kept in the pointer | 56.60 MHz | 72.83 MHz | return context to value read, compare and context enables, 13.73 ns |
| 5 | names only (same logic as run 4) | 55.02 MHz | 69.39 MHz | DP16KD output to syndrome register, 14.41 ns |
| 5, seed 2 | same netlist | 57.02 MHz | 71.88 MHz | dispatch decision through the lane choice to the context enables, 13.91 ns |
| 6 | RAM word registered before the syndrome, walk fields read a clock early | 57.07 MHz | 68.03 MHz | dispatch decision through the lane choice to the context enables, 14.70 ns |
| 6, seed 2 | same netlist | 54.23 MHz | 65.96 MHz | the same path, 15.16 ns |
| 7 | lane for the next start chosen a clock ahead and registered | 68.42 MHz | 75.82 MHz | lane return register to context enables, 13.19 ns |

Run 1 placed the 40 bucket comparators of the duplicate filter between the
dispatch buffer and the lane start. The compare result gated the buffer pop
and then fanned out to the context enables of all four lanes:

    Info: 3.79 ns logic, 13.38 ns routing
    ERROR: Max frequency for clock 'clk_core': 58.24 MHz (FAIL at 67.00 MHz)

The value now waits in a candidate register, and its lock hit is computed
in the clock before it may leave. A lock released at that edge holds the
value for one clock more, which is safe. Run 2 still started the compare
from the dispatch decision, through the OR of the eight bank clear flags.
The flags now pass a register, and the waiting and held values are compared
in parallel so that the decision only selects between the two results.

Run 3 showed that the round-robin pick of a ready context had been built as
an adder and a modulo over a carry chain. Each rotation is now written with
constant indices. The request address of a head read is kept in the
pointer, so the pick selects one field.

Run 5 had the same logic as run 4 and lost 3.4 MHz to placement alone. Its
worst path ran from the DP16KD output, with 5.05 ns clock-to-out, through the
syndrome tree of one bank:

    Info:   clk-to-q  5.05  5.05 Source bank[6].store.entry_ram[4].ram.memory.0.0.DOB6
    Info: 6.50 ns logic, 7.91 ns routing

The bank now registers the RAM word and computes syndrome and correction in
the next stage, so the read latency of four clocks is unchanged. The value,
head flag and step count of the returning walk are read into registers from
the context that the crossbar names one clock ahead, so the compare starts
from flops.

Run 6 passed on seed 1 with 0.23 ns of slack and failed on seed 2. Both
worst paths ran from the dispatch decision through the choice of a lane with
a free context, which gathered the context counts of all four lanes, and back
out to the context enables of the chosen lane:

    Info: 2.75 ns logic, 12.41 ns routing
    ERROR: Max frequency for clock 'clk_core': 65.96 MHz (FAIL at 67.00 MHz)

The lane for the next start is now chosen a clock ahead and registered. A
lane counts as available when it keeps a free context after any start at
that edge, so a context freed at an edge is offered one clock later. The
rate runs of `make test-engine` moved from 0.782 to 0.760 values a clock for
the half-new mix and from 0.648 to 0.662 for the oldest-found mix. The change
also moves every later dispatch, so the two pairs are not a like-for-like
comparison, and the spread over testbench seeds was not measured.

## Not checked

Only the engine was placed, without the rest of the design and without the
floorplan regions of the architecture, so the routes to the 96 RAMs are
shorter here than they will be in the full image. Hold was not reported
separately by this flow. Seeds 3 and 4 were not run. The placed estimates
fell 6 to 16 MHz below the routed figures in every run, so the placed figure
is not a guide to closure here.
