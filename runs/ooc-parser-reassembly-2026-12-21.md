# Out-of-context timing of the parser with reassembly, 21 December 2026

One `parser` with its reassembly table (`parser_store`, `reassembly`, two
`parser_fifo`) was synthesized alone and placed and routed out of context on the
LFE5U-85F-8 in CABGA381 at 120 MHz, 90 MHz with a third of margin, as the run
of the parser without reassembly was. yosys 0.69, nextpnr-ecp5 0.11.1, at most
three runs at a time.

```
yosys -p "read_slang rtl/common/steer_pkg.sv rtl/parser/parser_fifo.sv rtl/parser/parser_store.sv \
          rtl/parser/reassembly.sv rtl/parser/parser.sv --top parser; \
          synth_ecp5 -top parser -nowidelut -json parser.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq 120 --json parser.json --seed N
```

## Resources

| Resource | Without reassembly | With reassembly |
|---|---|---|
| LUT4 | 2,027 | 3,733 |
| CCU2C | 200 | 342 |
| TRELLIS_DPR16X4 | 52 | 102 |
| Flip-flops | 1,138 | 1,893 |
| DP16KD | 1 | 1 |
| TRELLIS_COMB after packing | 2,891 | 5,273 |

The EBR count is unchanged. The distributed RAM added holds the stored part of
the four reassemblies in the store side. The table of the receive side (keys of
80 bits, counts, timers) and the per-entry checks are in flip-flops and LUTs.
Four parsers now take about 21,100 TRELLIS_COMB against the 8,800 LUTs that the
requirements estimate for them.

## Timing

The first routed run reached 66.8 MHz. Each change below took the path that the
previous run reported.

| Run | Change | Worst path reported | Fmax |
|---|---|---|---|
| 1 | first version | key match, entry's header length, 17-bit add and compare, action | 66.84 MHz (seed 1) |
| 2 | order and length checks of every entry registered in the wait cycle | start record, chain table, prefix, plan of the first word | 95.66 MHz (1) |
| 3 | `PREPARE` cycle before a fragment is stored | receive abort into the decision and the table write | 95.27 MHz (1) |
| 4 | decision independent of an abort in its own cycle | decision into the start record write | 92.93 MHz (1) |
| 5 | entry choice for a new first fragment registered | length compare of the header into the decision | 98.99 MHz (1) |
| 6 | header consistency left out of the decision cycle | decision into the start record write | 99.98 MHz (1) |
| 7 | record of a fragment registered, pushed a cycle later | decision into the table update | 108.21 MHz (1) |
| 8 | table updated in the cycle after the decision | start record, chain table, free | 121.24, 114.31, 119.83, 118.46 MHz (1 to 4) |
| 9 | immediate record without the decision, IPv4 length compares in parallel | decision into the registered record | 108.35, 106.08 MHz (2, 4) |
| 10 | record built after the decision from the registered decision | store side, free to `fetch_word` | 113.68, 123.55 MHz (2, 4) |
| 11 | first ring word of a fragment found in `PREPARE` | allocation and answer into the release count | 111.93, 111.48 MHz (1, 2) |
| 12 | plan of `PREPARE` shared with the plan after the tag word, release count a cycle late | decision into the expiry guard | 110.61, 111.25 MHz (1, 2) |
| 13 | expiry guard on the decision cycle removed | IP header length into the entry length checks | 117.77, 123.70, 119.42, 123.09 MHz (1 to 4) |
| 14 | payload length and header end registered | start record read into `fetch_word` | 123.46, 112.73, 126.44, 114.77 MHz (1 to 4) |
| 15 | the same logic written for Icarus 13 (enum ternaries as `if`, whole chain entries read and written) | start record read into `fetch_word` | see below |

Runs 8 to 15 moved the worst path between the decision, the record and the
store side's start, and the seeds scatter by up to 12 MHz between runs of the
same logic depth. Run 15 adds no logic level, but its whole-entry writes cost
about 220 LUT4, and it happens to place better on all four seeds.

Run 15 on four seeds, commit d2c864e:

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 120.05 MHz | start record read pointer to `store.fetch_word` |
| 2 | 123.90 MHz | start record read pointer to `store.fetch_word` |
| 3 | 123.44 MHz | `reassembly_request` to the enables of `store.slot_word` |
| 4 | 122.74 MHz | start record read pointer to `store.fetch_word` |

```
seed 1: Info: Max frequency for clock 'core_clk': 120.05 MHz (PASS at 120.00 MHz)
```

The target is met on all four seeds, on seed 1 by 0.05 MHz. Run 14, logically
the same, missed it on two seeds by up to 6.1 %, so the margin rests on
placement. The worst paths start at the store side's own record FIFO and end
at `fetch_word`, which is loaded from the start record, incremented by every
fetch and set again in `PREPARE`. Loading `fetch_word` from a register of the
start record one cycle later is the next change if a full-size run misses. The
parser is not placed at full size with this version.

## Not run

The full-size place and route of the card with the new parser, and any hold
analysis beyond what nextpnr reports.
