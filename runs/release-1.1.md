# Release 1.1

Release 1.1 adds the lane and bank counters. It is commit 5f6200b, and its
full-size parts were run with one command from a fresh clone of that commit,
with an empty build folder and a clean tree.

    make release

The target synthesized the design once, placed and routed the committed seed
(1) and seeds 11, 23 and 37 side by side, and ran the timing, hold and
crossing report of every seed, the bitstream pack, the placement picture, the
eight rate runs, line coverage, the netlist smoke test, the Icarus four-state
run and both protocol models. The summary passed with no failure, and the
whole run took 56.4 minutes of wall time, with other runs sharing the machine.
The figures below are copied from `build/release/summary.md` and from the
reports it read.

## 1 Timing

The committed seed and seeds 11 and 37 meet every clock with no hold
violation reported, and no crossing is over its bound on any seed. Seed 23
misses rgmii0_rxc (known issue K31). The committed seed keeps at least 5 %
above every clock, the least being rgmii1_rxc at 6.4 %, clk_usb at 9.3 % and
clk_tx at 9.8 %. The table gives release 1.0 (commit 5e8ea67) beside it.

| Clock      | Target MHz | 1.0 seed 1 | 1.1 seed 1 | 1.0 seed 11 | 1.1 seed 11 | 1.0 seed 23 | 1.1 seed 23 | 1.0 seed 37 | 1.1 seed 37 |
|------------|-----------:|-----------:|-----------:|------------:|------------:|------------:|------------:|------------:|------------:|
| clk_core   | 50         | 58.44  | 59.44  | 60.53  | 58.70  | 60.84  | 57.34  | 58.06  | 56.53  |
| clk_sram   | 100        | 134.75 | 127.99 | 131.68 | 129.35 | 127.02 | 133.53 | 132.19 | 122.67 |
| clk_tx     | 125        | 145.73 | 137.19 | 155.06 | 152.39 | 148.54 | 137.84 | 152.09 | 154.49 |
| clk_usb    | 100        | 117.05 | 109.27 | 119.50 | 101.94 | 122.77 | 123.40 | 119.83 | 113.46 |
| rgmii0_rxc | 125.025    | 138.22 | 147.69 | 139.26 | 149.54 | 143.25 | 115.15 fail | 151.08 | 138.75 |
| rgmii1_rxc | 125.025    | 137.61 | 133.08 | 167.17 | 150.60 | 144.82 | 138.81 | 143.33 | 153.80 |
| hold violations reported | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| crossing buses over bound | | 0 of 132 | 0 of 108 | 0 of 132 | 0 of 108 | 0 of 132 | 0 of 108 | 0 of 132 | 0 of 108 |

The register request now crosses into capture registers before the CSR
decode, so it is reported as three buses (held_write, held_address and
held_data) rather than as the decode nets behind it, the report lists 108
crossing buses against 132, and the worst routed delay of the request fell
from 9.48 to 1.95 ns on the committed seed. The held crossings of the committed
seed, from `tools/timing_report.py`:

```
From             To               Bits  Max ns  Skew ns  Bound ns  Check  Bus
clk_core         clk_tx              1    9.08     7.00     32.00  held   clock_reset.tx_sync.stage_TRELLIS_FF_Q_LSR
clk_usb          clk_core           16    1.95     1.13     20.00  held   host.register_cross.held_address
clk_usb          clk_core           32    1.60     0.78     20.00  held   host.register_cross.held_data
clk_usb          clk_core            1    1.33     0.08     20.00  held   host.register_cross.held_write
```

The worst clk_core path of the committed seed is not in the counter block. It
runs from a lane's read request through the bank arbitration and the grant
into the adder of the engine's WALK_STEPS status counter, which was placed at
X = 74, 16.82 ns with 12.32 ns of routing.

```
Info: 4.51 ns logic, 12.32 ns routing
Info: Max frequency for clock '$glbnet$clk_core': 59.44 MHz (PASS at 50.00 MHz)
```

## 2 Utilization

The committed seed uses the cells below, from the nextpnr report, against
release 1.0.

| Cell | Release 1.0 | Release 1.1 |
|---|---:|---:|
| TRELLIS_COMB (logic cells) | 30,159 | 52,095 of 83,640 (62 %) |
| TRELLIS_FF | 14,995 | 31,381 (37 %) |
| TRELLIS_RAMW | 259 | 273 |
| DP16KD | 143 | 143 of 208 (68 %) |
| IOLOGIC and SIOLOGIC | 107 and 27 | 107 and 27 |

Synthesis gave 36,821 LUT4, 5,865 CCU2C, 273 TRELLIS_DPR16X4 and 31,564
TRELLIS_FF. The counter block alone is derived in the specification, section
11.5, and timed alone in `ooc-counters.md` (86.31 MHz against 67). Its region
above the hash banks is shown in white in `pnr-placement.png`.

