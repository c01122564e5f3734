# Top-level traffic runs at 926dd7a

The regression gained eight runs for PAUSE, tail drops, receive FIFO overflow,
packet buffer exhaustion, hole expiry in mid-write (R4) and a board reset in
mid-lookup (R11), and one run outside CI that fails on the design. The RTL is
that of ed58100. All 19 runs of `make -f tb/top.mk BUILD=... JOBS=3 sim` passed
in 10 min 14 s, with the eight new runs taking 7 to 25 s each, because they
skip the scrub wait. The existing eleven took 119 to 215 s each on a loaded
machine. At 12 jobs the regression is therefore still bounded by its longest
run, and the new runs add about 90 s of processor time. The 12-job wall time
itself was not measured.

```
run pause_each passed (433 passed, 0 failed, 10 s)
run tail_drop passed (417 passed, 0 failed, 11 s)
run overflow passed (139 passed, 0 failed, 7 s)
run exhaust passed (249 passed, 0 failed, 25 s)
run hole_expiry passed (254 passed, 0 failed, 9 s)
run lookup_reset_5 passed (465 passed, 0 failed, 9 s)
run lookup_reset_13 passed (467 passed, 0 failed, 10 s)
run lookup_reset_16 passed (467 passed, 0 failed, 9 s)
19 passed, 0 failed
```

## Hole releases and the dropped-release counter

The first `hole_expiry` run failed on `COUNTER[113] reads 0, expected 16`. The
model extension had counted each hole release as a dropped release too. The
window unit counts a hole release in `HOLE_TIMEOUTS` alone, and the concurrent
requests table of the interface specification names counters 16p + 13 and 114
for an end report against hole expiry, so the model was changed to match. The
specification's ordering rule 6 still says "released as dropped", which a
reader can take for counter 113. The next failure was the testbench's own
frame count check, which was exact whenever counters 98 to 100 and 113 were
zero. A hole release looks the context up without an output frame, so counter
114 joined that condition.

## Drop rules

`tail_drop` and `exhaust` first ended 40 us after the stimulus, because with
every loss allowed no expected frame counts as outstanding. They now poll
`STATUS` until the windows are empty and all cells are free. In `exhaust` the
first check asked for fewer than 26 free cells with the worker ports disabled
and read 53. Four frames in progress are cut together and free their partial
chains, so the check now compares the free cells with 2,048 less the cells of
the 80 frames that came out, which matched exactly.

| Run | Missing frames | Counted |
|---|---|---|
| `tail_drop` | 2, 8, 1, 3 by worker port | `TAIL_DROPS` 2, 8, 1, 3 |
| `exhaust` | 4, 4, 4, 4 by access port | `NO_CELL_DROPS` 4, 4, 4, 4, 53 cells free before enabling |

## Checks shown to fail

Each fault was planted in a copy of the RTL or the case at e9bbed3, built and
run alone.

| Fault | Run | Result |
|---|---|---|
| worker MAC never sets `pause_active` | `pause_each` | 427 passed, 6 failed: 14, 1, 6 and 2 frames started while held, two ports with no resume |
| framer tail-drop event tied low | `tail_drop` | 413 passed, 4 failed: `TAIL_DROPS` 0 against 2, 8, 1, 3 |
| access MAC status overflow bit tied low | `overflow` | 138 passed, 1 failed: `COUNTER[3]` 0 against 1 |
| parser no-cell event tied low | `exhaust` | 245 passed, 4 failed: `NO_CELL_DROPS` 0 against 4 each |
| `hole_ticks` 200 in a copy of the case | `hole_expiry` | the 16 long frames come out, each an unexpected frame |
| SRAM output enable dropped while `core_reset` is high | `lookup_reset_13`, `_14`, `_16` | context 49378 uncorrectable 2 us into the reset, `UNCORRECTABLE` 1 in the second phase |

The free-cell comparison of `exhaust` was not shown failing on its own.

## Frames lost whole to a full receive FIFO

`overflow_whole` keeps the tagger paused while a fourth 1,600-byte frame and a
short one arrive at the full FIFO of access port 0. `CONTROL` says that frames
lost while the tagger is paused are counted as overflows. The access MAC drops
a frame that finds no room for its first word without a status word, so
neither frame is counted.

```
COUNTER[0] reads 4, expected 6
COUNTER[3] reads 1, expected 3
119 passed, 2 failed
```

The run stays out of CI and is run by `make -f tb/top.mk sim-misses`, which
failed as above at 926dd7a. Every other check of the run passed, so the frames
around the lost ones came out in order.
