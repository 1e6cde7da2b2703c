# Out-of-context timing of hy_rgmii_port

`make ooc-port` synthesizes `hy_rgmii_port` alone with `read_slang` and
`synth_ecp5 -nowidelut`, then places and routes it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context`, seed 1,
with clk_rx, clk_tx and clk_tx90 at 167 MHz and clk_core at 67 MHz. Out of
context the pins are not pads, so DELAYG, IDDRX1F and ODDRX1F cannot be
packed. The run replaces the three I/O cell wrappers by fabric registers
(`rtl/port/ooc/hy_io_cells_ooc.sv`), so the paths between the cells and the
fabric are timed but the cells themselves are not.

## Cause and fix

The first netlist closed clk_core but reached only about 121 MHz on both line
clocks. The receive MAC judged a frame in the clock in which DV fell, with
the CRC compare, the IPv4 length compare and every header flag in front of
the commit enables. Every header byte was checked by an 11-bit position
compare in front of an 8-bit compare, and the destination MAC was compared
through a byte select of the configuration. The transmit MAC chose each byte
from a 42-way header mux behind an adder and a compare, and summed the
static IPv4 checksum in one clock.

The fixes, in the order they were run, were these. The receive frame is now
judged over two extra states (FINISH registers the decision, COMMIT acts on
it). The checksum folds, the IPv4 end, the UDP limit and the field positions
are registered one clock ahead, each checked header byte sets its own miss
bit, and the destination MAC is compared against a shift register. The
transmit header is loaded into a 42-byte shift register at the end of the
preamble, the byte source, the start conditions and the payload read are
decided one clock ahead, and the static checksum is summed over three
clocks. LUT use changed by less than 2 %.

Run 10 passed every clock on seed 1, with clk_tx limited by the DP16KD read
output into the payload word register. nextpnr gives that output 5.05 ns from
the clock, which leaves 0.94 ns of routing at 167 MHz. Seed 2 of the same
netlist failed on the same path with 1.71 ns of routing.

```
Info:   clk-to-q  5.05  5.05 Source tx_buffer.memory.0.1.DOB1
Info:    routing  1.71  6.76 Net tx_read_data[19] (60,22) -> (60,4)
Info:                          Sink tx_mac.word_TRELLIS_FF_Q_18.M
```

Run 11 puts a plain register (read_stage) between the block RAM and the
payload word, so no logic shares that path, and reads one clock earlier. The
path is then the block RAM output into one flip-flop, and it still fails on
every seed and placer tried, because the flip-flop is placed 9 to 17 rows
from the EBR row. clk_rx and clk_core pass on every one of these runs.

```
Info:   clk-to-q  5.05  5.05 Source tx_buffer.memory.0.0.DOB9
Info:    routing  1.33  6.38 Net tx_read_data[9] (60,22) -> (60,13)
Info:                          Sink tx_mac.read_stage_TRELLIS_FF_Q_9.M
ERROR: Max frequency for clock   'clk_tx': 156.74 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock   'clk_rx': 176.99 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_core': 133.90 MHz (PASS at 67.00 MHz)
```

clk_tx therefore misses the 167 MHz target. At the real 125 MHz the worst of
these paths (6.79 ns) has 1.2 ns of slack. The fix is the output register of
the DP16KD (REGMODE OUTREG), which needs a registered-output option in
`hy_sram_2clk` and takes the place of read_stage.

## Runs

Routed Fmax in MHz against 167 MHz for the line clocks, seed 1 unless noted.

| Run | Change                                                        | clk_rx | clk_tx | clk_core |
|-----|---------------------------------------------------------------|-------:|-------:|---------:|
| 1   | first netlist                                                 | 120.76 | 121.83 | 133.74   |
| 2   | FINISH state, checksum folds, split static sum                | 144.68 | 136.26 | 133.00   |
| 3   | header checks in group flags, start conditions registered     | 137.91 | 130.06 | 121.71   |
| 4   | header shift register, payload flag                           | 158.88 | 152.70 | 132.86   |
| 5   | MAC compare by shift register, byte source registered         | 158.86 | 137.59 | 130.21   |
| 6   | field flags a clock ahead, byte source without an adder       | 156.27 | 151.17 | 121.43   |
| 7   | one miss bit a checked byte, header load flag                 | 163.13 | 165.81 | 125.44   |
| 8   | COMMIT state                                                  | 159.34 | 156.54 | 127.75   |
| 9   | UDP limit taken from the IPv4 length a clock ahead            | 170.21 | 148.61 | 132.15   |
| 10  | payload read decided a clock ahead                            | 175.99 | 167.20 | 133.56   |
| 10  | same netlist, seed 2                                          | 167.36 | 147.95 | 131.44   |
| 11  | read_stage register after the block RAM                       | 176.99 | 156.74 | 133.90   |
| 11  | same netlist, seed 2                                          | 167.73 | 147.21 | 125.47   |
| 11  | same netlist, seed 3                                          | 172.50 | 155.52 | 123.17   |
| 11  | seed 1, `--placer sa`                                         | 167.79 | 159.26 | 124.12   |
| 11  | seed 1, `--placer-heap-timingweight 30`                       | 161.47 | 147.71 | 129.18   |
| 12  | DP16KD output register on the transmit buffer read            | 154.82 | 172.32 | 127.60   |
| 12  | same netlist, seed 2                                          | 176.27 | 160.26 | 130.11   |
| 12  | same netlist, seed 3                                          | 169.03 | 185.32 | 124.55   |
| 13  | transmit end flags, decoded read pointer registered           | 186.01 | 192.05 | 127.67   |
| 13  | same netlist, seed 2                                          | 186.01 | 181.62 | 131.35   |
| 13  | same netlist, seed 3                                          | 189.90 | 182.88 | 134.83   |
| 14  | PAUSE timer on its zero flag, constant pack lane decode       | 176.80 | 214.55 | 128.12   |
| 14  | same netlist, seed 2                                          | 187.23 | 213.63 | 126.33   |
| 14  | same netlist, seed 3                                          | 193.39 | 184.16 | 129.13   |
| 15  | Gray decode by kept four-bit group parities                   | 172.98 | 211.10 | 124.49   |
| 15  | same netlist, seed 2                                          | 195.12 | 210.93 | 127.91   |
| 15  | same netlist, seed 3                                          | 196.46 | 214.82 | 134.70   |
| 16  | one-hot pack lane select                                      | 207.90 | 212.72 | 131.96   |
| 16  | same netlist, seed 2                                          | 183.42 | 213.95 | 131.93   |
| 16  | same netlist, seed 3                                          | 175.78 | 210.26 | 126.73   |
| 17  | peak fill by an equality compare                              | 195.66 | 206.95 | 123.46   |
| 17  | same netlist, seed 2                                          | 195.05 | 197.04 | 123.20   |
| 17  | same netlist, seed 3                                          | 201.98 | 203.71 | 133.17   |
| 18  | refresh after a PAUSE gives way to a waiting reply            | 204.92 | 199.76 | 135.14   |
| 18  | same netlist, seed 2                                          | 201.86 | 207.73 | 128.55   |
| 18  | same netlist, seed 3                                          | 217.82 | 199.36 | 125.44   |
| 19  | MAC stop gate, synchronous clear of the transmit core side    | 180.02 | 212.95 | 132.73   |
| 19  | same netlist, seed 2                                          | 192.01 | 207.17 | 139.94   |
| 19  | same netlist, seed 3                                          | 199.72 | 203.29 | 130.40   |
| 20  | runs 18 and 19 merged                                         | 186.46 | 176.58 | 134.17   |
| 20  | same netlist, seed 2                                          | 191.94 | 169.58 | 138.37   |
| 20  | same netlist, seed 3                                          | 189.18 | 176.55 | 131.11   |

## Output register of the transmit buffer

Run 12 adds the OUTPUT_REG option to `hy_sram_2clk`. With it set, the wrapper
instantiates each 18-bit slice as a DP16KD with REGMODE_B OUTREG and OCEB
tied high, because Yosys does not map a register behind the read port into
the block. The transmit buffer uses it, and read_stage is gone, so the payload
word is loaded from the block's own output register in the same clock as
before. The synthesis of this run goes through `flow/synth.tcl`, which declares
the DP16KD with its parameters to `read_slang`. `make test-port` passed on
the changed RTL.

The block RAM path left the clk_tx report on all three seeds. clk_tx reaches
160.26 to 185.32 MHz, and its worst path is now the frame sequencer of the
transmit MAC, from the byte position through about seven LUT levels to a
clock enable (5.80 ns on seed 1, 6.24 ns on seed 2). clk_rx reaches 154.82 to
176.27 MHz, against 167.73 to 176.99 for run 11, and its worst path on seed 1
runs from the receive buffer write address through five LUT levels and a
carry chain to the drop flags of the receive MAC (6.46 ns). The receive RTL
did not change between runs 11 and 12, so the move of clk_rx is placement
spread on a changed netlist. Seed 2 misses clk_tx and seed 1 misses clk_rx
against 167 MHz, so the out-of-context target stays open (known issue K1).

```
Info:   clk-to-q  0.46  0.46 Source tx_mac.position_TRELLIS_FF_Q.Q      (seed 2)
Info: 1.92 ns logic, 4.32 ns routing
ERROR: Max frequency for clock   'clk_tx': 160.26 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.46  0.46 Source rx_buffer.write_address_..._TRELLIS_FF_Q.Q   (seed 1)
ERROR: Max frequency for clock   'clk_rx': 154.82 MHz (FAIL at 167.00 MHz)
```

Run 12 uses 2,911 TRELLIS_COMB, 1,811 TRELLIS_FF, 18 TRELLIS_RAMW and 6
DP16KD. The resources of run 11 are given below.

| Resource     | Used  |
|--------------|------:|
| TRELLIS_COMB | 2,923 |
| TRELLIS_FF   | 1,843 |
| TRELLIS_RAMW | 18    |
| DP16KD       | 6     |

The cross-domain paths were reported between 1.09 and 2.02 ns. They start at
Gray registers, synchronizer inputs and the static configuration, and
nextpnr does not constrain them.

## Logic depth in the MACs

Run 12 was placed again on seeds 1 to 3 before any change and gave the same
figures. nextpnr names each cell after a net it drives, so the critical
paths below were traced to the RTL through the source attributes of the
netlist.

The clk_tx limit of run 12 was the end of each transmit state. Every state
compared the 11-bit position with its last value (7, body_last, 3 or 11) and
chose between zero and the incremented position on the result, which Yosys
mapped as five chained LUTs ahead of the state and position enables. The
header, payload and fetch windows were magnitude compares of the position in
front of their registers, and the PAUSE refresh tested the 21-bit timer for
zero. Run 13 sets one flag (state_last) a clock ahead from the position
before the last, against a registered body_last minus one, and the body
windows become flags set the same way and held to the end of the body. The
PAUSE timer gets a zero flag kept a clock ahead, and run 14 steps the timer
on that flag as well. The bytes on the wire and the clock of every output
are unchanged.

The clk_rx limit of run 12 on seed 1 was the Gray decode of the receive read
pointer. The decode of 11 bits was a chain of five LUTs, and it fed the fill
subtraction directly. Run 13 registers the decoded read pointer and frames
read in clk_rx (DECODE_REG of `hy_port_gray_cross`), so the receive side
sees a read one clock later. That only overstates the fill and the pending
frame count, so the full flag at 1,022 words and the PAUSE marks are kept.
The chain then showed up alone in front of the new register on seed 1 of
run 13 and on seeds 1 and 3 of run 14 (seven LUTs, up to 5.66 ns), because
ABC shares one XOR chain across all the bits wherever the path is not its own
worst. Run 15 takes the parity of each group of four bits first and keeps
those nets, which makes any decode three levels deep. Run 13 also decodes the
preamble and delimiter bytes before the input register and flags the
1,518-byte limit a byte ahead.

The later clk_rx paths were clock enables of the receive MAC. The pack byte
was chosen by `8*(7 - lane)`, which became a subtraction in front of the 64
pack enables (seed 2 of run 13). Run 14 decodes the lane against constants,
and run 16 replaces the lane count by a one-hot select. The peak fill was
updated by a magnitude compare of fill and peak, a carry chain in front of
the peak enables (seeds 2 and 3 of run 16, 5.69 ns). The fill rises by one
word a clock at most, so in run 17 it passes the peak only by equalling a
second count (peak_above) one above it, and an equality compare takes the
place of the carry chain.

Each changed MAC was compared clock by clock with its run 12 module in a
scratch testbench outside the repository, with random frames, faults, PAUSE
requests and buffer drains, and no output differed. That testbench did
report differences when a window or limit constant was put one off. The
group decode was compared with the plain decode over every code of widths 4,
6, 7 and 11 in the same way. `make test-port` passed after each change, and
`make tb-short` passed all 39 top-level cases on the RTL of run 17.

Run 17 meets every clock on seeds 1 to 3. The worst clk_tx path runs from
the PAUSE timer through its compare with one into the timer zero flag, and
the worst clk_rx paths are the peak compare into the peak enables (seed 1),
the frame length compare with the IPv4 end into the filter flag (seed 2) and
the write address adder into the block RAM address (seed 3).

```
Info:   clk-to-q  0.46  0.46 Source rx_mac.peak_above_TRELLIS_FF_Q_4.Q        (seed 1)
Info: 1.50 ns logic, 3.61 ns routing
Info: Max frequency for clock   'clk_tx': 206.95 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_rx': 195.66 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_core': 123.46 MHz (PASS at 67.00 MHz)
Info: 1.71 ns logic, 3.37 ns routing                                         (seed 2, clk_tx)
Info: Max frequency for clock   'clk_tx': 197.04 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_rx': 195.05 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_core': 123.20 MHz (PASS at 67.00 MHz)
Info:   clk-to-q  0.46  0.46 Source rx_buffer.write_address_CCU2C_S1_A0_TRELLIS_FF_Q.Q   (seed 3)
Info: 1.69 ns logic, 3.26 ns routing
Info: Max frequency for clock   'clk_tx': 203.71 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_rx': 201.98 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_core': 133.17 MHz (PASS at 67.00 MHz)
```

The worst figures over the three seeds moved as below.

| Clock    | Target | Run 12 | Run 17 |
|----------|-------:|-------:|-------:|
| clk_rx   | 167    | 154.82 | 195.05 |
| clk_tx   | 167    | 160.26 | 197.04 |
| clk_core | 67     | 124.55 | 123.20 |

Run 17 uses 2,934 TRELLIS_COMB, 1,872 TRELLIS_FF, 18 TRELLIS_RAMW and 6
DP16KD, which is 23 TRELLIS_COMB and 61 flip-flops more than run 12.

## Refresh arbitration

Run 18 changes the start decision of the transmit MAC only. A PAUSE refresh
that falls due now gives way to a waiting reply when the last frame sent was
a PAUSE, because at PAUSE_QUANTA 1 and 2 the refresh timer runs out within
the PAUSE frame itself and the replies never left. The registered pause_due
flag gains is_pause and the reply-pending compare that already fed
reply_waiting. The run 17 netlist was placed again on seed 1 before the
change and gave the run 17 figures exactly.

The worst figures over the three seeds moved as below.

| Clock    | Target | Run 17 | Run 18 |
|----------|-------:|-------:|-------:|
| clk_rx   | 167    | 195.05 | 201.86 |
| clk_tx   | 167    | 197.04 | 199.36 |
| clk_core | 67     | 123.20 | 125.44 |

The worst clk_tx path of seed 1 is still the PAUSE timer through its compare
with one into the timer zero flag, and the new term of pause_due is not on
any reported path. The receive MAC and the core side did not change, so
their moves are placement.

```
Info:   clk-to-q  0.46  0.46 Source tx_mac.pause_due_LUT4_C_Z_CCU2C_S0_A1_TRELLIS_FF_Q.Q   (seed 1)
Info: 1.50 ns logic, 3.51 ns routing
Info: Max frequency for clock   'clk_tx': 199.76 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_rx': 204.92 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_core': 135.14 MHz (PASS at 67.00 MHz)
```

Run 18 uses 2,931 TRELLIS_COMB, 1,872 TRELLIS_FF, 18 TRELLIS_RAMW and 6
DP16KD. `make test-port` passed on its RTL.

## Reset-domain mend

Run 19 takes the port through the mend of two reset-domain crossings. The
receive MAC reset was asserted from clk_core at any phase of clk_rx while the
buffer-side commit registers took the MAC outputs at the next clk_rx edge.
Every MAC output into the buffer side now passes an AND with rx_run, the
stop request synchronized into clk_rx, and the MAC reset waits until rx_run
has been seen low in clk_core. The core side of the transmit buffer was
cleared by a clk_core reset synchronizer fed from the tx reset, and it now
keeps core_reset_n as its only asynchronous reset and takes
tx_reset_request and the synchronized line reset as a synchronous clear.

The netlist of run 17 (commit d3bcafe) was placed again on seed 1 before
the change and gave its recorded figures. Run 19 does not hold the change
of run 18. The worst clk_rx path of run 19 on seed 1 runs from the MAC state through four LUTs into a clock enable of the parser registers
(line 291 of the MAC), not through the new gate, and seeds 2 and 3 give
192.01 and 199.72 MHz on clk_rx.

```
Info:   clk-to-q  0.46  0.46 Source rx_mac.state_TRELLIS_FF_Q.Q              (seed 1)
Info: 1.29 ns logic, 4.26 ns routing
Info: Max frequency for clock   'clk_tx': 212.95 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_rx': 180.02 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_core': 132.73 MHz (PASS at 67.00 MHz)
```

The worst figures over the three seeds moved as below.

| Clock    | Target | Run 17 | Run 19 |
|----------|-------:|-------:|-------:|
| clk_rx   | 167    | 195.05 | 180.02 |
| clk_tx   | 167    | 197.04 | 203.29 |
| clk_core | 67     | 123.20 | 130.40 |

Run 19 uses 3,056 TRELLIS_COMB, 1,879 TRELLIS_FF, 18 TRELLIS_RAMW and 6
DP16KD, which is 122 TRELLIS_COMB and 7 flip-flops more than run 17.

## Both changes

Run 20 places the port with the changes of runs 18 and 19 together, as
they are merged for release 1.3.1. Every clock passes on every seed. The
worst clk_tx figure, 169.58 MHz on seed 2, is 1.5 % above the out-of-context
target of 167 MHz. Its path runs inside the Gray decode of the transmit
commit crossing (1.71 ns logic, 4.19 ns routing), which neither change
touches, so the loss against runs 18 and 19 comes from placement.

| Clock    | Target | Run 17 | Run 20 |
|----------|-------:|-------:|-------:|
| clk_rx   | 167    | 195.05 | 186.46 |
| clk_tx   | 167    | 197.04 | 169.58 |
| clk_core | 67     | 123.20 | 131.11 |

Run 20 uses 3,053 TRELLIS_COMB, 1,879 TRELLIS_FF, 18 TRELLIS_RAMW and 6
DP16KD. `make test-port` passed on its RTL.

## Not checked

The I/O cells, the DELAYG setting and the pin paths were not timed, and
belong to the receive and transmit budgets of the interface document. The
skew between the bits of each Gray bus was not extracted from the routed
delays. The RTL changed between the numbered runs, and `make test-port`
passed before each run from run 2 on. The full design was not placed again
with the RTL of runs 13 to 20 before release 1.3.1. The stop gate of runs 19 and 20 is shown in zero-delay
simulation only, by the check of the port testbench that no MAC output into
the buffer side changes between clk_rx edges. The clock-by-clock comparison
of the MACs is not part of the project's checks.
