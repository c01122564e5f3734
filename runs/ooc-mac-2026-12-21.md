# Out-of-context timing of the MACs, 21 December 2026

`access_mac` and `worker_mac` were each synthesized alone and placed and routed
out of context on the LFE5U-85F-8 in CABGA381. The targets are 166 MHz for
`rx_clk` and `tx_clk` (125 MHz with a third of margin) and 120 MHz for
`core_clk` (90 MHz with the same margin). Tools were yosys 0.69 and
nextpnr-ecp5 0.11.

```
yosys -p "read_slang rtl/common/steer_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
          rtl/common/toggle_sync.sv rtl/common/handshake_sync.sv rtl/common/async_fifo.sv \
          rtl/mac/mac_pkg.sv rtl/mac/rgmii_rx.sv rtl/mac/rgmii_tx.sv rtl/mac/clock_monitor.sv \
          rtl/mac/access_mac.sv rtl/mac/worker_mac.sv --top UNIT; \
          synth_ecp5 -nowidelut -top UNIT -json UNIT.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --sdc mac.sdc --json UNIT.json --seed N
```

`mac.sdc` holds one line per clock port:

```
create_clock -period 6.0 -name rx_clk [get_ports rx_clk]
create_clock -period 6.0 -name tx_clk [get_ports tx_clk]
create_clock -period 8.333 -name core_clk [get_ports core_clk]
```

## Several clocks in nextpnr

`--freq` sets one target for every clock that has no constraint of its own, so
`--freq 166` alone holds `core_clk` to 166 MHz as well (checked on
`worker_mac`, seed 1: `PASS at 166.00 MHz` for all three clocks). An LPF with
`FREQUENCY PORT` lines cannot be used out of context: nextpnr then requires every
port to be located and stops with `ERROR: IO 'word_valid' is unconstrained in
LPF` unless `--lpf-allow-unconstrained` is given. The SDC file gives each clock
its own period (`Info: constraining clock net 'core_clk' to 120.00 MHz`). Paths
between the clocks appear only as `Max delay` lines and are not checked against
any target. The log has no hold analysis. In `access_mac` the `tx_clk` port
drives nothing, because the access transmitter is constant idle.

## Resources

```
access_mac                       worker_mac
       50   CCU2C                       73   CCU2C
        1   DP16KD                       1   DP16KD
      473   LUT4                       747   LUT4
      532   TRELLIS_FF                 820   TRELLIS_FF
```

## Runs that decided something

The first routed `worker_mac` failed `tx_clk`:

```
ERROR: Max frequency for clock   'tx_clk': 138.99 MHz (FAIL at 166.67 MHz)
Info:   clk-to-q  4.26  4.26 Source fifo.memory.0.0.DOB14
Info:    routing  0.65  4.92 Net tx_word[32] (62,46) -> (66,47)
...
Info:      setup  0.00  7.20 Source transmit.sent_..._TRELLIS_FF_CE_1.CE
```

The FIFO read data came straight from the DP16KD output, whose clock-to-output
is 4.26 ns, and the transmitter decoded the start and last flags from it in the
same cycle. `access_mac` passed, but its worst `core_clk` path had the same
start (RAM output, discard filter, fetch) at 128.8 MHz. A fabric register was
added behind the RAM in `async_fifo`.

That version passed out of context on four seeds, but a trial place and route
of the whole card (`card_top` with the units of the other owners as they stood,
the card constraint file, seed 1) failed `tx_clk` at 94.5 MHz and then, after a
first change, at 108.9 MHz. The worst path ran from the FIFO hold in
`core.worker[0].mac` through the transmitter's ready logic to the RAM read
enable, with 7.3 to 9.1 ns of routing, because the placer had put the FIFO's
block RAM far from the I/O side where the transmitter sat:

```
Info:   clk-to-q  0.40  0.40 Source core.worker[0].mac.fifo.read_peer_seen_TRELLIS_FF_Q.Q
Info:    routing  2.97  4.41 Net ... (93,64) -> (117,28)
...
Info:      setup  0.00  9.18 Source core.worker[0].mac.fifo.read_data_TRELLIS_FF_Q_19.CE
Info: 1.84 ns logic, 7.34 ns routing
```

