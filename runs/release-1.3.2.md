# Release 1.3.2

Release 1.3.2 mends one fault found at the top level of release 1.3.1
(doc/design_review.rst section 8, T9). A write of DOMAIN_RESET.sram cleared
the held bus of the SRAM count copy without a clk_sram edge while clk_core
could be taking it, so TRACE_WRITTEN and TRACE_LEVEL could read a mix of old
counts and zeros for as long as the SRAM was held in reset. The reset request
now leaves the host unit one clock after the register bit, and the copy takes
no value from the clock after the write until the release of sram_reset_n has
been seen in clk_core (host datasheet, section 3.4). `make reset-crossings`
now follows held data between clocks and reports the crossing on release
1.3.1. The image gives VERSION 0x00010302. Its full-size parts were run with
one command from a fresh clone of commit 028e93c, with an empty build folder
and a clean tree.

    make release

Every part passed except host-rate, whose bars of wire busy and cores were
missed as in release 1.3.1 (section 4), so the summary reads "FAILED, not a
release". The parts took 33.4 minutes of wall time on an otherwise idle
machine. The figures below are copied from `build/release/summary.md` and
from the reports it read.

## 1 Timing

Every seed meets every clock with no hold violation reported, and no
crossing is over its bound on any seed. Every clock of every seed keeps at
least 19.03 % above its target, the least being clk_usb on seed 11, where
release 1.3.1 kept 18.66 % (clk_core on seed 23). The table gives release
1.3.1 (commit c74691a, `release-1.3.1.md`) beside it.

| Clock      | Target MHz | 1.3.1 seed 1 | 1.3.2 seed 1 | 1.3.1 seed 11 | 1.3.2 seed 11 | 1.3.1 seed 23 | 1.3.2 seed 23 | 1.3.1 seed 37 | 1.3.2 seed 37 |
|------------|-----------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|
| clk_core   | 50         | 63.16  | 59.61  | 64.30  | 63.61  | 59.33  | 60.75  | 62.60  | 62.17  |
| clk_sram   | 100        | 124.05 | 129.58 | 134.12 | 123.08 | 124.80 | 122.19 | 129.12 | 124.56 |
| clk_tx     | 125        | 168.07 | 149.52 | 169.81 | 161.24 | 174.64 | 173.01 | 165.07 | 155.69 |
| clk_usb    | 100        | 133.98 | 122.47 | 129.92 | 119.03 | 120.08 | 121.14 | 125.14 | 119.45 |
| rgmii0_rxc | 125.025    | 169.35 | 161.29 | 150.40 | 160.13 | 164.72 | 167.45 | 156.94 | 153.99 |
| rgmii1_rxc | 125.025    | 153.66 | 169.00 | 170.15 | 184.26 | 157.88 | 163.29 | 164.99 | 171.85 |
| hold violations reported | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| crossing buses over bound | | 0 of 106 | 0 of 109 | 0 of 106 | 0 of 109 | 0 of 106 | 0 of 109 | 0 of 106 | 0 of 109 |

The committed seed keeps at least 19.22 % on every clock, the least being
clk_core, where release 1.3.1 kept 22.9 %. The crossing list grew from 106
to 109 buses. The sram_reset_n net into the clk_core synchronizer of the
copy window is one of the new ones, and the others were not traced. The
DOMAIN_RESET.sram
route, now named `clock_reset.sram_reset_n_TRELLIS_FF_Q_LSR`, arrives in
5.51 to 5.98 ns against its bound of 30 ns, and the DOMAIN_RESET.tx route in
7.35 to 8.09 ns against 32 ns. The worst paths of the committed seed are
these.

```
clk_core    sequencer port_reset_request into engine.lane_pick         2.29 ns logic, 14.03 ns routing
clk_usb     host.bridge far_tristate_reg into near_tristate_reg        0.21 ns logic, 7.50 ns routing
clk_sram    SRAM data input cell into the readout FIFO write word      1.42 ns logic, 5.80 ns routing
clk_tx      tx_mac.frames_sent into pause_due                          1.25 ns logic, 4.98 ns routing
```

`pnr-placement.png` is the placement of the committed seed of this run.

## 2 Utilization

