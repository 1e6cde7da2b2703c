==============================================
Hythe Prototype: Top-Level Verification Plan
==============================================

1 Testbench
===========

The top-level testbench ``tb_top`` places ``hythe_top`` on a model of its
board. Two RGMII PHY models drive the receive pins and decode the transmit
pins, an SRAM model answers the trace SRAM pins, and a bridge model with a
host command driver answers the USB FIFO pins. A 25 MHz oscillator and the
board reset pin complete the board. The testbench is written in
SystemVerilog and runs in Verilator with timing support. A reduced build runs
in Icarus for four-state checks on the RTL as Yosys elaborates it, because
Icarus cannot read the RTL itself. The same testbench drives the netlist from
synthesis.

A run takes one case folder of ``tests/cases`` (``port0.frames``,
``port1.frames`` and ``meta.json``). After reset the host reads ID and polls
STATUS until both receive clocks are alive and both ports are out of reset.
Each port then sends its items with the stated gaps while the host reads the
trace in the background and the bridge stalls at random. When every expected
reply has arrived, the host waits for STATUS to show the engine idle, reads
the 148 lane and bank counters, requests one last snapshot with
COUNTER_CONTROL bit 1 and waits until it is sent. It then reads the other
counters, disables the trace, reads the trace out until the ring is empty
and writes the dump folder. The model comparison is then made by
``tools/check_run.py``.

The directed scenarios are divided into seven groups, and each group is
built into a Verilator model of its own. A case without a directed scenario
runs on the model without scenarios, and a directed case runs on the model of
its group, which ``tb/gen_directed.py`` writes into its ``meta.json`` as
``scenario_group``. The groups are given below.

========  =====================  ==========================================  =====
Group     Define                 Scenarios                                   Cases
========  =====================  ==========================================  =====
none      (none)                 none                                        14
base      TB_SCENARIOS_BASE      domain resets, receive clock stop,          10
                                 power-on without RXC, trace overflow
regs      TB_SCENARIOS_REGS      ECC injection, first access after a         6
                                 domain reset, bridge clock stop
phy       TB_SCENARIOS_PHY       PAUSE, MDIO                                 2
counters  TB_SCENARIOS_COUNTERS  counter clear and snapshot, first counter   4
                                 access, chain damage
mask      TB_SCENARIOS_MASK      source masks, snapshot sends, error-only    6
                                 trace
periods   TB_SCENARIOS_PERIODS   PAUSE refresh at PAUSE_QUANTA 1 and 2,      3
                                 TIMESTAMP periods 0 to 4 at line rate
order     TB_SCENARIOS_ORDER     record swap and port reset against a        3
                                 column reset
========  =====================  ==========================================  =====

The full-length case rate_error_only of ``make tb-rate`` also belongs to the
mask group.

The split keeps the builds short. Verilator inlines a task at each of its
calls, and the scenarios of a model form one coroutine, which g++ compiles as
one source file at ``-O0``. With every group in one model that file was 21 MB
and its build took about 12 minutes. The MDIO frames of the phy group are run
by one process of their own, because the MDIO scenario with ``mdio_frame``
inlined at each call was a 17 MB file by itself.

A model that does not hold the scenario of a run fails it with ``scenario
NAME is not built into this model`` and ends the run at once. This was seen on
a copy of top_pause given the mask group and a copy of top_power_on given the
regs group, which failed after 8 s and 7 s of wall time. ``tools/run_case.py``
fails a case whose group is missing or unknown, or a case without a scenario
that names a group, before anything is built.

The files of the testbench are listed below.

================================  ============================================================
File                              Contents
================================  ============================================================
tb/top/tb_top.sv                  board, host commands, trace readout, run record
tb/top/tb_rgmii_phy.sv            PHY model and host port of one RGMII link
tb/top/tb_sram.sv                 512K x 36 pipelined no-bus-latency SRAM
tb/top/tb_usb_bridge.sv           32-bit synchronous FIFO bridge in 245 mode
tb/top/tb_bank_scoreboard.sv      read-before-write and bucket lock checks on the eight hash banks
tb/top/tb_counter_model.svh       own counts of the lane and bank counters, snapshot prediction,
                                  counter read checks and ``counters.json``
tb/top/tb_gray_check.sv           one-count step check, bound into every Gray crossing
tb/top/tb_binds.sv                bind directives of the design checkers
tb/top/tb_status_pkg.sv           error count shared by the bound checkers
tb/top/tb_scenarios.svh           tasks shared by the scenarios, the domain reset, clock stop and
                                  trace overflow scenarios, and the scenario dispatch
tb/top/tb_scenarios_regs.svh      directed ECC, first-access and bridge clock scenarios
tb/top/tb_scenarios_phy.svh       directed PAUSE and MDIO scenarios
tb/top/tb_scenarios_counters.svh  directed counter scenarios, and the bank entry access that
                                  closes a chain into a loop
tb/top/tb_internals.svh           scoreboard wiring to the bank ports
tb/top/tb_trace_sources.svh       trace source mask, words produced by source, snapshot send
                                  times and ``trace_count.json``
tb/top/tb_scenarios_mask.svh      directed source mask and snapshot send scenarios
tb/top/tb_scenarios_periods.svh   directed PAUSE refresh and TIMESTAMP period scenarios, and the
                                  check of replies held behind PAUSE frames
tb/top/tb_scenarios_order.svh     directed record swap and column reset order scenarios
tb/top/tb_paths.svh               design instance paths that the testbench watches or forces
tb/top/tb_dut.svh                 ``hythe_top`` instance, board nets, MDIO pull-ups and the
                                  management pins of the PHY models
tb/top/tb_gate_cells.sv           models of the ECP5 cells that the Yosys library lacks or leaves
                                  as black boxes
tb/top/tb_virtual_board_pkg.sv    socket calls of the virtual board (section 2.4)
tb/top/tb_virtual_board.svh       virtual board mode of ``tb_top``
tb/top/tb_virtual_phy.svh         UDP socket of a PHY model in that mode
tb/top/tb_virtual_bridge.svh      bridge socket of the bridge model in that mode
tb/top/virtual_board_dpi.c        sockets, framing and the NIC checks of the virtual board
tb/unit/virtual_board/            NIC checks of the virtual board, frame by frame, without
tb_virtual_frames.c               Verilator (section 2.5)
tools/run_case.py                 build, run, time-out and model comparison of one case
tools/virtual_board.py            virtual board launcher, its board file and run folder checks
tb/gen_directed.py                directed cases ``top_*`` and ``column_reset_mid``
tb/directed_regs.py               directed register and first-access cases, called by
                                  ``tb/gen_directed.py``
tb/directed_phy.py                directed cases top_pause and top_mdio, called by
                                  ``tb/gen_directed.py``
tb/directed_counters.py           directed counter cases, called by ``tb/gen_directed.py``
tb/directed_mask.py               directed mask cases and the full-length case rate_error_only,
                                  called by ``tb/gen_directed.py``
tb/directed_periods.py            directed cases top_pause_short and top_stamp_period_*, called
                                  by ``tb/gen_directed.py``
tb/directed_order.py              directed cases top_swap_order, top_port_reset_clear and
                                  top_port_reset_grant, called by ``tb/gen_directed.py``
================================  ============================================================

2 Board Models
==============

2.1 RGMII PHY
-------------

Every receive byte takes one RXC period. With the receive clock delay of
the PHY on, which is its reset state, the low nibble and DV are driven a
quarter period (2 ns) before the rising edge of RXC, and the high nibble and
DV xor ER a quarter period before the falling edge, which is the RGMII-ID
timing with the data centred on both edges. With the delay off, each half
changes 0.2 ns after its RXC edge, inside the skew that RGMII allows for
edge-aligned data. The design's capture, which has no delays in simulation,
then takes the previous half, so frames fail as they would on the board. A
frame is sent as seven 0x55 bytes, 0xD5, the frame from the case and 12 idle
bytes, and an ``idle n`` item adds n byte times.

Each receive clock runs at 125 MHz with the offset of the case (``ppm`` in
``meta.json``) plus a triangular drift of 20 ppm peak, taking 200 us from one
extreme to the other. The sum is held within 200 ppm either way. RXC stops while the PHY reset
pin is low, at power-on in the ``power_on_no_rxc`` scenario, and while a
scenario stops it. The scenarios of top_swap_order and top_port_reset_grant
set the drift to zero when they start, so that both receive clocks keep a
fixed phase against the core clock.

The transmit side samples TXD and TX_CTL on both edges of TXC. A frame must
start with the preamble and delimiter, be 64 to 1,518 bytes long, carry a
correct FCS and follow at least 12 idle bytes, and TX_ER must never be seen.
An 802.3x PAUSE frame is not a reply. It is recorded with its time and
quanta, and for its quanta (512 ns each) no new frame starts on the wire of
that port, while a frame already started runs to its end. A frame start
inside a PAUSE is a failure. Every other frame is written to the reply file
of its port.

The PHY model answers clause 22 management frames on MDC and MDIO at PHY
address 1 on port 0 and 2 on port 1, and the board pulls MDIO up. It samples
MDIO at the rising edge of MDC and needs a preamble of 32 ones. In a read it
leaves the first turnaround bit released and drives zero in the second and
then the data, each 20 ns after the rising edge of MDC. A start other than
01, an opcode other than 01 or 10, a write turnaround other than 10, an MDC
half period under 160 ns and an MDIO change less than 10 ns before the
rising edge of MDC are failures. A change in the same time step as the
rising edge is a setup failure too, in whichever order the simulator takes
the two. The last frame is recorded as sampled, from
the start bits to the last data bit, with the length of its preamble. The
registers of the model are given below. A PHY reset restores them.

========  ===============  ======  ======  =========================================
Register  Name             Access  Reset   Contents
========  ===============  ======  ======  =========================================
0x00      control          RW      0x1140  bit 15 soft reset of this register,
                                           self-clearing, bits 5:0 read zero
0x01      status           RO      0x792D  link up, autonegotiation complete
0x02      identifier 1     RO      0x4859  invented for the model
0x03      identifier 2     RO      0x5C11  invented for the model
0x14      RGMII delays     RW      0x0002  bit 1 receive clock delay, bit 0 transmit
                                           clock delay, other bits read zero
others                     RO      0x0000
========  ===============  ======  ======  =========================================

The transmit clock delay is stored but does not move the sampling of TXD,
so the model does not show the failure that it would cause.

2.2 Trace SRAM
--------------

The model follows the cycle rules of the specification (section 8.4) on the
forwarded ``sram_clk`` pin. The assumed part figures are a clock-to-output
time of 3.0 ns and an output hold of 1.0 ns. Read data is unknown from 1.0 ns
to 3.0 ns after edge n + 2 and valid from then until 1.0 ns after edge n + 3.
DQ is driven only while OE_N is low. Once reset has been released the model
fails any of the cases below.

* A control pin is unknown, or the address is unknown while CE_N is low.
* ADV/LD is high while CE_N is low, which would start a burst.
* OE_N is low, or DQ is unknown, at the edge where write data is sampled.
* OE_N is high at the edge that ends a read's data window.
* Write data is due at an edge that also ends a read's data window.

2.3 USB bridge and host
-----------------------

The model follows the bridge rules of the specification (section 8.3). It
drives CLK at 100 MHz and changes its outputs 1.0 ns after each rising edge,
with the new value valid at 7.0 ns (assumed figures). A word is taken from
the host queue only at an edge where RD_N, OE_N and RXF_N are low, and the
word must have been driven since the edge before. A word is taken from the
design at every edge where WR_N is low, with BE all ones. A write into a full
16-word bridge buffer, a write while the bridge drives DATA, and WR_N and OE_N
low together are failures. RXF_N and TXE_N are raised at random for the
percentage given by ``--stall`` (20 % by default), and the host drains the
bridge buffer at the same random rate.

The host driver issues one command at a time. REG_READ expects a header and a
data word, REG_WRITE a header, and TRACE_READ a header and nine words for
each group it reports. After a REG_READ with a non-zero status the data word
is accepted but not required, because the specification does not say whether
it is sent. Trace words are written to ``trace.words`` without PAD words. A
PAD word with a payload, an unknown type, an OVERFLOW word with a zero count
and a response that does not arrive within 20,000 bridge clocks are failures.

2.4 Virtual board
-----------------

The virtual board is the testbench's own Verilator model started with
``+virtual_board``, which the host software then uses in place of the board.
The socket code, ``tb/top/virtual_board_dpi.c``, is compiled into every
Verilator build of the testbench and is called only in this mode. The virtual
board runs on the model without directed scenarios, which the cases of
``tools/gen_cases.py`` use as well. After the board reset and the usual 3 us,
the testbench opens the sockets instead of starting its host
driver and case streams. The PHY models and the bridge model then exchange
frames and words with the sockets, and MDIO, PAUSE, the receive clock offsets
and drift, and every pin and design check work as in a case. The case flow,
its time-out and the model comparison of ``tools/check_run.py`` do not run.
The bridge stalls are off.

``tools/virtual_board.py serve`` reads a board file (Hythe Dictionary Unifier
Prototype: User Guide, section 3.1), builds the model through
``tools/run_case.py`` if it is not built, and starts it with the plusargs
below. It prints ``virtual board ready`` once the model reports its sockets
open.

==============================  ================================================================
Plusarg                         Meaning
==============================  ================================================================
``+virtual_board``              selects the mode
``+vb_bridge=PATH``             Unix-domain stream socket of the bridge, from ``bridge``
``+vb_sendN=ADDRESS:PORT``      UDP socket on which port N receives requests, ``send_to``
``+vb_listenN=ADDRESS:PORT``    destination of the payloads of port N replies, ``listen_on``
``+vb_localN=MAC,IP,UDP``       local_mac, local_ip and local_udp of port N
``+vb_hostN=MAC,IP,UDP``        host_mac, host_ip and host_udp of port N
``+vb_poll=CLOCKS``             socket poll interval in bridge clocks, 10 by default
``+ppm0``, ``+ppm1``            receive clock offsets of the PHY models, as in a case
==============================  ================================================================

The launcher refuses a board file whose ``send_to`` or ``listen_on`` is not
an IPv4 loopback address, or whose PHY addresses are not 1 and 2, which are
those of the PHY models.

Every datagram that arrives on the ``send_to`` socket of a port becomes one
frame from host_mac, host_ip and host_udp to local_mac, local_ip and
local_udp. The IPv4 header has no options, DF set, TTL 64 and an
identification that counts up. The UDP checksum is filled in, the frame is
padded to 64 bytes and the FCS is appended. The PHY model sends the frame
with its preamble and 12 idle bytes, and a received PAUSE holds its start as
in a case. A datagram is taken from the socket only when the symbol queue of
the PHY model has room for a whole frame, so the socket's receive buffer
holds the rest. A datagram of more than 1,472 bytes does not fit a frame of
1,518 bytes and is dropped.

Every frame that the port transmits, other than PAUSE, first passes the
checks of the PHY model (section 2.1). It is then checked as the host's NIC
and stack would check it, in the order below, and its UDP payload, cut at the
UDP length, is sent to ``listen_on`` from the ``send_to`` socket. A frame
that fails is dropped, counted by reason and reported in one line
beginning ``virtual board:`` that names the check.

==================  ==============================================================
Check               Condition
==================  ==============================================================
length              64 to 1,518 bytes with the FCS
fcs                 FCS correct
destination_mac     equal to host_mac
type                0x0800
ipv4_header         version 4, IHL 5 or more, header checksum correct, not
                    fragmented, protocol 17, IPv4 length within the frame
destination_ip      equal to host_ip
udp                 destination port equal to host_udp, UDP length 8 or more and
                    within the IPv4 length
==================  ==============================================================

The bridge socket carries 32-bit words, least significant byte first, in
both directions. Words from the client enter the host queue of the bridge
model (4,096 words) while it has room. Response words are sent in the order
in which the design writes them, at the end of each burst (one bridge clock
without a word) or at the next poll. One client is served at a time. After a
client closes, the next is accepted only once 2,000 bridge clocks have
passed without a response word and with no command waiting, so the answers
to commands that a closed client left behind never reach the next client.
Response words that arrive while no client is connected are discarded and
counted.

The sockets are polled without blocking every ``+vb_poll`` bridge clocks, so
the simulation runs on while the host is idle. SIGTERM or SIGINT stops the
model at its next check, every 10 us of simulated time. It then writes
``virtual_board.json`` into its dump folder, with the counts of the table
below, and removes the bridge socket. The launcher fails a session in which
any frame or datagram was dropped or the testbench counted an error.

==================  ==============================================================
Key                 Contents
==================  ==============================================================
sim_time_ns         simulated time at the stop
testbench_errors    failures counted by the testbench and its checkers
bridge              connections, words in, words out and words discarded
ports               for each port the datagrams in, the frames out and the drops
                    by check
dropped             drops of both ports
==================  ==============================================================

2.5 Virtual board NIC checks
----------------------------

``make test-virtual-frames`` sends frames into the NIC checks of section 2.4
without Verilator. The C harness ``tb/unit/virtual_board/tb_virtual_frames.c``
is linked with ``virtual_board_dpi.c`` as the model links it and calls the
same functions as the testbench. It opens port 1 with the addresses of the
board file of section 7.4, a ``listen_on`` socket of its own on 127.0.0.1
and a ``send_to`` socket on a free loopback port. In the model, a frame of
bad length or FCS is stopped by the PHY model (section 2.1) and counted as a
testbench error, so the length and fcs checks are reached only from this
harness.

Every frame is a data page reply in the frame format of the External
Interface (section 3.1), from the local to the host endpoint, with one field
changed. The IPv4 header checksum and the FCS are then recomputed unless they
are that field, so each bad frame fails one check only. A frame that must be
delivered must be sent without any line printed, and its payload, cut at the
UDP length, must arrive unchanged from the ``send_to`` socket within 2 s. A
frame that must be dropped must not be sent and must print one line that
names its check. A good reply is then sent, and it must be the next datagram
to arrive, which shows without a wait that the bad frame delivered nothing.
The frames and the result that each must give are listed below.

======================  ==================================================  ================
Frame                   Change from a good reply                            Result
======================  ==================================================  ================
reply                   none, 40-byte payload, 86 bytes                     delivered
reply_padded_to_64      16-byte payload, padded to 64 bytes                 16 bytes
                                                                            delivered
