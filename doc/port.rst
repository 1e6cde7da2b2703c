=====================================
Hythe RGMII Port: Unit Datasheet
=====================================

1 Design
========

``hy_rgmii_port`` connects one RGMII PHY at 1000 Mb/s to the core. The
receive MAC runs on the PHY receive clock (clk_rx), checks and filters every
frame and writes the UDP payload into a frame-committed receive buffer. The
core reads whole frames from that buffer in clk_core. Replies are built by
the core in a transmit buffer and sent by the transmit MAC in clk_tx, which
adds the Ethernet, IPv4 and UDP headers, the padding and the FCS. The
transmit MAC also sends 802.3x PAUSE frames when the receive buffer fills.

The unit is made of the modules below.

=======================  ==========  ================================================
Module                   Clock       Function
=======================  ==========  ================================================
``hy_rgmii_port``        all         pins, watchdog, port reset, counters, trace
``hy_port_rx_mac``       clk_rx      preamble, CRC, filter, packing, commit, PAUSE
                                     request
``hy_port_rx_reader``    clk_core    receive stream, one committed frame at a time
``hy_port_tx_writer``    clk_core    open reply, header slots, commit, space
``hy_port_tx_mac``       clk_tx      headers, IPv4 checksum, padding, FCS, PAUSE
``hy_port_gray_cross``   two         Gray-coded count crossing
``hy_port_event_cross``  two         event counts crossing, one event a clock out
``hy_port_crc32``        --          Ethernet CRC-32, one byte
=======================  ==========  ================================================

Every RXD bit and RX_CTL passes a DELAYG (``hy_io_delay``) and an IDDRX1F
(``hy_io_iddr``) on clk_rx, because the PHY runs in RGMII-ID mode. The rising
sample gives bits 3:0 and the falling sample bits 7:4 of a byte. RX_CTL gives
DV at the rising edge and DV xor ER at the falling edge. TXD and TX_CTL leave
through ODDRX1F cells on clk_tx, and TXC is an ODDRX1F on clk_tx90 with a
high first half, so TXC is centred on the data.

2 Interface
===========

The ports follow the unit interface of the specification, with the names
given below.

================================================  ====  ==================================================
Port                                              Dir   Meaning
================================================  ====  ==================================================
clk_rx, clk_tx, clk_tx90, clk_core                in    clocks
board_reset_n                                     in    raw board reset, reaches the watchdog divider
tx_reset_n, core_reset_n                          in    synchronized domain resets
tx_reset_request                                  in    DOMAIN_RESET.tx, clk_core
rgmii_rxd[3:0], rgmii_rx_ctl                      in    receive pins
rgmii_txc, rgmii_txd[3:0], rgmii_tx_ctl           out   transmit pins
port_config                                       in    port_config_t, clk_core
status                                            out   port_status_t, clk_core
rx_valid, rx_word, rx_ready                       --    receive stream (rx_word_t)
port_reset_request                                out   high from the reset request until the release
tx_ready                                          out   both sides of the transmit buffer out of reset
tx_space                                          out   room for a reply of 1,464 bytes
tx_write, tx_data                                 in    append a payload word
tx_header_write, tx_header_index, tx_header_data  in    write header word 0 to 3 of the open reply
tx_commit, tx_length                              in    commit the open reply, UDP payload bytes
trace_drop                                        out   trace_event_t, ERROR words
================================================  ====  ==================================================

The parameters are given below.

==============  =======  ======================================================
Parameter       Default  Meaning
==============  =======  ======================================================
PORT            0        port number written into the trace words
RX_DELAY_STEPS  79       DELAYG steps on RXD and RX_CTL, the middle of the
                         64 to 91 steps that close the receive budget
==============  =======  ======================================================

tx_write and tx_header_write must not be asserted in the same clock, because
the transmit buffer has one write port. A header write and a payload write may
share a clock with tx_commit and belong to the reply being committed. tx_length
must cover the four header words and every payload word written. Transfers
offered while tx_ready is low are ignored.

3 Receive Path
==============

