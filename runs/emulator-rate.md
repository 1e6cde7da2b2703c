# Rate Runs of the Line-Rate Board Emulator

The emulator was fed on both ports by `tools/emulator_rate.c`, a single-threaded sender that keeps 16 TRACE_READ commands of 64 groups in flight, in two ways. The paced sender sends each port's pages open loop at line rate plus 100 ppm and reads replies only to count them, so the emulator always has a request waiting and its wire busy fraction shows its own capacity. The windowed sender keeps 32 pages a port without a reply, as the host does. The mixed stream has row groups of a 4,096-value dictionary (23 fragments) and 100 full data pages, with values drawn from a pool of 12,000. The dictionary-only stream has the fragments alone. Every run lasted 2 s with the default TRACE_CONTROL (every source, both periods 2^16 clocks) on the 2.0 GHz cores of these machines, with the emulator built at `-O2`.

## 1 Results

The emulator does not carry both ports at line rate. Sections 1 to 6 record the first two designs, and section 7 the third, whose figures replace theirs. The three-thread emulator of section 3 was first measured at step 12 against the two-thread build before it (commit 9f5ad1f), in alternating runs of the same minutes under a load average of 8.0 to 8.6 from other jobs. The table below gives the wire busy fraction of both ports over two runs of each kind.

| Stream | Sender | Before | Step 12 |
|---|---|---|---|
| mixed | paced | 0.497 to 0.552 | 0.858 to 0.871 |
| mixed | window 32 | 0.513 to 0.589 | 0.689 to 0.836 |
| dictionary only | paced | 0.203 to 0.210 | 0.298 to 0.378 |
| dictionary only | window 32 | 0.180 to 0.205 | 0.330 to 0.347 |

The builds of steps 13 and 15 were measured in the same way under two loads, as the table below shows.

| Stream | Sender | Step 13, load 5.2 to 5.8 | Step 15, load 8.9 to 10.8 |
|---|---|---|---|
| mixed | paced | 0.869 to 0.941 | 0.787 to 0.914 |
| mixed | window 32 | 0.752 to 0.813 | 0.698 to 0.809 |
| dictionary only | paced | 0.344 to 0.358 | 0.286 to 0.313 |
| dictionary only | window 32 | 0.342 to 0.352 | 0.267 to 0.319 |

The best figures are 0.941 for the mixed stream and 0.385 for the dictionary-only stream (with the pump, below), against the bar of 0.99.

Each of the three threads polls while a host holds the bridge, so the emulator takes three cores. The CPU times of two paced runs of step 11, from `CLOCK_THREAD_CPUTIME_ID` over a life of 2.1 s, and their preemptions are shown below.

```
mixed:      "receive_thread_seconds": 1.918, "engine_thread_seconds": 1.685, "bridge_thread_seconds": 1.715, "preemptions": [8, 17, 10], "max_rss_kb": 23368
dictionary: "receive_thread_seconds": 1.840, "engine_thread_seconds": 1.958, "bridge_thread_seconds": 1.899, "preemptions": [7, 15, 12], "max_rss_kb": 23340
```

Paced dictionary-only runs since step 11 wrote OVERFLOW words in seven of thirteen runs, up to 889 words standing for 3,188,611 lost trace words. In that run the sender's 16 TRACE_READ commands took 1.1 ms each on average instead of 125 us, so the readout fell below the 7 to 11 million words a second written and the 512K-word ring filled. The windowed runs, the mixed stream and the pump runs lost no trace word. Whether the sender's single loop or the bridge thread delays the commands was not found.

The pump of the host, built from its own branch, was run with a window of 32 on page streams from `tools/gen_columns.py` of the scale branch (`host-rate-dictionary --scale 0.5`, 165,600 pages, and `host-rate --scale 0.3` converted by `hythe pages`, 99,383 pages). The table below gives the runs of the two-thread build, of step 12 and of steps 13 to 15.

