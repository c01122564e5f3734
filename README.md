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
| `doc/design_review.rst` | review findings with fixes and tests: the architecture (R1 to R12, C1 to C5), fragment reassembly (F1 to F8), the release scheduler and the QSPI read launch (W1 to W5, Q1) |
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
| `make pnr SEED=n` | place and route of the whole design for LFE5U-85F-8 CABGA381 with the LPF, the routed-run check, then the bitstream |
| `make sim-long` | five full-length runs of at least 2 ms of traffic at the stated rates (`runs/long-2026-12-21.md`) |
| `make -f tb/top.mk sim-sweep` | board reset stepped through the lookup pipeline, 81 runs |
| `make reset-faults` | one planted fault for each bound reset check and reset scenario |
| `make model` | Murphi models (installs rumur) |
| `python3 -m model.generate --case NAME --out DIR` | stimulus and expected output for a case |

`build/` holds every output; a stage is redone when the content of its inputs
changes.

## Status

Figures below come from commit c3cadbd for the full-size run and the
regression, unless a line names another commit. The run records in `runs/`
name their own commits.

### Met

| Item | Evidence |
|---|---|
| Main path end to end | top-level regression, 36 of 36 runs pass: PPPoE and L2TPv2 from all four access ports to all four worker ports, in order per queue, every byte compared with the reference model, all 2,048 cells free and every port's frame count balanced at the end of every run (`make sim`) |
| Outer fragment reassembly (R1, C2) | built in the parser, four reassemblies and 40 cells per port, tag requested when the last fragment has arrived; `parser_tb` 6,165 checks, top-level runs `reassembly`, `reassembly_clock_stop`, `reassembly_core_pll`; message model with reassembly passes (`runs/model-reassembly-2026-12-21.md`); review F1 to F8 in the design review |
| Every unit at the top level | runs `mdio`, `remap` (C5, a second remap during the fence), `seed_change`, `context_write`, `inject`, `inject_rate`, `scrub` (PLL A relock with planted contexts), `pause_each`, `tail_drop`, `overflow`, `overflow_whole`, `exhaust`, `hole_expiry` (R4), `lookup_reset_5/13/16` (R11) and `make -f tb/top.mk sim-sweep`, 81 of 81 runs, a reset in each cycle 0 to 16 of a lookup (`runs/reset-sweep-2026-12-21.md`) |
| Each reset alone | runs `receive_reset`, `qspi_front_reset`, `tx_reset_offer`, `core_reset_host`, `worker_clock_stop`, `clock_stop`, `core_pll`, `tx_pll`, `board_reset`; 68 reset checks bound at every unit boundary in every run, each shown failing on its own planted fault (`make reset-faults`, 34 of 34, `runs/resets-2026-12-21.md`) |
| Counters without gaps | every frame that starts on an access port counts once, received or discarded (`RX_DISCARDS`), checked per port after every run; 120 of the 124 counters of the register map compared with the model in at least one run, the other 4 listed with their reason (`scripts/counter_coverage.py` in `make unit`) |
| 30 us window bound | derived at 29.97 us within the hole-burst limit of the window reference; `reorder_tb` worst waits 2,599 cycles (28.9 us) with both release threads busy, a stalled free list and a burst of expiries in 38 queues; a top-level assertion measures every frame from tagging to release in every run, full-length runs included |
| Full-length runs at the stated rates | `make sim-long`, five runs of about 5 ms: minimum size at 4 x 1.488 Mpps over 256 queues, one session per port, a quarter of the queues hot, mixed sizes with out-of-order completion, host context writes at 348,200 a second; no drop, no growing backlog, SRAM 29.7M words a second; 5 of 5 pass on the merged design at b254868 (`runs/long-2026-12-21.md`, also 533e8c0 and 8a19578) |
| QSPI reads at 50 MHz | read data and output enable leave the I/O output registers on the rising edge; setup 10.5 ns and hold 3.5 ns at the host on the assumed figures; writes cut after edge 14 still take effect (C3) |
| PLL references | PLL A from C18 and PLL B from U16, each on its own dedicated input; the pin check rejects a PLL fed off its corner's input (case `pll_reference`, unit tests); the pin and bank plan is frozen |
| No unknown control output after reset | `make sim-icarus` (four-state, Icarus), shown failing on planted unknowns by `make sim-icarus-fault` |
| SECDED | every single- and double-bit error of the 144 bits on 12 patterns (`secded_tb`, 125,292 checks) |
| Ordering rules model-checked | the message model with reassembly (`messages-reassembly`, `-drain`) and the release model with give-way pass, the expected counterexamples are found (`runs/model-2026-12-21.md`, `runs/model-reassembly-2026-12-21.md`); the host-write counterexample is shown failing in `make unit` on a copy of the lookup unit without its fence (`lookup_unfenced`) |
| Pin and bank plan | `make pins-check` on the LPF generated from the Trellis database; 17 bad cases each rejected |
| Planted faults | 4 of 4 caught (`tests/faults/table.tsv`), each judged only where its check passes on the clean design |
| Units out of context at a third over their clocks | parser 120.05 MHz with reassembly, reorder 121.95 MHz, register bus 141.7 MHz, MACs 174.2 MHz (`core_clk`) and more, worst of four seeds each (`runs/ooc-*.md`) |
| Full-size place and route | every clock met on the committed seed 1 (`core_clk` 103.8 MHz against 90, `tx_clk` 167.6 against 125) and on seeds 2, 3 and 4 (`core_clk` 104.2, 93.1, 99.2), no hold violation listed by nextpnr, bitstreams packed; 52,678 logic cells, 137 EBR, 173 I/O (`runs/pnr-2026-12-21-c3cadbd.md`) |
| Clock-domain crossings bounded in the routed delays | `scripts/pnr_report.py`, run by `make pnr`: 37 of 37 worst paths between clock domains within the bounds of the clock plan on each of the four seeds, largest 6.23 ns against 8.0 |
| Test command from a clean clone | `.ci/run` with an empty HOME at commit 7633343 (the code of c3cadbd): 9 of 9 checks pass in 55 min on a machine that also ran the four place-and-route seeds for its first 25 min (unit 227 s, sim 1,209 s, Icarus 81 s and 74 s, synth 346 s, pack 17 s, faults 1,325 s) |

