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
K6    PHY transmit delay assumed off                board       TXC leaves the device 90 degrees after the data, so the PHY must run with
                                                    assumption  its internal receive delay on and its transmit delay off (doc/interface.rst
                                                                section 7.3). The PHY model stores its transmit delay bit without acting on
                                                                it, so a PHY with that delay on would not fail in simulation.
K7    SRAM speed grade                              board       The read capture closes only with an SRAM clock-to-output of 4.08 ns or
                                                    assumption  less, so the part must be a faster grade run at 100 MHz (doc/interface.rst
                                                                section 7.4).
K8    Bridge write rate                             weakness    With three clocks between a decision and its pin, a write burst is cut to
                                                                four words in five clocks (320 MB/s) to keep the four-word promise of TXE_N.
K9    Protocol models are small                     unchecked   The Murphi models use two lanes with one context each, two banks, three
                                                                buckets and a queue of two. They leave out five contexts a lane, the real
                                                                read latency, the walk limit, and more than one uncorrectable read, and they
                                                                do not check arbiter starvation (doc/protocol_models.rst).
K13   Bounds of the held crossings                  unchecked   The register request crossing from clk_usb into clk_core ends on the capture
                                                                registers of hy_host_reg_cross and is checked against a bound of 20 ns,
                                                                derived by hand from the two-flop handshake in flow/held_crossings.txt, and
                                                                a simulation assertion checks that the request is held. The DOMAIN_RESET
                                                                routes into the tx and sram reset synchronizers are bounded by 32 ns and 30
                                                                ns, 40 ns less one period of the synchronizer's clock, from the two core
                                                                clocks for which each bit keeps its level, which an assertion in hy_host_csr
                                                                checks. tools/timing_report.py checks every bound against the hold time less
                                                                one period of the sink clock and fails a held line that matches no net, but
                                                                the hold times of 40 ns are typed by hand, and the delay checked is that of
                                                                the last net into the reset pins, without the LUT and the net before it. The
                                                                report skipped the DOMAIN_RESET.sram net, which nextpnr gives no source
                                                                clock, in the first release run of release 1.3.1 (runs/release-1.3.1.md),
                                                                and the reports of earlier releases were not read again for it. A held line
                                                                names its net as the routed report does, and that name follows the logic in
                                                                front of the net: the request register added to the DOMAIN_RESET.sram route
                                                                in release 1.3.2 renamed it, and the first release run of that release
                                                                failed on the unmatched line until the list was changed
                                                                (runs/release-1.3.2.md).
K14   Hold checks                                   unchecked   nextpnr prints hold results only for violations, so the figure of zero hold
                                                                violations rests on the absence of such lines.
K15   Drop reasons in the trace                     unchecked   The checker compares ERROR words for dropped frames only as a count per
                                                                port, because the reason of some drops (a UDP length under 32, say) can be
                                                                taken either as filtered or as short.
K16   LUT use against the estimate                  note        Synthesis of release 1.2.1 uses 37,013 LUT4, 5,844 carry cells and 291 LUT-RAM
                                                                blocks, and 144 DP16KD against the 148 estimated (runs/release-1.2.1.md). The
                                                                units of the first plan take 23,499 LUT4 and 2,000 carry cells against the
                                                                51,000 LUTs estimated. The counter block takes about 20,600 LUTs and 16,100
                                                                flip-flops against the 14,000 and 14,000 of its plan, because every carry
                                                                bit counts as a LUT and both multiplexers read every counter with its flag
                                                                (doc/specification.rst section 11.5). The estimates were neither padded nor
                                                                cut to. The hash banks alone take more than their line because every bank
                                                                has its own SECDED logic.
K21   Translation lane load margin                  weakness    Each translation lane carries 58.83 to 58.86 % of the core clocks over every
                                                                data phase at line rate, against the 60 % of the requirements, at all four
                                                                clock-offset corners and with snapshots on (runs/release-1.1.md). Every page takes 362 busy clocks
                                                                a lane, so the 1.1-point margin is set by the page format, and any added
                                                                clock a page or a stall of the data feed would use it up.
K22   Trace stream positions across resets          weakness    The exact loss count rests on stream positions that survive the reset of
                                                                their own domain. A reset asserted inside the setup window of a clock can
                                                                leave a count off by the words of that clock. The positions clear only when
                                                                the core, SRAM and usb resets overlap while clk_core and clk_usb run, so
                                                                with a clock stopped through a board reset the first count after it can be
                                                                wrong. A position word that waits at a full ring holds capture until the
                                                                host reads, and the words behind it are counted as lost if the merge queue
                                                                overflows. Counts saturate at 0xFFFFFFFF, after which they are no longer
                                                                exact (doc/interface.rst section 5.3).
