# fumaria-bng session-steering card

Production image of a subscriber session-steering card on an LFE5U-85F-8 in
CABGA381. Four access gigabit ports bring PPPoE, L2TPv2 and L2TPv3-over-IP traffic. The card
strips the outer headers, finds the session in a 64K-entry SECDED context table
in an external 512K x 36 SRAM, hashes it to one of 256 worker queues, tags each
frame with a per-queue sequence number, reorders in 64-entry windows and sends
it out one of four worker ports. All RTL is SystemVerilog.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | data path, rates and sizes, every format bit by bit, parser rules, ordering and ownership |
| `doc/interface.rst` | top-level ports, QSPI protocol, register map, outcome of colliding requests |
| `doc/pins.rst` | pin and bank plan (generated from the Trellis database) |
| `doc/clocks.rst` | clocks, PLL settings, clock-domain crossings, reset of each domain |
| `doc/timing_budgets.rst` | RGMII, SRAM, QSPI and MDIO budgets with their assumptions |
| `doc/design_review.rst` | review findings with fixes and tests: the architecture (R1 to R12, C1 to C5), fragment reassembly (F1 to F13), the release scheduler and the QSPI read launch (W1 to W6, Q1), the power-up clear and counters (P1 to P5, K1 to K3), the receive input delay and hold (D1 to D6), L2TPv3 over IP (L1 to L4), the wait bound by construction (B1 to B4), reassembly across access ports and queue map writes (X1 to X4), and where the specification departs from the plan |
| `doc/floorplan.rst` | placement of each unit against its banks, placement regions, utilization by unit, worst paths of each clock |
| `doc/models.rst` | Murphi models of the ordering rules and of the reassembly unit |
| `doc/reference_model.rst` | Python reference model and stimulus file formats |
| `doc/testbench.rst` | top-level testbench, models and cases |
| `doc/parser.rst`, `doc/framer.rst`, `doc/window.rst`, `doc/lookup.rst`, `doc/mac.rst`, `doc/register_bus.rst` | unit pages |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which CI (`.ci/run`) calls from a clean checkout, is

    make test

It runs, and reports each of: Verilator lint of the whole design, the pin
check, the Python unit tests and unit testbenches, the top-level regression in
Verilator, the short four-state run in Icarus, `synth_ecp5` of the whole
design, packing for the device, and the planted-fault checks. The tools
(yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator, Icarus) are those
of the machine image; `.ci/run` installs the Python packages of
`requirements.txt`.

Outside CI:

| Command | What it does |
|---|---|
| `make release` | every release run below side by side from one checkout, each logged in `build/release` (`scripts/release.sh`) |
| `make pnr SEED=n` | place and route of the whole design for LFE5U-85F-8 CABGA381 with the LPF and the placement regions, the routed-run check (clocks, hold, crossings), the bitstream and the read-back of the receive input delays |
| `make sim-long` | thirteen full-length runs of 2.5 to 8 ms of traffic at the stated rates, full windows, reassembled fragments across access ports and L2TPv3 included |
| `make coverage` | line coverage of `rtl/` over every run of the regression, with the figure of each unit |
| `make sim-netlist` | smoke case on the `synth_ecp5` netlist with the yosys ECP5 cell models; `make sim-netlist-fault` shows it failing on a planted fault |
| `make -f tb/top.mk sim-sweep` | board reset and PLL A lock loss stepped through the lookup pipeline, 81 runs each |
| `make sim-release` | the regression with the release-only run `l2tpv3_resets_scrub`, which waits for the end of a scrub |
| `make reset-faults` | one planted fault for each bound reset check and reset scenario |
| `make model` | Murphi models (installs rumur) |
| `python3 -m model.generate --case NAME --out DIR` | stimulus and expected output for a case |

`build/` holds every output; a stage is redone when the content of its inputs
changes.

## Status

Release 1.2 is commit 6bf95d3. Every figure in the release notes and the Met
table comes from the release runs made from clean clones of that commit
(`runs/release-1.2-2026-12-23.md`), unless a line names another commit.
Release 1.1 was commit 64254fe (`runs/release-1.1-2026-12-22.md`).

Main has moved on from release 1.2 with the changes of release 1.3 that are
built so far: reassembly across access ports and in any order, queue map
writes spaced by the card, and the test cases of the wait bound and of the
parser settings. It also holds four mends of the RTL and the PLL setting (the
SRAM deselected through a core reset, header bytes beyond the IPv4 total
length, a 100 Mb/s receive clock read as lost, and the SRAM command setup),
whose RTL is that of a7f5ff8 and is placed and routed on seeds 1 to 4. Release
1.3 is not made: the out-of-context runs of every unit at the release commit
and the release runs are open. The table below gives what was run on main and
at which commit; the known issues are those of main.

### Main since release 1.2