A frame starts when DV rises with the port enabled. It must begin with seven
0x55 bytes and 0xD5. The MAC then checks the frame in the order of the
specification framing table and drops it at the end of the frame, or commits
it. The drop reasons and the counters they reach are given below.

======  =================  ==================  ===================================================
Reason  Counter            Trace detail        Cause
======  =================  ==================  ===================================================
0       FRAMES_CRC_ERROR   frame dropped, 0    FCS wrong, or ER during DV
1       FRAMES_FILTERED    frame dropped, 1    preamble, MAC, type, IPv4, UDP port, UDP length
                                               beyond the IPv4 length, frame longer than 1,518
                                               bytes, frame shorter than its IPv4 length
3       FRAMES_FILTERED    frame dropped, 3    UDP length under 32 bytes, or magic not 0x4854
2       FRAMES_OVERFLOW    frame dropped, 2    no room in the buffer or the length queue
======  =================  ==================  ===================================================

Payload bytes are packed eight to a 64-bit word, byte 0 in bits 63:56, and
the last word is padded with zeros. Words are written behind the committed
pointer as they arrive. A good frame moves the committed pointer past its
words, writes its payload length into the length queue and steps the
committed frame count by one. Any other frame leaves the committed pointer
where it was, so its words are overwritten by the next frame.

The reader waits until the crossed frame count differs from its own, reads
the length of that frame, and presents its words with sop on the first, eop
on the last and the payload length on every word. A frame is never presented
before it is committed, and never in part.

4 Buffers and PAUSE
===================

4.1 Depths
----------

The buffers and queues are listed below.

==================  =========  ===========  =========================================
Store               Size       Cells        Holds
==================  =========  ===========  =========================================
receive buffer      1K x 72    4 DP16KD     1,023 words of payload, 5.5 full frames
receive lengths     64 x 11    LUT RAM      64 committed frames
transmit buffer     1K x 36    2 DP16KD     1,024 words, 2.7 full replies
transmit lengths    32 x 11    LUT RAM      31 committed replies
==================  =========  ===========  =========================================

The receive MAC sees the fill two clocks late and may write two words in
successive clocks at the end of a payload, so it treats the buffer as full at
1,022 words and at most 1,023 are ever held. The core asserts tx_space when at
least 366 words (1,464 bytes) are free behind the open reply and fewer than
31 replies wait in the length queue.

4.2 PAUSE marks
---------------

The high-water mark must leave room for everything that can still arrive
after it is passed. The terms are given below. The PHY and cable delay and
the reaction time of the link partner are assumed figures.

=========================================  ===========  ==================================
Term                                       Byte times   Basis
=========================================  ===========  ==================================
reply already on the wire                  1,530        1,510-byte frame, preamble, gap
PAUSE frame                                72           64 bytes and preamble
request crossing and frame start           4            two-flop synchronizer
PHY and cable, both ways (assumed)         125          1 us
partner reaction (assumed)                 128          1,024 bit times
partner frame already started              1,538        largest frame, preamble, gap
total                                      3,397
=========================================  ===========  ==================================

A frame carrying P payload bytes takes P + 66 byte times on the wire and
fills ceil(P / 8) words, which is fewer than one word for every eight byte
times. At most 425 words can therefore arrive after the mark. The request is
raised at 512 words, which leaves 511 words of headroom. The smallest
accepted frame (24 bytes of payload) takes 90 byte times, so at most 38
frames arrive after the mark, and the request is also raised at 16 frames in
the length queue, which leaves 48 entries.

The request is dropped when the buffer holds fewer than 256 words and fewer
than 8 frames. A zero PAUSE reaches the partner about 1,731 byte times
(13.8 us) after the request drops, and a core that drains at line rate
(15.6 million words a second) takes 216 words in that time, so the buffer
does not run dry at that rate. A core draining small frames faster can still
empty the buffer before traffic resumes, which costs throughput only while
the backstop is in use.