| Stream | Before | Step 12 | Steps 13 to 15 |
|---|---|---|---|
| dictionary only | 0.137 to 0.141, 7.5 s, no page lost | 0.204 to 0.273, 3.9 to 5.0 s, 3 and 39 pages lost | 0.244 to 0.385 in six runs, 2.8 to 4.3 s, no page lost |
| mixed | 0.681 to 0.698, 0.94 s, no page lost | 0.093 to 0.698 in three runs, 188, 18 and 0 pages lost | 0.414 to 0.798 in five runs, no page lost |

A page is lost when its reply comes more than the pump's deadline of 50 ms after it was sent, and the reply then counts as unmatched. At step 12 every lost page belonged to the first three row groups of a port, and step 13 removed the cause. The pump took 1.3 cores in its own CPU time (1.474 s user and 2.221 s system over 2.92 s in one dictionary-only run), so the pump and the emulator together took about four and a third cores, against the budget of four.

## 2 Cause

The dictionary-only stream is limited by the engine thread. With the sockets taken off it, the engine thread was timed alone on stored frames of the same streams (thread CPU time, best of three). A value costs 97 ns, of which 11 ns is the bank booking, 19 ns the counting and 7 ns the INSERT word. The rest, which is the hash, the bucket lock, the chain walk and the reply codes, costs 57 ns against the 34 ns a value that 29.4 million values a second leave to one thread. Memory is slow on these machines beyond the 1 MB L2 cache, as a pointer chase shows below, so the chain walk over 192 kB of entries costs more than its instruction count suggests.

| Working set | 128 kB | 512 kB | 2 MB | 16 MB |
|---|---|---|---|---|
| Load to load | 7.0 ns | 11.5 ns | 131 ns | 154 ns |

The mixed stream is limited by stalls of the machine. In a paced run at 0.461 the receive thread's loop stopped 258 times for more than 0.5 ms, 0.433 s in all, while it was preempted only 8 times, and each port socket dropped 59,110 datagrams. A bare loop that only reads the clock sees the same: alone it stopped 6 times in 2 s (0.011 s, longest 4.1 ms), and with four copies running each copy stopped 7 to 131 times (0.016 to 0.303 s, longest 5.3 ms). A port socket of 425,984 bytes holds about 1.2 to 2 ms of line rate, so a longer stall of any thread in the chain drops datagrams, and the wire stays idle until new ones arrive. The profile of the mixed stream showed the engine thread polling idle for about a fifth of its time.

A windowed sender is more exposed, because a window of 32 pages covers 394 us. The engine thread also waits for the receive thread before it dispatches. A frame of one port is dispatched only when the receive thread has shown that the other port can no longer produce an earlier frame, so a stalled receive thread holds both ports. In one pump run with timing prints added, the receive thread did not run for 2.5 ms after the first frames, and the first frame of port 1 was dispatched 6 ms after its ingress end. The first requests of a run came to threads that had slept since start, and each waited up to 17 ms to be scheduled again, so the first windows of a run could pass the pump's deadline. Step 13 keeps the threads polling while a host holds the bridge.

## 3 Changes

The changes below were each measured on the build before them, under the load of the moment, so they show the trend.

| Step | Change | Dictionary only | Mixed |
|---|---|---|---|
| 10 | receive thread with batched `recvmmsg` and a frame ring a port, dispatch 1,000 clocks after ingress end with walks counted at once, hashes ahead of the walk, INSERT words written straight, reply queue of 64 slots | 0.17 to 0.27 (paced) | 0.63 to 0.34 and 0.89 (paced) |
| 11 | bank booking without branches, the first read of a short walk counted outside its loop, dispatch 500 clocks after ingress end, preemptions in the report | 0.35 (paced) | 0.44 to 0.82 (paced) |
| 12 | a fence between each ring publish and the check for a sleeping thread, and an engine thread that stays awake while a frame waits | pump run (`--deadline 1`) of 17.1 s down to 11.4 s | |
| 13 | every thread polls while a host holds the bridge, and the trace ring, queues and tables are written once at start | pump: 0.244 to 0.385, no page lost | pump: 0.707 to 0.798, no page lost |
| 14 | remap kept in big-endian codes, one byte swap a code | | 2.18 to 2.06 ns a code on stored pages |
| 15 | port enable flags set before the threads start | windowed runs with no frame: two of eight before, none of five after | |

