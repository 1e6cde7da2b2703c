# Full-Length Rate Runs

The dispatcher serves the dictionary fragments of both ports one at a time
and feeds the insertion engine from the 72-bit read side of the receive
buffer, at most one value a core clock. Both ports sending dictionary pages at
line rate need 0.59 values a core clock (specification, section 10.1). Each
port translates its data pages in two lanes of its own, two codes a clock,
so a full data page of 724 codes keeps both lanes of its port busy for 362
of the 615.2 core clocks of a frame, a load of 58.8 % against the limit of
60 %. In these runs `hythe_top` is driven in the top-level testbench by both
PHY models, which send every frame back to back at the line rate of their own
receive clock and hold back only for a PAUSE frame. Every reply and the trace
are compared with the reference model.

## 1 Runs

All seven runs of this section come from one command. The tables below were
made on commit 5512b6c with a clean working tree, whose RTL is that of commit
c526286. The release target ran the same cases again on a fresh clone of
commit 5e8ea67 (runs/release-1.0.md), whose port, host and bridge RTL differ.
The figures of its summary (values a flowing clock, receive and transmit
peaks, PAUSE and dropped frames) and the lane loads of its rate folder agreed
with the tables. The other columns were not compared. The eighth case of the
target, rate_oldest, was added later and is recorded in section 6.

    make tb-rate

The target generates the cases below, builds the Verilator model with the
rate monitor and runs the cases one after another. The model had been built
from the same sources shortly before by `tools/run_case.py --build-only
--rate` in 63 s, so the target found it in place and took 3 min 57 s in all.
The receive clocks are held at their offset without the testbench's usual
20 ppm drift (`+drift_ppm=0`), which is the worst case. The cases are listed
below, with the offsets of ports 0 and 1 against the core oscillator.

| Case                | Offsets (ppm) | Row groups a port | Values from earlier row groups | Data pages a row group | Table fill  | Frames a port |
|---------------------|---------------|-------------------|--------------------------------|------------------------|-------------|---------------|
| rate_dict4k         | +200, +200    | 3                 | 30 %                           | 100                    | 0 to 100 %  | 369, 369      |
| rate_dict4k_mixed   | -200, +200    | 3                 | 30 %                           | 100                    | 0 to 100 %  | 369, 369      |
| rate_fill75         | +200, +200    | 3                 | 85 %                           | 32                     | 76 to 99 %  | 240, 165      |
| rate_long_p200_p200 | +200, +200    | 4                 | 60 %                           | 100                    | 0 to 95 %   | 492, 492      |
| rate_long_m200_p200 | -200, +200    | 4                 | 60 %                           | 100                    | 0 to 95 %   | 492, 492      |
| rate_long_m200_m200 | -200, -200    | 4                 | 60 %                           | 100                    | 0 to 95 %   | 492, 492      |
| rate_long_p200_m200 | +200, -200    | 4                 | 60 %                           | 100                    | 0 to 95 %   | 492, 492      |

Every dictionary holds 4,096 values in fragments of 181, so a row group has
23 fragments, and every data page is full. The four rate_long cases are one
column (seed 204) of ordinary overlap, which stays inside the table over four
row groups, run at the four corners of the clock offset. The six
dictionaries of rate_dict4k need 18,431 distinct values, so the third row
group of each port ends TABLE_FULL (ROW_GROUPS_FAILED reads 1 on each port,
as the model predicts). In rate_fill75, port 0 first fills the table with
12,500 values in four row groups of one data page each while port 1 idles for
1.6 ms. With 32 data pages a row group, the second dictionary of port 0 then
arrives together with the first of port 1. The settings of rate_fill75 are
given in `mk/tb.mk`.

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
| lane busy                     | `lookup_valid` of the lane's `hy_translate_lane` is high in that core clock, so one code enters its remap read. Lane 2p + l is lane l (`g_lane[l]`) of port p (`g_port[p]`) |
| lane load over a data phase   | busy clocks of the lane over the clocks from the first page start of a data phase to its last page start. A page start is a busy clock after an idle one, and a data phase ends after 4,000 clocks without a busy clock. The last page of a phase is left out of both counts, because its frame period does not end inside the phase |
| lane load over the run        | busy clocks of the lane over every core clock from the start of the port traffic to the end of the run |
| clocks a page                 | clocks from the first to the last page start of a data phase over the pages less one               |
| receive and transmit peaks    | PORTn FIFO_PEAK at the end of the run, which agrees with the monitor's own maximum of the fill in every run |
| PAUSE                         | PORTn PAUSE_SENT, PAUSE frames seen by the PHY model, and clocks with a PAUSE request             |
| dropped frames                | PORTn FRAMES_OVERFLOW                                                                             |

