# Release 1.3

Release 1.3 carries the host at line rate: the pump that sends both ports and
drains the trace, the column reader and checks that work from files a row
group or a block at a time, and the line-rate board emulator. Its image adds
the TIMESTAMP hold of the trace merge, the cap of 64 groups a TRACE_READ
response in the command parser, the registered stored-word flag of the host
FIFOs and VERSION 0x00010300. It is commit 2ba2d02, and its full-size parts
were run with one command from a fresh clone of that commit, with an empty
build folder and a clean tree.

    make release

Every part passed except host-rate, whose bars of wire busy, cores and memory
were missed (section 4), so the summary reads "FAILED, not a release". The
parts took 30.6 minutes of wall time, with a CI run of the same commit
sharing the machine for its first 7 minutes. The figures below are copied
from `build/release/summary.md` and from the reports it read.

## 1 Timing

Every seed meets every clock with no hold violation reported, and no crossing
is over its bound on any seed. Every clock of every seed keeps at least
12.98 % above its target, the least being clk_usb on seed 11. The table
gives release 1.2.1 (commit af4e4ac) beside it.

| Clock      | Target MHz | 1.2.1 seed 1 | 1.3 seed 1 | 1.2.1 seed 11 | 1.3 seed 11 | 1.2.1 seed 23 | 1.3 seed 23 | 1.2.1 seed 37 | 1.3 seed 37 |
|------------|-----------:|-------------:|-----------:|--------------:|------------:|--------------:|------------:|--------------:|------------:|
| clk_core   | 50         | 59.78  | 62.25  | 63.14  | 57.85  | 57.67  | 62.47  | 61.33  | 60.98  |
| clk_sram   | 100        | 120.67 | 138.18 | 126.21 | 129.63 | 136.04 | 126.60 | 127.58 | 120.85 |
| clk_tx     | 125        | 173.91 | 168.35 | 180.25 | 175.16 | 178.22 | 172.41 | 173.01 | 177.30 |
| clk_usb    | 100        | 112.55 | 127.94 | 119.82 | 112.98 | 117.98 | 115.23 | 115.25 | 122.84 |
| rgmii0_rxc | 125.025    | 139.18 | 175.69 | 155.01 | 170.94 | 157.23 | 161.63 | 148.43 | 175.81 |
| rgmii1_rxc | 125.025    | 177.84 | 161.97 | 156.15 | 180.15 | 174.03 | 170.56 | 183.22 | 183.22 |
| hold violations reported | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| crossing buses over bound | | 0 of 111 | 0 of 110 | 0 of 111 | 0 of 110 | 0 of 111 | 0 of 110 | 0 of 111 | 0 of 110 |

The committed seed gains on clk_core, clk_sram, clk_usb and rgmii0_rxc and
keeps at least 24.5 % on every clock. clk_core on seed 11 is the lowest clk_core
figure, 15.7 % above its target. The worst paths of the committed seed are
these.

```
clk_core    sequencer dispatch into engine.rotate_next              2.96 ns logic, 13.11 ns routing
clk_usb     usb_sync reset stage into the usb_reset_n pad LSR       0.77 ns logic, 7.05 ns routing
clk_sram    SRAM read sample into the readout FIFO write word       1.86 ns logic, 5.38 ns routing
rgmii1_rxc  rx_mac.in_byte into a flop of the receive error logic   1.50 ns logic, 4.67 ns routing
```

A place and route of commit 1bba929, the same RTL, gave the same figures on
all four seeds before the release.

## 2 Utilization

The committed seed uses the cells below, from the nextpnr report.

| Cell | Release 1.2.1 | Release 1.3 |
|---|---:|---:|
| TRELLIS_COMB (logic cells) | 52,337 | 52,358 of 83,640 (62.6 %) |
| TRELLIS_FF | 31,606 | 31,616 (37.8 %) |
| TRELLIS_RAMW | 291 | 291 |
| DP16KD | 144 | 144 of 208 (69.2 %) |
| IOLOGIC and SIOLOGIC | 107 and 27 | 107 and 27 |

## 3 Simulation

| Part        | Result |
|-------------|--------|
| tb-rate     | 9 of 9 cases passed: 0.758 to 0.846 values a flowing clock, translation lanes at 58.83 to 58.86 %, no PAUSE, no drop, snapshot sends of 297 to 299 clocks and 735 at most in rate_oldest, no OVERFLOW word |
| coverage    | 97.1 % of the Verilator line points of the RTL (2,632 of 2,712), every case passing, merged over the six models |
| tb-gate     | short_frames passed on the synthesized netlist, 530 checks |
| tb-icarus   | short_frames passed in Icarus with no unknown control output, 530 checks |
| model       | both Murphi models passed, and each fault-switch variant found its fault |
| virtual-run | the release column twice on one virtual board through the pump in 374 s: OK for five row groups and TABLE_FULL for the last in both runs, 118 dictionary and column reset replies equal to the model, 46 data replies checked by the pump, 118 DISPATCH and 20,352 INSERT words equal to the model, and the bank chain counters equal to the model's |

The ranges of the rate figures are those of release 1.2.1
(`release-1.2.1.md`, section 3).

## 4 Host at line rate

The host-rate part ran its three runs after the simulation parts, while
routing seed 37 still shared the machine. runs/host-rate.md section 1 gives
its figures in full. Runs a and c kept 0.9948 to 0.9971 wire busy on both
ports, above the bar of 0.99, and run b, the dictionary-only stream, 0.6173
and 0.6081. The pump and the emulator took 5.40 to 5.59 cores against four.
Every check passed in every run, no page was lost and no run's trace held an
OVERFLOW word. The peak memory of `hythe run` on run a was 19.2 % above that
of run c, inside the bar, and that of the pump alone 35 % above, outside it.
Both memory causes were then fixed (runs/host-rate.md section 2). The wire
busy of run b and the cores stay open as known issue K54.

## 5 Runs before the release

A `make release` on a fresh clone of commit e4f794b, the same RTL, did not
finish, because the machine was shut down during its run. Its figures were
never read. A CI run of commit 0eeedbe on a clean clone passed in 440 s. An
earlier CI run failed on the release summary's good case, which had no
host-rate part yet; the case now has one, and a bad case whose
dictionary-only run is below its rate must fail.

## 6 Not checked

nextpnr prints hold results only for violations, so zero means none was
reported. The external interfaces are timed by hand in `doc/interface.rst`.
The netlist smoke test and the four-state run cover short_frames only. The
host was run against the line-rate emulator on the loopback interface, not
against a board, a NIC or a bridge driver.
