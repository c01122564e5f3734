# fumaria-bng session-steering card

Production image of a subscriber session-steering card on an LFE5U-85F-8 in
CABGA381. Four access gigabit ports bring PPPoE and L2TPv2 traffic. The card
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
| `doc/design_review.rst` | review findings with fixes and tests: the architecture (R1 to R12, C1 to C5), fragment reassembly (F1 to F13), the release scheduler and the QSPI read launch (W1 to W6, Q1), the power-up clear and counters (P1 to P5, K1 to K3), the receive input delay and hold (D1 to D6) |
| `doc/floorplan.rst` | placement of each unit against its banks, placement regions, utilization by unit, worst paths of each clock |
| `doc/models.rst` | Murphi models of the ordering rules |
| `doc/reference_model.rst` | Python reference model and stimulus file formats |
| `doc/testbench.rst` | top-level testbench, models and cases |
| `doc/parser.rst`, `doc/window.rst`, `doc/lookup.rst`, `doc/mac.rst`, `doc/register_bus.rst` | unit pages |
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
| `make sim-long` | eleven full-length runs of 2.5 to 5 ms of traffic at the stated rates, full windows, reassembled fragments and L2TPv3 included |
| `make coverage` | line coverage of `rtl/` over every run of the regression, with the figure of each unit |
| `make sim-netlist` | smoke case on the `synth_ecp5` netlist with the yosys ECP5 cell models; `make sim-netlist-fault` shows it failing on a planted fault |
| `make -f tb/top.mk sim-sweep` | board reset and PLL A lock loss stepped through the lookup pipeline, 81 runs each |
| `make sim-release` | the regression with the release-only runs (none today) |
| `make reset-faults` | one planted fault for each bound reset check and reset scenario |
| `make model` | Murphi models (installs rumur) |
| `python3 -m model.generate --case NAME --out DIR` | stimulus and expected output for a case |

`build/` holds every output; a stage is redone when the content of its inputs
changes.

## Status

Release 1.0 is commit e468c99. The figures below come from the release runs
made from clean clones of that commit (`runs/release-1.0-2026-12-22.md`,
`runs/pnr-2026-12-22-e468c99.md`), unless a line names another commit. Later
commits change documents and run records, two checks and one register clamp:
`make pins-check` also compares the pins with those frozen at the release, the
routed-run check takes hold from nextpnr's arrivals at every endpoint kind
(figures from that check run on the release's routed outputs,
`runs/hold-2026-12-22-e468c99.md`), and commit c0d2f15 lowers the hole timeout
ceiling from 151 to 126 ticks (30 us window bound below).

### Met

