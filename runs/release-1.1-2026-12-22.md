# Release 1.1 runs at commit 64254fe, 22 December 2026

Release 1.1 adds L2TPv3 over IP to release 1.0 (e468c99). Every run below was
made from a clean clone of commit 64254fe with an empty build folder, on an
otherwise idle 15-core machine. The test command ran in one clone with an
empty HOME after `make release` had ended in a second clone:

```
make release
env -i PATH=$PATH HOME=<empty folder> CI=true bash .ci/run
```

`make release` (`scripts/release.sh`) ran `make model` beside synthesis and the
regression's simulator build, then place and route of seeds 1 to 4 and, at a
lower priority beside them, `make sim-long`, `make coverage`,
`make sim-netlist`, `make sim-netlist-fault`, `make reset-faults` and both
reset sweeps. It ended with `release: 0 failed, 4535 s`.

## Results

| Run | Result | Ended after |
|---|---|---|
| `make model` | 19 of 19 runs as expected (11 pass, 8 find their counterexample), longest `messages-reassembly-drain` 191 s | 815 s |
| `make synth` | 39,244 LUT4, 3,474 CCU2C, 1,052 TRELLIS_DPR16X4, 27,996 flip-flops, 133 DP16KD and 4 PDPW16KD | 470 s |
| `make pnr`, seeds 1 to 4 | every clock, hold and crossing bound met on all four seeds, bitstreams packed, 40 of 40 receive inputs read back at 39 taps on each | 2,326, 2,460, 4,534 and 2,714 s |
| `make sim-long` | 11 of 11 full-length runs pass, the three L2TPv3 cases included | 2,181 s |
| `make coverage` | 98.40 % of the 3,875 source lines of `rtl/` over 52 runs, every unit 96.42 % or more | 2,643 s |
| `make sim-netlist` | 456 passed, 0 failed (run 239 s) | 1,788 s |
| `make sim-netlist-fault` | planted fault caught by the netlist run (200 passed, 512 failed) | 2,242 s |
| `make reset-faults` | 35 of 35 runs as expected, 64 checks bound | 1,572 s |
| `make -f tb/top.mk sim-sweep` | board reset 81 of 81 with one lookup met in every cycle 0 to 16, PLL A lock loss 81 of 81 with 17 of 17 cycles covered by 20 lookups | 1,740 s |
| Test command (`.ci/run`) | 10 of 10 checks pass, 52 regression runs, 4 of 4 planted faults caught | 939 s |

Per check of the test command, in seconds of wall time: unit tests 931,
synthesis 616, regression 642 after a 141 s build, planted faults 643, Icarus
100 and 101, packing 33, lint 6, pin check 1. The pin check printed
`173 pins as frozen at release 1.0`, and `constraints/card.lpf` is identical
to that of e468c99 (`git diff e468c99 64254fe -- constraints/card.lpf` is
empty), so every pin location, I/O standard and bank voltage is that of
release 1.0.

## Place and route

nextpnr-ecp5 `--85k --package CABGA381 --speed 8 --placer static`, pre-place
script `flow/regions.py` (the four transmit FIFO block RAMs held near their
worker pins), no allow-fail or allow-unconstrained option; routed-run check
`scripts/pnr_report.py`, ecppack, read-back of the receive input delays.
Seed 1 is the committed seed.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 102.4 | 90.8 | 93.3 | 94.3 |
| `tx_clk` | 125 | 178.7 | 182.7 | 171.8 | 174.7 |
| `access_rxc[0..3]`, lowest | 125 | 153.6 | 161.5 | 141.9 | 158.4 |
| `worker_rxc[0..3]`, lowest | 125 | 156.4 | 149.2 | 149.5 | 159.5 |
| `qspi_sck` | 50 | 171.9 | 167.2 | 178.7 | 170.2 |
| `osc_clk` | 25 | 310.8 | 268.8 | 237.5 | 283.8 |
| Worst hold slack within one clock, ns (assumed skew 0.30) | | 0.407 | 0.407 | 0.407 | 0.407 |
| Crossings within bound | | 37 of 37 | 37 of 37 | 37 of 37 | 37 of 37 |
| Router time, s | | 691 | 678 | 2,881 | 1,098 |
| Check | | passed | passed | passed | passed |

```
pnr check: passed, 0 failures            (each seed)
rx delay check: passed, 40 of 40 receive inputs at 39 taps   (each seed)
hold checked at 82125 of 83061 endpoints, not checked: crossing between clocks: 806, launched or captured at a pin: 130
crossings within bound: 37 of 37; interface paths listed: 2
```

Utilization of seed 1: 54,884 logic cells, 27,858 flip-flops, 1,052
distributed RAM cells, 137 of 208 block RAMs, 173 I/O, 14 global clocks, 2
PLLs. Against release 1.0 the design grew by 812 logic cells and 1,401
flip-flops, of which the four parsers 863 logic cells and 1,509 flip-flops.

Hold endpoints of seed 1 by kind (the other seeds have the same counts):

| Endpoints | Clock relation | Count | Checked | Worst slack ns | Figure |
|---|---|---|---|---|---|
| flip-flop inputs | one clock | 56,270 | 56,270 | 0.407 | timing database |
| flip-flop inputs | several launching clocks | 137 | 137 | 0.729 | every arrival taken as launched by the capturing clock |
| distributed RAM write ports | one clock | 20,876 | 20,876 | 0.489 | timing database |
| block RAM inputs | one clock | 4,702 | 4,702 | 0.408 | timing database |
| I/O registers | one clock | 100 | 100 | 0.964 | timing database |
| I/O DDR registers | one clock | 40 | 40 | 0.587 | assumed (A24) |
| flip-flop inputs, DELAYF controls | crossing between clocks | 806 | 0 | | bounded by the clock plan instead |
| I/O and flip-flop endpoints at a pin | launched or captured at a pin | 130 | 0 | | owned by the interface timing budgets |

