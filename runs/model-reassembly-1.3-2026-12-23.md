# Reassembly model for release 1.3, 2026-12-23

The reassembly unit of release 1.3 was model-checked before its RTL, in a
model file of its own, `models/reassembly.m`, because its messages (requests,
answers, segment reports, segment answers with the hand-off, datagram
results, link writes and free requests) would have multiplied the states of
the message model. The message model is unchanged. Rumur v2025.02.02 (Debian
package `rumur`), verifiers compiled with `cc -O2 -mcx16 -lpthread`, on the
15-core machine shared with other jobs. The model is that of commit f0f892e.

## Runs

The four passing configurations were run one at a time with three verifier
threads, so as to stay within three cores, at load averages of 15 to 22:

```
for t in reassembly-fragments reassembly-first-cells reassembly-datagrams reassembly-shared; do
  /usr/bin/time -f "$t wall %e s" make -s -C models $t BUILD=$PWD/build/model-reassembly THREADS=3
done
```

```
reassembly-fragments | DUPLICATES=true LIMIT_DROPS=true DRAIN_CHECK=true | 407005 states, 1498150 rules fired in 19s. | 19 s | pass
reassembly-fragments wall 27.77 s
reassembly-first-cells | FIRST_CELLS=2 CELLS=4 DUPLICATES=true DRAIN_CHECK=true | 338133 states, 1267878 rules fired in 22s. | 22 s | pass
reassembly-first-cells wall 29.51 s
reassembly-datagrams | DATAGRAMS=2 FRAGMENTS=2 SHARED=0 DRAIN_CHECK=true | 971307 states, 3698590 rules fired in 41s. | 41 s | pass
reassembly-datagrams wall 48.97 s
reassembly-shared | DATAGRAMS=2 FRAGMENTS=2 | 3600611 states, 13508062 rules fired in 83s. | 83 s | pass
reassembly-shared wall 91.26 s
```

The wall time includes generating and compiling the verifier. Every cover
was hit in every run, for example in reassembly-fragments:

```
cover "two requests of one new datagram meet" hit 1728 times
cover "segment reported to a dropped entry" hit 130848 times
cover "segment reported to an expired entry" hit 80784 times
cover "bad segment of a datagram opened on another port" hit 13836 times
cover "hand-off waits for the last link" hit 748 times
cover "non-session datagram completes with its first fragment last" hit 136 times
```

The counterexample runs, one verifier thread each, two at a time:

```
/usr/bin/time -f "wall %e s" make -s -C models reassembly-counterexamples BUILD=$PWD/build/model-reassembly-cx
```

took 94 s of wall time, and every run found its failure.

| Run | Rule switched off | Property that fails | States | Time (s) |
|---|---|---|---|---|
| reassembly-pair-open | one job at a time | one entry per datagram | 41 | 0 |
| reassembly-pending-overlap | overlap with pending segments | second segment for one offset | 117 | 0 |
| reassembly-reuse-pending | reuse only without a pending segment | segment report that its entry does not expect | 26,619 | 1 |
| reassembly-early-handoff | hand-off after the last link is taken | walk follows a link not yet written | 42,790 | 3 |
| reassembly-early-free | drop free after the last link is taken | walk follows a link not yet written | 25,269 | 2 |
| reassembly-link-first-cell | link from the last cell of a segment | walk follows a link not yet written | 41,828 | 2 |
| reassembly-link-report-order | links in offset order | chain does not hold the datagram in offset order | 46,850 | 3 |
| reassembly-bad-segment-twice | bad segment freed once, alone | cells of each owner match its count | 701 | 0 |
| reassembly-dropped-segment-kept | segment of a dropped entry freed | cells of each owner match its count | 693 | 0 |
| reassembly-refusal | refusal frees the chain | cells of each owner match its count | 42,976 | 2 |
| reassembly-held-kept | `held_cells` lowered at a drop | held cells are the cells reported in open entries | 698 | 0 |
| reassembly-free-at-timer | free at the last pending report | deadlock | 7,046 | 0 |
| reassembly-free-at-timer-drain | as above, no deadlock detection | all traffic can drain (liveness) | 53,287 | 7 |
| reassembly-first-whole | non-session first fragment joins | fragment stored whole while the unit could take it | 17 | 0 |
| reassembly-session-at-open | session flag from offset 0 | datagram tagged as its first fragment did not ask | 44,091 | 2 |
| reassembly-parser-passes | parser waits for the segment answer | datagram tagged after a later frame of its port | 74,745 | 4 |
| reassembly-result-late | result counted before the next request | second datagram result before the first was counted | 129,035 | 7 |

With every rule on, the same properties hold in all four passing
configurations. The assertion of the walks on the owner of each cell was not
seen failing: in every fault that frees a cell twice or loses one, the count
of cells per owner fails first, in the step that parts the records of the
unit from the cells.

## What the model decided

Two rules are not in the interface of the unit as written and were found
needed by the runs above. The datagram result is a one-cycle pulse into a
register of the unit, and the unit serves one job at a time. If the result
waits behind the next request of its own parser, that parser can complete a
second datagram and pulse a second result over the first
(reassembly-result-late, 129,035 states, found on a refusal followed by a
grant on port 1). The model passes when the result of a parser is counted
before its next request is served. The free request of a dropped chain
follows its link writes as the hand-off does, which the interface states for
the hand-off only: without it the free walk of a timed-out entry follows the
link between its first two segments before the packet buffer has taken it
(reassembly-early-free).

A bad segment report that drops an open entry is neither a reported nor a
pending segment in the interface's text. The model frees it alone and keeps
it out of the chain, since a writer who does both frees it twice
(reassembly-bad-segment-twice). A dropped entry becomes free at the report of
its last pending segment when its timer has already ended, and an entry freed
only by a timer job keeps its key for ever (reassembly-free-at-timer). The
models page lists these with the other decisions for the specification.

While the model was written, two errors were its own and not the design's:
a free walk read the link of the last cell of its chain, and the count of
cells of a parser still counted the segment that the unit had taken at a
completing report. Both were fixed in the model before the runs above.

## Configurations cut

| Configuration | States | Time (s) | Result |
|---|---|---|---|
| 2 datagrams of 2 fragments, own entries only, a duplicate fragment | 9,412,997 | 186 | pass, left out (too close to 300 s with two runs at a time) |
| as above with the drain check | 9,412,997 explored | stopped at 300 | liveness check not finished |
| 2 datagrams of 3 fragments, own entries only | over 16,020,000 | stopped at 300 | did not finish |

All three used three verifier threads, at load averages of 13 to 16, on the
model of f0f892e.

## Not checked

The full `make model` was not run, because its other runs use six cores and
this run was held to three. `make -n -C models all` lists every target. The
message and release models and `models/run.sh` are unchanged apart from
`--deadlock-detection` taking the value of `DEADLOCK` (stuttering unless set),
so their last results stand. The cycles of the unit (registers at both ends,
answer latency, rate per fragment, one event of each bit per cycle), more
than two ports and one shared entry, the checks of a ninth fragment, a second
end and a bad length, bytes and the framer realignment, the cell limit and
the timer as numbers, and core reset are not in the model. The scenarios of
the counterexamples are in `tests/cases/model/reassembly_*.txt` and have no
regression case yet, because the unit has no RTL in this tree.
