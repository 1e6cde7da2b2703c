# Release 1.2.1

Release 1.2.1 carries the timing fixes of the port (`ooc-port.md`, runs 13 to
17) and of the host (`ooc-host.md`, runs 1 to 6), with VERSION 0x00010201.
Its function is that of release 1.2. Inside the units, the receive MAC sees
the read pointer and frames-read count of its buffer one clk_rx later, each
host FIFO reads through the DP16KD output register into read-ahead slots,
and TRACE_DROPPED is updated one clk_usb later. It is commit af4e4ac, and its
full-size parts were run with one command from a fresh clone of that commit,
with an empty build folder and a clean tree.

    make release

The summary passed with no failure in 68.1 minutes of wall time, with a CI
run sharing the machine for 14 of them. The figures below are copied from
`build/release/summary.md` and from the reports it read.

## 1 Timing

Every seed meets every clock with no hold violation reported, and no crossing
is over its bound on any seed. The committed seed keeps at least 11.3 % above
every clock, the least being rgmii0_rxc, and no clock of any seed keeps less.
The table gives release 1.2 (commit 16bb86d) beside it.

| Clock      | Target MHz | 1.2 seed 1 | 1.2.1 seed 1 | 1.2 seed 11 | 1.2.1 seed 11 | 1.2 seed 23 | 1.2.1 seed 23 | 1.2 seed 37 | 1.2.1 seed 37 |
|------------|-----------:|-----------:|-------------:|------------:|--------------:|------------:|--------------:|------------:|--------------:|
| clk_core   | 50         | 62.35  | 59.78  | 62.35  | 63.14  | 65.81  | 57.67  | 65.33  | 61.33  |
| clk_sram   | 100        | 132.40 | 120.67 | 133.12 | 126.21 | 127.37 | 136.04 | 132.42 | 127.58 |
| clk_tx     | 125        | 136.50 | 173.91 | 126.79 | 180.25 | 136.22 | 178.22 | 139.76 | 173.01 |
| clk_usb    | 100        | 119.88 | 112.55 | 119.01 | 119.82 | 125.61 | 117.98 | 114.25 | 115.25 |
| rgmii0_rxc | 125.025    | 133.98 | 139.18 | 142.03 | 155.01 | 142.39 | 157.23 | 146.33 | 148.43 |
| rgmii1_rxc | 125.025    | 150.06 | 177.84 | 145.20 | 156.15 | 145.26 | 174.03 | 137.97 | 183.22 |
| hold violations reported | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| crossing buses over bound | | 0 of 107 | 0 of 111 | 0 of 107 | 0 of 111 | 0 of 107 | 0 of 111 | 0 of 107 | 0 of 111 |

The port clocks gain the most. clk_tx on seed 11, 1.4 % above its target in
release 1.2, is now 44 % above it, because the transmit frame sequencer ends
its states on flags set a clock ahead. clk_sram and clk_usb lose some margin
on the committed seed and keep at least 12.5 %. The worst paths of the
committed seed are these.

```
rgmii0_rxc  rx_mac.in_byte into the UDP margin flag   1.50 ns logic, 5.68 ns routing
clk_usb     usb_sync reset stage into the pad LSR     0.77 ns logic, 8.12 ns routing
clk_core    sequencer dispatch into engine.rotate    2.96 ns logic, 13.77 ns routing
```

The crossing report names buses after their nets, so its count moves with
the netlist (107 in release 1.2, 111 here). Every net of every crossing is
within its bound.

## 2 Utilization

The committed seed uses the cells below, from the nextpnr report.

| Cell | Release 1.2 | Release 1.2.1 |
|---|---:|---:|
| TRELLIS_COMB (logic cells) | 52,162 | 52,337 of 83,640 (62.6 %) |
| TRELLIS_FF | 31,416 | 31,606 (37.8 %) |
| TRELLIS_RAMW | 273 | 291 |
| DP16KD | 143 | 144 of 208 (69.2 %) |
| IOLOGIC and SIOLOGIC | 107 and 27 | 107 and 27 |

Synthesis gave 37,013 LUT4, 5,844 CCU2C, 291 TRELLIS_DPR16X4 and 31,789
TRELLIS_FF. The readout FIFO takes a second DP16KD, because the wrapper
builds a block with its output register from 18-bit slices, and the
read-ahead slots of both host FIFOs are the new LUT RAM.

## 3 Simulation

| Part        | Result |
|-------------|--------|
| tb-rate     | 9 of 9 cases passed with the figures of release 1.2: 0.758 to 0.846 values a flowing clock, translation lanes at 58.83 to 58.86 %, no PAUSE, no drop, snapshot sends of 297 to 299 clocks and 735 at most in rate_oldest, no OVERFLOW word |
| coverage    | 97.1 % of the Verilator line points of the RTL (2,620 of 2,698), every case passing, merged over the six models |
| tb-gate     | short_frames passed on the synthesized netlist |
| tb-icarus   | short_frames passed in Icarus with no unknown control output |
| model       | both Murphi models passed, and each fault-switch variant found its fault |
| virtual-run | the release column twice on one virtual board in 648 s: OK for five row groups and TABLE_FULL for the last in both runs, 164 replies, 118 DISPATCH and 20,352 INSERT words equal to the model, and the bank chain counters equal to the model's |

The report of the second virtual-board run is that of release 1.2 to the
count (`release-1.2.md`, section 3). The tb-rate, coverage and virtual-run
parts took 1,006 s, 393 s and 725 s, against 2,222 s, 1,379 s and 1,787 s
in the failed run below, because the testbench is now built as six models
of one scenario group each (`doc/verification.rst`, section 7.2).

## 4 Runs before the release

`make release` on a fresh clone of commit c7ff2d4, the same RTL with VERSION
0x00010200, met every clock on all four seeds (seed 1: clk_core 58.09,
clk_sram 125.38, clk_tx 185.05, clk_usb 117.80, rgmii0_rxc 146.07,
rgmii1_rxc 163.00 MHz) with every other part passing, but failed its summary
because rumur was not installed on the machine.

```
- FAIL: tool rumur not found
- FAIL: part model: exit 2; no 'messages: pass' line; no 'pipeline: pass' line; no fault-switch variant found its expected failure
```

rumur was installed from Debian's packages, and VERSION was raised before the
release run. A CI run of commit 645bb81 that shared the machine with five
build and routing jobs failed when planted fault D002 passed its 900 s limit
in the build of the full top-level model. The lock check now builds a model
without directed scenarios (`doc/verification.rst`, section 8.2).

## 5 Not checked

nextpnr prints hold results only for violations, so zero means none was
reported. The external interfaces are timed by hand in `doc/interface.rst`.
The netlist smoke test and the four-state run cover short_frames only, and
the host's line-rate sending and trace draining were not run on a real
board, NIC or bridge driver.
