# Out-of-context timing of the register bus with the pipelined read path, commit aecc13e

The register bus unit was synthesized alone and placed and routed out of
context as in the run record of the first out-of-context run of 21 December
2026, with the same commands, targets (120 MHz on `core_clk`, 66 MHz on
`qspi_sck`), tools (yosys 0.69, nextpnr-ecp5 0.11.1) and seeds 1 to 4. The
netlist is that of commit aecc13e.

## Cause and fix

In the full-size runs of commit 6a234b5 the register file's first read level
(`decode_addr` to `small_read`) was the worst `core_clk` path on three of four
seeds, 10.43 to 10.71 ns with 8.4 to 8.7 ns of routing. That level indexed the
worker addresses and the context data words with `decode_addr` and then passed
every register group through a chain of 25 prioritized assignments, so one
register had to collect all of it and sit close to every source.

The read path now has three registered levels. The first forms the plain
registers as an AND-OR of their one-hot selects, and the worker addresses, the
context words and the partial queue map multiplexers each into a register of
their own, indexed by a private address copy that is loaded only for its group.
The second merges the groups and finishes the queue map, and the third ORs the
two. A register read answers at C + 5 instead of C + 4, still one cycle before a
counter read.

The read data of the front end now leaves I/O registers, so the half-period
path from the transfer decoder to the falling-edge output register is gone.

## Resources

```
     3036   LUT4
      123   CCU2C
     3568   TRELLIS_FF
        3   DP16KD
```

| Version | LUT4 | CCU2C | Flip-flops | DP16KD |
|---|---|---|---|---|
| single read level, falling-edge output register | 3,088 | 92 | 3,454 | 3 |
| three read levels, I/O output registers | 3,036 | 123 | 3,568 | 3 |

The 31 more CCU2C are the comparisons of the bit counter with the launch and
release counts that form the output enable for the next edge.

## Timing

| Version | Seed | core_clk Fmax | qspi_sck Fmax |
|---|---|---|---|
| single read level | 1 | 137.53 MHz | 121.12 MHz |
| single read level | 2 | 138.79 MHz | 108.51 MHz |
| single read level | 3 | 142.13 MHz | 105.93 MHz |
| single read level | 4 | 137.08 MHz | 100.10 MHz |
| three read levels | 1 | 147.19 MHz | 204.00 MHz |
| three read levels | 2 | 144.97 MHz | 212.68 MHz |
| three read levels | 3 | 141.66 MHz | 210.53 MHz |
| three read levels | 4 | 146.58 MHz | 215.66 MHz |

Both targets are met on every seed, `core_clk` by at least 18 % over 120 MHz.
The worst `core_clk` path on all four seeds is now in the statistics block, from
the position table to the delta register:

```
Info:   clk-to-q  4.10  4.10 Source counters.position_rom.0.0.DOA1
Info:      setup  0.00  6.79 Source counters.s4_delta_TRELLIS_FF_Q_3.DI
Info: 5.09 ns logic, 1.70 ns routing
```

The worst `qspi_sck` path is a full-period path from the bit counter into the
status launch flag, 4.64 to 4.90 ns against 15.2 ns.

| Path | Worst delay, four seeds |
|---|---|
| posedge qspi_sck to posedge core_clk (held request) | 4.08 ns |
| posedge core_clk to posedge qspi_sck (read data, synchronizer inputs) | 2.40 ns |

## Not checked

nextpnr reports the worst path of each clock only, so the register file's own
read path has no figure of its own here. It is shorter than 7.06 ns on every
seed, since the statistics path is the worst. The pins, the I/O registers and
the clock input were not placed, and hold was not reported separately.
