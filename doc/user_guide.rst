==================================================
Hythe Dictionary Unifier Prototype: User Guide
==================================================

1 Design
========

The host software turns a column of real data into the page stream of the
prototype, sends it through both RGMII ports, checks every reply against the
reference model, drains the trace, and reports the chain lengths and bank
conflicts that the lane and bank counters show. It is one Python package,
``hythe_host``, with one command, ``hythe``. It uses the reference model
package ``hythe`` for the page format, the trace decoder and the model, and
imports nothing beyond the standard library except pyarrow, which reads
Parquet files, and numpy, which builds the pages of a row group. The port streams and the trace readout of a run are carried
by the pump, a C program that is built and installed with the package, so
that both ports can be fed at line rate.

The same command runs against the board, against the virtual board of
section 8, which is the top-level testbench running the RTL in Verilator,
and against the line-rate board emulator of section 9. Only the board file
of section 3.1 differs between them.

2 Installation
==============

The package is installed from a checkout of the repository with pip, which
also installs the model package, pyarrow and numpy, and compiles the pump with the
C compiler (``cc``, or ``CC`` where it is set) at -O2 into
``hythe_host/bin/hythe-pump``. A C compiler is therefore needed.

.. code-block:: sh

   python3 -m pip install .

The command is then ``hythe``, and ``python3 -m hythe_host`` is the same
command.

3 Board Set-up
==============

3.1 Board file
--------------

Every command that reaches a board takes the board file with ``--board``, or
from the environment variable ``HYTHE_BOARD``. The board file is JSON, with
the keys given below.

=====================  ======================================================================
Key                    Meaning
=====================  ======================================================================
bridge                 device path of the bridge driver, or ``unix:PATH`` for a Unix-domain
                       stream socket such as the virtual board's
ports                  a list of two port objects, port 0 first
ports[n].local_mac     MAC of the port, as six colon-separated hex bytes
ports[n].local_ip      IPv4 address of the port
ports[n].local_udp     UDP port of the port
ports[n].host_mac      MAC of the host interface that faces the port
ports[n].host_ip       IPv4 address of that host interface
ports[n].host_udp      UDP port on which the host receives the port's replies
ports[n].send_to       optional ``ADDRESS:PORT`` to which requests are sent, by default
                       local_ip and local_udp
ports[n].listen_on     optional ``ADDRESS:PORT`` on which replies are received, by default
                       host_ip and host_udp
ports[n].phy_address   MDIO address of the port's PHY
phy_delay_register     object with ``register``, the PHY register that holds the RGMII delays,
                       and ``rx_bit`` and ``tx_bit``, its receive and transmit clock delay
                       bits, a board assumption (External Interface, section 7.3)
=====================  ======================================================================

Numbers may be given as JSON integers or as strings such as ``"0x14"``. A
board file for the PHY of the testbench and the reset addresses is shown
below.

.. code-block:: json

   {"bridge": "unix:/run/hythe/bridge.sock",
    "phy_delay_register": {"register": 20, "rx_bit": 1, "tx_bit": 0},
    "ports": [{"local_mac": "02:48:59:54:48:00", "local_ip": "10.0.0.2",
               "local_udp": 18516, "host_mac": "02:48:59:54:48:80",
               "host_ip": "10.0.0.1", "host_udp": 18516, "phy_address": 1},
              {"local_mac": "02:48:59:54:48:01", "local_ip": "10.0.1.2",
               "local_udp": 18516, "host_mac": "02:48:59:54:48:81",
               "host_ip": "10.0.1.1", "host_udp": 18516, "phy_address": 2}]}

The addresses are written into the port registers at bring-up. ``send_to``
and ``listen_on`` only say where the host's sockets point, which on a board
is where the addresses already lead.

3.2 Host network
----------------

The design answers no ARP, so the host needs a static neighbour entry for
each port, and its NIC must honour PAUSE frames (External Interface, section
10.1). On Linux, for port 0 with the reset addresses:

.. code-block:: sh

   ip neigh replace 10.0.0.2 lladdr 02:48:59:54:48:00 dev eth1 nud permanent
   ethtool -A eth1 rx on tx on

Each port needs its own host interface, or one interface with both port
subnets on it. The host interface's MAC must equal host_mac of its port.

3.3 Bridge
----------

The bridge is read and written as a stream of 32-bit little-endian words
through its driver's device path. No vendor library is used. The host
opens the path for reading and writing and keeps it open for the whole
command.

4 Commands
==========

4.1 Summary
-----------

The subcommands are listed below.

===========  ===========================================================================
Command      Function
===========  ===========================================================================
bringup      PHY resets, RGMII-ID over MDIO, port addresses, every value read back
pages        a column into the page stream, with no board
run          the start sequence, both port streams, every reply checked, trace drained
regs         register reads and writes by name or address
counters     all 148 lane and bank counters, with the 48-bit latch rule
trace        trace capture from the board, and decoding of a captured trace
report       the chain-length and conflict report of a run folder
===========  ===========================================================================

The exit status of every command is given below.

======  ==============================================================================
Status  Meaning
======  ==============================================================================
0       done, and every check passed
1       a check failed: a reply unequal to the model, a read-back unequal to the value
        written, a trace that does not decode to the insertion order
