# Insertion protocol model checks

Runs of `make model` (rumur v2025.02.02, `cc -O2 -mcx16`, two threads for the
passing runs and one for the failing runs). The models are described in the
document Insertion Protocol Model Checks.

## Final run

```
	1004493 states, 3766298 rules fired in 94s.
messages: pass
	120707 states, 749072 rules fired in 14s.
pipeline: pass
	2703 states, 6090 rules fired in 1s.
messages_no_reserve: expected failure found
	26807 states, 133134 rules fired in 3s.
pipeline_no_reserve: expected failure found
	7274 states, 21751 rules fired in 0s.
messages_failed_walk_insert: expected failure found
	3859 states, 25114 rules fired in 0s.
pipeline_failed_walk_insert: expected failure found
```

The whole target took 3 min 47 s. The message model is the long run, at 94 s
against the 300 s limit, so neither model was cut down. The failing runs
stopped on these errors:

```
messages_no_reserve          deadlock
pipeline_no_reserve          liveness property "engine drains" violated
messages_failed_walk_insert  second code allocated for one value
pipeline_failed_walk_insert  second code allocated for one value
```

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
