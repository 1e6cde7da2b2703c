# Release 1.0

Release 1.0 is commit 5e8ea67. Its full-size parts were run with one command
from a fresh clone of that commit, with an empty build folder and a clean tree.

    make release

The target ran synthesis, place and route on the committed seed (1) and on
seeds 11, 23 and 37 side by side, the timing, hold and crossing report of
every seed, the bitstream pack, the placement picture, the seven rate runs,
line coverage, the netlist smoke test, the Icarus four-state run and both
protocol models, and wrote `build/release/summary.md`. The summary passed with
no failure, and the whole run took 24.5 minutes of wall time. The figures
below are copied from that summary and from the reports it read.

## 1 Timing

Every clock is met, with no hold violation reported and every crossing
within its bound, on all four seeds. The committed seed is at least 5 % above
every clock, the least being rgmii1_rxc at 10.1 % and rgmii0_rxc at 10.6 %.

| Clock      | Target MHz | Seed 1 | Seed 11 | Seed 23 | Seed 37 |
|------------|-----------:|-------:|--------:|--------:|--------:|
| clk_core   | 50         | 58.44  | 60.53   | 60.84   | 58.06   |
| clk_sram   | 100        | 134.75 | 131.68  | 127.02  | 132.19  |
| clk_tx     | 125        | 145.73 | 155.06  | 148.54  | 152.09  |
| clk_usb    | 100        | 117.05 | 119.50  | 122.77  | 119.83  |
| rgmii0_rxc | 125.025    | 138.22 | 139.26  | 143.25  | 151.08  |
| rgmii1_rxc | 125.025    | 137.61 | 167.17  | 144.82  | 143.33  |
| hold violations reported | | 0 | 0 | 0 | 0 |
| crossing buses over bound | | 0 of 132 | 0 of 132 | 0 of 132 | 0 of 132 |

The held crossings of the committed seed, from `tools/timing_report.py`:

```
From             To               Bits  Max ns  Skew ns  Bound ns  Check  Bus
clk_core         clk_tx              1    7.65     5.35     32.00  held   clock_reset.tx_sync.stage_TRELLIS_FF_Q_LSR
clk_usb          clk_core           22    9.48     7.57     20.00  held   host.register_response
```

## 2 Utilization

The committed seed uses the cells below, from the nextpnr report.

```
Info:           TRELLIS_IO:     139/    365    38%
Info:                 DCCA:       7/     56    12%
Info:               DP16KD:     143/    208    68%
Info:              EHXPLLL:       2/      4    50%
Info:              IOLOGIC:     107/    224    47%
Info:             SIOLOGIC:      27/    141    19%
Info:           TRELLIS_FF:   14995/  83640    17%
Info:         TRELLIS_COMB:   30159/  83640    36%
Info:         TRELLIS_RAMW:     259/  10455     2%
```

The placement of the committed seed is in `pnr-placement.png`.

## 3 Simulation

| Part      | Result |
|-----------|--------|
| tb-rate   | 7 of 7 cases passed, every reply and the trace matching the model |
| coverage  | 96.8 % of the Verilator line points of the RTL (2,174 of 2,246), every case passing |
| tb-gate   | short_frames passed on the synthesized netlist |
| tb-icarus | short_frames passed in Icarus with no unknown control output |
| model     | both Murphi models passed, and each fault-switch variant found its fault |

The rate runs gave the figures below. A translation lane is busy in a core
clock in which its lookup is valid, and its load over a data phase is taken
from the first to the last page start of at least ten pages (runs/rate.md).

| Case                | Offsets (ppm) | Values a flowing clock | Lane load, data phases | Receive peak, words | PAUSE | Dropped |
|---------------------|---------------|-----------------------:|-----------------------:|---------------------|-------|---------|
| rate_dict4k         | +200, +200    | 0.825                  | 58.86 %                | 207, 266            | 0, 0  | 0, 0    |
| rate_dict4k_mixed   | -200, +200    | 0.821                  | 58.83 to 58.86 %       | 250, 267            | 0, 0  | 0, 0    |
| rate_fill75         | +200, +200    | 0.785                  | 58.86 %                | 208, 184            | 0, 0  | 0, 0    |
| rate_long_m200_m200 | -200, -200    | 0.839                  | 58.83 %                | 206, 266            | 0, 0  | 0, 0    |
| rate_long_m200_p200 | -200, +200    | 0.845                  | 58.83 to 58.86 %       | 241, 266            | 0, 0  | 0, 0    |
| rate_long_p200_m200 | +200, -200    | 0.839                  | 58.83 to 58.86 %       | 207, 266            | 0, 0  | 0, 0    |
| rate_long_p200_p200 | +200, +200    | 0.839                  | 58.86 %                | 207, 266            | 0, 0  | 0, 0    |

## 4 Runs before the release

The release was made in three runs from fresh clones. The first (commit
4675130) passed, but seeds 23 and 37 reported the route from the tx bit of
DOMAIN_RESET into the asynchronous reset of the clk_tx synchronizer at 8.08
and 8.03 ns against the 8 ns period. That route carries a level that the
synchronizer takes without a clock, so it became a held crossing with a
32 ns bound derived from the two core clocks for which the bit keeps its
level, and an assertion in `hy_host_csr` checks that hold. The second run
(commit de94845) passed on all four seeds, but its held-crossing entries were
name prefixes and also caught a clk_usb to clk_core net at 5.29 to 6.77 ns,
which then was checked against 32 ns instead of 10 ns. The entries now match
whole names, and the third run is the release. The netlist and the routing
were the same in all three runs, so the clock figures did not change.

A trial run on the netlist before the trace FIFO region (fde125d9e4d7, not a
release) showed the cause of the last timing fix. The SRAM controller loads
its input stage straight from the trace FIFO block RAM, whose output takes
5.05 ns, and the placer put the two blocks at X = 40 and 49 of EBR row 22
while the controller sat at the left edge, so clk_sram fell to 99.29 MHz on
seed 23. The trace_ram region of `flow/floorplan.py` keeps the two blocks at
the left end of the two lower EBR rows.

```
Info:   clk-to-q  5.05  5.05 Source host.trace_fifo.storage.g_inferred.memory.0.0.DOB0
Info:    routing  5.03 10.07 Net host.fifo_out_word[0] (49,22) -> (15,71)
```

## 5 Not checked

nextpnr prints hold results only for violations, so zero means none was
reported. The external interfaces are timed by hand in `doc/interface.rst`,
because nextpnr does not check pins. The rate case with found values from the
oldest quarter of a nearly full table (runs/rate.md section 6) is not part of
the release target and was not run again. The netlist smoke test and the
four-state run cover short_frames only.