The read side was rebuilt so that no combinational path joins the reader to the
RAM: two fabric registers follow the RAM, the RAM is read whenever the three
stages hold at most two words, and `read_marked` is a register. A third trial
still failed `tx_clk` at 119.4 MHz, now from the transmitter's state through its
ready logic to the FIFO output registers 30 rows away, so the transmitter reads
the FIFO into a word register of its own whenever that is empty and takes the
FIFO hold from a register. The trials also showed the access frame-limit compare
in series with the overflow decision (128.7 MHz on `access_rxc[0]`) and the
PAUSE address compare spread over the die (114.8 MHz on `worker_rxc[3]`). The
limit compare became a register, and the PAUSE check now compares each byte
with a value looked up a cycle ahead.

| Version | `access_mac` `rx_clk` | `access_mac` `core_clk` | `worker_mac` `rx_clk` | `worker_mac` `tx_clk` | `worker_mac` `core_clk` |
|---|---|---|---|---|---|
| RAM output into logic | 183.86 | 128.83 | 214.82 | 138.99, FAIL | 211.19 |
| one fabric register | 182.72 | 194.78 | 213.40 | 177.24 | 210.53 |
| final | 214.87 | 185.56 | 195.08 | 181.52 | 197.59 |

Achieved frequency after routing in MHz, seed 1. Between the versions the
handling of frames cut by a transmit-side pair reset and the depth of
`reset_sync` (three flops to two) changed as well, so the table compares whole
versions.

## Final figures

Achieved frequency after routing, in MHz. Every clock passes on all four seeds.

| Seed | `access_mac` `rx_clk` | `access_mac` `core_clk` | `worker_mac` `rx_clk` | `worker_mac` `tx_clk` | `worker_mac` `core_clk` |
|---|---|---|---|---|---|
| 1 | 214.87 | 185.56 | 195.08 | 181.52 | 197.59 |
| 2 | 209.51 | 185.43 | 198.81 | 181.03 | 196.85 |
| 3 | 219.59 | 184.03 | 197.90 | 183.02 | 177.02 |
| 4 | 209.56 | 183.39 | 195.69 | 183.42 | 192.09 |

Worst paths on seed 1:

```
access_mac rx_clk   4.65 ns  room to the overflow flag enable
access_mac core_clk 5.39 ns  DP16KD DOB (4.26 ns clock-to-output) to read_data
worker_mac rx_clk   5.13 ns  next byte position to the PAUSE field lookup
worker_mac tx_clk   5.51 ns  DP16KD DOB (4.26 ns clock-to-output) to read_data
worker_mac core_clk 5.06 ns  write_gray to the frame count enable
```

Cross-domain maximum delays on seed 1, from launching flop to first
synchronizer flop (not checked by nextpnr; the clock and reset plan bounds them
by the smaller period):

```
worker_mac: core_clk -> rx_clk 1.12 ns, core_clk -> tx_clk 1.12 ns,
            rx_clk -> core_clk 0.94 ns, rx_clk -> tx_clk 3.06 ns,
            tx_clk -> core_clk 1.13 ns
access_mac: core_clk -> rx_clk 1.66 ns, rx_clk -> core_clk 0.97 ns
```

## Whole-card trial of the final version

The card was synthesized from the tree as it stood (`read_slang
--allow-use-before-declare`, because the framer then used a signal before its
declaration) and placed and routed with the card constraint file, seed 1. Every
clock met its target:

```
core_clk 91.82 MHz (PASS at 90), tx_clk 173.94 (PASS at 125),
access_rxc[0..3] 155.38 182.38 160.08 175.90, worker_rxc[0..3] 149.21 210.70 197.98 147.80 (PASS at 125)
```

The MAC crossings routed at most 3.37 ns (worker `rx_clk` to `tx_clk`), and the
card reset into the receive reset synchronizers at most 6.27 ns, below the 8 ns
bounds of the clock and reset plan.

## Not checked

Hold was not analysed, since nextpnr reports none. The out-of-context runs have
no I/O cells, so the IDDRX1F and ODDRX1F paths of `card_top` are not part of
these figures. The whole-card trials are not a result of the card: they used
the other units as they stood at the time and one seed.

## Receive discards (commit 08d77c2)

The receive path gained a register that flags every frame dropped whole and a
3-bit Gray-coded count of those frames that crosses into `core_clk`. `access_mac`
was synthesized and placed again with the commands and `mac.sdc` above, seeds 1
to 4, `--top access_mac` only. Every clock passes on all four seeds.