K23   No timestamp at cycle 0 after a board reset   note        The stream position of the trace merge leaves reset two core clocks after
                                                                the first of the core, sram and usb domains, and the merge waits for it.
                                                                After a board reset the merge therefore leaves reset one core clock after
                                                                CYCLE_COUNT starts, and the TIMESTAMP of cycle 0 is not produced, unless the
                                                                usb domain left reset at least a core clock before the core domain, which
                                                                depends on the PLL locks and the phase of the bridge clock. The trace then
                                                                begins with the position word and the snapshot of cycle 0. In case bad_page
                                                                the testbench counts no TIMESTAMP produced. After a core reset in which the
                                                                usb domain stays out of reset, as in case top_reset_core, the TIMESTAMP of
                                                                cycle 0 is produced behind the position word.
K24   Command in the first core clock               note        A register command that reaches the core in the first clock after a core
                                                                reset is refused with status 1, because the request link leaves reset two
                                                                clocks after both domains (doc/interface.rst section 9.1). A host must retry
                                                                on status 1.
K25   RTL faults of the PHY case checks by hand     weakness    Every check of the PHY model and the PAUSE and MDIO cases fails on a planted
                                                                host fault in make tb-faults, which runs in CI. The read-backs of
                                                                MDIO_CONTROL and PAUSE_QUANTA and the MDIO_CONTROL value at start fail there
                                                                on host writes that the check does not expect. Against faults in hy_host_csr
                                                                they were run once by hand, because a top-level model with a planted RTL
                                                                fault takes 6.5 to 9 minutes to build (doc/verification.rst section 8.4).
K26   Release summary inputs                        weakness    tools/release_summary.py reads the seed reports through functions of
                                                                tools/timing_report.py and the rate results through the tb-rate summary line
                                                                and each case's summary.json, so a change of either format breaks it (the CI
                                                                fixtures would fail). Tool versions are read at the start of a release only.
K27   PHY model wiring                              note        MDC and MDIO reach the PHY models through hierarchical assignments in
                                                                tb/top/tb_dut.svh rather than through ports of the model instances.
                                                                Verilator and Icarus both accept them.
K28   Counter checks in the four-state and netlist  unchecked   The Icarus and netlist builds have no design internals, so they keep no own
      runs                                                      counts and write no counters.json. tools/check_run.py notes this and skips
                                                                the counter checks there, as it does for the trace loss count. The snapshot
                                                                words of those runs are still decoded with the rest of the trace.
K36   Virtual board speed                           weakness    The virtual board runs the unoptimized model of the short cases at about 900
                                                                core clocks a second, so a register command takes about 20 ms, a bring-up
                                                                about 30 s, and a row group of values in one bucket minutes. It shows
                                                                function only. Line rate, PAUSE on a real NIC and the trace drain at speed
                                                                are not seen on it.
K41   Snapshot send at line-rate dictionaries       note        In top_mask_change, with dictionaries on both ports at line rate and a
                                                                TIMESTAMP every 256 clocks, the slowest snapshot ended 1,095 clocks after
                                                                its copy, with 1,025 clocks from its first to its last word, against about
                                                                750 derived in doc/specification.rst section 11.4. The take rule held in
                                                                every clock (doc/verification.rst section 5.4). The case does not bound its
                                                                send times. In the nine rate runs of release 1.2 the slowest send took 735
                                                                clocks, in rate_oldest (runs/release-1.2.md).
K44   Snapshot word ahead of an event word          note        While the trace FIFO is full, or a position word is due after a reset, a
                                                                snapshot word taken into an empty merge queue is sent first, and an event
                                                                word of the next clock leaves one clock later than without the snapshot
                                                                (doc/interface.rst section 5.4). The merge also writes the trace FIFO only
                                                                while its level of the clock before left room for two words, so one of the
                                                                1,024 words of the FIFO is never used (doc/host.rst).
K45   Counter checks built into test-counters       note        make test-counters builds the four top-level counter checks from
                                                                tb/top/tb_counter_model.svh with stubs for the design signals that they
                                                                read. A design signal renamed in that file must be renamed in the stubs too,
                                                                or the test-counters build fails.
K46   Host software on a real board                 unchecked   The hythe command has run against the fake board of its unit tests, the
                                                                virtual board and the line-rate emulator, all on the loopback interface.
                                                                Line-rate sending to a real NIC, its PAUSE handling and interrupt
                                                                coalescing, the static neighbour entries and a real bridge driver have not
                                                                been run (doc/user_guide.rst section 10), so the window and deadline derived
                                                                from the emulator's round trip are not confirmed on a board. Parquet files
                                                                compressed with the older LZ4 framing were not tried. The MDIO bit timing of
                                                                bringup rests on three MDIO_CONTROL reads after each write, which the PHY
                                                                models' timing checks accept.