2       bad usage, an unreadable input file, or a transport that could not be opened
        or timed out
3       done and checked, but at least one row group was refused by the column reader
        or returned with an error status
======  ==============================================================================

Errors are written to standard error, one line each, beginning with
``hythe:``. A refused row group is reported as
``hythe: row group N: REASON``.

4.2 bringup
-----------

``hythe bringup --board FILE`` runs the bring-up of External Interface,
section 10.2, on both ports. It releases both PHY resets and waits 10 ms,
reads the PHY delay register by clause 22 frames, sets the receive delay bit
and clears the transmit delay bit, writes it and reads it back. For each
port it then writes CONTROL with ENABLE clear, writes the addresses of the
board file and PAUSE_QUANTA, writes CONTROL with ENABLE set, and reads back
every register written. It prints one line for each value read back, with
the value expected, and exits with status 1 if any differs.

4.3 pages
---------

``hythe pages INPUT --out FILE [--column NAME]`` reads a column (section 5)
and writes its page stream (section 6.2). It needs no board. Refused row
groups are listed in the stream's header and on standard error, and the
status is then 3.

4.4 run
-------

``hythe run INPUT --out FOLDER --board FILE`` sends a column or a page
stream file and leaves a run folder (section 6). Its options are given
below.

=========================  ================================================================
Option                     Meaning
=========================  ================================================================
``--column NAME``          column of a Parquet file with more than one column
``--assign RULE``          ports of the row groups, as a comma-separated list of ports used
                           in turn, by default ``0,1``. ``0`` or ``1`` alone sends every
                           row group on one port
``--window N``             pages without a settled reply on each port, 1 to 4,096, by
                           default 128
``--rate MBIT``            cap on the sending rate of each port in Mbit/s of UDP payload,
                           by default none, so the window alone sets the rate
``--deadline S``           seconds after which a page or a TRACE_READ without its answer
                           is given up, by default 0.25
``--keep-data-replies``    also keep every data page and its reply in ``data.rpl``
``--trace-queue N``        TRACE_READ commands kept in the bridge, 1 to 512, by default 16
``--trace-mask LIST``      sources left enabled, a comma-separated list of DISPATCH,
                           INSERT, ROW_GROUP, DATA_PAGE, ERROR and TIMESTAMP, by default all
``--snapshot-period P``    snapshot period, log2 core clocks, by default 16
``--timeout S``            seconds to wait for a register answer, the column reset reply
                           and the engine to go idle, by default 10
=========================  ================================================================

A run follows the steps below.

1. It converts the input into the binary page stream ``pages.hps`` in the
   run folder.
2. It writes TRACE_CONTROL with the mask and periods of the options, and
   reads the trace out until a response returns no group.
3. It sends one column reset on port 0, waits for its reply and writes the
   pair as the first record of ``dictionary.rpl``.
4. It writes COUNTER_CONTROL with bit 0 set, waits until no bridge command
   is in flight, and closes its port socket.
5. It starts the pump, which inherits the open bridge, and waits for it.
   The pump sends each port's row groups in order, every page of a row group
   after the pages before it, with at most the window of pages unsettled and
   no faster than the cap. It keeps the trace queue of TRACE_READ commands in
   flight and appends the readout to ``trace.raw``. Before it ends it lets
   every command it sent be answered or pass its deadline, so the bridge is
   handed back with nothing in flight.
6. It waits for STATUS to show the engine idle, reads all 148 counters,
   writes COUNTER_CONTROL with bit 1 set, reads the trace out until a
   response returns no group, and checks the run folder.

A reply settles its page and, because a port replies in request order,
every earlier unsettled page of the same port, which is then counted as lost
by a later reply. A page left without a reply for the deadline is lost by
the deadline. A lost page frees its place in the window and fails its row
group with status LOST, so a run always ends. Lost pages are listed in
``pump.json`` and ``summary.json`` and give exit status 3, but they do not
fail the replies check.

Every dictionary reply and the column reset reply are checked against the
model replayed in dispatch order, which the reply's info field gives. The
pump checks every data reply as it arrives against the remap that the
dictionary replies of its row group gave, and a data reply that differs
fails the replies check. A row group that returns TABLE_FULL or any other
error status is reported by row group and status name, and the run goes on
with the other row groups. A register command answered with status 1
(domain in reset) is sent again, up to 16 times.

The pump sets the receive buffer of each of its reply sockets to the window
times 4,096 bytes, which holds a full window of the largest datagram. The
default window of 128 gives 524,288 bytes, above the stock Linux limit of
212,992 (``net.core.rmem_max``), which must therefore be raised, or replies
are dropped by the host and the pages counted as lost.

The pump stops after an hour in any case. ``hythe run`` then finishes the
run folder with the pages settled so far and exits with status 2.

4.5 regs and counters
---------------------

``hythe regs read NAME...`` and ``hythe regs write NAME VALUE`` read and
write registers by the names of External Interface, section 4.2, by a port
register name such as ``PORT1.LOCAL_IP``, or by a hex address such as
``0x080``. A value read is printed as ``NAME 0xVALUE``.

``hythe counters [--json]`` reads every counter as a low word and then the
high word of the same counter, so each value is one clock's value. It prints
a table of the 12 units by the 13 counter numbers, or with ``--json`` a JSON
object whose ``counters`` list holds for every counter its ``code``,
``unit`` (``lane 0`` to ``lane 3``, ``bank 0`` to ``bank 7``), ``name`` and
``value``.

