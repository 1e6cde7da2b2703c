# Full-Length Rate Runs

The dispatcher serves the dictionary fragments of both ports one at a time
and feeds the insertion engine from the 72-bit read side of the receive
buffer, at most one value a core clock. Both ports sending dictionary pages at
line rate need 0.59 values a core clock (specification, section 10.1). In
these runs `hythe_top` is driven in the top-level testbench by both PHY
models, which send every frame back to back at the line rate of their own
receive clock and hold back only for a PAUSE frame. Every reply and the trace
are compared with the reference model.

## 1 Runs

All four runs come from one command. The RTL list was taken from commit
566cc01 through `TB_RTL_LIST`, so that no uncommitted edit was built in.

    make tb-rate

The target builds the Verilator model with the rate monitor, generates the
cases below and runs them one after another. The receive clocks
are held at their offset without the testbench's usual 20 ppm drift
(`+drift_ppm=0`), which is the worst case. The cases are listed below.

| Case              | Offsets (ppm) | Row groups a port | Values from earlier row groups | Data pages a row group | Table fill  | Frames a port |
|-------------------|---------------|-------------------|--------------------------------|------------------------|-------------|---------------|
| rate_dict4k       | +200, +200    | 3                 | 30 %                           | 100                    | 0 to 100 %  | 369, 369      |
| rate_dict4k_mixed | -200, +200    | 3                 | 30 %                           | 100                    | 0 to 100 %  | 369, 369      |
| rate_dict4k_long  | +200, +200    | 4                 | 60 %                           | 100                    | 0 to 95 %   | 492, 492      |
| rate_fill75       | +200, +200    | 3                 | 85 %                           | 32                     | 76 to 99 %  | 240, 165      |

Every dictionary holds 4,096 values in fragments of 181, so a row group has
23 fragments. In rate_fill75, port 0 first fills the table with 12,500 values
in four row groups of one data page each, and port 1 idles for 1.6 ms.

The last two cases use generator settings of their own, given in
`mk/tb.mk`. The six dictionaries of rate_dict4k need 18,431 distinct values,
so the third row group of each port ends TABLE_FULL (ROW_GROUPS_FAILED reads
1 on each port, as the model predicts). rate_dict4k_long (seed 204) keeps a
column of ordinary overlap inside the table over four row groups. As
generated, rate_fill75 starts port 0 on its traffic at about 0.92 ms, as soon
as the fill is answered, while port 1 waits until 1.6 ms. The two ports'
dictionaries then overlapped for only about 0.12 ms, and the phase above
75 % asked for 0.39 values a clock. With 32 data pages a row group, the
second dictionary of port 0 arrives together with the first of port 1, and
phases 2 and 3 of section 4 carry both ports at line rate. With 85 % found
values the six dictionaries stay inside the table.

## 2 Figures

The rate monitor (`tb/top/tb_rate_monitor.svh`, built only with `--rate`)
samples every core clock and writes `rate.json` and `rate_fragments.csv` next
to `run.json`. `tools/run_case.py` adds `summary.json` with the registers,
the wall time and the model result. The figures are defined below.

| Figure                        | Definition                                                                                       |
|-------------------------------|--------------------------------------------------------------------------------------------------|
| values a flowing clock        | engine walk starts over clocks in which a fragment is requested or streams, or a value waits in the engine's input buffer or candidate register |
| values a phase clock          | walk starts over the clocks from the first to the last start of a dictionary phase, which ends after 4,000 clocks without a start |
| busy contexts                 | walk contexts of the 20 that are not FREE, read from the lanes by hierarchical reference          |
| receive and transmit peaks    | PORTn FIFO_PEAK at the end of the run, which agrees with the monitor's own maximum of the fill in every run |
| PAUSE                         | PORTn PAUSE_SENT, PAUSE frames seen by the PHY model, and clocks with a PAUSE request             |
| dropped frames                | PORTn FRAMES_OVERFLOW                                                                             |

## 3 Results

Every run passed, and every reply and the trace matched the model. The
figures are given below against the budget of specification section 10.
Where two numbers are given they are ports 0 and 1.

