# First host access after a core reset, 2026-12-23

With the cases regenerated for release 1.3, `first_host` failed both of its
edge checks at 732034b:

```
 3028.673 us read after the first lock loss: core_reset fell at  3028.237 us, predicted  3028.237 us, hand-over at edge 3 after it, request synchronized at core edge 4, captured at core edge 7
 3028.673 us FAIL read after the first lock loss: request reached the core synchronizer at core edge 4 and was captured at edge 7 after the core reset, expected 4 and 6
 3076.851 us FAIL write after the second lock loss: request reached the core synchronizer at core edge 4 and was captured at edge 7 after the core reset, expected 4 and 6
307 passed, 2 failed
```

## Cause

The register file behaves as the Register Bus Unit specification gives (After
a core reset). A probe in a local copy of the testbench, printing the register
file at every core edge after the first core reset of the run, shows the eight
receive delay controllers in `LOAD_LOW`, `LOAD_HOLD` and `LOAD_DONE` after
edges 1 to 3 and idle with `busy` clear after edge 4, `request_meta` set at
edge 4, `request_sync` and `units_ready` at edge 5 and `capture` at edge 6. No
receive delay command was in flight and no controller was held longer.

The testbench numbered the edges wrongly. It takes the edge number from the
time since `core_reset` fell as `int'(t / period + 0.5)`, but a cast of a real
to an integer already rounds to the nearest, so the half added before it makes
the result depend on picosecond steps. `core_reset` falls at a core edge, and
the edges after it lie whole periods later to within 1 ps:

| Edge | Time after the fall (ns) | Periods of 11.11111 ns | Old number | New number |
|---|---|---|---|---|
| 4 (`request_meta`) | 44.444 | 3.99996 | 4 | 4 |
| 5 (`units_ready`) | 55.556 | 5.00004 | 6 | 5 |
| 6 (`capture`) | 66.667 | 6.00003 | 7 | 6 |

Whether an edge lands a picosecond early or late depends on where the core
reset ends on the picosecond grid of the PLL model, which follows the time of
the lock loss and so the stimulus. The regenerated case moves the first reset
end from 3030.837 us to 3028.237 us. Run with the release 1.2 case and the
corrected numbering, the edge checks report 4 and 6 at that earlier end (the
frame checks of that run fail, because the release 1.2 case does not follow
the release 1.3 reassembly rules).

## Fix

The edge number is the rounded quotient without the added half. The expected
edges 4 and 6 are unchanged. The testbench page gave edges 6 and 9 for
`+first_shift_ns=20`, a figure of the old numbering, and now gives 6 and 8.

## Runs after the fix

Verilator 5.046, `make -f tb/top.mk BUILD=build/sim` on at most four cores.

| Run | Before | After |
|---|---|---|
| `first_host` | 307 passed, 2 failed (edges 4 and 7) | 309 passed, 0 failed (edges 4 and 6) |
| `first_host` with `+first_shift_ns=20` | not run | 307 passed, 2 failed (edges 6 and 8) |
| `first_host`, copy of `register_file` with `units_ready` a cycle late | not run | 307 passed, 2 failed (edges 4 and 7) |

The other runs passed after the fix: `worker_first_cycle` (469 checks),
`remap_wrap` (378), `rx_delay` (741), `power_up` (624), `core_reset_host`
(309), `seed_change` (401), `remap` (370), `context_write` (339), `inject`
(579), `inject_rate` (580), `qspi_front_reset` (463), `qspi_cut` (386) and
`registers` (492). The rest of the regression was not run.