Over whole frame periods the data-phase load is exactly the busy share of
the lanes at the arrival rate of the pages. A phase taken from its first to
its last busy clock would count the last page without its idle time and read
59.1 % for 100 pages and 59.6 % for 32 at the same arrival rate.

## 3 Results

Every run passed, and every reply and the trace matched the model. The
insertion figures are given below against the budget of specification
section 10. Where two numbers are given they are ports 0 and 1.

| Case                | Values a phase clock (0.59 at line rate) | Values a flowing clock, run (at least 0.59) | Values a flowing clock, above 75 % full | Slowest fragment above 75 % full | Busy contexts while flowing above 75 % full | Busy contexts, peak (clocks with all 20 busy) |
|---------------------|-------------|-------|-------------|-------|-----------|----------|
| rate_dict4k         | 0.599-0.608 | 0.825 | 0.738       | 0.637 | 14.2      | 20 (295) |
| rate_dict4k_mixed   | 0.596-0.608 | 0.821 | 0.742       | 0.635 | 14.3      | 20 (294) |
| rate_fill75         | 0.590-0.592 | 0.785 | 0.733-0.752 | 0.547 | 13.9-14.1 | 20 (667) |
| rate_long_p200_p200 | 0.600-0.608 | 0.839 | 0.759       | 0.628 | 14.3      | 20 (284) |
| rate_long_m200_p200 | 0.599-0.609 | 0.845 | 0.763       | 0.614 | 14.3      | 20 (330) |
| rate_long_m200_m200 | 0.600-0.608 | 0.839 | 0.759       | 0.628 | 14.3      | 20 (284) |
| rate_long_p200_m200 | 0.600-0.608 | 0.839 | 0.759       | 0.628 | 14.3      | 20 (284) |

The translation lanes and the port buffers are given below. The data-phase
load is the highest of the lane over its phases of 10 pages or more, and the
clocks a page are the mean over those phases. Lanes 0 and 1 carry port 0,
and lanes 2 and 3 port 1. The two lanes of a port gave the same figures in
every run, so one number is given for each port.

| Case                | Lane load over data phases (limit 60 %) | Lane load over the run | Clocks a page | Receive FIFO peak, 72-bit words (1,024, PAUSE at 512) | Transmit FIFO peak | PAUSE, dropped | Model comparison | Simulated, wall |
|---------------------|-----------------|-----------------|----------------|----------|----------|------------|--------------|-----------------|
| rate_dict4k         | 58.86 %, 58.86 % | 47.3 %, 47.3 % | 615.1, 615.1   | 207, 266 | 370, 370 | 0, 0       | 2,227 passed | 4.620 ms, 33 s  |
| rate_dict4k_mixed   | 58.83 %, 58.86 % | 47.2 %, 47.2 % | 615.3, 615.1   | 250, 267 | 370, 370 | 0, 0       | 2,227 passed | 4.622 ms, 27 s  |
| rate_fill75         | 58.86 %, 58.86 % | 19.6 %, 18.9 % | 615.0, 615.0   | 208, 184 | 370, 370 | 0, 0       | 1,228 passed | 3.710 ms, 20 s  |
| rate_long_p200_p200 | 58.86 %, 58.86 % | 47.4 %, 47.4 % | 615.1, 615.1   | 207, 266 | 370, 370 | 0, 0       | 2,965 passed | 6.129 ms, 33 s  |
| rate_long_m200_p200 | 58.83 %, 58.86 % | 47.4 %, 47.4 % | 615.3, 615.1   | 241, 266 | 370, 370 | 0, 0       | 2,965 passed | 6.131 ms, 39 s  |
| rate_long_m200_m200 | 58.83 %, 58.83 % | 47.4 %, 47.4 % | 615.3, 615.3   | 206, 266 | 370, 370 | 0, 0       | 2,965 passed | 6.131 ms, 35 s  |
| rate_long_p200_m200 | 58.86 %, 58.83 % | 47.4 %, 47.4 % | 615.1, 615.3   | 207, 266 | 370, 370 | 0, 0       | 2,965 passed | 6.131 ms, 42 s  |