### Open

Known issues, each with its reason. None of them is hidden by an eased target.

1. Full-size timing: seed 3 keeps only 3.4 % of margin on `core_clk` (93.1
   MHz), with the parser's store side worst. nextpnr's hold check takes the
   ECP5 global clock nets at zero delay, so clock skew is not in it, and no
   other hold analysis was run. Out of context the parser keeps only 0.05 MHz
   above 120 MHz on its worst seed.
2. Fragment reassembly limits (review F3, F4, F5): fragments of one datagram
   that arrive on two access ports are not reassembled (the first fragment's
   reassembly times out and the rest go to the exception queue), a datagram
   whose fragments arrive out of order is lost, and only one full-size
   datagram can be open per port, because the 40-cell limit drops the newest
   reassembly and a dead one holds its cells for up to 102.4 us. A fragment
   decided in the cycle its entry expires is discarded without a count of its
   own. Refusal of a datagram, a bad or flushed fragment and a fragment
   without a free cell are tested in `parser_tb` only.
3. QSPI: the smallest read margin is 1.0 ns (the card's turn-off after CS_N
   rises, assumed figure A19). Seven dummy cycles suffice on the routed delays
   only, so only the reset value of 8 is safe at the bounds of the clock plan.
   Hosts must not sample half a cycle late. The inputs are sampled in fabric
   with 1.1 ns of setup left. The top-level QSPI model is zero-delay.
4. The SRAM setup margins (0.32 ns at the SRAM, 0.49 ns at the FPGA) rest on
   assumed part and board figures. The deselect cycle after every write costs
   one SRAM cycle, 35.7M of the 90M cycles a second at 5.95 Mpps.
