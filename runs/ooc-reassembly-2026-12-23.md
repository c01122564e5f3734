# Reassembly unit out of context, 23 December 2026

The reassembly unit of release 1.3 (`reassembly_unit`, 32 entries, one job at a
time) was synthesized alone and placed and routed out of context on the
LFE5U-85F-8 in CABGA381 at 120 MHz, the target that the parser and the other
units close against for the 90 MHz core clock. `flow/ooc_reassembly.sh` runs
yosys 0.69 `synth_ecp5 -nowidelut` once and nextpnr-ecp5 0.11.1 with
`--out-of-context --placer static` on seeds 1 to 4 side by side, one core each.
Commit e00da4c meets 120 MHz on all four seeds with 11.7 % or more to spare,
and 3b0e039, the same logic written so that Icarus elaborates it, with 12.8 %
or more. The script exits with an error when a seed misses or its log
has no core_clk figure, as it did for runs 1 to 6, 11 and 13 to 16 below.

```
flow/ooc_reassembly.sh build/ooc-head 120
seed 1: Max frequency for clock 'core_clk': 144.20 MHz (PASS at 120.00 MHz)
seed 2: Max frequency for clock 'core_clk': 135.69 MHz (PASS at 120.00 MHz)
seed 3: Max frequency for clock 'core_clk': 139.96 MHz (PASS at 120.00 MHz)
seed 4: Max frequency for clock 'core_clk': 134.07 MHz (PASS at 120.00 MHz)
```

## Resources

| Resource | 62c5757 | 08b0e6c | e00da4c | 3b0e039 |
|---|---|---|---|---|
| LUT4 | 7,590 | 7,662 | 7,671 | 7,655 |
| CCU2C | 409 | 418 | 418 | 418 |
| TRELLIS_DPR16X4 | 362 | 362 | 362 | 362 |
| Flip-flops | 5,692 | 5,693 | 5,737 | 5,737 |
| DP16KD (EBR) | 0 | 0 | 0 | 0 |
| TRELLIS_COMB after packing | 10,914 | 11,008 | 11,017 | 11,001 |
| TRELLIS_RAMW after packing | 362 | 362 | 362 | 362 |

The distributed RAM holds the entry records (eight segments an entry with their
order, lengths and cells, 32 rows), the tag request fields of the first
fragments (32 rows) and the free queue (64 rows). The keys of the 32 entries
are 2,592 of the flip-flops, because the key compare of every entry is made in
parallel in one registered cycle. The four registered requests at the input
hold another 992. No block RAM is used. In the out-of-context run of the parser
with reassembly, the per-port table and its store side added about 1,700 LUT4
to each parser.

## Cause and fix

The first version, f851799, reached 75 to 82 MHz. Its worst path ran from the
due entry of the expiry through a 32-way mux of the entry state and the pending
count into the pick of the next job, and from there into the ready flops of the
inputs. The next source is now picked a cycle ahead into a register, leaving
out a source that may be taken in the current cycle, and an expiry is revalidated
in its own EXPIRE cycle instead of at the pick.

The second run reached 98 to 101 MHz on the choice of the entry that a new
datagram opens, written as four loops of overriding assignments, which
synthesis kept as a chain of about 50 muxes. The choice is now made from
registered free and idle flags with lowest-set encoders, and the due entry the
same way (89a2ba6). The third run, 101 to 113 MHz, ended in three places: the
number of the matching entry behind a 32-deep priority chain, the free queue
count behind the push decision, and `held_cells` behind the walk. The matching
entry is the OR of the matching numbers, because at most one entry matches, and
the push and the released cells are registered.