reply_of_1518           1,472-byte payload, 1,518 bytes                     delivered
ipv4_options            IHL 6 with three NOP options and an end of list     delivered
udp_short_of_ipv4       UDP length 4 below the IPv4 length                  36 of 40 bytes
                                                                            delivered
frame_of_63             padded to 63 bytes                                  length
frame_of_1519           the 1,518-byte reply with one byte more after the   length
                        IPv4 datagram
fcs_bit_flipped         bit 0 of the first FCS byte inverted                fcs
mac_other               bit 7 of the last destination MAC byte inverted     destination_mac
type_ipv6               EtherType 0x86DD                                    type
ipv4_version_6          version 6                                           ipv4_header
ipv4_ihl_4              IHL 4, header checksum over the 16 bytes stated     ipv4_header
ipv4_length_past_frame  IPv4 total length one byte beyond the frame         ipv4_header
ipv4_more_fragments     MF set beside DF                                    ipv4_header
ipv4_fragment_offset    fragment offset 1 beside DF                         ipv4_header
ipv4_protocol_6         protocol 6                                          ipv4_header
ipv4_checksum           bit 0 of the header checksum inverted               ipv4_header
ip_other                destination IP with bit 0 inverted                  destination_ip
udp_port_other          destination port with bit 0 inverted                udp
udp_length_past_ipv4    UDP length one byte beyond the IPv4 length          udp
udp_length_7            UDP length 7                                        udp
datagram_1473           a datagram of 1,473 bytes sent to ``send_to``       datagram_size
datagram_1472           a datagram of 1,472 bytes sent after it             a frame of 1,518
                                                                            bytes
======================  ==================================================  ================

The frame of datagram_1472 must be addressed to the local endpoint, carry the
datagram and end in a correct FCS. At the end the harness stops the board
with ``vb_close`` and compares the counts of port 1 in ``virtual_board.json``
(datagrams in, frames out, drops by check and in total) with its own. It
prints a line for each frame, a line beginning ``FAIL`` for each fault, and
ends with ``PASS tb_virtual_frames`` or ``FAIL tb_virtual_frames with N
errors`` and a non-zero exit status. A socket that cannot be opened fails the
run, and so does a run longer than 20 s.

The target then runs the harness with ``--wrong-expected``, which expects
fcs_bit_flipped to be delivered, and fails unless that run exits with status
1 on the line below.

.. code-block:: text

   FAIL fcs_bit_flipped: not sent, board printed virtual board: port 1 dropped a transmitted frame of 86 bytes, fcs check, expected delivered

The order of the checks is not tested, because every bad frame fails one
check only. An IPv4 total length below IHL plus 8 is not sent, because
section 2.4 does not say which check it fails.

3 Case Flow
===========

``tools/run_case.py`` builds the Verilator model of the case's scenario group
once for each content of the RTL, testbench and flags, in
``build/tb/obj_<key>``, with a lock against concurrent builds. With
``--build-only`` it builds the models of every case given side by side, or the
model without scenarios when no case is given. It turns each ``.frames`` file
into a token stream, runs the model with a wall-clock limit and a simulated-time limit, and then runs
``tools/check_run.py``. A run fails when a tool is missing or fails, a file
cannot be parsed, the run does not complete, the testbench counts an error,
the simulator log holds an error, or the checker reports a failure or gives
no summary line. A ``marker n`` item lets a scenario start at that point of
the stream, and a ``hold n`` item stops the stream until the scenario has
released it n times.

The dump folder holds the reply files, ``trace.words`` and ``run.json``. The
fields of ``run.json`` beyond case, completed and core_cycles are given below.

====================  ==========================================================
Field                 Contents
====================  ==========================================================
errors                failures counted by the testbench, by source in
                      error_sources
frames_sent           frames sent on each port
replies_expected      frames that expect a reply, may_drop frames excluded
pause_received        PAUSE frames from the design on each port
cut_frames            frames cut on the wire inside a transmit reset window
epoch                 reply counts and trace words read when the second half of
                      a split run starts, -1 when the run is not split
registers             counters read at the end of the run
gray_steps            Gray crossing steps seen by the bound checkers
scoreboard_reads      bank reads checked by the scoreboard
====================  ==========================================================

4 Four-State and Netlist Runs
=============================

4.1 Four-state run
------------------

Icarus cannot read the RTL, so Yosys elaborates it first (``read_slang`` with
``SYNTHESIS`` defined, then ``proc``, ``bwmuxmap`` and ``opt_clean``) and writes
it as plain Verilog with every process kept. Icarus compiles the result with
the testbench at ``-g2012``, and ``tb_gate_cells.sv`` supplies the I/O, DDR,
delay and PLL cells. The bank scoreboard, the Gray checks and the directed
scenarios are left out, because Icarus has no ``bind`` and the elaboration
renames the design internals. The run takes ``short_frames`` and is compared
with the model like any other case. Its purpose is the check of section 5.3
and the pin checks of the SRAM and bridge models, which fail on any unknown
value.

Note that Icarus 13.0 evaluates the index of an output argument in the context
of the called task when both tasks are automatic. An element selected by a
loop variable crashes vvp, and one selected by a variable of the calling task
is silently left unwritten. Testbench code must therefore receive into a plain
variable and copy the value into the array afterwards.

4.2 Netlist run
---------------

The netlist is written with ``write_verilog -noattr -norename`` from the JSON
of ``make synth``, into a folder named by the synthesis key, so the smoke test
runs on the cells that are placed. Verilator builds it with the Yosys ECP5
library and ``tb_gate_cells.sv``. The library is copied into the build folder
with its includes expanded, without the TRELLIS_IO test of the pad against z
(which Verilator cannot take) and without its black boxes. Before the build,
``tools/run_case.py`` lists the cell types of the netlist and fails on any
type that has no model, because an empty cell would read zero.

The models taken from ``tb_gate_cells.sv`` are listed below.

=========  ==================================================================
Cell       Model
=========  ==================================================================
EHXPLLL    measures CLKI over 32 edges, then runs every enabled output with
           its divider and phase, and raises LOCK
DELAYG     passes the input through without delay
IDDRX1F    samples D on both edges and presents both samples at the rising
           edge
ODDRX1F    drives the registered D0 in the high half and D1 in the low half
           of SCLK
DP16KD     block RAM in the configurations of the next table
=========  ==================================================================

The DP16KD model accepts the settings below and stops the run at time zero on
any other.

==============  ==============================================================
Setting         Values modelled
==============  ==============================================================
DATA_WIDTH      1, 2, 4, 9 or 18, equal on both ports, or 36 on both ports for
                the pseudo-dual-port use (port A writes DIB and DIA, port B
                reads DOB and DOA)
byte enables    ADA and ADB bits 1 to 0 at 18 bits, ADA bits 3 to 0 at 36 bits
WRITEMODE       NORMAL (output held), WRITETHROUGH, READBEFOREWRITE
REGMODE         NOREG, OUTREG (output register enabled by OCE)
RESETMODE       SYNC, ASYNC (RST clears the output, not the array)
INITVAL         zero
==============  ==============================================================

A read of the word that the other port writes at the same edge returns the old
word. The device leaves this case undefined and the RTL wrappers give the old
word as well, so neither run can show a design that relies on it. The netlist
run has no delays and no unknown values, so it checks the function after
synthesis, not its timing.

5 Checks on the Design
======================

5.1 Bank read scoreboard
------------------------

The scoreboard watches the ports of every ``hy_hash_bank`` at
``tb_top.dut.engine.bank[b].store`` and the dispatch and retirement ports of
``tb_top.dut.engine``. A slot counts as written when its entry write-done has
been seen since the last clear. A head counts as locked from the retirement of
an inserted value of its bucket until the head write-done. Rows of writes are
queued per bank, so a bank that registers a write before it performs it is
handled. A retirement reported after its writes does not lock the head. The
scoreboard fails a read of an unwritten slot, a read of a locked head, a read
of a head whose bucket has no value in flight, a retirement without a
dispatch, and a write-done without a write.

The bucket lock is checked where it is taken. A walk holds the lock of its
bucket from its start (``dispatch_go`` with ``candidate_bucket``) to the
retirement of its value, and a new value holds it until its head write-done
(Specification, sections 6.1 and 6.3). The scoreboard fails a walk that
starts while another walk of its bucket is unretired or while the head write
of the bucket is pending, a release seen in the same clock included, and a
head read of a bucket that no started walk holds. A head read between the
allocation of a new value and its retirement report is therefore caught
even when the engine reports the retirement after its writes.

5.2 Gray crossings
------------------

``tb_gray_check`` is bound into every ``hy_port_gray_cross`` and onto both
pointers of every ``hy_async_fifo`` (with the reset and clear of its side). It
decodes the source-side Gray value at each source clock and fails any step
other than 0 or +1, except in clocks where the crossing is cleared or its
source is in reset.

5.3 Unknown outputs
-------------------

From 3 us after the board reset is released, TXC, TX_CTL, MDC, the PHY resets,
RD_N, WR_N, OE_N, the bridge reset, and every SRAM control pin and the SRAM
clock are sampled on each oscillator edge, and an unknown value is a failure.
This check only has force in the Icarus run, because Verilator has two
states.

5.4 Lane and bank counters
--------------------------

The testbench keeps its own count of every counter of External Interface,
section 4.4, from the engine's signals and not from the ``counter_events``
taps. The sources are given below.

=======================  ==================================================================
Counter                  Source
=======================  ==================================================================
chain bins, CHAIN_READS  ``done_valid`` of lane l. The chain length is the number of granted
and CHAIN_LONGEST        entry reads (``request_valid``, ``request_grant``, not
                         ``request_head``) of the walk's context from its start
                         (``start_valid``, ``start_context``) to its end (``return_valid``
                         and ``walk_ends`` for ``returning``). The bank is bits 2:0 of
                         ``start_bucket``.
CONFLICTS of a lane      ``request_valid`` without ``request_grant``
CONFLICTS of a bank      lanes whose request names the bank, less one
READS_SERVED             at least one lane names the bank
LOCK_WAITS               ``candidate_valid`` and ``candidate_locked``, in the bank of
                         ``candidate_bucket[2:0]``
=======================  ==================================================================

The events of clock t enter the own counts at the end of clock t + 4, so the
counts of clock k hold the events up to k - 5 (``COUNTER_LATENCY``). A clear
falls in the clock c in which ``tb_top.dut.counters`` sees ``control.write``
with ``control.clear``. It zeroes the counts at the end of that clock, so
the events of clock c - 4 are dropped. A core reset zeroes the counts and
every event in flight. Counts stop at
0xFFFF_FFFF_FFFF, and CHAIN_LONGEST keeps the largest length. A walk result
that does not follow a walk end by exactly one clock is a failure.

Every counter read at the counter block's ports is checked. The response must
come within eight clocks, carry the unmapped flag exactly for the addresses
of no counter, and hold bits 31:0 of the own count of one clock from the read
to the response. The high word must match bits 47:32 of one of the values
that the last low word matched. At the end of the run the host reads every
counter with the engine idle, and each read must equal the own count. The
lane sums must equal the bank sums of the own counts at every snapshot copy
and at the end.

The snapshots are predicted from the rules of External Interface, section 5.4,
with CYCLE_COUNT and the snapshot period taken from the block's inputs,
CYCLE_COUNT required to step by one a clock. A send is in progress from the
clock after its copy up to and including the clock in which the merge takes
its last word. The skipped count of a SNAPSHOT word is fixed at its copy,
and a copy whose SNAPSHOT word was never produced hands its count on to the
next copy. The section leaves two cases open, which are taken as follows.

* A period due in the clock of the last take is skipped, because the send is
  still in progress.
* A COUNTER_CONTROL write, or the trace disabled, in the clock of the last
  take loses no word, so the snapshot sent is whole and not skipped.

A snapshot word may be taken only in an idle clock, where no event word and
no loss enters and the queue is empty or sends the last word of its only
row, with or without a TIMESTAMP word in the input stage (External
Interface, section 5.4). A word taken in any other clock is a failure, and
so is an offered word that is not taken in such a clock. With the take in
place of a TIMESTAMP forced off (``+mask_fault=stamp``, section 5.6) the
check failed from the first offer of top_snapshot_timestamp. The earlier form of
the check, which allowed only an empty queue, failed 2,447 times in
top_counter_snapshot with the queue check removed from ``snapshot_take`` in
a scratch copy of the RTL. The present form failed top_counter_snapshot
with 6,822 errors on a scratch copy of the merge that took no word into an
empty queue, and with 1 error on one whose take ignored the flag of a head
row with one unsent word. The send times are checked separately (section
5.6).

``snapshot_copy`` must be high exactly in the clocks where a copy is due.
Every word that the merge takes (``snapshot_valid`` and ``snapshot_take``)
must equal the next word of the predicted send, the SNAPSHOT word with its
number, skipped count and flags, then each counter in code order, and a word
taken with no send in progress is a failure. Each SNAPSHOT word taken adds a
record to ``counters.json`` (section 6.3), whose clock counts the core clock
edges from the start of the run. ``model_chain`` is false once a clear or a
core reset has followed the first walk of the run, so that the model is
compared only where the final counts hold every walk.

Each check was shown to fail once on a bad input, as given below. The
plusargs ``+counter_fault`` and ``+counter_latency`` corrupt the own counts,
the prediction or the pipeline rule. The two RTL faults were planted in
scratch copies of the tree. Each was run once.

====================================================  ====================  ==============================================
Bad input                                             Case                  Checks that failed
====================================================  ====================  ==============================================
``+counter_fault=count``, one walk added              lane_split            a low word read, a counter word of the last
to bank 0 only                                                              snapshot, the lane and bank sums at that
                                                                            snapshot and at the end, the register read at
                                                                            the end (5 errors)
``+counter_fault=header``, one skipped                top_counter_snapshot  the SNAPSHOT word of every snapshot after the
snapshot too many                                                           first (9 errors)
``+counter_fault=copy``, no copy expected             lane_split            ``snapshot_copy`` in the clock of the first
at the first snapshot clock                                                 copy
``+counter_latency=4``                                top_counter_clear     counter words of three snapshots, a low word
                                                                            read and the register read at the end of
                                                                            LOCK_WAITS of bank 3 (5 errors)
``+counter_latency=6``                                top_counter_clear     counter words of two snapshots, a low word
                                                                            read and a register read at the end (8 errors)
``+counter_latency=6``                                top_counter_snapshot  counter words of four snapshots (7 errors)
unmapped flag of the counter response                 top_counter_clear     the unmapped flag of all five reads of no
never set                                                                   counter, and their status 2 (10 errors)
high word of the counter response with bit 0 flipped  lane_split            every high word read (156 errors)
D002, bucket lock released at retirement              lane_split            walk start while its bucket was locked
                                                      (``tb-lock``)
====================================================  ====================  ==============================================

Four checks of this section are fed their bad inputs in every ``make
test-counters`` instead, because no fault of the counter RTL reaches them.
These are the walk result one clock after its walk end, the step of
CYCLE_COUNT, the eight-clock limit of a counter read and a snapshot word
taken while none is offered. The unit build includes this file unchanged
with its design paths pointed at stubs, and each bad input must raise its
own failure (Lane and Bank Counters, section 2.8).

5.5 Trace merge in the host unit testbench
------------------------------------------

``make test-host`` checks the source mask, the TIMESTAMP rule and the
snapshot give-way rule of External Interface, sections 5.4 and 5.5, where
they are decided, in the trace merge. A model of the merge (``tb/unit/host/tb_host_merge_model.svh``)
steps one core clock at a time from what the testbench itself drives: the
events and ECC losses at the six inputs, the snapshot words offered, the
TRACE_CONTROL and CONTROL writes as the CSRs receive them, and CYCLE_COUNT.
It takes only the handshake, the level and the active flag of the trace
FIFO from the design, and the merge may hold a word back only while the
FIFO was within two words of full at the last edge, or is inactive.
The model holds the input stage, the 16-row queue, the loss count, the
SYNC flag of Host Unit, section 4.1, and the pending TIMESTAMP of External
Interface, section 5.4. In every clock the design must send the
word that the model sends and raise ``snapshot_take`` exactly when the model
takes a word, so every take, loss and OVERFLOW count is checked as it
happens.

The model also writes the expected trace. A word of a masked source is never
entered, a TIMESTAMP is entered only when its word enters the queue, and an
ECC event with no free ERROR word enters as a word of the unused type 0xF that
is never read. Each word read through TRACE_READ must be the next expected
word, and each run of OVERFLOW words must count exactly the expected words
skipped, so a masked word counted as lost, or a replaced TIMESTAMP still
counted, shows at the next core reset. The page input carries ROW_GROUP,
DATA_PAGE and ERROR words in turn, so the mask is tested by word type.

The tests are given below. The checks that do not rest on the model compare
the words that the design sends, each with its clock.

===========================  ========================================================  ====================================================
Test                         Stimulus                                                  Checks besides the model
===========================  ========================================================  ====================================================
TRACE_CONTROL and VERSION    reset values, all ones, unused bits, a mixed value,       0x003F1010 at reset and after a core reset,
                             core reset                                                0x003F1F1F for all ones, VERSION 0x00010302
TIMESTAMP hold               periods 0, 1 and 2, every input for 30 clocks, then 700   the burst fills all 16 rows, at most 119 words sent
                             quiet clocks                                              from the last event row until one row is left,
                                                                                       TIMESTAMP values 2 or more apart, exactly 2 or 2^p
                                                                                       apart and from period 2 on the period once two
                                                                                       periods past the drain, at least 100 TIMESTAMP
                                                                                       words sent and some held
TIMESTAMP at line rate       periods 0 to 6, two bursts of two 181-value fragments     no OVERFLOW word, every event word sent in the same
                             with one INSERT a clock and a DISPATCH at the start of    clock in both runs, at least (284 / 2^p) - 1
                             each fragment, 240 quiet clocks after each burst, then    TIMESTAMP words in the sparse phase (142 at
                             an INSERT every second clock for 300 clocks, run once     periods 0 and 1)
                             with TIMESTAMP masked and once enabled