5. RGMII receive hold is not proven: the DELAYG cells in SCLK_CENTERED mode
   were routed with delay value 0. The transmit margins are 0.2 ns.
6. The interface timing budgets carry the routed fabric delays of the QSPI
   pins only. nextpnr reports no pad-buffer or clock-insertion delay and does
   not time the RGMII and SRAM I/O logic, so those budgets rest on the assumed
   data-sheet figures.
7. One session index can be looked up once every 15 core cycles (6.0M a
   second). An any-port session fed at full rate from all four ports would
   exceed that.
8. The 30 us bound holds within the hole-burst limit of the window reference:
   with map writes at the host's fastest rate it closes at 29.97 us (3 cycles
   of margin) only without a backlog of urgent runs, the 12-cycle charge per
   map write is an estimate, and a burst that wakes more than about 185 queues
   can leave a head unarmed past its expiry. The full-length runs keep at most
   two entries in a window, so they show the rates, not the bound. The Murphi
   release model does not contain the urgent FIFO; that an urgent pick never
   takes a busy queue rests on a simulation assertion.
9. Counters: frames lost to a reset of their receive domain or of the core are
   not counted (interface specification, statistics counters), the PHY error
   counter includes alignment errors, transmit underruns can only come from a
   FIFO reset, worker receive discards cross by toggle and lose events closer
   than three core cycles, the worker clock-loss counters 71, 79 and 95 are
   compared in no run and 87 only by `worker_clock_stop`, and 49 counters are
   compared only at zero.
10. Size against the estimates: the four parsers take about 21,100 logic cells
    against 8,800 LUTs, the tagger and windows 12,154 logic cells and 40 block
    RAMs against 10,000 LUTs and 38. The whole design takes 52,678 logic cells and 137 EBR against the
    50,600 LUTs and 146 EBR of the estimate; nothing was padded or cut.
11. `INJECT_RATE` is a rate per bit, drawn once per 36-bit word at 36 times the
    rate, which equals the per-bit rate only below about 2^-10.
12. The context scrub runs after every core reset, not only after PLL A
    relocks, and at power-up reports the arbitrary SRAM contents as
    uncorrectable.
13. The statistics block loses no count only while host requests are at least
    9 core cycles apart, and the map write FIFO has no flow control; both are
    bound by the QSPI rate and checked by simulation assertions only.
14. While one queue's remap fence is in its check phase, a remap of a second
    queue slows the first queue's check to the background sweep, which can
    discard its ready frames for about 23 us longer.
15. Top-level coverage: hole expiry in mid-write (R4) needs the window's
    internal timeout forced below the clamp, since no frame stays on the wire
    for 15 us; the reset sweep uses the board reset, not a PLL lock loss on the
    40 ns grid of `osc_clk`; a lookup and a register access are placed at QSPI
    edges 2 and 3 after the core reset, not in its first core cycle; no access
    is placed in the first receive cycle after a worker receive reset; remaps
    that wrap the map epoch, host context reads during traffic and host writes
    to contexts that carry traffic are not run at the top level; the four-state
    run carries no reset checks, because Icarus has no `bind`.
16. The phase detector minimum of the ECP5 data sheet was not read from the
    data sheet itself; both PLLs run their phase detectors at 25 MHz.
17. The `release-two-queues` Murphi run no longer finishes within 300 s with
    three release threads, and is recorded as failed.
18. The full-length runs were last made at b254868, before the local reset
    flops of c3cadbd, and `make model` was not run as a whole on the final
    design; only the runs named in the run records were.
19. CI time: the test command took 55 min at 7633343 on a shared machine, far
    over the twenty minutes aimed at, because the regression grew from 11 to
    36 runs, each planted fault runs it again, and the simulator build takes
    several minutes.
20. Release items not yet done: line coverage of the testbench (target 90 %),
    the smoke test on the synthesized netlist, L2TPv3 outer headers.
