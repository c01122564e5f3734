# Planted reset faults and the count of bound reset checks, commit fab25f6

`make reset-faults` had not run since the merges of 21 December. At 14647ad it
stopped before the build, and the regression reported 64 reset checks bound
where the testbench page, the README and the target said 68. The target was run
at fab25f6 with three runs at a time on a shared machine (load average 4.7 at
the start).

```
make reset-faults
```

## Fault edits that no longer matched

```
RuntimeError: lookup_request_open: rtl/lookup/session_lookup.sv holds the line
'assign request_ready = !input_valid && host_state == HOST_IDLE && !reset && !core_reset;' 0 times
```

The edits were exact lines with their spacing, so any change of a statement
stopped the target. The request ready of the lookup gained the table clear
term (3d8ea54), and `write_ready` of `async_fifo` was realigned when full became
a flop (6b5864e). The dependent `transmit_ready_held` edit failed with it. Once
these matched, the build stopped at `end_at` in `count_kept_when_cut`, a signal
of `qspi_front` that became `release_at` (cb8e502).

Each edit now names its statement, which is found with any spacing and line
breaks and must occur exactly once, so an edit in the register file or
`card_core` still applies after nearby lines change. Every fault stays on its
rewritten statement with its old logic. No fault was removed. A unit test
plants every fault on the checkout in CI.

## Faults that matched and no longer worked

A run with the lines matched and the old placement of `count_events` (not
committed, same RTL) gave 31 of 34:

```
count_events         WRONG: reported nothing, 64 checks bound
toggle_pulse         WRONG: reported toggle_pulse, 64 checks bound
transmit_ready_held  WRONG by tx_reset_offer: expected failure not reported
```

`card_core` clears the counter event vector while `core_reset` is high (04e2d25,
merged at beebc59). The `count_events` fault was planted ahead of that clear, so
its event was removed before it reached the check. The fault now follows the
clear, as the last assignment of the vector. The same clear keeps the pulse
planted in `toggle_sync` out of the statistics block, so `toggle_pulse` is now
reported alone and is no longer expected with `count_events`.

With `write_ready` ignoring the hold, the write pointer of the transmit FIFO
stays at zero, and every word that the framers offer during the transmit reset
is taken and dropped:

```
3025.648 us first core cycle after the transmit reset: framers offer 0000, start words 0000, FIFOs not ready 0000
3025.648 us FAIL no framer offers a word in the first core cycle after the transmit reset
3269.648 us 124 frames entered the transmit FIFOs after the transmit reset, 0 not sent
```

The fault is caught, by the missing offer and by `fifo_write` at 2979.860 us,
but no longer by the check that a FIFO refuses the first offer. The expected
failure of `transmit_ready_held` is now the missing offer, and a new fault,
`transmit_open_early`, opens the write side once neither side is in reset and
shows that check failing:

```
3025.648 us first core cycle after the transmit reset: framers offer 1111, start words 0000, FIFOs not ready 0000
3025.648 us FAIL transmit FIFOs ready 1111 in the first core cycle after the transmit reset
```

## Count of bound checks

The four missing checks are the `toggle_pulse` checks of the worker receive
discard toggles, `worker[0..3].mac.discard_event_sync`. Commit b4cb2d6 replaced
that toggle with a 3-bit Gray count through `sync_bit`, as the access ports had,
because a toggle lost discards closer than three core cycles. The checks left
with the instance that they were bound into. No binding was lost from
`reset_assertions.sv`, which still holds 28 `bind` statements.

| Bound into | b4cb2d6^ | b4cb2d6 and later |
|---|---|---|
| `card_core`, `session_lookup`, `qspi_front`, `register_file` | 24 | 24 |
| `async_fifo`, two checks each | 16 | 16 |
| `handshake_sync` | 8 | 8 |
| `toggle_sync` | 20 | 16 |
| Total | 68 | 64 |

The core side of the Gray count is reset with `core_reset` and reaches the
statistics block only through `count_events`, whose check stays. No check was
added for it, as none exists for the access ports' count. The target expects
64 exactly.

## Result

```
no fault             clean: reported nothing, 64 checks bound
count_events         caught: reported count_events, 64 checks bound
lookup_request_open  caught: reported lookup_request_open, 64 checks bound
fifo_write           caught: reported fifo_write, 64 checks bound
toggle_pulse         caught: reported toggle_pulse, 64 checks bound
register_capture     caught: reported register_capture, 64 checks bound
transmit_ready_held  caught by tx_reset_offer: FAIL no framer offers a word in the first core cycle after the transmit reset
transmit_open_early  caught by tx_reset_offer: FAIL transmit FIFOs ready 1111 in the first core cycle after the transmit reset
count_kept_when_cut  caught by qspi_front_reset: FAIL read after a write cut at edge 9
35 of 35 runs as expected
```

| | 27ace7b | 14647ad | fab25f6 |
|---|---|---|---|
| Checks bound | 68 | 64 | 64 |
| Faults planted | 33 | none, stopped at the first edit | 34 |
| Runs as expected | 34 of 34 | none | 35 of 35 |
| Time, build included | 5 min 10 s | 0.4 s | 8 min 27 s |

The build of the faulted copy took about 2 minutes and the 35 runs the rest.

## Not run or not checked

The regression (`make sim`) was not run on this branch, since no RTL changed.
The count of bound checks is checked only by this target, which runs outside
CI, so a change of it is seen only when the target runs. The unit test in CI
shows that every fault plants, not that it builds or is caught. Every
scenario fault ran on seed 1 only, as before.
