# Release 1.2 runs at commit 6bf95d3, 23 December 2026

Release 1.2 adds to release 1.1 (64254fe) the wait bound by construction in the
release scheduler, the timing fixes of the parser, the release scheduler and
the lookup, the count of frames lost to a receive reset, and new top-level runs.
Every run below was made from a clean clone of commit 6bf95d3 with an empty
build folder on a 15-core machine. The test command ran in a second clone with
an empty HOME, started 17 minutes after `make release` and beside it:

```
make release
env -i PATH=$PATH HOME=<empty folder> TERM=dumb bash .ci/run
make pins-check
```

`make release` (`scripts/release.sh`) ran `make model` beside synthesis and the
regression's simulator build, then place and route of seeds 1 to 4 and, at a
lower priority beside them, `make sim-long`, `make sim-release`,
`make coverage`, `make sim-netlist`, `make sim-netlist-fault`,
`make reset-faults` and both reset sweeps. It ended with
`release: 0 failed, 2612 s`.

## Results

| Run | Result | Log written after |
|---|---|---|
| `make model` | 29 of 29 configurations as expected (14 pass, 15 find their counterexample), longest `messages-reassembly-drain` 101 s | 678 s |
| `make synth` | 41,232 LUT4, 3,592 CCU2C, 1,073 TRELLIS_DPR16X4, 29,561 flip-flops, 133 DP16KD and 4 PDPW16KD | 234 s |
| `make pnr`, seeds 1 to 4 | every clock, hold and crossing bound met on all four seeds, `core_clk` 94.57, 95.58, 98.01 and 94.98 MHz, bitstreams packed, 40 of 40 receive inputs read back at 39 taps on each | 2,007, 2,037, 1,791 and 1,908 s |
| `make sim-long` | 11 of 11 full-length runs pass | 2,353 s |
| `make sim-release` | 63 of 63 runs pass, `l2tpv3_resets_scrub` included (420 passed, 0 failed) | 1,942 s |
| `make coverage` | 98.22 % of the 4,044 source lines of `rtl/` over 62 runs, every unit 96.56 % or more | 2,612 s |
| `make sim-netlist` | 456 passed, 0 failed | 2,108 s |
| `make sim-netlist-fault` | planted fault caught by the netlist run (200 passed, 512 failed) | 2,374 s |
| `make reset-faults` | 35 of 35 runs as expected, 64 checks bound | 2,013 s |
| `make -f tb/top.mk sim-sweep` | board reset 81 of 81 with one lookup met in every cycle 0 to 16, PLL A lock loss 81 of 81 with 17 of 17 cycles covered by 20 lookups | 2,110 s |
| Test command (`.ci/run`) | 10 of 10 checks pass, 62 regression runs, 4 of 4 planted faults caught | 670 s |
| `make pins-check` | `173 pins as frozen at release 1.0` | |

The times are those of each log file's last write after the start of
`make release`, not measured by the script. Per check of the test command, in
seconds of wall time: unit tests 667, regression 521 after a 78 s build,
planted faults 521, synthesis 431, Icarus 52 and 52, packing 21, lint 4, pin
check 1. `constraints/card.lpf` is identical to that of e468c99
(`git diff e468c99 6bf95d3 -- constraints/card.lpf` is empty), so every pin
location, I/O standard and bank voltage is that of release 1.0.

## Place and route

nextpnr-ecp5 `--85k --package CABGA381 --speed 8 --placer static`, pre-place
script `flow/regions.py` (the QSPI front end and the four transmit FIFO block
RAMs), no allow-fail or allow-unconstrained option; routed-run check
`scripts/pnr_report.py`, ecppack, read-back of the receive input delays. Seed
1 is the committed seed.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 94.6 | 95.6 | 98.0 | 95.0 |
| `tx_clk` | 125 | 162.8 | 172.7 | 166.3 | 158.8 |
| `access_rxc[0..3]`, lowest | 125 | 166.1 | 161.9 | 141.4 | 141.8 |
| `worker_rxc[0..3]`, lowest | 125 | 183.7 | 150.1 | 175.5 | 179.8 |
| `qspi_sck` | 50 | 160.6 | 144.8 | 165.2 | 148.7 |
| `osc_clk` | 25 | 263.0 | 243.2 | 187.1 | 254.3 |
| Worst hold slack within one clock, ns (assumed skew 0.30) | | 0.407 | 0.407 | 0.327 | 0.407 |
| Crossings within bound | | 37 of 37 | 37 of 37 | 37 of 37 | 37 of 37 |
| Placement time, s | | 373 | 418 | 332 | 382 |
| Router time, s | | 715 | 686 | 532 | 597 |
| Check | | passed | passed | passed | passed |

