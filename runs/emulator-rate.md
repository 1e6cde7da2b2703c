# Rate Runs of the Line-Rate Board Emulator

The emulator was fed on both ports by `tools/emulator_rate.c`, a single-threaded sender that keeps 16 TRACE_READ commands of 64 groups in flight, in two ways. The paced sender sends each port's pages open loop at line rate plus 100 ppm and reads replies only to count them, so the emulator always has a request waiting and its wire busy fraction shows its own capacity. The windowed sender keeps 32 pages a port without a reply, as the host does. The mixed stream has row groups of a 4,096-value dictionary (23 fragments) and 100 full data pages, with values drawn from a pool of 12,000. The dictionary-only stream has the fragments alone. Every run lasted 2 s with the default TRACE_CONTROL (every source, both periods 2^16 clocks) on the 2.0 GHz cores of these machines, with the emulator built at `-O2`.

## Results

The emulator does not carry both ports at line rate. The figures of step 6 below, on a quieter machine, are given below.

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

## Cause

The engine thread is the limit. A lone loop of the H3 hash and the chain walk over a table of 12,000 values takes 40.2 ns a value on these cores, 12.1 ns of it in the hash, so the 29.4 million values a second of a dictionary-only stream would need 1.18 s of one core for the hash and walk alone. The engine thread also takes each request off its socket, and a system call costs 1.34 us here with nothing to read and 6.3 us for a 1,472-byte datagram sent and received on the loopback interface. Profiles of the final build put 52 % of the engine thread in the value path and translation and most of the rest in `recvmsg` and `poll`, and 60 % of the bridge thread in `sendmmsg` of the replies.

## Changes

Each change below was measured on the build before it, so the figures show the trend rather than a controlled comparison.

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

## Function runs with the host

The host of this checkout, which still carries the streams in Python at its default rate, passed every check against the emulator. `make line-rate-ci` ran bring-up and two runs of the short column in 6 s. The release column of `make virtual-run` (`tools/gen_columns.py virtual-run`, which fills the table) was run twice in the same way by hand, and both runs passed with row group 5 at TABLE_FULL.

```
replies   pass     164 replies equal to the model
order     pass     118 DISPATCH and 20352 INSERT words equal to the model
counters  pass     final reads equal to last snapshot 3334, bank chain counters equal to the model's 20352 walks
```

`hythe report` of these runs marks every bank chain total "not comparable", although each equals the model. The report takes any snapshot after the second one that is marked cleared as a clear inside the run, and at the default period of 2^16 clocks periodic snapshots fall between the trace drain and the counter clear of the start sequence, which the virtual board never reaches at its speed.

## Not run

The host's pump was written in parallel and was not joined, so no `hythe run` at line rate was made. The clock offsets of -200 and +200 ppm, the drop fraction and the bridge reset were not run at rate. The bridge reset was seen once outside the make targets: six responses were discarded, and the next TRACE_READ began with an OVERFLOW word of 192, the trace words that they held.