The transmit MAC sends a PAUSE with PAUSE_QUANTA when the request rises and
a PAUSE with zero quanta when it falls. Each of these waits only for the
frame on the wire and goes ahead of any waiting reply. While the request
stays high, the PAUSE is repeated when half its pause time (quanta x 32
clk_tx clocks) has passed from the start of the previous PAUSE, so the
partner does not resume on its own. A due refresh also waits for the frame
on the wire and goes ahead of waiting replies, except directly after a PAUSE
frame, when one waiting reply is sent first. Replies therefore keep leaving
at every PAUSE_QUANTA, and a refresh starts at most one reply after it falls
due or after the PAUSE before it ends, whichever is later.

A PAUSE frame takes 85 clk_tx clocks with its load clock and gap. At
PAUSE_QUANTA 1 and 2 the next refresh is due before the frame ends, so
refreshes and replies alternate while replies wait. The partner stays
paused between refreshes only while quanta x 64 byte times exceed the
refresh time plus the longest reply (1,530 byte times), which holds from
PAUSE_QUANTA 48. PAUSE_QUANTA 0 gives PAUSE frames with zero quanta at the
rise and the fall and no refresh, so the partner is never paused.

5 Transmit Path
===============

The core opens a reply by writing payload words behind four reserved header
words, writes the header words by index at any time and commits the reply
with its UDP payload length. The commit writes the length into the
transmit length queue and steps the committed count, and the next reply
opens behind the words of this one.

The transmit MAC starts a reply when the crossed count differs from its own
and the port is enabled. It sends the preamble, the Ethernet header (host MAC,
local MAC, 0x0800), the IPv4 header (identification 0, DF set, TTL 64,
protocol 17, checksum from the configuration and the length), the UDP header
(checksum zero), the payload, zero padding to 60 bytes, the FCS and a gap of
12 bytes. PAUSE frames are placed between frames by the rules of section
4.2.

6 Clock Crossings
=================

Every crossing of the unit is listed below. No Gray bus moves by more than
one count in a clock of its source, and every Gray register carries a
simulation assertion of this.

===============================  ==========  ==========  ======================================
Signal                           From        To          Structure
===============================  ==========  ==========  ======================================
receive committed frames (7)     clk_rx      clk_core    Gray, one step a frame
receive read pointer (11)        clk_core    clk_rx      Gray, one step a word, decoded into
                                                         a register
receive frames read (7)          clk_core    clk_rx      Gray, one step a frame, decoded into
                                                         a register
receive peak fill (11)           clk_rx      clk_core    Gray, rises by one a clock at most
receive drop counts (4 x 4)      clk_rx      clk_core    Gray, one step an event
receive buffer, lengths          clk_rx      clk_core    RAM, read only after the count crossed
clock toggle                     clk_rx      clk_core    two-flop synchronizer
receive write side released      clk_rx      clk_core    two-flop synchronizer
MAC stop (run)                   clk_core    clk_rx      two-flop synchronizer, returned
                                             and back    into clk_core by another
MAC and buffer reset             clk_core    clk_rx      reset synchronizers, the MAC reset
                                                         only after the stop is seen
enable                           clk_core    clk_rx,     two-flop synchronizer
                                             clk_tx
other configuration              clk_core    clk_rx,     none, static while enable is set
                                             clk_tx
PAUSE request                    clk_rx      clk_tx      two-flop synchronizer
transmit committed replies (6)   clk_core    clk_tx      Gray, one step a reply
transmit read pointer (11)       clk_tx      clk_core    Gray, one step a word
transmit replies sent (6)        clk_tx      clk_core    Gray, one step a reply
transmit sent counts (2 x 4)     clk_tx      clk_core    Gray, one step a frame
transmit buffer, lengths         clk_core    clk_tx      RAM, read only after the count crossed
transmit line reset              clk_tx      clk_core    two-flop synchronizer
transmit core side up            clk_core    clk_tx      two-flop synchronizer
===============================  ==========  ==========  ======================================