4.6 trace
---------

``hythe trace capture --out FILE [--seconds S]`` reads the trace out for the
given time, or until a response returns no group, into a raw trace file
(section 6.3).

``hythe trace decode FILE [--run FOLDER] [--expect-order]`` decodes a raw
trace file. It prints the words of each type, the OVERFLOW words and the sum
of their counts, and every snapshot with its number, skipped count, flags
and the counters it holds. With ``--run`` it checks the insertion order
against the model of that run. A trace whose DISPATCH or INSERT source was
masked cannot give that order, and the check then fails with that reason
where ``--expect-order`` is given, and is listed as not run otherwise.

4.7 report
----------

``hythe report FOLDER [--out DIR]`` reads a run folder and writes the report
of section 7 as ``report.txt``, ``report.csv`` and ``report.json`` into the
folder, or into ``--out``. The text report is also printed.

5 Columns
=========

5.1 Inputs
----------

A column is read from a Parquet file with pyarrow, or from the project's own
column file, a JSON file of the form below. The ``type`` is one of int8,
int16, int32, int64, uint8, uint16, uint32, uint64, float32, float64, date32
and timestamp, and ``null`` marks a null.

.. code-block:: json

   {"format": "hythe-column", "name": "price", "type": "int64",
    "row_groups": [[5, 7, null, 5], [9, 7]]}

One row group of the file is one row group of the prototype, numbered from 0
in file order. A Parquet file is read one row group at a time, and the values
and codes of a row group are found with numpy array operations, so the memory
of ``hythe pages`` and of the conversion at the start of ``hythe run`` is set
by the largest row group and not by the length of the column. A column file
is parsed whole by the JSON reader and is meant for small columns.

A page stream (section 6.2) is also accepted as input, in either of its two
forms, and is copied into the binary form with its checks applied.

5.2 Values and local codes
--------------------------

Values of a fixed-width type of at most 8 bytes (integers, floating point,
dates, timestamps, booleans as one byte, fixed-length byte arrays of up to 8
bytes) are taken as their little-endian PLAIN bytes padded with zeros to 8
bytes, and the 64-bit value of the page is those 8 bytes read as a
little-endian integer. The PLAIN bytes are those of the Parquet physical
type, as given below, and a column file is packed in the same way, so both
inputs give the same values.

================================  ====================  ===============================
Type                              Physical type         PLAIN bytes
================================  ====================  ===============================
int8, int16, int32, date32        INT32                 4, sign extended
uint8, uint16, uint32             INT32                 4, zero extended
int64, uint64, timestamp          INT64                 8
float32, float64                  FLOAT, DOUBLE         4 or 8, the IEEE 754 bits
decimal stored as an integer      INT32, INT64          4 or 8, the unscaled value
decimal, fixed-length byte array  FIXED_LEN_BYTE_ARRAY  as stored, big-endian for a
                                                        decimal
================================  ====================  ===============================

For example, an int8 value of -1 becomes 0x00000000FFFFFFFF. Nulls carry no
code, so they are left out of the data pages, and they are counted in the
summary and the report.

Where the column chunk of a row group is dictionary encoded, its dictionary
page gives the local codes in the file's order, and values of the chunk that
are not in that page follow it in order of first occurrence. Otherwise a
dictionary is built in order of first occurrence.

5.3 Refusals
------------

A row group is refused in the cases below. Nothing is sent for it, and the
other row groups go on.

=======================================  ============================================
Case                                     Reason printed
=======================================  ============================================
dictionary of more than 4,096 values     ``dictionary of N values exceeds 4096``
fixed-width value wider than 8 bytes     ``value of N bytes is wider than 8``
variable-length type                     ``variable-length type TYPE``
=======================================  ============================================

The width and type cases refuse every row group of the column. A row group
whose rows are all null is not refused. It has no pages and its status is OK.

5.4 Host-rate columns
---------------------

``tools/gen_columns.py`` writes the seeded test columns. Two of them are
long enough to keep both ports at line rate for at least 2 s, which is
117.7 million codes a second in data pages or 29.4 million values a second
in dictionary pages alone. Both are written one row group at a time, and
``--scale 0.1`` writes a tenth of the row groups.

=====================  ===========================================================================
Case                   Contents
=====================  ===========================================================================
host-rate              Parquet, 237 row groups of 1,000,000 int64 rows with 0.1 % nulls, each
                       dictionary of 3,000 to 4,096 values drawn from a window of 16,000 distinct
                       values that widens by 1,024 values a row group, so later dictionaries
                       overlap earlier ones and the table never fills
host-rate-dictionary   binary page stream, 14,400 row groups of 4,096 dictionary values from the
                       same kind of window and no data pages (58,982,400 values), because a
                       Parquet column chunk cannot hold a dictionary page without rows
=====================  ===========================================================================

The sizes and times below were measured on these machines. The conversion is
``hythe pages`` into a binary page stream, and its peak memory is the
resident set of the process.