| Item | Evidence |
|---|---|
| Main path end to end | top-level regression, 45 of 45 runs pass: PPPoE and L2TPv2 from all four access ports to all four worker ports, in order per queue, every byte compared with the reference model, all 2,048 cells free and every port's frame count balanced at the end of every run (`make sim`) |
| Test command from a clean clone | `.ci/run` with an empty HOME at e468c99: 10 of 10 checks pass and 4 of 4 planted faults are caught in 11 min 4 s, beside the release runs |
| Outer fragment reassembly (R1, C2) | four reassemblies per port, `REASSEMBLY_CELL_LIMIT` 0 to 100 cells, reset 100 (four full-size datagrams), tag requested when the last fragment has arrived; `parser_tb` 6,238 checks; top-level runs `reassembly`, `reassembly_clock_stop`, `reassembly_core_pll`, `reassembly_lacs` (three LACs interleaved on every port, 42 of 42 reassembled); full-length `lacs`, 752 of 752 reassembled, no drop; review F1 to F13 |
| Full windows at line rate | `full_window`: 120 windows reach 55 entries while all four ports send at 97 % of line rate, each drains 48 entries in 1.044 us (46.0M releases a second), longest wait 12.767 us; `full_window_drops` with uncorrectable contexts and bad frames after tagging: 92 windows at 55 entries, every planned drop counted exactly; `refusal` fills a queue to 64 entries and the next frames are refused and counted (`REFUSED`) |
| 30 us window bound | derived at 29.50 us (0.50 us of margin) within the hole-burst limit of the window reference, with the hole timeout ceiling at 126 ticks and 18 cycles charged per map write, the largest charge that `reorder_tb` `map_write_charge` measures (c0d2f15, seeds 1 to 8); `reorder_tb` worst wait 24.1 us at c0d2f15; a top-level assertion measures every frame from tagging to release in every run, full-length runs included; longest wait in any release run 12.767 us; regression at c0d2f15 45 of 45, longest wait 12.811 us (`runs/wait-margin-2026-12-22.md`) |
| Full-length runs at the stated rates | `make sim-long`, 8 of 8 pass: minimum size at 4 x 1.488 Mpps over 256 queues, one session per port, hot queues, mixed sizes with out-of-order completion, host context writes, full windows with and without drops, reassembled fragments of several LACs; no unplanned drop, no growing backlog, SRAM 29.73M words a second at minimum size |
| Every unit at the top level | runs `mdio`, `remap`, `remap_wrap` (16 remaps wrap the map epoch), `seed_change`, `context_write` (a context read during its session's traffic and a write to a context that carries traffic), `inject`, `inject_rate`, `scrub`, `power_up`, `pause_each`, `tail_drop`, `overflow`, `overflow_whole`, `exhaust`, `hole_expiry` (R4), `lookup_reset_5/13/16` (R11), `rx_delay`, `registers`, `counters`; `make -f tb/top.mk sim-sweep`, board reset 81 of 81 with two lookups met in every cycle 0 to 16, PLL A lock loss 81 of 81 with every cycle 0 to 16 met by 20 lookups |
| Each reset alone, and the first cycle after it | runs `receive_reset`, `qspi_front_reset`, `tx_reset_offer`, `core_reset_host`, `worker_clock_stop`, `clock_stop`, `core_pll`, `tx_pll`, `board_reset`; `first_host` places a read and a write at the earliest core edge the interface allows after a core reset and asserts that edge; `register_reset_tb` places a read and a write behind each unit of the register bus in each cycle 0 to 10 after a core reset at the register file's own port; `worker_first_cycle` starts a PAUSE in the first receive cycle after a worker receive reset; 64 reset checks bound at every unit boundary, each shown failing on its own planted fault at fab25f6 (`make reset-faults`, 35 of 35 runs as expected, `runs/resets-2026-12-22.md`) |
| Power-up | the context table is cleared once after configuration with no error reported, and scrubbed with real error reports after every later core reset; `power_up` starts from random SRAM contents, checks the clean clear and then a PLL A relock that reports a planted uncorrectable context and corrects a single-bit error; `lookup_tb` 13,856 checks |
| Counters without gaps | every frame that starts on an access port counts once, received or discarded, checked per port after every run; worker receive discards cross as a Gray count (`mac_tb`); 106 of the 125 counters are compared with a value other than zero in at least one run, the other 19 listed with their reasons (`tb/top/uncovered_counters.txt`) |
| Line coverage | 98.29 % of the 3,795 source lines of `rtl/` covered by the regression, every unit at 96.04 % or more (`make coverage`) |
| Smoke test on the synthesized netlist | `make sim-netlist`: 456 checks pass on the `synth_ecp5` netlist with the yosys ECP5 cell models, every frame of the smoke case compared; `make sim-netlist-fault` catches a swapped EtherType (`runs/netlist-2026-12-21.md`) |
| RGMII receive capture | the 40 receive inputs pass DELAYF cells at 39 taps, read back from every packed bitstream by `make pnr`; each port's delay is trimmable by the host through `RX_DELAY[n]` (`rx_delay_tb`, top-level `rx_delay`), with the bring-up procedure in the interface specification |
| QSPI reads at 50 MHz | read data and output enable leave the I/O output registers on the rising edge; setup 10.5 ns and hold 3.5 ns at the host on the assumed figures; writes cut after edge 14 still take effect (C3) |
| PLL references | PLL A from C18 and PLL B from U16, each on its own dedicated input; the pin and bank plan is frozen |
| No unknown control output after reset | `make sim-icarus` (four-state, Icarus), shown failing on planted unknowns by `make sim-icarus-fault` |
| SECDED | every single- and double-bit error of the 144 bits on 12 patterns (`secded_tb`, 125,292 checks) |
| Ordering rules model-checked | `make model` at e468c99: 19 of 19 runs as expected within 300 s each (longest 191 s), the release model with the urgent FIFO included |
| Pin and bank plan | `make pins-check` on the LPF generated from the Trellis database, and against the pin, bank, IO_TYPE and bank voltage of every port bit frozen at release 1.0 (`constraints/frozen_pins.tsv`); 20 bad cases each rejected, and a plan rewritten together with its LPF caught |
| Planted faults | 4 of 4 caught (`tests/faults/table.tsv`), each judged only where its check passes on the clean design |
| Units out of context at a third over their clocks | parser 121.23 MHz (39162d9, worst of eight seeds), reorder 122.73 MHz (0fa7d2a; 112.01 MHz on seed 2 at c0d2f15, known issue 20), register bus 141.7 MHz, MACs 174.2 MHz (`core_clk`), worst of four seeds each (`runs/ooc-*.md`) |
| Full-size place and route | every clock met, no hold slack below the assumed skew, every crossing within its bound and the bitstream packed on the committed seed 1 (`core_clk` 102.6 MHz against 90, `tx_clk` 157.7 against 125) and on seeds 3 and 4 (`core_clk` 90.9 and 101.8); seed 2 misses `tx_clk` (known issue 1); 54,072 logic cells, 137 EBR, 173 I/O |
| Hold | worst hold slack 0.407 ns on seed 1 and 0.327 ns on seeds 2 to 4, the least arrival less the database hold of each endpoint against an assumed skew of 0.30 ns within one global clock; 78,489 of 79,425 endpoints checked, flip-flops, distributed and block RAM and I/O registers included (`scripts/pnr_report.py`, run by `make pnr`) |
| Clock-domain crossings bounded in the routed delays | 37 of 37 worst paths between clock domains within the bounds of the clock plan on each of the four seeds |
| Floorplan | `doc/floorplan.rst`: placement of each unit against its banks and clock inputs, the placement regions and their reasons, utilization by unit against the estimates, worst paths of each clock |

### Open

Known issues, each with its reason. None of them is hidden by an eased target.

1. Full-size timing: seed 2 of the four release seeds misses `tx_clk` at
   97.2 MHz, because the placer put read registers of worker port 0's
   transmit FIFO at column 8, 80 columns from their port. A region holding
   the worker MACs in the right half (commit 3e9405d) met every clock on seeds
   1 and 4 but cut seed 1 to 90.26 MHz on `core_clk`, and was reverted. Seed 3
   keeps only 0.9 % of `core_clk` margin (90.9 MHz, the release scheduler's
   P2 arbiter). Seeds 1 and 3 took 55 and 64 minutes to route, against 13 to
   25 minutes for the others; nextpnr's second router routed them in minutes
   but at 87.2 and 68.9 MHz. nextpnr's own hold check takes the global clock
   nets at zero delay.
2. Fragment reassembly limits (review F3, F4): fragments of one datagram that
   arrive on two access ports are not reassembled, and a datagram whose
   fragments arrive out of order is lost. A fifth concurrent datagram on a
   port goes to the exception queue. `PORT_SHARE` resets to 320 so that the
   packet buffer budget holds at the reset values (2,020 of 2,048 cells); the
   card accepts settings beyond `PORT_SHARE + REASSEMBLY_CELL_LIMIT <= 427`
   and then cuts frames as no-cell drops, which no top-level run covers with
   reassemblies open. A cell limit below 100, a fragment decided in the cycle
   its reassembly expires (counter 124), the refusal of a datagram, a bad or
   flushed fragment and a fragment without a free cell are tested in
   `parser_tb` only. The LAC cases use one datagram size of two fragments in
   order.
3. QSPI: the smallest read margin is 1.0 ns (the card's turn-off after CS_N
   rises, assumed figure A19). Seven dummy cycles suffice on the routed delays
   only, so only the reset value of 8 is safe at the bounds of the clock plan,
   and with 1 dummy cycle reads at 50 MHz are answered not ready. Hosts must not
   sample half a cycle late. The top-level QSPI model is zero-delay.
4. Data-sheet figures: the ECP5 family data sheet and its high-speed I/O
   technical note were searched for every FPGA figure of the budgets (A3, A5,
   A6, A9, A10, A11, A14, A15, A19) and the PLL phase detector minimum, and none
   was found in a readable copy, so all stay assumed and the margins are
   unchanged: RGMII transmit 0.2 ns, SRAM setup 0.32 ns and 0.49 ns, QSPI 1.0
   ns. The receive delay of 39 taps is the vendor's centred value as nextpnr
   records it; its margin of 0.5 ns rests on the assumed clock insertion and
   tap step (A20, A21) and on A3. The DELAYF direction and step edge are taken
   from the cell's description and are not measured on a board, the tap count
   read back is the card's own count, and the DELAYF simulation model does not
   delay data.
5. Hold: `make pnr` takes the hold slack of every endpoint within one clock
   from nextpnr's least arrival and the database hold (worst 0.327 ns on seeds
   2 to 4) against an assumed skew of 0.30 ns within one global clock (A22),
   which leaves 0.027 ns. The 806 crossings and 130 pin endpoints are not in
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
8. The 30 us bound closes at 29.50 us (0.50 us of margin) only without a
   backlog of urgent runs when map writes come at the host's fastest rate. The
   18-cycle charge per map write is the largest measured over the cases of
   `map_write_charge` and not a derived worst case, because a map write's hold
   sends an urgent run back through the retry FIFO behind urgent picks already
   made, whose runs then go first. A charge of 25 cycles or more would leave
   no bound at one write every 25 cycles. The full-window cases
   reach 55 entries at 97 % of line rate with nominal access clocks; 64 entries
   are reached only with runts (`refusal`), and two threads draining full
   windows at once, or a full window under a stalled free list, run in
   `reorder_tb` only. The release model checks the urgent FIFO with one queue;
   the two-queue urgent run does not finish within 300 s.
