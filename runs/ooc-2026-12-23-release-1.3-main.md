# Out of context on main after release 1.2, 2026-12-23

The parser, the reorder unit and the framer were placed and routed alone at
2629dac, the merge of the reassembly unit, the reworked parser and framer, the
wider window entry, the pending map values and the sweeper fix, to check that
each still meets 120 MHz once the branches were combined. Commands
`flow/ooc_parser.sh`, `flow/ooc_reorder.sh` and `flow/ooc_framer.sh`
(`synth_ecp5 -nowidelut`, `--placer static`, 120 MHz), seeds 1 to 4 side by
side, one core each. The reassembly unit was placed alone at 3b0e039, whose
unit file is the one merged at 09bfda1 and landed (`runs/ooc-reassembly-2026-12-23.md`).

| Unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|---|---|
| Parser (one) | 127.02 | 130.21 | 132.01 | 126.37 | 2,897 | 2,481 | 67 | 1 |
| Reorder unit | 123.98 | 124.36 | 128.60 | 124.35 | 12,228 | 5,479 | 438 | 53 |
| Framer (one) | 162.68 | 155.13 | 147.47 | 151.54 | 966 | 771 | 32 | 0 |
| Reassembly unit (3b0e039) | 135.83 | 135.34 | 143.55 | 142.33 | 7,655 | 5,737 | 362 | 0 |

The parser and the framer give the figures of their own branches (01870b7 and
42caa9c) to the hundredth: the merge changed the parser only in the cast of a
request's class and encapsulation, and the framer not at all. The reorder unit
has lost margin against release 1.2 (129.40, 131.49, 126.17 and 128.63 MHz at
6f10284): it grew by about 2,000 LUT4 and 900 flip-flops for the pending map
values and by 12 entry memories. Its worst paths:

| Seed | From | To |
|---|---|---|
| 1 | urgent FIFO block RAM output | `urgent_source` |
| 2 | tagger queue register | `arm_valid` |
| 3 | `map_busy_next` | `group_choice_held` |
| 4 | `map_busy_next` | `group_choice_held` |

A run of the sweeper fix alone (311667a, with the map path of ca43d52) had
missed seed 4 at 116.60 MHz on a release pipeline path; with the map path of
the final map write unit all four seeds pass.

Not run: the lookup, the register bus and the MACs, which did not change, and
hold, which the out-of-context flow does not report.