| Figure                                          | Budget or line rate         | rate_dict4k  | rate_dict4k_mixed | rate_dict4k_long | rate_fill75  |
|-------------------------------------------------|-----------------------------|--------------|-------------------|------------------|--------------|
| values a phase clock, both ports sending        | 0.59 at line rate           | 0.599-0.608  | 0.596-0.609       | 0.600-0.609      | 0.590-0.592  |
| values a flowing clock, whole run               | at least 0.59               | 0.825        | 0.820             | 0.839            | 0.785        |
| values a flowing clock, phase above 75 % full   | at least 0.59               | 0.738        | 0.742             | 0.759            | 0.733-0.753  |
| slowest fragment above 75 % full                |                             | 0.637        | 0.635             | 0.628            | 0.547        |
| fastest fragment (dispatch feed)                | 1 value a clock             | 1.000        | 1.000             | 1.000            | 1.000        |
| busy contexts while flowing, above 75 % full    | 11.2 to 13.9 at 0.59 of 20  | 14.2         | 14.3              | 14.3             | 13.9-14.1    |
| busy contexts, peak (clocks with all 20 busy)   | 20                          | 20 (295)     | 20 (294)          | 20 (284)         | 20 (671)     |
| receive FIFO peak, 72-bit words                 | 1,024, PAUSE at 512         | 209, 268     | 250, 269          | 208, 268         | 209, 184     |
| frames waiting in the receive buffer, peak      | PAUSE at 16                 | 1, 2         | 2, 1              | 1, 2             | 2, 1         |
| transmit FIFO peak, 36-bit words                | 1,024                       | 370, 370     | 370, 370          | 370, 370         | 370, 370     |
| PAUSE frames sent                               | 0                           | 0, 0         | 0, 0              | 0, 0             | 0, 0         |
| frames dropped (FRAMES_OVERFLOW)                | 0                           | 0, 0         | 0, 0              | 0, 0             | 0, 0         |
| model comparison                                | no failure                  | 2,227 passed | 2,227 passed      | 2,965 passed     | 1,228 passed |
| trace words, OVERFLOW words                     |                             | 25,326, 0    | 25,326, 0         | 33,767, 0        | 37,496, 0    |
| simulated time                                  |                             | 4.619 ms     | 4.621 ms          | 6.128 ms         | 3.709 ms     |
| wall time                                       |                             | 24 s         | 26 s              | 33 s             | 16 s         |

The values a phase clock are bounded by the arrival of the fragments, and
because the engine keeps pace, each phase ends with its last fragment. The
values a flowing clock are the rate of the engine and its feed whenever a
value is ready, and that figure must stay above 0.59. A receive peak of 184
words is one full frame. The 250 to 269 words occur when both ports' frames
arrive together and one waits 200 to 240 clocks for the other's dispatch. The
transmit peak of 370 words is one full reply. The model build took about one
minute. Three repeats of the target gave the same figures, with wall times
that varied by up to 60 % with the load of the machine (16 to 26 s for
rate_fill75).

A column cannot grow beyond the 16,384 entries of the table, so these runs
cover its full length, from an empty table to a full one. None was shortened.

## 4 Trend with table fill

The figures of each dictionary phase are listed below. The rate falls and
the busy contexts rise as the chains grow, and both level off above 75 %.

| Case              | Phase | Table fill  | Values | Values a phase clock | Values a flowing clock | Busy contexts | Peak | Receive peak |
|-------------------|-------|-------------|--------|----------------------|------------------------|---------------|------|--------------|
| rate_dict4k       | 1     | 0 to 42 %   | 8,192  | 0.608                | 0.920                  | 9.5           | 19   | 209, 268     |
| rate_dict4k       | 2     | 42 to 77 %  | 8,192  | 0.601                | 0.848                  | 13.0          | 20   | 184, 266     |
| rate_dict4k       | 3     | 77 to 100 % | 8,192  | 0.599                | 0.738                  | 14.2          | 20   | 184, 265     |
| rate_dict4k_mixed | 1     | 0 to 42 %   | 8,192  | 0.609                | 0.917                  | 9.4           | 18   | 244, 269     |
| rate_dict4k_mixed | 2     | 42 to 77 %  | 8,192  | 0.600                | 0.831                  | 12.9          | 20   | 250, 184     |
| rate_dict4k_mixed | 3     | 77 to 100 % | 8,192  | 0.596                | 0.742                  | 14.3          | 20   | 240, 184     |
| rate_dict4k_long  | 1     | 0 to 35 %   | 8,192  | 0.609                | 0.934                  | 10.1          | 18   | 208, 268     |
| rate_dict4k_long  | 2     | 35 to 55 %  | 8,192  | 0.602                | 0.860                  | 13.0          | 20   | 184, 249     |
| rate_dict4k_long  | 3     | 55 to 75 %  | 8,192  | 0.601                | 0.833                  | 14.1          | 20   | 184, 258     |
| rate_dict4k_long  | 4     | 75 to 95 %  | 8,192  | 0.600                | 0.759                  | 14.3          | 20   | 184, 262     |
| rate_fill75       | 1     | 0 to 80 %   | 16,596 | 0.280 (port 0 only)  | 0.850                  | 11.1          | 20   | 209, 0       |
| rate_fill75       | 2     | 80 to 88 %  | 8,192  | 0.592                | 0.753                  | 13.9          | 20   | 196, 184     |
| rate_fill75       | 3     | 88 to 95 %  | 8,192  | 0.590                | 0.740                  | 14.1          | 20   | 190, 184     |
| rate_fill75       | 4     | 95 to 99 %  | 4,096  | 0.304 (port 1 only)  | 0.733                  | 14.1          | 20   | 0, 184       |