9. Counters: frames lost to a reset of their receive domain or of the core are
   not counted, the PHY error counter includes alignment errors, transmit
   underruns can only come from a FIFO reset, and 19 counters are not compared
   above zero at the top level, each listed with its reason. Counter coverage
   is judged from the run logs at the end of `make sim`.
10. Size against the estimates: the whole design takes 54,072 logic cells and
    137 EBR against the 50,600 LUTs and 146 EBR of the estimate, the four
    parsers 21,132 logic cells against 8,800 and the windows 10,640 against
    7,500 (`doc/floorplan.rst`). Nothing was padded or cut.
11. `INJECT_RATE` is a rate per bit, drawn once per 36-bit word at 36 times the
    rate, which equals the per-bit rate only below about 2^-10.
12. Power-up: the choice between clear and scrub rests on the ECP5 initial
    value of a flop without reset, not checked on hardware. The regression
    starts every run with the flag set, so only `power_up` and `lookup_tb` run
    the clear, and the netlist run never does (it sets the flop by its yosys
    cell name). Host context commands wait for the clear, 2.9 ms without
    traffic and longer with lookups, and a lock loss during it restarts it.
13. The statistics block loses no count only while host requests are at least
    9 core cycles apart, and the map write FIFO has no flow control; both are
    bound by the QSPI rate and checked by simulation assertions only.
