# Out-of-context timing of the reorder unit with pending map values, 23 December 2026

The reorder unit was synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed out of context on the LFE5U-85F-8 in CABGA381 with the static placer
at 120 MHz, one seed per core, four side by side at most. Tools: yosys 0.69,
nextpnr-ecp5 0.11.1.

```
flow/ooc_reorder.sh OUT 120 SEED
```

The figure is the post-route `Max frequency for clock 'core_clk'` line, the last
of each log. Release 1.2 (6f10284) reached 129.40, 131.49, 126.17 and 128.63 MHz.

| Seed | first form | take direct | c4d40a4 | ca43d52 | 321c53b | 0100178 |
|---|---|---|---|---|---|---|
| 1 | **81.76** | **99.97** | **101.68** | 122.67 | 127.06 | 122.87 |
| 2 | **90.79** | **102.40** | **114.63** | 123.18 | **113.83** | 127.42 |
| 3 | | | **115.53** | 125.93 | 126.90 | 124.15 |
| 4 | | | | **112.74** | 126.58 | 122.80 |

The first two forms were not committed. Seed 1 also missed at 114.84 MHz on a
form between ca43d52 and 321c53b without the stage register (below).

## Cause and fix of each miss

The first form looked up PENDING and RECENT of the written queue in the cycle
of the push: a 256-way select, which without wide multiplexers is eight LUT
levels, ran from `arrive_queue` into the push and the due FIFO's counter.
Reading the flags as the write is registered moved the select out of the push,
and the worst path became the take from the sequencer into the 512 flags and
the carry chain of the pending count (seed 1, 3.48 ns and 1.77 ns routes). At
c4d40a4 the flags, the count and the applied FIFO follow a take one cycle
later, and the one-stage lookups then still held the select of PENDING for the
head of the applied FIFO (`applied_queue` to `applied_pending`, seeds 1 to 3), so ca43d52
reads every flag in two stages, one flag of each group of 16 and then the
group, with the changes of those cycles applied.

At ca43d52 seed 4 missed on the sequencer state through `map_take` and
`map_busy_next` into the group masks of the held queue, 7.22 ns of routing,
because the mask flops sat near the decode of the map head. `ready` became a
flop and the head register carries its group one-hot. Seed 1 of that form then
missed at 114.84 MHz from the due FIFO's block RAM output (4.26 ns clock to
output) through the group decode, and 321c53b adds a stage register behind the
block RAM. Seed 2 of 321c53b missed on the FIFO's count adder through the bypass
decision into `ready` (6.81 ns of routing). At 0100178 the end of the hold is
counted from the take and the FIFO's occupancy is a flop.

| Seed at 0100178 | Worst path | Logic, routing ns |
|---|---|---|
| 1 | `a_queue` to the group choice | 1.65, 6.48 |
| 2 | `group_any_held` to `p2_urgent` | 1.29, 6.55 |
| 3 | `p4_valid` to the urgent stage enable | 1.65, 6.40 |
| 4 | urgent FIFO block RAM to `urgent_source` | 5.38, 2.76 |

No worst path of 0100178 runs through the map write path. The scheduler paths
are those of release 1.2 with more routing, and the margin over 120 MHz fell
from 6.17 to 2.80 MHz at the worst seed.

| Resource | 6f10284 | 0100178 |
|---|---|---|
| LUT4 | 10,122 | 12,177 |
| CCU2C | 592 | 641 |
| TRELLIS_DPR16X4 | 405 | 438 |
| TRELLIS_FF | 4,544 | 5,400 |
| DP16KD | 40 | 41 |

`reorder_map_writes` alone takes 2,126 LUT4 with the group and member one-hots
of 321c53b and took 2,538 with shifted one-hots. Most of it is the next-state
logic of the 512 flags (two LUT4 each) and the three two-stage selects.

`reorder_tb` passes 31 of 31 and `reorder_map_writes_tb` 6 of 6 at 0100178,
each on seed 1 only.