The fourth and fifth runs (95 to 122 MHz, then 102 to 112 MHz) ended in the
decisions of COMMIT and REPORT, which reached the enables of the entry flops,
the 560-bit working record and the write ports of the memories. In 3b1daf5 the
entry flops, keys and memories are written a cycle after the decision from
registers that hold until the next job is loaded, and the free and idle flags
are loaded with the value after that write. Assertions check that no MATCH or
READ meets a write still pending. The working record takes the stored record in
CHECK without an enable from the decision. A ninth fragment leaves the record
unchanged, and any other drop only adds a pending segment that the drop walk
skips.

The sixth run, 4f760ed, reached 114 to 119 MHz. The insertion of the new
segment into the order had been moved into COMMIT, fed by compares registered
in CHECK, and the lowest-set encoder had been changed from a 32-bit add to a
prefix OR, which had put a carry chain into the pick. The remaining path ran
from the entry state mux through the open hit and the new slot into the
enables of the working record. bb1a8f2 registers the open hit in READ and
meets the target on all four seeds (123.70, 122.43, 126.31 and 125.75 MHz).
75dd83c adds a report's cells to `held_cells` a cycle earlier, in the cycle
that registers the segment answer, and meets it again.

Two later changes of function put seeds 3 and 4 within 0.6 % of the target and
then seed 2 below it. 0a70cf1 frees a dropped entry at its expiry only once its
timer has ended (120.64 and 120.05 MHz on seeds 3 and 4 with that fix alone, on
the slot decode in CHECK) and finds the slot of a new segment and the report's
oldest pending segment in READ, from the memory output. The length check of
010ade0 is made by the fragment that completes the headers and the total, and
compares an entry field with a bound formed from the request in SELECT, which
took the header mux and the 18-bit add off seeds 2 to 4. That run missed seed 2
at 114.19 MHz, because the search for the pending segment in READ still
compared each slot with the entry's count behind the memory read. 62c5757
clears the pending flags at an opening, so the search needs only the flags and
ports, and an assertion checks that no flag beyond the slots is set.

| Run | Commit | Change | Worst path | Seeds 1 to 4 (MHz) |
|---|---|---|---|---|
| 1 | f851799 | first version | expiry check into the pick and the input ready flops | 81.75, 82.29, 74.65, 80.68 |
| 2 | uncommitted | pick registered a cycle ahead | choice of the opening entry, a chain of overrides | 98.16, 101.12, 99.39, 101.49 |
| 3 | 89a2ba6 | opening and due entry by lowest-set encoders, walk order shifted | matching entry number, free count, `held_cells` | 100.97, 109.87, 112.57, 109.60 |
| 4 | uncommitted | matching entry as an OR, push and released cells registered, memories written late | decisions into the entry flops and the record's enables | 121.58, 95.10, 107.65, 111.23 |
| 5 | 3b1daf5 | entry flops written late, stored record loaded in CHECK | slot compares through the order insertion, the pick's carry chain | 102.42, 111.83, 107.92, 105.99 |
| 6 | 4f760ed | order inserted in COMMIT, prefix-OR encoder | entry state through the new slot into the record's enables | 119.46, 114.16, 117.22, 113.82 |
| 7 | bb1a8f2 | open hit registered in READ | stored record's enables in CHECK | 123.70, 122.43, 126.31, 125.75 |
| 8 | 75dd83c | reported cells counted at the segment answer | stored record's enables in CHECK | 124.33, 123.12, 125.31, 123.03 |
| 9 | uncommitted | dropped entry freed only after its timer | slot decode into the record's enables | 128.78, 129.40, 120.64, 120.05 |
| 10 | 0a70cf1 | new slot and pending segment found in READ | header mux and add of the length check | 130.80, 132.96, 122.10, 121.82 |
| 11 | 010ade0 | length check against a bound from SELECT | pending segment search behind the memory read | 124.52, 114.19, 122.90, 121.82 |
| 12 | 62c5757 | pending flags cleared at an opening | overlap compares into `order_bad`, state mux into `new_slot` | 131.63, 128.62, 132.50, 127.98 |
| 13 | 08b0e6c | length check at every request, as merged | overlap compares into `order_bad`, state mux into `new_slot`, pending segment search into `mine_first` | 118.33, 126.53, 119.32, 118.37 |
| 14 | cbbc70f | free paths, entry freeing and timer turn as specified | pending segment search into `mine_first`, overlap compares into `order_bad` | 124.42, 123.70, 114.64, 118.25 |
| 15 | uncommitted | open hit from the match, oldest pending segment picked in REPORT | overlap compares into `order_bad`, walk into the link enables | 128.53, 122.97, 127.84, 119.67 |
| 16 | uncommitted | order causes ORed in COMMIT | the serial search of the oldest pending segment into the record's enables | 122.22, 121.08, 119.33, 132.00 |
| 17 | e00da4c | pending segments registered in READ, two-level first-set decode in REPORT | nine LUT levels from a pending count flop (seed 4) | 144.20, 135.69, 139.96, 134.07 |
| 18 | 3b0e039 | record fields and event bits selected through whole copies, for Icarus | the source pick's carry chain into `pick` (seed 2) | 135.83, 135.34, 143.55, 142.33 |

