========================================================
Hythe Dictionary Unifier Prototype: External Interface
========================================================

1 Design
========

The prototype is an LFE5U-85F-7BG554 on a board with two gigabit PHYs, a USB
FIFO bridge and a 512K x 36 trace SRAM. Its interfaces are listed in the
table below. The two RGMII ports carry requests and replies in the UDP
page format of section 3. The bridge carries the host commands, the register
map and the trace readout of sections 4 and 5. The SRAM holds the trace ring
and is driven only by the device.

==============  ==========  ============  ========  ==========================
Interface       Clock       Rate          Standard  Carries
==============  ==========  ============  ========  ==========================
RGMII port 0    RXC, TXC    125 MHz DDR   LVCMOS25  pages of port 0, MDIO
RGMII port 1    RXC, TXC    125 MHz DDR   LVCMOS25  pages of port 1, MDIO
USB bridge      bridge CLK  100 MHz       LVCMOS33  commands, registers, trace
Trace SRAM      clk_sram    100 MHz       LVCMOS33  trace ring
Board           osc_25      25 MHz        LVCMOS33  oscillator, reset, LEDs
==============  ==========  ============  ========  ==========================

This document gives everything that can be seen at the pins and through the
registers. The contract between the units inside the device is given in Hythe
Dictionary Unifier Prototype: Specification.

2 Pins
======

The pins are summarized by interface in the table below. The ball of every
pin is given in Hythe Dictionary Unifier Prototype: Pinout and Clocks,
section 2, which is the only ball list. Every pin except the clock inputs and
the board reset is registered in its I/O cell, as the last column gives.

==============  ============================  ====  ===  ====  ========  ============================
Interface       Signals                       Pins  Dir  Bank  Standard  I/O cell
==============  ============================  ====  ===  ====  ========  ============================
RGMII port 0    rgmii0_rxc                    1     in   2     LVCMOS25  PCLK pin, primary clock
                rgmii0_rxd[3:0],              5     in   2     LVCMOS25  DELAYG, IDDRX1F on RXC
                rgmii0_rx_ctl
                rgmii0_txc                    1     out  2     LVCMOS25  ODDRX1F on clk_tx90
                rgmii0_txd[3:0],              5     out  2     LVCMOS25  ODDRX1F on clk_tx
                rgmii0_tx_ctl
                mdio0_mdc, phy0_reset_n       2     out  2     LVCMOS25  output register on clk_core
                mdio0_mdio                    1     io   2     LVCMOS25  I/O registers on clk_core
RGMII port 1    rgmii1_*, mdio1_*,            15    --   3     LVCMOS25  as port 0
                phy1_reset_n
USB bridge      usb_clk                       1     in   7     LVCMOS33  ULC_GPLL0 input of PLL1
                usb_rxf_n, usb_txe_n          2     in   7     LVCMOS33  input register
                usb_rd_n, usb_wr_n,           3     out  7     LVCMOS33  output register
                usb_oe_n
                usb_data[25:0]                26    io   7     LVCMOS33  input, output and
                                                                         tristate registers
                usb_data[31:26], usb_be[3:0]  10    io   4     LVCMOS33  as usb_data[25:0]
                usb_reset_n                   1     out  4     LVCMOS33  output register, asynchronous clear
Trace SRAM      sram_clk                      1     out  6     LVCMOS33  ODDRX1F, D0 = 0, D1 = 1
                sram_address[18:0]            19    out  6     LVCMOS33  output register
                sram_ce_n, sram_we_n,         4     out  6     LVCMOS33  output register
                sram_adv_ld, sram_oe_n
                sram_data[23:0]               24    io   6     LVCMOS33  ODDRX1F with equal halves,
                                                                         tristate register, IDDRX1F
                sram_data[35:24]              12    io   8     LVCMOS33  as sram_data[23:0]
Board           osc_25                        1     in   1     LVCMOS33  URC_GPLL1 input of PLL0
                board_reset_n                 1     in   0     LVCMOS33  none, pull-up
                led[3:0]                      4     out  0     LVCMOS33  output register on clk_core
==============  ============================  ====  ===  ====  ========  ============================

The MDIO pins follow the MDIO_CONTROL bits of section 4.3 one core clock
after a register write, so the host sets the MDC rate and no MDIO timing is
budgeted.

3 Page Format
=============

3.1 Framing
-----------

Pages travel in Ethernet II frames with an IPv4 header of 20 bytes and no
options, and a UDP header. A receive frame is accepted only when the checks
below pass, in this order. Any other frame is counted and dropped. A frame
that starts while PORTn_CONTROL.enable is clear is ignored and not counted.

=================  ============================================================
Check              Condition
=================  ============================================================
preamble           seven 0x55 bytes and 0xD5 before the destination address
CRC                Ethernet FCS correct
destination MAC    equal to PORTn local MAC, or broadcast
type               0x0800
IPv4               version 4, IHL 5, header checksum correct, not fragmented,
                   protocol 17, destination equal to PORTn local IP
UDP                destination port equal to PORTn local UDP port, length at
                   least 8 + 24 and within the IPv4 length
frame size         at most 1,518 bytes including FCS
=================  ============================================================

Only the UDP payload, cut at the UDP length, enters the receive buffer. Its
first byte is bits 63:56 of the first 64-bit word, and the last word is
padded with zeros. A frame that fails a check is counted by the first check
that it fails, in FRAMES_CRC_ERROR for the CRC and in FRAMES_FILTERED for
every other check, even when it would not fit in the buffer. Only a frame
that passes every check, the magic of section 3.2 included, and does not fit
in the free space of the buffer is dropped whole and counted in
FRAMES_OVERFLOW.

Replies are sent from the local MAC, IP and UDP port of the port to the host
MAC, IP and UDP port of the same port. The IPv4 identification is zero, DF
is set, TTL is 64 and the UDP checksum is zero. A frame shorter than 64
bytes is padded with zeros to 64 bytes.

3.2 Request header
------------------

Every request starts with the 24-byte header below. Multi-byte fields are
big-endian.

======  =====  =================  ===========================================
Offset  Bytes  Field              Meaning
======  =====  =================  ===========================================
0       2      magic              0x4854
2       1      version            0x01
3       1      page type          0x01 dictionary, 0x02 data, 0x03 column reset
4       4      row group          row group number
8       2      index              fragment index (dictionary), page index (data)
10      2      first local        local index of the first value (dictionary)
12      2      count              values (1 to 181) or codes (1 to 724)
14      2      dictionary size    values in the whole dictionary, 1 to 4,096
16      4      host tag           free for the host, not returned
20      1      flags              bit 0 LAST, the last fragment of a dictionary
21      3      reserved           zero
======  =====  =================  ===========================================

A dictionary fragment carries count 8-byte values after the header, each
big-endian. A data page carries count 16-bit local codes, big-endian. A
column reset carries no payload, and its row group, index and count are zero.

A frame whose payload is shorter than 24 bytes or whose magic is wrong is
dropped by the port and counted in FRAMES_FILTERED, because no reply can be
formed for it. A request with any other fault receives a reply with status
BAD_PAGE, count 0 and its row group and index echoed. The faults are an
unknown version or page type, a count of zero or above the maximum of its
type, a payload shorter than the header and count need, a dictionary size of
zero or above 4,096, and first local + count above the dictionary size.

3.3 Reply header
----------------

Every accepted request receives exactly one reply, with the 16-byte header
below.

======  =====  =================  ===========================================
Offset  Bytes  Field              Meaning
======  =====  =================  ===========================================
0       2      magic              0x4854
2       1      page type          request type with bit 7 set
3       1      status             section 3.4
4       4      row group          from the request
8       2      index              from the request
10      2      count              number of 16-bit codes that follow
12      4      info               dispatch number (dictionary, column reset),
                                  number of out-of-range codes (data)
======  =====  =================  ===========================================

A dictionary reply carries the global code of every value in request order,
or 0xFFFF for a value whose insertion failed. A data page reply carries the
translated code of every local code. A column reset reply carries no codes.
A reply is therefore always at least eight bytes shorter than its request,
and never longer on the wire.

3.4 Status codes
----------------

The reply status takes one of the values below. A row group keeps the first
failure that it meets, and every later reply for it carries that status.

