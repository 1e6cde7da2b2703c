# Full-size place and route

## Release 1.2

The closure runs of release 1.2 are recorded in `closure-1.2.md`. Regions
for each port's buffer RAMs and for the command parser and readout FIFO
settled the miss of seed 23 on rgmii0_rxc and the thin clk_usb of seed 11,
and WALK_STEPS now counts from a registered copy of the grants. The release
run of commit 16bb86d met every clock on all four seeds, the committed seed
with 7.2 % or more (`release-1.2.md`). The placement picture
`pnr-placement.png` is that of the committed seed of the release.

## Release 1.1

The counters added about 21,000 LUTs and 16,500 flip-flops, and the first
full runs showed two faults that were fixed before the release.

The first netlist (85c7a847b228) met every clock on seed 1, but it held no
snapshot path at all. Slot 0 of the merge's input stage was never loaded,
synthesis took it as undefined, and the compare of the whole valid vector in
`snapshot_take` folded to zero, so the serializer and the 7,252 flip-flops of
the snapshot copy were removed. The slot is now loaded with zero
(netlist 2d58bf1e3310, 36,695 LUT4 and 31,480 flip-flops).

That netlist was then placed with and without a region for the counter block.
Without one, the counters spread between the host, the ports and the
sequencer, and a different clock failed on each seed.

| Run | Counters region | Seed | clk_core | clk_sram | clk_tx | clk_usb | rgmii0_rxc | rgmii1_rxc |
|-----|-----------------|-----:|---------:|---------:|-------:|--------:|-----------:|-----------:|
| a | none | 1 | 56.70 | 111.66 | 146.24 | 98.82 fail | 131.79 | 123.52 fail |
| c | none | 11 | 59.05 | 94.47 fail | 148.35 | 105.23 | 110.84 fail | 143.10 |
| d | none | 23 | 59.40 | 93.85 fail | 138.52 | 82.93 fail | 137.17 | 139.06 |
| f | X 0 to 100, Y 0 to 45 | 1 | 61.89 | 132.03 | 144.80 | 96.21 fail | 135.81 | 140.04 |

A region made of the top band and the bottom band together could not be
legalized ("Unable to find legal placement"), a region of the top 34 rows
placed at an estimate of 42.69 MHz on clk_core and was stopped, and two runs
with `--router router2` still had 2,759 and 3,894 overused wires after about
20 minutes and were stopped. With region f only clk_usb missed. Its path ran
from the parser's group plan through a ten-level compare into the group
count, with 3.91 ns of logic:

```
Info: 3.91 ns logic, 6.48 ns routing
Info: Max frequency for clock '$glbnet$clk_usb': 96.21 MHz (FAIL at 100.00 MHz)
```

The plan now registers the clamped group count a clock before it loads it,
and region f became the counters region of `flow/floorplan.py`. On that
netlist (cf9953cfc75c) the committed seed and seeds 11 and 37 met every clock,
and seed 23 missed rgmii0_rxc at 115.15 MHz (known issue K31). The release
run of the same netlist gave the same figures (runs/release-1.1.md), and the
placement of its committed seed is in `pnr-placement.png`.

## Release 1.0

The place and route of release 1.0 was run by `make release` on a fresh clone
of commit 5e8ea67, with the static placer, the pre-place floorplan of
`flow/floorplan.py` and no allow-fail or allow-unconstrained option. Every
seed meets every clock with no hold violation reported and no crossing bus
over its bound. The full record is runs/release-1.0.md. The picture in
`pnr-placement.png` is now that of release 1.1.

The changes since the run of commit c526286 below were made at the cause of
each thin or missed clock. The transmit buffer is read through the DP16KD
output register, which took the 5.05 ns array output out of the clk_tx paths.
The bridge tristate enables are held released-high in one instantiated
register for each bank, which synthesis can no longer merge into one, and the
bank 4 stage has a region beside its pads, so the die-wide route ends on a
register and not on a pad. The trace FIFO RAMs have a region beside the SRAM
controller, which loads its input stage from their output.