TRACE_READ cap               ring filled with no readout, then one TRACE_READ for      more than 512 words visible to the plan, exactly 64
                             100 groups                                                groups returned
source masked alone          each of the six sources in turn, TIMESTAMP every 4        no word of the masked type read. OVERFLOW counts
                             clocks: light load with ECC losses, an overload, then a   equal to the ECC events lost, or zero with ERROR
                             core reset in mid-traffic                                 masked. OVERFLOW words at the overload and reset
every source masked          24 snapshots sent into an unread ring, every input and    only snapshot and OVERFLOW words read, an OVERFLOW
                             ECC losses active                                         word from the full ring
ERROR alone enabled          every input and ECC losses above one word a clock         only ERROR, OVERFLOW and snapshot words read
mask write                   DISPATCH in every clock, masked and enabled again by two  the DISPATCH word of each write clock follows the
                             writes                                                    value before the write, none between the writes,
                                                                                       words queued before the masking write still sent
snapshot in an idle trace    TIMESTAMP period 0, 1 (with a mask write during the       297 takes in consecutive clocks, only snapshot words
                             send), 2, 5, and TIMESTAMP masked                         sent meanwhile, every TIMESTAMP due in a take clock
                                                                                       replaced and none sent, 148 or 149 at period 0
snapshot among events        one stimulus at period 0 and one at period 1, each run    every word of the run without the snapshot sent in
                             with and without a snapshot                               the same clock with it, except the TIMESTAMP words
                                                                                       replaced, and 297 snapshot words sent
snapshot at a full queue     every input in three clocks of four for 600 clocks at     lone TIMESTAMP words dropped at a full queue while
                             period 2, then the period raised                          the snapshot waited, snapshot sent whole afterwards
snapshot behind a burst      TIMESTAMP masked, every input for three clocks            first snapshot word taken in the clock in which the
                                                                                       last event word is sent
core reset in a send         period 1, random events, core reset 150 clocks into a     OVERFLOW counts exact after the reset
                             send
===========================  ========================================================  ====================================================

The checks were seen to fail on the bad inputs below. The RTL faults
were planted one at a time in scratch copies of the tree, each run on seed 1
with ``+error_limit=100000`` so that the run goes on past its first failures.
The ``+check_fault`` runs use the committed testbench on the committed RTL.
They are started by hand from the binary that ``make test-host`` builds, the
``sparse`` and ``reset_idle`` runs with the same seed and limit (for example
``build/host/sim/Vtb_host +seed=1 +error_limit=100000 +check_fault=sparse``).
Each line names the first failure of each check that failed.

==================================================  ================================================================
Bad input                                           Checks that failed
==================================================  ================================================================
RTL before the source mask (commit 48e7ef4)         ``register 0001: read 00010100, expected 00010200``, ``register
                                                    0080: read 00001010, expected 003f1010``, then the model and
                                                    the readout at the first masked TIMESTAMP
mask reset value 0x1F (TIMESTAMP masked)            ``register 0080: read 001f1010, expected 003f1010``, the model
DISPATCH mask bit ignored                           ``source DISPATCH masked: 153 DISPATCH words read``, ``every
                                                    source masked: 2275 other words read``, ``mask write: DISPATCH
                                                    word of clock 127572 sent while masked``, the model, the readout
TIMESTAMP mask bit ignored                          ``source TIMESTAMP masked: 450 TIMESTAMP words read``,
                                                    ``snapshot, TIMESTAMP masked: TIMESTAMP word sent``, ``every
                                                    source masked: 6 other words read``, the model, the readout
ECC losses counted with ERROR masked                ``source ERROR masked: OVERFLOW counts 288, expected 0, with 288
                                                    ECC events lost``, the model, the readout
position count taking masked words                  the readout after each of the seven core resets, such as
                                                    ``OVERFLOW words count 1096, 54 words missing``, and nothing else
mask applied one clock late                         ``mask write: DISPATCH word of clock 123209 sent while masked``,
                                                    ``DISPATCH word of clock 123262 after the enabling write not
                                                    sent``, the model, the readout
mask applied in the clock of the write              ``mask write: DISPATCH word of the masking clock 123224 not
                                                    sent``, ``DISPATCH word of the enabling clock 123277 sent``, the
                                                    model, the readout
idle take only into an empty queue                  ``snapshot, timestamp period 1, mask written: taken in 593
                                                    clocks``, ``last word: first snapshot word taken in clock 144822,
                                                    last event word sent in clock 144821``, ``merge held a word back
                                                    during the runs``, the model, the readout
no take in place of a TIMESTAMP                     ``snapshot, timestamp period 0: 0 words taken``, ``593 words sent
                                                    during the send, 296 of them not snapshot words``, ``0 snapshot
                                                    words taken within 600 clocks``, the model, the readout
take in place of a TIMESTAMP at a full queue        the model alone, ``snapshot_take 1, expected 0 (input stage
                                                    10000000, 16 rows, loss 0)``, 115 times
replaced TIMESTAMP still sent                       ``snapshot, timestamp period 0: 30 words taken``, ``words lost``,
                                                    ``395 words sent during the send, 98 of them not snapshot
                                                    words``, the model, the readout
replaced TIMESTAMP still in the position count      the readout after the reset in a send, ``OVERFLOW words count
                                                    1085, 5 words missing``, and nothing else
TIMESTAMP not loaded while a snapshot is offered    ``TIMESTAMP 48e2 then 4a0d across 297 replaced``, the run
                                                    comparison (268 words moved at period 0), ``merge held a word
                                                    back during the runs``, the model, the readout
no SYNC word after a core reset                     the model from the first clock, ``no word sent with 0 words in
                                                    the trace FIFO``, the readout, such as ``core reset during a
                                                    snapshot send: OVERFLOW words count 0, 5 words missing before
                                                    600000000``, ``register 0081: read 00000000, expected
                                                    00000001``, ``snapshot reset: no OVERFLOW word``
``sent`` count held in a core reset                 the readout after nine core resets, such as ``core reset during
                                                    a snapshot send: OVERFLOW words count 4, 5 words missing before
                                                    600000000``, and nothing else
``+check_fault=compare``, DISPATCH a clock late     ``word 100000005 sent in clock 8 without the snapshot, not with
                                                    it`` and the same word only with it, at both periods
``+check_fault=quiet``, no input and no snapshot    every check that a test reached its case: no ECC event lost, too
                                                    few words read, no OVERFLOW word, no SNAPSHOT or ERROR word read,
                                                    no DISPATCH word left in the merge at the write, no lone
                                                    TIMESTAMP at a full queue, no send in progress at the reset, and
                                                    the take counts of every give-way test
``+check_fault=sparse``, idle send at period 9      ``snapshot, timestamp period 9: TIMESTAMP word missing before the
                                                    send, missing after it``, and nothing else
``+check_fault=reset_idle``, reset with no send     ``snapshot reset: the send ended before the core reset``,
                                                    ``snapshot reset: no OVERFLOW word``, and nothing else
merge of commit 6ff8926 (release 1.2.1)             ``TIMESTAMP hold, period 0: queue never down to one row after
                                                    the burst``, ``period 1: 149 words sent before the queue was
                                                    down to one row, limit 120``, ``period 2: 123 words sent``,
                                                    ``snapshot, timestamp period 0: TIMESTAMP 48ac then 49d6 across
                                                    149 replaced``, ``snapshot among events, timestamp period 0:
                                                    297 TIMESTAMP words missing, 146 replaced``, the model from the
                                                    first TIMESTAMP at period 0, the readout (9,147 errors)
parser of commit 6ff8926 (release 1.2.1)            ``read cap: 65 groups sent for 100 asked, expected 64``, and
                                                    nothing else
``+check_fault=hold_burst``, burst of two clocks    ``TIMESTAMP hold, period 0: the burst filled 1 rows, not the
                                                    whole queue``, the same at periods 1 and 2, and nothing else
``+check_fault=cap_small``, 64 groups asked         ``read cap: 64 groups asked, not more than 64``, and nothing else
``+check_fault=hold_stampless``, no TIMESTAMP       ``TIMESTAMP hold, period 0: only 0 TIMESTAMP words sent``, ``no
                                                    TIMESTAMP held``, the same at periods 1 and 2, and nothing else
``+check_fault=cap_empty``, ring left empty         ``read cap: 0 words visible at the plan, not more than 512``,
                                                    ``0 groups sent for 100 asked, expected 64``, ``no OVERFLOW word
                                                    from the full ring``, and nothing else
merge of commit d3bcafe (release 1.3)               ``TIMESTAMP at line rate, period 0: 42 OVERFLOW words``, ``853
                                                    event words moved by the TIMESTAMP words``, OVERFLOW words at
                                                    periods 0 to 4 and moved words at every period, ``period 1:
                                                    71 TIMESTAMP words in the sparse phase, expected 141 or more``,
                                                    ``snapshot among events, timestamp period 0: 149 TIMESTAMP
                                                    words missing, 151 replaced``, the model, the readout (40,230
                                                    errors)
TIMESTAMP entering without the idle-clock rule      the assertion of ``hy_host_trace_merge``, ``TIMESTAMP entering
                                                    behind queued words or beside others``, which stops the run. The
                                                    planted line let a TIMESTAMP word enter whenever no event word
                                                    was beside it, whatever the queue held