=====  ===============  ======================================================
Value  Name             Cause
=====  ===============  ======================================================
0x00   OK
0x01   TABLE_FULL       a new value found all 16,384 codes in use
0x02   ECC_ERROR        a walk read an uncorrectable word
0x03   WALK_LIMIT       a walk passed 16,384 steps
0x04   OUT_OF_RANGE     a data page held a code at or above the dictionary size
0x05   FRAGMENT_GAP     a fragment did not continue its dictionary
0x06   DICT_INCOMPLETE  a data page found its dictionary short of values
0x07   NO_REMAP         a data page named a row group with no remap on its port
0x08   PORT_RESET       the port was reset while the dictionary was open
0x09   COLUMN_RESET     a column reset cut the dictionary
0x0A   BAD_PAGE         the request header is malformed
=====  ===============  ======================================================

A data page of a failed row group is answered with the failure status and
its local codes echoed unchanged. A data page of a good row group that holds
a code at or above the dictionary size is answered with OUT_OF_RANGE, with
0xFFFF for each such code and the number of them in the info field. This
status belongs to the page, not to the row group.

4 Host Commands and Registers
=============================

4.1 Commands
------------

The host writes commands as 32-bit words to the bridge, and the design
answers on the same bridge. Bits 31:28 of the first word hold the opcode, as
given below.

==========  ===========  =======================  ==================================
Opcode      Command      Words from the host      Words to the host
==========  ===========  =======================  ==================================
0x1         REG_READ     [15:0] address           header, data
0x2         REG_WRITE    [15:0] address, data     header
0x3         TRACE_READ   [15:0] groups wanted     header, 9 words a group
all others  unknown      one word                 header with status 3
==========  ===========  =======================  ==================================

The response header holds the opcode in bits 31:28 and a status in bits
27:24 (0 done, 1 domain in reset, 2 no such register, 3 unknown opcode).
Bits 15:0 hold the address, for TRACE_READ the number of groups that
follow, and for an unknown opcode bits 15:0 of the command word. A group carries eight trace words. Words 0 to 7 are their payloads
and word 8 holds their types, type k in bits 4k+3:4k. A group with fewer
than eight words waiting is completed with PAD words. A TRACE_READ response
carries at most 64 groups, however many groups the command asks for and
however many words are waiting.

4.2 Register map
----------------

Registers are 32 bits wide at word addresses, and the map is given below.
A write to a read-only register is ignored and answered with status 0, and
an unmapped address is answered with status 2.

=======  =================  ======  ============  ==============================================
Address  Name               Access  Reset         Contents
=======  =================  ======  ============  ==============================================
0x000    ID                 RO      0x48595448
0x001    VERSION            RO      0x00010302    release 1.3.2, [23:16] major, [15:8] minor,
                                                  [7:0] patch
0x002    CONTROL            RW      0x00000001    [0] trace enable
0x003    DOMAIN_RESET       RW      0x00000000    [2] tx, [3] sram, held while set
0x004    STATUS             RO      --            [0] PLL0 lock, [1] PLL1 lock, [2] rx0 alive,
                                                  [3] rx1 alive, [4] rx0 in reset,
                                                  [5] rx1 in reset, [6] engine idle,
                                                  [7] clear busy
0x005    CODES_USED         RO      0
0x006    DISPATCH_COUNT     RO      0
0x007    VALUES_RETIRED     RO      0
0x008    ECC_CORRECTED      RO      0
0x009    ECC_UNCORRECTABLE  RO      0
0x00A    WALK_STEPS         RO      0
0x00B    DISPATCH_STALLS    RO      0
0x00C    INJECT             RW      0             [0] arm, [7:1] bit a, [14:8] bit b, [15] double;
                                                  arm clears when the next entry write takes it
0x00D    CYCLE_COUNT        RO      0             core clocks, bits 31:0
0x040    PORT0 block        --      --            per-port registers of section 4.3
0x060    PORT1 block        --      --            per-port registers of section 4.3
0x080    TRACE_CONTROL      RW      0x003F1010    [4:0] timestamp period, log2 core clocks;
                                                  [12:8] snapshot period, log2 core clocks,
                                                  0 for no periodic snapshot (section 5.4);
                                                  [21:16] source mask (section 5.5)
0x081    TRACE_WRITTEN      RO      0             words written to the SRAM
0x082    TRACE_DROPPED      RO      0             sum of the OVERFLOW counts read (section 5.3)
0x083    TRACE_LEVEL        RO      0             words waiting in the SRAM ring
0x084    COUNTER_CONTROL    RW      0             [0] clear, [1] snapshot; reads zero (section 4.4)
0x200    counter block      RO      0             lane and bank counters of section 4.4,
                                                  up to 0x37F
=======  =================  ======  ============  ==============================================

4.3 Port registers
------------------

The per-port registers are given below as offsets from 0x040 for port 0 and
0x060 for port 1. Configuration may be changed only while ENABLE is clear.
The host drives the PHY management interface through MDIO_CONTROL, and sets
the PHYs to RGMII-ID mode at bring-up, with the receive clock delay on and
the transmit clock delay off (section 7.3).

======  =================  ======  ==============  ===========================================
Offset  Name               Access  Reset           Contents
======  =================  ======  ==============  ===========================================
0x00    CONTROL            RW      0x00000001      [0] enable, [1] reset, held while set. A
                                                   frame already started in either direction
                                                   when enable is cleared is received or sent
                                                   whole
0x01    LOCAL_MAC_HIGH     RW      0x00000248      MAC bits 47:32
0x02    LOCAL_MAC_LOW      RW      0x5954480n      MAC bits 31:0, n the port number
0x03    LOCAL_IP           RW      0x0A000n02      10.0.n.2
0x04    LOCAL_UDP          RW      0x00004854
0x05    HOST_MAC_HIGH      RW      0x00000248
0x06    HOST_MAC_LOW       RW      0x5954488n
0x07    HOST_IP            RW      0x0A000n01      10.0.n.1
0x08    HOST_UDP           RW      0x00004854
0x09    PAUSE_QUANTA       RW      0x0000FFFF
0x0A    MDIO_CONTROL       RW      0x00000008      [0] MDC, [1] MDIO output, [2] MDIO drive,
                                                   [3] PHY reset released,
                                                   [4] MDIO input (read only)
0x10    FRAMES_COMMITTED   RO      0
0x11    FRAMES_CRC_ERROR   RO      0
0x12    FRAMES_FILTERED    RO      0
0x13    FRAMES_OVERFLOW    RO      0
0x14    FRAMES_SENT        RO      0               replies sent, PAUSE frames counted only in
                                                   PAUSE_SENT
0x15    PAUSE_SENT         RO      0
0x16    FIFO_PEAK          RO      0x00040000      [10:0] receive words, [26:16] transmit words,
                                                   which include the four reserved header words
                                                   of the open reply
0x17    PAGES_BAD          RO      0               BAD_PAGE replies
0x18    ROW_GROUPS_FAILED  RO      0
======  =================  ======  ==============  ===========================================

The host runs IEEE 802.3 clause 22 management frames by writing
MDIO_CONTROL once for every MDC edge. MDC and the MDIO output reach the pins
one core clock after the write. MDIO input shows the pin four core clocks
(80 ns) late, through the I/O register, one flop and a two-flop synchronizer.
A PHY drives a read bit up to 300 ns after the rising edge of MDC, so the host
samples it no earlier than 380 ns after that edge. In a read frame the host
clears MDIO drive in the low half of the first turnaround bit, and the PHY
drives zero in the second turnaround bit and then the 16 data bits.

4.4 Lane and bank counters
--------------------------

Every insertion lane and every hash bank has its own set of counters, which
show how long the chains are and how often the lanes meet on a bank. A walk
ends once for every value dispatched, whatever its outcome (found, inserted,
TABLE_FULL, ECC_ERROR or WALK_LIMIT). Its chain length is the number of
entry reads it made, the head read excluded. An empty bucket therefore gives
0, a new value the length of its chain, and a found value its position in
the chain, counted from 1 at the head. A walk that ends at an uncorrectable
word counts the read that found it, and a walk that reaches the walk limit
has a chain length of 16,384. A walk whose head read is uncorrectable has a
chain length of 0. The bank of a walk is the bank that holds the
head of its bucket, which is bucket bits 2:0.

The counters of each unit are listed below. A lane has counters 0 to 10 and
a bank has counters 0 to 12.

