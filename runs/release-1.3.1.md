# Release 1.3.1

Release 1.3.1 mends eight faults found at the top level of release 1.3
(doc/design_review.rst section 7, T1 to T8): the PAUSE refresh at
PAUSE_QUANTA 1 and 2, the TIMESTAMP load of the trace merge, the receive MAC
reset against the buffer-side commit, the clk_core side of DOMAIN_RESET.tx
and .sram and the union resets of the asynchronous FIFOs, the trace order of
a swap or port reset against a later grant, the range miss after the last
code of an odd count, a port reset during a column reset's clear, and the
bound of the DOMAIN_RESET.sram route. The image gives VERSION 0x00010301.
Its full-size parts were run with one command from a fresh clone of commit
c74691a, with an empty build folder and a clean tree.

    make release

Every part passed except host-rate, whose bars of wire busy and cores were
missed as in release 1.3 (section 4), so the summary reads "FAILED, not a
release". The parts took 20.2 minutes of wall time, with two CI runs of the
same RTL sharing the machine for part of its first ten minutes. The figures below are
copied from `build/release/summary.md` and from the reports it read.

## 1 Timing

Every seed meets every clock with no hold violation reported, and no
crossing is over its bound on any seed. Every clock of every seed keeps at
least 18.66 % above its target, the least being clk_core on seed 23, where
release 1.3 kept 12.98 % (clk_usb on seed 11). The table gives release 1.3
(commit 2ba2d02, `release-1.3.md`) beside it.

| Clock      | Target MHz | 1.3 seed 1 | 1.3.1 seed 1 | 1.3 seed 11 | 1.3.1 seed 11 | 1.3 seed 23 | 1.3.1 seed 23 | 1.3 seed 37 | 1.3.1 seed 37 |
|------------|-----------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|
| clk_core   | 50         | 62.25  | 63.16  | 57.85  | 64.30  | 62.47  | 59.33  | 60.98  | 62.60  |
| clk_sram   | 100        | 138.18 | 124.05 | 129.63 | 134.12 | 126.60 | 124.80 | 120.85 | 129.12 |
| clk_tx     | 125        | 168.35 | 168.07 | 175.16 | 169.81 | 172.41 | 174.64 | 177.30 | 165.07 |
| clk_usb    | 100        | 127.94 | 133.98 | 112.98 | 129.92 | 115.23 | 120.08 | 122.84 | 125.14 |
| rgmii0_rxc | 125.025    | 175.69 | 169.35 | 170.94 | 150.40 | 161.63 | 164.72 | 175.81 | 156.94 |
| rgmii1_rxc | 125.025    | 161.97 | 153.66 | 180.15 | 170.15 | 170.56 | 157.88 | 183.22 | 164.99 |
| hold violations reported | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| crossing buses over bound | | 0 of 110 | 0 of 106 | 0 of 110 | 0 of 106 | 0 of 110 | 0 of 106 | 0 of 110 | 0 of 106 |

The committed seed keeps at least 22.9 % on every clock, the least being
rgmii1_rxc. The crossing list changed with the RTL: the union resets of the
FIFOs gave way to request and acknowledge flops of the reset handshakes, and
the DOMAIN_RESET.sram net into its synchronizer, which nextpnr gives no
source clock because its LUT also takes the board reset pad and the PLL
lock, is now kept as a held bus. It arrives in 5.13 to 6.00 ns against its
bound of 30 ns, and the DOMAIN_RESET.tx net in 7.61 to 8.73 ns against 32 ns.
The worst paths of the committed seed are these.

```
clk_core    host.cycle_count into counters.snapshot.position_high CE     3.16 ns logic, 12.67 ns routing
clk_usb     host.bridge.response_valid into response_data CE             1.50 ns logic, 5.96 ns routing
clk_sram    SRAM data input cell into the readout FIFO write word        2.14 ns logic, 5.92 ns routing
rgmii1_rxc  rx_mac.state into the in_preamble CE                         1.08 ns logic, 5.42 ns routing
```