On stored frames the engine thread went from 155 ns a value to 130 ns with step 10's value loop and to 94 to 102 ns with the counting at once, and step 11 gave 88 to 97 ns. The counting at once is exact because a walk is counted at dispatch only when it ends before every later counter read and periodic snapshot can be taken.

Step 15 mends a fault of step 10. The ports' enable flags were set by the engine thread during its start, and the receive thread ignored every request that came before, so a windowed sender that sent its first 32 pages at once waited for ever (`"ignored": 32` on both ports). Writing the tables at start in step 13 widened that window until two windowed runs in eight carried no frame.

Five attempts were dropped. Building the engine at `-O3` gave 169 to 179 ns a value against 169 ns at `-O2`. A reply queue of 1,024 slots instead of 64 still lost 34 and 49 pages in two pump runs. A receive thread that never sleeps lost no page in one pump run (0.278 to 0.285), and step 13 took its place. An open-addressed index of the values, with the chain followed only by next pointers, gave 93 to 130 ns a value against 65 to 120 ns in alternating runs. Short walks counted over all four touch slots without a loop exit gave 95 to 99 ns against 91 to 97 ns.

## 4 Two-Thread Design

The first design (steps 1 to 9 of the table of section 3) had an engine thread that also received the requests, one `recvmsg` at a time, and a bridge thread. Its figures of step 6, on a quieter machine, are given below.

| Stream | Sender | Requests sent a port | Wire busy, port 0 | Trace words | Engine thread | Bridge thread | Peak RSS |
|---|---|---|---|---|---|---|---|
| mixed | paced | 81,508/s | 0.687 | 4.03 million/s | 2.01 s | 2.00 s | 10,984 kB |
| mixed | window 32 | 47,894/s | 0.588 | 3.53 million/s | 1.98 s | 1.98 s | 11,168 kB |
| dictionary only | paced | 82,532/s | 0.204 | 6.25 million/s | 1.99 s | 2.00 s | 11,412 kB |
| dictionary only | window 32 | 15,571/s | 0.189 | 5.82 million/s | 1.96 s | 1.95 s | 11,060 kB |

The figures vary with the other jobs of the machine. Repeated later under a load average of 7 to 12, after the change of step 7 below, the paced mixed stream gave 0.48 to 0.71 and the paced dictionary-only stream 0.18 to 0.21.

The CPU times are those of each thread over the emulator's life of about 2.4 s, taken from `CLOCK_THREAD_CPUTIME_ID`, and the resident memory is `ru_maxrss`. Both threads poll while traffic flows, so together they take just under two cores. No run lost a trace word. In the paced runs the receive buffer was full at each frame (22,228 waits on port 0 in the mixed run), and the rest of each port's requests stayed in its socket until the socket dropped them.

```
{"port": 0, "wire_busy_fraction": 0.686736, ... "frames": 111945, ... "pauses": 22228, ...
"resources": {"wall_seconds": 2.415, "user_seconds": 2.109, "system_seconds": 1.911, "engine_thread_seconds": 2.012, "bridge_thread_seconds": 2.001, "max_rss_kb": 10984}
```