==============================  =========  ===========  ===========  ============  ===========
Input                           Generated  File size    Conversion   Stream size   Peak memory
==============================  =========  ===========  ===========  ============  ===========
host-rate                       18.0 s     364 Mbyte    54.2 s       491 Mbyte     239 Mbyte
host-rate, ``--scale 0.1``      3.3 s      36.9 Mbyte   6.4 s        49.7 Mbyte    213 Mbyte
host-rate-dictionary            6.1 s      484 Mbyte    4.7 s        484 Mbyte     44 Mbyte
==============================  =========  ===========  ===========  ============  ===========

6 Run Folder
============

6.1 Files
---------

A run folder holds the files below. Every file is written as the run goes
and read back in blocks by the checks and the report, so none of them is
held whole in memory.

=================  ===========================================================================
File               Contents
=================  ===========================================================================
pages.hps          the input converted into a binary page stream (section 6.2)
dictionary.rpl     every dictionary page and column reset with its reply (section 6.3)
data.rpl           every data page with its reply, only where the run was asked to keep them
row_groups.jsonl   one line for each row group once all of its pages are settled (6.4)
trace.raw          the trace as read (section 6.5)
pump.json          the pump's counts, lost pages and trace readout (section 6.6)
counters.json      the final counter reads, in the form of ``hythe counters --json``
summary.json       the run's settings, row groups, lost pages, checks and trace (6.7)
=================  ===========================================================================

6.2 Page stream
---------------

``hythe pages`` writes the binary page stream of External Interface,
section 10.5, by default, which ``hythe run`` and the pump read. Dictionary
pages carry up to 181 values and data pages up to 724 codes. A stream that
the interface refuses makes ``hythe pages`` and ``hythe run`` exit with
status 2 before any page is sent.

``hythe pages --format jsonl`` writes the JSON lines of release 1.2 instead,
a header line with every row group followed by one line for each page with
its ``row_group``, ``kind``, ``index`` and ``payload`` in hex. The page lines
are written to a temporary file beside the output first, because the header
must hold every row group.

6.3 Reply logs
--------------

``dictionary.rpl`` and ``data.rpl`` start with the 8 ASCII bytes
``HYREPLY1`` and hold one record for each page settled, with the
little-endian header below.

======  =====  ==============================================================================
Offset  Type   Field
======  =====  ==============================================================================
0       u32    record length in bytes, this header included
4       u8     port
5       u8     state: 0 answered, 1 lost by a reply to a later page, 2 lost by the deadline
6       u16    reserved, 0
8       u32    request length R
12      u32    reply length P, 0 for a lost page
16      R + P  request, then reply (UDP payloads)
======  =====  ==============================================================================

The records of one port are in that port's sending order, and the two ports
are interleaved in the order in which their pages were settled. The first
record is the column reset of the run start on port 0.

6.4 Row group lines
-------------------

Each line of ``row_groups.jsonl`` is a JSON object with ``row_group``,
``port``, ``pages``, ``lost``, ``status`` and ``data_failures``. The status is
the status name of the last dictionary reply of the row group, or
DICT_INCOMPLETE or NO_REMAP where its data replies carry that status, ``OK``
where there was neither, ``LOST`` where a page of the row group was lost, and
``REFUSED`` for a refused row group, which has no pages.

6.5 Raw trace
-------------

A raw trace file holds the readout groups of the TRACE_READ responses as
read, without their headers, nine 32-bit little-endian words a group
(External Interface, section 4.1). A word offset counts eight trace words a
group from the start of the file, PAD words included, and is the position
given for a snapshot by ``hythe trace decode`` and for a resynchronization
in ``pump.json``.

The trace.raw file of a run folder starts after the drain of step 2 of
section 4.4, so it holds the DISPATCH word of the column reset and
everything after it.

6.6 Pump record
---------------

``pump.json`` is written when the pump ends. The keys that the checks read
are given below.

=================  ===========================================================================
Key                Meaning
=================  ===========================================================================
result             ``complete``, or ``time limit`` where the pump stopped at its bound
ports              for each port its counts of pages, replies, data replies checked
                   (``data_checked``) and failed (``data_failed``), lost pages and replies that
                   matched no page (``unmatched``)
lost_pages         every lost page with its ``port``, ``row_group``, ``kind``, ``index`` and
                   ``reason``
data_problems      the first 16 data replies that broke a rule, one line each
trace              TRACE_READ commands, responses, groups and words, and ``gaps``, each
                   resynchronization of the bridge stream with the ``word_offset`` at which it
                   happened and the bytes discarded
=================  ===========================================================================

6.7 Summary and checks
----------------------

``summary.json`` holds the keys below.

=================  ===========================================================================
Key                Meaning
=================  ===========================================================================
settings           the options of the run, with the trace mask and periods
row_groups         for every row group its ``row_group``, ``port``, ``rows``, ``nulls``,
                   ``values``, ``status`` (a status name of External Interface, section 3.4,
                   ``LOST`` or ``REFUSED``), ``reason``, ``lost_pages`` and ``data_failures``
lost_pages         ``count`` of lost pages, and ``row_groups``, each lost page by row group
checks             ``replies``, ``order`` and ``counters``, each an object whose
                   ``result`` is ``pass``, ``fail`` or ``not run`` and whose ``detail``
                   is one line
trace              ``words`` read, ``overflow_words``, ``lost`` (sum of OVERFLOW counts),
                   ``snapshots`` and the ``gaps`` that the order check met