| Change | What was run, and where |
|---|---|
| Reassembly across access ports and in any order (review X1, X2, X4) | one `reassembly_unit` of 32 entries (four of each access port, 16 shared) replaces the four per-port tables: any order, any port, up to eight segments aligned to 8 bytes of the IP payload, linked at completion and handed to the parser of the completing fragment; a first fragment that is not session data is stored whole behind a pad and its datagram reaches the exception queue whole (class 6); the framer skips the start offset, rotates by one byte and follows segment ends; end report, window entry and descriptor carry the start offset and the chain's cell count (12 more EBR); `REASSEMBLY_CELL_LIMIT` 0 to 128, reset 128, `PORT_SHARE` reset 294 (budget 4 x 294 + 360 + 4 x 128 = 2,048); counter 118 is `REASSEMBLY_OVERLAP_DROPS` |
| Model before RTL | `models/reassembly.m`, two access ports: four configurations pass (up to 3,600,611 states, 83 s) and 17 counterexample runs each find their failure (`runs/model-reassembly-1.3-2026-12-23.md`, model at f0f892e) |
| Top-level runs | `make sim` 78 of 78 at a4a8dcd (75 of 75 at 3fd7a50), every byte compared with the reference model, all 2,048 cells free and every port's frame count balanced at the end of every run, counter coverage passed: the 62 runs of release 1.2 (the cases with outer fragments regenerated for the new rules, each change named in its commit) and 13 new ones, `reassembly_cross_ports`, `reassembly_last_first`, `reassembly_lacs_ports`, `reassembly_l2tpv3_ports` (1,600-byte frames, cookie and sublayer), `reassembly_lag_burst` (X2), `reassembly_shared_exhausted`, `reassembly_exceptions_last_first` (X1), `reassembly_drops`, `reassembly_refusal`, `reassembly_stop_ports`, `reassembly_receive_reset_ports`, `reassembly_resets` and `remap_fast`, and since 3fd7a50 `clear_resets`, `padding_flags` and `slow_clock`; `make sim-icarus` without unknown control outputs |
| Full-length runs | `make sim-long` 13 of 13 at 9a43cdd (RTL of a7f5ff8) with the figures of 3fd7a50, and at 3fd7a50 in 539 s with seven jobs (`runs/long-2026-12-23-main.md`): `reassembly_lag_hash` (1,400 datagrams at 88 % of the four links, 1,048 across ports, every one joined, longest wait 0.256 us), `reassembly_min_fragments` (64-byte fragments at 1.4846 Mpps on each port, 99.77 % of the wire, 6,200 datagrams joined, no receive overflow), `lacs` and `l2tpv3_fragments` as before, longest window wait of all 13 runs 12.744 us as in release 1.2 |
| Unit testbenches | `reassembly_tb` 28 of 28 (written from the specification; its nine planted faults each caught against the unit of 62c5757), `reassembly_unit_smoke`, `reassembly_early_handoff` (the bench catches a hand-off before the last link), framer cases 286 checks and `framer_chain` 419, `reorder_tb` 36 of 36 on seeds 1 to 5 with the cases of X3 and of known issue 23, `reorder_map_writes_tb` 6 of 6, `parser_tb` 13,022 checks at a7f5ff8 (12,439 at 3fd7a50) with the real reassembly unit on its port (fragment cases rewritten for the new rules, each changed expectation named in its commit, 13 planted faults each caught by `make -f tb/unit/unit.mk parser_faults` on the bench's own tree before it was merged) and its settings case (L2TP port and session prefix written in every cycle around 800 frame starts; a parser copying one cycle early fails 599 checks); all in the test command at 3fd7a50 except the reorder seeds 2 to 5 and the parser faults, run by hand; the parser faults were not run again at a7f5ff8 |
| Out of context at 120 MHz, seeds 1 to 4 | reassembly unit at 3b0e039: 135.83, 135.34, 143.55, 142.33 MHz (`runs/ooc-reassembly-2026-12-23.md`); reorder unit and framer at 2629dac: 123.98, 124.36, 128.60, 124.35; 162.68, 155.13, 147.47, 151.54 MHz (`runs/ooc-2026-12-23-release-1.3-main.md`); parser at a7f5ff8: 143.68, 137.67, 140.13, 145.45 MHz (`runs/pnr-2026-12-23-a7f5ff8.md`) |
| Queue map writes spaced by the card (review X3) | pending values replace the 16-entry map write FIFO: the newest write of a queue replaces an older pending value and keeps its due time, applied in due order at least 25 cycles apart and 900 cycles after the queue's last application; `QUEUE_MAP_PENDING` (0x0008) counts the pending queues; longest write to application 1,829 cycles at the register bus rate, 7,303 with all 256 queues pending; the wait bound has no term from the host; top-level `remap_fast` writes one queue every 2 us during its traffic |
| SRAM deselected through a core reset | the clear's load of the write engine is gated by the lookup unit's synchronized reset, so a board reset or a PLL A lock loss during the power-up clear issues no SRAM command once the writes already issued have completed, and the clear restarts at context 0; top-level `clear_resets` allows seven `sram_clk` edges after the reset and fails on the RTL of 97bd448 (4,013 writes in one reset) (`runs/tests-reset-clock-2026-12-23.md`) |
| Header bytes beyond the IPv4 total length | every decision of an IPv4 frame taken from a byte beyond its total length is a malformed drop without a tag or fragment request: L2TP flags in the Ethernet padding (T set, a version other than 2, a first fragment that is not session data) and an odd PPP protocol byte beyond the end, which was a PFC drop; reference model and parser reference changed alike; top-level `padding_flags` (six 64-byte frames and first fragments on one port among session traffic) and the padding cases of `parser_tb` fail on the RTL of 97bd448 (32 and 130 failures) (`runs/tests-padding-2026-12-23.md`) |
| 100 Mb/s receive clock read as lost | the clock monitor's heartbeat is an edge every 32 receive cycles, 256 ns at 125 MHz and 1.28 us at 25 MHz, against `LOSS_CYCLES` of 1 us, so every clock below about 32 MHz reads as lost (MAC reference, Clock-loss monitor); top-level `slow_clock` runs access port 1 and then worker port 2 at 25 MHz for 60 us, each counted once with its interrupt and rejoining 101.3 and 99.8 us after 125 MHz returns, and fails on the RTL of 97bd448 (17 failures) |
| SRAM command setup | `sram_clk` leaves its ODDRX1F 0.28 ns ahead of the OREG command outputs (Trellis speed 8) and its 12 mA drive up to 0.1 ns earlier again (assumption A25), so `SRAM_PHASE` is 9 (2.50 ns, 81°), the only lag accepted besides 10: margins 0.22 ns for command setup at the part, 7.99 hold, 0.49 and 3.92 ns for read setup and hold at the FPGA (interface timing budgets, SRAM); `lookup_tb` 14,076 checks and every top-level run at that phase, with the SRAM model of `lookup_tb` taking the clock's lead |
| Parser fragment request timing | the request's tag fields load as parsed whatever the session flag, because the store side takes them only from a session hand-off; the parser alone at 120 MHz reaches 143.68, 137.67, 140.13 and 145.45 MHz on seeds 1 to 4 at a7f5ff8 (`runs/pnr-2026-12-23-a7f5ff8.md`) |
| Full-size place and route | a7f5ff8 (the RTL of main): every clock, hold and the 37 crossings met, 40 of 40 receive delays read back at 39 taps and the bitstream packed on all four seeds, `core_clk` 94.00, 103.07, 98.15 and 102.05 MHz and `tx_clk` 149.52, 176.34, 169.92 and 154.73 MHz against 90 and 125 on seeds 1 to 4, worst hold slack 0.327 ns; 65,691 of 83,640 logic cells, 150 EBR, 173 I/O; router 922 to 3,200 s with the four seeds side by side; seed 2 of bbb2e02 had missed at 86.84 MHz on the parser's fragment request reset, removed by a7f5ff8 (`runs/pnr-2026-12-23-a7f5ff8.md`, placement `runs/pnr-a7f5ff8-seed1.png`); earlier netlists of main in `runs/pnr-2026-12-23-main.md` |
| Netlist smoke test | `make sim-netlist` at a4a8dcd, `SRAM_PHASE` 9 in the netlist: 454 checks pass; `make sim-netlist-fault` not run again |
| Reset faults | `make reset-faults` at a4a8dcd and at 97bd448 alike: 34 of 35 runs as expected, 64 checks bound; `transmit_ready_held` is caught, but not by the check its row names (known issue 21) |
| Reset sweeps | `make -f tb/top.mk sim-sweep` at 9a43cdd: board reset 81 of 81 with one lookup met in every cycle 0 to 16, PLL A lock loss 81 of 81 with every cycle 0 to 16 met by 20 lookups |
| Test command | `.ci/run` from a clean clone of a4a8dcd with an empty HOME: 10 of 10 checks pass and 4 of 4 planted faults are caught in 541 s beside the netlist smoke run (492 s at 3fd7a50, beside one place-and-route run) |

### Release notes, 1.2 against 1.1 (64254fe)

| Change | Effect |
|---|---|
| Wait bound by construction | a map write holds only the queue it writes (steps 0 to 7), the urgent stage parks a held staged queue, every reservation that becomes the head arms a second HOLE table in three cycles, decisions and waiting picks take the tail again, and the sweeper skips a queue whose run has served its word (SERVED). The window reference derives the bound with no measured term: 2,155 cycles (23.9 us) with map writes at the fastest host rate and no urgent work ahead, within 29.50 us up to 87 urgent runs ahead with writes and 131 without. Host rule: 10 us between two writes of one `QUEUE_MAP` entry. Clamp 85 to 126 ticks and reset value 112 ticks unchanged. Design review B1 to B4 |
| Release scheduler timing | the P2 compare by group and member, a registered release compare, the held one-hot loaded without an enable and masked by one flop for each group of 16 queues (the single `map_busy` net to 256 queues set seed 3 of 1cfc50b at 91.88 MHz) |
| Parser timing | record FIFO flags, the cookie clear and the store side's copy of the expiry requests start at flops of the side that uses them; the word slots are a ring written at a registered tail; the fetch registers load in every IDLE cycle; the UDP port and the session prefix reach each parser through a copy of its own, so their compares stay beside the parser |
| Lookup timing | the engine load and the clear's turn are decided from the result flags, not from the write mask, which took 11 LUT levels into the enable of about 170 flops |
| Receive reset count | a frame whose first word is in the receive FIFO when a receive reset empties it counts as `RX_DISCARDS` of its port |
| Top-level runs | 62 regression runs (52 in 1.1) and the release-only `l2tpv3_resets_scrub`; `make release` now runs `make sim-release` |
| `VERSION` | 0x00010002 |
| Checks | `make release` runs `make sim-release`; `flow/ooc_parser.sh` places the parser alone; simulation assertions check the held one-hot against the held queue, the lookup's load decisions against its write masks, and that every parser compare sees the settings of the frame's start cycle, each seen to fail on a planted copy |

### Release notes, 1.1 against 1.0 (e468c99)

| Change | Effect |
|---|---|
| L2TPv3 over IP | IPv4 protocol 115 on ports where `L2TPV3_CONTROL[p]` enables it: 32-bit session ID, cookie of 0, 4 or 8 bytes, optional sublayer, session ID 0 as a control message (class 3), `L2TPV3_SESSION_PREFIX` with sessions outside it whole on the exception queue (class 5), encapsulation 3 with a 96-bit key (LAC address and cookie), the IP protocol in the reassembly key, L2TP over UDP control as class 3 and L2TPv3 data over UDP as class 5; `VERSION` 0x00010001; review L1 to L4 |
| Parser | start records pushed a cycle after the decision and their head registered once more; a first fragment that ends with its PPP protocol opens its reassembly (L2TPv2 too) |
| Transmit FIFOs | read side of fixed latency with the PDPW16KD output register, the four RAMs held near their worker pins (`flow/regions.py`), so seed 2's 80-column enable of 1.0 cannot recur |
| Window bound | hole timeout ceiling 151 to 126 ticks; 18 cycles a map write measured by `reorder_tb` `map_write_charge`; bound 29.50 us, 0.50 us of margin |
| Register file after reset | answers not ready until the receive delay controllers end their load (`register_reset_tb`) |
| Checks | `make pins-check` fails on a pin, bank, IO_TYPE or bank voltage that differs from release 1.0; the hold check takes every endpoint kind whose hold the routed data gives; `make reset-faults` and `make sim-netlist-fault` run at release |

### Met

| Item | Evidence |
|---|---|
| Main path end to end | top-level regression, 62 of 62 runs pass in the test command: PPPoE, L2TPv2 and L2TPv3 from all four access ports to all four worker ports, in order per queue, every byte compared with the reference model, all 2,048 cells free and every port's frame count balanced at the end of every run (`make sim`); `make sim-release` 63 of 63 with `l2tpv3_resets_scrub` |
| Test command from a clean clone | `.ci/run` with an empty HOME: 10 of 10 checks pass and 4 of 4 planted faults are caught in 670 s, beside `make release` |
| L2TPv3 over IP | runs `l2tpv3_mixed`, `l2tpv3_keys`, `l2tpv3_exceptions`, `l2tpv3_reassembly`, `l2tpv3_header_only`, `l2tpv3_registers`, `l2tpv3_resets`, and new in 1.2 `l2tpv3_refusal`, `l2tpv3_hole`, `l2tpv3_exhaust` (no-cell drops) and `l2tpv3_decision` (settings written between a frame's start and its decision); `l2tpv3_resets_scrub` waits for the scrub's end; `parser_tb` 11,406, `lookup_tb` 14,076, `register_bus_tb` 4,774 checks in the test command |
| Full-length runs at the stated rates | `make sim-long`, 11 of 11 pass: minimum size at 4 x 1.4866 Mpps over 256 queues (PPPoE, one session a port, hot queues, L2TPv3 with an 8-byte cookie and the sublayer, all three encapsulations mixed), mixed sizes, host context writes, full windows with and without drops, reassembled fragments of several LACs in L2TPv2 and in L2TPv3; no unplanned drop, longest wait 12.744 us, SRAM 29.73M words a second at minimum size; every figure as in release 1.1 |
| Full windows at line rate | `full_window`: 120 windows reach 55 entries at 97 % of line rate, each drains 48 entries in 1.044 us (46.0M releases a second); `full_window_drops`: every planned drop counted exactly; `refusal` fills a queue to 64 entries |
| 30 us window bound | derived by construction with no measured term: 2,155 cycles (23.9 us) with map writes at the fastest host rate and no urgent work ahead, within 29.50 us up to 87 urgent runs ahead with writes and 131 without (window reference); `reorder_tb` 31 of 31 cases on seeds 1 to 5 at 6f10284, every wait checked against the derived bound of its own conditions, and the B1 to B3 cases fail on the release 1.1 RTL; a top-level assertion measures every frame from tagging to release in every run; `map_hold` longest wait 23.000 us (`runs/top-cases-2026-12-22.md`) |
| Outer fragment reassembly (R1, C2) | four reassemblies per port, `REASSEMBLY_CELL_LIMIT` 0 to 100 cells; runs `reassembly`, `reassembly_clock_stop`, `reassembly_core_pll`, `reassembly_lacs`, `reassembly_sizes` (2 to 5 fragments), `reassembly_exhaust` (`PORT_SHARE + REASSEMBLY_CELL_LIMIT` above 427 with reassemblies open), `l2tpv3_reassembly`, `l2tpv3_header_only`; full-length `lacs` and `l2tpv3_fragments`, no drop; review F1 to F13 |
| Every unit at the top level | runs `mdio`, `remap`, `remap_wrap`, `seed_change`, `context_write`, `inject`, `inject_rate`, `scrub`, `power_up`, `pause_each`, `tail_drop`, `overflow`, `overflow_whole`, `overflow_ports`, `overflow_stop`, `late_verdicts`, `exhaust`, `hole_expiry` (R4), `map_hold`, `lookup_reset_5/13/16` (R11), `rx_delay`, `registers`, `counters`; `sim-sweep`: board reset 81 of 81 with one lookup met in every cycle 0 to 16, PLL A lock loss 81 of 81 with every cycle 0 to 16 met by 20 lookups |
| Each reset alone, and the first cycle after it | runs `receive_reset`, `qspi_front_reset`, `tx_reset_offer`, `core_reset_host`, `worker_clock_stop`, `clock_stop`, `core_pll`, `tx_pll`, `board_reset`, `first_host`, `worker_first_cycle`; `register_reset_tb` 1,178 checks; 64 reset checks bound, each shown failing on its own planted fault (`make reset-faults`, 35 of 35 runs as expected) |
| Counters without gaps | every frame that starts on an access port counts once, checked per port after every run, L2TPv3 included; frames emptied from a receive FIFO by a receive reset count as `RX_DISCARDS`; 112 counters compared above zero at the top level; counter coverage passed |
| Line coverage | 98.22 % of the 4,044 source lines of `rtl/` over 62 runs, every unit 96.56 % or more (`make coverage`) |
| Smoke test on the synthesized netlist | `make sim-netlist` 456 checks pass; `make sim-netlist-fault` catches its planted fault |
| Ordering rules model-checked | `make model` 29 of 29 configurations as expected (14 pass, 15 find their counterexample), longest 101 s of 300 |
| Pin and bank plan | `make pins-check`: 173 pins as frozen at release 1.0, the constraint file identical to that of e468c99 |
| Units out of context | parser at 75e7d80 129.62, 126.12, 132.63 and 128.21 MHz, reorder unit at 6f10284 129.40, 131.49, 126.17 and 128.63 MHz and lookup at 6bf95d3 135.89, 121.55, 136.93 and 141.74 MHz against 120 on seeds 1 to 4 (`runs/ooc-2026-12-22-release-1.2.md`); register bus and MACs as in release 1.0 (`runs/ooc-*.md`) |
| Full-size place and route | every clock, hold and crossing bound met and the bitstream packed on all four seeds: `core_clk` 94.6, 95.6, 98.0 and 95.0 MHz against 90 (5 % over 90 on each), `tx_clk` 162.8, 172.7, 166.3 and 158.8 against 125; router 715, 686, 532 and 597 s; 57,360 logic cells, 137 EBR, 173 I/O; 40 of 40 receive delays read back at 39 taps on each |
| Hold | worst slack 0.327 ns within one clock (seed 3, a block RAM input), 0.407 ns on seeds 1, 2 and 4, against an assumed skew of 0.30 ns; 85,479 of 86,447 endpoints checked (flip-flops, distributed and block RAM write ports, I/O registers), 838 crossings and 130 pin endpoints not |
| Clock-domain crossings | 37 of 37 worst paths between clock domains within the bounds of the clock plan on each seed |
| Floorplan | `doc/floorplan.rst`: placement by unit, regions, utilization by unit, worst paths of each clock, from seed 1 of the release |

### Open

Known issues, each with its reason. None of them is hidden by an eased target.

1. Full-size timing margin: every seed of release 1.2 keeps 5 % over 90 MHz,
   but seed 1 only by 0.07 MHz (94.57) and seed 4 by 0.48 MHz (94.98), and the
   four seeds of one netlist spread over 3.4 MHz (release record, section
   Release runs before 6bf95d3). Main at a7f5ff8 meets every clock, hold and
   crossing on seeds 1 to 4, with `core_clk` at 94.00, 103.07, 98.15 and
   102.05 MHz, so seed 1 keeps 4.4 % over 90 MHz, below the 5 % that release
   1.2 kept on every seed, and the four seeds spread over 9.1 MHz
   (`runs/pnr-2026-12-23-a7f5ff8.md`). The worst paths are routing-bound: the
   packet buffer's block RAM output, without its output register, into
   `read_data` on seeds 1 and 3, and a parser's store side into its link
   enable or the tagger on seeds 2 and 4. Seed 2 of bbb2e02 had missed at
   86.84 MHz on each parser's fragment request reset, which a7f5ff8 removed.
   The earlier worst paths of release 1.2 were
   routing-bound: parser 2's finish record count into the tagger, the packet
   buffer's block RAM on the left edge into its output register 80 to 90
   columns away, and a release scheduler path. The parsers are spread over 45
   to 78 rows each: regions that held their RAMs cost a lookup path, and
   whole-parser regions did not legalise with the static placer. The transmit
   FIFO regions of `flow/regions.py` are needed for `tx_clk`, the PDPW16KD
   output register's bit order is taken from the cell's description, not
   checked on a device, and nextpnr's own hold check takes the global clock
   nets at zero delay.
2. Reassembly across access ports (review X1, X2, X4) is built on main, run
   at the top level and in full-length runs, but not yet part of a release. A
   session whose datagrams can complete on another access port needs the
   any-port flag of its context, because the lookup checks the port of the
   completing fragment. The reference model refuses cross-port outcomes that
   change when a port's events come 1 us early or late or with the timer at
   either end, so two fragments of one datagram that reach the unit in one
   cycle are tested only in `reassembly_tb` and the Murphi model; the 1 us and
   the backlog margin of `remap_fast` are estimates, not derivations. The
   unfragmented length is checked against `MAX_FRAME_LENGTH` as it is at each
   request; a value lowered while a datagram is open applies to its later
   fragments only. A fragment that finds no free cell on another port than
   the one opening its datagram is tested by a model unit test, not at the top
   level. Fragments that arrive after their datagram timed out or completed
   open a new entry that times out. The card accepts settings beyond
   `PORT_SHARE + REASSEMBLY_CELL_LIMIT <= 422` and then cuts frames as no-cell
   drops. The Murphi model stops at three fragments a datagram and has no
   cycle model of the unit's pipeline; the unit's job rate under saturation
   with every datagram dropped by its timer (14 cycles a fragment against
   15.1) is derived, not driven.
3. QSPI: the smallest read margin is 1.0 ns (the card's turn-off after CS_N
   rises, assumed figure A19). Seven dummy cycles suffice on the routed delays
   only, so only the reset value of 8 is safe at the bounds of the clock plan,
   and with 1 dummy cycle reads at 50 MHz are answered not ready. Hosts must not
   sample half a cycle late. The top-level QSPI model is zero-delay.
4. Data-sheet figures: the ECP5 family data sheet and its high-speed I/O
   technical note were searched for every FPGA figure of the budgets (A3, A5,
   A6, A9, A10, A11, A14, A15, A19) and the PLL phase detector minimum, and none
   was found in a readable copy, so all stay assumed: RGMII transmit 0.2 ns,
   SRAM setup 0.22 ns at the part and 0.49 ns at the FPGA, QSPI 1.0 ns. The
   0.22 ns rests also on A25, the assumed lead of the 12 mA `sram_clk` over
   the 8 mA command outputs (up to 0.1 ns), which neither the data sheet nor
   the Trellis database gives, and the write-to-read bus-free figure of 2.62
   ns takes the controller's turn-off as a data output, although its tristate
   path in the database is up to 0.09 ns later. The receive delay of 39 taps is the vendor's centred value as nextpnr
   records it; its margin of 0.5 ns rests on the assumed clock insertion and
   tap step (A20, A21) and on A3. The DELAYF direction and step edge are taken
   from the cell's description and are not measured on a board, the tap count
   read back is the card's own count, and the DELAYF simulation model does not
   delay data.
5. Hold: `make pnr` takes the hold slack of every endpoint within one clock
   from nextpnr's least arrival and the database hold (worst 0.327 ns on seed
   3 of 6bf95d3, a block RAM input, 0.407 ns on the other seeds) against an
   assumed skew of 0.30 ns within one global clock (A22), which leaves 0.027
   ns at the worst seen. The 838 crossings and 130 pin endpoints are not in
   that check, the ODDRX1F data hold is assumed (A24), and endpoints reached
   from several clocks are checked with every arrival because nextpnr does
   not tell their launching clocks apart. Before this check the reported
   slack carried the clock-to-output twice (0.655 ns, review D5).
6. The interface timing budgets carry the routed fabric delays of the QSPI
   pins only. nextpnr reports no pad-buffer or clock-insertion delay and does
   not time the RGMII and SRAM I/O logic.
7. One session index can be looked up once every 15 core cycles (6.0M a
   second). An any-port session fed at full rate from all four ports would
   exceed that.
8. The 30 us bound is derived with no measured term, and from main on the
   card keeps the host rule itself: writes of `QUEUE_MAP` become pending values
   applied at least 25 cycles apart and 900 cycles after their queue's last
   application (review X3), so the bound has no term from the host. It still
   rests on a backlog of at most 87 urgent runs ahead of a head under map
   writes (131 without), which needs more than 87 lost verdicts or end reports
   within 14 us; `burst_limit_no_writes` reaches 121 of the 131, because the
   testbench's lost frames hold their 2,048 cells until the drain. A
   `HOLE_TIMEOUT` lowered while holes wait counts against that limit
   (`lowered_timeout`). In `map_write_charge` frames of ordinary windows leave
   up to 224 cycles later under writes of urgent queues than without writes;
   the bound charges writes only to urgent work (`+ordinary_strict` fails). The
   full-window cases reach 55 entries at 97 % of line rate with nominal access
   clocks; 64 entries are reached only with runts (`refusal`). The QSPI host
   model still reports two writes of one entry closer than 10 us, which the
   interface no longer forbids; `remap_fast` turns that report off.
9. Counters: a frame cut by a receive clock loss before its first word entered
   the receive FIFO, frames that start while a receive domain is held in
   reset and frames lost to a core reset are not counted (interface
   specification, Counters). Transmit underruns can only come from a FIFO reset, and 13 counters are not
   compared above zero at the top level: stale-epoch and fence discards of
   each worker port (compared only as their sum), transmit underruns of each
   worker port and counter 124. Counter coverage is judged from the run logs
   at the end of `make sim`.
10. Size against the estimates: release 1.2 takes 57,360 logic cells and
    137 EBR at 6bf95d3 (seed 1) against the 50,600 LUTs and 146 EBR of the
    estimate, the four parsers 22,339 logic cells against 8,800 and the
    windows 12,437 against 7,500 (`doc/floorplan.rst`). Main takes 48,441
    LUT4, 3,605 CCU2C, 1,232 TRELLIS_DPR16X4, 35,713 flip-flops and 150 EBR
    at synthesis (fc1e8fd) against 41,232 LUT4, 29,561 flip-flops and 137 EBR
    at 6bf95d3, and 65,601 logic cells of 83,640 placed (1693e83): the
    reassembly unit takes 7,655 LUT4 and 5,737 flip-flops (its 32 keys alone
    2,592), about 4,600 LUT4 more than the four tables it replaces, the
    framers 350 LUT4 more each, the pending map values about 2,000 LUT4 and
    one EBR, and the wider window entry 12 EBR. Nothing was padded or cut.
11. `INJECT_RATE` is a rate per bit, drawn once per 36-bit word at 36 times the
    rate, which equals the per-bit rate only below about 2^-10.
12. Power-up: the choice between clear and scrub rests on the ECP5 initial
    value of a flop without reset, not checked on hardware. The regression
    starts every run with the flag set, so only `power_up` and `lookup_tb` run
    the clear, and the netlist run never does (it sets the flop by its yosys
    cell name). Host context commands wait for the clear, 2.9 ms without
    traffic and longer with lookups, and a lock loss during it restarts it.
13. The statistics block loses no count only while host requests are at least
    9 core cycles apart, and the pending map values need writes at least two
    cycles apart; both are bound by the QSPI rate and checked by simulation
    assertions only.
14. While one queue's remap fence is in its check phase, a remap of a second
    queue slows the first queue's check to the background sweep, which can
    discard its ready frames for about 23 us longer.
15. Top-level coverage: no lookup or host access can reach the core in its
    first cycle after a core reset, so `first_host` uses the earliest edge the
    interface allows, and requests in the register file's first cycles after a
    reset are placed only by the unit testbench `register_reset_tb`; the
    lock-loss sweep covers cycles 0 to 16 over 20 lookups, not in one;
    `remap_wrap` now spaces its 16 remaps 10.1 us apart to keep the host
    rule (its `+map_burst` option breaks it and is reported 15 times);
    `context_write` makes one read and one write without a forced collision
    with a lookup in flight; hole expiry needs the window's internal timeout
    forced below the clamp, except in `map_hold`; the four-state run carries
    no reset checks. The inputs of `l2tpv3_refusal`, `l2tpv3_hole`,
    `l2tpv3_exhaust`, `overflow_ports`, `late_verdicts` and
    `reassembly_sizes` were not each seen to fail a check on a planted bad
    input; they reuse scenarios and the model comparison of runs that were.
16. Line coverage: 98.22 % of 4,044 source lines at 6bf95d3 (72 not
    reached, 7 of them listed as unreachable; `rtl/mac` 96.56 %, `rtl/parser`
    96.75 %); package functions and branches that hold an `$error` assertion
    are not measured by Verilator.
17. The netlist smoke test is two-state and zero-delay, uses testbench models
    for the block RAM and the I/O pads (the library's `DP16KD` has no
    behaviour), skips the scrub wait and carries no window-wait or reset
    checks. It takes about 15 min with synthesis, so it runs at release, not
    in CI.
18. Murphi: `make model` runs 29 configurations, the longest 101 s in the
    release run, beside synthesis and the simulator build but before the place
    and route (at a load of 12 to 23 the verifier ran about half as fast).
    Three larger release-model combinations (bad end reports with the urgent
    stage and map writes, hole expiry with two queues and map writes, marks
    with two queues and the urgent stage) ran past or near 300 s and were cut;
    the release model keeps the 32-cycle sweep period only in `release-urgent`
    and covers MAP, fences and STAMP in the message model or as inputs (models
    reference).
19. CI time: 670 s at 6bf95d3 beside `make release` on this machine, 541 s
    at 6f10284 and 599 s at 75e7d80 in the same way, 453 s at adb028e (which
    changes only documents after 6bf95d3) on the idle machine, and 939 s at 64254fe on
    another machine, so the figures are not comparable; synthesis runs on one
    thread, and generated simulator files above 4 MB compile at `-O0`.
20. Out of context on main the reassembly unit (3b0e039), the reorder unit
    and the framer (2629dac) and the parser (a7f5ff8, 137.67 MHz or more)
    meet 120 MHz on seeds 1 to 4, the
    reorder unit with 3.98 MHz of margin at the narrowest where release 1.2
    had 6.17 (`runs/ooc-2026-12-23-release-1.3-main.md`), but the
    out-of-context figures do not predict the full-size paths: the parser's
    fragment request path passed at 126.37 MHz or more alone at 2629dac, yet
    missed 90 MHz on seed 2 of bbb2e02 at full size (known issue 1). The lookup meets 120
    MHz at 6bf95d3 with 1.55 MHz of margin on seed 2; the lookup, the register
    bus and the MACs were not placed alone on main.
21. The reset checks bound at unit boundaries do not include the receive
    delay control or the context table clear. The count of bound checks (64)
    is compared only by `make reset-faults`, outside CI, and the
    `count_events` fault guards only a clear. On main (97bd448 and a4a8dcd)
    `make reset-faults` gives 34 of 35 runs as expected: with
    `transmit_ready_held` planted, framer 0 still offers a word in the first
    core cycle after the transmit reset, so `tx_reset_offer` fails on the
    `fifo_write` reset assertion and on the FIFO-ready check instead of on the
    missing offer that the fault's row expects.
22. L2TPv3 coverage at the top level: session ID 0 under prefix 0 is not
    run; a settings write lands at one point between a frame's start and its
    decision per port (`l2tpv3_decision`), every cycle only in `parser_tb`;
    `l2tpv3_resets` checks `SCRUB_STATUS` while the scrub runs and waits for
    its end only in the release-only `l2tpv3_resets_scrub`.
23. Wait-bound cases on main (`reorder_tb`, seeds 1 to 5, window reference):
    every longest wait is within its bound, `arming_release_offsets` by 1 cycle
    and `burst_limit_no_writes` by 2 at the narrowest; under `+bound_writes`
    seed 5 of `staged_urgent_writes` misses its scenario (no write finds its
    queue staged), and a fault where the urgent stage never parks a held queue
    still gives no wait over its bound. `sweep_served_entry` reaches its
    scenario in one trial a seed, placed by a measured release latency. The
    receive discard Gray crossings have no bound check of their own beyond the
    crossings of the routed check.
24. The parser settings at the frame start are checked in every cycle around
    800 frame starts in `parser_tb`, and a parser that copies them one cycle
    early fails 599 checks; no top-level run writes them in that window.

25. The framer frees a chain only after its last read has returned, but no
    testbench or assertion can show a free that comes a few cycles early: a
    freed cell goes to the back of the 2,048-deep free list, so it is not
    reused within those cycles (`framer_chain` passes on such a copy).
26. `first_host` numbers the core edges after a reset from the time divided
    by the measured clock period, now rounded once; counting `core_clk`
    edges directly would not depend on the period
    (`runs/first-host-2026-12-23.md`).
27. Routing takes longer on main: the router ran 922 to 3,200 s on one core
    at a7f5ff8 (four seeds side by side, beside simulations) and 889 to 2,757
    s at earlier commits of main, against 532 to 715 s for release 1.2, at 79 %
    of the logic cells, so a full-size seed takes about an hour.
28. The reference model and the top-level runs of queue map writes: the
    25-cycle spacing between queues, more than one pending value and a core
    reset with values pending are checked in the model's unit tests and in
    `reorder_tb`, not at the top level, because the model refuses writes of
    two queues within about 1 us of each other during traffic.
29. Receive clocks between the monitor's threshold of about 32 MHz and 125
    MHz are taken as running and sampled as at 1000BASE-T, and clocks between
    about 31 and 33 MHz can read either way (MAC reference, Limits).
    `slow_clock` runs 25 MHz only, and no run takes a clock between 25 and
    125 MHz.
30. Header bytes beyond the IPv4 total length: the padding cases whose bytes
    read as a complete L2TPv2 data header with an even protocol were malformed
    before the mend too, so they cannot fail on the RTL of 97bd448. In
    `parser_tb` a padding frame whose own checks fail is also counted once as
    a passed dropped frame.
31. `tb/top/run_times.txt`, which orders the top-level runs by their time,
    has no entry for about 14 runs added since release 1.2, so `make sim`
    starts them as if they were the longest.