`pnr-placement.png` is the placement of the committed seed of this run.

## 2 Utilization

The committed seed uses the cells below, from the nextpnr report.

| Cell | Release 1.3 | Release 1.3.1 |
|---|---:|---:|
| TRELLIS_COMB (logic cells) | 52,358 | 52,857 of 83,640 (63.2 %) |
| TRELLIS_FF | 31,616 | 31,646 (37.8 %) |
| TRELLIS_RAMW | 291 | 291 |
| DP16KD | 144 | 144 of 208 (69.2 %) |
| IOLOGIC and SIOLOGIC | 107 and 27 | 107 and 27 |

## 3 Simulation

| Part        | Result |
|-------------|--------|
| tb-rate     | 9 of 9 cases passed: 0.758 to 0.845 values a flowing clock, worst mix 0.682 in its slowest phase, translation lanes at 58.83 to 58.86 %, no PAUSE, no drop, snapshot sends of 297 to 299 clocks and 726 at most in rate_oldest, against the derived 746, no OVERFLOW word |
| coverage    | 97.3 % of the Verilator line points of the RTL (2,715 of 2,791), every case passing, merged over the eight models |
| tb-gate     | short_frames passed on the synthesized netlist, 530 checks |
| tb-icarus   | short_frames passed in Icarus with no unknown control output, 530 checks |
| model       | both Murphi models passed, and each fault-switch variant found its fault |
| virtual-run | the release column twice on one virtual board through the pump: OK for five row groups and TABLE_FULL for the last in both runs, every check passing, and the bank chain counters equal to the model's |

## 4 Host at line rate

The host software and the emulator did not change in this release. Runs a
and b of the host-rate part kept 0.9934 and 0.9929, and 0.6842 and 0.6814,
wire busy, and run c, the short column, 0.8909 and 0.8830, below the bar of
0.99 with the CI run sharing the machine. The pump and the emulator took
5.08 to 5.57 cores against four. Every check passed in every run, no page was
lost, and the memory bar passed (`hythe run` 56,772 against 56,536 kB, the
pump 9,764 against 9,748 kB). This stays open as known issue K54.

## 5 Runs before the release

A `make release` on a fresh clone of commit 2ab2a7f, the same RTL, gave the
same clock figures on all four seeds, the same cells, coverage and rate
figures, and host-rate figures of 0.9960 and 0.9959, 0.6089 and 0.6071, and
0.9847 and 0.9764 wire busy at 5.18 to 5.50 cores. Its crossing report
listed 105 buses and showed no line for the DOMAIN_RESET.sram route, so the
held bound of that route, which `flow/held_crossings.txt` gives, was never
checked there. The report now keeps a held net without a source clock and
fails a held line that matches no net (`tests/cases/flow/nets_held_missing.json`
must be refused), and commit c74691a above was run with it.

The out-of-context runs of the port (`ooc-port.md`, runs 18 to 20), the
sequencer (`ooc-core.md`, runs 7 to 9) and the host (`ooc-host.md`, last
three sections) came before the release. The first host run with the reset
handshake missed clk_usb (88.25 MHz) and clk_sram (129.32 MHz) against
133 MHz, and registered handshake outputs and a stored-word flag formed from
kept groups of four bits closed both. Two CI runs of the merged tree failed
before the release tree was fixed: the committed cases outgrew the bound of
2,000,000 bytes of the model's tests, which is now 3,000,000, and the
counters unit testbench did not compile, because a function of the trace
source checks was used by the counter checks. A CI run of commit 8ffb66d
on a clean clone then passed in 294 s beside this release run.

## 6 Not checked

nextpnr prints hold results only for violations, so zero means none was
reported. The delay of a held route is that of its last net into the reset
pins. The external interfaces are timed by hand in `doc/interface.rst`. The
netlist smoke test and the four-state run cover short_frames only. The reset
mends are shown in zero-delay simulation and by the structural check of
`make reset-crossings`, not in a timing simulation. The host was run against
the line-rate emulator on the loopback interface, not against a board, a NIC
or a bridge driver.