The length check made at every request (8cc12ab, merged in 08b0e6c) left the
unit below the target on seeds 1, 3 and 4 at 118.33 to 119.32 MHz. It was not
run out of context before the merge. The fixes that follow it change the free
of a bad segment, the free of a dropped chain after its last link, the freeing
of a dropped entry at its last report and the count of the timer's turn. They
moved the misses to seeds 3 and 4 (run 14) on the same three paths as before:
the search for the port's oldest pending segment behind the record memory read,
the state mux behind `job_entry` into `new_slot`, and the overlap compares into
`order_bad`.

e00da4c takes each of them apart without adding a cycle to any job. The open
hit of a request is taken in SELECT from the match and a registered open flag
per entry, because only a matched entry can be open. The order check registers
its twelve causes in CHECK, and COMMIT ORs them. The port's pending segments are
registered in READ from the memory output and the oldest is picked in REPORT.
Run 15 picked it from the registered record with the serial search of the loop,
which put nine LUT levels in front of the record's enables (run 16). The
two-level decode, each bit against the OR of the bits below it, meets the target
with 11.7 % or more to spare.

## Four-state build

Icarus Verilog 13 stopped on the unit with 84 elaboration errors, so the
four-state run of the card (`make sim-icarus`) could not be built. It selects
no field or element of a struct member array by a variable index
(`work.segment[walk_slot].pending`), no bit of a packed element chosen by a
variable index (`job_events[job_port][RE_DROP]`), and wants a cast where an
enum is assigned from a `?:` choice. In 3b0e039 the segments and order of the working and read
records are copied whole into `segment_list_t` variables and indexed there, a
segment is changed on a copy of its record and written back whole, a job sets
its events in one vector that is placed at its port at the end (the opener's
for an expiry), the result events are ORed in, and the enum choices are
if-else. No line of the unit benches changes. Synthesis gives the same 5,737
flip-flops and 16 LUT4 fewer. 8b6fcec, the commit before, synthesizes to the
same counts as e00da4c.

| Check | Before (8b6fcec, seeds of e00da4c) | 3b0e039 |
|---|---|---|
| `make sim-icarus` | 84 errors in the unit | 24 passed, 0 failed |
| `make sim-icarus-fault` | not built | host_irq_n and worker_led reported, 24 passed, 2 failed |
| `reassembly` unit bench | 26 passed, 2 failed (cell_limit, random) | the same lines, at the same cycles |
| `reassembly_unit_smoke` | passed | passed, same lines |
| `reassembly_early_handoff` | in_order fails on the copy, as required | the same |
| `make lint` | not run | clean |
| Seeds 1 to 4 at 120 MHz (MHz) | 144.20, 135.69, 139.96, 134.07 | 135.83, 135.34, 143.55, 142.33 |

The lowest seed of 3b0e039, seed 2, ends in the pick of the next source, which
the rewrite did not touch.