By Little's law the last phases hold a context for about 19 clocks a walk
(14.2 contexts at 0.738 values a clock), the figure of engine datasheet
section 11 for new values at a full table. At the 0.59 that the ports need,
that is about 11.3 of the 20 contexts. Dispatch was held most often by a
reserved queue entry (4,270 clocks in rate_fill75), then by a locked bucket
(2,877) and by no free context in the chosen lane (2,086), out of 46,421
clocks with a value waiting.

## 5 Before and after

The findings of the design review were computed on the plan. The table below
sets the figures of these runs on the RTL beside them.

| Finding | Plan as reviewed                                                        | RTL in these runs                                                  |
|---------|-------------------------------------------------------------------------|--------------------------------------------------------------------|
| R1      | 32-bit receive read, 0.49 values a clock, backlog about 1,650 of 2,048 words, PAUSE or a dropped fragment | 72-bit read, 181 values in 181 clocks, 0.92 values a flowing clock below 42 % full, peak 269 of 1,024 words, no PAUSE, no drop |
| R8      | 16 contexts held to retirement, 0.52 to 0.56 values a clock at a full table | 20 contexts freed at the end of the walk, 0.738 at 77 to 100 % full |
| R13     | about 26 clocks a walk, 15.3 contexts needed at 0.59                    | about 19 clocks a walk, 14.2 busy at 0.74 (about 11.3 at 0.59), and 15.7 busy at 0.666 with the oldest values of section 6 |

## 6 Oldest values at a nearly full table

The case generator has no setting for the worst mix of the chain-length
record, in which every found value comes from the oldest quarter of the table.
One such case (rate_oldest, seed 205) was written once with the generator's
case builder and run with the same options as the target. It is not part of
`make tb-rate`. Both ports first fill the table to 14,500 values in two row
groups each and wait for their replies. Each port then sends two row groups,
each a dictionary of 3,750 values drawn from the 4,096 first inserted plus
346 new values, and 30 data pages, at +200 ppm on both ports. The last phase,
at 93 to 97 % full with both ports at line rate, gave the figures below.

| Figure                                 | rate_oldest, last phase |
|----------------------------------------|-------------------------|
| values a phase clock                   | 0.593                   |
| values a flowing clock                 | 0.666                   |
| busy contexts while flowing, peak      | 15.7, 20                |
| slowest fragment                       | 0.481                   |
| receive FIFO peak, 72-bit words        | 184, 271                |
| PAUSE, FRAMES_OVERFLOW                 | 0, 0                    |
| model comparison                       | 907 passed, 0 failed    |
| simulated time, wall time (whole run)  | 1.926 ms, 12 s          |

The engine carried 0.666 values a clock, 13 % above the need and close to
the 0.662 of the engine testbench for the same mix. Over the whole run,
dispatch was held 4,174 clocks for a lane context, 3,096 by a lock and 2,620
by a queue entry, out of 40,886 clocks with a value waiting. This is the
smallest margin of all the runs.

## 7 Checks, failures and gaps

No run failed, and no design problem was seen. With `--rate`, a run fails on
any PAUSE frame sent or requested, any FRAMES_OVERFLOW, a missing
`rate.json` or register, or fewer than 0.59 values a flowing clock over the
whole run or over any phase of 2,000 values or more. The check was shown to
fail on two CI cases, one_bucket with 0.002 values a flowing clock and
short_frames with two PAUSE frames on each port. `make tb-short` was run on
the same RTL with the changed testbench. All 23 cases passed, and every case
that passed before the change kept its core cycle count, because the monitor
is built and the drift setting applied only for rate runs.

The same cases were also run once with the usual 20 ppm drift, which clips
at 200 ppm, and every values-a-flowing-clock figure agreed within 0.001.

Three fragments of rate_fill75 above 75 % ran below 0.59 values a clock, the
slowest at 0.547 (181 values in 331 clocks). The fragments after them were
faster, and the receive peak of those phases stayed near one frame.

The first fragment of every run waited about 112 clocks for the head clear
that follows the core reset, which was still running when that fragment
arrived. This is counted in the first phase and does not recur.

The following were not run. Both ports at -200 ppm were not run, because a
slower receive clock only lowers the arrival rate. Rate runs on the Icarus
model and on the synthesized netlist were not made.