check_time         seconds taken by the checks, dictionary values replayed and seconds for
                   each million values
=================  ===========================================================================

The checks are made after the run from the files of the folder, in one pass
of the model over ``dictionary.rpl`` with ``trace.raw`` decoded beside it.
The model replays the answered records in dispatch order. Each port's records
are read by a reader of their own, and the next record taken is the one whose
reply carries the next dispatch number in its info field. Lost pages
(External Interface, section 10.6) have no reply and are left out. A page
whose frame was dropped never reached the dispatcher, but a page whose reply
alone was lost did, so where the next dispatch number is in neither port, a
lost page before the next answered record of a port is replayed in its
place, port 0 first, and counted in the detail of the check. The three checks
are given below.

=========  ===================================================================================
Check      Passes when
=========  ===================================================================================
replies    every dictionary and column reset reply equals the model's, the pump reports no
           failed data reply and no reply that matched no page, and the pump completed
order      the DISPATCH and INSERT words of the trace equal the model's, as the model
           produces them, with the gaps below allowed
counters   the final reads equal the last snapshot of the trace, and the bank chain counters
           read after the engine is idle equal the model's totals
=========  ===================================================================================

A data reply is checked by the pump against the remap that the dictionary
replies of its row group gave, and those replies are checked against the
model, so every code of a data reply is checked against the model too. A
lost page fails its row group and is listed, but does not fail the replies
check. The order check compares DISPATCH words and INSERT words as two
separate sequences, because the DISPATCH word of a fragment can fall among
the INSERT words of the fragment before. After an OVERFLOW word of count n,
up to n model words may be missing before the next word of each kind
matches. After a resynchronization listed in ``pump.json``, any number may
be. Every gap used is listed in the detail of the check. A trace whose
DISPATCH or INSERT source was masked leaves the order check not run.

The checks take about 21 to 25 s for each million dictionary values on these
machines, nearly all of it in the model, and their memory does not grow with
the run. The figures below were measured on run folders that the model wrote
through the helper of the software tests (``software/tests/modelrun.py``),
from the host-rate inputs of section 5.4, so they time the checks alone and
not a run on a board. Every check passed on each of them.

================================  ==============  ==========  ===============  ===========
Run folder from                   Dictionary      Check time  Per million      Peak memory
                                  values                      values
================================  ==============  ==========  ===============  ===========
host-rate                         833,628         22.0 s      24.3 s           70.7 Mbyte
host-rate-dictionary, scale 0.01  589,824         14.4 s      24.4 s           70.7 Mbyte
host-rate-dictionary, scale 0.1   5,898,240       133 s       22.5 s           72.4 Mbyte
host-rate-dictionary              58,982,400      1,233 s     20.9 s           72.7 Mbyte
================================  ==============  ==========  ===============  ===========

``hythe trace decode`` of the 268 Mbyte trace of the last of these took 115 s
at 66 Mbyte of peak memory. ``hythe report`` holds the figures of every
snapshot interval, so its memory grows with the snapshots of the run. It took
1,291 s at 145 Mbyte for the last of these folders, with 900 intervals.

7 Report
========

The report gives, for every lane and every bank, the quantities below, in
total from ``counters.json`` and for every snapshot interval from the
snapshots of the trace. Interval k runs from snapshot k - 1 to snapshot k,
and its counts are the differences of the two, except CHAIN_LONGEST, which
is the value at snapshot k. Where snapshot k is marked cleared, its counts
started again after a clear, so the values at snapshot k are taken. A
counter lost from either snapshot is left empty.

=====================  ========================================================================
Quantity               Definition
=====================  ========================================================================
chain bins             CHAIN_BIN0 to CHAIN_BIN7
walks                  sum of the eight chain bins
mean chain length      CHAIN_READS divided by walks, empty where there are no walks
longest chain          CHAIN_LONGEST
CONFLICTS              as counted
READS_SERVED           banks only
LOCK_WAITS             banks only
=====================  ========================================================================

Beside the measured bank chain totals the report places the model's
prediction and whether the two are equal. The prediction is compared only
where no clear fell inside the run, which holds for a run that ``hythe run``
started, and is marked ``not comparable`` otherwise.

Each snapshot interval is followed by the model's bank chain figures after
as many INSERT words as the trace holds before the snapshot, worked out by
the same interval rule. These figures are a reference only and are never
compared. When a snapshot is copied, up to 32 values are in flight in the
lanes, and their walks end out of dispatch order, so no replay of the model
to a point in dispatch order need equal the snapshot. Only the totals read
after the engine is idle must equal the model.

The nulls of every row group are listed. ``report.csv`` has one row for
every interval, unit and quantity, with the interval ``total`` for the
totals, and ``report.json`` holds the same figures. Its columns are
``interval``, ``unit``, ``quantity``, ``value``, ``model``, ``equal`` and
``reference``. The ``model`` and ``equal`` columns are filled in for the
bank chain totals only, and ``reference`` for the bank chain figures of each
interval. The quantities are named CHAIN_BIN0 to CHAIN_BIN7, WALKS,
MEAN_CHAIN_LENGTH, CHAIN_LONGEST, CONFLICTS, READS_SERVED and LOCK_WAITS.
The report reads the run folder in the same way as the checks, so it takes
about as long.

