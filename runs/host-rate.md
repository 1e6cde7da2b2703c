# Host at Line Rate on the Emulator

`make host-rate` runs the host command with its pump against the line-rate
board emulator on the loopback interface, in three runs: (a) the generated
Parquet column of ordinary overlap, 237 row groups of one million rows, two
seconds of both ports at line rate; (b) the dictionary-only stream, 14,400
row groups of 4,096 values, 58,982,400 dictionary values; (c) the column of
(a) a tenth as long. Every trace source is on, at the default window of 128
pages and deadline of 0.25 s. The bars are those of doc/verification.rst
section 7.3. No board, NIC or bridge driver was available, so the figures
are those of the pump and the emulator on the 2.0 GHz cores of the machines
of this project, shared with the other parts of the run.

## 1 Release run

`make release` on a fresh clone of commit 2ba2d02 (runs/release-1.3.md) ran
`make host-rate` after its simulation parts, while the routing of seed 37
still shared the machine. The table gives each run.

| Run | Wire busy, ports 0 and 1 | Span, s | Cores | Trace words/s | Lost | OVERFLOW | Check time |
|---|---|---|---|---|---|---|---|
| a | 0.9971, 0.9970 | 2.05, 2.04 | 5.47 | 737,171 | 0 | 0 | 7.3 s, 8.7 s a million values |
| b | 0.6173, 0.6081 | 3.25, 3.30 | 5.59 | 16,854,032 | 0 | 0 | 492 s, 8.3 s a million values |
| c | 0.9948, 0.9948 | 0.21, 0.21 | 5.40 | 731,431 | 0 | 0 | 1.0 s, 11.9 s a million values |

Every check passed in all three runs. In run a the model gave 4,727
dictionary and column reset replies equal to the pump's, the pump checked
327,060 data replies, and 4,727 DISPATCH and 833,628 INSERT words equal the
model's, with the bank chain counters equal to the model's 833,628 walks. In
run b 331,201 replies and 58,982,400 INSERT words equal the model's. The
cores are the pump's CPU time over its life and the emulator's over the same
window: in run a the pump took 1.19 s user and 2.44 s system in 2.32 s, and
the emulator 9.12 s, its receive, engine, counter and bridge threads each
2.5 to 2.8 s over their whole life of 12.3 s. The peak memory of `hythe
run` with its pump was 72,808 kB in run a against 61,076 kB in run c (+19.2
%), and that of the pump alone 8,476 kB against 6,264 kB (+35.3 %), so the
memory bar failed on the pump. `hythe pages` took 25.5 s and 232 Mbyte on
the column of run a and 3.3 s and 232 Mbyte on that of run c.

The emulator's report counts 1,232,422 trace words lost in run a and
111,447,722 in run b, with no OVERFLOW word written. These are words of the
time after the run: once `hythe run` has read the trace to its end it checks
the run while the emulator goes on writing TIMESTAMP and snapshot words,
about 0.23 million a second at the default periods, which no one reads, so
the ring of 524,288 words fills within about 2.3 s and every later word is
lost. In run b the check took 492 s, which accounts for the count. The trace
of each run, read up to its end, holds no OVERFLOW word and no gap.

The wire busy bar was met in runs a and c and missed in run b, whose
dictionary values outrun the emulator's engine, and the cores bar was missed
in every run (known issue K54).

## 2 Run after the memory fixes

Two causes of the memory growth were found from the release run. The pump
cleared its buffers with a memset of zeros after malloc, which the compiler
turned into calloc, so the pages of the kernel were never touched and a
longer run reached more of them; /proc/self/smaps of the pump showed one
mapping of 2,100 kB with 1,912 kB resident in run a against 208 kB in run
c. The pump now writes one byte of every page of its buffers at start. The
check read the trace in blocks of 16,384 readout groups, up to 131,072 words
held as Python lists of about 11 Mbyte, and the sparse groups of the short
run did not fill a block; the check alone then peaked at 71,284 kB on run a
against 58,132 kB on run c. A block is now 4,096 groups, and the check alone
peaked at 54,864 kB against 55,488 kB on the folders of the release run.

`make host-rate` on a fresh clone of commit f338e58 then ran on a machine
with no other job, at a load of about 2.

| Run | Wire busy, ports 0 and 1 | Span, s | Cores | Trace words/s | Lost | OVERFLOW | Check time |
|---|---|---|---|---|---|---|---|
| a | 0.9949, 0.9942 | 2.06, 2.04 | 5.57 | 746,255 | 0 | 0 | 7.4 s, 8.9 s a million values |
| b | 0.6327, 0.6257 | 3.17, 3.21 | 5.60 | 17,357,052 | 0 | 0 | 487 s, 8.3 s a million values |
| c | 0.9892, 0.9850 | 0.21, 0.21 | 5.24 | 740,155 | 0 | 0 | 0.8 s, 9.1 s a million values |

Every check passed in all three runs with the counts of section 1. The
memory bar passed: `hythe run` with its pump peaked at 56,592 kB in run a
against 56,672 kB in run c, and the pump at 9,872 kB against 9,716 kB. In
run b `hythe run` peaked at 68,016 kB against 85,296 kB in the release run.
Run c, 0.21 s of traffic, missed the wire busy bar at 0.9892 and 0.9850,
where the release run gave 0.9948; the spread of the short run was not
traced to a cause. Runs b and c missed the wire busy bar and every run the
cores bar (K54).

## 3 Trial run before the release

`make host-rate` on the tree of commit 8298bc9, with the emulator rebuilt
between runs b and c from commit 7a34122, which starts the busy span after a
lone column reset. A CI run on a clean clone ran beside runs b and c, so its
pumps were counted into the emulator's window of run b, whose core figure is
wrong (fixed after the release commit).

| Run | Wire busy, ports 0 and 1 | Span, s | Cores | Trace words/s | Lost | OVERFLOW | Check time |
|---|---|---|---|---|---|---|---|
| a | 0.9067, 0.9863 | 2.26, 2.06 | 5.51 | 748,179 | 0 | 0 | 17.2 s, 20.6 s a million values |
| b | 0.4541, 0.4620 | 4.42, 4.34 | not valid | 13,322,719 | 0 | 0 | 1,020 s, 17.3 s a million values |
| c | 0.9541, 0.9622 | 0.22, 0.22 | 5.60 | 770,197 | 0 | 0 | 1.6 s |

Every check passed in all three runs: replies (4,727 dictionary and column
reset replies equal to the model and 327,060 data replies checked by the
pump in run a), order and counters. Port 0 of run a counted the 0.2 s
between the lone column reset of the start sequence and the first page of
the pump, which the emulator now leaves out. The peak memory of `hythe run`
with its pump was 72,400 kB in run a against 60,864 kB in run c (+19 %), and
that of the pump alone 8,596 kB against 6,420 kB (+34 %), because the pump's
row groups took its remap slots in turn and a long run touched more of them.
The pump now touches every slot when it starts.

## 4 Not run

No run was made at a receive clock offset other than 0 ppm. The host was
run against the emulator on the loopback interface only, not against a
board, a NIC or a bridge driver.
