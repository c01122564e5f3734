# Full-size place and route at 962bf37 and b254868

`make synth` and `make pnr SEED=n` (nextpnr-ecp5, `--placer static`, QSPI
region, routed-run check `scripts/pnr_report.py`), seeds side by side on a
machine shared with simulation runs, so the run times are not comparable with
earlier records.

## 962bf37: outer fragment reassembly merged

Seeds 2 and 4 finished, seeds 1 and 3 were stopped in routing after about
1,250 s once their causes were known.

| Seed | `core_clk` MHz (90) | `tx_clk` MHz (125) | Check |
|---|---|---|---|
| 2 | 93.0 | 122.6 | failed (`tx_clk`) |
| 4 | 85.6 | 173.2 | failed (`core_clk`) |

Seed 4's worst `core_clk` path, 11.69 ns, ran from the synchronized read
pointer of worker 1's transmit FIFO through the Gray compare of its full flag,
the framer's staging logic and back into the FIFO's write enable. Seed 2's
worst `tx_clk` path, 8.16 ns, ran from the FIFO's read hold (a LUT of busy and
the peer's busy, 3.64 ns of routing) through the fetch logic to the read data
enable. Fix (6b5864e): the full flag and both holds of
`async_fifo` are registered, so ready and valid of each side come from flops.

## b254868: registered FIFO flags and the urgent FIFO of the release scheduler

Seeds 1 to 3 finished, seed 4 was stopped in routing after 1,776 s when the
next netlist was ready.

| Resource | Used | Available |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 52,821 | 83,640 |
| Flip-flops | 25,153 | 83,640 |
| Distributed RAM (TRELLIS_RAMW) | 956 | 10,455 |
| Block RAM (DP16KD) | 137 | 208 |
| I/O | 173 | 365 |

| Seed | `core_clk` MHz (90) | `tx_clk` MHz (125) | `qspi_sck` MHz (50) | Hold violations | Crossings | Check |
|---|---|---|---|---|---|---|
| 1 | 86.3 | 137.0 | 162.0 | 0 | 37 of 37 | failed (`core_clk`) |
| 2 | 98.0 | 132.1 | 159.9 | 0 | 37 of 37 | passed |
| 3 | 96.6 | 167.9 | 150.0 | 0 | 37 of 37 | passed |

```
seed 1 core_clk: 11.60 ns, 1.48 ns logic, 10.12 ns routing
  core.access[0].mac.core_reset (reset synchronizer) -> net core_reset, 6.68 ns
  -> parser rx_ready gate -> take -> start record push -> start_records.pop
```

The committed seed missed `core_clk` through the core reset net, whose
combinational use in the parser's `rx_ready` gate put 6.68 ns of routing in
front of the receive logic. Fix (c3cadbd): the parser's receive port and the
packet buffer's ports close through a local flop that the core reset sets at
once and that clears a cycle after it. The final run is in its own record.