K49   Reach of the host trace tests                 weakness    The OVERFLOW check after a core reset in a snapshot send shows that a loss
                                                                was marked, not its count, which only the readout checks
                                                                (doc/verification.rst section 5.5). The checks that a core reset with a
                                                                source masked gives an OVERFLOW word run while the overload load is set, so
                                                                the overload alone produces that word. Under +check_fault=quiet the
                                                                TIMESTAMP words keep running, so some checks that a test reached its case
                                                                still pass there. The sparse fault left no TIMESTAMP on either side of the
                                                                send, so a send with one side missing was not produced. The testbench itself
                                                                is built without lint warnings, and the simulator exits with status 0 on a
                                                                failed test, so make test-host judges the run by its TEST PASSED line.
K50   Frame checks the virtual board lacks          note        The virtual board does not check the UDP checksum, the source MAC, IP or
                                                                port, and drops a broadcast destination MAC. An IPv4 total length below the
                                                                header length plus eight counts as an ipv4_header drop, which no test sends
                                                                because doc/verification.rst section 2.4 does not say which check it fails.
                                                                The design sends a zero UDP checksum and its own source, so none of these is
                                                                met by its frames. The length and FCS drop paths are reached only from make
                                                                test-virtual-frames, because the PHY model stops such a frame first.
K54   Host at line rate on the emulator             target      make host-rate of the release (runs/host-rate.md section 1) kept 0.9971 and
                                                                0.9970 wire busy on the two-second column and 0.9948 on a tenth of it, but
                                                                0.6173 and 0.6081 on the dictionary-only stream, against 0.99, and the pump
                                                                and the emulator took 5.40 to 5.59 cores against four. The run after the
                                                                memory fixes (section 2 of that record) gave 0.9949 and 0.9942, 0.6327 and
                                                                0.6257, and 0.9892 and 0.9850 on the short column, with 5.24 to 5.60 cores.
                                                                Three designs of the emulator were tried (runs/emulator-rate.md sections 1,
                                                                3 and 7). Its engine spends 55 to 65 ns a dictionary value on each of its
                                                                two threads against the 34 ns that line rate leaves, and its receive,
                                                                engine and bridge threads poll a core each while a host holds the bridge,
                                                                because a sleeping thread took up to 17 ms to run again on these machines.
                                                                A fourth attempt let the threads nap instead of polling (section 8 of that
                                                                record): every setting missed one bar or both, the best being 3.87 and 3.98
                                                                cores at 0.955 to 0.962 wire busy, because a frame waits in the receive
                                                                buffer of 67 us until the engine has dispatched it.
                                                                The short column's miss in one run of two was not traced to a cause. Every
                                                                check passed, no page was lost and the runs' traces held no OVERFLOW word.
K55   Window and round trip on a board              unchecked   The default window of 128 pages and the deadline of 0.25 s rest on a round
                                                                trip of 120 us and thread stops of up to 4.1 ms measured on the loopback
                                                                interface against the emulator, whose device latency of 10 us and bridge
                                                                round trip of 125 us at 80 million words a second are assumed
                                                                (doc/specification.rst sections 12.2 and 12.3). The wire busy figures of
                                                                make host-rate show the host against the emulator on a machine shared with
                                                                other jobs, not against the device, a NIC or a bridge driver (K46).
K56   What the line-rate emulator leaves out        note        The emulator models no ECC error, WALK_LIMIT, port address or framing check,
                                                                receive clock loss, domain reset other than the bridge's, PAUSE frame, walk
                                                                context, retirement queue or 16-word inbound bridge queue. It sends every
                                                                snapshot whole and does not model the idle-clock rule of TIMESTAMP words or
                                                                the snapshot word that takes a TIMESTAMP's place, and its TIMESTAMP values
                                                                fall on every multiple of the period, where the device's values under load
                                                                carry the clock that loaded them, so timestamp periods below 2 are not
                                                                faithful. Its lane counters, CONFLICTS, READS_SERVED and LOCK_WAITS follow
                                                                its own rules (doc/user_guide.rst section 9), and its replies leave after a
                                                                fixed latency without waiting for their walks, so on a column of one bucket
                                                                its dispatch can run far behind its replies. A walk longer than about 5,400
                                                                reads can alias in its conflict booking table. Its threads poll a whole core
                                                                each while a host holds the bridge. It counts a short page or a wrong magic
                                                                in FRAMES_COMMITTED and PAGES_BAD, where the device counts it in
                                                                FRAMES_FILTERED, its FIFO_PEAK transmit field reads 0 where the device reads
                                                                4 or more, and its answer to a write to a read-only register was not
                                                                compared with the device's. It answers VERSION as release 1.3 (0x00010300).
K57   A lost reply of a dispatched page             weakness    A dictionary page whose request was dispatched but whose reply was lost
                                                                looks to the pump like a lost request. Its dispatch number is then missing
                                                                from the reply log, and the replay places the page at that number, trying
                                                                port 0 first when both ports have such a page. A wrong choice fails the
                                                                replies check and never passes silently. The data replies of its row group
                                                                then fail the pump's check. No run met this case, because the emulator drops
                                                                requests, not replies.
