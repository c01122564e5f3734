# Out-of-context timing of the framer, 23 December 2026

One `framer` (with its two `sync_fifo`) was synthesized alone and placed and
routed out of context on the LFE5U-85F-8 in CABGA381 at 120 MHz, on placement
seeds 1 to 4 side by side, with yosys 0.69 and nextpnr-ecp5 0.11.1:

```
flow/ooc_framer.sh build/ooc-framer 120
```

The script runs `synth_ecp5 -top framer -nowidelut` and one
`nextpnr-ecp5 --out-of-context --placer static --freq 120` per seed, and fails
when any seed fails. It was seen to fail at `--freq 200` on seed 1 (162.68 MHz).

## Cause and fix

The release 1.2 framer (5d7a2b6) met 120 MHz with little margin. Its worst
path on every seed was the share check: the held cell count plus the arriving
chain's cells, compared with `PORT_SHARE`, into `accept` and `tail_drop` and on
into the drop FIFO's pointers and counts.

The realignment (f571cd3) adds the byte rotation, the held word, the drop count
for reads past a segment end and the jump to the linked cell. It still met
120 MHz on all four seeds, but seed 3 at 120.21 MHz, and the worst path of every
seed was still the share check, not the new logic. Seeds 2 to 4 ended in the
drop FIFO through `tail_drop`, seed 1 back in the held count.

In 42caa9c the share left for the chain (`PORT_SHARE` less `chain_cells`, with
its sign in bit 11) is registered with the arriving descriptor, so the decision
is a single compare of the held count with a flop, and the add in series with
the compare is gone. `PORT_SHARE` is therefore taken one cycle earlier. A
simulation assertion checks each decision against held plus chain cells with
that value, and it fired on three one-line faults of the new compare. All four
seeds now pass with 22 % margin or more. The worst path is the same check, now
from the registered share left, and no seed ends in the realignment logic.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | Flip-flops |
|---|---|---|---|---|---|---|
| 5d7a2b6 (release 1.2 framer) | 127.31 | 124.27 | 130.70 | 122.82 | 608 | 667 |
| f571cd3 (realignment) | 136.69 | 126.49 | 120.21 | 135.76 | 960 | 759 |
| 42caa9c (share left registered) | 162.68 | 155.13 | 147.47 | 151.54 | 966 | 771 |

Fmax in MHz after routing. Both 1.3 versions use 136 CCU2C, 32
TRELLIS_DPR16X4 and 3 DP16KD (1,536 TRELLIS_COMB after packing at 42caa9c,
1,202 in release 1.2).

## Report lines

Seed 3 at f571cd3:

```
Info:   clk-to-q  0.40  0.40 Source free_request_LUT4_Z_10_C_LUT4_B_Z_LUT4_B_Z_CCU2C_A0_B0_TRELLIS_FF_Q.Q
Info:    routing  0.94  6.26 Net accept (67,44) -> (61,44)
Info:    routing  0.88  7.33 Net tail_drop (61,44) -> (68,44)
Info:      setup  0.00  8.32 Source idle_LUT4_Z_C_LUT4_Z_C_TRELLIS_FF_Q.DI
Info: 2.53 ns logic, 5.79 ns routing
Info: Max frequency for clock 'core_clk': 120.21 MHz (PASS at 120.00 MHz)
```

Seed 3 at 42caa9c:

```
Info:   clk-to-q  0.40  0.40 Source arrival_limit_TRELLIS_FF_Q_9.Q
Info:    routing  0.77  4.76 Net accept (58,48) -> (56,45)
Info:    routing  0.85  5.79 Net tail_drop (56,45) -> (54,44)
Info:      setup  0.00  6.78 Source drops.fetch_LUT4_Z_D_LUT4_Z_A_TRELLIS_FF_Q.DI
Info: 2.17 ns logic, 4.61 ns routing
Info: Max frequency for clock 'core_clk': 147.47 MHz (PASS at 120.00 MHz)
```

Yosys names flops after nets. The source flop of the first path is in the
block of the held count (its `src` attribute), the sinks are the drop FIFO's
pointer and count flops.

## Not checked

Out of context the ports of the framer are not timed, so the paths from the
packet buffer's read data into the rotation, the segment jump and the staging
memory are not in these figures. A run with every port of the framer behind a
flop in a wrapper that is not kept in the repository gave 152.53, 157.48,
160.93 and 150.22 MHz on seeds 1 to 4 at 42caa9c, so those paths meet 120 MHz
with one flop-to-flop hop. Their length in the whole design, where the packet
buffer drives four framers, has not been measured, because the whole design was
not placed and routed with this framer.
