# L2TPv3 over IP in the reference model and the regression, 22 December 2026

The reference model takes L2TPv3 over IP as the specification gives it, and six
top-level runs and three full-length runs compare the card with it. The parser
is that of commit 40c7bd6, merged at 92cd198. Before the merge the two runs
that were tried failed, as they must on a parser that takes protocol 115 as
class 5. After it five passed at once, and `l2tpv3_reassembly` lost seven
datagrams.

| Run | b36fe4f, parser of release 1.0 | 6e4dc56, parser of 40c7bd6 | 3691b25, test command |
|---|---|---|---|
| `l2tpv3_mixed` | not run | 341 passed, 0 failed | passed |
| `l2tpv3_keys` | not run | 220 passed, 0 failed | passed |
| `l2tpv3_exceptions` | not run | 234 passed, 0 failed | passed |
| `l2tpv3_reassembly` | not run | 195 passed, 28 failed | 216 passed, 0 failed |
| `l2tpv3_registers` | 181 passed, 374 failed | 391 passed, 0 failed | passed |
| `l2tpv3_resets` | failed, 126 frames missing | 413 passed, 0 failed | passed |
| `l2tpv3_header_only` | | | 171 passed, 28 failed (in `MISSES`, run on its own) |

## First fragments that store no packet byte

The seven datagrams were those whose first fragment ends right after the PPP
protocol, 16 bytes of IP payload for L2TPv2 without 0xFF 0x03 and for L2TPv3
with a 12-byte header and 0xFF 0x03, 8 bytes for L2TPv3 without a cookie. The
specification opens a reassembly for them, since they hold the whole header,
and the model delivers them. The parser drops each at its first fragment and
counts it only in `REASSEMBLY_DROPS`:

```
FAIL after traffic: COUNTER[109] reads 12, expected 14
FAIL after traffic: COUNTER[121] reads 2, expected 0
```

In `parser_store.sv` a fragment is bad unless its last word was emitted, and
such a fragment emits none. L2TPv2 is hit the same way, so release 1.0 has it.
The first cut of `l2tpv3_resets` met it by chance on port 2. The generator now
keeps a packet byte in the first fragment of every L2TPv3 datagram, as it
always did for L2TPv2, and the edge has a run of its own, `l2tpv3_header_only`,
which stands in `MISSES` until the parser takes such fragments.

## Scrub counters

`l2tpv3_mixed` and `l2tpv3_keys` first ran with `+no_scrub_wait` and failed on
`COUNTER[103] reads 0, expected 4`: the model counts the uncorrectable contexts
of the pass before traffic, which the card finishes only 2.9 ms later. The
keys case lost its uncorrectable context, and `l2tpv3_mixed` waits for the
scrub.

## Model checks

Ten faults were planted in copies of the model, one at a time, and
`tests/unit/test_model_l2tpv3.py` failed on each: session ID 0 tested after the
prefix, the protocol left out of the reassembly key, the length test of first
fragments with the two-byte PPP header, a 4-byte cookie in key bits 63:32,
L2TPv3 frames outside `L2TP_FRAMES`, cookie length 3 not clamped, writes during
traffic applied to every frame, the PFC test before the address test, the
sublayer not skipped, and L2TPv3 first fragments opening no reassembly. The
length-test fault passed every test at first, because a payload that is a
multiple of 8 bytes holds the header with either PPP header. A first fragment
of 14 and of 15 bytes now tells them apart.

## Full-length runs

At b47e0c4, three at a time, 6 min 42 s:

```
long run l2tpv3_minimum passed (34120 passed, 0 failed, 285 s)
    window: 30000 reserved, 30000 released, longest wait 0.311 us (queue 28), limit 30.000 us, 0 overdue
    long: access 0 frames in 7500 (1.4866 Mpps offered), RX_FRAMES 7500, link occupancy 85.63 % (99.90 % with gaps)
    long: drops 0 in every cause
    long: SRAM 119996 reads and 29999 writes, 29.73 M words/s, 33.0 % of 454041 core cycles
long run encapsulations passed (33977 passed, 0 failed, 259 s)
    window: 30000 reserved, 30000 released, longest wait 0.500 us (queue 225), limit 30.000 us, 0 overdue
    long: SRAM 119996 reads and 29999 writes, 29.73 M words/s, 33.0 % of 454041 core cycles
long run l2tpv3_fragments passed (920 passed, 0 failed, 182 s)
    window: 752 reserved, 752 released, longest wait 0.256 us (queue 143), limit 30.000 us, 0 overdue
    long: access 0 reassembly, 376 fragments taken, REASSEMBLED 188, REASSEMBLY_DROPS 0
    long: SRAM 3004 reads and 751 writes, 1.49 M words/s, 1.7 % of 227574 core cycles
```

The eight earlier full-length runs were not run again.

## Test command

`make test` at 3691b25 from an empty build folder, held to four processors
(`taskset -c 0-3`, `SIM_JOBS=4`, `FAULT_JOBS=1`) on the shared machine, took
2,039 s. 7 of 10 checks passed. The regression passed 51 of 51 runs in 1,806 s
with 5,033 s of processor time, against 4,495 s over 45 runs at 192ec36, and
the six new runs took 22 to 263 s each. All 4 planted faults were caught.
Three checks failed for reasons outside these runs:

| Check | Cause |
|---|---|
| `sim-icarus`, `sim-icarus-fault` | Icarus refuses `parser.sv` line 465 of 40c7bd6 (`This assignment requires an explicit cast`) and then `register_file.sv` line 372 of 62ad4b2 (a loop index in a part select of the combinational block), so the four-state run does not build. In a copy with both written out the four-state run passed 24 of 24 with this testbench |
| `unit` | `register_bus_tb` still expects `VERSION` 0x00010000 and 0x0018 unmapped; the L2TPv3 register commit changed both |

The twelve-processor time of CI was not measured. The regression's processor
time rose by 538 s, which at twelve runs at a time is about 45 s of wall time.