The Gray decode of every crossing takes the parity of each group of four bits
first, so it is at most three LUT levels deep. The receive read pointer and
frames read are registered after the decode (the DECODE_REG option of
``hy_port_gray_cross``), so the fill and the pending frame count see a read
one clk_rx clock later than the synchronizer alone would show it. A late read
only overstates the fill, so the full flag and the PAUSE marks keep the
bounds of section 4.

The configuration fields other than enable and reset are used in clk_rx and
clk_tx without synchronization. A simulation assertion fails when any of them
changes while enable is set.

7 Resets
========

7.1 Receive clock watchdog
--------------------------

A 5-bit divider on clk_rx, reset only by board_reset_n, toggles its top bit
every 16 receive clocks. The bit is synchronized into clk_core. The figures
of the watchdog are given below.

================================  ================================
Condition                         Rule
================================  ================================
clock lost                        no change of the bit for 64 core clocks
clock alive                       256 core clocks without a loss
state after a core reset          lost, not alive
================================  ================================

7.2 Port reset sequence
-----------------------

The port runs through the states below, in clk_core. A core reset puts it in
HOLD, which is also how the port comes up at power-on.

=====  ===========================  ============================  ==========================
State  Receive MAC                  Receive buffer                Leaves when
=====  ===========================  ============================  ==========================
RUN    running                      running                       the clock is lost or
                                                                  CONTROL.reset is set
DRAIN  stopped at a clk_rx edge,    running, core drains the      16 clocks have passed, the
       then in reset, partial       committed frames              MAC is in reset and every
       frame discarded                                            committed frame has been
                                                                  read
HOLD   in reset                     both sides in reset           16 clocks have passed, the
                                                                  clock is alive and
                                                                  CONTROL.reset is clear
=====  ===========================  ============================  ==========================

port_reset_request and STATUS.rx_in_reset are high outside RUN. The trace
receives a port reset word with bit 26 set one clock after the port leaves
RUN, which is one clock after port_reset_request rises, and one with bit 26
clear one clock after it enters RUN. The sequencer relies on this delay to
keep the port reset word in order with its DISPATCH words. After the release
the MAC waits for DV to be low, so it accepts the first frame that starts
after the release.

The MAC reset is asserted from clk_core without a receive clock, so the MAC
is stopped first. On leaving RUN, mac_run falls and is synchronized into
clk_rx as rx_run, which gates every MAC output that the buffer side takes
(buffer write, commit, length write, drop events and the words of the open
frame in the fill). rx_run is returned into clk_core, and the MAC reset
asserts once it is seen low there, or at once when the clock is lost. A
frame is therefore committed whole or not at all. The reset of the receive
write side is asserted from clk_core after the MAC reset and released
through a synchronizer in clk_rx. The reader
moves only when its own side is out of reset and the released write side has
been seen in clk_core, so both sides read as empty and full until both are
released.

7.3 Transmit and core resets
----------------------------

The line side of the transmit buffer is reset by the union of tx_reset_n
and core_reset_n through a synchronizer in clk_tx. The core side has
core_reset_n as its only asynchronous reset. It is cleared at clk_core edges
from the clock after tx_reset_request rises, and also while a synchronized
copy of the line reset shows it asserted, which covers a line reset of any
other source. That copy is used again only three clocks after the request
falls, when it shows the reset that the request caused. The line side waits
for a synchronized copy of the core side's release before it moves a
pointer, and tx_ready is the core side's release in clk_core, so it falls
at a clk_core edge. A transmit reset alone cuts a frame
on the wire short, empties the buffer and discards the open reply, while the
receive path runs on. A core reset also empties the receive buffer through
HOLD. The status counters are cleared only by a core reset.

8 Verification
==============

The testbench ``tb/unit/port/tb_rgmii_port.sv`` runs in Verilator with
assertions on, from ``make test-port``. An RGMII transmitter model drives the
receive pins at +200 ppm and at -200 ppm against clk_tx, and a PHY-side
monitor samples the transmit pins on TXC. The cases are listed below.

=====================================  =================================================
Case                                   Checks
=====================================  =================================================
power-on with a live receive clock     release after the watchdog, one release word
good frames and a broadcast frame      payload, padding, sop, eop, length, counters, for
                                       frames of 24 to 1,472 bytes
