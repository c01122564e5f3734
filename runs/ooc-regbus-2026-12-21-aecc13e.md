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

## Full size

`make synth` and `make pnr SEED=n` of commit aecc13e (`--placer static`, the
pre-place script `flow/qspi_region.py`, no allow-fail option) for seeds 1 to
4, seeds 2 to 4 side by side. The netlist has 39,743 logic cells, 20,342 flip-flops, 134 DP16KD and
63 SIOLOGIC, four more than before, which are the `qspi_io` output and
tristate registers packed into their I/O cells. The routed-run check passed
on seeds 2 and 3, whose bitstreams packed, and failed on seeds 1 and 4 for
`core_clk` alone.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 88.2 | 94.2 | 94.7 | 89.8 |
| `tx_clk` | 125 | 142.3 | 147.4 | 155.9 | 161.6 |
| access `rxc`, lowest | 125 | 149.4 | 168.7 | 158.4 | 164.8 |
| worker `rxc`, lowest | 125 | 164.6 | 164.5 | 152.0 | 159.3 |
| `qspi_sck` | 50 | 140.3 | 134.1 | 131.4 | 134.9 |

```
seed 1 core_clk: 11.34 ns, 2.35 ns logic, 8.99 ns routing
  core.access[2].parse.start_records.pop -> core.access[0].parse.finish_records.pop
  through core.buffer.picked_request and core.windows.windows.m4_is_end
seed 2 core_clk: 10.61 ns, 2.35 ns logic, 8.27 ns routing
  core.access[2].parse.start_records.pop -> core.access[0].parse.finish_records.pop
seed 3 core_clk: 10.56 ns, 2.18 ns logic, 8.38 ns routing
  core.worker[3].framing.head_epoch -> core.windows.windows.m4_is_end
seed 4 core_clk: 11.14 ns, 2.18 ns logic, 8.96 ns routing
  core.worker[3].framing.head_epoch -> core.windows.windows.m4_is_end
```

The register file is no longer the worst `core_clk` path on any of the four
seeds, where it was on three of four at commit 6a234b5. The worst paths are now
the parser, packet buffer, reorder window and framer handshakes, mostly routing,
which were at 10.43 ns on seed 4 of 6a234b5 and come to 10.56 to 11.34 ns here
as the placement moved. They fail 90 MHz on seeds 1 and 4 by 0.23 and 0.03 ns.
These paths are outside the register bus and were not changed.

Crossings between `qspi_sck` and `core_clk`, worst of the four seeds: 3.45 ns
towards the core (bound 11.1) and 3.82 ns back (bound 20). The worst path from
the QSPI pins into `qspi_sck` flops is 3.39 ns (bound 10). Every crossing is
within its bound on every seed (37 of 37).

```
seed 2:
crossings within bound: 37 of 37; interface paths listed: 2
pnr check: passed, 0 failures
seed 1:
crossings within bound: 37 of 37; interface paths listed: 2
FAIL: clock $glbnet$core_clk at 88.18 MHz against 90.00 MHz
pnr check: FAILED, 1 failures
```

## Not checked

nextpnr reports the worst path of each clock only, so the register file's own
read path has no figure of its own, out of context or at full size. Out of
context it is shorter than 7.06 ns on every seed, since the statistics path is
the worst. The out-of-context runs placed no pins, I/O registers or clock
input, and hold was not reported separately. At full size the paths inside the
I/O cells and the pad buffers are not timed by nextpnr.