8 Virtual Board
===============

The virtual board is the top-level testbench's Verilator model in a
run-time mode. Its PHY models exchange frames with UDP sockets on the
loopback interface, and its bridge model exchanges host words with a
Unix-domain socket, so ``hythe`` runs against it with only a board file
whose ``send_to`` and ``listen_on`` are loopback addresses and whose
``bridge`` is ``unix:PATH``.

.. code-block:: sh

   make virtual-board BOARD=board.json

The target builds the model of the short cases if it is not built, starts
it, and prints ``virtual board ready`` once its sockets are open. It runs
until it is stopped. ``PPM0`` and ``PPM1`` select the receive clock offsets
of the two PHY models, between -200 and 200. Each datagram sent to a port's
``send_to`` is wrapped in the Ethernet, IPv4 and UDP headers and the FCS
that the port checks, from host_mac, host_ip and host_udp to local_mac,
local_ip and local_udp of the board file. Each frame that the port sends is
checked as a NIC would check it, and its UDP payload is sent to
``listen_on``. A frame that fails the check is dropped and counted.

The PHY models answer MDIO at addresses 1 and 2 and keep the RGMII delays in
register 0x14 (receive delay bit 1, transmit delay bit 0), so the board file
must give those values, and the launcher refuses other PHY addresses. A board
file of that kind, with free loopback ports and port addresses other than
the reset values, is written by the command below.

.. code-block:: sh

   python3 tools/virtual_board.py board-file --out board.json

The virtual board serves one bridge client at a time, so ``hythe`` commands
run one after another on it. It stops on SIGINT or SIGTERM, writes its counts
into ``build/virtual/board/virtual_board.json`` and exits with status 1 if a
frame was dropped or the testbench counted an error.

The virtual board runs at simulation speed, about 900 core clocks a second,
so it shows function and never rate. A register command takes about 20 ms
and a bring-up about 30 s. A row group whose values share one bucket can
keep its reply back for minutes, so ``hythe run`` needs a ``--timeout`` and
a ``--deadline`` of that order for such a column. The make targets of the
virtual board give both as 1,200 s.

The virtual board leaves the receive buffer of its port sockets at the
system default (``net.core.rmem_default``, 212,992 bytes on the machines of
this project), which holds 52 datagrams of the largest size. A window above
that loses requests on the loopback interface, so its make targets run with
``--window 32``, and a run on it must give a window of 52 or less.

9 Line-Rate Board Emulator
==========================

9.1 Design
----------

The line-rate board emulator (``hythe-emulator``) is a C program that
presents the virtual board's two transports on the loopback interface with
the device's outward behaviour at the device's rates, but without its lanes
and clock-level timing. Each port is a UDP socket bound to ``send_to`` of the
board file that replies to ``listen_on``, and the bridge is a Unix-domain
stream socket at the ``bridge`` path that serves one client at a time. The
datagrams carry the UDP payloads of External Interface, section 3, and the
bridge carries the command and response words of section 4.1.

Four threads share the work. The receive thread takes requests off both
port sockets, at most four datagrams of a port ahead of ingress, hashes the
values of each dictionary page, applies the ingress rules of section 9.3 and
passes each frame to the engine thread through a ring of 128 frames a port.
With the frames it publishes the earliest time at which a later frame of the
port could start, which lets the engine thread merge the two ports in
ingress order. The engine thread dispatches the requests, walks and fills
the table, keeps the records and registers, and builds every reply. The
counter thread books the bank reads of each walk, counts the walks, takes
the snapshots and writes every trace word. The bridge thread performs the
bridge commands, reads the trace ring for TRACE_READ and sends every reply
at its time.

The engine thread passes its work to the counter thread in dispatch order
through a ring of 8,192 steps of 16 bytes. A step is a trace word, a request
to bring TIMESTAMP words and periodic snapshots up to a clock, a request to
apply ended walks, the start of a dictionary fragment, or one value with its
lock wait, chain length and the bank of each read. The counter thread
rebuilds each value's clock from the fragment's first clock, so the trace
words, the counters and the snapshots come out exactly as one thread would
give them. Register commands pass from the bridge thread to the engine
thread one at a time, so every register has one owner. Before it performs a
command the engine thread waits until the counter thread has taken every
step, and then reads or writes the counters and the trace ring itself while
that thread waits for the next step.

The receive, engine and bridge threads poll without sleeping while a host
holds the bridge or traffic flows, and sleep in 1 ms steps after 2 ms
without either. The counter thread sleeps after 20 us without a step, or
2 ms after a full batch of 1,024 steps, even while a host holds the bridge,
because only the step ring waits on it. Every page of the trace ring, queues
and tables is written once at start, so the first requests of a run take no
page faults. Each port socket asks for a receive buffer of 4 MB, which the
kernel limits to ``net.core.rmem_max`` and doubles. It holds a window of 256
pages and a few milliseconds of stall at line rate.

The engine thread dispatches a request 500 core clocks of wall time after its
ingress ends. A walk that ends before the current clock and before the next
periodic snapshot is then counted at once, because no later counter read or
snapshot can miss it, and only the other walks wait in the walk queue. A
register command first dispatches every request whose ingress has ended, so
a counter read sees the walks of section 9.4 exactly. The delay equals the
default reply latency, so it does not hold back the replies.

