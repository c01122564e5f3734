# Out-of-context timing of the parser with L2TPv3 over IP, 22 December 2026

The parser (`parser`, `parser_store`, `reassembly`, two `parser_fifo`) was
synthesized alone and placed and routed out of context on the LFE5U-85F-8 in
CABGA381 at 120 MHz, 90 MHz with a third of margin, with the flow of the
earlier parser runs. yosys 0.69, nextpnr-ecp5 0.11.1, seeds 1 to 4 side by
side (three at a time for runs 2 to 5 and 7, then seed 4) on a shared machine.
The baseline is the parser of release 1.0 (e468c99, whose parser sources are
those of 39162d9), run again the same way. It gives the figures of the earlier
record to the last digit, so the runs are repeatable.

```
yosys -p "read_slang rtl/common/steer_pkg.sv rtl/parser/parser_fifo.sv rtl/parser/parser_store.sv \
          rtl/parser/reassembly.sv rtl/parser/parser.sv --top parser; \
          synth_ecp5 -top parser -nowidelut -json parser.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq 120 --json parser.json --seed N
```

The change adds the L2TPv3 states of the receive side (session ID, one or two
cookie steps, sublayer), the four sampled settings, a 64-bit cookie register,
the 96-bit key in the start records and in the first-fragment fields of the
store side, the encapsulation of an open reassembly and a protocol bit in the
reassembly key.

## Cause and fix

Run 1, commit 40c7bd6, met 120 MHz on all four seeds, the worst by 1.09 MHz.
The L2TPv3 fields had been added to the chain table of the store side, which
grew by 50 bits an entry. After the fix of a first fragment that ends with its
PPP protocol and the move of the short first-fragment test to the session ID,
run 2 fell to 120.03 MHz on seed 1. Run 3 took the first-fragment fields out of
the chain table into a table of their own, written once per reassembly, which
left the chain table one write port and 24 fewer distributed RAMs. Seeds 1 and
3 then missed, at 118.93 and 115.38 MHz, on a path from `position` through the
compare of the header end with the IPv4 end (`tag_inconsistent`) and the push
into the write enable of the start record FIFO.

Run 4 compared the header end with the IPv4 end at every header step, a step
ahead, into a flop (`header_beyond`). Seed 3 then missed at 114.31 MHz on the
abort of the decision cycle, from the receive state through `rx_ready`, `take`
and `abort` into the start record push. Run 5, commit 2cce04a (run again as
run 6 with the Icarus cast, the same netlist), pushes every start record in the
cycle after its decision, as fragments already were, so the abort ends at a
flop. Seed 1 then missed at 118.34 MHz on a path from the FIFO head choice
(`pushed_head`) through the store side's `IDLE` decision into the address
register that yosys placed in front of the chain table read.

Run 7 registers the start record head once more after the choice
(`STAGED`), so that every decision of the store side on a record starts from
flops alone. A record is then seen by the store side two cycles after its
push, which costs no rate, because the receive side runs up to four frames
ahead. Seed 2 missed at 119.66 MHz on the store state through `end_new` and
`emit` into the enable of a word slot, the path family that the earlier parser
record names as the worst. Run 8, commit f70644d, formed the slot writes for an
emitted word and for none with `emit` selecting last, and seeds 2 and 4 fell to
114.88 and 115.39 MHz, on a path from the table's expiry requests through
`start_pop` into `fetch_word`. It was reverted in 0686260, which is the
netlist of run 7.

```
run 1, seed 4: Info: Max frequency for clock 'core_clk': 121.09 MHz (PASS at 120.00 MHz)
run 3, seed 3: ERROR: Max frequency for clock 'core_clk': 115.38 MHz (FAIL at 120.00 MHz)
               Source position_TRELLIS_FF_Q_2.Q ... Sink start_records.entry.0.4$DPRAM_COMB3.WRE
run 4, seed 3: ERROR: Max frequency for clock 'core_clk': 114.31 MHz (FAIL at 120.00 MHz)
               ... rx_ready_LUT4_Z.F ... rx_valid_LUT4_C.F ... start_records.push_LUT4_Z.F ...
run 6, seed 1: ERROR: Max frequency for clock 'core_clk': 118.34 MHz (FAIL at 120.00 MHz)
               Source start_records.pushed_head_TRELLIS_FF_Q.Q ... store.chain.0.16_DO ...
run 7, seed 2: ERROR: Max frequency for clock 'core_clk': 119.66 MHz (FAIL at 120.00 MHz)
               ... store.end_new_LUT4_Z.F ... Sink store.slot_word[3]_TRELLIS_FF_Q_6.CE
run 8, seed 2: ERROR: Max frequency for clock 'core_clk': 114.88 MHz (FAIL at 120.00 MHz)
               ... start_records.pop_LUT4_Z.F ... Sink store.fetch_word_TRELLIS_FF_Q_4.DI
```

## Results

| Seed | Release 1.0 | Run 1, 40c7bd6 | Run 2 | Run 3 | Run 4 | Run 6, 2cce04a | Run 7, 0686260 | Run 8, f70644d |
|---|---|---|---|---|---|---|---|---|
| 1 | 124.77 | 122.26 | 120.03 | 118.93 (fails) | 125.57 | 118.34 (fails) | 131.11 | 131.63 |
| 2 | 127.00 | 122.87 | 121.49 | 124.04 | 123.50 | 125.58 | 119.66 (fails) | 114.88 (fails) |
| 3 | 124.16 | 122.12 | 123.23 | 115.38 (fails) | 114.31 (fails) | 122.59 | 124.47 | 126.42 |
| 4 | 123.96 | 121.09 | not run | not run | not run | 121.30 | 120.25 | 115.39 (fails) |
| Worst | 123.96 | 121.09 | 120.03 | 115.38 | 114.31 | 118.34 | 119.66 | 114.88 |

Figures in MHz. Runs 2 to 4 were working states between the commits.

| Resource | Release 1.0 | Run 1, 40c7bd6 | Run 6, 2cce04a | Run 7, 0686260 | Growth at 0686260 |
|---|---|---|---|---|---|
| LUT4 | 3,818 | 4,174 | 3,894 | 3,866 | +48 |
| CCU2C | 361 | 367 | 371 | 371 | +10 |
| TRELLIS_DPR16X4 | 102 | 129 | 126 | 126 | +24 |
| Flip-flops | 2,154 | 2,367 | 2,369 | 2,523 | +369 |
| DP16KD | 1 | 1 | 1 | 1 | 0 |
| TRELLIS_COMB after packing | 5,414 | 5,950 | | 5,636 | +222 |

The parser at 0686260 misses 120 MHz on seed 2 by 0.34 MHz (0.3 %) and meets it
on seeds 1, 3 and 4, the worst of them by 0.25 MHz. It keeps 33 % over 90 MHz on
every seed. Three changes aimed at the reported paths (the registered header
compare with the pushes a cycle after the decision, the staged record head,
the split slot writes) each moved the worst path elsewhere rather than raising
the worst seed, and the spread between the seeds of one netlist is 7 to 17 MHz.
Of the states run on four seeds, 40c7bd6 alone met the target on all of them, but it
drops every reassembly whose first fragment ends with its PPP protocol. The
target is therefore listed as not met at 0686260, with 119.66 MHz as its best
worst-seed figure. The growth against release 1.0 is mostly the second head
register of the start records (about 150 flip-flops), the 96-bit key and the
cookie.

## Not run

Seeds 5 to 8, seed 4 of runs 2 to 4, the full-size place and route of the card
with this parser (the integration run takes 2cce04a) and any hold analysis
beyond what nextpnr reports.
