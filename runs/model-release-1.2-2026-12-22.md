# Release model for release 1.2, 2026-12-22

Rumur v2025.02.02 (Debian package `rumur`), verifiers compiled with
`cc -O2 -mcx16 -lpthread`, three verifier threads per run that must pass and
one per counterexample run, two runs at a time, on the 15-core machine shared
with other jobs.

## Model

The release pipeline model gained the hold of a map write on its own queue,
the park register of the urgent stage, the arming of HOLE_ARM by the
reservation with the two HOLE tables and LAST, TAIL_D in every decision, the
reserved flag of picks from their P3 read on, and an exact form of the hole
sweeper, all with the cycles of the window reference of release 1.2. The
global `hold` is left out, since it is set only during the initialisation.
An invariant checks that the reserved head of a queue outside every run and
pick is armed with its own entry from the fourth cycle after its reservation.

The first form of the model took the reservations into the picks in P4 and in
the pick FIFO only. It failed the arming invariant: a pick whose P3 read falls
in the cycle of the reservation registers the old tail, is popped with
`reserved` clear, and its end of run disarms HOLE two cycles after the arming
write. The window reference already sets `reserved` for a reservation in the
P3 cycle of the pick, and the model follows it.

With the skip rule of the hole sweeper as the window reference gives it, the
sweeper reports an armed head that an ordinary run released in the cycle
before the check, because that run writes HOLE_RUN only three cycles after the
release (`release-sweeper-served`). The model passes when a report is also
skipped while a thread whose run has released an entry holds the queue. The
models page lists this among the decisions for the specification.

## Configurations cut

Measured on three threads at load averages of 12 to 23, on the model of
864b453:

```
cut-urgent-map-drops | SEQS=4 URGENT_FIFO=true | 2898696 states, 11995920 rules fired in 237s. | 237 s | pass
cut-two-queues-map-holes | QUEUES=2 WINDOW=1 SEQS=2 DROPS=false | 2163060 states, 22092116 rules fired in 258s. | 258 s | pass
cut-two-queues-urgent-marks | QUEUES=2 WINDOW=1 SEQS=2 URGENT_FIFO=true DROPS=false MAP_QUEUES=1 | no summary | 301 s | did not finish within 300 s
```

The runs in `make model` leave out bad end reports with the urgent stage and
map writes together, hole expiry with two queues and map writes, and marks
with two queues and the urgent stage. Writing the map entry of both queues in
release-two-queues-urgent took 82 s for 2,416,316 states, and of queue 0 only
26 s for 957,768.

## Final run

```
make model
```

at bc49051, from an empty `build/model`: 29 of 29 runs as expected (14 pass,
15 find their counterexample), `rc=0 seconds=627`, load averages of 2 to 14.

| Run | States | Time (s) | Result |
|---|---|---|---|
| messages-window-drain | 1,108,576 | 42 | pass |
| messages-host | 256,380 | 10 | pass |
| messages-window | 3,447,784 | 84 | pass |
| messages-remap | 640,672 | 31 | pass |
| messages-reassembly | 4,071,300 | 77 | pass |
| messages-reassembly-drain | 2,427,632 | 88 | pass |
| release-one-queue-map | 309,360 | 15 | pass |
| release-one-queue | 1,778,992 | 64 | pass |
| release-two-queues-map | 676,780 | 21 | pass |
| release-two-queues | 3,421,152 | 60 | pass |
| release-give-way | 352,256 | 34 | pass |
| release-urgent | 696,588 | 19 | pass |
| release-two-queues-urgent | 957,768 | 27 | pass |
| messages-slot-compare | 4,970 | 0 | counterexample found as expected |
| release-urgent-map | 1,092,048 | 44 | pass |
| messages-host-unordered | 32 | 0 | counterexample found as expected |
| messages-remap-unfenced | 9,940 | 1 | counterexample found as expected |
| messages-reassembly-refusal | 9,467 | 0 | counterexample found as expected |
| release-no-forwarding | 19,726 | 3 | counterexample found as expected |
| release-no-wake-on-mark | 19,276 | 3 | counterexample found as expected |
| messages-remap-passed-fence | 1,423,439 | 75 | counterexample found as expected |
| release-urgent-no-busy-check | 23,520 | 3 | counterexample found as expected |
| release-no-arming | 3 | 0 | counterexample found as expected |
| release-tail-at-pick | 27,296 | 3 | counterexample found as expected |
| release-picks-keep-tail | 139,612 | 18 | counterexample found as expected |
| release-arming-loses | 24,664 | 3 | counterexample found as expected |
| release-early-arming | 26,344 | 4 | counterexample found as expected |
| release-stage-waits | 68,972 | 9 | counterexample found as expected |
| release-sweeper-served | 14,652 | 1 | counterexample found as expected |

The longest run is messages-reassembly-drain at 88 s and the longest release
run release-one-queue at 64 s. At load averages of 12 to 23 the urgent run
with map writes and bad end reports explored about 12,200 states a second,
against 24,800 for release-urgent-map in this run, so the release runs would
take about twice as long beside the place and route. That was not measured
under `make release`.
