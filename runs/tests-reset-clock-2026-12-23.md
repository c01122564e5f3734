# Top-level runs of the SRAM in a core reset and of a 25 MHz receive clock

## Cause

During the power-up clear of the context table, the lookup unit kept loading
the all-zero group of context 0 into its write engine while it was in reset,
because the clear's load was not gated by its synchronized reset. A board reset
or a PLL A lock loss in the clear therefore wrote addresses 0 to 3 at every
`core_clk` edge until the core left reset. No run checked the SRAM pins during
a core reset, and every run with a reset either starts with the clear already
done or resets after it.

The clock monitor of each MAC took its heartbeat from bit 3 of the receive
divider, an edge every 8 receive cycles. At 25 MHz that is 320 ns, inside
`LOSS_CYCLES` (1 us), so a PHY fallen back to 100 Mb/s was not read as lost. No
run had a receive clock other than 125 MHz or stopped.

The RTL mends are in bbb2e02. The runs below were written from the clock and
reset plan, the interface specification and the MAC and lookup references, and
were run on bbb2e02 and on the RTL of 97bd448 with the same testbench files.

## Runs

`clear_resets` (case `first/late`, `+power_up_clear +sram_random=7`) holds
`reset_n` low for 3.5 us 20 us into the clear, and 20 us into the clear that
follows PLL A loses lock. From the `sram_clk` edge after core edge 8 of each
core reset until it ends, `sram_ce_n` must be high. The seven edges allowed are
those of the write group that the lookup unit may load at the second core edge,
ahead of its own reset synchronizer: four words, one edge through the command
registers and one through the `sram_io` output registers. The clear must
restart from context 0 after each reset and finish, and the checks of
`power_up` and the traffic follow.

`slow_clock` (case `clock_stop`) runs access port 1 at 25 MHz for 60 us between
the phases and worker port 2 during the second phase. Each port must read as
lost within 5 us (`STATUS` bits 5 and 10), stay lost while slow, raise
`INTERRUPT_STATUS` bit 2 or 4 with `host_irq_n` low, count one loss (counters
21 and 87) and rejoin 98 to 104 us after its clock returns, and all traffic
must come out exactly.

Both runs were built with Verilator 5.046 from the worktrees at bbb2e02 plus
the testbench commits and at 97bd448 with the same `tb/` files copied in, and
run by hand with the arguments of `RUNS`.

| Run | RTL | Closing line | Failures |
|---|---|---|---|
| `clear_resets` | 97bd448 | `484 passed, 2 failed` | 4,013 and 4,126 writes in the two resets |
| `clear_resets` | bbb2e02 | `486 passed, 0 failed` | none |
| `slow_clock` | 97bd448 | `365 passed, 17 failed` | neither port lost, counted or interrupting |
| `slow_clock` | bbb2e02 | `382 passed, 0 failed` | none |

On 97bd448:

```
  109.760 us FAIL board reset during the clear: 4013 SRAM commands, 4013 of them writes, to addresses 00000 to 00003 in the core reset after its core edge 7
  175.793 us FAIL PLL A lock loss during the clear: 4126 SRAM commands, 4126 of them writes, to addresses 00000 to 00003 in the core reset after its core edge 7
 3050.880 us FAIL access 1 at 25 MHz: STATUS 08000ff7 still shows the clock present (bit 5) 5 us after the change
 3051.890 us FAIL access 1 at 25 MHz: COUNTER[21] reads 0, expected one clock loss
 3105.880 us FAIL access 1 at 25 MHz: rejoined 0.5 us after the clock returned, expected 100.0 us (RESTART_CYCLES)
 3115.135 us FAIL worker 2 at 25 MHz: STATUS 08000fff still shows the clock present (bit 10) 5 us after the change
 3115.640 us FAIL worker 2 at 25 MHz: INTERRUPT_STATUS 00000002 without the clock loss bit 4
```

On bbb2e02:

```
  109.760 us board reset during the clear: core reset for 44.7 us, 5 SRAM commands up to core edge 7 of the reset (the last after edge 4), 0 at the 4013 sram_clk edges after it
  175.793 us PLL A lock loss during the clear: core reset for 45.9 us, 8 SRAM commands up to core edge 7 of the reset (the last after edge 7), 0 at the 4126 sram_clk edges after it
 3206.715 us access 1 at 25 MHz: rejoined 101.3 us after the clock returned to 125 MHz
 3370.300 us worker 2 at 25 MHz: rejoined 99.8 us after the clock returned to 125 MHz
```

The last command of the lock loss came after core edge 7, so the allowance of
seven edges is met with no cycle to spare, as derived. The worker port rejoined
0.2 us short of `RESTART_CYCLES` after its clock returned, because the count of
running clock can start in the last slow heartbeat interval before the return.

## Regression

`make sim JOBS=4` at 81c5a59 (bbb2e02 and the testbench commits), four runs
at a time beside four place-and-route runs and other simulations (load average
13.6 at the start), took 14 min 16 s:

```
run power_up passed (624 passed, 0 failed, 135 s)
run clear_resets passed (486 passed, 0 failed, 75 s)
run slow_clock passed (382 passed, 0 failed, 72 s)
77 passed, 0 failed
counter coverage: passed, 0 failures
```

Every run that existed before passed on bbb2e02 with its expectations
unchanged. The two new run times are in `tb/top/run_times.txt`.

## Not run

The runs were not made on the netlist, in Icarus (the four-state run of
`make sim-icarus` passes with the new files but runs neither scenario) or in the
reset sweeps. `mac_tb` was not changed and has no 25 MHz case. Clocks of
2.5 MHz and 10 Mb/s timing were not simulated. The PHY model sends idle at
25 MHz and no frame was sent at that rate.