Every page took 362 busy clocks in each lane, and the page period is the
frame time of the port's own receive clock (615.2 clocks less or more 200
ppm), so the lanes held line rate with 1.1 % of the core clocks to spare
under the limit. The data phases held 100 pages each (32 in rate_fill75).
The single-page data phases of the fill in rate_fill75 have no full period
and are not held to the limit. The run figure is lower because the lanes
idle while the dictionaries stream.

The values a phase clock are bounded by the arrival of the fragments, and
because the engine keeps pace, each phase ends with its last fragment. The
values a flowing clock are the rate of the engine and its feed whenever a
value is ready, and that figure must stay above 0.59. A receive peak of 184
words is one full frame. The peaks of 206 to 267 words occur when both ports'
frames arrive together and one waits for the other's dispatch. The transmit
peak of 370 words is one full reply. PAUSE was never requested, and the
frames waiting in the receive buffer peaked at two.

The long column gave the same engine figures at +200/+200, -200/-200 and
+200/-200, and slightly different ones at -200/+200. The cause was not
traced. A column cannot grow beyond the 16,384 entries of the table, so these
runs cover its full length, from an empty table to a full one. None was
shortened.

## 4 Trend with table fill

The figures of each dictionary phase are listed below. The rate falls and
the busy contexts rise as the chains grow, and both level off above 75 %.
rate_long_m200_m200 and rate_long_p200_m200 gave the phases of
rate_long_p200_p200 except for the receive peaks.

| Case                | Phase | Table fill  | Values | Values a phase clock | Values a flowing clock | Busy contexts | Peak | Receive peak |
|---------------------|-------|-------------|--------|----------------------|------------------------|---------------|------|--------------|
| rate_dict4k         | 1     | 0 to 42 %   | 8,192  | 0.608                | 0.920                  | 9.5           | 19   | 207, 266     |
| rate_dict4k         | 2     | 42 to 77 %  | 8,192  | 0.601                | 0.848                  | 13.0          | 20   | 184, 266     |
| rate_dict4k         | 3     | 77 to 100 % | 8,192  | 0.599                | 0.738                  | 14.2          | 20   | 184, 265     |
| rate_dict4k_mixed   | 1     | 0 to 42 %   | 8,192  | 0.608                | 0.917                  | 9.4           | 18   | 244, 267     |
| rate_dict4k_mixed   | 2     | 42 to 77 %  | 8,192  | 0.600                | 0.831                  | 12.9          | 20   | 250, 184     |
| rate_dict4k_mixed   | 3     | 77 to 100 % | 8,192  | 0.596                | 0.742                  | 14.3          | 20   | 240, 184     |
| rate_fill75         | 1     | 0 to 80 %   | 16,596 | 0.280 (port 0 only)  | 0.850                  | 11.1          | 20   | 208, 0       |
| rate_fill75         | 2     | 80 to 88 %  | 8,192  | 0.592                | 0.752                  | 13.9          | 20   | 196, 184     |
| rate_fill75         | 3     | 88 to 95 %  | 8,192  | 0.590                | 0.740                  | 14.1          | 20   | 190, 184     |
| rate_fill75         | 4     | 95 to 99 %  | 4,096  | 0.304 (port 1 only)  | 0.733                  | 14.1          | 20   | 0, 184       |
| rate_long_p200_p200 | 1     | 0 to 35 %   | 8,192  | 0.608                | 0.934                  | 10.1          | 18   | 207, 266     |
| rate_long_p200_p200 | 2     | 35 to 55 %  | 8,192  | 0.602                | 0.860                  | 13.0          | 20   | 184, 249     |
| rate_long_p200_p200 | 3     | 55 to 75 %  | 8,192  | 0.601                | 0.833                  | 14.1          | 20   | 184, 258     |
| rate_long_p200_p200 | 4     | 75 to 95 %  | 8,192  | 0.600                | 0.759                  | 14.3          | 20   | 184, 262     |
| rate_long_m200_p200 | 1     | 0 to 35 %   | 8,192  | 0.609                | 0.948                  | 10.2          | 19   | 241, 266     |
| rate_long_m200_p200 | 2     | 35 to 55 %  | 8,192  | 0.602                | 0.868                  | 13.1          | 20   | 236, 184     |
| rate_long_m200_p200 | 3     | 55 to 75 %  | 8,192  | 0.601                | 0.831                  | 14.1          | 20   | 238, 184     |
| rate_long_m200_p200 | 4     | 75 to 95 %  | 8,192  | 0.599                | 0.763                  | 14.3          | 20   | 235, 184     |

