# Full-size place and route of the merged design, commit c3cadbd

`make synth` and then `make pnr SEED=n` for seeds 1 to 4 side by side at
commit c3cadbd: nextpnr-ecp5 `--85k --package CABGA381 --speed 8`,
`--placer static`, the pre-place script `flow/qspi_region.py`, no allow-fail or
allow-unconstrained option, then the routed-run check `scripts/pnr_report.py`
and ecppack. The design holds outer fragment reassembly, the urgent FIFO of the
release scheduler, the worker clock-loss monitors, registered FIFO flags, the
pipelined register read, QSPI read data from the I/O output registers and PLL B
fed from U16. The machine also ran the clean-clone test command during these
runs, so the times are long.

## Utilization

| Resource | Used | Available |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 52,678 | 83,640 |
| Flip-flops | 25,154 | 83,640 |
| Distributed RAM (TRELLIS_RAMW) | 956 | 10,455 |
| Block RAM (DP16KD) | 137 | 208 |
| I/O | 173 | 365 |
| Global clocks (DCCA) | 14 | 56 |
| PLLs | 2 | 4 |
| I/O logic (IOLOGIC, SIOLOGIC) | 88, 63 | 224, 141 |

## Clocks

Achieved frequency in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 103.8 | 104.2 | 93.1 | 99.2 |
| `tx_clk` | 125 | 167.6 | 172.0 | 171.6 | 179.0 |
| access and worker `rxc[0..3]`, lowest | 125 | 156.7 | 155.0 | 146.6 | 161.3 |
| `qspi_sck` | 50 | 186.7 | 156.6 | 149.4 | 166.9 |
| `osc_clk` | 25 | 255.5 | 303.4 | 293.2 | 289.4 |
| Placement, routing (s) | | 307, 623 | 387, 969 | 407, 642 | 326, 882 |

All four seeds meet every clock, nextpnr lists no hold violation, every
crossing is within its bound of the clock plan (37 of 37 on each seed, the
largest 6.23 ns against 8.0 ns, the `osc_clk` reset release into an access
receive clock), and every bitstream packed. nextpnr's hold check takes the
delay of the ECP5 global clock nets as zero, so clock skew is not in it.

```
check, seed 1:
hold violations listed by nextpnr: 0
crossings within bound: 37 of 37; interface paths listed: 2
pnr check: passed, 0 failures
```

## Worst paths

```
seed 1 core_clk: 9.64 ns, 3.40 ns logic, 6.24 ns routing
  worker[3].framing.arrival_cells -> worker[0].framing.drops.fetch
seed 2 core_clk: 9.60 ns, 3.04 ns logic, 6.56 ns routing
  worker[3].framing.arrival_cells -> worker[3].framing.descriptor_valid
seed 3 core_clk: 10.75 ns, 1.84 ns logic, 8.91 ns routing
  access[1].parse.start_records.read_pointer -> access[1].parse.store.stored_length
seed 4 core_clk: 10.09 ns, 2.02 ns logic, 8.07 ns routing
  access[2].parse (reassembly action) -> access[2].parse.store.fetch_word
seed 1 tx_clk: 5.96 ns, 4.44 ns logic, 1.52 ns routing
  worker[0].mac.fifo.memory (block RAM output) -> worker[0].mac.fifo.read_data
```

Names are those of the synthesized netlist, shortened.

## Before and after

| Commit | `core_clk` MHz, seeds 1 to 4 | `tx_clk` MHz, lowest | Result |
|---|---|---|---|
| 6a234b5 | 93.4, 93.9, 93.7, 95.9 | 149.5 | met |
| 962bf37 | stopped, stopped, 93.0 (seed 2), 85.6 (seed 4) | 122.6 | missed |
| b254868 | 86.3, 98.0, 96.6, stopped | 132.1 | missed on seed 1 |
| c3cadbd | 103.8, 104.2, 93.1, 99.2 | 167.6 | met |

The framer's free-cell share and the parser's store side are now the worst
paths. Seed 3 keeps 3.4 % of margin on `core_clk`, the others 10 to 16 %.

![placement of seed 1](pnr-c3cadbd-seed1.png)

The picture shows the placed cells of seed 1 by unit: the access side
(parsers and access MACs) on the left, the windows and the worker side on the
right, the lookup at the top, the register bus at the bottom.
