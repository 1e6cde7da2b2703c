# Release 1.2

Release 1.2 adds the trace source mask, the snapshot word that takes the
place of a lone TIMESTAMP, the host command `hythe` with its virtual board,
and the closure fixes of `closure-1.2.md`. It is commit 16bb86d, and its
full-size parts were run with one command from a fresh clone of that commit,
with an empty build folder and a clean tree.

    make release

The target synthesized the design once, placed and routed the committed seed
(1) and seeds 11, 23 and 37 side by side, and ran the timing, hold and
crossing report of every seed, the bitstream pack, the placement picture, the
nine rate runs, line coverage, the netlist smoke test, the Icarus four-state
run, both protocol models and the virtual-board run of the release column.
The summary passed with no failure, and the whole run took 52.3 minutes of
wall time, with a CI run sharing the machine for its first 21 minutes. The
figures below are copied from `build/release/summary.md` and from the reports
it read.

## 1 Timing

Every seed meets every clock with no hold violation reported, and no crossing
is over its bound on any seed. The committed seed keeps at least 7.2 % above
every clock, the least being rgmii0_rxc at 7.2 % and clk_tx at 9.2 %. The
thinnest clock of any seed is clk_tx on seed 11 at 1.4 %. The table gives
release 1.1 (commit 5f6200b) beside it.

| Clock      | Target MHz | 1.1 seed 1 | 1.2 seed 1 | 1.1 seed 11 | 1.2 seed 11 | 1.1 seed 23 | 1.2 seed 23 | 1.1 seed 37 | 1.2 seed 37 |
|------------|-----------:|-----------:|-----------:|------------:|------------:|------------:|------------:|------------:|------------:|
| clk_core   | 50         | 59.44  | 62.35  | 58.70  | 62.35  | 57.34       | 65.81  | 56.53  | 65.33  |
| clk_sram   | 100        | 127.99 | 132.40 | 129.35 | 133.12 | 133.53      | 127.37 | 122.67 | 132.42 |
| clk_tx     | 125        | 137.19 | 136.50 | 152.39 | 126.79 | 137.84      | 136.22 | 154.49 | 139.76 |
| clk_usb    | 100        | 109.27 | 119.88 | 101.94 | 119.01 | 123.40      | 125.61 | 113.46 | 114.25 |
| rgmii0_rxc | 125.025    | 147.69 | 133.98 | 149.54 | 142.03 | 115.15 fail | 142.39 | 138.75 | 146.33 |
| rgmii1_rxc | 125.025    | 133.08 | 150.06 | 150.60 | 145.20 | 138.81      | 145.26 | 153.80 | 137.97 |
| hold violations reported | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| crossing buses over bound | | 0 of 108 | 0 of 107 | 0 of 108 | 0 of 107 | 0 of 108 | 0 of 107 | 0 of 108 | 0 of 107 |

Seed 23 now meets rgmii0_rxc because port 0's receive buffer RAMs have a
region by the port pins, and seed 11 gains 17 % on clk_usb because the
command parser and readout FIFO have a region by the bridge pins
(`closure-1.2.md`). The crossing report groups crossing nets into buses by
their names, and one group of the clk_core to rgmii1_rxc nets of release 1.1
no longer appears under its own name. Every net of every crossing is within
its bound. The held crossings of the committed seed, from
`tools/timing_report.py`:

```
From             To               Bits  Max ns  Skew ns  Bound ns  Check  Bus
clk_core         clk_tx              1    8.73     4.96     32.00  held   clock_reset.tx_sync.stage_TRELLIS_FF_Q_LSR
clk_usb          clk_core           16    1.86     1.04     20.00  held   host.register_cross.held_address
clk_usb          clk_core           32    1.61     0.79     20.00  held   host.register_cross.held_data
clk_usb          clk_core            1    1.29     0.08     20.00  held   host.register_cross.held_write
```

The WALK_STEPS adder is on no seed's worst clk_core path. The worst clk_core
path of the committed seed runs from the CSR write strobe of COUNTER_CONTROL
through the snapshot copy decision of the counter block into the loss adder
of the trace merge, 16.03 ns with 12.06 ns of routing.