K58   Memory of the report and trace capture        weakness    The report holds every snapshot interval, so its memory grows with their
                                                                number (145 Mbyte and 1,291 s for the 900 intervals of a two-second
                                                                dictionary-only run, measured on a folder that the model wrote). hythe trace
                                                                capture keeps its readout in memory, and a column file, being one JSON
                                                                document, is parsed whole. hythe pages peaked at 239 Mbyte on the two-second
                                                                column against 213 Mbyte on a tenth of it, which is bounded by the row group
                                                                of one million rows, not by the run.
K59   Reach of the TIMESTAMP tests                  weakness    Case top_trace_overflow does not fill the merge queue, because TIMESTAMP
                                                                words enter it only in idle clocks, so its OVERFLOW word comes from the SRAM
                                                                reset alone and no top-level case reaches a full merge queue on the RTL of
                                                                this release. The unit tests still do. The drain bound of 119 words and the
                                                                snapshot send time of 746 clocks at line rate are derived
                                                                (doc/specification.rst section 11.4), and the unit tests reached 94 words at
                                                                most. The monitors read internal merge signals (row pointers and unsent head
                                                                slots), and the cap tests wait for the parser's plan state by its number.
K60   Blind spots of the table check                note        tools/doc_check.py cannot see a wrapped first cell after a line that ends in
                                                                a full stop, or one whose continuation begins in upper case. A scan of the
                                                                documents found only whole rows left, but other wraps of that kind may
                                                                remain.
K61   Details of the pump                           note        When the trace is empty the pump holds one TRACE_READ back for 0.2 ms
                                                                instead of keeping all 16 in flight. A TRACE_READ lost without a cut
                                                                response is noticed only when the queue empties at the end of the run. Its
                                                                time limit of one hour is fixed in hythe run. pip install with --no-index
                                                                fails for want of setuptools in pip's isolated build environment, as it did
                                                                before the pump. A port that answers nothing takes the number of its pages
                                                                divided by the window, times the deadline, to settle.
K62   Window of the virtual board                   note        The virtual board keeps the system's default socket buffer of 212,992 bytes,
                                                                about 52 full datagrams, so its make targets run hythe at a window of 32 and
                                                                a window above 52 loses requests on it. The default window of 128 needs
                                                                net.core.rmem_max of at least 524,288 bytes on the host
                                                                (doc/specification.rst section 12.2).
K63   Expected failures of the pump and emulator    failing     Nine test cases of make test-pump and make test-emulator stay in as expected
      tests                                         test        failures (doc/verification.rst section 11). Of the emulator: its request
                                                                sockets get 4 Mbyte, where the test expects 212,992 bytes, the figure before
                                                                the window was derived again (doc/specification.rst section 12.2); some
                                                                replies come sooner than a latency of 2 ms; 64 commands at once take 4 to 30
                                                                ms and the round trip of one command is several times the 125 us that the
                                                                emulator assumes, on a loaded machine; its ingress falls behind the wire
                                                                rule, on one port and on two, when its engine thread lags. Of the pump: its
                                                                VERSION read of a resynchronization is counted among the TRACE_READ
                                                                commands; it refills its TRACE_READ queue about 0.6 ms after each response,
                                                                so fewer than 14 of 16 are in flight on average; and it discards the whole
                                                                response before a TRACE_READ that is never answered.
K64   End of a run at a short snapshot period       weakness    hythe run --snapshot-period 13 on the emulator never ends. The final trace
                                                                drain waits for a TRACE_READ that returns no group, and snapshots of 297
                                                                words every 2^13 clocks (164 us) arrive faster than a drain that reads one
                                                                response at a time can empty the ring. The runs of this project use the
                                                                default period of 2^16 clocks. Found by the pump and emulator tests, not by
                                                                a test of its own.
K66   PAUSE refresh at small PAUSE_QUANTA           weakness    A PAUSE refresh that falls due right after a PAUSE frame gives way to one
                                                                waiting reply (doc/port.rst section 4.2), so replies leave at every
                                                                PAUSE_QUANTA. At quanta 1 and 2 the refresh falls due within the PAUSE frame
                                                                itself, so PAUSE frames alternate with replies while replies wait, which
                                                                cuts the reply rate, and with no reply waiting they follow each other every
                                                                696 ns while the request stays up. Below quanta 48 a reply of 1,530 byte
                                                                times between two refreshes outlasts the pause time of 64 byte times a
                                                                quantum, so the link partner can resume before the next refresh, as in
                                                                release 1.3 whenever a reply was already on the wire. Case top_pause_short
                                                                uses a chain of 60 values, not 150, so that the ports stop within 0.5 ms,
                                                                and its check allows at most two PAUSE frames in a row while a reply waits,
                                                                which is exactly what the RTL reaches. The port testbench allows 5 to 6
                                                                clk_tx clocks for the start decision. Quanta above 24 with replies waiting
                                                                are covered only by top_pause (0x0080).
