# Reorder unit with the wait bound by construction, out of context

Release 1.2 changes the release scheduler so that a map write holds only the
queue it writes, an urgent queue that is held is parked while the urgent stage
goes on, decisions take the tail again in every decision, picks in P4 and the
pick FIFO take the reservations of their queue, and a reservation that becomes
the head arms a second HOLE table three cycles later. The wait bound of the
window reference is derived from that structure with no measured term. This
record covers the out-of-context timing of the unit at 120 MHz on seeds 1 to 4
and the fixes that the failing paths led to.

## Cause and fix

The first version, 7065f11, met 120 MHz on seeds 1, 3 and 4 and missed seed 2
at 117.25 MHz. The path runs from the urgent mask through the choice of the
staged queue into the one-hot register of the staged queue. The lowest queue
of the mask was found by a priority chain, and release 1.2 put the park
register in front of the retry FIFO and the mask, one more level ahead of the
256-way decode. In 53ac3f2 the lowest queue of the mask is kept one-hot in a
register, loaded with the mask, and its number is a plain OR, so the three-way
select is two levels ahead of the decode. The same commit forms the table
choice of the hole sweeper (LAST) from LAST and the two writes of the cycle,
because seed 4 of 7065f11 ended in the 256-bit next value of LAST.

53ac3f2 met seeds 1 and 2 and missed seeds 3 and 4 at 118.16 and 116.46 MHz,
both from the sweep index through a HOLE table read and the 8-bit subtract and
compare into `hole_old`, the path of seed 4 in release 1.1, now with two tables
whose results are selected by LAST. In 9d446d8 both tables and LAST are read
one cycle before the check, at the next index, and registered, so the compare
starts at flip-flops. The words checked in cycle n then hold the writes up to
n - 2, and an entry served by a write in n - 1 is skipped as well, which the
window reference states. The check, push and URGENT cycles do not move.

9d446d8 met seeds 1, 2 and 4 and missed seed 3 at 119.42 MHz, from the group of
the pick in P2 through the formed queue number and its compare with the staged
queue into `urgent_free`, the P2 path that ended seeds 1 and 3 of release 1.1.
Release 1.2 had added the compare of the staged queue with the held queue as
one more input of `urgent_free`. In efb2620 that compare gates the urgent pick
through the `staged_held` register, which holds the same compare of the cycle
before, so `urgent_free` has the inputs of release 1.1 again and no cycle
changes.

efb2620 meets 120 MHz on all four seeds. The release 1.1 miss of seed 2, the
release decision behind the verdict block RAM into the end-of-run bit, was
caused by the placement of that block RAM 41 columns from the decision. No
change was made to that path, and no seed of efb2620 ends there. The worst
paths of efb2620 are the loop from P2 to BUSY (seed 1), the arming compare of
the tagger (seed 2), the urgent FIFO block RAM into the registered lowest queue
(seed 3) and the pick FIFO head into the group choice of P0 (seed 4).

## Report lines

Seed 2 of 7065f11:

```
clk-to-q  0.40  0.40 Source windows.urgent_source_..._TRELLIS_FF_Q.Q
logic     0.18  4.18 Source windows.urgent_source_LUT4_Z_4.F
routing   1.49  5.66 Net windows.urgent_source[0] (93,42) -> (102,41)
setup     0.00  8.53 Source windows.urgent_onehot_TRELLIS_FF_Q_66.M
1.65 ns logic, 6.87 ns routing
```

Seed 4 of 53ac3f2:

```
clk-to-q  0.40  0.40 Source windows.sweep_index_TRELLIS_FF_Q_2.Q
logic     0.18  1.51 Source windows.hole_bank[3].run_table.cells.0.3$DPRAM_COMB0.F
logic     0.35  3.68 Source windows.hole_old_next_..._CCU2C_S0$CCU2_COMB0.FCO
routing   1.13  8.29 Net windows.hole_old_next_LUT4_Z_2_D[3] (80,37) -> (89,39)
setup     0.00  8.59 Source windows.hole_old_TRELLIS_FF_Q_5.DI
2.34 ns logic, 6.25 ns routing
```

Seed 3 of 9d446d8:

```
clk-to-q  0.40  0.40 Source windows.p2_group_TRELLIS_FF_Q_9.Q
routing   2.05  2.44 Net windows.p2_group[9] (121,49) -> (105,60)
routing   0.92  6.92 Net windows.p2_queue[3] (106,51) -> (102,49)
setup     0.00  8.37 Source windows.p2_urgent_..._TRELLIS_FF_DI.DI
1.65 ns logic, 6.72 ns routing
```

Seed 2 of efb2620, the worst path of the kept version:

```
clk-to-q  0.40  0.40 Source tagger.queue_..._TRELLIS_FF_Q.Q
logic     0.18  1.94 Source tagger.head_table.cells.0.1$DPRAM_COMB1.F
logic     0.18  4.88 Source tagger.head_LUT4_Z_9.F
setup     0.00  8.12 Source tagger.arm_valid_TRELLIS_FF_Q.DI
1.84 ns logic, 6.29 ns routing
```

## Figures

`flow/ooc_reorder.sh build/ooc-COMMIT-SEED 120 SEED`, the four seeds side by
side, yosys 0.69 and nextpnr-ecp5 0.11.1. Fmax in MHz of `core_clk`.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | Logic cells |
|---|---|---|---|---|---|---|
| c0d2f15 (release 1.1) | 120.32 | 112.01 | 121.34 | 125.68 | 8,592 | 12,188 |
| 7065f11 | 121.52 | 117.25 | 121.08 | 120.98 | 10,095 | 14,009 |
| 53ac3f2 | 122.00 | 122.59 | 118.16 | 116.46 | 9,936 | 13,884 |
| 9d446d8 | 128.44 | 127.05 | 119.42 | 121.45 | 9,900 | 13,848 |
| efb2620 | 125.71 | 123.12 | 126.28 | 127.55 | 9,902 | 13,850 |

Resources of efb2620 against c0d2f15, synthesized alone with `synth_ecp5
-nowidelut`:

| Cell | c0d2f15 | efb2620 | Change |
|---|---|---|---|
| LUT4 | 8,592 | 9,902 | +1,310 |
| CCU2C | 517 | 592 | +75 |
| TRELLIS_DPR16X4 | 384 | 405 | +21 |
| TRELLIS_FF | 3,475 | 4,264 | +789 |
| DP16KD | 40 | 40 | 0 |

Most of the growth is per queue: the one-hot held queue and its decode, the
LAST register with the decode of the arming write, and the eligible mask less
the held queue. The DPR16X4 count adds HOLE_ARM (32) and TAIL_D (32), takes 32
from TAIL_P, which keeps seven bits, and 11 from the pick FIFO, now built from
registers.

Derived wait bound, from the window reference of each release:

| Figure | Release 1.1 (c0d2f15) | Release 1.2 (efb2620) |
|---|---|---|
| Charge of a map write of another queue | 18 cycles, measured over chosen cases | 6 cycles, derived |
| Charge of a map write of the studied queue | 18 cycles, measured | 33 cycles, derived, at most one by the host rule |
| Sweep step | 65 cycles | 32 cycles |
| Worst wait, map writes at the fastest host rate, no urgent work ahead | 2,655 cycles (29.50 us) | 2,155 cycles (23.94 us) |
| Urgent backlog within 2,655 cycles, map writes at the fastest host rate | none | 87 runs |
| Urgent backlog within 2,655 cycles, no map writes | 107 runs | 131 runs |
| Woken queues that leave every head armed before its expiry | 155 | any, armed by the fourth cycle |
| Hole timeout clamp, reset value | 85 to 126 ticks, 112 | 85 to 126 ticks, 112 |

## Other runs at efb2620

`make lint` passes. `make -f tb/unit/unit.mk BUILD=$PWD/build/unit reorder`
passes 19 of 20 cases on seeds 1 to 5. `map_write_charge` fails on every seed
(`no write delayed a release`), because its writes hold queues other than the
studied one. `make sim JOBS=5` passes 52 of 52 runs in 11 min 24 s (`remap`
366, `remap_wrap` 383 and `hole_expiry` 282 checks), with no assertion of the
windows. The full-length runs `host_writes` (33,662 checks, longest window wait
0.544 us) and `full_window` (13,359 checks, 120 drains of 48 entries in
1.044 us each as in release 1.1, longest wait 12.733 us) pass, run alone with
the simulator of `make sim`; the other nine full-length runs were not run. The
new simulation assertions were each seen to fail on a copy of the unit at
efb2620 with a planted fault, in `reorder_tb`:

| Planted fault | Result |
|---|---|
| the tagger never arms | stops at 238.7 us, head 0 of queue 242 not armed with its stamp |
| a read of the held queue is not made as under hold | stops at 6.8 ms, held queue 5 released |
| the held queue is left in the eligible mask | stops at 279.0 us, held queue 159 picked |

The assertion that no queue is parked over a parked queue that is still held
was not seen to fail: a park register that never releases its queue stops
`random_crowded` from draining, but no case stages a second held queue in that
time. Without the `staged_held` gate of the urgent pick every case still
passes, because no existing case writes the map entry of a staged urgent queue.

## The served-entry skip, 4150812