## 3 Simulation

| Part      | Result |
|-----------|--------|
| tb-rate   | 8 of 8 cases passed, every reply and the trace matching the model, with 3 to 6 snapshots sent whole in each run and no OVERFLOW word |
| coverage  | 97.2 % of the Verilator line points of the RTL (2,498 of 2,569), every case passing |
| tb-gate   | short_frames passed on the synthesized netlist (530 checks) |
| tb-icarus | short_frames passed in Icarus with no unknown control output (530 checks) |
| model     | both Murphi models passed, and each fault-switch variant found its fault |

The rate runs gave the figures below. They ran with snapshots at the default
period of 2^16 core clocks, and the last snapshot of each run was requested
by a COUNTER_CONTROL write after the traffic. A translation lane is busy in a
core clock in which its lookup is valid, and its load over a data phase is
taken from the first to the last page start of at least ten pages
(runs/rate.md).

| Case                | Offsets (ppm) | Values a flowing clock | Slowest dictionary phase | Lane load, data phases | Receive peak, words | PAUSE | Dropped | Snapshots, words | OVERFLOW words |
|---------------------|---------------|-----------------------:|-------------------------:|-----------------------:|---------------------|-------|---------|------------------|---------------:|
| rate_dict4k         | +200, +200    | 0.825 | 0.738 | 58.86 %            | 206, 266 | 0, 0 | 0, 0 | 5, 1,485 | 0 |
| rate_dict4k_mixed   | -200, +200    | 0.821 | 0.742 | 58.83 to 58.86 %   | 250, 267 | 0, 0 | 0, 0 | 5, 1,485 | 0 |
| rate_fill75         | +200, +200    | 0.786 | 0.733 | 58.86 %            | 207, 184 | 0, 0 | 0, 0 | 4, 1,188 | 0 |
| rate_long_m200_m200 | -200, -200    | 0.839 | 0.759 | 58.83 %            | 206, 266 | 0, 0 | 0, 0 | 6, 1,782 | 0 |
| rate_long_m200_p200 | -200, +200    | 0.846 | 0.763 | 58.83 to 58.86 %   | 266, 206 | 0, 0 | 0, 0 | 6, 1,782 | 0 |
| rate_long_p200_m200 | +200, -200    | 0.839 | 0.759 | 58.83 to 58.86 %   | 206, 266 | 0, 0 | 0, 0 | 6, 1,782 | 0 |
| rate_long_p200_p200 | +200, +200    | 0.839 | 0.759 | 58.86 %            | 206, 266 | 0, 0 | 0, 0 | 6, 1,782 | 0 |
| rate_oldest         | +200, +200    | 0.758 | 0.682 | 58.86 %            | 207, 275 | 0, 0 | 0, 0 | 3, 891   | 0 |

The worst mix, rate_oldest, carried 0.682 values a flowing clock in its last
dictionary phase, with found values from the oldest quarter of a table 92.7
to 96.9 % full, against the 0.59 needed at line rate (16 % margin). The rate
figures equal those of release 1.0 to the third digit, so the snapshots took
no capacity from the insertion or the translation.

## 4 Runs before the release

Two faults of the first counter netlist were found in full-size runs and
fixed before the release (`pnr.md`, section Release 1.1). The merge's unused
input slot was never loaded, so synthesis removed the whole snapshot path,
and without a region of its own the counter block pushed a different clock
below its target on each seed. A four-seed run of the release netlist before
the release gave the same figures as the release.

The first release run, on a fresh clone of commit de2e63c with the same RTL,
constraints and flow, passed every part but one. Synthesis, the four seeds
with the figures of section 1, the bitstream, the picture, coverage (97.2 %),
the netlist smoke test, the four-state run and the protocol models passed.
The rate part failed before any case ran, because g++ had not finished the
optimized rate model within the one-hour limit of `tools/run_case.py`:

```
run_case: FAIL: verilator timed out after 3600 s, see .../build/tb/obj_ee7425d073883a11/build.log
release part tb-rate: exit 2 after 3606 s
```

The counter checks had grown the testbench's one large coroutine, and with
optimization its compile time went past the hour on the shared machine. The
rate model is now built without optimization like every other model, and the
rate cases run four at a time to make up the slower simulation. Commit
5f6200b changes only those two build settings, and the release was run
again from a fresh clone.

## 5 Not checked

nextpnr prints hold results only for violations, so zero means none was
reported. The external interfaces are timed by hand in `doc/interface.rst`,
because nextpnr does not check pins. The netlist smoke test and the
four-state run cover short_frames only, and in both the counter checks that
need the design internals are skipped (known issue K28). Saturation of a
counter is checked only in the unit testbench, through the CLEAR_VALUE
parameter. The send time of a snapshot at line rate (about 750 core clocks,
specification section 11.4) is derived and was not measured in the rate
runs.