Its engine thread was the limit. A lone loop of the H3 hash and the chain walk over a table of 12,000 values takes 40.2 ns a value on these cores, 12.1 ns of it in the hash, so the 29.4 million values a second of a dictionary-only stream would need 1.18 s of one core for the hash and walk alone. The engine thread also takes each request off its socket, and a system call costs 1.34 us here with nothing to read and 6.3 us for a 1,472-byte datagram sent and received on the loopback interface. Profiles of the final build put 52 % of the engine thread in the value path and translation and most of the rest in `recvmsg` and `poll`, and 60 % of the bridge thread in `sendmmsg` of the replies.

Each change of that design was measured on the build before it, so the figures show the trend rather than a controlled comparison.

| Step | Change | Dictionary only | Mixed |
|---|---|---|---|
| 1 | first build | 0.145 (window 32) | |
| 2 | fields of each thread on their own cache lines | 0.134 (window 32) | 0.365 (window 32) |
| 3 | walk events packed into 24 bytes, kernel receive stamps behind one readiness poll | 0.164 (window 32, no trace) | |
| 4 | counters added in 64 bits and saturated at read | 0.176 (window 32, no trace) | 0.441 (paced) |
| 5 | data pages translated on big-endian words | | 0.524 (paced) |
| 6 | walk queue and bank booking table cut to 16K entries | 0.213 (paced) | 0.622 (paced) |
| 7 | backlog sampled every 32 datagrams, walks applied every 1,024 clocks, values read with one byte swap | 0.18 to 0.21 (paced, loaded) | 0.48 to 0.71 (paced, loaded) |
| 8 | port 1 received by the bridge thread, up to four datagrams staged ahead of ingress, not kept | 0.19 to 0.32 (paced, loaded) | 0.53 to 0.63 (paced, loaded) |
| 9 | TIMESTAMP and snapshot clocks found by shifts instead of divisions | | |

Step 8 was run three times alternately with the build of step 7, which gave 0.17 to 0.29 and 0.55 to 0.69 in the same minutes. The gain did not stand out from the spread, the bridge thread then spent 93 % of its time in system calls, and port 1 ran below port 0, so the change was dropped. Step 9 removes two 64-bit divisions from every pass of the engine loop, which took 9.5 % of the engine thread in the profile of step 8, and was not measured alone.

## 5 Function Runs of the Two-Thread Design

The host of this checkout, which still carries the streams in Python at its default rate, passed every check against the emulator. `make line-rate-ci` ran bring-up and two runs of the short column in 6 s. The release column of `make virtual-run` (`tools/gen_columns.py virtual-run`, which fills the table) was run twice in the same way by hand, and both runs passed with row group 5 at TABLE_FULL.

```
replies   pass     164 replies equal to the model
order     pass     118 DISPATCH and 20352 INSERT words equal to the model
counters  pass     final reads equal to last snapshot 3334, bank chain counters equal to the model's 20352 walks
```

`hythe report` of these runs marks every bank chain total "not comparable", although each equals the model. The report takes any snapshot after the second one that is marked cleared as a clear inside the run, and at the default period of 2^16 clocks periodic snapshots fall between the trace drain and the counter clear of the start sequence, which the virtual board never reaches at its speed.

The host's pump was then not joined, so no `hythe run` at line rate was made with that design. The clock offsets of -200 and +200 ppm, the drop fraction and the bridge reset were not run at rate. The bridge reset was seen once outside the make targets: six responses were discarded, and the next TRACE_READ began with an OVERFLOW word of 192, the trace words that they held.

## 6 Function Runs of the Three-Thread Design

`make test-emulator-model` passed after every step, in 6 to 10 s, with the planted reply fault caught. `make line-rate-ci` passed in 5 s. The host with the pump, built from its own branch, ran bring-up and the release column of `make virtual-run` against the emulator, and every check passed with row group 5 at TABLE_FULL.

```
replies   pass     118 replies equal to the model
order     pass     118 DISPATCH and 20352 INSERT words equal to the model
counters  pass     final reads equal to last snapshot 1156, bank chain counters equal to the model's 20352 walks
```