K67   TIMESTAMP words under load                    weakness    A TIMESTAMP word enters the merge queue only in an idle clock
                                                                (doc/interface.rst section 5.4), so it never delays or drops an event word.
                                                                While the merge has no idle clock, under a load of one word a clock or with
                                                                the trace FIFO full, no TIMESTAMP word is written, and the periods that fall
                                                                due meanwhile give no word of their own. A TIMESTAMP held through a busy
                                                                spell carries the cycle count of the clock that loaded it, so its value need
                                                                not be a multiple of 2^p. Cases top_stamp_period_0_1 and
                                                                top_stamp_period_2_4 cover periods 0, 1, 2 and 4 at line rate. The loss of
                                                                release 1.3 at period 4 depended on the seed (three of six seeds lost no
                                                                word), and periods 3, 5 and 6 are covered only by the line-rate test of make
                                                                test-host. +mask_fault=backlog now fails on any TIMESTAMP that falls due
                                                                while one is pending, which happens at period 0 even in an idle trace.
K68   Trace order of swaps and port resets          weakness    The ROW_GROUP word of a swap and the port reset ERROR word stay ahead of the
                                                                DISPATCH word of a later grant because a grant waits while a page unit holds
                                                                a ROW_GROUP word and in the clock in which a port reset request rises
                                                                (doc/sequencer.rst section 3.9). This holds only while a DISPATCH word
                                                                trails its grant by one clock, a ROW_GROUP word its swap by two and a port
                                                                reset word its request by one, with no register added before the trace
                                                                merge. make test-port checks the port's delay, and any other change would be
                                                                caught only by the order cases of make tb-short. A grant can wait up to two
                                                                clocks after a swap, and a ROW_GROUP word can delay the other port's
                                                                DATA_PAGE or drop word, and so the start of its next page, by one clock.
                                                                ROW_GROUPS_FAILED counts a record failed by a column reset when dispatch
                                                                reopens, so a register read during the clear shows the count from before.
                                                                The unit testbench, like the replay, accepts PORT_RESET on a fragment whose
                                                                values were still retiring when a port reset came. ROW_GROUPS_FAILED is not
                                                                compared with the model by tools/check_run.py, and only top_port_reset_clear
                                                                checks it. top_swap_order moves frames in 8 ns byte steps at two phases 4 ns
                                                                apart and never makes the other port's page word hold the ROW_GROUP word at
                                                                the merge, which only the unit testbench covers. Both order sweeps stop the
                                                                receive clock drift.
K69   Reach of the reset-domain mends               weakness    The receive MAC stops at a clk_rx edge before its reset asserts, but when
                                                                the watchdog declares the receive clock lost the MAC reset still asserts at
                                                                once, so a clock that returns at that instant could commit a frame in part.
                                                                The core side of the transmit buffer trusts the synchronized line reset
                                                                again three core clocks after DOMAIN_RESET.tx falls, which assumes that the
                                                                line reset asserts within about 60 ns, and only the 32 ns route into tx_sync
                                                                is bounded. The register crossing assumes that a core reset stays low for at
                                                                least one clk_core period. A response register cleared by a core reset in
                                                                the clock in which the usb end captures it is still possible, and a request
                                                                in flight at a reset of the usb domain alone is still performed by the core
                                                                with its answer lost. A side reset of an asynchronous FIFO a few clocks
                                                                after an earlier reset handshake ends can drop its request on the earlier
                                                                acknowledge, a case that was not analysed. The TRACE_DROPPED copy takes its
                                                                held bus without regard to a reset of the usb domain, which asserts without
                                                                the core only when the bridge clock is lost, so a copy in flight then can
                                                                read a partly cleared count. A stop that comes before the release has been
                                                                seen back in clk_core, within about 100 ns of it, stops the MAC at once,
                                                                which is safe only because no frame can commit in the first 576 ns after the
                                                                MAC leaves reset. The stop gate is shown in zero-delay simulation only. The
                                                                reset handshake and the new register crossing were not given a design review
                                                                of their own.
K70   Reach of the reset crossing check             weakness    make reset-crossings follows paths structurally through gates, so logic that
                                                                masks a path is still reported, and it cannot see the order in which resets
                                                                assert. Both waivers of each port rest on that order: the buffer side is
                                                                cleared only once the MAC is in reset, and the MAC outputs are gated by
                                                                rx_run before the MAC reset asserts, and no simulation assertion checks the
                                                                first. States in which the PLL of the shared clock is unlocked are left out.
                                                                A clock through logic other than a buffer counts as a clock of its own.
                                                                Sinks without a reset and memory inputs, the receive length queue and buffer
                                                                write ports among them, are counted but not failed. The check stops above 22
                                                                reset sources, on a latch, and on a DDR cell or memory with an asynchronous
                                                                reset. Report names come from a naming rule and sometimes show a port alias,
                                                                and Yosys merges the identical tx_core_reset chains of both ports, so such a
                                                                group is named after port 0. Between clocks it follows only sinks that take
                                                                more than one bit of another clock, or one through an enable. A synchronizer
                                                                stage is not followed, so a Gray count that its source reset moves by
                                                                several bits at once is not seen by it. States in which the PLL of either
                                                                clock is unlocked are left out, which leaves the TRACE_DROPPED copy and the
                                                                register response out (K69). The order on which the waiver of the SRAM count
                                                                copy rests is checked by simulation assertions, not by the check.