```
Info: 3.97 ns logic, 12.06 ns routing
Info: Max frequency for clock '$glbnet$clk_core': 62.35 MHz (PASS at 50.00 MHz)
```

## 2 Utilization

The committed seed uses the cells below, from the nextpnr report, against
release 1.1.

| Cell | Release 1.1 | Release 1.2 |
|---|---:|---:|
| TRELLIS_COMB (logic cells) | 52,095 | 52,162 of 83,640 (62 %) |
| TRELLIS_FF | 31,381 | 31,416 (37 %) |
| TRELLIS_RAMW | 273 | 273 |
| DP16KD | 143 | 143 of 208 (68 %) |
| IOLOGIC and SIOLOGIC | 107 and 27 | 107 and 27 |

Synthesis gave 36,854 LUT4, 5,876 CCU2C, 273 TRELLIS_DPR16X4 and 31,599
TRELLIS_FF, so the whole netlist grows by 33 LUT4, 11 CCU2C and 35
flip-flops against release 1.1 for the source mask, the snapshot take and the
registered grant copy of WALK_STEPS. The new port, parser and readout regions
are shown in `pnr-placement.png`.

## 3 Simulation

| Part        | Result |
|-------------|--------|
| tb-rate     | 9 of 9 cases passed, every reply and the trace matching the model, every snapshot sent whole and no OVERFLOW word |
| coverage    | 97.0 % of the Verilator line points of the RTL (2,554 of 2,632), every case passing |
| tb-gate     | short_frames passed on the synthesized netlist (530 checks) |
| tb-icarus   | short_frames passed in Icarus with no unknown control output (530 checks) |
| model       | both Murphi models passed, and each fault-switch variant found its fault |
| virtual-run | the release column twice on one virtual board, both runs passing every check |

The rate runs gave the figures below. The first eight cases are those of
release 1.1, with every source enabled. rate_error_only runs the ordinary
overlap column at line rate with every source masked but ERROR, for 802,833
core clocks, so it carries only snapshots and errors. The snapshot send is
the span at the merge output from the SNAPSHOT word to the last counter word,
in core clocks.

| Case                | Values a flowing clock | Slowest dictionary phase | Lane load, data phases | PAUSE | Dropped | Snapshots | Send least / mean / most | OVERFLOW words |
|---------------------|-----------------------:|-------------------------:|-----------------------:|-------|---------|----------:|--------------------------|---------------:|
| rate_dict4k         | 0.825 | 0.738 | 58.86 % | 0, 0 | 0, 0 | 5  | 297 / 298.6 / 299 | 0 |
| rate_dict4k_mixed   | 0.821 | 0.742 | 58.86 % | 0, 0 | 0, 0 | 5  | 297 / 298.4 / 299 | 0 |
| rate_error_only     | 0.844 | 0.764 | 58.86 % | 0, 0 | 0, 0 | 14 | 297 / 297.1 / 299 | 0 |
| rate_fill75         | 0.786 | 0.733 | 58.86 % | 0, 0 | 0, 0 | 4  | 297 / 297.8 / 299 | 0 |
| rate_long_m200_m200 | 0.839 | 0.759 | 58.83 % | 0, 0 | 0, 0 | 6  | 297 / 298.0 / 299 | 0 |
| rate_long_m200_p200 | 0.846 | 0.763 | 58.86 % | 0, 0 | 0, 0 | 6  | 297 / 298.2 / 299 | 0 |
| rate_long_p200_m200 | 0.839 | 0.759 | 58.86 % | 0, 0 | 0, 0 | 6  | 297 / 298.2 / 299 | 0 |
| rate_long_p200_p200 | 0.839 | 0.759 | 58.86 % | 0, 0 | 0, 0 | 6  | 297 / 298.3 / 299 | 0 |
| rate_oldest         | 0.758 | 0.682 | 58.86 % | 0, 0 | 0, 0 | 3  | 297 / 443.7 / 735 | 0 |

