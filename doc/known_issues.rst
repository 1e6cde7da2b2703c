=============================
Hythe Prototype: Known Issues
=============================

1 Open Items
============

Every missed target, failing test, unchecked item and known weakness at this
commit is listed in the table below with its reason. An item leaves the list
only when the run or test that settles it has been done. Figures name the
run record that holds them.

====  ============================================  ==========  ============================================================================
ID    Item                                          Kind        Reason and best figure
====  ============================================  ==========  ============================================================================
K1    Out-of-context margin of the port transmit    target      The port alone reaches 147 to 157 MHz on clk_tx against the 167 MHz margin
      clock                                                     target (runs/ooc-port.md). The DP16KD read of the transmit buffer has no
                                                                output register, and Yosys does not map a register behind it into the block.
                                                                In the full design clk_tx is met on every seed (runs/pnr.md). The fix is an
                                                                output-register option of the memory wrapper that instantiates DP16KD with
                                                                its output register.
K2    Thin out-of-context margin of clk_sram        weakness    The host alone reaches 134.3 MHz on seed 1 against 133 MHz (runs/ooc-
                                                                host.md), and results moved by several MHz between netlists with small
                                                                changes.
K3    Trace loss count across a reset can be short  weakness    A reset of the core, SRAM or USB domain always writes an OVERFLOW word, but
                                                                its count is taken from the last levels seen across the crossing and was
                                                                short by up to 9 words for core and SRAM resets and 2 for a USB reset in the
                                                                unit testbench (doc/host.rst).
K4    Bridge reset pin needs clk_usb                weakness    RESET_N is registered in its I/O cell on clk_usb, so it cannot go low while
                                                                the bridge clock is stopped and PLL1 is unlocked.
K5    MDIO not simulated                            unchecked   The PHY models do not answer MDIO, so setting RGMII-ID receive mode over
                                                                MDIO_CONTROL is not exercised by any test.
K6    PHY transmit delay assumed off                board       TXC leaves the device 90 degrees after the data, so the PHY must run with
                                                    assumption  its internal receive delay on and its transmit delay off (doc/interface.rst
                                                                section 7.3).
K7    SRAM speed grade                              board       The read capture closes only with an SRAM clock-to-output of 4.08 ns or
                                                    assumption  less, so the part must be a faster grade run at 100 MHz (doc/interface.rst
                                                                section 7.4).
K8    Bridge write rate                             weakness    With three clocks between a decision and its pin, a write burst is cut to
                                                                four words in five clocks (320 MB/s) to keep the four-word promise of TXE_N.
K9    Protocol models are small                     unchecked   The Murphi models use two lanes with one context each, two banks, three
                                                                buckets and a queue of two. They leave out five contexts a lane, the real
                                                                read latency, the walk limit, and more than one uncorrectable read, and they
                                                                do not check arbiter starvation (doc/protocol_models.rst).
K10   Early lock release not seen by the            weakness    With the real write path, a bucket lock released at retirement instead of at
      testbenches                                               write-done is not caught by the engine testbench or the top-level
                                                                scoreboard. Only the pipeline protocol model catches it.
K11   Insertion rate margin                         weakness    The worst mix measured, found values from the oldest quarter of a 93 to 97 %
                                                                full table, carried 0.666 values a clock against 0.59 needed (13 % margin),
                                                                on one seed of one case (runs/rate.md).
K12   Rate run at -200 ppm on both ports            unchecked   Both ports at -200 ppm were not run. The runs at +200/+200 and -200/+200
                                                                passed.
K13   Handshake bound of the held crossing          unchecked   The register response crossing from clk_usb into clk_core has 10.15 ns of
                                                                routed delay on seed 1, over the 10 ns period. It is checked against a bound
                                                                of 20 ns that is derived by hand from the two-flop handshake in
                                                                flow/held_crossings.txt, and a simulation assertion checks that the request
                                                                is held. No tool derives that bound.
K14   Hold checks                                   unchecked   nextpnr prints hold results only for violations, so the figure of zero hold
                                                                violations rests on the absence of such lines.
K15   Drop reasons in the trace                     unchecked   The checker compares ERROR words for dropped frames only as a count per
                                                                port, because the reason of some drops (a UDP length under 32, say) can be
                                                                taken either as filtered or as short.
K16   LUT use against the estimate                  note        Synthesis uses 23,702 LUT4, 2,087 carry cells and 259 LUT-RAM blocks against
                                                                the 51,000 LUTs estimated, and 143 DP16KD against 148. The estimates were
                                                                neither padded nor cut to. The hash banks alone take more than their line
                                                                because every bank has its own SECDED logic.
K17   I/O cell simulation models switch on the      weakness    The behavioural branch of ``hy_io_oddr`` drives its pad through a
      edge                                                      multiplexer on the clock, so a sampler on the switching edge would see the
                                                                other half's old bit. The testbench's ODDRX1F model had the same pattern and
                                                                stored every trace word one word late in the netlist run, and it now drives
                                                                the pad from one register. ``hy_io_oddr`` is left as it is because nothing
                                                                samples on its switching edge in the current design.
K18   Lane and bank counters not built              not built   The chain-length and conflict counters of every lane and bank, readable on
                                                                the register bus and emitted as trace words, are later work and are not in
                                                                this design.
K19   Seed 37 misses clk_tx                         target      Seed 37 of the four release seeds reaches 117.16 MHz on clk_tx against 125
                                                                MHz. The committed seed and seeds 11 and 23 meet every clock on the same
                                                                netlist, with clk_tx at 144.78 to 154.23 MHz, so this is placement spread
                                                                (runs/pnr.md).
K20   clk_usb margin on the committed seed          weakness    Seed 1 meets clk_usb with 0.05 ns of slack (100.50 MHz). The path runs from
                                                                the bank 4 drive-enable register through one LUT to a byte-enable pad across
                                                                the die, and the floorplan does not place that register by its pads
                                                                (runs/pnr.md).
====  ============================================  ==========  ============================================================================
