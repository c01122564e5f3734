# Full-size place and route of main after release 1.2, 2026-12-23

`make pnr SEED=n` of the whole design on LFE5U-85F-8 CABGA381 with the pins of
release 1.0, three netlists of main as the reassembly unit and the pending map
values came together: 08b0e6c (the unit with the every-request length check,
first merged), 1693e83 (the unit's free-path fixes and its timing fix e00da4c)
and fc1e8fd (the four-state rewrite of the unit, 3b0e039, and the casts of the
parser and card_core). The RTL of fc1e8fd is the RTL that lands; later commits change only testbenches and documents. Every run
used the committed regions and settings of `flow/pnr.sh`, with no
allow-fail or allow-unconstrained option.

| Netlist | Seed | Placer estimate | `core_clk` routed | Other clocks, hold, 37 crossings, receive delays | Router |
|---|---|---|---|---|---|
| 08b0e6c | 1 | 65.45 MHz | 87.69 MHz, **missed** | met | 2,270 s |
| 1693e83 | 1 | 67.52 MHz | 90.1 MHz | met | 2,686 s |
| 1693e83 | 2 | 73.96 MHz | 94.6 MHz | met | 1,863 s |
| fc1e8fd | 1 | 64.26 MHz | 92.3 MHz | met | 2,757 s |
| fc1e8fd | 2 | 73.65 MHz | 94.7 MHz | met | 889 s |

Release 1.2 reached 94.57, 95.58, 98.01 and 94.98 MHz on seeds 1 to 4 with
57,360 logic cells; main places 65,601 to 65,671 of 83,640 (78 %), 35,575
flip-flops and 150 block RAMs, and the router takes two to four times as long.

## 08b0e6c, seed 1: the unit's open hit

The worst path ran inside the reassembly unit, from `job_entry` through a
32-way select of the entry state (`job_hit`, seven LUT levels) into the
reset input of `new_slot`, 11.40 ns:

```
clk-to-q 0.40 0.40 Source core.reassembly.job_entry_TRELLIS_FF_Q_1.Q
logic    0.18 6.30 Source core.reassembly.job_hit_LUT4_B.F
logic    0.18 10.86 Source core.reassembly.job_hit_LUT4_B_Z_LUT4_D.F
setup    0.29 11.40 Source core.reassembly.new_slot_TRELLIS_FF_Q_2.LSR
```

The unit had missed 120 MHz out of context on three seeds at the same
netlist (118.33 to 126.53 MHz). e00da4c takes a request's open hit from the
match and registered open flags and registers the order-check causes, and the
unit then reached 134.07 MHz or more alone.

## 1693e83 and fc1e8fd: the parser's fragment request

On seeds 1 and 2 of 1693e83 and seed 2 of fc1e8fd the worst `core_clk` path runs from
a parser's position register through the header length (`position -
ip_header_end`) and its compare with 64 into `fragment_session`, which is the
synchronous reset of about 120 flops of the fragment request (the tag fields
are zero for a first fragment that is not session data). The reset net
crosses the die twice:

```
1693e83 seed 1, parser 0, 11.10 ns (2.60 ns logic, 8.50 ns routing)
routing 3.01 7.47 Net core.access[0].parse.fragment_session (22,62) -> (39,20)
routing 3.16 10.81 Net core.access[0].parse.fragment_session_LUT4_D_Z (39,20) -> (20,65)
setup   0.29 11.10 Source core.access[0].parse.fragment_request_TRELLIS_FF_Q_71.LSR

fc1e8fd seed 2, parser 3, 2.60 ns logic, 7.96 ns routing
routing 2.98 10.27 Net core.access[3].parse.fragment_session_LUT4_D_Z (35,35) -> (31,86)
```

The same path was the worst of seed 3 out of context (126.37 MHz and up
there). Loading the tag fields whatever the session flag, since the store
side takes them only from a session hand-off, would remove the reset; it is
not made in this landing and stands in the known issues.

## fc1e8fd, seed 1: a register file enable

Seed 1 of the landed netlist ends in the register file, from `decode_write`
into the clock enable of the partial queue map write word (`map_partial`),
1.12 ns of logic and 9.72 ns of routing, so 92.3 MHz; the parser path above is
not its worst there.

## Placement

`runs/pnr-fc1e8fd-seed2.png` shows the placement of seed 2 of fc1e8fd by unit
(`scripts/placement_png.py`, which now names the reassembly unit). Cells by
unit, flip-flops and logic counted apart:

| Unit | Colour | Cells |
|---|---|---|
| Reorder unit (`windows`) | grey | 23,164 |
| Reassembly unit | brown | 16,596 |
| Worker MACs and framers (`worker`) | red | 14,019 |
| Register bus and statistics (`registers`) | maroon | 7,560 |
| Parsers 0 to 3 | orange, purple, cyan, magenta | 6,474, 6,421, 6,186, 6,702 |
| Lookup | blue | 5,076 |
| Access MACs (`access`) | red | 4,940 |
| Top and I/O | navy | 3,317 |
| Packet buffer | green | 2,241 |

No placement region holds the reassembly unit; `flow/regions.py` is as in
release 1.2.

Not run: seeds 3 and 4 of any netlist, and the release checks (`make
release`) of main.