```
clk-to-q  0.40  0.40 Source segment_ready_TRELLIS_FF_Q_3_DI_LUT4_Z_C_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
logic     0.35  2.40 Source segment_ready_TRELLIS_FF_Q_3_DI_LUT4_Z_A_LUT4_B_Z_CCU2C_S0_CIN_CCU2C_COUT$CCU2_COMB0.FCO
setup     0.00  7.39 Source pick_TRELLIS_FF_Q_1.DI
Info: 2.21 ns logic, 5.18 ns routing
Info: Max frequency for clock 'core_clk': 135.34 MHz (PASS at 120.00 MHz)
```

The cell_limit and random cases of the unit bench fail before and after the
rewrite, because `held_cells` reaches the count that the bench expects in the
cycle after a segment answer one to three cycles late.

## Report lines

Seed 4 of e00da4c, the lowest of the four. The path starts at a pending count
flop of the entry table and runs through nine LUT levels, 1.84 ns of logic and
5.62 ns of routing.

```
clk-to-q  0.40  0.40 Source pending_after_LUT4_Z_72_A_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI.Q
routing   1.51  1.90 Net pending_after_LUT4_Z_72_A_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q[1] (50,54) -> (54,50)
setup     0.00  7.46 Source job_hit_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_1_C_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 5.62 ns routing
Info: Max frequency for clock 'core_clk': 134.07 MHz (PASS at 120.00 MHz)
```

Seed 1 of 08b0e6c, the first miss of run 13, ends in `order_bad` from
`job_stop`, as run 12 did with more slack.

```
clk-to-q  0.40  0.40 Source job_stop_TRELLIS_FF_Q_1.Q
setup     0.00  8.45 Source order_bad_TRELLIS_FF_Q.DI
Info: 2.67 ns logic, 5.78 ns routing
ERROR: Max frequency for clock 'core_clk': 118.33 MHz (FAIL at 120.00 MHz)
```

The lines below are those of run 12.


Seed 4 of 62c5757, the lowest of the four. The path starts at the end of the
new fragment in 8-byte units (`job_stop`), runs through the overlap compare
with one segment of the entry (a carry chain), the OR of the
checks and ends at `order_bad`, 2.44 ns of logic and 5.38 ns of routing.

```
clk-to-q  0.40  0.40 Source job_stop_TRELLIS_FF_Q_3.Q
routing   1.34  1.74 Net job_stop[3] (80,38) -> (80,28)
logic     0.33  2.70 Source $nextpnr_CCU2C_129$CCU2_COMB0.F
routing   1.07  4.55 Net below_..._LUT4_B_Z[3] (82,28) -> (74,32)
setup     0.00  7.81 Source order_bad_TRELLIS_FF_Q.DI
Info: 2.44 ns logic, 5.38 ns routing
Info: Max frequency for clock 'core_clk': 127.98 MHz (PASS at 120.00 MHz)
```

Seed 1 ends in the same register. Seeds 2 and 3 end at the reset input of
`new_slot`, from `job_entry` through the 32-way state mux of READ, at 7.78 and
7.55 ns.

## Not run

card_core instantiates the unit from 08b0e6c on, but the card with it was not
placed and routed in these runs, so no full-size figure exists for it. Hold was
not analysed beyond what nextpnr reports out of context. The synthesized netlist
was not simulated. The fixes of runs 14 to 17 were checked with
`reassembly_unit_smoke` in Verilator on the RTL only, not with the top-level
testbench.

The rewrite of 3b0e039 was checked by the unit benches, whose lines match those
of 8b6fcec cycle for cycle, and by the four-state run, which covers the first
three frames of the smoke case. The Verilator regression of the card was not
run on it. An equivalence check of the two versions in yosys (`equiv_make` and
`equiv_induct` on the unit with its memories mapped to flip-flops) was stopped
unfinished after ten minutes, so the equal function rests on simulation.
