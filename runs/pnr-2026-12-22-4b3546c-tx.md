# Transmit FIFO read path of the worker MACs, commit 4b3546c

At release 1.0 (e468c99) seed 2 missed `tx_clk` at 97.2 MHz on a path inside
the transmit FIFO of worker port 0. This record gives the cause, the fix at
commits d549185 (RTL) and 4b3546c (placement of the four FIFO block RAMs), and
the full-size runs of both. The synthesized netlist is the same at both
commits.

## Cause

The read side of the FIFO was first-word fall-through. Two fabric registers,
`second_data` and `read_data` (72 flip-flops and 36 multiplexer LUTs per
port), sat between the block RAM and the transmitter's word register
`next_word`. Their enable was the FIFO's read control, four LUT levels from
`read_hold`, `held_words`, `memory_valid` and the transmitter's ready, because a
fall-through output register must load whenever the reader takes a word. The
registers are placed by their 72 data nets, not by that one enable net. On seed
2 the placer put worker port 0's RAM at X37/Y46, among the parsers, 89 columns
from the port's pins. The read registers followed it and were spread to X7 to
X16 by the density of parser 0, while `next_word` sat at X51 to X91 and the read
control at X62 to X103:

```
clk-to-q  0.40  0.40 Source core.worker[0].mac.fifo.read_hold_TRELLIS_FF_Q.Q
routing   2.54  2.93 Net ... (103,74) -> (86,45)
routing   1.29  4.94 Net core.worker[0].mac.fifo.fetch_LUT4_D_Z[2] (86,45) -> (62,45)
routing   1.40  6.53 Net ... (62,45) -> (88,45)
routing   3.58 10.29 Net core.worker[0].mac.fifo.read_mark_LUT4_C_D_LUT4_C_Z (88,45) -> (8,47)
setup     0.00 10.29 Source core.worker[0].mac.fifo.read_data_TRELLIS_FF_Q_19.CE
```

So any distance between the RAM and the transmitter became logic followed by a
long net. The RAM output without its output register adds 4.26 ns of clock to
output on top.

## Fix

The worker FIFOs now read at a fixed latency (`async_fifo` with `FIXED_LATENCY`
set). The RAM is a PDPW16KD with its output register, read at the read pointer
in every cycle. A transfer takes the head word, and the word is on the RAM's
output two cycles later with `read_data_valid`, a flop. `rgmii_tx` takes one
word at a time and loads `next_word` on `read_data_valid` alone. In the netlist
of `make synth` the 36 `next_word` flip-flops of each port have CE from the
`read_data_valid` flip-flop and D straight from the PDPW16KD outputs, with no
LUT between. nextpnr gives the output register 0.72 ns (DOB) and 0.74 ns (DOA)
of clock to output, against 4.26 ns without it. The access FIFOs keep the
fall-through read side.

The fix alone met every clock on all four seeds (d549185 below), but on seed 2
worker port 1's RAM went to X64/Y46 and pulled its transmitter to X51 to X105,
where the worst `tx_clk` path (137.4 MHz) ran inside that transmitter. Commit
4b3546c therefore also holds each of the four RAM cells within 48 columns and
20 rows of its port's transmit pins (`flow/regions.py`, regions
`worker_fifo_0` to `worker_fifo_3`). No other cell is constrained.

The wire timing is unchanged. A directed bench of `worker_mac` alone (not
committed) wrote one frame after idle and then three frames back to back, and
the RGMII outputs of the release RTL and of d549185 were identical cycle by
cycle, 47.9 ns from the last word written to the first preamble byte. The
transmit FIFO now holds 512 words and the transmitter's own word, where the
fall-through side held up to three more, so the framer sees the FIFO full three
words earlier.

## Full-size runs