The release model's run release-sweeper-served, and the `reorder_tb` check that
every urgent push finds its head reserved and expired, showed that at efb2620
the sweeper reports the word of a head that a run still in progress has
released (5 to 8 of 31 cases a seed, 104 to 128 such pushes a run). The bound
counts those runs in *B*, but it states that every run in *B* starts at an
expired head. 23a90c1 adds SERVED, a register per queue set by the release
record and cleared at the end of the run, and cancels a report whose queue has
a release decided in the cycle of the check. The testbench then passes 31 of
31 cases on seeds 1 to 5, and the RTL of efb2620 fails 5 cases on seed 1 with
the same testbench. No derived figure changes.

Out of context 23a90c1 missed seed 2 at 119.01 MHz, from the group of the pick
in P2 through the formed queue number into `urgent_free`. In 4150812 the
staged queue is compared with the pick in P2 by group and member. That run
missed seed 4 at 119.46 MHz through the new release compare into the urgent
FIFO push, and 4150812 registers that compare from the queue in B a cycle
ahead. The run of 4150812 meets seeds 1 to 3 and misses seed 4 on a path from the map
write FIFO count through the sequencer's start of a write into the load enable
of the wide held-queue registers, mostly routing:

```
clk-to-q  0.40  0.40 Source map_write_valid_CCU2C_B0_S1_CCU2C_S0_B0_TRELLIS_FF_Q.Q
routing   2.99  5.86 Net windows.old_fence_checked_..._LUT4_C_D[1] (68,38) ->
routing   2.40  8.44 Net windows.old_fence_checked_..._LUT4_C_Z (117,51) ->
setup     0.00  8.44 Source windows.group_choice_..._TRELLIS_FF_Q_1.CE
1.12 ns logic, 7.32 ns routing
```

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | Flip-flops |
|---|---|---|---|---|---|---|
| efb2620 | 125.71 | 123.12 | 126.28 | 127.55 | 9,902 | 4,264 |
| 23a90c1 (SERVED) | 125.17 | 119.01 | 121.88 | 120.32 | | |
| P2 compare by group and member | 125.83 | 128.78 | 124.81 | 119.46 | | |
| 4150812 (release compare registered) | 125.91 | 130.01 | 120.38 | 118.55 | 10,396 | 4,528 |

The 256 flip-flops of the held queue's one-hot took their enable from the
sequencer's start of a write, a decision that lies beside the map FIFO, and
its route to the enable of the far flip-flops made the miss. In b7bf697 the
one-hot is the decode of the map FIFO head, loaded in every cycle with no
enable, and the eligible mask takes it with `map_busy`. The FIFO head does not
change from the start of a write to its step 7, so the mask is that of
4150812, and a simulation assertion checks the decode against the held queue
whenever `map_busy` is set. On a copy that decodes the next queue the
assertion fires at 139.9 us of `reorder_tb`. b7bf697 meets 120 MHz on all four
seeds, and `reorder_tb` passes 31 of 31 on seeds 1 to 5.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | Flip-flops |
|---|---|---|---|---|---|---|
| b7bf697 (held one-hot without enable) | 124.04 | 121.09 | 124.04 | 120.61 | 10,101 | 4,528 |

Worst paths of b7bf697: the urgent FIFO block RAM into the staged queue's
source (seed 1, 5.31 ns logic with the block RAM's 4.26 ns, 2.76 ns routing),
the tagger's arming compare behind HEAD_T (seed 2, 1.84 and 6.42 ns) and
`map_busy` through the eligible mask into the group choice of P0 (seeds 3 and
4, 2.39 and 5.67 ns, 2.18 and 6.11 ns).

Longest wait of the bound cases against the derived bound of the same frame,
in cycles, on seeds 1 to 5 at efb2620 (testbench c281edd), and the result of
the same cases on the release 1.1 RTL (testbench 4c53a27, seed 1):

| Case | Release 1.1 RTL, worst margin | efb2620, longest wait / bound | Least margin |
|---|---|---|---|
| `arming_release_offsets` (B1) | -260 | 1,451-1,459 / 1,478-1,488 | 6 |
| `arming_pick_fifo` (B1) | -1,240 | 1,516-1,523 / 1,530-1,543 | 5 |
| `burst_all_queues` (B1) | -1,002 | 1,538-1,547 / 1,565-1,573 | 7 |
| `staged_urgent_writes` (B2) | -437 | 2,310-2,326 / 2,419-2,456 | 25 |
| `unchanged_writes` (B3) | -387 | 1,454-1,458 / 1,482-1,500 | 8 |
| `map_write_charge` | 20,563 delays over the charges | 2,091-2,093 / 2,132-2,150 | 18 |
| `bound_urgent_order` | -5 | 2,075 / 2,126 | 14 |
| `bound_busy_threads` | passed | 2,069-2,075 / 2,098-2,104 | 23 |

These waits were measured before SERVED and were not measured again at
4150812, where the same cases pass on seeds 1 to 5.

## Not run

The whole design was not placed and routed with the release 1.2 scheduler.
The Murphi release model's runs are recorded in their own run record of 22
December 2026.
