# Hold check on the routed outputs of release 1.0, commit e468c99

No place and route was run. The routed-run check `scripts/pnr_report.py` of
commit 3696ba8 was run on the `report.json`, `pnr.log` and routed netlist
`placed.json` that `make release` left for seeds 1 to 4 of commit e468c99 (the
runs of the full-size run record of that commit), with the speed-grade 8 cell
timing of the installed Trellis database.

## Cause

The check of e468c99 took the delay that nextpnr gives for each endpoint as the
delay of the last net and added the least clock-to-output of 0.328 ns to it.
That delay is the arrival after the launching edge: on a path of the report the
largest figure equals the sum of its segments up to the endpoint, clock-to-output
included, and on seed 1 the least and largest figures of all 29,942 endpoints
that a flip-flop of the same clock drives straight differ by exactly the spread
of its clock-to-output (0.066 ns). Every slack was therefore too large by at least 0.328 ns, and by a
further first net on paths through logic.

The check also skipped every endpoint that had no hold figure in its tables.
On seed 1 these were 19,396 `core_clk` endpoints, 40 on `tx_clk` and 8 on
`qspi_sck`. Crossings and pins were skipped without a count, and 50 endpoints
that arrivals of several clocks reach were taken as crossings or pins, because
nextpnr names one launching clock for all arrivals on a net.

## Fix

The slack is now the least arrival less the largest hold of the capturing port
in the database, over the modes of its cell. The cell type and I/O logic mode
of each endpoint come from the routed netlist. Distributed RAM write ports
(SDPRAME), block RAM inputs, the I/O registers (OREG, TSREG) and the ODDRX1F
data, whose hold the database does not give (assumed A24, 0.26 ns), are
checked like the flip-flops. An endpoint that several clocks reach is checked
with every arrival. Crossings and pins stay unchecked, and the report counts
them by kind with the reason.

```
| posedge $glbnet$core_clk | 0.407 | core.access[0].mac.fifo.read_hold_delay_TRELLIS_FF_Q_1.M | flip-flop inputs | 0.232 | 0.3 | yes | 69677 | 281 |
| distributed RAM write ports | one clock | 19304 | 19304 | 0.489 | timing database |
| I/O DDR registers (IDDRX1F, ODDRX1F) | one clock | 40 | 40 | 0.956 | assumed (A24) |
| flip-flop inputs | several launching clocks | 137 | 137 | 0.669 | timing database, every arrival taken as launched by the capturing clock |
hold checked at 78489 of 79425 endpoints, not checked: crossing between clocks: 806, launched or captured at a pin: 130
pnr check: passed, 0 failures
```

## Endpoints not checked, seed 1

The counts before are those of the rules of the e468c99 check applied to the
same endpoints. An endpoint counts once however many arrivals it has.

| Kind | `core_clk` before | `core_clk` after | All clocks before | All clocks after | Reason after |
|---|---|---|---|---|---|
| Distributed RAM write ports | 19,304 | 0 | 19,304 | 0 | |
| I/O registers (OREG, TSREG) | 92 | 0 | 100 | 0 | |
| ODDRX1F data | 0 | 0 | 40 | 0 | |
| Reached from several clocks | 0 | 0 | 50 | 0 | |
| Block RAM inputs | 0 | 0 | 0 | 0 | |
| Crossings between clocks (DELAYF controls included) | 280 | 280 | 806 | 806 | no phase relation, bounded in the clock plan |
| Pins (IDDRX1F and IREG capture, pads, pin resets) | 1 | 1 | 130 | 130 | interface timing budgets |
| Total | 19,677 | 281 | 20,430 | 936 | |

Seeds 2 to 4 have the same endpoints and the same counts.

## Worst hold slack, ns

| Seed | Before | After | Endpoint after | Check |
|---|---|---|---|---|
| 1 | 0.655 | 0.407 | `core_clk` flip-flop M input | passed |
| 2 | 0.655 | 0.327 | `core_clk` block RAM ADB12 | failed on `tx_clk` frequency only, as before |
| 3 | 0.655 | 0.327 | `core_clk` block RAM ADB9 | passed |
| 4 | 0.655 | 0.327 | `core_clk` and `tx_clk` block RAM ADB9 and ADB11 | passed |

Every seed stays above the assumed skew of 0.30 ns (A22), but seeds 2 to 4 keep
only 0.027 ns of it: a flop that drives the address of the block RAM next to
it arrives 0.413 ns after the edge against a hold of 0.086 ns.

## Not checked

Crossings and pins, as listed. A22 is assumed and is applied to block RAM and
I/O logic loads as well as to flip-flops. The ODDRX1F data and DELAYF control
holds are assumed (A24). The distributed RAM arrivals pass through nextpnr's
zero-delay arcs of TRELLIS_RAMW. Their pairing of inputs and outputs was
checked on a small design only (a write address bit that passes three levels
of logic arrives last at its own WAD input), not on this one.