=======  =============  ===============================  ===============================================
Counter  Name           Lane l counts                    Bank b counts
=======  =============  ===============================  ===============================================
0 to 7   CHAIN_BIN0 to  walks of lane l, by chain        walks of bank b, by chain length, in the same
         CHAIN_BIN7     length: 0, 1, 2, 3, 4, 5 to 7,   bins
                        8 to 15, 16 and over
8        CHAIN_READS    sum of the chain lengths of the  sum of the chain lengths of the walks of bank b
                        walks of lane l
9        CHAIN_LONGEST  longest chain length of a walk   longest chain length of a walk of bank b, 15
                        of lane l, 15 bits               bits
10       CONFLICTS      clocks in which lane l presents  read requests to bank b refused in a clock,
                        a read request and is refused,   up to 3 a clock
                        because another lane wins that
                        bank
11       READS_SERVED   --                               clocks in which bank b performs a head or entry
                                                         read for a lane
12       LOCK_WAITS     --                               clocks in which the value next to be dispatched
                                                         waits because its bucket, whose head is in
                                                         bank b, is locked
=======  =============  ===============================  ===============================================

A counter adds the number of its events in a clock, not one. Up to four
walks can end in one clock with their heads in one bank, and their chain
lengths are added together. A read request is refused only when another lane
is granted the same bank in that clock, so the CONFLICTS of the four lanes
add up to the CONFLICTS of the eight banks, and every chain bin and
CHAIN_READS of the four lanes add up to the same counter of the eight banks.
A lock wait counts the clock in which the lock is released, and the next,
because the dispatch decision is registered (Hythe Dictionary Unifier
Prototype: Specification, section 6.1).

Counters are 48 bits wide, and CHAIN_LONGEST is 15 bits wide in a 48-bit
field. A counter that would pass 0xFFFF_FFFF_FFFF stays at that value until
it is cleared. Every counter is cleared by a core reset and by a
COUNTER_CONTROL write with bit 0 set, and by nothing else. A column reset
and a reset of any other domain leave them.

Events reach the counters through a fixed pipeline. The counter values in
core clock k hold the events of the clocks up to k - 5, counting from the
last clear, where an event happens in the clock in which the lane presents
its walk result, the request is refused or performed, or the value waits.
A clear in clock c replaces the additions of clock c, so the events of clock
c - 4 are never counted. The counters read zero in clock c + 1 and hold the
events of clock c - 3 onward from clock c + 2.

Each counter is read as two registers at the address below, with unit u
from 0 to 3 for lanes 0 to 3 and from 4 to 11 for banks 0 to 7, and counter
number n from the table above.

===================================  ==================================================
Address                              Contents
===================================  ==================================================
0x200 + 0x20 x u + 2 x n             bits 31:0 of the counter, and bits 47:32 are
                                     latched
0x200 + 0x20 x u + 2 x n + 1         bits 47:32 latched by the last low-word read, in
                                     bits 15:0
===================================  ==================================================

There is one latch for all counters, so the host reads the low word and then
the high word of the same counter, and the pair is the counter's value in
one clock. A high-word read returns the latch whatever counter its address
names. Addresses of counters that do not exist (lane counters 11 to 15, bank
counters 13 to 15) are unmapped and answered with status 2. A counter read
takes up to eight core clocks longer than another register read.

A write to COUNTER_CONTROL with bit 0 or bit 1 set takes a snapshot of every
counter in the clock in which it is performed (section 5.4). Bit 0 also
clears every counter in that clock, after the copy, so the snapshot holds
the counts up to the clear. A write with both bits clear does nothing.
COUNTER_CONTROL always reads zero.

5 Trace
=======

5.1 Trace words
---------------

Every trace word is 36 bits, a 4-bit type above a 32-bit payload. The types
are listed below. Reserved payload bits are zero.

====  ============  ============================================================
Type  Name          Payload
====  ============  ============================================================
0x0   PAD           none, fills the last readout group
0x1   DISPATCH      [31] port, [30:28] kind (0 fragment, 1 column reset),
                    [27:16] fragment index bits 11:0, [15:0] dispatch number
                    bits 15:0
0x2   INSERT        [31:29] outcome (0 found, 1 inserted, 2 table full,
                    3 ECC error, 4 walk limit), [28] port, [27:26] zero,
                    [25:14] local index, [13:0] code
0x3   ROW_GROUP     [31] port, [30:24] status, [23:0] row group bits 23:0,
                    written when a record is swapped in
0x4   DATA_PAGE     [31] port, [30:24] status, [23:16] zero,
                    [15:0] page index
0x5   ERROR         [31:28] source, [27:0] detail (section 5.2)
0x6   TIMESTAMP     core clock count bits 31:0
0x7   OVERFLOW      number of words lost at this place in the stream
0x9   SNAPSHOT      [31:20] snapshot number, [19:4] snapshots skipped,
                    [3:2] zero, [1] requested, [0] cleared (section 5.4)
0xA   COUNTER_LOW   [31:24] counter code, [23:0] counter bits 23:0
0xB   COUNTER_HIGH  [31:24] counter code, [23:0] counter bits 47:24
====  ============  ============================================================

Type 0x8 is used inside the design and never appears in a response. Types
0xC to 0xF are not used.

One INSERT word is written for every retired value, in retirement order, so
the INSERT words of a trace give the insertion order directly. A trace
decodes back to the model's insertion order when its INSERT words, split by
the DISPATCH words before them, equal the model's results for the same
dispatch numbers.

5.2 Error sources
-----------------

The ERROR word names its source in bits 31:28, as given below.

======  ===================  ======================================================
Source  Event                Detail
======  ===================  ======================================================
0x1     ECC corrected        [27:25] bank, [24] head, [23:12] row bits 11:0
0x2     ECC uncorrectable    as for 0x1
0x3     frame dropped        [27] port, [26:24] reason (0 CRC, 1 filter,
                             2 overflow, 3 short or bad magic)
0x4     port reset           [27] port, [26] 1 at request, 0 at release
======  ===================  ======================================================

5.3 Overflow
------------

Trace never drops a word silently. Every word that the design produces is
either read by the host or counted in an OVERFLOW word, and the terms are
defined as follows.

* A word is produced when the trace merge takes it into its input stage,
  or for a TIMESTAMP or snapshot word into its queue. These are the words of
  the six trace inputs, the TIMESTAMP words and the snapshot words, taken
  only while CONTROL.trace_enable is set and, except for snapshot words,
  while their source is enabled (section 5.5). A TIMESTAMP word that is
  dropped or whose place is taken by a snapshot word is not produced
  (section 5.4). An ECC event that found no free ERROR word is a word
  produced and lost in the same clock.
* A word is read when the design places it into a TRACE_READ response.
* A word is lost when it is produced and never read. An OVERFLOW word with
  count n stands for n lost words and is not itself a lost or produced word.

Once every produced word has been read or lost, the sum of the counts of
all OVERFLOW words read equals the number of lost words exactly, and
TRACE_DROPPED equals that sum. Each OVERFLOW word is placed where its words
were lost. Every word read before it was produced before those words, and
every word read after it was produced after them. Adjacent OVERFLOW words
may divide a loss between them in any way, so only the sum of a run of
adjacent OVERFLOW words is defined. An OVERFLOW count is never zero.

The causes of loss are listed below. A word that is in flight inside a
crossing, FIFO or stage when a domain is reset is lost if that storage is
cleared by the reset, and it is read as usual otherwise.

=====================  =============================================  ==============================
Cause                  Words lost                                     OVERFLOW word placed
=====================  =============================================  ==============================
merge queue full       every word of a clock whose row finds the      in the next row taken into the
                       16-row queue full                              queue, ahead of its words
ECC event unrecorded   each event counted on trace_ecc_lost           as for a full merge queue
SRAM ring full         each word that finds the ring full, an         next word written to the ring
                       OVERFLOW word by its count
core reset             every word in the trace merge and in the       first word after the reset
                       trace FIFO
sram reset             every word in the trace FIFO, the SRAM         first word after the reset
                       controller, the ring, the readout FIFO and
                       the readout stage of the parser
usb reset              every word in the readout FIFO and the         first word after the reset
                       readout stage of the parser, and every word
                       read back from the ring while the readout
                       FIFO is in reset
=====================  =============================================  ==============================