By Little's law the last phases hold a context for about 19 clocks a walk
(14.3 contexts at 0.759 values a clock), the figure of engine datasheet
section 11 for new values at a full table. At the 0.59 that the ports need,
that is about 11.2 of the 20 contexts. Dispatch was held most often by a
reserved queue entry (4,276 clocks in rate_fill75), then by a locked bucket
(2,876) and by no free context in the chosen lane (2,081), out of 46,418
clocks with a value waiting.

## 5 Before and after

The previous record ran four cases on commit 566cc01, two corners only and
without the translation lanes. The table below sets it beside these runs.

| Item                              | Before (566cc01)                              | After (5512b6c)                                                 |
|-----------------------------------|-----------------------------------------------|-----------------------------------------------------------------|
| corners run                       | +200/+200 and -200/+200                       | all four, each with the ordinary-overlap column                  |
| ordinary-overlap column           | +200/+200 only (rate_dict4k_long)             | 0.839 to 0.845 values a flowing clock at every corner, no PAUSE, no drop |
| translation lane load             | not measured                                  | 58.83 to 58.86 % over every data phase, 18.9 to 47.4 % over the run |
| rate check of `run_case.py --rate` | dispatch rate, PAUSE and drops               | also each lane under 60 % over every data phase of 10 pages or more, and fails without the figure |
| rate_dict4k, rate_dict4k_mixed, rate_fill75, and the long column at +200/+200 | as recorded | within 0.001 values a clock of the record, receive peaks 1 or 2 words lower, 667 clocks with all contexts busy in rate_fill75 against 671 |

Between 566cc01 and c526286 the RTL changed in the host units and in one
line of the RGMII port, and the testbench changed as well, none of it in the
engine or the sequencer. The small differences in the repeated cases were not
traced further. The findings of the design review that these runs answer are
given below with the figures of the RTL.

| Finding | Plan as reviewed                                                        | RTL in these runs                                                  |
|---------|-------------------------------------------------------------------------|--------------------------------------------------------------------|
| R1      | 32-bit receive read, 0.49 values a clock, backlog about 1,650 of 2,048 words, PAUSE or a dropped fragment | 72-bit read, 181 values in 181 clocks, 0.92 values a flowing clock below 42 % full, peak 267 of 1,024 words, no PAUSE, no drop |
| R8      | 16 contexts held to retirement, 0.52 to 0.56 values a clock at a full table | 20 contexts freed at the end of the walk, 0.738 at 77 to 100 % full |
| R13     | about 26 clocks a walk, 15.3 contexts needed at 0.59                    | about 19 clocks a walk, 14.2 busy at 0.74 (about 11.3 at 0.59), and 15.7 busy at 0.666 with the oldest values of section 6 |

## 6 Oldest values at a nearly full table

The worst mix of the chain-length record, in which every found value comes
from the oldest quarter of the table, is the case rate_oldest of
`tools/gen_cases.py rate` (seed 205), and `make tb-rate` runs it with the
seven cases of section 1. Both ports first fill the table to 14,500 values in
two row groups each, with one data page each, and wait for their replies.
Each port then sends two row groups, each a dictionary of 3,750 values drawn
from the oldest quarter plus 346 new values, and 30 data pages, at +200 ppm
on both ports. The oldest quarter is the set of values that take codes 0 to
4,095 in a model run of the fill, so it follows the dispatch order of the two
ports.

The case was run once on its own, from an export of commit ae9f197, with the
options of the target:

    tools/run_case.py build/tb/rate_cases/rate_oldest --dump build/tb/rate/rate_oldest \
      --wall 7200 --rate --plusarg drift_ppm=0

It passed in 15 s of wall time, after a build of the rate model of about 20
minutes, with this summary line:

    run_case: rate_oldest: 0.758 values a flowing clock, 13.8 contexts busy (peak 20),
      lane load over data phases 0.589 0.589 0.589 0.589 (run 0.236 0.236 0.236 0.236),
      receive peak [207, 275] words, transmit peak [370, 370] words, PAUSE [0, 0],
      dropped [0, 0], 15 s wall, 1.928 ms simulated
    run_case: rate_oldest: PASS in 15 s, 96377 core cycles, 918 passed, 0 failed