no take in place of a TIMESTAMP (``take_stamp`` 0)  ``snapshot, timestamp period 0: taken in 593 clocks``, ``593
                                                    words sent during the send, 296 of them not snapshot words``,
                                                    ``297 TIMESTAMP words replaced, expected 148 or 149`` (the
                                                    model's count), ``TIMESTAMP 481a then 4a6c across 297
                                                    replaced``, the model, the readout
==================================================  ================================================================

The OVERFLOW check after the reset in a send only shows that the reset lost
words and that a loss was marked. The count is checked by the readout, which
alone caught the held sent count, because the SYNC word still carried the
words lost after they had left the merge. Under ``+check_fault=quiet`` the
TIMESTAMP words still run, so that reset loses some of them and its OVERFLOW
check passes. ``reset_idle`` also raises the TIMESTAMP period to 2^31 clocks
until the reset. A planted fault that leaves the TIMESTAMP in a replaced row
is first stopped by the assertion on the head flag in ``hy_host_trace_merge``, so the
row of the replaced TIMESTAMP still sent was run with that flag corrected as
well.

5.6 Trace source mask and snapshot sends
----------------------------------------

The testbench follows TRACE_CONTROL[21:16] through the register requests that
``tb_top.dut.host.csr`` performs, and takes 0x3F while the CSRs are in reset.
A write applies from the clock after the one in which it is performed, so a
word at the merge inputs in the clock of the write is taken under the old
value (External Interface, section 5.5). In every clock the testbench
predicts the slots of the merge input stage that the next edge loads. An
event slot is loaded when its input is valid, the trace is enabled and the
mask enables the source of its word type. The testbench keeps its own
pending TIMESTAMP (External Interface, section 5.4). It forms the idle clock
from the row pointers, the unsent slots of the head row and the handshake of
the trace FIFO, and a TIMESTAMP word in the input stage in an idle clock is
used. The TIMESTAMP slot is loaded when TIMESTAMP is enabled and a TIMESTAMP
is due or pending, except in a clock that uses one, and a due clock that
finds one pending and unused is counted as held. The input stage
(``arriving.valid``) must equal the prediction one clock later. The snapshot
take is checked against the same idle clock.

Produced words are counted by source at the edge that takes them. These are
the predicted event words, the TIMESTAMP words used without a snapshot take,
the ECC events reported lost while ERROR is enabled and the snapshot words
that the merge takes. A TIMESTAMP word used in the clock in which a snapshot
word is taken is not produced, and it is counted as replaced. Every mask
change is recorded with the number of words produced before it applies. Mask
writes that fall in the clock of a word whose source they disable or enable
are counted, so that a scenario can show that it met the write-clock case.

Snapshot sends are timed at the merge output, from the clock in which the
SNAPSHOT word leaves to the clock in which the COUNTER_HIGH word of the last
counter code leaves, both counted. A send is whole when it carries all 297
words. Each whole send keeps its span, its time from the snapshot copy and
the number of words of other types inside it, and a send that is cut short
is counted as broken. The least, mean and most spans are written to
``trace_count.json``, and a rate run also writes them to ``rate.json``.

Three checks of the mask and snapshot scenarios (section 6.1) show that a
case met the condition that it tests. In top_mask_each and top_mask_order
every source that a segment masks must meet its mask in that segment. In
top_mask_change at least one write must fall in the clock of an INSERT word
each way, and in top_snapshot_timestamp the idle sends must replace the
number of TIMESTAMP words set for their period, which is 148 to 149 a send
at both periods. The plusarg ``+mask_fault`` of the testbench spoils one of
these scenarios, so that its check can be seen to fail, and a name that it
does not know fails the run. The fault ``stamp`` is a fault of the design
rather than of a scenario. It forces the take in place of a TIMESTAMP
(``take_stamp`` of the trace merge) off for the whole run, so that the count
of replaced TIMESTAMP words is seen to fail on a broken take rule as well. A fault run takes
the committed RTL and case, for example ``tools/run_case.py
tests/cases/top_mask_change --plusarg mask_fault=change``.

Each fault was run once and failed as given below, and the same cases passed
without it. The lines are those of the simulation log, which begin with
``ERROR tb:`` and end with the simulated time.

======================  ========================================  ==========================================
Case                    ``+mask_fault``                           Lines of the failed checks
======================  ========================================  ==========================================
top_mask_each           ``segment``, each mask written once the   ``segment 0 under mask 3b: no ROW_GROUP
                        traffic of its segment has ended          word met the mask``, and the same for
                                                                  DATA_PAGE, ERROR and TIMESTAMP in
                                                                  segments 1 to 3 (4 errors)
top_mask_order          ``segment``                               ``segment 0 under mask 3e: no DISPATCH
                                                                  word met the mask``, ``segment 1 under
                                                                  mask 3d: no INSERT word met the mask``
top_mask_change         ``change``, the eight INSERT writes made  ``no INSERT word reached the merge in the
                        once all traffic has ended                clock of a mask write``, ``no INSERT word
                                                                  reached the merge in the clock of an
                                                                  enable``
top_snapshot_timestamp  ``period``, both idle TIMESTAMP periods   ``TIMESTAMP every second clock: 222
                        one higher                                TIMESTAMP words replaced over three
                                                                  snapshots, expected 444 to 447``, and
                                                                  nothing else
top_snapshot_timestamp  ``stamp``, no take in place of a          ``offered snapshot word not taken (0
                        TIMESTAMP in the design                   rows, slots 10000000)`` from the first
                                                                  offer, ``TIMESTAMP every clock: snapshot
                                                                  from clock 3175 took 593 clocks with 296
                                                                  other words``, ``TIMESTAMP every clock: 0
                                                                  TIMESTAMP words replaced over three
                                                                  snapshots, expected 444 to 447``, and the
                                                                  same at every second clock (4,461 errors)
======================  ========================================  ==========================================

Both idle periods replace every second TIMESTAMP, so raising period 0 to 1
does not change the count, and the ``period`` fault fails only at the second
period.

5.7 Reset-domain crossings
--------------------------

``make reset-crossings`` finds registers that can be cleared asynchronously
while a register that samples them on the same clock keeps running. Such a
clear arrives at any phase of the clock, so the sampling register can take
part of a change, as a commit count without its length entry. The check
reads the synthesis file list of ``hythe_top`` with ``read_slang`` and lowers
it to Yosys gates (``flow/reset_crossings.tcl``), and
``tools/reset_crossings.py`` then follows the netlist bit by bit.

The clock of a flop is its clock net traced back through buffers,
inverters, I/O buffers and delay cells to a primary input or a PLL output.
Both edges of one clock count as the same clock. The asynchronous reset of a
flop is its set or clear pin, traced back in the same way. The assertion
sources of a reset are found by tracing its logic back to primary inputs,
PLL outputs, memory outputs and registers. A reset synchronizer stage is a
flop with an asynchronous reset whose D input is a constant or the previous
stage of its chain. It is transparent, and its sources are those of its own
reset. Any other register is a source itself, and the sources of its own
asynchronous reset are added. Each reset is then evaluated over every state
of all the sources, so a reset formed as the OR of two active-low resets
asserts only when both do.

A crossing is a path through logic from the output of a flop X to the D,
enable or synchronous reset input of a flop Y, where X and Y are on the same
clock and both have an asynchronous reset, and some state of the sources
asserts the reset of X while the reset of Y is released. A path counts as soon
as it passes a gate, even where other inputs of the logic mask it. States in
which the PLL of the shared clock has lost lock are not counted, because no
register on that clock can be trusted then.

The check also follows data from one clock into another. A flop on clock B
whose D, enable or synchronous reset logic holds flops of another clock A is
a synchronizer stage when it has no enable and takes exactly one bit of other
clocks, and such a stage tolerates a change at any time, so it is not
followed. Every other such flop holds data, as the register that takes a
held bus when a synchronized request toggles. For each of its sources with an
asynchronous reset, the pair is a crossing between clocks when some state of
the sources asserts the reset of the source while the reset of the sink is
released and the PLLs of both clocks are locked. A held bus that its source
reset clears while the other clock may take it is such a crossing, as the
SRAM count copy of release 1.3.1, which the check reports on the netlist of
that release as sram_reset_n into core_reset_n from clk_sram to clk_core,
asserted by the DOMAIN_RESET.sram register. These groups are reported in a
section of their own, with the clock field written as ``A->B``, and are
waived or gated in the same way.

The report groups the crossings by source reset, sink reset and clock. For
each group it gives the numbers of source and sink flops, the sources that
assert the source reset without the sink reset, and three example pairs, and
it ends with a summary line.

The check fails when a group is not covered by a line of
``flow/reset_crossings.txt`` and when a line there matches no group. A line
holds patterns for the source reset, the sink reset and the clock, in which
``*`` matches any text, and the reason. The reason must name the mechanism
that makes the crossing safe, because the check cannot see the order in time
in which resets assert. Where the mechanism is a gate, the line names the gate
net after the clock (``gate=NET``). The check then holds that net low, carries
the constants through the logic, drops every sink whose enable is then held
off, and reports the group as GATE OPEN, which fails, when a source flop of
the group still reaches a sink.

The check stops and fails when a netlist has no cells or no flops, holds a
cell type that it does not know (a latch among them), holds an I/O DDR cell
with a reset, or holds a block RAM or memory with an asynchronous reset. It
also fails on a reset net without a driver, on a loop in reset logic, on more
than 22 reset sources and when no state of the sources releases every reset.
The target fails when Yosys cannot read the design. The parts that the check
leaves out are listed below.

==========================  ==================================================
Left out                    Treatment
==========================  ==================================================
sinks without a reset       counted by source reset and clock, not failed
memory inputs               write ports and clocked read ports, counted by
                            source reset and clock, not failed
synchronizer stages         one bit from another clock without an enable, not
                            followed, so a Gray bus is left to the Gray checks
                            and to the bounds of the routed crossings
unlocked PLLs               states in which the PLL of the shared clock, or of
                            either clock of a crossing between clocks, has lost
                            lock are not counted
order in time of resets     not seen, so a safe order needs a waiver
clock through other logic   a clock of its own, so its paths to the clock
                            that it came from are not seen
==========================  ==================================================

Before the design, the target runs the tool on every case of
``tests/cases/reset_crossing``. A case holds a ``design.sv``, which is read
with ``hy_reset_sync``, or a ``netlist.json``, and may hold its own
``waivers.txt``. A case whose ``expected.txt`` says pass must pass, one that
says ``yosys fails`` must be refused by the reader, and any other case must
fail and print the line in its ``expected.txt``. The cases are listed below.

====================  ===========================================================  ===================
Case                  Design                                                       Expected
====================  ===========================================================  ===================
good                  commit and count in one run reset, a board-domain register   pass
                      feeding the run domain, a reset asserted only inside the
                      board reset, an unreset sink, a memory and a synchronizer
bad_commit            commit register in the run reset feeding a count in the      CROSSING line
                      board reset
good_pll_lock         commit register in a reset that the lock of the PLL of its   pass
                      clock adds, feeding a count in the board reset
bad_other_pll         as good_pll_lock, with the lock of another PLL               CROSSING line
waived                bad_commit with a waiver of its crossing                     pass
good_gated            commit and drop registers in the run reset, each taken by    pass
                      a board-domain count through an AND with run, and a waiver
                      with ``gate=run``
bad_gate_open         as good_gated, with the drop count not gated                 GATE OPEN line
bad_stale_waiver      good with a waiver that matches no crossing                  STALE line
bad_unknown_cell      netlist with a latch                                         unknown cell types
bad_cut_netlist       netlist cut off in the middle                                cannot read netlist
bad_no_cells          top module without cells                                     no cells
bad_syntax            always block without a semicolon                             Yosys fails
bad_no_flops          one AND gate                                                 no flip-flops
bad_held_copy         held bus in clk_a, reset by a clk_b register through a       CROSSING line
                      synchronizer, taken in clk_b when a synchronized request
                      toggles
good_held_copy_gated  as bad_held_copy, with the take gated by ``copy_open``       pass
                      until the source reset is seen, and a waiver with the gate
bad_held_gate_open    as good_held_copy_gated, with the gate on the acknowledge    GATE OPEN line
                      only
good_sync_stage       single bits into two-flop synchronizers, one with a          pass
                      synchronous clear, reset by the clk_b register
good_source_pll       held copy whose source reset is the board reset or the       pass
                      lock of the PLL of its own clock
====================  ===========================================================  ===================

6 Cases and Scenarios
=====================

6.1 Directed cases
------------------

The cases of ``tools/gen_cases.py`` are run as they are. The directed cases
below are written by ``tb/gen_directed.py``, with the register and reset
cases in ``tb/directed_regs.py``. Each one names a scenario and its group
(section 1) in its ``meta.json`` and carries its own checks in the scenario
file of that group. Frames that
a reset may lose are listed under ``may_drop``. Where a core reset loses
every record, the run is split at the ``hold`` item and checked in two
halves. The table gives each directed case, its checks and the review finding
that it covers (section 2 and 3 of the design review record).

======================  ==============================================================  =========
Case                    Checks beyond the model comparison                              Finding
======================  ==============================================================  =========
top_reset_core          core reset forced in mid-traffic and held until both streams    R6
                        stop; REG_READ during it answers status 1; REG_READ in the
                        first clocks after it answers ID; DISPATCH_COUNT and
                        CODES_USED read zero; the second half is compared alone
top_reset_usb           bridge domain reset forced with a command in flight; a          R6
                        command waiting when it ends is answered correctly
top_reset_tx            DOMAIN_RESET.tx in mid-traffic; frames may be cut only inside   R6
                        the window; replies resume
top_reset_sram          DOMAIN_RESET.sram while timestamps stream at one per 16         R6
                        clocks; TRACE_READ during it answers status 1 with no groups
top_reset_rx0, _rx1     CSR port reset between frames; the held frame starts in the     R2, S1
                        first receive clock after the MAC reset ends and is answered;
                        the other port runs on
top_port_reset_long     CSR port reset from mid-frame, held over 64 core clocks         R2
top_rxc_stop            RXC stopped 10 us in mid-frame while pages wait behind a        R2, S1
                        one-bucket dictionary; the committed pages are answered,
                        port 1 runs on, and port 0 answers traffic after it resumes
top_power_on            RXC absent at power-on; STATUS must show both ports dead and    R2
                        in reset after 50 us; traffic after RXC starts is answered
top_trace_overflow      one timestamp a clock with the SRAM side held 40 us; an         (trace)
                        OVERFLOW word with a count must appear, TRACE_DROPPED must be
                        non-zero and at least the sum of the counts read
column_reset_mid        column reset from port 1 between the fragments of a port 0      R9, S4
                        dictionary, then a rerun column
top_ecc_inject          INJECT arms a single-bit error in a new value, then a           (ECC)
                        double-bit error at the head of a two-entry chain; the arm
                        must be taken, ECC_CORRECTED and ECC_UNCORRECTABLE must count,
                        and the replies, ECC words and counters must match the model
top_first_core          as top_reset_core, with a REG_WRITE issued after the release    R6
                        and before the first core edge; it must answer status 1 and
                        not be performed, and the next command must succeed
top_first_tx            transmit reset forced with every reply in; pages arriving       R6
                        during it wait in both receive buffers at the first clk_tx
                        edge and are all answered afterwards
top_first_sram          SRAM reset forced with a timestamp a clock; words wait in the   R6
                        merge at the first clk_sram edge, and the first SRAM write
                        after it must be the stream position word
top_bridge_clock_stop   bridge CLK stopped 20 us; PLL1 lock must drop within 5 us and   R6
                        RESET_N must go low within 100 ns of the usb domain reset;
                        pages are answered meanwhile; RESET_N rises only after two
                        clk_usb edges and commands are answered again
top_pause               one-bucket walks hold both ports' pages at +200 ppm with        (PAUSE)
                        PAUSE_QUANTA 0x0080; the receive PAUSE request follows the
                        marks of 512 and 256 words and 16 and 8 frames in every
                        clock; every PAUSE carries 0x0080 or zero, a refresh follows
                        after half the pause time (32,768 ns) plus at most one frame,
                        and each episode ends with zero quanta; each PHY model held a
                        frame; PAUSE_SENT equals the PAUSE frames seen;
                        FRAMES_OVERFLOW is zero and the receive peak is 512 to 1,023
                        words
top_mdio                MDIO reads and writes of both PHYs through MDIO_CONTROL, with   R10
                        MDIO_CONTROL read back at each step; the host sees turnaround
                        10 on a read of its PHY and 11 at another address; the PHY
                        model's record of every frame equals the bits sent and read,
                        after 32 preamble ones; identifier, status and control values;
                        two pages sent on port 0 with its receive delay off are not
                        committed and are counted; the RGMII-ID setup by
                        read-modify-write leaves both models at 0x0002 before traffic
top_counter_clear       counter reads during traffic on shared buckets, checked at the   (counters)
                        counter block; a clear between the low and high word of one
                        counter, while values are in flight; a clear with a snapshot;
                        a write with both bits clear takes no copy; COUNTER_CONTROL
                        reads zero; five unmapped counter addresses answer status 2
top_counter_snapshot    snapshot period of 256 clocks during traffic, so periods fall   (counters)
                        due during a send; two COUNTER_CONTROL writes during a send;
                        then, with every reply in, the trace disabled while periods
                        fall due, a snapshot write and a clear, and enabled again
top_first_counter       core reset in mid-traffic; a counter read issued in the first   (counters)
                        core clock answers status 1, and the next read returns zero,
                        the count since the reset; the second half is compared alone
top_chain_damage        a six-entry chain closed into a loop and two bits flipped in    (counters)
                        the third entry of a four-entry chain, through the RAM
                        wrappers; one fragment walks both, one walk ends after 16,384
                        entry reads and one after 3 with ECC_ERROR; CHAIN_LONGEST
                        16,384 and CHAIN_BIN7 1 in bank 3; the transmit side is held
                        in reset so that the model never sees the fragment, and a
                        core reset splits the run
top_mask_each           ROW_GROUP, DATA_PAGE, ERROR and TIMESTAMP masked alone in       (trace)
                        turn, each over a dictionary with values of both ports, data
                        pages and a frame with a broken FCS on both ports; every
                        masked source must meet its mask in its segment
top_mask_order          DISPATCH, then INSERT masked alone in the same traffic; the     (trace)
                        case sets ``order_check`` false
top_mask_change         INSERT masked and enabled four times during dictionaries at     (trace)
                        line rate, with at least one write in the clock of an INSERT
                        word each way, then DATA_PAGE masked over two data pages
top_snapshot_timestamp  snapshot period of 1,024 clocks; with the trace otherwise       (counters)
                        idle, a TIMESTAMP every clock and then every second clock,
                        where each of three sends must leave in 297 consecutive clocks
                        and replace 148 to 149 TIMESTAMP words; then data pages at a
                        TIMESTAMP every second clock, where every send must end within
                        746 clocks of its snapshot clock, the line-rate figure of
                        Specification, section 11.4
top_snapshot_backlog    snapshot period of 1,024 clocks and a TIMESTAMP every clock;    (trace)
                        twelve data pages a port, during which some TIMESTAMP must be
                        held and every send must end within 746 clocks of its
                        snapshot clock; then the trace idle, where each of three sends
                        must leave in 297 consecutive clocks with no other word
top_trace_read_cap      trace reader stopped while a TIMESTAMP every clock fills the    (trace)
                        readout FIFO; a TRACE_READ for 100 groups with more than 512
                        words visible to the parser's plan must return exactly 64
top_mask_error_only     every source but ERROR masked, snapshot period of 1,024         (counters)
                        clocks, traffic with dropped frames; no send broken, at least
                        three sends, each taking 297 clocks plus one for every ERROR
                        word inside it, and the last snapshot equal to the register
                        reads
top_pause_short         PAUSE_QUANTA 1 on port 0 and 2 on port 1, written with the      (PAUSE)
                        port disabled; a chain of 60 values in one bucket on each
                        port, then 40 one-value fragments of that bucket back to back;
                        no port may end three PAUSE frames in a row while a committed
                        reply waits; every request answered within 2 ms of the
                        release, or the run ends at once; every PAUSE carries the
                        quanta of its port or zero, and the last one zero
top_stamp_period_0_1    TRACE_CONTROL 0x003F0000 + p at p = 0, then p = 1, each over    (trace)
                        four dictionaries of 724 values a port, 30 % of them found in
                        earlier dictionaries, in fragments of 181 values back to back;
                        the trace of each period is read out at the default period
                        and no OVERFLOW word may follow
top_stamp_period_2_4    as top_stamp_period_0_1 at p = 2, then p = 4                    (trace)
top_swap_order          a data page that swaps in 10 of 12 values without LAST, and a   (order)
                        column reset from the other port whose frame ends 8 ns before
                        to 80 ns after the page frame, in byte steps at two phases
                        4 ns apart against the core clock, with each port sending the
                        page in turn (48 rounds); each port must meet both the swap
                        ahead of the grant (DICT_INCOMPLETE) and the swap held to the
                        reopen (COLUMN_RESET), and the model places every swap by the
                        DISPATCH words ahead of its ROW_GROUP word
top_port_reset_clear    30 of 31 values without LAST on one port, a column reset from   (order)
                        the other, and PORTn_CONTROL.reset of the first port set for
                        3 us from 1, 2, 3 and 4 us after that frame, each port in
                        turn; every port reset request must fall while clear_busy is
                        high, every swap must carry COLUMN_RESET, and
                        ROW_GROUPS_FAILED must rise by one a row group
top_port_reset_grant    10 of 12 values without LAST on one port, a column reset from   (order)
                        the other, and PORTn_CONTROL.reset of the first port written
                        with the host held and the bridge not stalling; a first round
                        measures the write and grant times, then 17 rounds on each
                        port place the request from 4 clocks before to 4 clocks after
                        the grant in 10 ns steps; each port must meet both the port
                        reset ahead of the column reset (PORT_RESET) and after it
                        (COLUMN_RESET), and the model places every port reset by the
                        DISPATCH words ahead of its ERROR word
every case              bank scoreboard, Gray steps, pin rules of all models            R3, R7
every case              trace loss count of section 6.2, ECC counters and ECC words     (trace)
                        against the model
every case              merge backlog: at most 119 words sent from each clock with an   (trace)
                        event row in the merge input stage until the queue holds one
                        row or none, and no row lost from then until the next event
                        row (Specification, section 11.4)
every case              counter snapshots, register reads and the model's chain         (counters)
                        counters (section 6.3)
======================  ==============================================================  =========

The checks of top_snapshot_backlog and top_trace_read_cap, the backlog
monitor among them, were seen to fail on the RTL of release 1.2.1. Each
case was run by hand with ``tools/run_case.py`` on a scratch copy of the
tree that took one file from commit 6ff8926, as given below.

=====================  ====================  ===========================================
Case                   File of 6ff8926       Lines of the failed checks
=====================  ====================  ===========================================
top_snapshot_backlog   hy_host_trace_merge   ``trace input stage holds 1000000, expected
                                             0000000`` from the first TIMESTAMP at
                                             period 0, ``merge queue still holds 3 rows
                                             after 120 words sent from the last event
                                             row`` and up to 11 rows, ``TIMESTAMP every
                                             clock, idle after traffic: snapshot from
                                             clock 9348 took 889 clocks with 592 other
                                             words`` for each of the three idle sends
                                             (10,421 errors)
top_trace_read_cap     hy_host_parser        ``TRACE_READ for 100 groups returned 65,
                                             expected 64``, and nothing else
top_trace_overflow     hy_host_trace_merge   ``trace input stage holds 1000000, expected
                                             0000000``, then ``trace row lost at a full
                                             merge queue in an idle trace`` once the
                                             SRAM side was held (2,050 errors)
=====================  ====================  ===========================================

The idle sends of the first run took the 889 clocks with 592 other words
that the backlog left in release 1.2.1, and its sends during the traffic
grew from 297 to 547 clocks as the backlog built up. The checks that the two
new cases met their conditions were seen to fail on the committed RTL under
two plusargs. ``+mask_fault=backlog`` runs the traffic of
top_snapshot_backlog at a TIMESTAMP every 16 clocks and failed with ``no
TIMESTAMP held during the traffic`` and nothing else. ``+read_cap_fault``
leaves the TIMESTAMP period of top_trace_read_cap at its default and failed
with ``0 words visible to the TRACE_READ plan, not more than 512`` and
``TRACE_READ for 100 groups returned 0, expected 64``.

The cases top_pause_short, top_stamp_period_0_1 and top_stamp_period_2_4,
and the case odd_count_tail of ``tools/gen_cases.py``, were seen to fail on
the RTL of commit d3bcafe. Each was run by hand with ``tools/run_case.py``,
with the results given below. The wall times are those of the simulation
alone.

=====================  ================================================================
Case                   Lines of the failed checks
=====================  ================================================================
top_pause_short        ``port 0 sent 3 PAUSE frames in a row while a reply waited``
                       after 339 PAUSE frames, up to 28 in a row, and the same for
                       port 1, with 1 and 2 of 41 requests answered when the scenario
                       ended the run at 0.5 ms (23 s)
top_stamp_period_0_1   ``TIMESTAMP period 0: OVERFLOW words count 137 lost words``, and
                       95 lost words at period 1 (18 s)
top_stamp_period_2_4   206 lost words at period 2 and 9 at period 4 (21 s)
odd_count_tail         every data page of odd count with 0xFF bytes after its codes
                       answered OUT_OF_RANGE with info 1 where the model gives OK and
                       0, and the pages with codes out of range given one more than
                       the model, 18 checks in all (5 s)
=====================  ================================================================

A chain of 60 values holds the engine back long enough for the PAUSE request
to rise, and it stops the ports of top_pause_short within 0.5 ms, where a
chain of 150 values needed more than 2 ms of simulated time. Three of six
seeds of top_stamp_period_2_4 lost no word at period 4 on that RTL, so the
case uses one that did (seed 907). Two periods share one case, because the
new values of four periods would fill the table.

The three cases of the order group were seen to fail on the RTL of release
1.3 (commit d3bcafe), each run once with ``tools/run_case.py``, as given
below.

====================  ===================================================================
Case                  Failed checks
====================  ===================================================================
top_swap_order        ``port 0 frame 9: status DICT_INCOMPLETE (model COLUMN_RESET)`` and
                      11 more pages, three at each phase and port, where the column
                      reset's DISPATCH word and the ROW_GROUP word reached the trace in
                      one clock, and the first ROW_GROUP and DATA_PAGE word that differ
                      on each port (16 failures)
top_port_reset_clear  ``port 0 swapped in 2 row groups, 0 of them with COLUMN_RESET,
                      expected 2`` and the same on port 1, then in the model comparison
                      ``port 0 frame 1: status PORT_RESET (model COLUMN_RESET)`` for all
                      four data pages and the first ROW_GROUP and DATA_PAGE word that
                      differ on each port (8 failures)
top_port_reset_grant  ``the sweep of port 0 reached 18 port resets ahead of the column
                      reset and 0 after it`` and the same on port 1, then ``port 0
                      frame 19: status PORT_RESET (model COLUMN_RESET)`` for the 18
                      pages whose request rose in the clock of the grant or later, and
                      the first ROW_GROUP and DATA_PAGE word that differ on each port
                      (22 failures)
====================  ===================================================================

The checks of the order scenarios that do not fail on that RTL were seen to
fail on the bad inputs below, each in a scratch copy of the tree.

====================  ==================================  ======================================
Case                  Bad input                           Checks that failed
====================  ==================================  ======================================
top_swap_order        sweep cut to 64 to 80 ns after the  ``the sweep of port 0 reached 6 swaps
                      page frame                          ahead of the grant and 0 after the
                                                          reopen``, and the same on port 1
top_port_reset_clear  last port reset 30 us after the     ``the port reset of port 1 30000 ns
                      column reset frame                  after the column reset frame missed
                                                          the clear``, and the swap statuses
top_port_reset_clear  a column reset that counts a        ``ROW_GROUPS_FAILED of port 0 rose by
                      record already failed               4, expected 2``, the same on port 1,
                      (``hy_sequencer_port``)             and the swap statuses
====================  ==================================  ======================================

The counters are checked in every case (section 5.4). Long chains, the top
bin and CHAIN_LONGEST come from one_bucket, lock waits and conflicts from
lane_split, a full table from full_table, and an uncorrectable entry met by
four walks after one entry read each from top_ecc_inject. In these the bank
chain counters are also compared with the model. An INJECT error is always
written at the head of its chain, so the walks that meet it read one entry,
and the deeper uncorrectable entry of top_chain_damage is made by flipping
two bits of a stored word.

The first access after a usb, rx0 or rx1 reset is covered by top_reset_usb,
top_reset_rx0 and top_reset_rx1. Each injection of top_ecc_inject is listed
under ``inject`` in ``meta.json`` with the dispatch number before which it is
armed, and the checker and ``make model-dumps`` arm the model at the same
point. Outcomes that the specification left open are settled in Hythe
Dictionary Unifier Prototype: External Interface, section 9.

6.2 Trace loss count
--------------------

The testbench counts every event word that the trace merge registers and
every ECC word that the engine reports lost, and writes the count to
``trace_count.json`` in the dump folder. The checker requires the count less
the event words read to equal the sum of the OVERFLOW counts read, and
TRACE_DROPPED to equal that sum (External Interface, sections 5.3 and 9.2).
The count needs the design internals, so the Icarus and netlist runs print a
note instead of the first check, and a Verilator run without the file fails.
Snapshot words are produced words like any other, so the count must include
every snapshot word that the merge takes, and the checker counts those read
with the rest. A word of a masked source is not produced, so the count stays
exact with any mask (section 5.6).

A case that writes the mask declares it in ``meta.json``. ``trace_mask``
lists every mask value in effect in order, beginning with 0x3F, the value
at reset. ``order_check`` is true unless given. ``trace_count.json`` adds the
words produced by source, the TIMESTAMP words replaced, the write-clock
counts, the snapshot send figures and ``mask_changes``, where each change
gives its clock, the number of words produced before it and the new mask.
The checks are given below.

===============  ================================================================
Check            Condition
===============  ================================================================
masks applied    the masks of ``mask_changes``, with repeats in a row merged,
                 equal ``trace_mask``
masked words     no word read belongs to a source that the mask in effect at its
                 produced index leaves out. The produced index of a word counts
                 the words read before it and the OVERFLOW counts before it
words by source  with no OVERFLOW word in the trace, the words read of each
                 source, and the snapshot words read, equal the produced counts
model            a source masked by any value is compared with the model as the
                 model's words in order with some left out. ECC words must then
                 be among the model's, and the frame-dropped count is not
                 compared
insertion order  a mask that leaves out DISPATCH or INSERT words fails a case
                 whose ``order_check`` is true, and prints a note that the check
                 did not run where it is false. ``order_check`` false without
                 such a mask fails
===============  ================================================================

A model dump has no mask record. The model leaves out the words of a source
that every value after the first masks, and the checker prints a note in
place of the masked-word check. ``trace_mask`` that is not a list of values
from 0 to 0x3F beginning with 0x3F, and a declared mask with no
``mask_changes`` in a testbench dump, fail. With DISPATCH or ROW_GROUP words
masked the checker cannot place the remap swaps by the trace, so the replay
takes them in port order and prints a note.

Each check was seen to fail once, as given below. The RTL from before the
mask was added ignores TRACE_CONTROL[21:16] and takes a snapshot word only
into an empty queue, so the new cases were first run against it. The checker
tests are in ``model/tests/test_trace_mask.py``, each on a copy of a model
dump laid out as the testbench writes it, with one fault.

==========================================  ==========================================================
Bad input                                   Checks that failed
==========================================  ==========================================================
RTL without the mask                        top_mask_each: input stage against the mask (13 errors),
                                            masked words (14), words by source and the trace loss
                                            count
RTL without the mask                        top_mask_order, top_mask_change and top_mask_error_only:
                                            input stage against the mask (302, 62 and 1,279 errors),
                                            words by source and the trace loss count, and masked words
                                            in two of them
RTL without the mask                        top_mask_error_only: six sends of 596 to 1,020 clocks
                                            against 297 plus the other words inside them
RTL without the mask                        top_snapshot_timestamp: no snapshot sent whole at a
                                            TIMESTAMP every clock or every second clock, and none
                                            during the traffic
TIMESTAMP every clock, then idle            scratch case with data pages at period 0: sends after the
                                            traffic of 889 clocks with 592 other words, against 297
                                            consecutive clocks
TIMESTAMP word added after the mask         masked words
undeclared mask in mask_changes             masks applied
word moved between two sources              words by source
masked word counted as produced             trace loss count
bad or undeclared trace_mask                the meta.json and record checks, for a mask above 0x3F, a
                                            list that does not begin with 0x3F and a declared mask
                                            without mask_changes
INSERT masked, order check expected         insertion order, on a testbench dump and on a model dump
order_check false with no mask              insertion order
partly masked words out of order            model, for two DATA_PAGE words swapped and for one INSERT
                                            word changed
==========================================  ==========================================================

6.3 Lane and bank counters
--------------------------

The testbench writes ``counters.json`` into the dump folder. Every set of
counts in it holds all 148 counters, keyed by the counter code of External
Interface, section 4.4, as a decimal string. The fields are given below.

==============  ================================================================
Field           Contents
==============  ================================================================
latency         counter latency taken by the testbench's own counts, which must
                be 5 (``COUNTER_LATENCY``)
model_chain     true when no clear and no core reset followed the first walk of
                the run, so that the final counts hold every walk
register_reads  every counter read over the register bus once the traffic has
                stopped and the engine is idle, just before the testbench
                requests the last snapshot through COUNTER_CONTROL bit 1
final_counts    the testbench's own counts at the end of the run
snapshots       every snapshot whose SNAPSHOT word the trace merge took, in
                order, with its clock, its expected number, skipped, requested
                and cleared fields, and the testbench's counts at that clock
==============  ================================================================

The checker finds the snapshots of the trace with ``decode_snapshots`` of the
model. A counter is known when its COUNTER_LOW and COUNTER_HIGH words arrive
before the next SNAPSHOT word. An OVERFLOW word also ends the counters of a
snapshot, because the words it stands for may include the next SNAPSHOT
word, so counter words after it belong to no snapshot. Without a loss the
counter words must follow the code order exactly, each low word followed by
its high word, and a send may only stop early. Snapshot words may stand
anywhere between other words, and the INSERT order and every other trace
check ignore them. The checks are given below.

==================  ============================================================
Check               Condition
==================  ============================================================
snapshots           every decoded snapshot equals the record of the same number,
                    the records taken in order, in its skipped, requested and
                    cleared fields and in every known counter
last snapshot       the last decoded snapshot is complete and equals
                    register_reads
testbench counts    register_reads equal final_counts
lane and bank sums  in register_reads and in every complete snapshot, the four
                    lanes add up to the eight banks in each chain bin, in
                    CHAIN_READS and in CONFLICTS, the largest CHAIN_LONGEST of
                    the lanes equals that of the banks, and none is wider than
                    15 bits
model               with model_chain true, every chain bin, CHAIN_READS and
                    CHAIN_LONGEST of every bank in register_reads equals the
                    model's prediction, and so do the lane totals
==================  ============================================================

The model counts one walk for every value that it retires, whatever the
outcome. Its chain length is the number of entries that the model's walk
read, and its bank is bits 2:0 of its bucket. In top_ecc_inject, for
example, the four walks that meet the double-bit error each count a chain of
one in bank 3, which holds their bucket head, although the broken entry is in
bank 0. A run split by a core reset is predicted from its second half, and
model_chain true fails there when the first half had walks.

A sum that takes in a saturated value (0xFFFF_FFFF_FFFF) is not compared, and
a NOTE line names it. A record whose SNAPSHOT word was not read, counters lost
to an OVERFLOW word and counter words outside any snapshot pass only where an
OVERFLOW word may stand (section 6.1): before a core reset, and after it up to
the first DISPATCH word. A run written by the testbench fails without
``counters.json``, and so does a file that does not parse, lacks a field or a
counter, names a code that is no counter, holds a value wider than 48 bits or
gives another latency. A model dump has no counters, and the checker prints a
note for it.

``tests/cases/counters/top_ecc_inject`` is a testbench dump of top_ecc_inject
written by ``tools/gen_cases.py counters``. Its replies and trace come from
the model, with three snapshots spread over the trace, and its lane, conflict,
served-read and lock-wait counts are made up so that every sum agrees. The
tests in ``model/tests/test_counters.py`` pass it, and fail a copy with one
fault for every check above.

7 Make Targets
==============

7.1 Testbench targets
---------------------

The targets of the testbench are listed below.

===================  ==================================================================
Target               Action
===================  ==================================================================
tb-build             builds the Verilator models of every case in ``tests/cases``, one for
                     each scenario group and one without scenarios, side by side
tb-build-none        builds the Verilator model without directed scenarios
tb-lock              runs lane_split alone, the top-level target of the directed fault
                     D002, on the model without directed scenarios
tb-short             checks the directed cases against their generator, then runs every
                     case in ``tests/cases``, eight at a time (CI)
tb-rate              runs the eight full-length cases of ``tools/gen_cases.py rate``,
                     the worst mix ``rate_oldest`` among them, and rate_error_only of
                     ``tb/gen_directed.py`` (group mask), four at a time, on models
                     with the rate monitor, with the rate checks
                     (insertion rate, translation lane load, no PAUSE, no receive
                     overflow), outside CI
tb-icarus            elaborates the RTL with Yosys and runs ``short_frames`` in Icarus
                     with the four-state checks (section 4.1)
tb-gate              writes the netlist of ``make synth`` as Verilog, synthesizing first
                     if the RTL has changed, and runs ``short_frames`` on it in
                     Verilator (section 4.2)
tb-faults            runs top_mdio, top_pause and top_pause_short with each planted host
                     fault of section 8.4, four at a time, and fails unless each run
                     fails with the text of its check (CI)
coverage             runs every case with line coverage, eight at a time, on the coverage
                     model of its group, and reports the RTL figure of the merged
                     coverage against a minimum of 90 %
release              runs every full-size part of a release from one commit and writes
                     its summary (section 7.3)
virtual-board        serves the board file ``BOARD`` from the virtual board until it is
                     stopped, with ``PPM0`` and ``PPM1`` as the receive clock offsets
                     (section 2.4)
virtual-ci           runs the short column of ``tools/gen_columns.py`` end to end on
                     the virtual board with ``hythe`` (section 7.4, CI)
virtual-run          runs the column ``virtual-run`` of ``tools/gen_columns.py`` twice
                     on the virtual board and writes its report (section 7.4)
test-virtual-frames  sends a good frame and one bad frame for each NIC check into the
                     virtual board's socket code, then once more with one expectation
                     wrong, which must fail (section 2.5, CI)
===================  ==================================================================

7.2 Case runs in CI
-------------------

``make tb-short`` first builds the eight Verilator models side by side, each
with ``TB_JOBS`` make jobs (2 by default), and then runs the case folders side
by side, ``TB_CASE_JOBS`` at a time (8 by default), each on the model of its
group. Each case writes its output to ``build/tb/short/<case>.log`` and its
exit status to a file beside it, and keeps its wall-clock limit of 300 s. When
every case has ended, the logs are printed in case order and followed by the line
``tb-short: N of M cases failed``. The target fails unless N is zero, and a
case that left no exit status counts as failed. ``make coverage`` runs the
cases in the same way into ``build/tb/coverage``, with the eight coverage
models built first, and then merges the coverage of every case. The RTL is the
same in every model, so its lines merge across them. One ``make coverage`` on
the six models, with the same job counts as the run below, gave 97.0 % of the
RTL's line points (2,554 of 2,632) in 422 s, the figure of release 1.2.

The wall times of one ``make tb-short`` from an empty build folder are given
below. It ran with ``TB_JOBS=1`` and ``TB_CASE_JOBS=6`` on a machine shared
with other work. The single model that held every scenario group took about
12 minutes to build before the split.

=====================================  ==========
Step                                   Wall time
=====================================  ==========
model none                             88 s
model base                             82 s
model regs                             94 s
model phy                              120 s
model counters                         83 s
model mask                             85 s
six models side by side                120 s
generator check, 39 cases six at once  246 s
tb-short in all                        366 s
=====================================  ==========

The models of the periods and order groups came later and were not part of
that run. The periods model built in 31 to 55 s, and its cases
top_pause_short, top_stamp_period_0_1 and top_stamp_period_2_4 ran in 28 to
33 s, 20 to 22 s and 22 s of wall time on one core. The order model built
alone with ``TB_JOBS=3`` in 25 s, and its cases top_swap_order,
top_port_reset_clear and top_port_reset_grant ran in 35 s, 8 s and 31 s of
wall time on one core.

Outside CI, ``make tb-rate`` builds its two rate models (groups none and mask)
side by side, which took 76 s with ``TB_JOBS=2``. On the split models only
rate_error_only has been run, which passed in 861 s with the figures of
release 1.2 (0.844 values a flowing clock, snapshot sends of 297 to 299
clocks). The eight cases of ``tools/gen_cases.py rate`` have not been run on
them.

``make ci-test`` runs ``tb-short`` in its second stage (``ci-units``) beside
the five unit testbenches, synthesis, the reset crossing check (section
5.7), the planted faults and the host command's tests, six targets at once, and runs its own cases eight at a time
among them. ``tb-faults`` and ``virtual-ci`` (section 7.4) run in the same
stage, on the phy and periods models and the model without scenarios that
``tb-short`` builds as well. Whichever target starts a build first makes it,
and the other waits on its lock.

7.3 Release runs
----------------

``make release`` makes every full-size figure of a release from one commit. It
empties ``build/release``, records the commit, the state of the tree and the
tool versions, and runs the parts below as jobs of one ``make -j``, with
``RELEASE_JOBS`` parts at a time (10 by default). Each part writes its output
to ``build/release/parts/<part>.log``, which ends with a status line holding
the exit status and the wall time of the part. A part that fails does not stop
the others. ``tools/release_summary.py`` then writes ``build/release/summary.md``
and ``summary.json``.

The parts are listed below.

===========  ====================================================  ===================
Part         Run                                                   Starts after
===========  ====================================================  ===================
synth        ``make synth``
pnr-seedN    placement and routing with seed N (the committed      synth
             seed of ``flow/seed``, then 11, 23 and 37), then
             ``tools/timing_report.py`` on its log and net
             report, with every clock of the flow expected
bitstream    ``ecppack`` on the committed seed                     its pnr-seedN part
picture      ``tools/placement_picture.py`` on the committed       its pnr-seedN part
             seed
tb-rate      ``make tb-rate``, with the summary of each case
             copied into ``build/release/rate``
coverage     ``make coverage``
tb-gate      ``make tb-gate``                                      synth
tb-icarus    ``make tb-icarus``
model        ``make model``
virtual-run  ``make virtual-run``, with the report copied into
             ``build/release/virtual-run``
host-rate    ``make host-rate``, the three runs of the host at     tb-rate, coverage,
             line rate on the emulator and their bars              tb-gate, tb-icarus,
                                                                   model, virtual-run
===========  ====================================================  ===================

The host-rate part judges rates in wall time, so it waits for the simulation
parts and shares the machine only with routing. Its three runs go one after
another, each through ``tools/host_rate.py``, which writes the page stream,
starts the emulator, brings the board up and runs ``hythe run`` with every
trace source on. Run a is the generated Parquet column of ordinary overlap
(``tools/gen_columns.py host-rate``, 237 row groups of one million rows,
two seconds of both ports at line rate), run b the dictionary-only stream
(``host-rate-dictionary``, 14,400 row groups of 4,096 values), and run c the
column of run a a tenth as long. The bars of each run are given below.

=============================  ================================================================
Bar                            Condition
=============================  ================================================================
wire busy                      each port at least 0.99 of the time from the start of its first
                               page after the start sequence to the end of its last, by the
                               emulator's report
traffic                        at least 2 s on each port, in runs a and b
checks                         replies, order and counters pass
loss                           no OVERFLOW word in the run's trace and no page lost
cores                          the pump's CPU time over its life, and the emulator's CPU time
                               over the life of the pump, together at most 4 cores
memory                         the peak resident memory of ``hythe run`` with its pump, and of
                               the pump alone, in run a at most 20 % above that of run c
=============================  ================================================================

Each run records the trace words a second, the CPU time and peak memory of
``hythe run`` and of ``hythe pages``, the check time and the emulator's
report in ``build/host-rate/<run>/host_rate.json``.

Each routing run takes one core, a few GB and 40 to 48 minutes, and the four
run at once. A part that needs the output of another runs only if that part
passed. The synthesis, routing, bitstream and picture outputs stay in the
folders named by the content of their inputs, so a second release of the same
sources routes nothing again. The simulation parts and the model checks run
again on every release. ``make -n release`` prints the commands of every part
without running them.

The summary gives the commit and whether the tree was clean, the tool
versions, the result and wall time of each part, the achieved frequency of
every clock on every seed against its target with the hold violations, the
crossing check of each seed, the utilization of the committed seed, the rate
table and the coverage figure. The rate table gives for each case the values a
flowing clock over the run and over its slowest dictionary phase of 2,000
values or more, and the load of the most loaded translation lane over its
data phases of 10 pages or more and over the run. The timing bar is that of the requirements. The
committed seed and at least one of the three others must meet every clock with
no hold violation, no crossing bus over its bound and a zero nextpnr exit
status, and all four must be reported. A seed other than the committed one
that misses is listed with its reason and does not fail the release. Note that
``make seeds`` passes on the committed seed alone, so the release routes the
seeds through its own parts and leaves the judgement to the summary.

The summary, and with it the target, fails in each of the cases below.

* A part exits non-zero, or its log, its status line or the line that carries
  its result is missing.
* The committed seed misses, or none of the three others meets every clock.
* The report of a seed cannot be read, lacks an expected clock, lists a clock
  that is not expected or has no paths, or its net report holds no Gray bus.
* A rate case fails, sends PAUSE or drops a frame, has no dictionary phase or
  no lane load for a translation lane, or loads a lane to 60 % or more over a
  data phase, or the rate summaries do not match the case count of
  ``tb-rate``.
* Line coverage is below 90 %, or a coverage case fails.
* The virtual board run has a run folder that fails its checks, fewer than
  two that pass, or no report.
* The flags of the place-and-route runs contain an allow-fail option.
* A tool version cannot be read.
* The commit or the tree changes between the start and the end of the run.
* The tree has uncommitted or untracked changes at the start.

A changed tree stops the target before any part runs. With
``RELEASE_DIRTY=<reason>`` the target runs anyway, and the summary names the
variable and its value and states that the run is not a release. nextpnr
prints hold results only for violations, so a seed without such a line counts
as having none.

The summary tool is checked in CI by ``make flow-tools-check`` on the release
folders of ``tests/cases/release``. The good folder holds the seed figures of
the run record of the full-size place and route, with seed 37 missing clk_tx,
and three rate summaries, that of rate_oldest as its run wrote it, and must
pass. A run on a changed tree with ``RELEASE_DIRTY`` must pass without
being called a release. Each bad set replaces or removes a few files of the
good folder and must fail with exactly the one failure named in its
``expected.txt``. The bad sets are listed below.

===================  ==========================================================
Set                  Fault
===================  ==========================================================
bad_committed_hold   hold violation on clk_sram of the committed seed
bad_dirty_tree       two changed files and no ``RELEASE_DIRTY``
bad_lane_load        a rate case whose lane 1 carried 60.00 % over a data phase
bad_lane_missing     a rate summary without the translation lane figures
bad_phase_missing    a rate summary without its dictionary phases
bad_missing_clock    the log of seed 11 has no line for clk_usb
bad_missing_log      no log of the Icarus run
bad_missing_section  the coverage log has no coverage figure
bad_no_other_seed    seeds 11 and 23 miss a clock, and seed 37 misses clk_tx
bad_part_failed      the netlist smoke test exited with status 2
bad_rate_case        a rate case sent PAUSE
bad_tree_changed     the commit differs at the end of the run
bad_virtual_run      the second virtual board run failed its order check
===================  ==========================================================

7.4 Virtual board runs
----------------------

``make virtual-ci`` and ``make virtual-run`` run the host command ``hythe``
(Hythe Dictionary Unifier Prototype: User Guide) against the virtual board of
section 2.4, with the environment of ``make software-install`` and a column
from ``tools/gen_columns.py``. Each target writes a board file into its
folder under ``build/virtual`` with ``tools/virtual_board.py board-file``,
starts one virtual board and runs the steps below on it in order. The board
stops after the last step or the first that fails. Each run step waits up to
1,200 s for a reply, because the model runs at about 900 core clocks a
second.

=====  ======================================================================
Step   Command
=====  ======================================================================
1      ``hythe bringup``
2      ``hythe run`` of the column into ``run1``
3      ``hythe run`` of the same column into ``run2``
4      ``hythe report`` of ``run2``
=====  ======================================================================

The board file sets every address register of both ports to a value other
than its reset value, as given below for port n, so a bring-up that leaves a
register unwritten loses that port's replies. The UDP ports of ``send_to``
and ``listen_on`` are free loopback ports taken when the file is written.

===========  ====================  ===========  =====================
Field        Value                 Field        Value
===========  ====================  ===========  =====================
local_mac    06:56:42:4c:00:1n     host_mac     0a:56:42:48:00:2n
local_ip     172.16.n.20           host_ip      172.16.n.10
local_udp    23000 + n             host_udp     24000 + n
===========  ====================  ===========  =====================

The second run finds the table, the remap records and the counters of the
first, so it passes only if its start sequence clears them (External
Interface, section 10.3). ``tools/virtual_board.py check-runs`` then reads
the ``summary.json`` of both run folders and fails unless the replies, order
and counters checks of each are ``pass`` and every row group has the status
allowed. The target fails on a step that fails, on a dropped frame or
datagram, and on any error that the testbench counts.

``virtual-ci`` runs the column ``short`` (four row groups) and allows only
OK. It runs in CI. ``virtual-run`` runs the column ``virtual-run``, with
ordinary overlap, one row group of values in one bucket, and a last row group
that finds the table full. Its run steps must end with status 3, every row
group must be OK or TABLE_FULL, and at least one must be TABLE_FULL. Its
report is written into ``build/virtual/run/report``, and the target prints
the path. It is a part of ``make release``.

8 Planted Faults
================

``make mutants``, which ``make ci-test`` runs beside the unit testbenches,
plants each fault of two tables in its own copy of the tracked files under
``build/mutants`` and runs
the make target of its row there. The run passes only when every live fault
makes its target fail. Both tables are run by ``tools/mutants.py``.

8.1 Drawn faults
----------------

``tests/mutants.tsv`` is written by ``tools/mutants.py draw``, which picks
lines of the unit RTL or of the pin plan at random and gives each one
operator of a fixed list (an inverted compare, a swapped logic operator, a
flipped constant bit, a changed I/O standard). Lines of the host's Python and
C sources are drawn with operators of their own language, and a C line only
where it holds no literal or comment. The target is the unit test of the
line's folder, or ``flow-pins`` for the pin plan. Rows are only appended.
A row leaves the table only when its line is gone or its copy does not
build, and a fault shown to be equivalent stays listed with its reason while
another is drawn. At least three drawn faults must be caught.

8.2 Directed faults
-------------------

``tests/directed_faults.tsv`` holds faults chosen by hand, each against one
rule that no drawn operator is likely to break. A row gives the file, the
exact original line, its replacement, the make target, a text that the
target's output must contain, and a note. The text keeps a fault that fails
its target for another reason, such as a lint error, from counting as caught.
The original line must occur exactly once in its file, and a row whose line
is gone or occurs twice fails the run until the row is mended.
``tools/mutants.py directed`` runs this table alone.

8.3 Results
-----------

The faults and the results of one ``make mutants`` run on commit 4594c91 are
given below. The run took 147 s, of which the directed fault took 39 s. In
a later ``make ci-test`` on commit 5512b6c every row gave the same result,
and D001 took 45 s.

====  ===================================  ========================================  ===========  ===============
ID    Line                                 Fault                                     Target       Result
====  ===================================  ========================================  ===========  ===============
M001  ``hy_port_rx_mac.sv``, header check  ``==`` inverted                           test-port    caught, 32 s
M002  ``hy_sequencer_port.sv``, reset of   ``1'b0`` to ``1'b1``                      test-core    equivalent, not
      frame_done                                                                                  run
M003  ``hy_host_trace_merge.sv``, loss     ``!=`` inverted                           test-host    caught, 48 s
      word valid
M004  ``constraints/pins.txt``,            LVCMOS33 to LVCMOS25                      flow-pins    caught, 1 s
      sram_adv_ld
M005  ``hy_host_csr.sv``, DOMAIN_RESET     ``&&`` to ``||``                          test-host    caught, 26 s
      write
D001  ``hy_retire_queue.sv``, lock         write trackers left out of the lock       test-engine  caught, 39 s
      compare over the write trackers      compare, so a bucket lock ends at
                                           retirement instead of at the head
                                           write-done
====  ===================================  ========================================  ===========  ===============

The rows added with the counters gave the results below, in ``make
ci-test`` on commit 8edbbb0 while four routing runs shared the machine, for
M006 in ``tools/mutants.py run --only M006`` on commit de2e63c, and for M008
in ``tools/mutants.py run --only M008`` with the tap sums of release 1.2.
M006 left the table when the tap sums moved into a combinational block and
its line was gone, and M008 was drawn from the counter RTL in its place.

====  ===================================  ========================================  =============  ===============
ID    Line                                 Fault                                     Target         Result
====  ===================================  ========================================  =============  ===============
M006  ``hy_counter_taps.sv``, bank bin     ``+`` to ``-`` in the unit index, so the  test-counters  caught, 36 s
      step                                 bank bins land on other units
M008  ``hy_counter_snapshot.sv``, reset    ``1'b1`` to ``1'b0``, so the first        test-counters  caught, 46 s
      value of the cleared flag            snapshot after a reset is not marked
                                           cleared
D002  ``hy_retire_queue.sv``, as D001      lock released at retirement               tb-lock        caught, 773 s
D010  ``hy_counter_snapshot.sv``, send     a write no longer stops a send            test-counters  caught, 41 s
      stop
D011  ``hy_counter_cell.sv``, clear        a clear keeps the events of its clock     test-counters  caught, 41 s
D012  ``hy_counter_read.sv``, read value   a saturated counter reads its wrapped     test-counters  caught, 41 s
                                           value
====  ===================================  ========================================  =============  ===============

M010 was drawn from the trace merge after the TIMESTAMP hold was added, with
``tools/mutants.py draw --count 1 --area rtl/host/hy_host_trace_merge.sv``.
It sets the reset value of ``sync_due`` to 1'b0, so no SYNC word follows a
core reset, and ``tools/mutants.py run --only M010`` on commit b1c248e
caught it with test-host in 45 s. The lines of M003 and M009 in the merge
are unchanged.

D001 is the early lock release that, before the lock scoreboard of the
engine testbench, only the pipeline protocol model caught. The engine
testbench now fails on it with ``walk of bucket 801 started with 2 of its
writes not done``, while every code retired before it stops matches the
golden model. D002 plants the same line and runs ``tb-lock``, so the early
release is also caught at the top level. ``tools/mutants.py directed`` on
commit 5f8da74 caught D001 in 42 s and D002 in 187 s, most of it the
Verilator build of the copy, with ``walk of bucket ... started while its
bucket was locked``. ``tools/mutants.py`` was shown to fail a directed row
whose replacement leaves the line unchanged (survived), a row whose
replacement is a syntax error (the target failed
without the expected text) and a missing directed table. The full model took 12 minutes of that build
by release 1.2, and in a CI run of commit 645bb81 that shared the machine
with five other build and routing jobs the check of D002 passed its 900 s
limit. ``tb-lock`` therefore builds a model without the directed scenarios,
which holds the same RTL, checkers and bank scoreboard, and ``tools/mutants.py
directed --only D002`` then caught D002 in 55 s.

8.4 Planted host faults
-----------------------

The checks of the PAUSE and MDIO cases on the host's own frames and
registers cannot be reached by a fault in the RTL alone, so the host breaks
each rule on request. A run with ``+phy_fault=NAME`` breaks one rule, and the
scenario stops at its first failed check, so such a run takes a few seconds.
``make tb-faults`` builds the phy and periods models, runs every fault on the
model of its case and passes only when each run fails with the text of its
check in its simulation log. The faults and the checks that they fail are
given below.

================  ====================================================  ===================================
Fault             Host behaviour                                        Check that fails
================  ====================================================  ===================================
mdc_low           writes MDC low and high without waiting for the       ``MDC low time short``
                  first answer
mdc_high          the same for MDC high and low                         ``MDC high time short``
setup             changes MDIO in the write that raises MDC             ``setup to MDC short``
start             sends start bits 00                                   ``start 00``
opcode            sends opcode 11                                       ``opcode 11``
hold              leaves MDIO driven low after the frame                ``not released after a frame``
control_at_start  writes MDIO_CONTROL before the value at start is      ``reads 00000019 at start``
                  read
readback          writes MDIO_CONTROL with the MDIO output bit          ``reads 8 after a was written``
                  inverted from the value that it expects
pause_quanta      writes PAUSE_QUANTA with bit 0 inverted from the      ``PAUSE_QUANTA reads 00000081``
                  value that it expects
quanta_swap       writes the PAUSE_QUANTA of each port of               ``PAUSE 0 carries quanta 2,
                  top_pause_short with the value of the other port      PAUSE_QUANTA is 1``
early_check       checks the PAUSE frames of port 0 of top_pause_short  ``port 0 ends without a PAUSE with
                  at its first PAUSE, while the request is still high   zero quanta``
================  ====================================================  ===================================

All eleven were caught. The nine of top_mdio and top_pause took 13 s in
all, and quanta_swap and early_check took 10 s and 17 s of simulation on a
machine shared with other work, because they run until the first PAUSE.
The read-back and start-value checks were also run once by hand against
faults in ``hy_host_csr``, each in a model of its own, because the top-level
model takes 6.5 to 9 minutes to build. They are given below.

=========================================  ==========  ====================================================
RTL fault                                  Case        First failure of the check
=========================================  ==========  ====================================================
MDIO_CONTROL bit 1 reads the drive bit     top_mdio    ``port 0 MDIO_CONTROL reads 8 after a was written``
MDC set by the reset of MDIO_CONTROL       top_mdio    ``port 0 MDIO_CONTROL reads 00000019 at start``
PAUSE_QUANTA read in bits 31:16            top_pause   ``port 0 PAUSE_QUANTA reads 00800000``
=========================================  ==========  ====================================================

Each of these three runs took 550 to 620 s, nearly all of it the model
build. ``make test-host`` fails on the second and third faults but passes on
the first, because its only MDIO_CONTROL write sets the output and drive bits
together, so that fault is caught at the top level alone.

9 Status
========

9.1 Results
-----------

The release runs of commit af4e4ac (release 1.2.1) were made by one ``make
release`` on a fresh clone (runs/release-1.2.1.md), as were those of releases
1.2, 1.1 and 1.0 (runs/release-1.2.md, runs/release-1.1.md,
runs/release-1.0.md). The results of the release 1.2.1 run and of the other
runs of the test plan are given below.

========================  ================================================================
Run                       Result
========================  ================================================================
make release              Passed with no failure in 68.1 minutes. Every part below ran
                          in it. All four seeds met every clock, hold too, and no
                          crossing was over its bound.
make coverage             97.1 % of the Verilator line coverage points of the RTL (2,620
                          of 2,698) in the release run, merged over the six models,
                          with every case passing. Verilator counts statement blocks,
                          not every source line.
make tb-rate              All nine rate cases passed in the release run, the ordinary-
                          overlap column at all four clock-offset corners, the worst
                          mix and rate_error_only, with every snapshot whole and no
                          OVERFLOW word. Every translation lane carried 58.83 to 58.86 %
                          of the core clocks over each data phase.
make tb-gate              short_frames passed on the synthesized netlist in the release
                          run.
make tb-icarus            short_frames passed in the release run with no unknown control
                          output.
make virtual-run          Passed in the release run in 648 s. The last row group of each
                          run returned TABLE_FULL and the other five OK, and both runs
                          passed every check.
make tb-short             All 39 cases passed, eight at a time on the six models
                          (section 7.2), in ``.ci/run`` on commit 7f9ad55, which took
                          12.6 minutes on an otherwise idle machine.
make test-software        128 tests passed in three groups of 12 to 28 s.
make virtual-ci           Passed in 53 s with the model built, both runs of the short
                          column passing every check.
make test-counters        Passed on seeds 1 to 6, and in CI on seed 1, with the four
                          counter checks failing on their bad inputs.
make test-virtual-frames  Passed on its own in 2 s with the build, every frame of section
                          2.5 giving its result, and the run with one expectation wrong
                          failed as it must.
========================  ================================================================

The RTL of release 1.3, with the TIMESTAMP hold, the group cap and VERSION
0x00010300, had its release run on commit 2ba2d02 (runs/release-1.3.md),
with every image part passing. On it ``make test-host`` passed on
seed 1 in 46 s with its build, and by hand on seeds 2 to 4. ``make
tb-short`` passed all 41 cases on commit 5e6d056, three at a time in 525 s,
after the models had been built one after another with three jobs in 37 to
76 s each. ``make lint`` and ``make cases-check`` passed.

On commit d3bcafe, the RTL of release 1.3, ``make reset-crossings`` took every
case as expected and failed on ``hythe_top``, with 15 of its 17 crossing
groups not waived. They are the receive MAC reset of each port into the commit
registers and drop counts of its buffer side, DOMAIN_RESET.tx into clk_core
through ``tx_core_reset_n``, the union resets of the trace and readout FIFOs,
and the link reset of ``hy_host_reg_cross`` (runs/reset-crossings.md). Four
runs from an empty build folder on a shared machine took 64 to 83 s, the last
of them with all 13 cases.

The RTL of release 1.3.1, with VERSION 0x00010301, had its release run on
commit c74691a (runs/release-1.3.1.md), with every image part passing. On
the same RTL ``make reset-crossings`` passed with 4 crossing groups, each
waived, and ``make tb-short`` passed all 48 cases, and so did every other
step of ``.ci/run`` on commit 8ffb66d, in 294 s with the release run beside
it.

The RTL of release 1.3.2, with VERSION 0x00010302, had its release run on
commit 028e93c (runs/release-1.3.2.md), with every image part passing. On
the netlist of release 1.3.1, ``make reset-crossings`` fails on the SRAM
count copy as a crossing between clocks, and on release 1.3.2 it passes with
5 crossing groups, each waived (runs/reset-crossings.md). The count copy
phase of ``make test-host`` fails on the host unit of release 1.3.1 with 231
errors and on each of the directed faults D013 to D015, and passes on
release 1.3.2, as does every step of ``.ci/run`` on commit 1c0e84e, in 406 s
with a release run beside it.

The short cases passed again with the virtual board code compiled into the
model, four at a time in 6.1 minutes. The virtual board checks were shown to
fail by hand (runs/virtual-board.md, section 4). A reply sent to a wrong host
MAC, IP or UDP port and a datagram of 1,473 bytes were each dropped and
reported, and the launcher failed those sessions. ``check-runs`` failed on
the run folder whose order check failed. The harness of section 2.5 was also
built against 20 scratch copies of ``virtual_board_dpi.c``, each with one
condition of the transmit checks, the cut at the UDP length, the UDP header
offset or the datagram size limit removed or changed, and failed on every
copy at the frame of that condition.

Before the release target was run in full, a run limited to the parts
tb-icarus, model, tb-rate and coverage (``RELEASE_PARTS``) failed, as it
must, on the eight parts left out and on the four seeds without a report. An
earlier run of the same parts failed also on the tree changing during the
run, and a run with an untracked file stopped before any part.

Two faults of the testbench were found by these runs and fixed. The end of a
run was tested on the reply counts in the same step in which a stream raised
them, so a case whose frames were all queued at once (one_bucket) ended
without its replies. It then failed only in the model comparison. The Gray
checks on ``hy_async_fifo`` first took the port resets instead of the union
resets of each side, and failed on the clears that follow a reset of the
other side.

Each check was also shown to fail once on a bad input. The models and
checkers were fed one fault each in a scratch testbench (write data sampled
with OE_N low, RD_N without OE_N a clock before, a Gray step of two counts, a
read of an unwritten slot, a reply with a wrong FCS), and each counted it.
``tools/run_case.py`` failed on an unparsable ``.frames`` line, on a
``meta.json`` without ``ppm``, on a simulated time-out and on missing coverage
data, and ``tb/gen_directed.py --check`` failed on an edited case file. It
also fails on a file in a case folder that the generator does not write, on a
folder that names the generator but is no longer written by it, and when no
case is generated, and ``make cases-check`` fails on a folder that names
``tools/gen_cases.py`` but is not written by it. Each of these was seen to
fail once on such a folder or, for the empty set, on a generator with its
case list emptied.

The PAUSE and MDIO checks were shown to fail in scratch copies of the
testbench, each with the faults below, and both cases then failed. The
results are given below.

=================================================  =============================================================
Fault                                              Checks that failed
=================================================  =============================================================
PHY model drives the second turnaround             host turnaround 11 against 10, and the model's frame record,
bit high                                           on every read of port 0
host sends write turnaround 00 on port 0           the model's write turnaround check, and the control register
                                                   read back unchanged
host sends a preamble of 31 ones on                the model took no frame, then counted a preamble of 49 and
port 1                                             decoded frames out of step
PHY model ignores its receive delay                port 0 committed both pages sent with the delay off, and
                                                   counted no bad frame
receive mark of 520 words in the check             the PAUSE request rule, at the first rise on each port
PHY model ignores PAUSE                            frame starts inside a PAUSE, no frame held, FRAMES_OVERFLOW
                                                   non-zero, replies missing at the time-out
expected quanta 0x0081                             every PAUSE with 0x0080 failed
PHY model counts one PAUSE too many                PAUSE_SENT against the model's count, and a release with no
                                                   open PAUSE
expected refresh after 48 clk_tx clocks a quantum  every refresh, seen after 32,784 ns against 49,152 ns
PHY model drops the PAUSE with zero                no release at the end of the episode, and PAUSE_SENT against
quanta                                             the model's count
=================================================  =============================================================

A run in which the scenario did not wait for the traffic failed the checks
for no PAUSE request, fewer than three PAUSE frames and a receive peak below
512 words.

9.2 Four-state and netlist runs
-------------------------------

Before the changes below, ``make tb-gate`` counted every page in PAGES_BAD and
sent no reply, and vvp crashed in ``make tb-icarus`` before the first reply.
Both runs took ``short_frames``. The results before and after are given below.

==============  ============================================  ==========================================
Run             Before                                        After
==============  ============================================  ==========================================
make tb-gate    no reply, every page in PAGES_BAD, no value   passed, 526 model checks, replies and
                dispatched                                    trace identical to the RTL run
make tb-icarus  vvp segmentation fault at 10.19 us            passed, 526 model checks, no unknown
                                                              control output
==============  ============================================  ==========================================

The Yosys ECP5 library declares DP16KD as a black box, with its ports and
parameters but no function. Verilator took the empty module, so every block
RAM read returned zero. The receive buffer of each port is block RAM, so the
page parser saw a zero magic in every header, dropped the page and counted it
in PAGES_BAD, and no reply was ever built. The run record of a run cut at
30 us shows the ports committing frames while nothing behind them moved::

    "port0_frames_committed": 29,
    "port0_pages_bad": 31,
    "codes_used": 0,
    "dispatch_count": 0,

The fix is the DP16KD model of section 4.2. The copy of the Yosys library now
drops every black box, and ``tools/run_case.py`` fails on a netlist cell type
without a model, so an empty cell stops the build. This was shown by a check
of the netlist against the library alone, which failed on DELAYG, DP16KD,
EHXPLLL, IDDRX1F and ODDRX1F.

vvp stopped in ``vvp_fun_signal4_aa::vec4_value``, called from the
``%ix/getv/s`` instruction, at 10.19 us. This was the first TRACE_READ that
returned a group, as its first payload word was stored. ``trace_read``
received each word with ``host_receive(payload[index], ...)``, where
``index`` is the variable of a loop inside an automatic task. Icarus 13.0
evaluates that index after ``host_receive`` returns, but in the context of
``host_receive``, where the loop variable does not exist. A reduced case of
13 lines, in which one automatic task passes ``payload[k]`` as an output
argument to another, leaves the element unknown, and with ``k`` declared in
a loop vvp crashes. The crash was the same with ``-g2009`` and ``-g2012``,
with ``-gshared-loop-index`` and ``-gno-shared-loop-index``, and with vvp run
under ``-n``, ``-i`` and ``-s``. The elaboration of the RTL plays no part, and
the record of the one earlier passing run does not show how it avoided the
fault. The testbench now receives each word into a plain variable and copies
it. After the fix, one X was forced on SRAM OE_N for 100 ns in a scratch copy
of the testbench, and the run counted 13 errors (2 unknown control outputs and
11 SRAM pin errors), so the four-state checks have force.

The remaining failure of the netlist run is the last trace word (a port 0
DATA_PAGE word), which the run never reads out, where the model and both RTL
runs have it. A probe on the readout FIFO of the netlist shows a zero word
(type PAD) written into the FIFO at 2.28 us, after the board reset and before
any trace word was captured. The FIFO then took 333 trace words, identical to
those of the RTL runs, while the SRAM model saw 334 writes and 334 reads. From
16 us on, the ring level read zero while one written word had not yet reached
the FIFO, so the last word stayed in the ring. This points to one read of the
empty ring after the reset, which the level count of the trace SRAM
controller then lacked.

The testbench now fails a trace word that follows a PAD word in a TRACE_READ
response, because PAD only completes a response. The netlist run reports the
fault directly in this way::

    ERROR tb: trace word 600000000 after a PAD word at     10350.0 ns

The model comparison, run by hand on the same dump, gives::

    FAIL trace: 44 port 0 DATA_PAGE words, model has 45
    525 passed, 1 failed

The netlist of commit c526286 failed in the same way, with three trace words
after a PAD word at 10.36 us. The cause was the ODDRX1F model of the
testbench, not the design. It drove its pad through a multiplexer on the
clock, so at the falling edge the pad showed the low half's bit of the
previous clock for one simulation step. The SRAM model is clocked by another
ODDRX1F of the same clock, which rises at exactly that edge, so it stored
every write one word late. In the device the pad changes only after each
edge. The model now drives the pad from one register loaded at both edges,
and the netlist run passes with replies and trace identical to the RTL run.

9.3 Not yet run
---------------

* The netlist run with delays. The models have none, and no timing is
  annotated.
* Unknown outputs in the first 3 us after the board reset. In the four-state
  run TX_CTL of both ports was unknown at the first TXC edges, while the board
  reset was still held.
* The four-state run of any case other than ``short_frames``.
* The transmit clock delay of the PHY, which the PHY model stores without
  acting on it (section 2.1).
* The RTL faults of section 8.4 in CI. They were run once by hand, because
  each needs a model of its own.
* Receive errors (RX_ER) inside frames, which the token stream supports but no
  case uses yet.

10 Host Software Tests
======================

10.1 Test set-up
----------------

The unit tests of the host command in ``software/tests`` run ``hythe`` as a
user runs it, through ``python3 -m hythe_host``, and judge it by its exit
status, its standard error and the files it writes. Their expected values are
derived from Hythe Dictionary Unifier Prototype: User Guide and External
Interface, sections 3, 4, 5 and 10, with the reference model for pages,
replies, trace words and counter predictions. The columns come from
``tools/gen_columns.py`` and are written into a temporary folder, so no
generated file is committed.

Commands that reach a board run against a fake board in the test process.
It is a Unix-domain stream socket for the bridge and two UDP sockets on the
loopback interface for the ports, with the behaviour given below.

=====================  ======================================================================
Part                   Behaviour
=====================  ======================================================================
bridge                 REG_READ, REG_WRITE and TRACE_READ words of External Interface,
                       section 4.1, answered in order, every command logged with its order
register file          reset values of sections 4.2 and 4.3, port offsets 0x01 to 0x09
                       ignored while ENABLE is set, status 2 for unmapped addresses, status
                       1 for a chosen number of accesses to a chosen address
counters               148 counters from the model's walks since the last clear, or fixed
                       values, read through one high-word latch set by the low-word read
trace                  a queue of words, filtered by the source mask and trace enable,
                       read out in groups of nine words with PAD completion
snapshots              a COUNTER_CONTROL write queues a SNAPSHOT word and 296 counter
                       words, with the cleared flag of section 5.4
PHY                    a clause 22 PHY on MDIO_CONTROL, driving each read bit after the
                       MDC rising edge, with the delay register at 0x0C02
ports                  each request answered by the reference model in arrival order,
                       with the column reset reply held back 0.1 s as the table clear
                       would hold it
=====================  ======================================================================

The fake board can also corrupt one reply, keep one port silent, delay
replies, flip bits of a register read, add OVERFLOW words and offset a
counter from the model. ``test_fake_board.py`` checks the fake board itself
with its own bridge client and a clause 22 read.

10.2 Generated columns
----------------------

``tools/gen_columns.py NAME --out PATH [--format parquet|column] [--seed N]``
writes one column as Parquet through pyarrow, uncompressed, or as a column
file. A column file holds the values that the Parquet file decodes to. In
the Parquet files marked below, dictionary indices 2k and 2k + 1 are swapped
in every dictionary-encoded data page after writing, so the dictionary page
no longer lists the values in the order of first occurrence. The swap keeps
each page's bit width, so no size or offset in the file changes. The names
are given below.

====================  ==========================================================================
Name                  Column
====================  ==========================================================================
short                 int64, 4 row groups of 100 to 300 rows with 40 % overlap, 2 to 5 nulls
                      each, one dictionary above 181 values, 64-row write batches, swapped
virtual-run           int64, 6 row groups of 4,000, 4,000, 256, 4,000, 4,000 and 4,096
                      values, 1,000 shared with the row group before, the third row group
                      in one bucket (``bucket_values``), 17,352 distinct values, so the
                      last row group finds the table full
paging                int64, 400 values over 1,800 rows, then 181 values over 724 rows and
                      182 values over 725 rows
dictionary-limit      int64 row groups of 100, 4,097 and 4,096 values
plain                 short without dictionary encoding
mixed                 a chunk dictionary encoded throughout and one whose writer falls
                      back to PLAIN after its first pages, swapped
fixed16, decimal      16-byte fixed-size binary and decimal128(38, 2)
string                a string column
type-T                each type of the column file, bool and 3-byte fixed-size binary,
                      with extreme values, signed zero and a null, swapped
====================  ==========================================================================

10.3 Test groups
----------------

The tests are listed below by file.

=====================  ======================================================================
File                   Checks
=====================  ======================================================================
test_columns.py        generator shape and seeding, value bytes of every type for Parquet
                       and column files, local codes from the dictionary page and then by
                       first occurrence, fragments, data pages and header fields, nulls,
                       the three refusals with their text and status 3, unreadable inputs,
                       bad usage, a column chosen by name, a row group of nulls only
test_board.py          register names and addresses, writes, retries on status 1, the
                       counter latch rule and ``--json`` fields, bring-up order, PHY delay
                       bits, the 10 ms wait and the read-back lines, a missing bridge
test_run.py            start and end sequence, port assignment, window, rate, TRACE_READ
                       commands in flight, run folder files, summary, reply and counter
                       checks, TABLE_FULL, a refused row group, OVERFLOW accounting,
                       insertion order with masked sources and a corrupted INSERT word
test_trace.py          decoding of raw files built with ``pack_groups``: word counts,
                       OVERFLOW sum, snapshots, masked sources, capture from the board
test_report.py         figures of every interval, unit and quantity in ``report.csv`` and
                       ``report.json``, cleared snapshots, counters lost to an OVERFLOW
                       word, the model column, ``not comparable``, nulls, missing files
=====================  ======================================================================

``make test-software`` installs the checkout into ``build/venv`` with ``make
software-install`` and runs the files in three groups side by side, because
every command start pays for the pyarrow import. The groups took 23 to 36 s
each under a machine load of 15.

Where the guide leaves a detail open, the tests take the reading below.

* Data pages of a row group are numbered from 0.
* A register command is sent at most 17 times, the first time and 16 retries.
* ``hythe run`` with DISPATCH or INSERT masked exits with status 0 and the
  order check ``not run``.
* The text outputs of ``trace decode``, ``counters`` and ``report`` are checked
  only for the figures they must show, each type name with its count on one
  line, and each null count on a line with its row group.
* The snapshot taken by the clear of a run start is not marked cleared, and
  the snapshot after it is (External Interface, section 5.4). Section 10.3 of
  that document says that the clear takes a snapshot marked cleared, which
  disagrees.

10.4 Checks seen to fail
------------------------

Every group was run once with a fault in a scratch copy of the tests, of the
fake board or of the host package, and failed as given below. The mapping,
refusal and report faults are wrong expected values or a corrupted page
stream.

====================================================  ============================================
Fault                                                 Tests that failed
====================================================  ============================================
TABLE_FULL expected in row group 4 of virtual-run     test_virtual_run_case_shape
int8 expected as 1 byte instead of 4 sign-extended    test_parquet_mapping and
                                                      test_column_file_mapping of type-int8
local codes expected by first occurrence              test_parquet_mapping of short
float64 expected big-endian                           both mappings of type-float64
last byte of the third page of a stream corrupted     test_parquet_mapping of short,
                                                      test_column_file_mapping of int8 and uint8
0xFF expected for an int8 of -1                       test_known_values of type-int8
``exceeds 4095`` and ``value of 15 bytes`` expected   test_dictionary_over_limit,
                                                      test_value_too_wide of fixed16 and decimal
``variable length type`` expected                     test_variable_length_type
one null too many expected                            test_parquet_mapping of short
fragments expected at most 180 values                 test_parquet_mapping of paging
LAST expected on the first fragment                   test_parquet_mapping of paging
dictionary size one higher expected in data pages     test_parquet_mapping of short
CODES_USED placed at 0x006 in the fake board          test_global_register_names
16 sends expected on status 1                         test_domain_in_reset_gives_up
counter values expected one higher                    test_counters_json
fake latch returns one more                           test_counters_json, test_counter_latch
host reads the high word before the low word          test_counters_json, test_counters_latch_order,
                                                      test_counters_table, test_counters_file
host sets ENABLE before the address writes            test_bringup and three other bring-up tests
fake PHY flips data bit 11 of a read                  test_bringup_phy_delays, test_mdio_frames
PHY delay register expected unchanged                 test_bringup_phy_delays
each read-back value plus one expected in the output  test_bringup
host does not wait for the column reset reply         test_start_sequence
host skips the counter clear                          test_start_sequence
host skips the drain                                  test_trace_file (stale TIMESTAMP first)
window 2 expected with ``--window 3``                 test_window
pacing ten times slower expected                      test_rate
one TRACE_READ in flight expected                     test_trace_queue
status 0 expected for a refused row group             test_refused_row_group_not_sent
row group 4 expected TABLE_FULL                       test_table_full
lost count 13 expected for OVERFLOW counts 5 and 7    test_overflow_accounting
no corrupted reply, no counter offset, no silent      test_reply_unequal_to_model,
port, no read-back fault                              test_counters_unequal_to_model,
                                                      test_port_without_replies,
                                                      test_bringup_read_back_differs
word counts one higher, OVERFLOW sum 52 expected      test_word_counts, test_overflow_sum
status 0 expected with ``--expect-order`` masked      test_masked_source_order of both sources
INSERT word left intact                               test_decode_order_with_a_wrong_code
first capture word expected missing                   test_capture
first page of a stream expected missing               test_run_from_page_stream
status 1 for bad usage, 3 for unreadable inputs       test_bad_usage, test_unreadable_input
one dictionary value expected for all nulls           test_all_null_row_group
no null expected in a named column                    test_column_by_name
differences expected at a cleared snapshot            test_report_csv_figures
CHAIN_LONGEST expected as a difference                test_report_csv_figures
mean expected over one walk more                      test_report_csv_figures
mean expected 0 where there are no walks              test_report_csv_figures
totals expected from the last snapshot                test_report_csv_figures
no counter expected lost                              test_report_lost_counters
model column expected one higher                      test_prediction_equal
no clear inside the run expected                      test_report_clear_inside_run
host differences a cleared snapshot                   test_report_csv_figures
====================================================  ============================================

10.5 Results
------------

All 134 tests passed against the host package of commit 7a86df6, with the
package's own smoke tests among them. No place was found where the host
command and the user guide disagree.

The tests do not cover the following.

* A real board, the virtual board of the top-level testbench, or line rate.
* PAUSE handling, the NIC and the static neighbour entries.
* ``--timeout`` beyond one silent port, and a bridge that stops in the middle
  of a response.
* The layout of the ``counters`` table and of the text report, beyond the
  figures they must show.
* The pass and fail lines of ``hythe bringup`` for the PHY register, beyond
  the exit status.

11 Pump and Emulator Tests
==========================

11.1 Test set-up
----------------

The pump (``hythe-pump``) and the line-rate board emulator
(``hythe-emulator``) are tested as programs, through their sockets, bridge
and files, by ``software/tests/test_pump.py`` and
``software/tests/test_emulator.py``. The expected values are derived from
Hythe Dictionary Unifier Prototype: External Interface, sections 3, 4.1, 5
and 10, and User Guide, sections 4.4, 6 and 9, with the reference model for
replies, trace words and counters. The tests were written before the two
programs and judge them by those documents alone. The keys of the emulator's
report are the exception, because the documents name only its quantities,
so a test finds each figure by the words of its quantity.

The pump is taken from ``hythe_host/bin`` in the library of the environment
that ``make software-install`` builds, and the emulator from
``build/emulator/hythe-emulator``. ``HYTHE_PUMP`` and ``HYTHE_EMULATOR`` name
other files. A test that finds no program fails. Every process, socket and
wait of the tests has a time limit, and every socket is on the loopback
interface.

The pump runs against the counterparts below, which live in the test process
(``software/tests/pump_board.py``).

=============  ===========================================================================
Part           Behaviour
=============  ===========================================================================
responder      one UDP socket for each port. Every request that is not dropped is
               answered by the reference model in arrival order, and its reply leaves
               after a set delay, in request order on its port. Every request and reply
               is logged with its time, with the peak of requests without a reply. A
               request can be dropped, a reply edited, two replies swapped, a reply sent
               twice, and a port kept silent. For long streams of data pages without
               a dictionary it echoes each one as NO_REMAP without the model.
trace bridge   a Unix-domain socket, or one end of a socket pair whose other end the
               pump inherits. REG_READ (VERSION reads 0x00010300), REG_WRITE and
               TRACE_READ are answered in order after a set round trip, TRACE_READ with
               at most 64 groups of TIMESTAMP words made available at a set rate. Every
               command, the peak of commands in flight and every word handed out are
               logged. One TRACE_READ can be cut after its header and five words, or
               left without any answer, after which TRACE_READ is ignored until a
               REG_READ arrives. For the queue depth test it runs in a process of its
               own.
run folder     ``trace.raw`` holds two groups and ``dictionary.rpl`` its header and the
               column reset record of a start sequence before the pump starts, as
               ``hythe run`` leaves them.
=============  ===========================================================================

The page streams are written by the tests from small columns with 40 %
overlap between row groups, in fragments of up to 181 values and data pages
of up to 724 codes. The emulator is started afresh for every test and is
driven as the host drives a board, by requests to its ports, by replies
taken with their kernel receive time stamps, and by commands on its bridge.
Where a test needs the state of a run, it writes TRACE_CONTROL, drains the
trace and sends one column reset on port 0 alone, as ``hythe run`` does.

11.2 Pump tests
---------------

The pump tests are listed below. The nine tests of the plain run read one
run of six row groups with a window of 2, replies 10 ms late and the trace
drained throughout.

=============================================  ===========================================================
Test                                           Checks
=============================================  ===========================================================
plain run                                      result ``complete`` with no page lost, each port's pages
                                               in stream order with row groups alternating from port 0,
                                               the counts of each port, every key of ``pump.json`` and
                                               every option in its settings, ``row_groups.jsonl``,
                                               ``dictionary.rpl`` with the start record kept and every
                                               dictionary page and reply in sending order, no
                                               ``data.rpl``, ``trace.raw`` equal to the host's groups and
                                               every group handed out in order, 16 TRACE_READ commands of
                                               64 groups in flight and none left at the hand-back,
                                               VERSION read before the first TRACE_READ
test_trace_command_counts                      the trace counts of ``pump.json`` are TRACE_READ counts
test_reply_socket_buffers                      each reply socket's receive buffer is the window times
                                               4,096 bytes, for windows of 5 and 32, as ``ss`` reports it
test_window_on_each_port                       windows of 3 and 32 reached and never passed on both ports
test_assignment_counts_refused_row_groups      ``--assign 1,0,0`` over five row groups, the second refused
test_odd_json_records                          a ROW_GROUP without ``refused`` or a COLUMN or ROW_GROUP
                                               body that does not parse gives exit status 0, or 2 with
                                               one ``hythe-pump:`` line, and never a crash
test_stream_refused, test_usage_errors         exit status 2 and one ``hythe-pump:`` line for a cut
                                               record, no END, END pages or row groups one high, an
                                               unknown record type, a wrong magic, a record length past
                                               the end of the file, no ``--stream``, a missing file and a
                                               port without its send address
test_loss_by_later_reply                       the dropped LAST fragment declared lost by the next reply
                                               in less than the 2 s deadline, its row group LOST, its
                                               data replies DICT_INCOMPLETE and accepted, its log record
                                               in state 1 with no reply
test_last_page_lost_by_deadline                the last page of port 1 lost by the 0.3 s deadline, and the
                                               run ends
test_lost_dictionary_gives_no_remap            NO_REMAP data replies after both fragments were lost
                                               accepted, the row group LOST
test_middle_fragment_lost                      FRAGMENT_GAP data replies after the middle fragment was
                                               lost accepted, the row group LOST
test_fragment_gap_without_loss                 a stream with a fragment left out gives its row group the
                                               status FRAGMENT_GAP
test_out_of_order_replies                      two replies swapped: one page lost by the later reply and
                                               the late reply unmatched
test_unmatched_reply                           a reply sent twice counts one unmatched reply
test_data_failures                             one spoiled data reply (a translated code, the OUT_OF_RANGE
                                               count, NO_REMAP changed to DICT_INCOMPLETE, a count one
                                               short) is one data failure of its port and row group with
                                               one description, and the exit status stays 0
test_data_problems_kept_to_sixteen             20 data failures, 16 described
test_data_log_kept_on_request                  ``data.rpl`` with ``--keep-data-replies``, with its header
test_dictionary_log_created_by_pump            ``dictionary.rpl`` with its header where the pump creates it
test_trace_queue_option                        ``--trace-queue 4`` keeps 4 commands in flight
test_trace_queue_kept_full                     at least 14 of 16 commands in flight on average against a
                                               bridge in a process of its own with a 2 ms round trip
test_resynchronization_after_unanswered_read   after a response cut after five words, or a TRACE_READ
                                               with no answer, the pump waits out the deadline, reads
                                               VERSION, resumes TRACE_READ, keeps every whole response
                                               in order and lists one gap at the right word offset with
                                               the bytes it discarded (24 or none)
test_bridge_handed_over_by_descriptor          ``--bridge fd:N``
test_rate_cap                                  ``--rate-cap 4`` keeps each port at or below 4 Mbit/s
test_memory_does_not_grow_with_the_stream      the peak resident memory for 8,000 pages is within 20 %
                                               and 2 MB of that for 800, with a responder that answers
                                               data pages of row groups without a dictionary with
                                               NO_REMAP by echoing them, to keep up
test_time_limit                                ``--limit 1`` ends a run whose port never answers with
                                               exit status 3 and result ``time limit`` within 4 s
=============================================  ===========================================================

Where the documents leave a detail open, the tests take the readings below.

* A lost page is of kind dictionary when its kind begins with ``dict``, and
  its reason is the later reply or the deadline when it holds ``later`` or
  ``deadline``.
* The trace ``words`` of ``pump.json`` may count eight or nine words a group.
* Options in the settings of ``pump.json`` may be named with dashes or
  underscores.

11.3 Emulator tests
-------------------

The emulator tests are listed below. The wire time of a frame of UDP payload
P is (max(64, P + 46) + 20) x 8 ns, 12.304 us for 1,472 bytes.

=========================================  ===============================================================
Test                                       Checks
=========================================  ===============================================================
test_ready_line_stop_and_report            the ready line, exit status 0 on SIGTERM, every quantity of
                                           the report
test_first_request_after_ready             a request sent at once after the ready line is answered, in
                                           ten fresh starts
test_limit_ends_the_emulator               ``--limit 1`` ends it with status 3 and a report
test_identity_registers                    ID, VERSION 0x00010300, TRACE_CONTROL and port reset values
test_request_socket_buffers                receive buffers of 212,992 bytes on both request sockets
test_short_column_equals_model             four overlapping row groups on both ports: every reply equal to
                                           the model replayed in dispatch order, DISPATCH and INSERT words
                                           and each port's ROW_GROUP and DATA_PAGE words equal to the
                                           model's, CODES_USED, DISPATCH_COUNT, the STATUS idle bit and the
                                           report's counts
test_first_occurrence_across_ports         fragments on both ports sharing a new value: the one dispatched
                                           first gives it the next code
test_dispatch_by_ingress_end               a fragment behind 250 us of port 0 wire is dispatched after a
                                           later one-value fragment of port 1
test_table_full                            five row groups of 4,096 new values: the fifth is TABLE_FULL
                                           throughout, CODES_USED 16,384
test_reply_status_rules                    DICT_INCOMPLETE, NO_REMAP, FRAGMENT_GAP, OUT_OF_RANGE with its
                                           count, nine BAD_PAGE faults, no reply to a short payload or a
                                           wrong magic, every reply equal to the model
test_reply_latency                         a lone full-size request answered no sooner than its wire time
                                           and the latency (10 us, or 2 ms with ``--latency-us``), and
                                           within 20 ms more, after a first request that is not judged
test_bridge_round_trip                     64 commands sent at once answered no sooner than 125 us, the
                                           last within 3 ms in the best of five rounds
test_bridge_round_trip_of_one_command      a median round trip within 350 us over 300 commands sent one
                                           at a time
test_trace_read_at_most_64_groups          TRACE_WRITTEN and TRACE_LEVEL of 546 words, 100 groups asked
                                           and 64 given, and the rest padded
test_source_mask                           INSERT alone, then DISPATCH, ROW_GROUP and DATA_PAGE alone, in
                                           the model's numbers
test_timestamp_period                      TIMESTAMP on multiples of 2^12 clocks at 50 MHz of wall time
test_ring_overflow_without_reader          a TIMESTAMP every clock for 50 ms unread: at most 512K words,
                                           then OVERFLOW before the next words, TRACE_DROPPED and the report
                                           equal to its count
test_snapshot_format_and_counters          a requested snapshot of 297 words equal to the counter reads,
                                           bank chain counters equal to the model, lanes by the rule of
                                           every fourth value, lanes summing to banks, READS_SERVED summing
                                           to walks and entry reads
test_periodic_snapshots                    snapshots every 2^14 clocks, whole, numbered on, none skipped
test_drop_fraction                         ``--drop 0.25`` over 400 requests: 65 to 135 dropped, each with
                                           no reply, one ERROR word of its port with reason CRC, and a
                                           count in FRAMES_CRC_ERROR and the report
test_drop_seed_repeats                     one seed drops the same requests twice, another seed others
test_bridge_reset                          ``--bridge-reset-after 0.4`` with 300 TRACE_READ commands unread:
                                           commands in flight unanswered, VERSION then answered in step,
                                           every TIMESTAMP missing counted by the OVERFLOW words around it
                                           except the words of the one response the reset cut
test_ingress_at_wire_rate                  150 full-size requests sent faster than the wire on one and on
                                           two ports: no reply ahead of its earliest ingress end, the last
                                           within 5 ms of its latest, and the reported wire busy fraction
                                           no lower than the send times allow, less 0.01
=========================================  ===============================================================

Two rules of the emulator cannot be seen from outside. Arrival times are
kernel time stamps, so two ports never tie and the rule of port 0 first on a
tie is not tested. The order in which walks end is seen only in a snapshot
taken while values are in flight, which no test compares.

11.4 Runs of hythe on the emulator
----------------------------------

Two targets run ``hythe`` against the emulator through ``tools/virtual_board.py
serve --line-rate`` and stop by themselves. ``make emulator-ci`` runs
``hythe bringup``, one ``hythe run`` of the column ``short`` (seed 2) and
``hythe report``, with the receive clocks at +200 and -200 ppm, and passes
when every check of the run passes and every row group is OK. ``make
emulator-loss`` runs seven row groups of a million rows of the column
``host-rate`` at 20 Mbit/s a port, about four seconds of pages, with 0.07 %
of the requests dropped (seed 4) and one bridge reset 1.5 s after the first
request, which falls inside the pump's part of the run.
``tools/check_lost_pages.py`` then requires the checks below.

* The lost pages of each port in ``pump.json`` are as many as the requests
  that the emulator dropped on it, and at least one was dropped.
* ``summary.json`` lists the same lost pages, with their count.
* Every row group with a lost page is LOST in ``summary.json`` and
  ``row_groups.jsonl``, and every other row group is OK.
* The replies, order and counters checks pass, the pump's result is
  ``complete``, and the emulator reports one bridge reset.
* The pump resynchronized if the reset discarded a response, and not
  otherwise.

The check must then fail on a copy of the folder whose ``summary.json`` lists
one lost page fewer. Seed 4 keeps the column reset of the start sequence,
because a run does not survive losing it. The pump refills its TRACE_READ
queue in bursts (section 11.6), so the reset finds commands in flight in
some runs only, and the target prints how many responses it discarded.

11.5 Checks seen to fail
------------------------

Every test of both files compares one of its figures with a wrong value when
``HYTHE_TEST_FAULT`` is ``expectation``, and ``make test-host-faults``, which
runs in CI, fails unless every test then fails. The counterparts of the pump
also take the faults below, and the tests that each failed are listed.

==============  ==========================================  ======================================
Fault           Change                                      Tests that failed
==============  ==========================================  ======================================
swap            replies 1 and 2 of each port swapped        plain run, row groups, dictionary log,
                                                            every loss and data check test (14)
drop-none       no request dropped                          the four loss tests
edit-none       no reply edited                             the data failure tests, unmatched reply
answer-all      no port kept silent                         test_time_limit
short-response  every tenth TRACE_READ header one group     trace order, resynchronization,
                high                                        descriptor hand-over, time limit
deaf-none       no TRACE_READ cut                           test_resynchronization_after_unanswered_read
intact-stream   the good stream in place of each bad one    the seven stream refusals
==============  ==========================================  ======================================

``tools/check_lost_pages.py`` is seen to fail in every run of ``make
emulator-loss`` (section 11.4). The planted fault M011 of
``tests/mutants.tsv`` inverts the test for a missing key in the pump's JSON
reader, so a ROW_GROUP record without ``refused`` crashes the pump and a
refused row group is reported OK in ``row_groups.jsonl``. It survived ``make
test-pump`` at first, because no stream lacked the key and the line of a
refused row group is not checked, since User Guide, section 6.4, gives no
status for it. test_odd_json_records was then added from the exit statuses
of the pump, and the fault is caught in 64 s.

11.6 Results
------------

The results below are those of commit e02f164, with the pump, the emulator
and the checks at scale merged, on a machine shared with other work at a
load of 6 to 14. Commit 94e1ca2 gave the same results, with M011 caught in
27 s.

=========================  ========  =====================================================
Target                     Time      Result
=========================  ========  =====================================================
``make test-pump``         17 s      50 passed, 3 expected failures
``make test-emulator``     12 s      19 passed, 6 expected failures, of which the five
                                     that depend on the machine's load passed in this run
``make test-host-faults``  30 s      every one of the 78 tests failed under the planted
                                     expectation
``make emulator-ci``       18 s      passed, every check and row group OK
``make emulator-loss``     13 s      passed in four runs out of four
=========================  ========  =====================================================

In the four runs of ``make emulator-loss``, 4 requests of 9,798 were dropped
each time, each was listed as lost by a later reply, three row groups of
seven were LOST and the other four OK, and the three checks passed. The
bridge reset discarded 16 responses in one of the runs, after which the
pump resynchronized, the emulator marked 298 lost words with an OVERFLOW
word at the gap and the order check found no model word missing there. In
the other three runs the reset found no command in flight.

The expected failures are listed below with the fault that each shows. The
first four fail in every run.

* test_trace_command_counts: the pump counts its VERSION read among the
  TRACE_READ commands and responses of ``pump.json``, which User Guide,
  section 6.6, gives as TRACE_READ counts.
* test_resynchronization_after_unanswered_read, with no answer at all: the
  pump holds each whole response until the next header arrives, so the
  response before a TRACE_READ that is never answered, 17 words here, is
  discarded with the gap although it arrived whole.
* test_trace_queue_kept_full: the pump sends its next TRACE_READ a median of
  0.6 ms after a response, so it keeps 12.7 of 16 commands in flight at a
  2 ms round trip and would keep about 3 at the device's 125 us, against the
  least of 8 that the trace drain needs at line rate (Hythe Dictionary
  Unifier Prototype: Specification, section 11.6). It is also why a bridge
  reset often finds no command in flight.
* test_request_socket_buffers: the emulator asks for request sockets of 4 MB
  where 212,992 bytes were fixed for it.
* test_ingress_at_wire_rate, both cases: on a loaded machine the emulator's
  wire busy fraction fell below what the send times of the burst allow,
  down to 0.67 against 0.97, whenever it lagged the burst.
* test_reply_latency with 2 ms: on a loaded machine the emulator answered
  some requests 1.2 to 1.8 ms after they were sent.
* test_bridge_round_trip and test_bridge_round_trip_of_one_command: on a
  loaded machine the emulator answered 64 commands in 4 to 30 ms, and one
  command after a median of 230 to 610 us, against the 125 us it assumes.

Two faults that the tests found were mended in the emulator while these
tests were written: a request sent at once after the ready line was ignored
in about one start of twenty, and replies with a 2 ms latency came early on
an idle machine as well. The first request after a start still takes up to
0.1 s to be answered on a loaded machine, which test_reply_latency leaves
unjudged.

``hythe run --snapshot-period 13`` on the emulator did not end: after the
pump, its last trace read waits for a response with no group, which never
comes while snapshots arrive faster than it reads them, and the emulator
stopped at its 150 s limit.

The tests do not cover the following.

* Rate over more than a burst of 150 requests, which only the release runs
  show.
* A wire time that the emulator takes up to 25 % too long, which the 5 ms
  allowance of the ingress test hides.
* The tie rule of dispatch and the order of walk ends in a snapshot
  (section 11.3).
* The status that ``row_groups.jsonl`` gives a refused row group, which User
  Guide, section 6.4, does not state.