A reset of several domains loses the union of their words, counted in one
place. Words already placed in a response when the usb domain is reset
count as read, although the host does not receive the rest of that response
(section 8.2). A reset of all three domains together, as at a board reset,
starts the trace afresh, and words produced before it are neither read nor
counted. TRACE_DROPPED is kept with the readout and is cleared only by that
reset. Its copy in the register map is a few clocks old and reads zero for a
few clocks after a core reset. The counts saturate at 0xFFFFFFFF, and a loss
that reaches that figure is no longer exact.

5.4 Counter snapshots
---------------------

The counters of section 4.4 are also sent in the trace as snapshots. A
snapshot copies every counter in one core clock, the snapshot clock, and
then sends the copy as one SNAPSHOT word followed by a COUNTER_LOW and a
COUNTER_HIGH word for each counter. The counters are sent in the order of
their codes, which is 16 x u + n for unit u and counter number n of section
4.4, so a snapshot has 297 words. A counter that has saturated is sent as
all ones in both words. Each word carries its counter code, so a word that
is lost costs that counter in that snapshot only.

A snapshot is taken in the clock in which CYCLE_COUNT bits p-1:0 are all
zero, where p is TRACE_CONTROL[12:8] and is not 0, and in the clock in which
a COUNTER_CONTROL write with bit 0 or bit 1 set is performed. At the default
period of 2^16 core clocks a snapshot is taken every 1.31 ms.

TIMESTAMP and snapshot words take only output slots that no event word
needs. Either enters the merge queue only in an idle clock, in which no
event word and no loss enters the queue, and the queue is empty or sends its
last word in that clock. It enters as the only word of its row and leaves in
the next clock, in which the merge would otherwise send nothing. The event
words therefore enter and leave the queue in the same clocks as with the
TIMESTAMP source masked and no snapshot, so a TIMESTAMP or snapshot word
never displaces an event word and never delays one while the trace FIFO has
room. While the trace FIFO is full, or a position word is due after a reset,
a TIMESTAMP or snapshot word taken into an empty queue is sent first, and an
event word of the next clock leaves one clock later.

A snapshot word that is offered is taken in every idle clock. With the
trace otherwise idle and the merge queue empty a snapshot leaves in 297
consecutive core clocks at any timestamp period. The send times at line
rate are derived in Hythe Dictionary Unifier Prototype: Specification,
section 11.4.

A TIMESTAMP falls due in the clock in which CYCLE_COUNT bits p-1:0 are all
zero, where p is TRACE_CONTROL[4:0]. It is then pending until its word
enters the queue or a snapshot word takes its place, by the rules below.

* In every clock in which a TIMESTAMP is due or pending, the merge loads a
  TIMESTAMP word with CYCLE_COUNT of that clock into its input stage. No word
  is loaded in the clock in which the word loaded before enters the queue or
  is replaced.
* The word enters the queue in the next clock if that clock is idle, and
  the TIMESTAMP is then produced. If a snapshot word is taken in that clock,
  the snapshot word takes the place of the TIMESTAMP word, which is not
  produced. In any other clock the word is dropped and the TIMESTAMP stays
  pending.
* A TIMESTAMP that falls due while one is pending gives no word of its own.

A dropped or replaced TIMESTAMP word is neither produced nor lost, and no
OVERFLOW word counts it. At most one TIMESTAMP is in the queue at any time,
and it is the only row there when it enters. Once the last event word has
entered the input stage, the merge sends at most 119 words before its queue
holds one row or none, and it then holds no more than one row and loses no
word until the next event word. With the trace FIFO taking a word every core
clock the queue drains within 119 core clocks at every period (Hythe
Dictionary Unifier Prototype: Specification, section 11.4).

A decoder can rely on the following at every period p. Consecutive
TIMESTAMP values increase by at least 2. The value is the core clock count
of the clock in which the TIMESTAMP word was loaded, and no event word was
loaded in that clock, so every event word before it in the stream was loaded
in an earlier clock and every event word after it in a later one. While the
merge is busy a TIMESTAMP waits for an idle clock, and those that fall due
meanwhile give no word, so the gaps are longer and irregular and the values
need not be multiples of 2^p. A decoder must therefore take time from the
value of each TIMESTAMP and never from the number of TIMESTAMP words. Once
the trace has been otherwise idle for 2^(p+1) clocks with no snapshot being
sent, consecutive values differ by exactly 2 at periods 0 and 1 and by 2^p
above, and from period 2 up they are multiples of 2^p.

The SNAPSHOT word describes the copy that follows it, as given below.

==========  ============  ===============================================================
Bits        Field         Meaning
==========  ============  ===============================================================
31:20       number        snapshots sent since the core reset, modulo 4,096, the first
                          being 0. A snapshot is sent when its SNAPSHOT word is produced
19:4        skipped       snapshots due or requested that were not sent whole, from
                          the copy of the previous snapshot sent up to the copy of this
                          one, saturating at 0xFFFF. The field is fixed at the copy, and
                          a skip after it counts in the next SNAPSHOT word
1           requested     taken by a COUNTER_CONTROL write, not by the period
0           cleared       a clear was applied after the copy of the previous snapshot
                          sent, or this is the first snapshot after a core reset, so
                          the counts do not continue from that snapshot. A clear in a
                          snapshot clock follows the copy
==========  ============  ===============================================================

The cases in which a snapshot meets another request are given below.

====================================================  ===================================================
Case                                                  Outcome
====================================================  ===================================================
period due while a snapshot is being sent             No copy is taken. The period counts as skipped.
COUNTER_CONTROL write while a snapshot is being sent  The send stops after the words already produced,
                                                      and that snapshot counts as skipped. The write
                                                      takes its copy, and clears if bit 0 is set, in the
                                                      clock in which it is performed, and its snapshot is
                                                      sent next.
period due in the clock of a COUNTER_CONTROL write    One snapshot, marked requested. The period is not
                                                      counted as skipped.
CONTROL.trace_enable clear                            No copy is taken and no snapshot word is produced.
                                                      A period due or a write counts as skipped, a send
                                                      in progress stops and counts as skipped, and a
                                                      write with bit 0 set still clears.
core reset                                            The counters, the snapshot number and the skipped
                                                      count are cleared, and a send in progress stops.
                                                      Its words in the merge are lost and counted
                                                      (section 5.3). The next SNAPSHOT word has cleared
                                                      set.
an event word entering as a snapshot word is offered  The event word enters and the snapshot word waits.
                                                      An event word that reaches the merge inputs in the
                                                      clock in which a snapshot word is taken enters the
                                                      queue a clock later, behind it, and is not delayed.
a TIMESTAMP word with a snapshot word offered         In an idle clock the snapshot word is taken in
                                                      place of the TIMESTAMP word, which is not produced.
                                                      In any other clock, a full queue included, the
                                                      TIMESTAMP word is dropped, and the snapshot word
                                                      waits.
a TIMESTAMP every core clock (period 0)               A snapshot word is taken in every idle clock. With
                                                      the trace otherwise idle a snapshot leaves in 297
                                                      consecutive clocks, every second of them takes the
                                                      place of a TIMESTAMP word, and no TIMESTAMP word is
                                                      produced meanwhile.
a TIMESTAMP every second clock (period 1)             As at period 0.
TIMESTAMP source masked (section 5.5)                 No TIMESTAMP word is produced, and snapshot words
                                                      are taken in the same idle clocks.
a TIMESTAMP due while an earlier one is pending       No word of its own, and nothing lost or counted,
                                                      also when the pending one is then replaced by a
                                                      snapshot word. The queue therefore takes the same
                                                      rows with a snapshot as without.
====================================================  ===================================================

A snapshot word that is lost is counted in an OVERFLOW word like any other
word (section 5.3). A decoder finds each snapshot from its SNAPSHOT word and
takes each counter from a COUNTER_LOW and COUNTER_HIGH word with the same
code before the next SNAPSHOT or OVERFLOW word. An OVERFLOW word ends the
snapshot, because the words lost may include the next SNAPSHOT word. A
counter of which either word is missing is unknown in that snapshot.

5.5 Source mask
---------------

TRACE_CONTROL[21:16] enables each source of trace words, as given below. All
six bits are set at reset, so a host that never writes them receives every
word as before. The bits apply while CONTROL.trace_enable is set, and
CONTROL.trace_enable clear still stops every word.

===  ==========  =================================================================
Bit  Source      Words
===  ==========  =================================================================
16   DISPATCH    DISPATCH
17   INSERT      INSERT
18   ROW_GROUP   ROW_GROUP
19   DATA_PAGE   DATA_PAGE
20   ERROR       ERROR of every source of section 5.2, and the ECC events that
                 found no free ERROR word
