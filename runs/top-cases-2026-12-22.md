# Top-level runs for L2TPv3, reassembly, counters and the release 1.2 wait bound, 22 December 2026

Ten runs join the regression, one joins the release list, and `remap_wrap` now
keeps the host rule for the queue map. The regression at 1880073, which holds
the scheduler of the release 1.2 window reference and the access MAC that
counts the frames its FIFO loses, passed 62 of 62 runs in 13 min 34 s at four
jobs (`make -f tb/top.mk BUILD=build/sim JOBS=4 sim`, 52 min of processor
time), and counter coverage passed with 112 counters compared above zero and 13
listed.

| Run | Checks | Time | What it shows |
|---|---|---|---|
| `l2tpv3_refusal` | 168 | 5 s | three L2TPv3 frames refused at 64 entries, `REFUSED` of port 0 one |
| `l2tpv3_hole` | 284 | 7 s | 16 L2TPv3 frames of 1,600 bytes, half with 32 bytes of options, expire in mid-write |
| `l2tpv3_exhaust` | 284 | 20 s | L2TPv3 frames cut for want of a cell, 4 on every port |
| `l2tpv3_decision` | 364 | 7 s | settings written 333 ns after a frame's start, its decision 680 to 790 ns after it |
| `overflow_ports` | 179 | 8 s | `RX_OVERFLOWS` one on every port |
| `late_verdicts` | 262 | 5 s | `LATE_VERDICTS` 12, the earliest 44.4 ns after its release |
| `overflow_stop` | 172 | 12 s | balance through a clock loss with frames in the parser and the FIFO |
| `map_hold` | 1,593 | 20 s | 30 holes at 126 ticks under map writes every 10.1 us, longest wait 23.000 us |
| `reassembly_sizes` | 201 | 9 s | 41 datagrams in two to five fragments, one order drop on port 0 |
| `reassembly_exhaust` | 334 | 25 s | 16 frames and 24 datagrams lost as no-cell drops, second phase exact |

The new runs take 118 s of processor time. `remap_wrap` took 12 s and
`l2tpv3_resets` 14 s in the same regression.

`make coverage COVERAGE_JOBS=3` over the 62 runs, on the design of 1880073
with the bench of dd592ae, measured 98.20 % of the source lines of `rtl/`
(3,934 of 4,006, 72 uncovered of which 7 listed as unreachable) in 18 min 29 s.
The window unit's new scheduler lines bring `reorder_fifo.sv` to 85.71 % and
`reorder_windows.sv` to 98.06 %, and every unit stays at 96.56 % or more.

## Seen to fail

| Input | Run | Failure |
|---|---|---|
| writes issued at the start of the frame before (`+host_fault`) | `l2tpv3_decision` | 4 placements and 62 output checks |
| remaps back to back (`+map_burst`) | `remap_wrap` | 15 map writes reported by the host model |
| wait limit of 20 us | `map_hold` | 30 entries overdue, 32 checks |
| lost frames taken for the other kind (`+host_fault`) | `reassembly_exhaust` | `LOOKUPS`, `REASSEMBLED`, `DROPPED_RELEASES` and `REASSEMBLY_DROPS` |
| access MAC of 4f65a2b, before the FIFO count | `overflow_stop` | frame balance of port 0, 9 frames taken and 8 counted |

`clock_stop`, `receive_reset`, `reassembly_clock_stop` and `l2tpv3_resets`
pass on the access MAC of 4f65a2b as well, because none of them stops a clock
while a frame waits in the receive FIFO. Only `overflow_stop` holds one there.

## At b42e347

After the later parser and scheduler commits of both branches were merged, the
regression at b42e347 passed 62 of 62 runs in 13 min 3 s at four jobs, with the
same counter coverage, `sim-icarus` passed 24 of 24 checks, `l2tpv3_resets_scrub`
420 of 420, and `host_writes` and `full_window` passed with the figures below.
The line coverage above was not measured again at b42e347.

## Not run or not checked

On the same design the release run `l2tpv3_resets_scrub` passed 420 checks in
67 s, and the full-length runs `host_writes` (33,666 checks, longest wait 0.544
us) and `full_window` (13,363 checks, 120 drains of 48 entries in 1.044 us,
longest wait 12.733 us) passed, run with `make -f tb/top.mk sim-long
LONG_RUNS=...`. `make sim-release` was not run as a whole, nor the other nine
full-length runs.
Stale epoch and fence discards are still compared only as their sum, and
transmit underruns and `REASSEMBLY_EXPIRED_FRAGMENTS` not at all.