Worst `core_clk` path of each seed, all inside one parser and routing-bound:

| Seed | MHz | From | To | Logic, routing ns |
|---|---|---|---|---|
| 1 | 102.4 | parser 1 store `end_new` | parser 1 `fill_next` | 1.84, 7.93 |
| 2 | 90.8 | parser 0 reassembly expiry | parser 0 store `reassembly_events` | 1.84, 9.18 |
| 3 | 93.3 | parser 3 `fragment` | parser 3 `cookie` reset | 1.94, 8.78 |
| 4 | 94.3 | parser 0 reassembly expiry | parser 0 store `fetch_word` | 1.84, 8.77 |

![placement of seed 1](pnr-64254fe-seed1.png)

The picture shows seed 1 by unit, drawn by `scripts/placement_png.py`: the
access MACs and parsers on the left, the lookup at the top, the windows and
the worker side on the right.

## Full-length runs

```
long run spread passed (33661 passed, 0 failed, 459 s)
long run single_session passed (30150 passed, 0 failed, 463 s)
long run hot_queues passed (31156 passed, 0 failed, 466 s)
long run mixed_rate passed (6117 passed, 0 failed, 388 s)
long run host_writes passed (33662 passed, 0 failed, 400 s)
long run full_window passed (13359 passed, 0 failed, 289 s)
long run full_window_drops passed (12546 passed, 0 failed, 252 s)
long run lacs passed (915 passed, 0 failed, 236 s)
long run l2tpv3_minimum passed (34120 passed, 0 failed, 330 s)
long run encapsulations passed (33977 passed, 0 failed, 315 s)
long run l2tpv3_fragments passed (920 passed, 0 failed, 212 s)
11 passed, 0 failed
```

| Case | Frames a port | Largest window | Windows at 48 or more | Longest wait | SRAM words/s | Drops |
|---|---|---|---|---|---|---|
| `spread` | 1.4866 Mpps | 1 | 0 | 0.478 us | 29.73M | 0 |
| `single_session` | 1.4866 Mpps | 1 | 0 | 0.478 us | 29.73M | 0 |
| `hot_queues` | 1.4866 Mpps | 1 | 0 | 0.500 us | 29.73M | 0 |
| `mixed_rate` | 0.2510 Mpps | 2 | 0 | 12.744 us | 6.03M | 0 |
| `host_writes` | 1.4866 Mpps | 1 | 0 | 0.544 us | 31.12M | 0 |
| `full_window` | 1.2322 Mpps | 55 | 120, drains 1.044 us | 12.733 us | 24.64M | 0 |
| `full_window_drops` | 1.2322 Mpps | 55 | 92, drains 1.044 us | 12.733 us | 24.44M | planned only |
| `lacs` | 0.1487 Mpps of fragments | 1 | 0 | 0.256 us | 1.49M | 0 |
| `l2tpv3_minimum` | 1.4866 Mpps | 1 | 0 | 0.311 us | 29.73M | 0 |
| `encapsulations` | 1.4866 Mpps | 1 | 0 | 0.478 us | 29.73M | 0 |
| `l2tpv3_fragments` | 0.1487 Mpps of fragments | 1 | 0 | 0.256 us | 1.49M | 0 |

In `l2tpv3_fragments` each access port reassembled 188 datagrams from 376
fragments with no reassembly drop. The longest wait of any run, 12.744 us, is
below the 30 us bound.

## Models

`make model` ran as a whole on the L2TPv3 design: 19 of 19 runs as expected.
The longest are `messages-reassembly-drain` 191 s, `release-two-queues` 164 s,
`messages-reassembly` 158 s and `messages-window` 125 s, within the 300 s limit.
The models are unchanged by L2TPv3 (the models reference, section L2TPv3 over
IP).

## Line coverage

```
source lines in rtl/: 3813 of 3875 covered (98.40 %), minimum 90.0 %
line points in rtl/: 2053 of 2098 reached (97.86 %)
uncovered lines: 62, 7 of them listed as unreachable
coverage check passed, 52 runs
```

| Unit | Lines | Covered | % |
|---|---|---|---|
| `rtl/buffer` | 196 | 196 | 100.00 |
| `rtl/common` | 239 | 239 | 100.00 |
| `rtl/framer` | 178 | 177 | 99.44 |
| `rtl/lookup` | 372 | 371 | 99.73 |
| `rtl/mac` | 503 | 485 | 96.42 |
| `rtl/parser` | 1,046 | 1,009 | 96.46 |
| `rtl/regbus` | 635 | 634 | 99.84 |
| `rtl/tagger` | 59 | 59 | 100.00 |
| `rtl/top` | 90 | 90 | 100.00 |
| `rtl/window` | 557 | 553 | 99.28 |

## Netlist, reset faults and sweeps

```
netlist run: exit 0 in 239 s
456 passed, 0 failed
sim-netlist-fault: 200 passed, 512 failed; planted fault caught by the netlist run
reset-faults: 35 of 35 runs as expected, 64 checks bound
sim-sweep: board 81 passed, 0 failed, 1 lookups fully covered; lock loss 81 passed, 0 failed, 17 of 17 cycles covered by 20 lookups
```

## Not run

Nothing of the list was left out. The out-of-context runs of the units are
not part of `make release`; their records are `runs/ooc-*.md`.