21   TIMESTAMP   TIMESTAMP
===  ==========  =================================================================

A word of a masked source is not produced (section 5.3). It is neither read
nor lost, is not counted in an OVERFLOW word or in TRACE_DROPPED, and takes
no place in the merge. OVERFLOW words, the snapshot words of section 5.4 and
PAD words have no mask bit. A snapshot is still taken at its period with the
TIMESTAMP source masked, because the period is counted from CYCLE_COUNT.

With every source masked except ERROR, the trace carries the snapshots and
the errors only, about 0.45 % of its capacity at the default snapshot
period, so a run of any length is read out without loss. A trace with the
DISPATCH or INSERT source masked cannot be decoded to the insertion order,
and a decoder that is asked for that order must report that it cannot.

The mask is applied where a word enters the input stage of the merge. A
TRACE_CONTROL write takes effect in the core clock in which it is performed,
as given below.

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
an event word in the clock of the write     Masked by the value before the write. The new
                                            value applies from the next clock.
words already in the merge or beyond        Sent whatever the new mask, so words of a source
                                            just masked can still be read for as long as the
                                            input stage, the merge queue, the trace FIFO, the
                                            SRAM ring and the readout take to empty.
a source enabled again                      Its words are produced from the clock after the
                                            write. Nothing marks the gap in the stream.
a write that changes only the mask          The timestamp and snapshot periods, and a snapshot
                                            being sent, are not disturbed.
==========================================  ===================================================

6 Bus Cycles
============

6.1 Bridge cycles
-----------------

The bridge is a 32-bit synchronous FIFO in 245 mode. Every pin is sampled and
driven on the rising edge of CLK, as given below. The design registers every
bridge pin in its I/O cell behind two fabric stages, so it sees a handshake
pin three clocks late and its own outputs act three clocks after it decides
them.

=========  ====  ==============================================================
Pin        Dir   Rule
=========  ====  ==============================================================
RXF_N      in    low when the bridge holds at least one word from the host
OE_N       out   low to make the bridge drive DATA and BE
RD_N       out   at an edge where the bridge sees RD_N, OE_N and RXF_N low,
                 the word on DATA is taken and the bridge moves to its next word
TXE_N      in    low when the bridge can take at least 4 more words
WR_N       out   at an edge where the bridge sees WR_N low, the word the design
                 drives on DATA is taken
BE[3:0]    io    all ones on every word in both directions
RESET_N    out   bridge reset, low while the usb domain is in reset. It goes
                 low without a clock when the domain enters reset and rises
                 three clocks after the domain leaves it
=========  ====  ==============================================================

A read edge at which RXF_N was high takes no word, so the design counts a word
only where its own RD_N and the sampled RXF_N were both low at the same edge.

6.2 SRAM cycles
---------------

The trace SRAM is a 512K x 36 pipelined no-bus-latency synchronous SRAM. Its
clock is clk_sram inverted, so it samples address and control at the falling
edge of clk_sram, half a cycle after the design drives them. The cycle rules
are given below, counted in SRAM clock edges.

==============  ================================================================
Cycle           Rule
==============  ================================================================
write           address, CE_N low, WE_N low and ADV/LD low sampled at edge n;
                data on DQ sampled at edge n + 2
read            address, CE_N low, WE_N high and ADV/LD low sampled at edge n;
                data driven on DQ from edge n + 2 until edge n + 3
turnaround      a read may follow a write at the next edge. A write waits one
                idle edge after a read, because its data would meet the read
                data on DQ
==============  ================================================================

The design captures read data on the falling edge of clk_sram that follows SRAM
edge n + 2, and OE_N stays low except while the design drives DQ. Byte writes
are tied enabled on the board.

7 Timing Budgets
================

7.1 Method
----------

Every external interface is budgeted by hand, because nextpnr cannot check
any of them. Of the LPF timing preferences, nextpnr applies only the clock
frequencies. It accepts INPUT_SETUP and CLOCK_TO_OUT without applying them
and reports every pin path as an unconstrained cross-domain path, so no path
between a pin and its I/O register is timed against the device on the other
side. Its database also holds no delay for the DELAYG, and it cannot derive
clk_usb through the zero-delay feedback of PLL1. The budgets in this section
are therefore the only timing check of the pins, and the routed timing
report covers only the paths behind the I/O registers.

The on-chip figures are the grade-7 delays of the Trellis timing database
(cells.json of speed_7). Every path here stays inside its I/O cell, so the
general routing classes of interconnect.json do not enter. The database has
no entry for the primary clock tree, the PCLK input, the DELAYG, the PLL
phase or the PLL feedback route, so those figures are assumed and marked so
in the tables. The figures of the PHY, the SRAM, the bridge and the board are
assumed as well.

Each check is made at two corners. The fast corner takes the minimum of every
database figure and the slow corner the maximum. In the tables, the Min and
Max columns of a database or assumed on-chip figure are its fast and slow
corner values, and those of an external figure are its range. Within a
corner, every on-chip delay is derated by 5 % (assumed) in the direction that
hurts the check, to allow for variation across the die. External and board
figures are taken at whichever end of their range hurts the check. The
tables are written by ``tools/io_budget.py``, which fails when a database
entry is missing or a budget does not close, and which checks that the
tables in this section are the ones it computes.

7.2 RGMII receive
-----------------

The PHY runs in RGMII-ID mode, so it delays RXC and presents each data half
in a window about the RXC edge at the device pins. The window is the
receiver setup and hold of the timing specifics in Reduced Gigabit Media
Independent Interface (RGMII), version 2.0. RXC enters on a PCLK pin and
reaches the IDDRX1F cells through the primary clock tree. Every RXD and
RX_CTL pin passes a DELAYG into its IDDRX1F, and the delay is chosen to
centre the window at the IDDRX1F. The falling-edge capture of the IDDRX1F is
taken to have the same setup and hold as the rising edge, because the
database gives only the rising edge. The terms are given below.

.. begin io_budget rgmii-rx-terms, generated by tools/io_budget.py

======================================  ======  ======  ======================
Term                                    Min ns  Max ns  Source
======================================  ======  ======  ======================
data valid before RXC edge at the pins  1.000   1.000   assumed
data valid after RXC edge at the pins   1.000   1.000   assumed
RXD, RX_CTL and RXC input buffer        0.857   0.940   database, PIO LVCMOS25
RXC primary clock tree to IDDRX1F       2.000   2.400   assumed
DELAYG insertion at zero steps          0.100   0.150   assumed
DELAYG step                             0.022   0.028   assumed
IDDRX1F setup, DI to CLK                0.353   0.353   database, IDDRX1F
IDDRX1F hold, DI to CLK                 0.215   0.215   database, IDDRX1F
======================================  ======  ======  ======================

.. end io_budget rgmii-rx-terms

The slack at zero steps and at the chosen setting is given below.

.. begin io_budget rgmii-rx-results, generated by tools/io_budget.py

============  ======  ==============  =============
DELAYG steps  Corner  Setup slack ns  Hold slack ns
============  ======  ==============  =============
0             fast    2.356           -1.306
0             slow    2.676           -1.687
79            fast    0.531           0.345
79            slow    0.353           0.415
============  ======  ==============  =============

Settings from 64 to 91 steps close at both corners. The setting of 79 steps
leaves 0.345 ns at the worst check.

.. end io_budget rgmii-rx-results

The DELAYG of all ten receive pins is set to DEL_MODE USER_DEFINED with the
chosen step count as DEL_VALUE. Without it, hold fails at both corners, as
the zero-step rows show, because the clock tree delays RXC far more than the
input buffer delays the data.

7.3 RGMII transmit
------------------

TXD and TX_CTL leave through ODDRX1F cells on clk_tx, and TXC through an
ODDRX1F on clk_tx90 with D0 = 1 and D1 = 0. Both clocks come from PLL0, and
clk_tx90 trails clk_tx by one VCO period of 2 ns, which is 90 degrees at
125 MHz. TXC therefore rises and falls in the middle of each data half, with
identical cells and buffers on both paths. The PHY must add no transmit
clock delay of its own, because that would move TXC onto the data edges. Its
receive clock delay is on, as section 7.2 needs. The terms are given below.

.. begin io_budget rgmii-tx-terms, generated by tools/io_budget.py