`hythe run` exits with status 3 there, as it must for a column with a row group at TABLE_FULL.

One pump run of the mixed stream was made with clock offsets of +200 and -200 ppm, 0.1 % of the requests dropped and one bridge reset after 0.4 s. The pump listed exactly the 40 and 43 requests that the emulator dropped, each lost by a later reply, with no unmatched reply and no OVERFLOW word, at 0.805 to 0.819 wire busy. The bridge reset found no response waiting, so it discarded none and the pump needed no resynchronization, and the reset path was therefore not exercised at rate.

The tests of the test branch were not run against this design, because that branch was still changing. No `hythe run` with its checks was made at line rate, and the pump runs above used streams of a half and three tenths of the host-rate scale, so they carried 4 s and 1 s of traffic rather than 2 s at line rate. Apart from that run, the clock offsets, the drop fraction and the bridge reset were run only in `make test-emulator-model`.

## 7 Third Attempt: Window and Engine Pipeline

### 7.1 Round trip and window

The round trip of 300 to 550 us measured before was the window itself. With 32 pages a port in flight and the wire busy, each request waits behind the rest of the window in the emulator's port socket, so the round trip is close to 32 x 12.3 us = 394 us whatever the latency. The rate sender now records the time from each request's `sendmmsg` to the `recvmmsg` that returns its reply, and the stops of its own loop longer than 0.5 ms. With one page a port in flight the round trip is short, as the lines below from two runs of `make emulator-rate RATE_WINDOW=1` show.

```
emulator_rate: port 0 round trip mean 50 us, median 49, 90 % 58, 99 % 75, 99.9 % 92, longest 2237 us
emulator_rate: port 0 round trip mean 64 us, median 61, 90 % 79, 99 % 97, 99.9 % 118, longest 7985 us
emulator_rate: sender stalls over 0.5 ms 5, 18.0 ms in all, longest 4.10 ms
```

Over six runs at window 1 the mean was 50 to 65 us and 99.9 % of the trips ended within 133 us. The pump at window 1 settled 8,300 pages a second a port on a tenth of the mixed stream, which is a round trip of 120 us including its own turnaround. The sender's loop stopped for more than 0.5 ms up to 9 times in 2 s, for up to 37 ms in all, and the longest stop was 4.1 ms. The longest single trips of 2 to 8 ms are such stops.

The window that keeps the wire busy through a stall of S after a round trip of R is 81,274 x (R + S) pages. With R = 0.13 ms this is 11 pages with no stall, and each further millisecond of stall needs 81 pages. A window of 128 rides out 1.4 ms, and 256 rides out 3.0 ms. The stops of 4 to 8 ms seen here would need 400 to 650 pages. The pump's reply sockets ask for the window times 4,096 bytes (1 MB at 256, within the `net.core.rmem_max` of 4,194,304), and the emulator now asks for 4 MB a port socket, which the kernel doubles to 8 MB.

The pump was run with the emulator on the `host-rate` column of the scale branch (2 s of both ports, 331,786 pages) at each window. The table below gives the wire busy fraction of both ports from three runs, and two more at a quiet moment.

| Window | Build | Wire busy | Load | Pages lost |
|---|---|---|---|---|
| 32 | step 18 | 0.713 to 0.848 | 6.5 to 7.0 | none |
| 64 | step 18 | 0.831 to 0.904 | 6.5 to 7.0 | none |
| 128 | step 18 | 0.934 to 0.960 | 6.4 to 7.1 | none |
| 256 | step 18 | 0.957 to 0.991 | 6.0 to 7.0 | 128 and 129 in two runs |
| 32 | step 20 | 0.508 to 0.869 | 4.3 to 5.2 | none |
| 128 | step 20 | 0.753 to 0.985 | 4.6 to 6.3 | none |
| 256 | step 20 | 0.879 to 0.980 | 4.3 to 6.1 | none |
| 128 | step 20, quiet | 0.989 to 0.992 | 2.5 to 2.7 | none |
| 256 | step 20, quiet | 0.996 to 0.998 | 2.5 to 2.7 | none |

