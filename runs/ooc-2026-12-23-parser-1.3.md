# Out-of-context timing of the parser for release 1.3, 23 December 2026

The parser of 01870b7 no longer holds a reassembly table. It sends a request
for every tunnel fragment to the shared reassembly unit, stores the fragment as
a segment and takes the hand-off of a completed datagram. It was synthesized
alone and placed and routed out of context on the LFE5U-85F-8 in CABGA381 with
the static placer at 120 MHz, seeds 1 to 4 side by side, one core each. Tools:
yosys 0.69, nextpnr-ecp5 0.11.1.

```
flow/ooc_parser.sh OUT 120 SEED      # parser, parser_store, two parser_fifo
```

The figure is the post-route `Max frequency for clock 'core_clk'` line, the
last of each log.

| Seed | 75e7d80 (release 1.2) | 01870b7 |
|---|---|---|
| 1 | 129.62 | 127.02 |
| 2 | 126.12 | 130.21 |
| 3 | 132.63 | 132.01 |
| 4 | 128.21 | 126.37 |

The 120 MHz target is met on all four seeds, so no timing fix followed. The
request register is loaded in the first cycle in `TAG` from flops of the
header steps, and the answer, the segment answer and the hand-off are taken
into registers in every cycle, without an enable from the unit's valid. Three
of the four worst paths are header steps of the receive side, as in release
1.2. Seed 3 ends in the request register, from the IP header end through the
subtraction that forms the start offset of a session first fragment. Logic
includes the clock-to-output and setup times, as in nextpnr's summary line.

| Seed | Worst path at 01870b7 | Logic, routing ns |
|---|---|---|
| 1 | `l2tp_offset` step flop to `front_byte` | 1.84, 6.04 |
| 2 | `fragment` flag to `fill_next` | 2.84, 4.84 |
| 3 | `ip_header_end` through `header_length` to `fragment_request` | 2.46, 5.11 |
| 4 | `fragment` flag to `fill_next` | 2.16, 5.76 |

| Resource | 75e7d80 | 01870b7 |
|---|---|---|
| LUT4 | 3,890 | 2,897 |
| CCU2C | 371 | 267 |
| TRELLIS_DPR16X4 | 126 | 67 |
| TRELLIS_FF | 2,600 | 2,481 |
| DP16KD | 1 | 1 |

A run of the same flow before two simulation fixes (the answer register read a
cycle after its capture, and a pad given to a class 6 record) gave 129.90 and
129.02 MHz on seeds 1 and 2.

## Simulation

`parser_tb` with `+no_fragments` passes 10,776 checks and fails none on seeds 1
to 5, with 40.1 to 41.0 cycles a minimum-size frame back to back and 27.1 to
27.7 for the minimum-size L2TPv3 frame. The full run fails: the reassembly cases
keep the expectations of the per-port table of release 1.2, the tagger model
gets a tag request of a datagram that those rules do not complete, gives no
grant, and the run ends at its 200 ms time-out with 5,903 passed and 92 failed.
With `+l2tpv3_only` it ends with 5,062 passed and 122 failed, all in the L2TPv3
reassembly cases and the end checks. Each of the four assertions of the fragment
path fired on a copy of the parser with one fault (the start record pushed at
the request, the segment report held valid, a result at every grant, the cell
limit flag formed without the new cell).

## Not run

The parser was not placed in the whole design, because `card_core` still
connects the ports of release 1.2. It was not simulated against the reassembly
unit itself. A lint run of four parsers connected to the unit of the unit
branch, outside the repository, showed no port or type mismatch.