========================================  ======  ======  ======================
Term                                      Min ns  Max ns  Source
========================================  ======  ======  ======================
TXC delay, 90 degrees of clk_tx           2.000   2.000   design, PLL0 phase
ODDRX1F clock to output                   0.861   0.865   database, ODDRX1F
output buffer                             1.841   1.844   database, PIO LVCMOS25
PLL0 phase error, CLKOS3 against CLKOS2   0.100   0.100   assumed
clk_tx against clk_tx90 at the I/O cells  0.150   0.150   assumed
clk_tx half-period error                  0.150   0.150   assumed
board skew, TXC against TXD and TX_CTL    0.100   0.100   assumed
PHY setup at its pins                     1.000   1.000   assumed
PHY hold at its pins                      1.000   1.000   assumed
========================================  ======  ======  ======================

.. end io_budget rgmii-tx-terms

The slack at the PHY pins is given below. Setup and hold are equal because
the nominal offset is 2 ns on both sides of every TXC edge.

.. begin io_budget rgmii-tx-results, generated by tools/io_budget.py

=========================  ======  ==============  =============
Check                      Corner  Setup slack ns  Hold slack ns
=========================  ======  ==============  =============
TXD and TX_CTL at the PHY  fast    0.230           0.230
TXD and TX_CTL at the PHY  slow    0.229           0.229
=========================  ======  ==============  =============

.. end io_budget rgmii-tx-results

Both delays are set by the host over MDIO at bring-up. The register that
holds them depends on the PHY that is fitted and is a board assumption. The
PHY model of the testbench keeps them in register 0x14, bit 1 the receive
clock delay and bit 0 the transmit clock delay, with a reset value of 0x0002.
With its receive delay off, RXC reaches the pins edge-aligned with the data
and the receive capture fails.

7.4 Trace SRAM
--------------

The SRAM clock is clk_sram forwarded through an ODDRX1F with D0 = 0 and
D1 = 1, so the SRAM clock rises half a cycle after the rising edge of
clk_sram. Address and control leave output registers on the rising edge, and
write data leaves an ODDRX1F with equal halves, the cell that the
falling-edge capture of the same pin needs. All three are therefore centred
on the SRAM clock edge that samples them. Read data is launched by an SRAM
clock edge and captured by the falling-edge half of an IDDRX1F at the falling
edge of clk_sram one period later, as the cycle rules of section 6.2 give.
That path runs out through the clock pin, through the SRAM and back, so its
setup carries the whole round trip. The SRAM figures are assumed for a
pipelined part of a speed grade above 100 MHz, run at 100 MHz. The terms are
given below.

.. begin io_budget sram-terms, generated by tools/io_budget.py

=====================================  ======  ======  ======================
Term                                   Min ns  Max ns  Source
=====================================  ======  ======  ======================
ODDRX1F clock to output, clock and DQ  0.861   0.865   database, ODDRX1F
output register clock to output        1.109   1.109   database, OREG
output buffer                          1.903   2.433   database, PIO LVCMOS33
input buffer                           0.956   1.055   database, PIO LVCMOS33
IDDRX1F setup, DI to CLK               0.353   0.353   database, IDDRX1F
IDDRX1F hold, DI to CLK                0.215   0.215   database, IDDRX1F
board trace, every SRAM signal         0.200   0.400   assumed
clk_sram half-period error             0.150   0.150   assumed
clk_sram skew between its I/O cells    0.200   0.200   assumed
SRAM output valid after its clock      1.500   3.400   assumed
SRAM setup                             1.500   1.500   assumed
SRAM hold                              0.500   0.500   assumed
=====================================  ======  ======  ======================

.. end io_budget sram-terms

The slack of every check is given below.

.. begin io_budget sram-results, generated by tools/io_budget.py

===============================  ======  ==============  =============
Check                            Corner  Setup slack ns  Hold slack ns
===============================  ======  ==============  =============
address and control at the SRAM  fast    2.413           3.909
address and control at the SRAM  slow    2.364           3.852
write data at the SRAM           fast    2.674           3.674
write data at the SRAM           slow    2.620           3.620
read data at the IDDRX1F         fast    1.341           5.019
read data at the IDDRX1F         slow    0.676           5.620
===============================  ======  ==============  =============

The read capture closes for an SRAM clock to output of up to 4.076 ns.

.. end io_budget sram-results

The read capture sets the part that may be fitted. A part whose clock to
output exceeds the figure above fails the read setup at the slow corner,
while the hold side has a wide margin.

7.5 USB bridge
--------------

The bridge CLK enters the dedicated input of PLL1, which returns clk_usb with
its feedback taken from the clk_usb primary net, so clk_usb at the I/O cells
follows the CLK pin by about the input buffer delay. Every data and
handshake pin is registered in its I/O cell on the rising edge of clk_usb,
so the input buffer delay appears on both the clock and the data side of
every input check. The pins in bank 4 meet the same figures as those in
bank 7, because their I/O registers are clocked by the same primary net and
the two fabric stages behind them, one of them placed by the bank 4 pads, are
timed by nextpnr. The terms are given below.

.. begin io_budget usb-terms, generated by tools/io_budget.py

=================================================  ======  ======  ======================
Term                                               Min ns  Max ns  Source
=================================================  ======  ======  ======================
bridge output valid after CLK                      1.000   7.000   assumed
bridge input setup                                 2.000   2.000   assumed
bridge input hold                                  0.500   0.500   assumed
board trace, every bridge signal                   0.200   0.600   assumed
board skew, CLK against any bridge trace           0.100   0.100   assumed
input buffer, CLK and data                         0.956   1.055   database, PIO LVCMOS33
output buffer                                      1.903   2.433   database, PIO LVCMOS33
input register setup, DI to CLK                    0.378   0.378   database, IREG
input register hold, DI to CLK                     0.285   0.285   database, IREG
output register clock to output                    1.109   1.109   database, OREG
PLL1 static phase error                            0.100   0.100   assumed
PLL1 feedback route                                0.300   0.800   assumed
clk_usb skew, feedback tap to any bridge I/O cell  0.300   0.300   assumed
=================================================  ======  ======  ======================

.. end io_budget usb-terms

The slack of every check is given below.

.. begin io_budget usb-results, generated by tools/io_budget.py

============================  ======  ==============  =============
Check                         Corner  Setup slack ns  Hold slack ns
============================  ======  ==============  =============
inputs at the input register  fast    1.226           0.419
inputs at the input register  slow    1.216           0.409
outputs at the bridge         fast    2.534           2.470
outputs at the bridge         slow    1.873           3.067
============================  ======  ==============  =============

.. end io_budget usb-results

Without PLL1, clk_usb would reach the input registers after the whole
primary clock tree, as RXC does in section 7.2, and hold would fail. The
feedback route is the least certain of the assumed terms, and its routed
delay replaces the assumed figure once the design is placed.

The bus turns without overlap, so the turn needs no budget. The design
releases DATA at the edge at which it drives OE_N low, a clock before the
bridge can drive it, and drives DATA again only a whole clock after the
bridge has seen OE_N high.

8 Contention
============

8.1 Pages and tables
--------------------

The cases below are those in which two requests can meet on one value,
bucket, record, buffer or pin, and the outcome of each. Where the order is
free, the table says so, and a test may not depend on it.

========================================================  ===================================================
Case                                                      Outcome
========================================================  ===================================================
equal values on two lanes, from one port or both          The later value is not dispatched while the
                                                          earlier one is in flight, because both have the
                                                          same bucket. It then finds the earlier entry and
                                                          retires found with the same code.
values of one bucket that differ                          Dispatched one at a time in sequence order. Both
                                                          are inserted, the later at the head of the chain.
walks that finish out of order                            The finishing order is free. Results retire in
                                                          sequence order and codes are allocated in that
                                                          order, so the codes do not depend on it.
two new values and one free code                          The value with the lower sequence number takes the
                                                          last code, and the other retires with TABLE_FULL.
fragments or column resets of both ports                  Dispatched in the order in which they reach the
                                                          sequencer. The order of two that reach it in one
                                                          clock is free, and the dispatch number in each
                                                          reply gives it. Each fragment is dispatched whole
                                                          before the next, and dispatch numbers follow the
                                                          dispatch order.