A window of 128 or 256 brings the mixed stream to 0.99 only while the other jobs of the machine leave it quiet. At a load of 4 to 7 the stalls grow past what 256 pages cover. The pages lost at window 256 were the first data pages of a port, settled by the deadline of 50 ms and then answered as unmatched replies, and their cause was not found. A window of 256 queues only 3.1 ms, so some other stop of about 50 ms early in the run is needed to explain them. A run at window 128 with clock offsets of +200 and -200 ppm, 0.1 % of the requests dropped and a bridge reset after 0.4 s gave 0.989 and 0.990, and the pump listed exactly the 149 and 162 dropped requests as lost by a later reply.

### 7.2 Engine pipeline

The dictionary-only stream was limited by the engine thread, which spent 97 ns a value under load against the 34 ns that line rate allows. The engine's work is now split across two threads. The engine thread keeps the table, the records and the replies, and it no longer hashes the values, because the receive thread hashes those of each dictionary page as it takes the datagram. A new counter thread books the bank reads, counts the walks, takes the snapshots and writes every trace word. The engine thread hands it the work in dispatch order as 16-byte steps through a ring of 8,192, and a register command first waits until the counter thread has taken every step. The trace words, codes, replies and counters are therefore given exactly as before.

The steps of this attempt are listed in the table below. Steps 17 to 20 were each measured against the build before them in two to four alternating runs of the paced and window-32 dictionary-only streams. Step 16 was not measured alone, and its figure is that of three paced mixed runs at a load of 4.2 to 4.5.

| Step | Change | Before | After |
|---|---|---|---|
| 16 | port sockets of 4 MB, round trip and stalls in the rate sender | | 0.656 to 0.962 (mixed) |
| 17 | counter thread with 32-byte steps, counter state on cache lines of its own | 0.359 to 0.465 | 0.504 to 0.509 |
| 18 | 16-byte steps, batches of 1,024 steps or 100 us, counter thread sleeps after 20 us | 0.434 to 0.529 | 0.449 to 0.555 |
| 19 | values hashed on the receive thread, counter thread spins 2 ms after a full batch | 0.466 to 0.499 | 0.424 to 0.546 |
| 20 | step ring cut from 32,768 to 8,192 steps | 0.454 to 0.774 | 0.446 to 0.757 |

Step 17 first ran at 0.15 to 0.29, below the single engine thread. A profile put about 40 % of the counter thread's samples on two accesses to its own variables, which shared cache lines with the engine thread's dispatch counters, and grouping them on lines of their own gave the figure in the table. With the counter thread booking and counting nothing the engine thread reached 0.57, so the split leaves both threads near 55 to 65 ns a value. A software prefetch of the steps 32 ahead gave no gain that stood out from the spread and was dropped.

The builds were compared once more after the last step, the branch head before this attempt (step 15) against the final build, in runs that alternated between them. The rate sender gave the figures of the first table below, with three runs of each.

| Stream | Sender | Step 15 | Step 20 | Load |
|---|---|---|---|---|
| mixed | paced | 0.957 to 0.999 | 0.987 to 0.999 | 4.7 to 6.0 |
| mixed | window 32 | 0.722 to 0.975 | 0.932 to 0.988 | 4.6 to 5.7 |
| mixed | window 128 | 0.903 to 0.998 | 0.779 to 0.999 | 4.5 to 5.8 |
| dictionary only | paced | 0.407 to 0.585 | 0.537 to 0.746 | 4.3 to 5.2 |
| dictionary only | window 32 | 0.527 to 0.590 | 0.531 to 0.700 | 4.1 to 5.5 |
| dictionary only | window 128 | 0.357 to 0.590 | 0.426 to 0.527 | 4.2 to 5.0 |

