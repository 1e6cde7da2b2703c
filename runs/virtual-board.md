# Virtual Board Runs

The virtual board is the top-level testbench's Verilator model started with
`+virtual_board`. Its PHY models exchange frames with loopback UDP sockets
and its bridge model exchanges host words with a Unix-domain socket, so the
host command `hythe` runs against the RTL with only its board file changed
(doc/verification.rst, section 2.4). These runs took the short column and the
release column of `tools/gen_columns.py` end to end, with `hythe` from the
host package. The model was the one that `make tb-short` builds, and it was
in place before each run.

## 1 Socket poll interval

The first probe, a small script that read ID five times over the bridge and
sent a column reset, three dictionary pages and a data page, passed with the
sockets polled every 200 bridge clocks. Each register read then took 64 to
111 ms, because the model runs at about 900 core clocks a second, not the
6,000 to 9,000 that the user guide gave, so 200 bridge clocks last about
110 ms of wall time. Polling costs three non-blocking system calls, which is
nothing against 10 bridge clocks of simulation, so the interval was made 10.

| Poll interval (bridge clocks) | REG_READ round trip (ms) | Page round trip (ms) |
|-------------------------------|--------------------------|----------------------|
| 200                           | 64 to 111                | 131 to 205           |
| 50                            | 21 to 33                 | 119 to 150           |
| 10                            | 16 to 22                 | 105 to 133           |
| 1                             | 17 to 19                 | 147 to 212           |

A register command costs about 30 bridge clocks in the design, so a round
trip of under 20 ms is what the model allows.

## 2 Insertion order of the short column

The first `make virtual-ci` brought both ports up in 27 s with every value
read back, and its first run failed on the order check of `hythe run`:

    replies   pass     10 replies equal to the model
    order     fail     word 260 of the order is ('DISPATCH', 1, 0, 0, 3), the model has ('INSERT', 1, 0, 161, 227)
    counters  pass     final reads equal to last snapshot 2, bank chain counters equal to the model's 434 walks

The host compares the DISPATCH and INSERT words as one sequence with the
model's. The design wrote the DISPATCH word of dispatch 3 between the INSERT
words of local indices 160 and 161 of dispatch 2, which the interface leaves
free. Taken as two lists, as `tools/check_run.py` takes them, the 6 DISPATCH
and 434 INSERT words of the trace equal the model's. The fix belongs to the
host package and is listed as K37 in doc/known_issues.rst. To see the rest of
the flow, the installed copy of the check in `build/venv` was changed by hand
to compare the two lists, and both targets were run again.

| Target       | Order check                  | Result | Wall time  |
|--------------|------------------------------|--------|------------|
| virtual-ci   | one sequence (as committed)  | fail   | 43 s, 50 s |
| virtual-ci   | two lists (by hand)          | pass   | 41 s, 47 s |
| virtual-run  | two lists (by hand)          | pass   | 713 s      |

The times are those of the make target with the model built, before and
after the short column of the generator was changed to row groups of 100 to
300 rows. The passing `virtual-ci` spent 21 to 25 s in the bring-up, 8 to
10 s in each run and under 1 s in the report, and simulated 775 to 785 us.
The failing runs stopped on word 260 and then, with the new column, word 259. The failing one includes the reinstall of the
host package, and the passing one does not, because a reinstall would have
undone the change.

## 3 Release column

With a reply time-out of 10 s, the first `make virtual-run` stopped at the
row group whose 256 values share one bucket:

    hythe: port 0: no reply in 10 s to row group 2 dictionary page 0

Its walks run the whole chain under one bucket lock, which takes minutes of
wall time at this speed. The targets now give `hythe run` a time-out of
1,200 s. The second attempt passed, with every check of both runs, the last
row group returning TABLE_FULL, and the report written:

    replies   pass     164 replies equal to the model
    order     pass     118 DISPATCH and 20352 INSERT words equal to the model
    counters  pass     final reads equal to last snapshot 6, bank chain counters equal to the model's 20352 walks
    hythe: row group 5: TABLE_FULL
    virtual board: 11035 us simulated in 710 s, 3 connections, 164275 words in, 244934 out, datagrams in 136 and 192, frames out 136 and 192, 0 dropped, 0 testbench errors

The two runs took 327 s and 353 s, and the bring-up 29 s.

## 4 Checks seen to fail

A probe wrote the port addresses of the board file and then changed one host
register at a time, sending a column reset after each change. Each reply was
dropped by the check named below, and the launcher failed the session on the
three drops.

| Register changed | Port | Drop reported        |
|------------------|------|----------------------|
| HOST_MAC_LOW     | 0    | destination_mac      |
| HOST_IP          | 1    | destination_ip       |
| HOST_UDP         | 0    | udp                  |

A datagram of 1,473 bytes sent to port 1 was dropped as `datagram_size`,
and `tools/virtual_board.py check-runs` failed on the run folder of section 2.

The short cases were run again with the socket code compiled in, with
`make tb-short TB_CASE_JOBS=4`, and all 34 passed in 6.1 minutes.

The length, FCS, type and IPv4 header checks were not seen to fail (K38).

## 5 After the order check was fixed

`hythe run` now compares the DISPATCH and INSERT words as two lists. On the
merged tree, `make virtual-ci` passed in CI in 72 s with both runs of the
short column passing every check, and the release run of commit 16bb86d
passed `make virtual-run` in 720 s, both runs of the release column returning
OK for five row groups and TABLE_FULL for the last (`release-1.2.md`).