The committed seed uses the cells below, from the nextpnr report.

| Cell | Release 1.3.1 | Release 1.3.2 |
|---|---:|---:|
| TRELLIS_COMB (logic cells) | 52,857 | 52,828 of 83,640 (63.2 %) |
| TRELLIS_FF | 31,646 | 31,650 (37.8 %) |
| TRELLIS_RAMW | 291 | 291 |
| DP16KD | 144 | 144 of 208 (69.2 %) |
| IOLOGIC and SIOLOGIC | 107 and 27 | 107 and 27 |

## 3 Simulation

| Part        | Result |
|-------------|--------|
| tb-rate     | 9 of 9 cases passed: 0.758 to 0.845 values a flowing clock, worst mix 0.682 in its slowest phase, translation lanes at 58.83 to 58.86 %, no PAUSE, no drop, snapshot sends of 297 to 299 clocks and 726 at most in rate_oldest, against the derived 746 |
| coverage    | 97.3 % of the Verilator line points of the RTL (2,735 of 2,811), every case passing, merged over the eight models |
| tb-gate     | short_frames passed on the synthesized netlist, 530 checks |
| tb-icarus   | short_frames passed in Icarus with no unknown control output, 530 checks |
| model       | both Murphi models passed, and each fault-switch variant found its fault |
| virtual-run | the release column twice on one virtual board through the pump: OK for five row groups and TABLE_FULL for the last in both runs |

The reset crossing check is not a release part. The CI run of commit
1c0e84e, with the same synthesized RTL, passed it with 5 crossing groups,
one of them between clocks, each waived, and the SRAM count copy cut with
its gate held low (`reset-crossings.md`, section "Between clocks").

## 4 Host at line rate

The host software and the emulator did not change in this release. Runs a
and b of the host-rate part kept 0.9958 and 0.9953, and 0.5966 and 0.5949,
wire busy, and run c, the short column, 0.8651 and 0.8672, below the bar of
0.99. The pump and the emulator took 4.89 to 5.49 cores against four. The
memory bar passed (`hythe run` 56,372 against 55,916 kB, the pump 9,720
against 9,676 kB). This stays open as known issue K54.

## 5 Runs before the release

A `make release` on a fresh clone of commit fa70925, the same RTL, stopped
at once in its model part because rumur was not installed on this machine,
and was ended. It was started again after `apt-get install rumur`.

That second run gave the same clock figures on all four seeds, the same
cells and coverage, and host-rate figures of 0.9957 and 0.9952, 0.6121 and
0.6071, and 0.1803 and 0.1755 wire busy, run c sharing the machine with a
CI run, three out-of-context runs and three planted-fault builds. Its
summary failed every seed on one line of the crossing report:

```
FAIL: committed seed 1 misses: crossing held bus clock_reset.sram_sync.stage_TRELLIS_FF_Q_LSR$ not found among the crossing nets
```

The request register in front of the sram reset synchronizer had changed
the name that nextpnr gives the route into its reset pin. The held line of
`flow/held_crossings.txt`, the good net report of `tests/cases/flow` and the
release cases were changed to the new name in commit 028e93c, and
`tools/timing_report.py` then passed the four seeds of that run with the
route at 5.51 to 5.98 ns. Commit 028e93c above was run with it.

The out-of-context runs of the host with the copy window (`ooc-host.md`,
last section) came before the release, with 139.22 MHz or more on clk_sram
and clk_usb against 133 MHz. The first CI run of commit 0664d28 failed in
the top-level lint on the unused notice input of the TRACE_DROPPED copy,
which commit 1c0e84e waives. CI of 1c0e84e on a clean clone then passed in
406 s beside the first release run.

## 6 Not checked

nextpnr prints hold results only for violations, so zero means none was
reported. The delay of a held route is that of its last net into the reset
pins. The copy window rests on the order of the notice, the request register
and the synchronized release, which the simulation assertions of
`hy_host_snapshot` and the count copy phase of `make test-host` check with
reset paths of 0 to 600 ns, not in a timing simulation of the placed design.
The netlist smoke test and the four-state run cover short_frames only. The
host was run against the line-rate emulator on the loopback interface, not
against a board, a NIC or a bridge driver.