`make synth` once, then `make pnr SEED=n` for seeds 1 to 4 side by side, at
d549185 and again at 4b3546c: nextpnr-ecp5 0.11.1 `--85k --package CABGA381
--speed 8`, `--placer static`, the pre-place script, no allow-fail or
allow-unconstrained option, then `scripts/pnr_report.py`, ecppack and the
receive delay read-back. Other work shared the machine (load average 14 to 22),
so the times are long, most of all the routing of seeds 1 and 4 at 4b3546c.

| Clock, MHz | Target | e468c99, seeds 1 to 4 | d549185, seeds 1 to 4 | 4b3546c, seeds 1 to 4 |
|---|---|---|---|---|
| `core_clk` | 90 | 102.6, 98.0, 90.9, 101.8 | 91.1, 102.3, 100.2, 102.7 | 94.4, 103.7, 101.2, 97.4 |
| `tx_clk` | 125 | 157.7, **97.2**, 162.0, 144.8 | 176.4, 137.4, 180.3, 172.4 | 178.1, 163.1, 183.2, 156.3 |
| `rxc[0..3]` of access and worker ports, lowest | 125 | 158.1, 137.6, 145.7, 147.0 | 149.1, 155.4, 151.9, 138.7 | 137.7, 148.9, 150.5, 140.2 |
| `qspi_sck` | 50 | 152.3, 157.0, 157.6, 169.8 | 157.9, 175.0, 178.9, 167.0 | 155.0, 152.8, 170.2, 150.6 |
| `osc_clk` | 25 | 304.1, 272.9, 211.4, 271.3 | 298.2, 255.5, 284.7, 282.2 | 249.9, 283.8, 300.3, 306.7 |
| Worst hold slack, ns (skew 0.30) | | 0.655 on each | 0.655 on each | 0.655 on each |
| Crossings within bound | | 37 of 37 on each | 37 of 37 on each | 37 of 37 on each |
| Placement, routing, s | | 435, 3,316; 423, 1,505; 354, 3,860; 444, 783 | 456, 862; 444, 527; 487, 909; 516, 619 | 531, 3,092; 345, 580; 406, 588; 364, 4,067 |
| Check | | seed 2 failed | passed on each | passed on each |

```
seed 1: Max frequency for clock '$glbnet$tx_clk': 178.13 MHz (PASS at 125.00 MHz)
seed 2: Max frequency for clock '$glbnet$tx_clk': 163.11 MHz (PASS at 125.00 MHz)
seed 3: Max frequency for clock '$glbnet$tx_clk': 183.18 MHz (PASS at 125.00 MHz)
seed 4: Max frequency for clock '$glbnet$tx_clk': 156.35 MHz (PASS at 125.00 MHz)
pnr check: passed, 0 failures (each seed)
rx delay check: passed, 40 of 40 receive inputs at 39 taps (each seed)
```

All four bitstreams of 4b3546c packed. Utilization is 53,786 logic cells,
26,173 flip-flops, 956 distributed RAM cells and 137 of 208 block RAMs, 286
logic cells and 284 flip-flops fewer than at e468c99.

The worst `tx_clk` path of 4b3546c is on no seed in the FIFO read. Its longest
net is the longest net of the path, in tiles of X plus Y:

| Seed | ns | From, to | Longest net |
|---|---|---|---|
| 1 | 5.61 | worker 0 transmitter state to `shift` enable | 1.20 ns, 15 tiles |
| 2 | 6.13 | worker 1 transmitter state to its output enable register | 1.66 ns, 21 tiles |
| 3 | 5.46 | worker 1 transmitter state to `shift` enable | 1.30 ns, 16 tiles |
| 4 | 6.40 | worker 2 PAUSE timer to its own enable | 1.91 ns, 35 tiles |

The RAM sites and the spread of the transmitters at 4b3546c, from
`placed.json`:

| Seed | Port 0 | Port 1 | Port 2 | Port 3 |
|---|---|---|---|---|
| 1 | X114/Y46, X93 to X124 | X93/Y22, X92 to X104 | X120/Y70, X113 to X124 | X118/Y70, X111 to X124 |
| 2 | X105/Y22, X98 to X124 | X91/Y22, X76 to X107 | X109/Y70, X108 to X124 | X107/Y70, X108 to X124 |
| 3 | X105/Y22, X86 to X124 | X96/Y22, X84 to X113 | X109/Y70, X107 to X121 | X111/Y70, X106 to X124 |
| 4 | X102/Y22, X98 to X124 | X114/Y22, X112 to X124 | X102/Y46, X85 to X124 | X105/Y70, X94 to X108 |

`core_clk` keeps 4.9 % of margin on seed 1 (94.4 MHz, a lookup host group
enable) against 14 % at e468c99. The worst `core_clk` paths of the four seeds
are in the lookup, the release scheduler's P2 arbiter and the packet buffer's
cell store, none in a MAC, so the difference is the usual change of placement
between netlists.

## Out of context

`worker_mac` of d549185 alone, with `rx_clk` and `tx_clk` at 166 MHz and
`core_clk` at 120 MHz (the SDC of the MAC out-of-context runs): 761 LUT4, 84
CCU2C, 799 flip-flops and one PDPW16KD, against 810, 84, 870 and one DP16KD at
e468c99. Seeds 1 to 4 meet every clock, `tx_clk` at 215.4, 224.2, 217.3 and
229.9 MHz.

To see what the placement regions add, the RAM and the transmitter were forced
apart with a pre-place script (not committed): the transmitter into X112 to
X124, the RAM into X2 to X12 or into X78 to X88, the far edge of its region.

| RAM held at | e468c99, seeds 1 to 3 | d549185, seeds 1 to 3 |
|---|---|---|
| X2 to X12 | 121.2, 118.5, 143.5 | 146.0, 129.8, 123.3 |
| X78 to X88 | 180.0, 181.7, 180.7 | 201.1, 206.2, 209.9 |

With the RAM across the die, the fixed latency alone does not hold the FIFO's
read control together: the pointer compare and the transfer then spread
between the RAM and the transmitter, and `tx_clk` falls to 123 MHz on one seed.
Within its region the worst case keeps more than 200 MHz.

## Checks at the same RTL

| Check | Result |
|---|---|
| `mac_tb` | 978,335 passed, 0 failed; a transmitter that takes a second word while one is on its way fails with 3,211 |
| `async_fifo_tb`, fall-through and fixed latency | 677,691 and 1,308,093 passed; copies that drop words in flight a cycle late or deliver them a cycle late fail |
| `make unit` | passed, every bench and 384 Python tests |
| `make sim` | 45 of 45 runs pass, counter coverage passed |
| `make sim-icarus` | 24 passed, 0 failed |
| `make sim-netlist` | 456 passed, 0 failed; with the model's output register left out the run fails (frames of worker 0 never sent) |
| `make faults` | 4 of 4 planted faults caught, fault 3 in the fall-through read side included |
| `make lint` | clean |

## Not run or not met

`make reset-faults` does not run, at e468c99 as at 4b3546c. Its expected count
of bound checks is 68 where the design binds 64, and the scenario fault
`count_kept_when_cut` names `end_at`, which `qspi_front` no longer has. The
anchors of `fifo_write`, `transmit_ready_held` and `lookup_request_open` did not
match their lines either and now do. Run with 64 bound checks and without
`count_kept_when_cut` (a copy of the script, not committed), 30 of 33 runs are
as expected at e468c99 and every fault reports the same at 4b3546c:
`count_events` reports nothing, `toggle_pulse` reports itself without
`count_events`, and `transmit_ready_held` fails the first-cycle probe with
`no framer offers a word` instead of the expected message.

Not run on this RTL: `make sim-long`, `make coverage`, `make model`, the reset
sweeps and `make sim-netlist-fault`. No board exists, so the PDPW16KD output
register and its bit order are checked only against the netlist model, which
follows the primitive's documentation. nextpnr maps PDPW16KD outputs 0 to 17 to
DOB, while yosys maps the 36-bit RAMs that it infers with bits 0 to 17 on DOA,
and no device run shows which half each returns.
