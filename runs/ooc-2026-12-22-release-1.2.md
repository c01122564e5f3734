# Out-of-context timing of the parser, the reorder unit and the lookup for release 1.2, 22 and 23 December 2026

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed out of context on the LFE5U-85F-8 in CABGA381 with the static placer at
120 MHz, 90 MHz `core_clk` with a third of margin. Tools: yosys 0.69,
nextpnr-ecp5 0.11.1.

```
flow/ooc_parser.sh OUT 120 SEED      # parser, parser_store, reassembly, two parser_fifo
flow/ooc_reorder.sh OUT 120 SEED     # reorder with tagger, windows and tables
```

The lookup was run with the commands of its earlier out-of-context record
(`read_slang` of `steer_pkg`, `hsiao_pkg`, `error_injector` and
`session_lookup`, `synth_ecp5 -nowidelut`, nextpnr as above).

The figure is the post-route `Max frequency for clock 'core_clk'` line, the
last of each log.

## Parser

| Seed | f1ee399 | ring only (not committed) | 8dc450b | 75e7d80 |
|---|---|---|---|---|
| 1 | 123.14 | **119.36** | 121.23 | 129.62 |
| 2 | **115.67** | 122.20 | 129.13 | 126.12 |
| 3 | 124.12 | 121.40 | 132.52 | 132.63 |
| 4 | **119.96** | 122.82 | 129.35 | 128.21 |

At f1ee399 seeds 2 and 4 missed on `emit` into the enables of the word slots:
the four 32-bit slots shifted by two on each emitted word, so the enable of each
slot flop depended on the emission decision (8 LUTs, 6.81 ns of routing on
seed 2). At 8dc450b the slots are a ring: a fetched word is written at a
registered tail, and the emission only moves the half of the ring that the
window reads, which puts one 2-to-1 selection into the data path. With the ring
alone seed 1 missed on `start_pop` into `fetch_word` (7 LUTs after the start
record FIFO, 6.54 ns of routing); the fetch registers now take the head record
in every IDLE cycle, since nothing reads them before the state leaves IDLE.

75e7d80 adds the parser's own copies of the UDP port and the session prefix
(below, and the release 1.2 run record).

Logic includes the clock-to-output and setup times, as in nextpnr's summary line.

| Seed | Worst path at 8dc450b | Logic, routing ns | Worst path at 75e7d80 | Logic, routing ns |
|---|---|---|---|---|
| 1 | `fragment` flag to `fill_next` | 2.90, 5.35 | store `staging_pop` to `end_new` | 1.66, 6.06 |
| 2 | `fragment` flag to `fragment` flag | 1.84, 5.91 | store `plan_next` to the staging write | 2.77, 5.16 |
| 3 | `fragment` flag to `fill_next` | 2.90, 4.65 | header step to `l2tp_offset` | 2.39, 5.15 |
| 4 | store `state` to the cell allocation | 2.27, 5.46 | store `plan_next` to the cell allocation | 2.72, 5.08 |

| Resource | f1ee399 | 8dc450b | 75e7d80 |
|---|---|---|---|
| LUT4 | 3,870 | 3,908 | 3,890 |
| CCU2C | 367 | 367 | 371 |
| TRELLIS_DPR16X4 | 126 | 126 | 126 |
| TRELLIS_FF | 2,564 | 2,567 | 2,600 |
| DP16KD | 1 | 1 | 1 |

`parser_tb` passes 11,406 checks and fails none at 8dc450b and at 75e7d80. A
copy that never resets the ring's half at a frame start fails 5,001 of them; a
copy that only leaves out the reset after the last word passes, because the
next frame start resets the half too. At 75e7d80 the assertion that every
compare sees the settings of the frame's start cycle fires on a copy loaded
only in the cycle after a frame start. A copy that takes the frame's values one
cycle early, in the start cycle itself, passes `parser_tb`, because no case
writes a setting in the cycle before a frame start.

## Reorder unit

| Seed | b7bf697 | 3397f39 | 6f10284 |
|---|---|---|---|
| 1 | 124.04 | **115.94** | 129.40 |
| 2 | 121.09 | **117.48** | 131.49 |
| 3 | 124.04 | **115.07** | 126.17 |
| 4 | 120.61 | **114.97** | 128.63 |

In the whole design at 1cfc50b (the reorder unit of b7bf697) seed 3 reached
91.88 MHz on `map_busy` into the group arbiter of P0, with 3.89 ns of routing
from the flop: `map_busy` masked all 256 bits of the held one-hot. 3397f39
loaded the 256 flops already masked by the next value of `map_busy`, which put
that net at 256 loads behind the map FIFO count, and every seed got worse.
6f10284 keeps the unmasked one-hot of the FIFO head and adds one mask flop per
group of 16 queues, the group decode masked by the next value of `map_busy`, so
each mask flop reaches 16 queues and the next value 16 flops.

| Seed at 6f10284 | Worst path | Logic, routing ns |
|---|---|---|
| 1 | tagger `queue` to `arm_valid` | 1.66, 6.07 |
| 2 | `pick_head` to `b_forced_drop` | 1.84, 5.77 |
| 3 | urgent FIFO block RAM to `urgent_source` | 5.31, 2.62 |
| 4 | tagger `queue` to `arm_valid` | 1.84, 5.94 |

| Resource | b7bf697 | 6f10284 |
|---|---|---|
| LUT4 | 10,101 | 10,122 |
| CCU2C | 592 | 592 |
| TRELLIS_DPR16X4 | 405 | 405 |
| TRELLIS_FF | 4,528 | 4,544 |
| DP16KD | 40 | 40 |

`reorder_tb` passes 31 of 31 at 6f10284 on seeds 1 to 5 (`+verilator+seed+N`). A simulation
assertion compares the masked one-hot with the held queue in every cycle; a
copy whose group mask uses `map_busy` instead of its next value fails it at
139,947 ns.

## Lookup

| Seed | 1cfc50b | 6bf95d3 |
|---|---|---|
| 1 | **119.66** | 135.89 |
| 2 | 122.91 | 121.55 |
| 3 | 127.71 | 136.93 |
| 4 | 127.96 | 141.74 |

| Seed | Worst path at 1cfc50b | Logic, routing ns | Worst path at 6bf95d3 | Logic, routing ns |
|---|---|---|---|---|
| 1 | syndrome to `corrected_bad` | 1.66, 5.66 | `group_mask` to the slot metadata RAM | 1.48, 5.41 |
| 2 | `result_word` to `group_mask` | 2.12, 5.27 | `group_mask` to the write data | 1.48, 5.65 |
| 3 | `group_inject` logic to `group_code` | 2.12, 5.71 | syndrome to `corrected_error` | 1.66, 5.10 |
| 4 | `result_meta` to `group_mask` | 1.84, 5.98 | request handshake | 1.66, 5.16 |

The lookup of 1cfc50b, which release 1.1 and 6f10284 also carry, missed 120 MHz
on seed 1; three of its four worst paths end in the group registers whose
enable came from the 4-bit write mask. At 6bf95d3 the engine load is decided
from the result flags and the unit meets 120 MHz on all four seeds, with 2,830
LUT4 against 2,827 and 2,035 flip-flops as before. In the whole design the
same enable set seeds 2 and 4 of 75e7d80 at 92.48 and 87.34 MHz (release 1.2
run record).

## Not run

The other units were not placed again out of context; their RTL did not change.