The pump gave the figures below on the `host-rate-dictionary` stream of the scale branch (331,200 pages), three runs of each at a load of 6.2 to 9.8 and two more at 2.6 to 4.2.

| Window | Step 15 | Step 20 |
|---|---|---|
| 32 | 0.293 to 0.499 | 0.400 to 0.559 |
| 128 | 0.310 to 0.461 | 0.424 to 0.512 |
| 256 | 0.269 to 0.504, 101,069 to 116,254 pages lost | 0.421 to 0.685, 97 and 72 pages lost in two runs |

The final build was the faster in 13 of the 15 pump pairs, by up to 0.22, and the slower in two by 0.04 and 0.08. The rate sender at the lower load showed no clear gain (medians 0.538 and 0.553). At window 256 the build of step 15 dropped requests in its 212,992-byte port sockets, and the pump settled them as lost by later replies.

The CPU times of two runs with the pump are shown below, from `CLOCK_THREAD_CPUTIME_ID` for the emulator's receive, engine, counter and bridge threads and from `pump.json` for the pump.

| Run | Receive | Engine | Counter | Bridge | Emulator | Pump |
|---|---|---|---|---|---|---|
| mixed, window 256, 2.06 s | 2.06 s | 2.06 s | 0.73 s | 2.07 s | 3.4 cores | 1.71 s user, 2.03 s system, 1.7 cores |
| dictionary only, window 32, 4.73 s | 4.74 s | 4.73 s | 4.71 s | 4.73 s | 4.0 cores | 2.58 s user, 4.14 s system, 1.4 cores |

The pump and the emulator together take 5.0 to 5.4 cores, against the budget of four. The three threads that poll take three cores whatever the stream, and the counter thread adds a third of a core on the mixed stream and a whole core on the dictionary-only stream.

### 7.3 Limits and function runs

The dictionary-only stream is now limited by both halves of the engine. In most runs the engine thread waits for room in the step ring (tens to hundreds of millions of polls in a run), so the counter thread is the slower of the two. The fastest runs (0.80 to 0.85) lost millions of trace words to OVERFLOW, which the counter thread then does not write, so the trace writes and their readout are likely a large share of its time. The dictionary-only runs of the final build wrote OVERFLOW words in 4 of 9 rate-sender runs and 7 of 15 pump runs, against none and 2 of 15 for step 15. The mixed stream is limited by the stalls of the machine, as before.

`make test-emulator-model` passed after every step, in 4 to 8 s, and caught the planted reply fault each time. Its column holds a bucket of 70 values, so walks longer than 10 and 31 reads pass through the steps that carry further banks. `make line-rate-ci` passed. The release column of `make virtual-run` gave the lines below against the final build, with row group 5 at TABLE_FULL and exit status 3.

```
replies   pass     118 replies equal to the model
order     pass     118 DISPATCH and 20352 INSERT words equal to the model
counters  pass     final reads equal to last snapshot 660, bank chain counters equal to the model's 20352 walks
```

`hythe run` with every check was run at window 256 on a tenth of the `host-rate` column (33,600 pages, 0.25 s of traffic) after `hythe bringup`. Every check passed at 0.838 and 0.967 wire busy, with no page lost and no OVERFLOW word in the run's trace. The emulator's report shows one OVERFLOW word, which the start sequence drained before the run, because the trace ring filled with TIMESTAMP and snapshot words at the reset TRACE_CONTROL during the 25 s in which `hythe run` converted the column.

```
replies   pass     480 replies equal to the model
order     pass     480 DISPATCH and 84299 INSERT words equal to the model
counters  pass     final reads equal to last snapshot 4026, bank chain counters equal to the model's 84299 walks
```

