# Full-size place and route of the parser timing fixes, commits b84fe1a to aa7daeb

Each round ran `make synth` and then `make pnr SEED=n` for seeds 1 to 4 side by
side from the branch, nextpnr-ecp5 0.11.1 `--85k --package CABGA381 --speed 8
--placer static` with `flow/regions.py`, no allow-fail or allow-unconstrained
option, then `scripts/pnr_report.py`, ecppack and the read-back of the receive
input delays. No seed or option other than those four seeds was run. The
machine was shared with other work, four of its 15 cores for these runs.

## Cause

The run of b84fe1a (the RTL and flow of release 1.1, 64254fe) gives the
figures of the release record to the last digit on all four seeds. In every
seed the worst `core_clk` path lies inside one parser, with seven or eight
LUTs and 7.9 to 9.2 ns of routing, and its cells lie far apart:

```
seed 2: action_expired ... (62,71) -> start_records.pop (61,44) -> store.chain (43,27)
        -> (59,36) -> store.plan_next (67,40) -> store.reassembly_events (60,60)   9.18 ns routing
seed 3: fire (40,83) -> cookie reset logic (47,72) -> (47,28) -> cookie flop (49,75)    2.18 + 2.54 ns
seed 1: finish count flop (56,24) -> rx_ready logic (33,15) -> (25,15) -> decide (51,15) -> fill
```

The cause is the spread of each parser over the die. Taking the central 90 %
of the cells of each part, parser 0 of seed 2 has its receive side in rows Y2 to
Y75 and its reassembly table in rows Y8 to Y88, and the four parsers lie across
each other, so a parser is no longer beside its MAC (placement picture of the
release). Three families of path carry the long hops:

* the store side's start of a record, where the table's expiry requests (flops
  of the reassembly table, placed with the receive side) feed `start_pop`,
  which selects the chain state, the plan and `fetch_word` (seeds 2 and 4),
* the header step `fire`, which clears and shifts the 64 cookie flops that the
  start record reads and which are placed with the store side (seed 3),
* the record FIFO counts, which give both the store side's `end_new` and the
  receive side's `rx_ready` (seed 1).

## Fixes

| Commit | Change |
|---|---|
| 4c7d8c6 | Record FIFO valid and room flags as flops of their own, loaded from the next count |
| f44aeb2 | Regions holding the whole of each parser in a band of the left half (not run to the end, see below) |
| 6f13176 | Regions holding only each parser's receive ring and its port's receive FIFO RAM, in bands X2 to X40 in the order of the access pins |
| cbd0251 | Cookie cleared and shifted a cycle after its step, from registered copies of the step and the bytes |
| f1ee399 | Store side reads the table's expiry requests from a copy in its own flops |
| aa7daeb | RAM regions of 6f13176 left out again |

With the 8,000 cells of every parser held in its band (f44aeb2), the strict
legaliser of the static placer had not finished after 36 minutes on any seed,
and the runs were stopped. Holding only the two RAMs of each port (6f13176)
placed normally and drew each parser together: in seed 2 of f1ee399 parser 0
takes rows Y23 to Y43 for its receive side and Y21 to Y51 for its store side.

## Results

| Seed | | b84fe1a | 6f13176 | f1ee399 | aa7daeb |
|---|---|---|---|---|---|
| 1 | `core_clk` MHz | 102.4 | 93.0 | 91.0 | 98.6 |
| 2 | `core_clk` MHz | 90.8 | 90.4 | **90.0** | 96.1 |
| 3 | `core_clk` MHz | 93.3 | 98.3 | 98.4 | 99.8 |
| 4 | `core_clk` MHz | 94.3 | 102.4 | 97.0 | 97.3 |
| 1 to 4 | `tx_clk` MHz, lowest | 171.8 | 156.2 | 169.7 | 153.0 |
| 1 to 4 | worst hold slack ns (allowed skew 0.30) | 0.407 | 0.327 | 0.327 | 0.327 |
| 1 to 4 | crossings within bound | 37 of 37 | 37 of 37 | 37 of 37 | 37 of 37 |
| 1, 2, 3, 4 | router time s | 337, 323, 1,481, 504 | 340, 1,515, 572, 307 | 754, 291, 275, 788 | 2,257, 657, 335, 356 |
| 1 to 4 | check | passed | passed | seed 2 failed | passed |