a column reset while the other port's dictionary is open  That record fails with COLUMN_RESET when the column
                                                          reset is dispatched. Its later fragments still
                                                          follow the record, are inserted into the cleared
                                                          table and return codes, and every reply of the row
                                                          group carries COLUMN_RESET. Complete and active
                                                          records of both ports are kept.
a column reset from each port in one clock                The order is free. The second waits until dispatch
                                                          reopens after the first, then clears again. Each
                                                          reply is sent when dispatch reopens after it.
an equal value behind a walk that fails                   The walk that ends in ECC_ERROR or WALK_LIMIT
                                                          retires with no code and no table write and
                                                          releases its bucket. The later value then
                                                          walks the chain itself, and it can never receive a
                                                          second code for a value already in the table.
the same row group number on both ports                   Each port keeps its own records, so the two
                                                          dictionaries stay separate. Equal values in them
                                                          still receive one code.
a BAD_PAGE request between two fragments of a dictionary  It is never dispatched and changes no record, so
                                                          the next fragment still follows.
a column reset while a data page waits                    The order of the two decides, when the page waits
                                                          for its build record. A record still in
                                                          build when the column reset is dispatched fails
                                                          with COLUMN_RESET if its dictionary is incomplete,
                                                          and the page is answered with that status after
                                                          the swap. A record swapped in first keeps
                                                          DICT_INCOMPLETE or OK and is not touched.
a data page while its dictionary retires                  The page, and the pages behind it on that port,
                                                          wait until every dispatched value of the record has
                                                          retired and its remap write is done. The build
                                                          record then becomes the active one, and the record
                                                          that was active is discarded. DICT_INCOMPLETE is
                                                          set if values or LAST are missing. The other port
                                                          is not held.
a data page during the next build                         No interaction, when the page is of the active
                                                          row group. Translation reads the active remap
                                                          buffer and retirement writes the build buffer.
build and active records of one row group                 A data page swaps in the build record.
fragment 0 over an unused complete build                  The build record, which holds a complete
                                                          dictionary that no page used, is replaced. A later
                                                          data page for the replaced row group receives
                                                          NO_REMAP unless it
                                                          is the active one.
a read and a write of one bank word in one clock          The read returns the old word. The bucket locks
                                                          keep every walk from reading a locked head or a
                                                          newly allocated entry before its write is done, so
                                                          no result depends on that old word.
a port reset while frames are committed                   The receive MAC stops and its partial frame is lost.
                                                          Committed frames are still read and answered. The
                                                          open row group fails with PORT_RESET unless its
                                                          dictionary is complete, and an earlier failure is
                                                          kept.
a port reset while a column reset clears                  A record that the column reset failed at its
                                                          dispatch keeps COLUMN_RESET, and the port reset
                                                          changes no record. A port reset that rises before
                                                          the dispatch fails the open record with PORT_RESET
                                                          first.
a tx reset while a reply is on the wire                   The frame is cut short, both transmit buffers are
                                                          emptied, and replies built during the reset are
                                                          discarded and counted. Receive and insertion run on.
a frame that does not fit the receive buffer              Dropped whole, counted in FRAMES_OVERFLOW and traced
                                                          as a frame-dropped ERROR word, if it passes every
                                                          check (section 3.1).
no free walk context or retirement entry                  Dispatch stalls, and DISPATCH_STALLS counts the
                                                          clocks.
========================================================  ===================================================

8.2 Host and registers
----------------------

The host sees the cases below. Commands are carried out one at a time in the
order in which they arrive, and each is answered before the next starts.

====================================================  ===================================================
Case                                                  Outcome
====================================================  ===================================================
a register access during a core reset                 Not performed, and answered with status 1. The
                                                      request link stays in reset until both the core and
                                                      the usb domain are out of reset, so no request is
                                                      replayed afterwards.
a register access during a usb reset                  RESET_N goes low with the domain, without a
                                                      clock, so the bridge keeps every command it holds
                                                      and none is taken during the reset. Those commands
                                                      are answered in order after the reset. A command
                                                      already taken and not yet answered is lost, with no
                                                      response.
a register access during an rx, tx or sram reset      Performed as usual, because every register is held
                                                      in clk_core. A counter kept in the domain in reset
                                                      reads the last value copied into clk_core.
a configuration write while ENABLE is set             Ignored and answered with status 0. CONTROL and
                                                      MDIO_CONTROL are always written.
an INJECT write as an armed one is taken              The write wins, so the newly written arm stays set.
PORTn_CONTROL.reset and a lost receive clock at once  One port reset. The port leaves it only when the
                                                      clock is alive, the bit is clear and the drain is
                                                      done.
RXF_N high at an edge where RD_N is low               No word is taken, and none is counted.
====================================================  ===================================================

8.3 Trace
---------

The trace cases are given below.

======================================================  ===================================================
Case                                                    Outcome
======================================================  ===================================================
merge queue or SRAM ring full                           The word is dropped and counted. An OVERFLOW word
                                                        with the count is placed where it was lost
                                                        (section 5.3).
several events in one core clock                        Written in the order DISPATCH, INSERT, ROW_GROUP or
                                                        DATA_PAGE, ECC ERROR, port 0 drop, port 1 drop,
                                                        after any OVERFLOW word that is due. A TIMESTAMP
                                                        word loaded beside them is dropped (section 5.4).
a remap swap or port reset close to a grant             The ROW_GROUP word of a swap and the port reset
                                                        ERROR word (source 4, request) of a port reset are
                                                        written ahead of the DISPATCH word of every later
                                                        grant, and a swap's word ahead of the word of a
                                                        later port reset of its port. A grant in the clock
                                                        of a swap counts as earlier.
capture and readout on the SRAM                         A word is never read before its write reaches the
                                                        SRAM. Words are read out once each, in the order
                                                        written. How capture and readout share the SRAM
                                                        cycles is free.
TRACE_READ with fewer words waiting than groups wanted  The number of groups is fixed from the words
                                                        waiting when the header is sent, and the last group
                                                        is completed with PAD words. A position word that
                                                        reports no loss takes no slot, so a response may
                                                        end in more PAD words than the words waiting imply.
TRACE_READ for more than 64 groups                      64 groups are sent if more than 504 words are
                                                        waiting, even when the read-ahead slots and the
                                                        parser stage make more than 512 words visible.
an sram reset during a TRACE_READ                       The rest of the open group is filled with PAD words,
                                                        and the lost words are counted exactly
                                                        (section 5.3).
a reset of the core, sram or usb domain in mid-traffic  The words lost are counted exactly and reported in
                                                        one or more adjacent OVERFLOW words at the place of
                                                        the loss (section 5.3).
======================================================  ===================================================

8.4 Counters
------------

The cases in which a counter meets another request are given below. The
cases of a snapshot are given in section 5.4.

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
a clear and an event in the same clock      The event is not counted (section 4.4).
a counter read while events are counted     The value of one clock between the request reaching
                                            clk_core and the response. Which clock is free.
a clear between the two word reads          The high word is the latched half from before the
                                            clear, when the clear falls between the low-word
                                            and the high-word read of a counter.
walks of one head bank ending in one clock  All are counted in that clock, and their chain
                                            lengths are added together.
a column reset                              Counters are kept.
a reset of an rx, tx, sram or usb domain    Counters are kept. Snapshot words lost by the reset
                                            are counted as in section 5.3.
a counter read just after a core reset      Refused with status 1 in the first core clock after
                                            the reset, as every register (section 9.1). The
                                            next read returns the events counted since the
                                            reset.
a saturated counter and a clear at once     The counter is cleared.
==========================================  ===================================================

9 Resets
========

9.1 First access after a reset
------------------------------

A domain leaves reset at the first edge of its own clock after its
synchronized reset is released (Hythe Dictionary Unifier Prototype:
Specification, section 2.2). The outcome of an access that falls in that
first clock is given below for every domain. Where the specification leaves
the outcome open, the table settles it, and the tests check it.

======  ===============================================  ======================================================
Domain  Access in the first clock                        Outcome
======  ===============================================  ======================================================
core    register command issued by the bridge side       Refused with status 1 and not performed, because the
                                                         request link leaves reset two clocks of each side
                                                         after both the core and the usb domain. The next
                                                         command is performed.
sram    trace words waiting in the merge                 The words are kept. The first word written to the
                                                         SRAM is the stream position word that follows every
                                                         reset, and the waiting words follow it. The readout
                                                         turns that word into the OVERFLOW word of the loss
                                                         (section 5.3).
