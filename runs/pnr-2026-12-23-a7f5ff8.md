# Full-size place and route of the SRAM, parser and clock-monitor mends, 2026-12-23

`make pnr SEED=n` of the whole design on LFE5U-85F-8 CABGA381 with the pins of
release 1.0, the committed regions and settings of `flow/pnr.sh` and no
allow-fail or allow-unconstrained option. Two netlists were placed:

* bbb2e02: the SRAM kept deselected in a core reset, the L2TP flags beyond the
  IPv4 end a malformed drop, the clock-monitor heartbeat every 32 receive
  cycles and `SRAM_PHASE` 9;
* a7f5ff8: bbb2e02 with an odd PPP protocol byte beyond the IPv4 end counted
  as malformed (09f0015) and the fragment request's tag fields loaded without
  the session flag (a7f5ff8). This is the RTL that lands; later commits change
  only testbenches, models and documents.

| Netlist | Seed | Placer estimate | `core_clk` routed | `tx_clk` | Other clocks, hold, 37 crossings, receive delays, bitstream | Router |
|---|---|---|---|---|---|---|
| bbb2e02 | 1 | 75.73 MHz | 96.28 MHz | 158.25 MHz | met | 991 s |
| bbb2e02 | 2 | 67.41 MHz | 86.84 MHz, **missed** | 127.11 MHz | met | 972 s |
| bbb2e02 | 3, 4 | 70.72, 75.98 MHz | stopped in routing when a7f5ff8 was started | | | |
| a7f5ff8 | 1 | 73.62 MHz | 94.00 MHz | 149.52 MHz | met | 2,988 s |
| a7f5ff8 | 2 | 74.64 MHz | 103.07 MHz | 176.34 MHz | met | 3,200 s |
| a7f5ff8 | 3 | 77.41 MHz | 98.15 MHz | 169.92 MHz | met | 1,505 s |
| a7f5ff8 | 4 | 82.30 MHz | 102.05 MHz | 154.73 MHz | met | 922 s |

The four seeds ran side by side, beside simulations, so the router times are
not comparable with those of earlier records. Every seed of a7f5ff8 places
65,691 of 83,640 logic cells, 35,595 flip-flops, 150 block RAMs and 173 I/O;
synthesis gives 48,317 LUT4, 3,653 CCU2C, 1,232 TRELLIS_DPR16X4 and 35,733
flip-flops. The worst hold slack within a clock is 0.327 ns on every seed (a
block RAM input on `core_clk`) against the assumed skew of 0.30 ns, and 40 of
40 receive delays read back at 39 taps.

## bbb2e02, seed 2: the parser's fragment request again

Seed 2 missed on the path that known issue 1 named: a parser's header length
compare (`fragment_session`) as the synchronous reset of about 120 fragment
request flops, routed across the die and back.

```
clk-to-q 0.40  0.40 Source core.access[3].parse.position_TRELLIS_FF_Q_2.Q
routing  3.34  7.61 Net core.access[3].parse.fragment_session (34,81) -> (41,23)
routing  3.43 11.23 Net core.access[3].parse.fragment_session_LUT4_D_Z (41,23) -> (32,84)
setup    0.29 11.52 Source core.access[3].parse.fragment_request_TRELLIS_FF_Q_96.LSR
2.52 ns logic, 8.99 ns routing
```

Seed 1 of the same netlist met at 96.28 MHz with the same path as its worst
(10.39 ns, 7.92 ns of routing). a7f5ff8 loads the tag fields as parsed, because
the store side takes them only from the hand-off of session data and sets
those of an exception frame otherwise, so the reset is gone. The parser alone
at 120 MHz then reaches 143.68, 137.67, 140.13 and 145.45 MHz on seeds 1 to 4
(`flow/ooc_parser.sh` at a7f5ff8, 2,876 LUT4 and 2,482 flip-flops), against
126.37 to 132.01 MHz at 2629dac.

## a7f5ff8: worst paths

| Seed | Worst `core_clk` path | Logic | Routing |
|---|---|---|---|
| 1 | packet buffer block RAM output (`store`) into `read_data` | 4.98 ns | 5.66 ns |
| 2 | parser 1 store side `end_new` into the enable of `link_next` | 1.84 ns | 7.87 ns |
| 3 | packet buffer block RAM output into `read_data` | 4.98 ns | 5.20 ns |
| 4 | parser 1 store side `result_refused` into the tagger's `queue` | 1.84 ns | 7.96 ns |

No fragment request path is among them. The block RAM path carries the
4.26 ns clock-to-output of a DP16KD without its output register.

## Placement

`runs/pnr-a7f5ff8-seed1.png` shows seed 1 by unit (`scripts/placement_png.py`):
windows 22,298 cells (grey), reassembly unit 16,636 (brown), worker MACs and
framers 14,932 (red), register bus and statistics 7,411 (maroon), parsers 0 to
3 6,557, 6,494, 6,340 and 6,434 (orange, purple, cyan, magenta), lookup 4,926
(blue), access MACs 4,940 (red), top and I/O 3,540 (navy), packet buffer 2,228
(green).

Not run: the other units out of context at a7f5ff8, and the release checks
(`make release`).
