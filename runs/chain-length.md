# Chain Length and Walk Contexts

## 1 Run

The table was filled with random 64-bit values through the generated H3 hash,
and the chains were measured at 25, 50, 75 and 100 % of the 16,384 slots. The
figures below come from this command, with seed 1:

    make chain-length        # tools/gen_cases.py chains --seed 1

A found value costs its position from the head in entry reads, and a new value
costs the whole chain. "Oldest" is the first quarter of the values inserted,
which insertion at the head leaves deepest in the chains. Every walk also
reads the head once.

    fill  values  mean  max  found  oldest   new  histogram of chain lengths
    0.25    4096  0.50    5   1.25    1.45  0.50  0:4974 1:2474 2:626 3:103 4:14 5:1
    0.50    8192  1.00    6   1.50    1.91  0.99  0:3044 1:2951 2:1539 3:500 4:129 5:27 6:2
    0.75   12288  1.50    7   1.75    2.36  1.49  0:1873 1:2672 2:2061 3:1027 4:411 5:123 6:21 7:4
    1.00   16384  2.00    8   1.99    2.77  2.01  0:1128 1:2167 2:2231 3:1482 4:769 5:291 6:94 7:26 8:4

Seeds 2 and 3 give the same means to within 0.04 reads. Their longest chains
at a full table are 10 and 9.

## 2 Walk contexts

A walk takes 6 core clocks a step, with the head read as one step, so its
length is 6 x (1 + entry reads). By Little's law the contexts in use are the
value rate times the walk length, and the rate is 0.59 values a core clock for
both ports sending dictionary pages only. The table gives the result for the
worst mix at each fill.

| Fill | Walk | Entry reads | Clocks a walk | Contexts at 0.59 | Load on 20 contexts |
|---|---|---|---|---|---|
| 75 % | oldest found | 2.36 | 20.1 | 11.9 | 60 % |
| 100 % | found, uniform | 1.99 | 18.0 | 10.6 | 53 % |
| 100 % | new | 2.01 | 18.1 | 10.7 | 54 % |
| 100 % | oldest found | 2.77 | 22.6 | 13.4 | 67 % |
| 100 % | first value inserted (bound) | 3.00 | 24.0 | 14.2 | 71 % |

The bound in the last row holds because a value inserted into an empty table
has a Poisson number of later values in its bucket, with mean 2 at a full
table, ahead of it.

## 3 Comparison with the architecture budget

The budget of the architecture (Dictionary Unifier Prototype Architecture,
section 9) took 3.5 reads for a found value at a full table, 26 clocks a walk
and 15.3 contexts. The measured reads, head included, are higher than 3.5
(3.77 for the oldest quarter, 4.00 at the bound). At 6 clocks a read they
still give fewer clocks than the budget, which implies about 7.4 clocks a
read (26 / 3.5). The table gives both readings.

| Figure | Budget | Measured, 6 clocks a read | Measured, 7.4 clocks a read |
|---|---|---|---|
| reads of a found value, full table | 3.5 | 3.77, 4.00 | 3.77, 4.00 |
| clocks a walk | 26 | 22.6, 24.0 | 28.0, 29.7 |
| contexts at 0.59 values a clock | 15.3 | 13.4, 14.2 | 16.5, 17.5 |
| load on 20 contexts | 77 % | 67 %, 71 % | 83 %, 88 % |

The 20 contexts of the budget are enough on either reading, but at 7.4 clocks
a read the margin left for bank conflicts is 12 % at the bound. The clocks a
read must therefore be taken from the rate runs before the margin is relied
on.

## 4 Not checked

The clocks a step come from the budget, and this run measures neither them
nor bank conflicts. The full-length runs of the top-level
testbench (the rate_dict4k and rate_fill75 cases of `make cases-rate`) must
confirm the rate and report context occupancy, and they have not been run
for this record. Values forced into one bucket are outside this budget,
because the duplicate filter lets one value of a bucket walk at a time. The
120 distinct values of the one_bucket case alone need about 44,000 core clocks
of walks, against a few hundred clocks for their frames to arrive, and only
the receive buffer and PAUSE absorb the difference.
