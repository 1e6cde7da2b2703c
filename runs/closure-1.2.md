# Timing closure for release 1.2

The runs below place and route the whole design with the flow of release 1.1:
`synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11.1 with `--placer static
--detailed-timing-report`, the pre-place floorplan of `flow/floorplan.py`,
the committed seed 1 and seeds 11, 23 and 37, and no allow-fail or
allow-unconstrained option. Each seed ran alone on one core, four side by
side. The reports of release 1.1 (netlist cf9953cfc75c) were read first, and
each change below answers the cause found in them.

## 1 Causes and fixes

### 1.1 rgmii0_rxc on seed 23

On seed 23 of release 1.1 the four receive buffer RAMs of port 0 were placed
in EBR row 82 at X = 28, 55, 60 and 89, because no region held the port
RAMs. On the other three seeds they sat in row 46 between X = 91 and 114,
next to the port 0 pins (Y = 35 to 44 on the right edge). The receive MAC's
payload register (`rx_mac.pack`), which writes those RAMs, followed them to
(73, 69), the lower left corner of the ports region, and its clock enable
came from the frame state by the pins:

```
Info:    routing  2.99  6.13 Net port[0].rgmii.rx_length_queue.write_enable_..._C[1] (115,56) -> (74,68)
Info:      setup  0.00  8.68 Source port[0].rgmii.rx_mac.pack_TRELLIS_FF_Q_3.CE
Info: 1.50 ns logic, 7.18 ns routing
ERROR: Max frequency for clock '$glbnet$rgmii0_rxc$TRELLIS_IO_IN': 115.15 MHz (FAIL at 125.03 MHz)
```

The path holds 1.50 ns of logic in five LUT levels, so the fix is a place for
the RAMs and not a change to the MAC. Regions port_ram_0 and port_ram_1 now
hold each port's six buffer RAMs at the right end of the EBR row nearest its
pins (row 46 for port 0, row 82 for port 1, X = 91 and above). Rows 46 and 70
then hold the 96 hash banks, the six port 0 RAMs and up to two trace FIFO
RAMs, so the host's readout FIFO RAM, the one block RAM that was still free,
was given a region of its own (section 1.2). On seed 23 rgmii0_rxc now
reaches 141.56 MHz, and its worst path stays within X = 119 to 121:

```
Info: 1.71 ns logic, 5.36 ns routing
Info: Max frequency for clock '$glbnet$rgmii0_rxc$TRELLIS_IO_IN': 141.56 MHz (PASS at 125.03 MHz)
```

### 1.2 clk_usb on seed 11

The worst clk_usb path of seed 11 was the response handshake of the host. It
left the bridge's response register by the bank 7 pins, ran to the command
parser at X = 51, back to the bridge logic, through the parser's stage take
to the readout FIFO read enable at X = 27, and ended on a bridge register at
X = 11:

```
Info:    routing  2.41  2.87 Net host.bridge.response_valid_TRELLIS_FF_DI_Q[0] (5,52) -> (51,52)
Info:    routing  2.29  9.81 Net host.readout_fifo.memory_read_LUT4_Z_B_LUT4_C_Z (27,44) -> (11,29)
Info: 1.50 ns logic, 8.31 ns routing
Info: Max frequency for clock '$glbnet$clk_usb': 101.94 MHz (PASS at 100.00 MHz)
```

The same path, ending at the readout FIFO RAM, was the worst clk_usb path of
the other three seeds, with the parser between X = 43 and 58. The parser had
no region and sat between the bridge at the left edge and the register
crossing and CSRs in the middle of the die, with which it exchanges the
register requests. Region host_parser now holds the parser and the readout
FIFO logic at X = 0 to 32, Y = 0 to 50, between the bridge pins and the SRAM
controller, and region readout_ram holds the FIFO RAM at the left end of EBR
row 22. The bridge itself is left free, so its cells for the bank 4 pins stay
near those pads. On seed 11 clk_usb now reaches 120.42 MHz. Its worst path is
the bridge's tristate enable for bank 4, which starts at X = 14, passes the
bank 4 stage at (100, 86) and ends on the near tristate register at (83, 59):

```
Info:    routing  4.76  5.22 Net host.bridge.far_tristate_reg.d_LUT4_Z_D (14,73) -> (100,86)
Info: 0.67 ns logic, 7.64 ns routing
```

### 1.3 WALK_STEPS on the clk_core path of seed 1

The worst clk_core path of seed 1 in release 1.1 ran from a lane's read
request through the bank arbitration and the grant into the 32-bit adder of
WALK_STEPS at X = 74 to 78 (16.82 ns). The engine now counts the walk steps
from a register of the grants, so a grant reaches WALK_STEPS one clock later
(doc/engine.rst section 4). `make lint`, `make test-engine` and
`make tb-short` (34 of 34 cases) passed on the change. The adder is on the worst
clk_core path of no seed. The worst clk_core path of seed 1 is now the ECC
stage of hash bank 4, whose entry word register sits at (83, 55) and whose
syndrome logic sits at X = 27 to 34, with the twelve RAMs of the bank spread
between X = 4 and 100 of rows 46 and 70:

```
Info:    routing  3.64  4.10 Net engine.bank[4].store.entry_word_r[61] (83,55) -> (34,76)
Info: 3.58 ns logic, 14.19 ns routing
Info: Max frequency for clock '$glbnet$clk_core': 56.26 MHz (PASS at 50.00 MHz)
```

The other seeds end their worst clk_core paths in a lane's continue decision
(seed 11), the trace FIFO write data (seed 23) and the sequencer's trace
dispatch (seed 37), none of them in the adder.

### 1.4 Tap sum warnings

The sum stage of `hy_counter_taps` declared five locals inside the block
with the asynchronous reset, and Yosys warned that they had no asynchronous
load value. The sums are now computed in a combinational block and
registered as a whole. The netlist of this change has no such warning, and
`make test-counters`, `make lint` and `make tb-short` (34 of 34 cases)
passed on it. The planted fault M006 lost its line with this change and was
replaced by M007, which test-counters catches in 46 s.

## 2 Runs

Run 1 is netlist f7633dcd80c3, the tree of commit c84e215 with every fix of
section 1. Run 2 is netlist 4fc9e4855a32, the same tree with the WALK_STEPS
adder fed from the grants as in release 1.1, run to tell the effect of that
change from the effect of the regions.

Both runs meet every clock on all four seeds with no hold violation
reported and no crossing bus over its bound. The table gives the achieved
MHz of run 1 against release 1.1.

| Clock      | Target MHz | 1.1 seed 1 | Run 1 seed 1 | 1.1 seed 11 | Run 1 seed 11 | 1.1 seed 23 | Run 1 seed 23 | 1.1 seed 37 | Run 1 seed 37 |
|------------|-----------:|-----------:|-------------:|------------:|--------------:|------------:|--------------:|------------:|--------------:|
| clk_core   | 50         | 59.44  | 56.26  | 58.70  | 61.40  | 57.34       | 60.17  | 56.53  | 58.49  |
| clk_sram   | 100        | 127.99 | 137.99 | 129.35 | 137.51 | 133.53      | 133.49 | 122.67 | 123.33 |
| clk_tx     | 125        | 137.19 | 148.72 | 152.39 | 147.38 | 137.84      | 159.62 | 154.49 | 138.66 |
| clk_usb    | 100        | 109.27 | 117.92 | 101.94 | 120.42 | 123.40      | 124.36 | 113.46 | 125.66 |
| rgmii0_rxc | 125.025    | 147.69 | 147.65 | 149.54 | 139.45 | 115.15 fail | 141.56 | 138.75 | 129.68 |
| rgmii1_rxc | 125.025    | 133.08 | 150.97 | 150.60 | 146.35 | 138.81      | 130.48 | 153.80 | 134.17 |
| hold violations reported | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| crossing buses over bound | | 0 of 108 | 0 of 108 | 0 of 108 | 0 of 108 | 0 of 108 | 0 of 108 | 0 of 108 | 0 of 108 |

Every seed of run 1 meets every clock. The committed seed keeps at least
12.5 % above every clock (clk_core), against 6.4 % (rgmii1_rxc) in release
1.1. The thinnest clocks of run 1 are on other seeds: rgmii0_rxc at 129.68
MHz on seed 37 (3.7 %) and rgmii1_rxc at 130.48 MHz on seed 23 (4.4 %). Both
paths stay beside their pins and run from the receive buffer's write address
through seven LUT levels and a carry chain into the receive MAC, 2.95 ns of
logic. This is the write-address and fill logic that limits the port out of
context (K1):

```
Info: 2.95 ns logic, 4.76 ns routing
Info: Max frequency for clock '$glbnet$rgmii0_rxc$TRELLIS_IO_IN': 129.68 MHz (PASS at 125.03 MHz)
```

Run 2 gave the figures below. The WALK_STEPS adder was not on the worst
clk_core path of any seed there either, which ran through a lane's continue
decision (seed 1), the ECC stage of hash bank 0 (seed 11) and the snapshot
position enable of the counters (seeds 23 and 37). Run 2 reports 107
crossing buses against 108, because one net of the changed netlist is named
differently, and none is over its bound.

| Clock      | Target MHz | Run 1 seed 1 | Run 2 seed 1 | Run 1 seed 11 | Run 2 seed 11 | Run 1 seed 23 | Run 2 seed 23 | Run 1 seed 37 | Run 2 seed 37 |
|------------|-----------:|-------------:|-------------:|--------------:|--------------:|--------------:|--------------:|--------------:|--------------:|
| clk_core   | 50         | 56.26  | 60.75  | 61.40  | 61.63  | 60.17  | 53.78  | 58.49  | 53.70  |
| clk_sram   | 100        | 137.99 | 131.87 | 137.51 | 132.94 | 133.49 | 127.80 | 123.33 | 127.60 |
| clk_tx     | 125        | 148.72 | 145.96 | 147.38 | 136.00 | 159.62 | 153.61 | 138.66 | 140.17 |
| clk_usb    | 100        | 117.92 | 122.64 | 120.42 | 111.93 | 124.36 | 116.44 | 125.66 | 112.44 |
| rgmii0_rxc | 125.025    | 147.65 | 159.90 | 139.45 | 146.13 | 141.56 | 153.26 | 129.68 | 143.70 |
| rgmii1_rxc | 125.025    | 150.97 | 145.99 | 146.35 | 160.95 | 130.48 | 149.93 | 134.17 | 139.98 |

The two netlists differ by four flip-flops, yet single clocks move by up to
19 MHz between them on one seed, in both directions, so the differences
cannot be given to the change and are placement spread. The least margin of
any seed is 3.7 % in run 1 (rgmii0_rxc, seed 37) and 7.4 % in run 2
(clk_core, seed 37), and the committed seed keeps at least 12.5 % in run 1
and 16.8 % in run 2. The registered grant is kept, because every clock keeps
its margin with it, and it removes from clk_core the path that was the worst
of release 1.1.

Run 1 uses 52,094 TRELLIS_COMB, 31,385 TRELLIS_FF, 273 TRELLIS_RAMW and 143
DP16KD on seed 1. Synthesis gave 36,830 LUT4, 5,862 CCU2C, 273
TRELLIS_DPR16X4 and 31,568 TRELLIS_FF.

## 3 Not checked

The port RTL did not change, so the port was not run out of context again
and K1 keeps its figures. The full release run (`make release` from a fresh
clone, with the rate runs, coverage, the netlist smoke test and the
four-state run) was not run on these commits. nextpnr prints hold results
only for violations, so zero means that none was reported. `make tb-short`
ran one case at a time (TB_CASE_JOBS=1), because four routing runs held the
other jobs of the machine. The placement
picture in `pnr-placement.png` is still that of release 1.1.

## 4 Notes for the known issues

- K1: unchanged, because the port RTL did not change. The receive
  write-address and fill logic named in K1 is the worst receive path of
  seed 23 (rgmii1_rxc, 130.48 MHz) and seed 37 (rgmii0_rxc, 129.68 MHz) in
  run 1 of the full design, with every cell beside the pins.
- K31: settled by the port_ram_0 and port_ram_1 regions. Seed 23 reaches
  141.56 MHz on rgmii0_rxc in run 1 (was 115.15).
- K32: settled by the host_parser and readout_ram regions. Seed 11 reaches
  120.42 MHz on clk_usb in run 1 (20.4 %, was 1.9 %).
- K34: settled. The tap sums are combinational ahead of the reset register,
  synthesis gives no warning, and the unit and top-level testbenches pass.
- K35: settled for release 1.2 by the registered grant (commit dea2259). With
  the counters region in place every clock of every seed meets its target
  with it (run 1), the committed seed keeps at least 12.5 %, and the adder
  is on the worst clk_core path of no seed. The same tree without the change
  (run 2) also meets every clock on every seed, with spread of either sign
  between the two. WALK_STEPS now shows an entry read granted in clock t
  from clock t + 2.