| Clock      | Target MHz | c526286, seeds 1/11/23/37       | Release 1.0, seeds 1/11/23/37     |
|------------|-----------:|---------------------------------|-----------------------------------|
| clk_core   | 50         | 66.32 / 68.09 / 68.32 / 66.89   | 58.44 / 60.53 / 60.84 / 58.06     |
| clk_sram   | 100        | 133.28 / 127.58 / 126.28 / 125.49 | 134.75 / 131.68 / 127.02 / 132.19 |
| clk_tx     | 125        | 154.23 / 144.78 / 150.47 / 117.16 ✗ | 145.73 / 155.06 / 148.54 / 152.09 |
| clk_usb    | 100        | 100.50 / 105.40 / 107.79 / 104.64 | 117.05 / 119.50 / 122.77 / 119.83 |
| rgmii0_rxc | 125.025    | 143.04 / 150.94 / 150.65 / 137.85 | 138.22 / 139.26 / 143.25 / 151.08 |
| rgmii1_rxc | 125.025    | 141.08 / 140.35 / 148.13 / 133.26 | 137.61 / 167.17 / 144.82 / 143.33 |

clk_core fell by about 8 MHz while staying 16.9 % above its target on the
committed seed. The host now counts trace loss by stream position and
carries TRACE_DROPPED across into clk_core, and the worst clk_core paths
moved into that logic and the engine; the cause of each was not traced.

The trial runs between the two are summarized below.

| Netlist      | Change                                        | Result |
|--------------|-----------------------------------------------|--------|
| d73c0b7adf5f | output register, bank 4 stage by exact name   | every clock met on all four seeds, clk_tx 134.88 to 145.77 MHz; synthesis had merged the two tristate registers into one, placed by bank 4, so clk_usb stayed at 106.68 MHz on every seed. A first try that picked the stage by name prefix also pulled the register before it to bank 4 and was stopped before routing |
| fde125d9e4d7 | instantiated tristate registers, trace loss count | clk_usb 119.79 to 122.26 MHz; clk_sram 99.29 to 109.57 MHz, because the trace FIFO RAM output crossed half the die to the controller (runs/release-1.0.md section 4) |

## Run of commit c526286

The whole design was synthesized with `synth_ecp5 -nowidelut` and placed and
routed with `make seeds` and `make pnr` on the LFE5U-85F-7BG554, with the
static placer, the pre-place floorplan of `flow/floorplan.py` and no
allow-fail or allow-unconstrained option. The RTL is that of commit c526286
(the later commits change only documents and tests). The netlist hash is
eea761d3151e, and it is the same netlist as hash 0068329b0f63 of commit
6273b98, which differs only in a simulation assertion. Both gave identical
figures on seed 1.

The committed seed 1 and seeds 11 and 23 meet every clock with no hold
violation reported. Seed 37 misses clk_tx.

| Clock      | Target MHz | Seed 1 | Seed 11 | Seed 23 | Seed 37  |
|------------|-----------:|-------:|--------:|--------:|---------:|
| clk_core   | 50         | 66.32  | 68.09   | 68.32   | 66.89    |
| clk_sram   | 100        | 133.28 | 127.58  | 126.28  | 125.49   |
| clk_tx     | 125        | 154.23 | 144.78  | 150.47  | 117.16 ✗ |
| clk_usb    | 100        | 100.50 | 105.40  | 107.79  | 104.64   |
| rgmii0_rxc | 125.025    | 143.04 | 150.94  | 150.65  | 137.85   |
| rgmii1_rxc | 125.025    | 141.08 | 140.35  | 148.13  | 133.26   |
| hold       |            | 0      | 0       | 0       | 0        |

Utilization on seed 1, from the nextpnr report:

```
Info:           TRELLIS_IO:     139/    365    38%
Info:                 DCCA:       7/     56    12%
Info:               DP16KD:     143/    208    68%
Info:              EHXPLLL:       2/      4    50%
Info:              IOLOGIC:     107/    224    47%
Info:             SIOLOGIC:      27/    141    19%
Info:           TRELLIS_FF:   15325/  83640    18%
Info:         TRELLIS_COMB:   30560/  83640    36%
Info:         TRELLIS_RAMW:     259/  10455     2%
```

The 148 block RAMs of the estimate came out as 143 DP16KD, and the 51,000
LUTs of the estimate as 23,702 LUT4, 2,087 carry cells and 259 LUT-RAM
blocks after synthesis. The counts were neither padded nor cut.

The placement of seed 1 was then in `pnr-placement.png`. The hash banks sat in the
EBR rows that the floorplan gives them, with the lanes and crossbar around
them, the ports at the right edge and the host at the left.

## Worst paths

The thinnest clock on seed 1 is clk_usb, with 0.05 ns of slack. Its path
runs from the bank 4 drive-enable register `host.bridge.drive_far` through one
LUT to the tristate input of a byte-enable pad:

```
clk-to-q  0.46  0.46 Source host.bridge.drive_far_TRELLIS_FF_Q.Q
   logic  0.21  2.01 Source host.bridge.drive_far_LUT4_D.F
   setup  0.10  9.95 Source host.bridge.be_cells[1].pad_cell.buffer$IOL.TSDATA0
```

The register was given its own keep attribute so that it could sit by the
bank 4 pads, but the floorplan does not place it there. A location for it in
the floorplan is the next step if the margin is lost.

Seed 37 misses clk_tx at 117.16 MHz. The other three seeds reach 144 to 154
MHz on the same netlist, so this is placement spread, not a logic depth
problem.

## Crossings

`tools/timing_report.py` lists every net that leaves one clock domain for
another from the routed net report. Gray buses are checked for bit-to-bit
skew against the smaller period of their two clocks, every other bus for its
delay against the same period, and buses listed in `flow/held_crossings.txt`
against their handshake bound. On seed 1 every Gray bus is within its bound
(30 Gray buses, the largest skew 0.57 ns against 8 ns) and one held bus is over the
period but within its bound:

```
From             To               Bits  Max ns  Skew ns  Bound ns  Check  Bus
clk_usb          clk_core           19   10.15     8.19     20.00  held   host.register_response
```

## Earlier runs

The first full-size run (netlist 685b963a40c0, before the unit timing fixes)
met no seed. The two receive clocks reached 89 to 115 MHz, because the UDP
length check in the receive MAC was mapped to a rippled LUT compare of 13
levels, and clk_sram reached 86 to 90 MHz, because the SRAM controller
decided each read or write through a six-deep LUT chain and then updated its
level counter in the same clock. The length check was made a registered
subtraction, and the SRAM controller now chooses each cycle a clock ahead.

| Clock      | First run, seeds 1/11/23/37 | Final run, seeds 1/11/23/37 |
|------------|-----------------------------|-----------------------------|
| clk_sram   | 86.9 / 90.0 / 86.1 / 90.0   | 133.3 / 127.6 / 126.3 / 125.5 |
| clk_usb    | 106.8 / 107.5 / 91.3 / 103.0 | 100.5 / 105.4 / 107.8 / 104.6 |
| rgmii0_rxc | 95.4 / 98.9 / 103.2 / 114.9 | 143.0 / 150.9 / 150.7 / 137.9 |
| rgmii1_rxc | 94.0 / 98.5 / 99.6 / 89.1   | 141.1 / 140.4 / 148.1 / 133.3 |

A run between the two (netlist d951cb7085e8) used a working tree in which
the host timing changes were half done. It met every clock on all four seeds,
but it belongs to no commit, so its figures are not used.

## Not checked

nextpnr prints hold results only for violations, so "0" means none was
reported. The external interfaces are timed by hand in `doc/interface.rst`,
because nextpnr does not check pins against external delays.