====  ============================================  ==========  ============================================================================


2 Closed at Release 1.3
=======================

The items below were open at release 1.2.1, or were found during the work on
release 1.3, and were settled by the test or run that is named beside each.

====  ============================================  ==========  ============================================================================
ID    Item                                          Kind        Settled by
====  ============================================  ==========  ============================================================================
K39   Backlog at a TIMESTAMP every clock            weakness    The merge lets a TIMESTAMP word into its queue only in an idle clock, as the
                                                                only word of its row (doc/interface.rst section 5.4), so the queue drains
                                                                once traffic stops at every period. Case top_snapshot_backlog, twelve data
                                                                pages a port at period 0, sends its idle snapshots in 297 consecutive clocks
                                                                with no other word inside, and the queue drains within the 119 words derived
                                                                in doc/specification.rst section 11.4. The unit testbench checks the drain
                                                                at periods 0, 1 and 2 (94 words each), and its line-rate test loses and
                                                                moves no event word at periods 0 to 6. At release 1.3 both checks failed on
                                                                the merge of release 1.2.1, which reproduced the 889-clock send of this item
                                                                (doc/verification.rst section 5.5).
K51   Reach of the mask scenario checks             weakness    The switch +mask_fault=stamp holds the design's take of a TIMESTAMP off, an
                                                                RTL fault of the take rule, and the count of replaced TIMESTAMP words then
                                                                fails with 0 against 444 to 447 at both periods (doc/verification.rst
                                                                section 5.6). The other reach limits of this item, the write-clock check
                                                                needing one write in an INSERT clock and the masked TIMESTAMP check
                                                                depending on the timer, remain as described in the verification plan.
K52   Simple tables with a wrapped first column     note        The first column of every table that wrapped it is kept on one line, and
                                                                tools/doc_check.py fails on a line holding only first-column text, on a line
                                                                after a first cell that ends in a comma or hyphen, and on a lower-case
                                                                continuation of a sentence in the last column. Its self-test refuses three
                                                                bad inputs of that kind. The rule cannot see a wrapped first cell after a
                                                                line that ends in a full stop or one that continues in upper case (K60).
K53   TRACE_READ group limit                        unchecked   The parser gives at most 64 groups whatever a command asks. A TRACE_READ of
                                                                100 groups with 517 words visible returns exactly 64 in make test-host and
                                                                in case top_trace_read_cap of make tb-short, and both return 65 on the
                                                                parser of release 1.2.1.
K65   Reply order of the test board                 weakness    The Python test board of make test-software sent each held-back reply from a
                                                                timer thread of its own, so on a loaded machine two replies of one port
                                                                could leave out of request order; the pump then declared the earlier page
                                                                lost, as doc/interface.rst section 10.6 asks, and test_window failed once in
                                                                CI. Each port now sends its replies from one queue in request order. With
                                                                fourteen busy loops beside it, test_window failed 1 of 6 runs on the old
                                                                board and passed 20 of 20 on the new one.
====  ============================================  ==========  ============================================================================


3 Closed after Release 1.2
==========================

The items below were open at release 1.2 and were settled by the test or run
that is named beside each.

====  ============================================  ==========  ============================================================================
ID    Item                                          Kind        Settled by
====  ============================================  ==========  ============================================================================
K1    Out-of-context margin of the port clocks      target      The transmit states end on flags set a clock ahead, the PAUSE timer steps on
                                                                a registered zero flag, the receive pack lanes step by a one-hot select, the
                                                                peak fill is tracked by an equality compare, and the Gray crossings decode
                                                                through four-bit group parities, with the decoded read pointer registered.
                                                                The port of release 1.3.1 alone reaches 169.58 to 176.58 MHz on clk_tx,
                                                                186.46 to 191.94 MHz on clk_rx and 131.11 to 138.37 MHz on clk_core over
                                                                seeds 1 to 3, against 167 and 67 MHz (runs/ooc-port.md, run 20). In release
                                                                1.2.1 every port clock is 11.3 % or more above 125 MHz on all four seeds
                                                                (runs/release-1.2.1.md).
K38   Virtual board NIC checks not seen to fail     unchecked   make test-virtual-frames, in CI, links the board's socket code into a C
                                                                harness without Verilator and sends five good frames, each delivered with
                                                                its payload, and sixteen frames bad in one field each: length (63 and 1,519
                                                                bytes), FCS, destination MAC, type, the IPv4 version, header length, total
                                                                length, fragment offset, MF bit, protocol and checksum, the destination IP
                                                                and three UDP faults, each dropped by its own check with nothing delivered.
                                                                A 1,473-byte datagram is dropped and a 1,472-byte one framed. A run with one
                                                                expectation wrong must fail (doc/verification.rst section 2.5).
