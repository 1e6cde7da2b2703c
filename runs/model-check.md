# Insertion protocol model checks

Runs of `make model` (rumur v2025.02.02, `cc -O2 -mcx16`, two threads for the
passing runs and one for the failing runs). The models are described in the
document Insertion Protocol Model Checks.

## Final run

```
	1004493 states, 3766298 rules fired in 96s.
messages: pass
	261046 states, 1561406 rules fired in 28s.
pipeline: pass
	2703 states, 6090 rules fired in 0s.
messages_no_reserve: expected failure found
	48557 states, 245946 rules fired in 6s.
pipeline_no_reserve: expected failure found
	7274 states, 21751 rules fired in 0s.
messages_failed_walk_insert: expected failure found
	8519 states, 60998 rules fired in 2s.
pipeline_failed_walk_insert: expected failure found
```

The whole target took 3 min 59 s. The message model is the long run, at 96 s
against the 300 s limit, so neither model was cut down. The failing runs
stopped on these errors:

```
messages_no_reserve          deadlock
pipeline_no_reserve          liveness property "engine drains" violated
messages_failed_walk_insert  second code allocated for one value
pipeline_failed_walk_insert  second code allocated for one value
```

## Retirement in one clock

The pipeline model first passed with a new value retiring over two clocks,
the entry write requested in the first and the head write in the second,
and the next retirement held for the second clock. The engine RTL retires a
new value in one clock and writes entries and heads on separate ports of
every bank, with the head one clock after its entry, and does not hold the
next retirement. It also passes each write through two registers before the
RAM, frees the write trackers in retirement order one clock after both
write-dones are seen, and registers the lock compare at dispatch. The model
therefore passed on a timing that the engine does not have.

The write path of the pipeline model was rebuilt register for register from
the retirement queue and the bank, with two in-order write trackers whose
write-done carries only a position, and the lock released when a tracker is
freed. Dispatch is held for one more clock on a bucket released at the last
edge. Retirement now waits only for a full set of trackers. Two checks were
added: a head never names an entry whose write is pending, and every
write-done finds its tracker pending. The message model already lets the
allocator take the next result before the writes are done and delivers the
writes in any order, so it was run again unchanged.

The rebuilt model found no fault. Before and after, from the verifier logs:

```
before  pipeline                     120707 states, 749072 rules fired in 14s.    No error found.
after   pipeline                     261046 states, 1561406 rules fired in 28s.   No error found.
before  pipeline_no_reserve           26807 states, 133134 rules fired in 3s.
after   pipeline_no_reserve           48557 states, 245946 rules fired in 6s.
before  pipeline_failed_walk_insert    3859 states, 25114 rules fired in 0s.
after   pipeline_failed_walk_insert    8519 states, 60998 rules fired in 2s.
```

The failing pipeline runs still stop on their expected errors. The trace with
a failed walk inserting grew from 13 to 16 clocks, because the equal value is
now dispatched seven clocks after retirement instead of four. The deadlock
trace without reservation now inserts v0 before v1 and walks v0 again.

Copies of the rebuilt model with one change each were run once on one
thread, to show that it reaches the new cases and stops on faults in them:

```
lock released at retirement      head read before its write is performed       1792 states
no hold on full trackers         write tracker taken while in use              2792 states
head one clock before its entry  invariant "heads name written entries" failed  370 states
back-to-back new values (cover)  invariant "cover back to back" failed          416 states
full tracker set (cover)         invariant "cover tracker full" failed          416 states
three write trackers             No error found.                             265988 states
```

| Run | Two-clock retirement | One-clock retirement |
|---|---|---|
| pipeline model | 120,707 states, 14 s, no error | 261,046 states, 28 s, no error |
| pipeline, no reservation | 26,807 states, drain violated | 48,557 states, drain violated |
| pipeline, failed walk inserts | 3,859 states, second code, 13 clocks | 8,519 states, second code, 16 clocks |
| lock of a new value released at retirement | 374 states, head read before write | 1,792 states, head read before write |
| whole `make model` | 3 min 47 s | 3 min 59 s |

## Runs that changed the models

The message model was first written with one multiset network for every
message. Rumur rejected it (`syntax error, unexpected OF` at the multiset
declaration), because it does not support multisets. Every channel is now one
slot between two units, and the channels are still served in any order.

The first message run stopped after 41 states on
`read of undefined value in lanes[l].code within rule "lane read response"`.
A result copied the code and old head fields whatever its outcome, and those
fields are undefined unless the outcome is FOUND or a miss. The copies are now
made only for the outcome that carries them.

The next run stopped after 755 states on `message sent into a full channel`.
A lane had taken a new value while its previous result was still waiting for
the retirement queue, and its second result had nowhere to go. A lane now
takes a value only when the queue has taken its last result, which is
decision D1 of the models document.

The pipeline model with the queue unreserved first passed (7,087 states, no
error) at four dispatches. With one context a lane, two walks are in flight at
most, and a long walk ahead of two short ones needs two earlier values to
build its chain. Five dispatches show the deadlock.

A copy of the pipeline model with the lock of a new value released at
retirement also passed (107,974 states). The entry and head writes were
performed at the edges of the two retirement clocks, so the head was written
before a walk of the next dispatch could read it. A crossbar register was
placed in front of each bank write port (decision D4 of the models document),
and the same copy then stopped after 374 states on `head read before its write is performed`.

On two threads the failing runs report whichever error a thread meets first.
One run of the pipeline with a failed walk inserting reported
`value in the table retires as TABLE_FULL` in place of the expected second
code. The failing runs now use one thread, so the search order and trace are
fixed.

| Change | Before | After |
|---|---|---|
| lane freed when its result is taken | full channel after 755 states | 1,004,493 states, no error |
| unreserved pipeline run, 4 to 5 dispatches | 7,087 states, no error | drain property violated, 26,807 states |
| crossbar register on the write path, early lock release planted | 107,974 states, no error | head read before write, 374 states |
| failing runs on one thread | error kind varied between runs | same trace on every run |

## Checks of the target

Each failure path of `make model` was run once on a bad input, with these
results:

| Input | Output |
|---|---|
| PATH without rumur | `model: rumur not found` |
| PATH with rumur and without cc | `model: cc not found` |
| message model replaced by a file with a syntax error | rumur error, make stops |
| `MURPHI_TIMEOUT=1` | verifier exit 124, `messages: no result line` |
| message model replaced by the planted early-release copy | `messages: verifier exit 1` |
| message model replaced by the pipeline model | `messages_no_reserve: expected error 'deadlock' not reported` |

The planted copy and the other bad inputs were made in the build folder
only. The full target was run again afterwards and passed.

## Not checked

Starvation is not checked, because the bank read port winner is free in every
clock. The models have one context a lane, one uncorrectable read a run and a
walk limit of three reads. Row groups, remap and replies are outside them.
The pipeline model has two write trackers where the engine has eight, and it
offers any value to dispatch in every clock where the engine dispatches in
order from its candidate register. The checks of the target were not run
again after the write path was rebuilt.
