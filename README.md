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

STATUS_BODY