The bar of 0.99 was not met on the dictionary-only stream, and on the mixed stream it was met only at a load below 3. The emulator and the pump take more than the four cores allowed. The lanes' CONFLICTS, READS_SERVED and LOCK_WAITS depend on wall-clock dispatch and were not compared between the builds. The bridge reset of the drop run again found no response waiting, so its discard path was not exercised at rate. Only a tenth of the `host-rate` column went through `hythe run` with its checks, the full-length runs used the pump on its own, and the cause of the pages lost at window 256 was not found. The runs shared the machine with other jobs at a load of 2.5 to 9.8, and the spread from that load is as large as most of the gains above.

## 8 Fourth Attempt: Naps Instead of Polling

The release run of `make host-rate` (runs/host-rate.md) met the wire busy bar on the mixed column but took 5.40 to 5.59 cores, because the receive, engine and bridge threads poll a core each while a host holds the bridge and the counter thread spins 2 ms after each full batch. The emulator now takes `--nap-us US`: a thread that finds nothing to do sleeps US microseconds instead of polling, with its timer slack cut to 1 us, and the counter thread spins 20 us instead of 2 ms after a full batch. The receive and engine threads nap only while no frame is on its way through them, unless `--nap-pending` is also given. The times of the wire and of the replies are the device's in either case, so a nap delays a step in wall time only, and `make test-emulator-model` runs its column once with `--nap-us=50 --nap-pending` and must find every reply, trace word and counter equal to the model. A nanosleep of 50 us took 57.8 us on average and 100 us took 107.2 us on this machine.

Each setting was run twice on runs a and c of `make host-rate`, on the columns of the run of commit f338e58, in alternating order, with `tools/host_rate.py run --emulator-option=...` (or `make host-rate HOST_RATE_EMULATOR=...`) on a machine with no other job, at a load of 0.9 to 1.9.

| Emulator options | Run a, wire busy | Run a, cores | Run c, wire busy | Run c, cores |
|---|---|---|---|---|
| none (polling) | 0.9328 to 0.9988 | 5.21, 5.45 | 0.8506 to 0.9993 | 4.80, 5.43 |
| `--nap-us=50` | 0.9080 to 0.9301 | 4.57, 4.86 | 0.7223 to 0.8858 | 3.97, 4.60 |
| `--nap-us=50 --nap-pending` | 0.7209 to 0.7283 | 2.84, 2.93 | 0.5598 to 0.7688 | 2.64, 3.05 |
| `--nap-us=20 --nap-pending` | 0.9548 to 0.9616 | 3.87, 3.98 | 0.8745 to 0.9484 | 3.70, 3.78 |
| `--nap-us=10 --nap-pending` | 0.9152 to 0.9671 | 4.31, 4.53 | 0.8976 to 0.9507 | 4.29, 4.49 |

No setting met both bars. Napping every thread for 50 us brought the pump and the emulator to under three cores but cut the wire to 0.72. The round trip of one page in flight grew from 50 to 65 us to 134 us, and at a window of 128 the rate sender measured 2.1 ms and 0.73 wire busy (`make emulator-rate RATE_WINDOW=128` on a build napping every thread for 50 us). So the loss is of throughput, not of the window. A frame stays in the receive buffer of 5.5 frames, 67 us of line rate, until the engine thread has dispatched it, and the receive thread admits the next frame only when it sees the room. With both threads napping, the buffer fills within one nap, and the wire waits for the next wake. Napping only the idle threads (`--nap-us=50`) gave 0.908 to 0.930 wire busy on run a and saved 0.4 to 0.9 cores, because at line rate the receive and engine threads nearly always have a frame on its way, and the bridge and counter threads have work between most naps. The best compromise, 20 us with every thread napping, took 3.87 and 3.98 cores at 0.955 to 0.962 wire busy.

The polling build gave 0.933 and 0.857 in its first pair and 0.999 in its second, on the same quiet machine, so a single run does not place a setting within a few hundredths. The dictionary-only stream was not run with naps, because its engine and counter threads have no idle time to nap in. The options stay in the emulator with polling as the default, and the release runs use the default.