```
Info: Max frequency for clock                    '$glbnet$core_clk': 94.57 MHz (PASS at 90.00 MHz)   (seed 1)
Info: Max frequency for clock                    '$glbnet$core_clk': 95.58 MHz (PASS at 90.00 MHz)   (seed 2)
Info: Max frequency for clock                    '$glbnet$core_clk': 98.01 MHz (PASS at 90.00 MHz)   (seed 3)
Info: Max frequency for clock                    '$glbnet$core_clk': 94.98 MHz (PASS at 90.00 MHz)   (seed 4)
pnr check: passed, 0 failures            (each seed)
rx delay check: passed, 40 of 40 receive inputs at 39 taps   (each seed)
hold checked at 85479 of 86447 endpoints, not checked: crossing between clocks: 838, launched or captured at a pin: 130
crossings within bound: 37 of 37; interface paths listed: 2
```

Every seed reaches 94.5 MHz, 5 % over 90; seed 1 by 0.07 MHz. Utilization of
seed 1: 57,360 logic cells, 29,423 flip-flops, 1,073 distributed RAM cells, 137
of 208 block RAMs, 173 I/O, 14 global clocks, 2 PLLs. Against seed 1 of release
1.1 that is 2,476 logic cells and 1,565 flip-flops more.

Hold endpoints of seed 1 by kind (the other seeds have the same counts; seed 3's
worst block RAM input is 0.327 ns):

| Endpoints | Clock relation | Count | Checked | Worst slack ns | Figure |
|---|---|---|---|---|---|
| flip-flop inputs | one clock | 59,062 | 59,062 | 0.407 | timing database |
| flip-flop inputs | several launching clocks | 137 | 137 | 0.731 | every arrival taken as launched by the capturing clock |
| distributed RAM write ports | one clock | 21,438 | 21,438 | 0.489 | timing database |
| block RAM inputs | one clock | 4,702 | 4,702 | 0.408 | timing database |
| I/O registers | one clock | 100 | 100 | 1.018 | timing database |
| I/O DDR registers | one clock | 40 | 40 | 0.952 | assumed (A24) |
| flip-flop inputs and DELAYF controls | crossing between clocks | 838 | 0 | | bounded by the clock plan instead |
| I/O, flip-flop and pin-buffer endpoints at a pin | launched or captured at a pin | 130 | 0 | | owned by the interface timing budgets |

Worst `core_clk` path of each seed (logic includes clock-to-output and setup):

| Seed | MHz | From | To | Logic, routing ns | Longest hop ns |
|---|---|---|---|---|---|
| 1 | 94.6 | parser 2 finish record count | tagger `queue` | 1.84, 8.74 | 2.75 |
| 2 | 95.6 | packet buffer block RAM (X13) | packet buffer `read_data` (X105) | 4.98, 5.48 | 3.00 |
| 3 | 98.0 | packet buffer block RAM (X8) | packet buffer `read_data` (X95) | 4.98, 5.22 | 3.85 |
| 4 | 95.0 | release scheduler `b_queue` | `a_reserved_same` | 1.84, 8.69 | 3.17 |

No worst path lies inside one parser any more. Seeds 2 and 3 read a packet
buffer block RAM on the left edge into its output register 80 to 90 columns
away.

![placement of seed 1](pnr-6bf95d3-seed1.png)

The picture shows seed 1 by unit, drawn by `scripts/placement_png.py`: the
access MACs and parsers on the left, the lookup at the top, the windows and
the worker side on the right.

## Release runs before 6bf95d3

Two earlier commits were put through the same runs; neither is the release.

| Commit | What it adds | Result |
|---|---|---|
| 1cfc50b | the release 1.2 scheduler with the parser fixes of aa7daeb (`make pnr` seeds 1 to 4 only) | `core_clk` 95.48, 97.95, 91.88 and 96.96 MHz; seed 3 below 94.5 on `map_busy` with 3.89 ns of routing to the 256-queue eligible mask |
| 6f10284 | ring of word slots, IDLE fetch load, group mask of the held queue, `VERSION` 0x00010002 | `make release` 0 failed in 2,411 s: `core_clk` 93.64, 96.06, 97.44 and 98.00 MHz, every other clock, hold and crossing met; sim-long 11 of 11, coverage 98.22 % over 62 runs, reset-faults 35 of 35, both sweeps, netlist run and its fault as at 6bf95d3; test command 10 of 10 in 541 s; `make sim-release` by hand 63 of 63. Seed 1 below 94.5 on parser 3's session prefix compare, whose LUTs sat with the capture flops 46 rows away (2.60 and 2.08 ns hops); seeds 3 and 4 had the same kind of path through the UDP port and the prefix compares |
| 75e7d80 | each parser's own copies of the UDP port and the session prefix | `make release` stopped after place and route: `core_clk` 95.53, 92.48, 97.14 and **87.34** MHz; seeds 2 and 4 on the lookup's `result_valid` through 11 LUTs into the enable of `group_index` (2.2 ns of logic). Test command 10 of 10 in 599 s, `make sim-release` 63 of 63 |