bad FCS, ER during a frame             FRAMES_CRC_ERROR, no delivery
filtered frames                        FRAMES_FILTERED, trace reasons 1 and 3, for a bad
                                       preamble, MAC, type, IP, checksum, fragment, UDP
                                       port, UDP length or IPv4 length, and for frames
                                       too long, short or with a bad magic
frames that do not fit                 FRAMES_OVERFLOW equals the frames missing, every
                                       committed frame delivered, PAUSE with quanta above
                                       the high mark and zero PAUSE after the drain
transmit replies, 16 to 1,464 bytes    every byte, IPv4 checksum, UDP length, padding,
                                       FCS, gap, FRAMES_SENT
PAUSE_QUANTA 1, 2, 3, 24 and 0         request held up by 18 frames, eight waiting
                                       replies all leave, no refresh before quanta x 32
                                       clocks from the previous PAUSE, at most one reply
                                       after a refresh falls due, no PAUSE directly after
                                       a PAUSE while a reply waits, no refresh at quanta
                                       0, zero PAUSE after the drain
receive clock stopped mid-frame        request within 80 core clocks, three committed
                                       frames drained, no release while stopped, partial
                                       frame never delivered, traffic after release
CSR reset held for 200 core clocks     drain, no release while set, traffic after release
port reset at a buffer write           no MAC output into the buffer side changes between
                                       clk_rx edges while the receive clock runs (checked
                                       in every case), traffic after release
transmit reset alone                   tx_ready low from DOMAIN_RESET.tx, a reply sent
                                       correctly afterwards
trace words                            one ERROR word for each counted drop, and the port
                                       reset word exactly one clock after
                                       port_reset_request rises
=====================================  =================================================

A third run spoils one expected byte with ``+wrong_expected`` and must fail.
The testbench does not model PHY timing, so the DELAYG setting and the I/O
cell paths are left to the receive timing budget.

9 Timing and Resources
======================

The unit is placed and routed out of context by ``make ooc-port`` with the
line clocks at 167 MHz and clk_core at 67 MHz, a third above the real clocks.
The I/O cells cannot be packed without pads, so that run replaces the three
cell wrappers by fabric registers (``rtl/port/ooc/hy_io_cells_ooc.sv``). The
results of the committed seed (1) are given below, with the range over seeds
1 to 3.

==========  ======  =========  ==============  =====================================
Clock       Target  Fmax       Seeds 1 to 3    Limiting path
==========  ======  =========  ==============  =====================================
clk_rx      167     204.92     201.9 to 217.8  frame length compare into the
                                               filter flag
clk_tx      167     199.76     199.4 to 207.7  PAUSE timer compare into its zero
                                               flag
clk_core    67      135.14     125.4 to 135.1  decoded receive peak crossing into
                                               the status enables
==========  ======  =========  ==============  =====================================

The transmit buffer is read through the DP16KD output register (the
OUTPUT_REG option of ``hy_sram_2clk``), which removed the 5.05 ns block RAM
output from the clk_tx paths. The frame sequencers keep their decisions a
clock ahead. Each transmit state ends on a flag set from the position before
its last byte, and the header, payload and fetch windows of the body are
flags set the same way, so no position compare sits in front of a state or
clock enable. The PAUSE timer has a registered zero flag. The receive MAC
decodes the preamble and delimiter bytes before its input register, flags
the frame length limit a byte ahead, steps its pack lanes by a one-hot select
and tracks the peak fill with an equality compare, which is exact because
the fill rises by one word a clock at most. Every clock meets its target on
seeds 1 to 3. The full design has not been placed again with this RTL, and
its last release run (runs/pnr.md) used the earlier MACs.

The unit uses 2,931 LUTs and carry cells (TRELLIS_COMB), 18 LUT RAM cells,
1,872 flip-flops and 6 DP16KD, against the estimate of 4,200 LUTs and 6 block
RAMs a port. The I/O cells, the pin paths and the bit-to-bit skew of the Gray
buses are not covered by this run.