14. While one queue's remap fence is in its check phase, a remap of a second
    queue slows the first queue's check to the background sweep, which can
    discard its ready frames for about 23 us longer.
15. Top-level coverage: no lookup or host access can reach the core in its
    first cycle after a core reset, so `first_host` uses the earliest edge the
    interface allows, and requests in the register file's first cycles after a
    reset are placed only by the unit testbench `register_reset_tb`; the
    lock-loss sweep covers cycles 0 to 16 over 20 lookups, not in one;
    `remap_wrap` wraps the epoch of one queue with 16 remaps under PAUSE,
    faster than the host rule allows;
    `context_write` makes one read and one write without a forced collision
    with a lookup in flight; hole expiry needs the window's internal timeout
    forced below the clamp; the four-state run carries no reset checks.
16. Line coverage: 65 source lines are not reached, 7 of them listed as
    unreachable; package functions and branches that hold an `$error`
    assertion are not measured by Verilator.
17. The netlist smoke test is two-state and zero-delay, uses testbench models
    for the block RAM and the I/O pads (the library's `DP16KD` has no
    behaviour), skips the scrub wait and carries no window-wait or reset
    checks. It takes about 15 min with synthesis, so it runs at release, not
    in CI.
18. Murphi runs keep 109 s of margin to the 300 s limit on a quiet machine
    (`messages-window` 191 s) and less under load; `hold` is checked with
    sequence numbers modulo 4 only.
19. CI time: 11 min 4 s at e468c99 beside the release runs, not measured on an
    idle machine; synthesis runs on one thread, and generated simulator files
    above 4 MB compile at `-O0`.
20. Out of context at c0d2f15 the reorder unit reaches 120.32, 112.01, 121.34
    and 125.68 MHz on seeds 1 to 4 and misses 120 MHz on seed 2, on the release
    decision behind the verdict block RAM with 2.83 ns of routing from the
    block RAM. The RTL of that path is unchanged. The same runs at 192ec36,
    before the ceiling of 126 ticks, reach 120.89 MHz or more. The P2 arbiter
    path moves between 118 and 123 MHz with small netlist changes. The parser
    keeps 1.23 MHz over 120 MHz on its worst of eight seeds.
21. `make reset-faults` and `make sim-netlist-fault` were not run at the
    release commit; their last runs are at earlier commits. The reset checks
    bound at unit boundaries do not include the receive delay control or the
    context table clear.
22. L2TPv3-over-IP outer headers, due after the first release, are not built.