The insertion and translation figures equal those of release 1.1, so the
mask and the new take rule cost no capacity. Most snapshots fall due outside
the dictionary phases and leave in 297 to 299 clocks. The slowest, 735 clocks
in rate_oldest, is within the 750 to 780 clocks that the specification
(section 11.4) derives for a dictionary phase at the default timestamp
period. In rate_error_only every snapshot arrived whole, and the last equals
the register reads.

The virtual-board run took the generated release column (six row groups of
ordinary overlap, one of 256 values forced into one bucket and a last one
that fills the table) twice through `hythe run` on one board, each run
starting with the column reset and counter clear of the run start. Both runs
returned OK for five row groups and TABLE_FULL for the last, with 164 replies,
118 DISPATCH and 20,352 INSERT words equal to the model, no trace word lost,
and the counter reads equal to the last snapshot and to the model's bank
chain counters. An excerpt of the report of the second run:

```
      unit    bin0    bin1    bin2    bin3    bin4    bin5    bin6    bin7   WALKS MEAN_CHAIN_LENGTH CHAIN_LONGEST CONFLICTS READS_SERVED LOCK_WAITS
    lane 0    1742    1737     912     398     127      69       6      61    5052             2.783           256      1001
    lane 1    1844    1735     866     371     150      64       2      60    5092             2.698           255      1014
    lane 2    1865    1772     869     357     130      63       4      59    5119             2.630           252      1014
    lane 3    1824    1735     905     375     136      51       2      61    5089             2.700           253       987
    bank 0     898     853     429     198      62      20       0       0    2460             1.081             7       544         9254        141
    bank 1     913     861     438     183      69      42       9     241    2756            12.941           256       484         9466     197303
    bank 2     919     876     466     190      59      23       0       0    2533             1.079             6       492         9447        170
    bank 7     905     890     491     219      82      30       1       0    2618             1.155             8       526         9396        167
```

Bank 1 holds the bucket of the forced row group, so its 241 walks of 16 reads
and more, its longest chain of 256 and its 197,303 lock waits stand out
against the other banks, whose mean chain length is about 1.1. Every bank
chain counter equals the model's.

## 4 New cases

Release 1.2 adds the top-level cases below to CI, each with a snapshot period
of 2^10 core clocks, and rate_error_only to the release (section 3). The wall
times are those of `.ci/run` on commit 2e47518, eight cases at a time.

| Case | Covers | Core clocks | Wall s |
|---|---|---:|---:|
| top_mask_each | ROW_GROUP, DATA_PAGE, ERROR and TIMESTAMP masked alone in turn | 15,496 | 23 |
| top_mask_order | DISPATCH, then INSERT masked, with the order check declared off | 12,533 | 20 |
| top_mask_change | INSERT masked and enabled four times in mid-dictionary, each write in the clock of an INSERT word, then DATA_PAGE masked | 23,023 | 33 |
| top_snapshot_timestamp | snapshots with a TIMESTAMP every clock and every second clock, idle and over data pages | 24,364 | 27 |
| top_mask_error_only | every source but ERROR masked, with snapshots and the last one against the register reads | 14,275 | 22 |

Every idle send at timestamp periods 0 and 1 took 297 consecutive clocks,
and the sends among data pages at period 1 took 300 clocks. The host unit
testbench adds the mask and take tests of `doc/verification.rst` section 5.5,
and the host command its 128 unit tests and `make virtual-ci`, which ran
bring-up, two runs and a report of a short column in 53 s.

## 5 Runs before the release

The four-seed run of `closure-1.2.md` on the closure fixes alone met every
clock on every seed. The release netlist adds the source mask and the new
snapshot take, which `ooc-host.md` timed alone. No run failed between the
closure run and the release.

## 6 Not checked

nextpnr prints hold results only for violations, so zero means none was
reported. The external interfaces are timed by hand in `doc/interface.rst`,
because nextpnr does not check pins. The netlist smoke test and the
four-state run cover short_frames only, and in both the counter and mask
checks that need the design internals are skipped (known issue K28). The
virtual board runs at about 900 core clocks a second, so it shows function
and not rate, and the host's line-rate sending and trace draining were not
run on a real board, NIC or bridge driver.