```
b84fe1a seed 2: Info: Max frequency for clock '$glbnet$core_clk': 90.77 MHz (PASS at 90.00 MHz)
f1ee399 seed 2: FAIL: clock $glbnet$core_clk at 89.99 MHz against 90.00 MHz
f1ee399 seed 2: core.lookup.result_valid -> ... -> core.lookup.engine_load -> group_index, 11.11 ns
f1ee399 seed 1: parse.front_byte[1] (37,90) -> l2tpv3_short logic, 3.70 ns in one hop -> parse_state, 10.99 ns
```

At aa7daeb, with the three RTL fixes and without the RAM regions, every seed
meets every clock, hold and crossing bound, and all four seeds reach 94.5 MHz, 5 %
over 90 (98.6, 96.1, 99.8 and 97.3 MHz). Seed 1 took 2,257 s to route, with
about 50,000 arcs left for most of that time, as seed 3 of the release did. The
worst paths no longer lie inside one parser: on seed 1 a worker 3 framer path
(10.14 ns), on seed 2 the packet
buffer's write arbiter through `write_ready` into parser 3's store side (10.40
ns), on seed 3 a lookup path (10.02 ns) and on seed 4 a path into parser 3's
reassembly events (10.28 ns). The parsers are still spread (seed 2: parser 2
over rows Y16 to Y75), but no path that crosses that spread starts at a flop of
the far side any more.

```
aa7daeb seed 1: Info: Max frequency for clock '$glbnet$core_clk': 98.65 MHz (PASS at 90.00 MHz)
aa7daeb seed 2: Info: Max frequency for clock '$glbnet$core_clk': 96.14 MHz (PASS at 90.00 MHz)
aa7daeb seeds 1 to 4: pnr check: passed, 0 failures
aa7daeb seeds 1 to 4: rx delay check: passed, 40 of 40 receive inputs at 39 taps
```

## Out of context

The parser alone, with the command of the earlier parser records, at 120 MHz:

| Seed | 0686260 (release record) | 4c7d8c6 | cbd0251 | f1ee399 |
|---|---|---|---|---|
| 1 | 131.11 | 113.22 | 118.62 | 123.14 |
| 2 | 119.66 | 124.30 | 117.41 | 115.67 |
| 3 | 124.47 | 128.80 | 123.00 | 124.12 |
| 4 | 120.25 | 119.85 | 120.89 | 119.96 |

At f1ee399 seeds 2 and 4 miss 120 MHz on the store side's word emission: a
handshake flop (`tag_request_ready`, `grant_valid` captured) through `emit`
into the enable of a word slot, eight LUTs with 6.2 to 6.7 ns of routing. The
enable of every slot depends on `emit`, which joins about 25 flops and
`alloc_valid`, so the path is deep wherever the slots are placed. The spread
between the seeds of one netlist is 9 MHz, larger than any of the three
changes.

## Not run or unchecked

The top-level regression ran at f44aeb2, whose RTL is that of 6f13176 (52 of
52 passed), and again at aa7daeb, whose RTL is that of f1ee399: 52 of 52 runs
passed and the counter coverage check passed. That second regression ran as
the `sim-runs` target of `tb/top.mk`, first one run at a time and then four,
beside the place and route, and its summary was taken with the loop of `make
sim`. `parser_tb` ran after every parser change (11,406 passed,
0 failed each time) and `mac_tb` after the MAC change. The release runs (`make release`: `make sim-long`, `make coverage`, `make
sim-netlist`, `make reset-faults` and the sweeps) were not run. The parser of 0686260 was not placed again out
of context on this machine, so its figures are those of its record.