The emulator's core clock is 50 MHz of wall time from its start. Frame times
are kept in picoseconds, and requests are dispatched in core clocks.

9.2 Running
-----------

The emulator is built into the build folder by ``make emulator`` and is not
installed with the package. It is started from a board file by the command
below, which prints ``line-rate board ready`` once its sockets are open and
runs until SIGINT or SIGTERM.

.. code-block:: sh

   make line-rate-board BOARD=board.json

The target runs ``tools/virtual_board.py serve --line-rate``, which takes the
same board files as the virtual board, any PHY address from 0 to 31, and the
same ``--then`` steps. ``PPM0`` and ``PPM1`` select the receive clock offsets,
and ``LINE_RATE_OPTIONS`` passes the further options below. The report is
written to ``build/emulator/board/line_rate_board.json``.

The options of the emulator itself are listed below.

=======================================  ====================================================
Option                                   Meaning
=======================================  ====================================================
``--bridge unix:PATH``                   bridge socket
``--port0 BIND:PORT,REPLY:PORT``         port 0 socket address and reply address, loopback
``--port1 BIND:PORT,REPLY:PORT``         the same for port 1
``--report FILE``                        report written at the end (section 9.5)
``--ppm0 N``, ``--ppm1 N``               receive clock offset, -200 to 200, default 0
``--latency-us US``                      reply latency after ingress, default 10
``--drop F``, ``--drop-seed N``          fraction of requests dropped as bad FCS, and the
                                         seed of their choice
``--bridge-reset-after S``               one bridge reset S seconds after the first request
``--limit S``                            time limit, default 600
``--phy0 N``, ``--phy1 N``               MDIO address of each port's PHY, default 1 and 2
``--nap-us US``                          while a host holds the bridge, a thread with nothing
                                         to do sleeps US microseconds instead of polling, the
                                         receive and engine threads only while no frame is on
                                         its way; default 0, polling (section 9.7)
``--nap-pending``                        with ``--nap-us``, the receive and engine threads nap
                                         also while frames are on their way
=======================================  ====================================================

The emulator exits with status 0 when it is stopped by a signal, 3 at its
time limit, 2 on bad usage and 1 on an internal error. Its sockets are
refused on any address outside 127.0.0.0/8.

The targets below build and check the emulator.

=========================  ==========================================================================
Target                     Action
=========================  ==========================================================================
``emulator``               builds ``build/emulator/hythe-emulator``
``test-emulator-model``    sends a short seeded column through the emulator at +200 and -200 ppm,
                           once without and once with 3 % of the requests dropped, and once with
                           every thread napping 50 us, and compares every reply, the trace order,
                           the counters and the registers with the reference model (CI, about 10
                           s)
``line-rate-ci``           runs ``hythe bringup`` and two ``hythe run`` passes of the short column
                           against the emulator
``emulator-rate``          feeds both ports at line rate for ``RATE_SECONDS`` with the stream
                           ``RATE_STREAM`` (``mixed`` or ``dictionary``) and prints the wire busy
                           fractions of the report
=========================  ==========================================================================

9.3 Ports, dispatch and replies
-------------------------------

The rules below give the emulator's timing. The wire time of a frame of P
bytes of UDP payload is (max(64, P + 46) + 20) x 8 ns, divided by
1 + ppm x 10^-6 on receive.

=====================  ==========================================================================
Stage                  Rule
=====================  ==========================================================================
ingress                A datagram enters ingress when the port's wire is free and the receive
                       buffer has room for its frame. Its ingress starts at the latest of the
                       kernel's receive time, the end of the previous frame and the release
                       that made room, and ends one wire time later. A receive time earlier
                       than the start already promised to the engine thread is raised to it.
receive buffer         8,459 byte times (5.5 full frames). A frame leaves it when its last value
                       is dispatched, when a data page has been translated at two codes a core
                       clock, or at its ingress end for any other page. A datagram that does
                       not fit waits with the rest left in the socket, and each such wait
                       counts one in PAUSE_SENT.
dispatch               Requests are taken in the order of the core clock in which their ingress
                       ends, port 0 first in one clock. A fragment starts at the later of that
                       clock and the end of the previous fragment, and dispatches one value a
                       clock. A column reset waits for every value to retire and holds dispatch
                       for 1,024 clocks.
bucket lock            A value whose bucket is held by an earlier value is dispatched two clocks
                       after the release, which is one clock after the walk end for a found or
                       failed value and three clocks after it for an inserted one.
walk                   The head is read one clock after dispatch and entry k is read 3k clocks
                       later. The walk ends 2 + 3 x reads clocks after dispatch.
reply                  A reply starts on the transmit wire at the later of ingress end plus the
                       latency and the end of the previous reply of its port, and its datagram
                       is sent when its wire time at 125 MHz ends.
bridge                 A command is performed when its words arrive. Its response is sent 125 us
                       later, and never sooner than 12.5 ns a word after the previous response.
=====================  ==========================================================================

Global codes, records, remap, translation and every status follow the
reference model in dispatch order. Data pages and bad pages are applied in
the same order as the fragments of both ports, so a column reset reaches a
data page of the other port exactly as its ingress order gives.

9.4 Registers, trace and counters
---------------------------------