6bf95d3 decides the lookup's engine load from the result flags instead of the
4-bit write mask, and seeds 2 and 4 go from 92.48 and 87.34 to 95.58 and 94.98
MHz. The spread between seeds of one netlist stays at 3 to 10 MHz.

## Full-length runs

```
long run spread passed (33665 passed, 0 failed, 1094 s)
long run single_session passed (30154 passed, 0 failed, 1082 s)
long run hot_queues passed (31160 passed, 0 failed, 1100 s)
long run mixed_rate passed (6121 passed, 0 failed, 285 s)
long run host_writes passed (33666 passed, 0 failed, 283 s)
long run full_window passed (13363 passed, 0 failed, 210 s)
long run full_window_drops passed (12550 passed, 0 failed, 124 s)
long run lacs passed (919 passed, 0 failed, 126 s)
long run l2tpv3_minimum passed (34124 passed, 0 failed, 187 s)
long run encapsulations passed (33981 passed, 0 failed, 197 s)
long run l2tpv3_fragments passed (924 passed, 0 failed, 134 s)
```

| Case | Offered a port | Largest window | Windows at 48 or more, drain | Longest wait | SRAM words/s |
|---|---|---|---|---|---|
| `spread` | 1.4866 Mpps | 1 | 0 | 0.478 us | 29.73M |
| `single_session` | 1.4866 Mpps | 1 | 0 | 0.478 us | 29.73M |
| `hot_queues` | 1.4866 Mpps | 1 | 0 | 0.500 us | 29.73M |
| `mixed_rate` | 0.2510 Mpps | 2 | 0 | 12.744 us | 6.03M |
| `host_writes` | 1.4866 Mpps | 1 | 0 | 0.544 us | 31.12M |
| `full_window` | 1.2322 Mpps | 55 | 120, 1.044 us | 12.733 us | 24.64M |
| `full_window_drops` | 1.2322 Mpps | 55 | 92, 1.044 us | 12.733 us | 24.44M |
| `lacs` | 0.1487 Mpps of fragments | 1 | 0 | 0.256 us | 1.49M |
| `l2tpv3_minimum` | 1.4866 Mpps | 1 | 0 | 0.311 us | 29.73M |
| `encapsulations` | 1.4866 Mpps | 1 | 0 | 0.478 us | 29.73M |
| `l2tpv3_fragments` | 0.1487 Mpps of fragments | 1 | 0 | 0.256 us | 1.49M |

The largest window is each run's `window occupancy largest` line. Every figure
equals that of release 1.1.

## Models

`make model`: 29 of 29 configurations as expected. The longest are
`messages-reassembly-drain` 101 s, `messages-window` 84 s,
`messages-reassembly` 80 s and `messages-remap-passed-fence` 75 s, within the
300 s limit, beside synthesis and the simulator build, before the place and
route started.

## Line coverage

```
source lines in rtl/: 3972 of 4044 covered (98.22 %), minimum 90.0 %
line points in rtl/: 2146 of 2196 reached (97.72 %)
uncovered lines: 72, 7 of them listed as unreachable
coverage check passed, 62 runs
```

| Unit | Lines | Covered | % |
|---|---|---|---|
| `rtl/buffer` | 196 | 196 | 100.00 |
| `rtl/common` | 239 | 239 | 100.00 |
| `rtl/framer` | 178 | 177 | 99.44 |
| `rtl/lookup` | 373 | 372 | 99.73 |
| `rtl/mac` | 523 | 505 | 96.56 |
| `rtl/parser` | 1,078 | 1,043 | 96.75 |
| `rtl/regbus` | 635 | 634 | 99.84 |
| `rtl/tagger` | 69 | 69 | 100.00 |
| `rtl/top` | 90 | 90 | 100.00 |
| `rtl/window` | 663 | 647 | 97.59 |

## Not run or unchecked

`make sim-release` is part of `make release` from b23fbf7 on, which 6bf95d3
contains; it ran inside `make release` here. The out-of-context runs of the
parser (75e7d80), the reorder unit (6f10284) and the lookup (6bf95d3) are in
their own record, made outside `make release`. The model times were
measured before the place and route started, not beside it.