tx      requests waiting in both receive buffers         Kept. A request is not started while the transmit
                                                         side is in reset, so it waits in its receive buffer
                                                         and is answered after the release. Only a reply that
                                                         was being built when the reset began is discarded.
usb     command word waiting in the bridge               Read and answered as usual.
rx0     frame whose preamble starts in that clock        Received and answered as usual.
rx1     as rx0                                           As rx0.
======  ===============================================  ======================================================

9.2 Trace loss count
--------------------

The count of an OVERFLOW word is a number of produced words, so OVERFLOW
words themselves are never counted. Over a run that is read out to the end,
the sum of the OVERFLOW counts read equals exactly the number of produced
words that were never read, and TRACE_DROPPED equals that sum (section 5.3).
The testbench counts the words that the trace merge takes and those that the
insertion engine reports lost, and compares them with both.

9.3 Bridge reset pin
--------------------

RESET_N is driven low without a clock as soon as the usb domain enters reset,
which includes the loss of PLL1 lock when the bridge stops its CLK. It is
released synchronously, no earlier than the second clk_usb edge after the
usb domain reset is released. The testbench takes PLL1 to lose lock within
5 us of the last CLK edge (assumed) and requires RESET_N low within 100 ns
of the usb domain reset.

10 Host Transports and Runs
===========================

10.1 Transports
---------------

The host reaches the board through the two transports given below, and the
virtual board of Hythe Dictionary Unifier Prototype: User Guide presents the
same two on the loopback interface.

==========  ==========================================================================
Transport   Use
==========  ==========================================================================
port n      UDP datagrams from the host to LOCAL_IP and LOCAL_UDP of port n, each
            holding one request of section 3, and replies from the port to HOST_IP
            and HOST_UDP of port n. The datagram payload is the request or reply
            without any framing of its own.
bridge      a byte stream of 32-bit words, least significant byte first, read and
            written through the device path of the bridge driver. The host writes
            the command words of section 4.1 and reads the response words.
==========  ==========================================================================

The design answers no ARP request and sends none, so the host must hold a
static neighbour entry for each port's LOCAL_IP with its LOCAL_MAC, and the
host's MAC for HOST_IP must equal HOST_MAC of the port. A port sends PAUSE
frames when its receive buffer fills, so the host's NIC must honour PAUSE,
or line-rate runs lose frames.

10.2 Bring-up
-------------

A port ignores writes to its address registers while ENABLE is set, and
CONTROL resets with ENABLE set. A host that writes its own addresses must
therefore follow the order below for each port.

=====  ==============================================================================
Step   Action
=====  ==============================================================================
1      set MDIO_CONTROL[3] to release the PHY reset, and wait at least the PHY's
       reset-to-MDIO time
2      set the PHY to RGMII-ID by clause 22 frames through MDIO_CONTROL, receive
       clock delay on and transmit clock delay off (section 4.3), and read the
       PHY registers back
3      write CONTROL with ENABLE clear
4      write LOCAL_MAC_HIGH to HOST_UDP and PAUSE_QUANTA
5      write CONTROL with ENABLE set
6      read back every register written and compare it with the value written
=====  ==============================================================================

10.3 Start of a run
-------------------

The hash table, the remap records and the counters keep the contents of the
previous run. A run that is to be compared with a model that starts empty
must therefore begin as given below, and no page may be sent on either port
before step 4.

=====  ==============================================================================
Step   Action
=====  ==============================================================================
1      read the trace out with TRACE_READ until a response returns no group, and
       keep or discard what was read
2      send one column reset request on port 0 and wait for its reply
3      write COUNTER_CONTROL with bit 0 set, which takes a snapshot of the counts
       up to the clear and then clears every counter, so the next snapshot has
       cleared set (section 5.4)
4      open both port streams
=====  ==============================================================================

The column reset is sent alone because a column reset that meets a fragment
of the other port may be dispatched after it and fail that row group with
COLUMN_RESET (section 8.1). Because the column reset empties the table, the
first new value of the run is given code 0, as in the model.

10.4 Trace readout
------------------

One TRACE_READ returns at most 64 groups (512 words, section 4.1), so the
host must keep several commands in flight to read the trace as fast as it
is produced. The figures are derived in Hythe Dictionary Unifier
Prototype: Specification, section 11.6, with the bridge round trip marked as
assumed.

10.5 Page stream file
---------------------

A page stream file holds the requests of a column in sending order, as
``hythe pages`` writes them and the pump reads them. It begins with the eight
ASCII bytes ``HYPAGES1`` and continues with records. Each record has the
8-byte header given below, little-endian, followed by its body without
padding.

======  =====  ================================================================
Offset  Size   Field
======  =====  ================================================================
0       4      body length in bytes
4       1      record type
5       1      port, 0xFF where the port is given at run time
6       2      reserved, 0
======  =====  ================================================================

The record types are given below. A JSON body is a UTF-8 object.

====  =========  ===========================================================
Type  Name       Body
====  =========  ===========================================================
1     COLUMN     JSON with ``format`` (``hythe-pages``) and ``column``, the
                 first record, once
2     ROW_GROUP  JSON with ``row_group``, ``rows``, ``nulls``, ``values``,
                 ``encoding`` and ``refused`` (null, or the reason), ahead of
                 the pages of its row group
3     PAGE       one request of section 3.2 exactly as it is sent as a UDP
                 payload
4     END        JSON with ``row_groups`` and ``pages``, the counts of the
                 records before it, the last record, once
====  =========  ===========================================================

The dictionary pages of a row group come before its data pages, and a
refused row group has no pages. A file without END, with a record that runs
past the end of the file, with an unknown record type or with counts that
differ from those of END is refused as a whole. Row groups are given to the
ports in the order of their ROW_GROUP records by the assignment rule of the
run (``--assign``), refused row groups included in the count.

10.6 Reply order and lost pages
-------------------------------

The replies of one port leave in the order of its requests, because the page
unit of a port takes the next page only after the reply of the previous one
is committed (Hythe Sequencer and Translation Lanes: Unit Datasheet, section
1). Every reply names its page by its type, row group and index. A request that is dropped (a bad FCS, a
filtered frame, a frame lost to a receive clock loss or to a full receive
buffer) has no reply, and the replies of the other requests keep their
order. The host therefore applies the rule below to each port.

* A reply to a page settles every earlier page of that port that has no
  reply as lost.
* A page without a reply when the deadline has passed since it was sent is
  lost.
* A reply that names no unsettled page of its port is unmatched. It is
  counted and fails the reply check of the run.

A lost page frees its place in the window, so a run always ends. Each lost
page is counted and listed with its port, row group, kind, index and the
rule that settled it, and its row group is reported as failed with status
LOST. The data replies of a row group with a lost dictionary page are still
checked. They must then carry the status of the last dictionary reply of the
row group if that failed, DICT_INCOMPLETE if every dictionary reply that
arrived was OK, and NO_REMAP if none arrived.

10.7 Bridge hand-over
---------------------

One process owns the bridge at a time. ``hythe run`` performs the start of
section 10.3 itself, waits until none of its commands is in flight, and
hands the open bridge to the pump, which owns it until it exits. Before it
exits, the pump sends no further command and waits until every command that
it sent has its whole response or has passed its deadline and been
resynchronized (section 10.8). The bridge is thus handed back with no
command in flight and no partial response unread, and ``hythe run`` reads
the counters and the rest of the trace.

10.8 TRACE_READ deadline
------------------------

A usb domain reset loses the commands in flight, and a response can be cut
short, so a host can no longer tell which word starts the next response.
When a command has no whole response a deadline after it became the oldest
in flight, the host brings the word stream back into step as given below.

=====  ==============================================================================
Step   Action
=====  ==============================================================================
1      send no further command
2      wait until no word has arrived for one deadline, and discard every word
       received, counting them
3      send one REG_READ of VERSION
4      discard words until a REG_READ response header with status 0 is followed by
       the VERSION value read at the start of the run
5      resume TRACE_READ commands
=====  ==============================================================================

The trace words that the device had moved into its readout path at the reset
are counted into an OVERFLOW word (Hythe Dictionary Unifier Prototype:
Specification, section 2.2). Words that the host discards in step 2 are not
marked by the device, so the host lists every resynchronization with its
position in the raw trace and the words discarded, and the order check of the
run allows a gap only there and at OVERFLOW words.