| Seed | `rx_clk` before | `rx_clk` after | `core_clk` before | `core_clk` after |
|---|---|---|---|---|
| 1 | 214.87 | 191.61 | 185.56 | 181.88 |
| 2 | 209.51 | 206.36 | 185.43 | 183.69 |
| 3 | 219.59 | 191.35 | 184.03 | 185.49 |
| 4 | 209.56 | 210.04 | 183.39 | 181.79 |

The worst `rx_clk` path is still the room flag into the clock enables of the
frame store, now 5.22 ns on seed 1 (4.65 ns before), because the drop flag is
one more register behind that decision:

```
Info:      logic  0.18  4.62 Source room_LUT4_A_Z_LUT4_D_3.F
Info:      setup  0.00  5.22 Source overflow_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_C_Z_LUT4_Z_32_C_TRELLIS_FF_Q.CE
Info: 1.58 ns logic, 3.64 ns routing
```

`access_mac` now takes 493 LUT4, 552 flip-flops, 50 CCU2C and one DP16KD (473
and 532 before). The cross-domain maximum delays on seed 1 are 1.71 ns from
`core_clk` to `rx_clk` and 0.97 ns from `rx_clk` to `core_clk`, which includes
the new Gray count. `worker_mac` and the whole card were not run again.

## FIFO read side and worker clock monitor (commit 087bcf4)

`read_valid` of `async_fifo` was `held_words != 0` and fell one read-clock edge
after `read_held` rose, so the reader could take one more word in the first
held cycle. The bound reset check of the `core_reset_host` run caught it on the
transmit FIFO of worker port 0:

```
2984.940 us FAIL reset assertion fifo_read: transfer on lanes 1 while in reset at 2984.924 us, card_tb.dut.core.worker[0].mac.fifo.fifo_read_check
```

The hold now masks `read_valid`. `read_busy` and `read_peer_seen` are flops, so
`read_valid` stays one LUT4 of four flop outputs, and `read_ready` still has no
path to the RAM. In the same commit `worker_mac` gained the receive clock-loss
monitor of `access_mac`, whose hold drives the worker receive reset.

Both units were synthesized and placed again with the commands and `mac.sdc`
above, seeds 1 to 4. Every clock passes on all four seeds. The "before" columns
are the figures recorded above (`access_mac` after the receive discards,
`worker_mac` final). They were not run again.

| Seed | `access_mac` `rx_clk` | `access_mac` `core_clk` | `worker_mac` `rx_clk` | `worker_mac` `tx_clk` | `worker_mac` `core_clk` |
|---|---|---|---|---|---|
| 1 | 191.61 → 216.31 | 181.88 → 179.21 | 195.08 → 208.20 | 181.52 → 178.92 | 197.59 → 211.28 |
| 2 | 206.36 → 186.36 | 183.69 → 180.96 | 198.81 → 208.81 | 181.03 → 180.05 | 196.85 → 185.77 |
| 3 | 191.35 → 209.47 | 185.49 → 185.56 | 197.90 → 200.36 | 183.02 → 181.16 | 177.02 → 194.89 |
| 4 | 210.04 → 200.04 | 181.79 → 174.22 | 195.69 → 193.46 | 183.42 → 182.32 | 192.09 → 177.90 |

The lowest figures are 174.22 MHz for `core_clk` (45 % over 120 MHz) and
178.92 MHz for `tx_clk` (7 % over 166.67 MHz), so the third of margin over
90 MHz and 125 MHz holds. No worst path of seed 1 passes through `read_valid`:

```
access_mac core_clk 5.58 ns  DP16KD DOB17 (4.26 ns clock-to-output) to read_data
worker_mac tx_clk   5.59 ns  write pointer synchronizer to the RAM fetch enable, 3.93 ns routing
worker_mac core_clk 4.73 ns  read pointer synchronizer to the write count carry chain
```

`worker_mac` now takes 779 LUT4, 854 flip-flops, 84 CCU2C and one DP16KD (747,
820 and 73 before), the monitor's divider, gap and restart counters. `access_mac`
takes 494 LUT4. The cross-domain maximum delays on seed 1 are at most 1.73 ns
(`access_mac`, `core_clk` to `rx_clk`) and 2.99 ns (`worker_mac`, `rx_clk` to
`tx_clk`), and 1.45 ns from `core_clk` to the worker `rx_clk`, which now
includes the clock-loss hold. The whole card was not placed and routed again,
and hold was not analysed.