K40   Mask scenario checks not seen to fail         unchecked   Each of the three checks failed once on the committed RTL and cases under
                                                                the testbench plusarg +mask_fault, and the same cases pass without it:
                                                                segment (each mask written once its segment's traffic has ended) in
                                                                top_mask_each and top_mask_order, change (the INSERT mask writes of
                                                                top_mask_change made after all traffic) and period (the idle TIMESTAMP
                                                                periods of top_snapshot_timestamp one higher). The fault runs were run by
                                                                hand (doc/verification.rst section 5.6). K51 lists what these checks do not
                                                                show.
K42   Thin clk_tx margin on seed 11                 weakness    The transmit frame sequencer of K1 was shortened. Seed 11 reaches 180.25 MHz
                                                                on clk_tx in release 1.2.1, 44 % above its target (runs/release-1.2.1.md).
K43   Host trace tests not seen to fail             unchecked   +check_fault=sparse of make test-host, which moves the idle send to a
                                                                TIMESTAMP period of 2^9, fails the check for a TIMESTAMP on both sides of an
                                                                idle send. +check_fault=reset_idle, the core reset of the send test with no
                                                                send in progress, fails the check for an OVERFLOW word after a reset in a
                                                                send, which also failed on a scratch copy of the merge that sent no SYNC
                                                                word after a core reset (doc/verification.rst section 5.5). The fault runs
                                                                were run by hand and are not part of CI. K49 lists what these checks do not
                                                                show.
K47   CI time                                       weakness    The top-level testbench is built as eight Verilator models, one for each
                                                                scenario group and one without directed scenarios, side by side, and the
                                                                MDIO frames run in one process of their own instead of being inlined at
                                                                every call (doc/verification.rst sections 1 and 7.2). The largest model
                                                                builds in about 2 minutes, where the single model took about 12. .ci/run on
                                                                a clean clone took 12.6 minutes (754 s) on an otherwise idle machine (commit
                                                                7f9ad55), against 16.8 at release 1.2, and 13.9 minutes (831 s) with the
                                                                routing runs of a release beside it (commit af4e4ac), against 20.9 for
                                                                release 1.2 beside its release run.
K48   Out-of-context margin of the host             target      The trace and readout FIFOs read their block RAM through the DP16KD output
                                                                register into four read-ahead slots, the FIFO full flag is registered, and
                                                                the bridge, parser and SRAM controller flags start from registers. The host
                                                                alone meets 133, 133 and 67 MHz on seeds 1 to 3 with clk_sram at 142.78 to
                                                                151.49 MHz, clk_usb at 154.99 to 167.73 MHz and clk_core at 76.37 to 83.10
                                                                MHz (runs/ooc-host.md, run 6). In release 1.2.1 clk_sram and clk_usb keep 20
                                                                % and 12 % or more on every seed (runs/release-1.2.1.md). With the RTL of
                                                                release 1.3 the host alone reaches 162.18 to 165.65 MHz on clk_sram, 142.98
                                                                to 153.56 MHz on clk_usb and 80.93 to 82.93 MHz on clk_core (runs/ooc-host.md,
                                                                section Registered stored-word flag and group word handshake).
====  ============================================  ==========  ============================================================================

4 Closed at Release 1.2
=======================

The items below were open at release 1.1 or were found during the work on
release 1.2, and were settled by the run or test that is named beside each.

====  ============================================  ==========  ============================================================================
ID    Item                                          Kind        Settled by
====  ============================================  ==========  ============================================================================
K30   Counter checks not seen to fail               unchecked   make test-counters feeds each of the four top-level counter checks one bad
                                                                input and requires its failure: a walk result two clocks after its walk end,
                                                                CYCLE_COUNT stepping by two, a counter read answered after nine clocks and a
                                                                snapshot word taken while none is offered. The unit testbench now checks the
                                                                skipped count exactly, fixed at the copy (doc/verification.rst section 9.3).
                                                                Both run in CI.
K31   Seed 23 misses rgmii0_rxc                     target      Regions for each port's buffer RAMs by its pins. Seed 23 reaches 142.39 MHz
                                                                on rgmii0_rxc in release 1.2 (runs/release-1.2.md, runs/closure-1.2.md).
K32   Thin clk_usb margin on seed 11                weakness    Regions for the command parser and the readout FIFO by the bridge pins. Seed
                                                                11 reaches 119.01 MHz on clk_usb in release 1.2, 19 % above its target
                                                                (runs/release-1.2.md).
K33   Snapshot send without idle slots              weakness    A waiting snapshot word is taken in every idle clock of the merge, in place
                                                                of the TIMESTAMP word if one is in the input stage (design review H4). make
                                                                test-host sends every snapshot in 297 consecutive clocks at timestamp
                                                                periods 0, 1, 2 and 5, and case top_snapshot_timestamp of make tb-short does
                                                                so at periods 0 and 1 (doc/verification.rst sections 5.5 and 5.6).
K34   Tap sum stage warnings                        note        The tap sums are computed in a combinational block ahead of the reset
                                                                register. The synthesis of release 1.2 reports no warning from read_slang,
                                                                and make test-counters and make tb-short pass.
K35   WALK_STEPS on the clk_core critical path      note        WALK_STEPS is counted from a registered copy of the lane grants. In release
                                                                1.2 the adder is on no seed's worst clk_core path, and every clock keeps its
                                                                margin on the committed seed (runs/release-1.2.md, runs/closure-1.2.md).
K37   Insertion order check of hythe                failing     hythe compares the DISPATCH and INSERT words as two lists, as
                                                    test        tools/check_run.py does, because the next DISPATCH word may fall between the
                                                                INSERT words of the one before. make virtual-ci passes in CI, and make
                                                                virtual-run passed both runs of the release column (runs/release-1.2.md).
====  ============================================  ==========  ============================================================================

5 Closed at Release 1.1
=======================

The items below were open at release 1.0 and were settled by the run or test
that is named beside each.

====  ============================================  ==========  ============================================================================
ID    Item                                          Kind        Settled by
====  ============================================  ==========  ============================================================================
K10   Lock rule checked in one testbench            weakness    The top-level bank scoreboard fails a walk that starts while its bucket is
                                                                locked and a head read without the bucket's lock, and directed fault D002,
                                                                the fault of D001 run against it by make tb-lock, is caught in CI.
K11   Insertion rate margin                         weakness    The worst mix is case rate_oldest of make tb-rate and ran in make release.
                                                                It carried 0.682 values a flowing clock in its last phase against 0.59
                                                                (16 % margin), with every translation lane at 58.86 % over its data phases
                                                                (runs/release-1.1.md).
K18   Lane and bank counters not built              not built   The counters are built, readable on the register bus and sent as trace
                                                                snapshots (doc/interface.rst sections 4.4 and 5.4). make test-counters, the
                                                                counter cases of make tb-short and the rate runs check them, and the image
                                                                meets every clock on the committed seed (runs/release-1.1.md).
K29   Unknown trace state in the four-state run     failing     Since the SNAPSHOT word waits for the first counter word, snapshot_valid no
                                                    test        longer feeds back through header_pending, and make tb-icarus passes on
                                                                short_frames with no unknown control output (runs/release-1.1.md). The
                                                                unknown arriving bit that the probe found was not traced further.
====  ============================================  ==========  ============================================================================

6 Closed at Release 1.0
=======================

The items below were open before release 1.0 and were settled by the run or
test that is named beside each.

====  ============================================  ==========  ============================================================================
ID    Item                                          Kind        Settled by
====  ============================================  ==========  ============================================================================
K2    Thin out-of-context margin of clk_sram        weakness    The trace FIFO ready is registered in a two-entry stage, and the host alone
                                                                reaches 139.6, 152.0 and 147.5 MHz on clk_sram on seeds 1 to 3 against 133
                                                                MHz (runs/ooc-host.md).
K3    Trace loss count across a reset can be short  weakness    Exact count from stream positions. make test-host compares its own count of
                                                                lost words with the OVERFLOW sum, and every top-level case compares the
                                                                testbench's count of lost words with the OVERFLOW sum and TRACE_DROPPED
                                                                (top_reset_core, top_reset_sram, top_reset_usb, top_first_sram,
                                                                top_trace_overflow among them).
K4    Bridge reset pin needs clk_usb                weakness    RESET_N has an asynchronous clear, and the PLL1 model drops lock without its
                                                                input. Case top_bridge_clock_stop passes.
K5    MDIO not simulated                            unchecked   The PHY model answers clause 22 frames, and case top_mdio checks the frames
                                                                bit by bit and runs the RGMII-ID setup.
K12   Rate run at -200 ppm on both ports            unchecked   make tb-rate runs the ordinary-overlap column at all four clock-offset
                                                                corners (runs/release-1.0.md).
K17   I/O cell simulation models switch on the      weakness    The behavioural branch of hy_io_oddr drives its pad from one register on
      edge                                                      each edge. make tb-short, tb-icarus and tb-gate pass (runs/release-1.0.md).
K19   Seed 37 misses clk_tx                         target      The DP16KD output register on the transmit buffer read. All four seeds meet
                                                                clk_tx at 145.73 to 155.06 MHz (runs/release-1.0.md).
K20   clk_usb margin on the committed seed          weakness    Instantiated tristate registers for each bridge bank, and a floorplan region
                                                                for the bank 4 stage. clk_usb reaches 117.05 MHz on the committed seed and
                                                                119.50 to 122.77 MHz on the others (runs/release-1.0.md).
====  ============================================  ==========  ============================================================================