The registers of External Interface, section 4.2, answer as the device's,
with VERSION 0x00010300 and the port registers of section 4.3. MDIO_CONTROL
drives a clause 22 PHY on each port, whose 32 registers read zero after
start. Setting a port's CONTROL reset bit fails an incomplete build record
with PORT_RESET, and setting and clearing it write the two port reset ERROR
words. ECC_CORRECTED,
ECC_UNCORRECTABLE and FRAMES_OVERFLOW read zero. DOMAIN_RESET and INJECT hold
what is written and have no effect. DISPATCH_STALLS counts the clocks of
bucket lock waits, and FIFO_PEAK gives the peak receive buffer fill in 8-byte
words.

Trace words follow External Interface, section 5. The ring holds 512K words,
and its losses are counted into OVERFLOW words as the device counts them. A
TIMESTAMP is written at every multiple of the timestamp period, and a
periodic snapshot at every multiple of the snapshot period, both ahead of the
words of later clocks. A snapshot is written whole in its clock, so a
snapshot is never cut, and a period that falls within 300 clocks of the last
snapshot counts as skipped.

Every counter event of a walk is applied at its walk end, and a counter read
or snapshot in clock k holds the walks that ended by clock k - 5. The bank
chain counters therefore equal the model's once the engine is idle, and a
snapshot in mid-traffic sees walks end out of dispatch order. The lane
counters and the timing counters are the emulator's own, by the rules below.

=============  ==================================================================================
Counter        Rule
=============  ==================================================================================
lane           The value of sequence number n is walked by lane n mod 4, counting values from
               the emulator's start.
CONFLICTS      Each head or entry read that falls in the clock and bank of a read of an earlier
               value counts one for its lane and its bank. The read is not delayed.
READS_SERVED   Every head and entry read counts one for the bank that holds it.
LOCK_WAITS     The clocks from a value's dispatch request to its dispatch after a bucket lock
               count for the bank of its bucket.
=============  ==================================================================================

Note that the lane CONFLICTS add up to the bank CONFLICTS, and READS_SERVED
of the eight banks adds up to the walks and CHAIN_READS together.

9.5 Report
----------

The report is one JSON object. Its main keys are listed below.

=============================  ==============================================================
Key                            Contents
=============================  ==============================================================
result                         ``stopped``, ``time limit`` or ``internal error``
settings                       the options of the run, the nap among them
ports                          for each port the wire busy fraction from the start of its
                               first ingress to the end of its last, leaving out a column
                               reset that comes first and alone as in the start of a run,
                               frames, UDP payload bytes, replies, requests dropped,
                               filtered and bad, PAUSE events, peak receive buffer fill and
                               peak socket backlog in bytes of kernel receive memory
trace                          ring peak fill, OVERFLOW words, lost words, words written,
                               TRACE_READ responses, words read and words lost in the readout
bridge                         commands, resets, connections and discarded responses
engine                         codes used, values dispatched and dispatches
resources                      wall, user and system seconds, the CPU seconds of the
                               receive, engine, counter and bridge threads, the times each
                               of them was preempted, and the peak resident memory in
                               kilobytes
=============================  ==============================================================

9.6 Faults
----------

``--drop`` drops each request with the given probability as a frame with a
bad FCS. No reply is sent, FRAMES_CRC_ERROR counts it and an ERROR word
(frame dropped, reason 0) is written. ``--bridge-reset-after`` resets the
bridge once. Every response not yet begun on the socket is discarded with
the command bytes not yet parsed, and its trace words are counted into
an OVERFLOW word that leads the next TRACE_READ. A response cut part way is
counted as read, as the device counts it.

9.7 Limits
----------

The emulator does not model the lanes, the walk contexts, the retirement
queue, the bank arbiter, ECC errors, WALK_LIMIT, the port addresses, the
Ethernet framing, the receive clock watchdog, domain resets other than the
bridge, PAUSE frames on the wire or the 16-word inbound bridge queue. Its
replies do not wait for the walks of their values. The values it reports for
the lanes and for CONFLICTS, READS_SERVED and LOCK_WAITS follow the rules of
section 9.4 and are not the device's.

The emulator does not carry both ports at line rate on the 2.0 GHz cores of
these machines. A dictionary-only stream is limited by the engine and
counter threads, which each need somewhat less than twice the time a value
that line rate allows. A mixed stream reaches line rate only with a window
of 128 to 256 pages and only while the machine is quiet, because stalls of a
few milliseconds that every busy thread of these machines meets empty a
smaller window. The emulator takes three and a half to four cores at line
rate. Naps cut its cores but also its rate: a frame waits in the receive
buffer of 5.5 frames, 67 us of line rate, until the engine has dispatched
it, so a nap of the receive or engine thread stops the wire once the buffer
fills. No nap kept both the wire busy and the cores within their bars
(``make host-rate HOST_RATE_EMULATOR=...`` passes the options). The
measured rates are recorded in the run record of the emulator's rate runs.

10 Not Run in This Release
==========================

The host software has run against the fake board of its unit tests, the
virtual board and the line-rate emulator, all on the loopback interface.
Line-rate sending and trace draining on a real board, a real NIC with its
PAUSE handling and its interrupt coalescing, and a real bridge driver have
not been run, so the window and deadline derived from the emulator's round
trip are not confirmed on a board.
