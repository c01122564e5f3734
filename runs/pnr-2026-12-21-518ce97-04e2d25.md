# Full-size place and route at 518ce97 and 04e2d25, seeds 1 and 2

Two intermediate runs of `make synth` and `make pnr` (nextpnr-ecp5, `--placer
static`, QSPI region), with the routed-run check of `scripts/pnr_report.py`.

## 518ce97: PLL B on its own reference pin, seed 1

The first run with `osc_tx_clk` on U16 feeding PLL B missed `core_clk`:

```
Info: Max frequency for clock '$glbnet$core_clk': 89.41 MHz (FAIL at 90.00 MHz)
pnr check: FAILED, 1 failures
```

The worst path ran from a requester's `free_valid` through the round robin of
the free list in `packet_buffer` (the carry chain of `~free_masked + 1`) into
`free_ready` and on through the parser's store state into its record FIFOs,
11.18 ns with 8.95 ns of routing. The free list handshake was combinational
across units. Fix (674cae2): every requester hands its request to a slot of its
own, so `free_ready` is a flop.

## 04e2d25: free list slots and the pipelined register read, seeds 1 and 2

| Seed | `core_clk` MHz (90) | `tx_clk` MHz (125) | Hold violations | Crossings within bound | Check |
|---|---|---|---|---|---|
| 1 | 101.7 | 158.8 | 0 | all | passed |
| 2 | 101.4 | 164.2 | 0 | all | passed |

Seeds 3 and 4 were not run at this commit. The full-size record of the merged
design follows in its own file.