The monitor found two dictionary phases. The replies of the fill come back
less than 4,000 clocks before the first oldest-value fragments, so the fill
and the first row group of each port form one phase (22,692 values, 0.793 a
flowing clock). The last phase holds the second row group of each port, at
92.7 to 96.9 % full (codes 15,192 to 15,884). The earlier one-off run of this
mix, on commit 566cc01 with the same engine RTL, is set beside it below. Its
case was not kept, and the rule by which it took the oldest quarter was not
recorded.

| Figure                                       | 566cc01, case written once | ae9f197, rate_oldest       |
|----------------------------------------------|----------------------------|----------------------------|
| values a phase clock, last phase             | 0.593                      | 0.594                      |
| values a flowing clock, last phase           | 0.666                      | 0.682                      |
| values a flowing clock, whole run            | not recorded               | 0.758                      |
| busy contexts while flowing, peak            | 15.7, 20                   | 16.0, 20 (last phase)      |
| slowest fragment, last phase                 | 0.481                      | 0.570 (114 values), 0.573 (181 values) |
| translation lane load over data phases       | not measured               | 58.86 % in every lane      |
| translation lane load over the run           | not measured               | 23.6 % in every lane       |
| receive FIFO peak, 72-bit words              | 184, 271                   | 207, 275                   |
| PAUSE, FRAMES_OVERFLOW                       | 0, 0                       | 0, 0                       |
| model comparison                             | 907 passed, 0 failed       | 918 passed, 0 failed       |
| simulated time, wall time (whole run)        | 1.926 ms, 12 s             | 1.928 ms, 15 s             |

The engine carried 0.682 values a clock in the last phase, 16 % above the
need. Over the whole run, dispatch was held 4,164 clocks for a lane context,
2,203 by a lock and 2,989 by a queue entry, out of 40,348 clocks with a value
waiting. Each translation lane took 362 busy clocks a page over both data
phases of 30 pages. This is still the smallest insertion margin of all the
cases, and it does not fail any rate check, so the rate monitor needed no
change for it.

The model comparison of this run was made by the checker of commit ae9f197,
before the counter checks. The checker of the later commits fails this dump
with `counters: counters.json is missing` and nothing else, because the
testbench does not write that file yet.

## 7 Checks, failures and gaps

No run failed, and no design problem was seen. With `--rate`, a run fails on
any PAUSE frame sent or requested, any FRAMES_OVERFLOW, a missing
`rate.json` or register, fewer than 0.59 values a flowing clock over the
whole run or over any phase of 2,000 values or more, a translation lane
loaded 60 % or more over any data phase of 10 pages or more, and a
`rate.json` without the lane figures or with a lane that has no such phase.

The lane check was shown to fail on two copies of the rate_long_m200_m200
dump, given to the check of `tools/run_case.py`. With the load of one phase
of lane 1 set to 0.6000 it reported

    translation lane 1 loaded 0.600 over the 100 pages from clock 90035, limit 0.6

and with the translation section removed it stopped with `rate.json has no
translation lane load`. The other rate checks were shown to fail on commit
566cc01 on two CI cases, one_bucket with 0.002 values a flowing clock and
short_frames with two PAUSE frames on each port, and were not shown again.

Three fragments of rate_fill75 above 75 % ran below 0.59 values a clock, the
slowest at 0.547, then 0.576 and 0.586. The fragments after them were faster,
and the receive peak of those phases stayed near one frame. The first
fragment of every run waited about 110 clocks for the head clear that
follows the core reset, which was still running when that fragment arrived.
This is counted in the first phase and does not recur.

The lane load of 58.9 % is fixed by the page format and the two-codes-a-clock
lanes, not by the traffic, so its margin to the 60 % limit stays 1.1 % of
the core clocks in every case.

The following were not run. rate_oldest was run on its own, not inside a
whole `make tb-rate` or `make release`, and only at +200 ppm on both ports.
Rate runs on the Icarus model and on the synthesized netlist were not made. Each case was run once, on the fixed
seed of its generator, and the usual 20 ppm drift was not applied.
