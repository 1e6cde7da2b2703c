# Reset-domain crossings of hythe_top

`make reset-crossings` lowers `hythe_top` to Yosys gates and reports every
path from a flop with an asynchronous reset to a flop on the same clock whose
reset can stay released while the source reset asserts (Top-Level
Verification Plan, section 5.7). The runs on d3bcafe were made by the target,
with every case of the check taken as expected. The runs on e7dbd01 put the
same script and tool on the RTL of that commit, with the committed waiver
file.

## Release 1.3

On commit d3bcafe the check failed with 15 of its 17 crossing groups not
waived. The receive MAC of each port drops mac_run in clk_core, which clears
the MAC registers at any clk_rx phase while the commit pointer, the frame
count and the drop crossings of the buffer side keep running.
DOMAIN_RESET.tx clears the clk_core side of both transmit buffers through
tx_core_reset_n, which reaches the sequencer ports (header_start), the
receive readers and the port status. DOMAIN_RESET.sram, a loss of USB lock
and a loss of core lock reach running registers through the union resets of
the trace and readout FIFOs and through the link reset of
`hy_host_reg_cross`.

```
  CROSSING: port[0].rgmii.rx_mac_reset_n -> port[0].rgmii.rx_buffer_reset_n, clock rgmii0_rxc, 19 source flops, 45 sink flops
      asserted without the sink reset by: register port[0].rgmii.mac_run
  CROSSING: port[0].rgmii.tx_core_reset_n -> core_reset_n, clock clk_core, 57 source flops, 637 sink flops
      asserted without the sink reset by: register host.csr.domain_reset[1]
  CROSSING: host.trace_fifo.write_side_n -> host.merge_reset_n, clock clk_core, 23 source flops, 30 sink flops
      asserted without the sink reset by: register host.csr.domain_reset[0]
reset_crossings: fail, 17 crossing groups, 2 waived, 15 not waived, 0 stale waivers, 12 groups of sinks without a reset, 17 groups of memory inputs
```

The two waived groups are the buffer reset into the receive MAC, where
buffer_run falls only after the MAC reset has asserted.

A first version of the check compared the sources of two resets by their
wiring. It counted each input of positions_down_n, the OR of the core, SRAM
and USB resets, as a source of the trace position resets, so it reported six
groups that cannot occur and hid the trace FIFO's path into the merge. The
resets are now evaluated over every state of their sources.

## With the reset-domain mends

The same check was run on the RTL of commit e7dbd01, which stops the receive
MAC through a clk_rx handshake, clears the clk_core side of the transmit
buffers synchronously and clears each side of `hy_async_fifo` and
`hy_host_reg_cross` at edges of its own clock.

| RTL                                      | Groups | Waived | Not waived |
|------------------------------------------|-------:|-------:|-----------:|
| d3bcafe                                  |     17 |      2 |         15 |
| e7dbd01                                  |      4 |      2 |          2 |
| e7dbd01 with gate waivers for both ports |      4 |      4 |          0 |

The two groups left on e7dbd01 are the receive MAC reset into the buffer
side of each port. The structure remains, because the MAC registers keep
their asynchronous reset, but every path now passes an AND with rx_run. A
waiver with `gate=port[n].rgmii.rx_run` cuts both groups, while
`gate=port[0].rgmii.rx_enable` or the commit net alone leave the drop counts
open. The gate waivers were tried in a copy of the waiver file and are not
part of this record's commit.

## Between clocks

The check was extended to held data between clocks: a sink that takes more
than one bit of another clock, or one through an enable, is followed back to
its sources, and a source reset that can assert without the sink reset while
both PLLs are locked fails. It was run on the netlists of commit 206a80a
(release 1.3.1) and commit fa70925, which closes the SRAM count copy around
DOMAIN_RESET.sram.

```
206a80a  CROSSING: sram_reset_n -> core_reset_n, clock clk_sram->clk_core, 52 source flops, 52 sink flops
             asserted without the sink reset by: register host.csr.domain_reset[0]
             host.count_cross.held[0] -> host.count_cross.dest_value[0]
fa70925  waived by flow/reset_crossings.txt:28, cut by host.count_cross.dest_open low: sram_reset_n -> core_reset_n, clock clk_sram->clk_core
```

| RTL     | Groups | Between clocks | Waived | Not waived | Synchronizer stages not followed |
|---------|-------:|---------------:|-------:|-----------:|---------------------------------:|
| 206a80a |      5 |              1 |      4 |          1 |                              277 |
| fa70925 |      5 |              1 |      5 |          0 |                              278 |

No other held-data sink between clocks has a source reset that asserts
without its own reset while both PLLs are locked. The TRACE_DROPPED copy and
the register response are left out by the rule on unlocked PLLs, because
their source resets assert alone only with a lost clock. The new stage on
fa70925 is the synchronizer of sram_reset_n into clk_core. Unreset sinks
between clocks are counted with the others, among them the port
configuration taken by clk_tx.

## Not checked

The order in time of the MAC stop and its reset, on which both waivers rest,
is not seen by the check. Sinks without a reset and memory inputs are only
counted, among them the length queue and the receive buffer write ports of
each MAC. Between clocks, synchronizer stages are not followed, so a Gray bus moved by
several bits at once by its source reset is not seen.
