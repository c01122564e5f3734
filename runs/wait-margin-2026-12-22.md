# Margin of the 30 us window bound

The wait bound of the reorder unit charged every `QUEUE_MAP` write 12 cycles,
nine of hold and three for repeated reads, and closed at 2,697 cycles
(29.97 us) with the hole timeout at its ceiling of 151 ticks. The three cycles
were an estimate. The charge is now measured in `reorder_tb`, the bound uses
the measured 18 cycles, and the ceiling is lowered to 126 ticks so that the
derived worst wait keeps 0.50 us below 30 us.

## Fastest map write rate

A write is handed to the core at rising edge 14 of its transfer and takes
effect even if `qspi_cs_n` rises at once, so the fastest host skips the status
byte. It raises `qspi_cs_n` 5 ns after edge 14, keeps it high 10 ns and lowers
it 10 ns before edge 1 of the next transfer, at 50 MHz:

    5 + 10 + 10 + 13 x 20 = 285 ns = 25.65 core cycles

The crossing into `core_clk` adds up to 3 ns and rounds to a clock edge, so
map writes reach the windows at least 25 cycles apart. A full transfer of 17
clock cycles with the 10 ns gap would give about 355 ns (32 cycles), which is
not the fastest rate the protocol allows. The figure and the testbench's
`MAP_SPACING` of 25 are unchanged.

## Cause

A write holds the scheduler for eight cycles, steps 0 to 7 of the map
sequencer, and picks are blocked as well as reads. Every run that reads
during the hold ends, and an urgent queue in a run returns through the retry
FIFO. The retried queue is picked at the end of the hold at the earliest and
reads five cycles after its pick, and the second of two retried queues is
picked three cycles after the first. A head whose second look falls into the
hold in the thread whose run ends second therefore loses 1 + 8 + 3 + 5 = 17
cycles to one write, against the 12 of the estimate. A retried queue also goes
behind the urgent picks already in the pick pipeline and behind the staged
urgent queue, so later holes can be released before it.

The bound counted writes only from URGENT to the release. A write during the
sweep step delays the urgent queues ahead of the head, and that delay was not
counted. Exploratory runs that counted the writes in the same way found up to
32 cycles of delay for one counted write in a cluster of holes tagged four
cycles apart. The bound now counts every write from the head's expiry to its
release.

## Measurement

`map_write_charge` in `reorder_tb` runs twelve writes 25 cycles apart across
the urgent release of a studied hole, starting at each of the 25 cycle
offsets, and compares the release with the same case without writes. The
charge of a trial is the added delay divided by the writes whose hold falls
between the studied head's expiry and its release, and the test fails when
the largest charge exceeds `MAP_CHARGE`, the 18 cycles of the bound. The case
set was chosen from about 1,200 exploratory configurations (bank of the studied
queue, cluster size and spacing, young holes behind the heads, windows that
keep both threads in ordinary runs), run on testbench variants with command
line hooks that were not committed. Their largest charge was 18.00 cycles.

```
make -f tb/unit/unit.mk BUILD=build/unit reorder
build/unit/reorder/Vreorder_tb +seed=N          # N = 1 to 8
build/unit/reorder/Vreorder_tb +test=map_charge +charge_limit=17
```

Seed 1 at commit c0d2f15:

| Case | Timeout | Holes | Largest charge |
|---|---|---|---|
| `alone` | 85 | 1 | 15.00 |
| `behind_one` | 85 | 2 | 17.00 |
| `behind_one_longest` | 126 | 2 | 17.00 |
| `cluster` | 85 | 20, 4 cycles apart, young holes | 15.50 |
| `cluster_spaced` | 85 | 25, 5 cycles apart, young holes | 17.50 |
| `cluster_spaced_longest` | 126 | 25, 5 cycles apart, young holes | 17.50 |
| `cluster_busy_longest` | 126 | as above, four windows of 48 entries | 14.50 |
| `spread_busy_longest` | 126 | 23, 8 cycles apart, four windows | 11.00 |

On seeds 1 to 8 the largest charge is 17.00 to 18.00 cycles, 18.00 on seed 8
(`cluster_spaced`, offset 20, 36 cycles over two writes). With
`+charge_limit=17` the test fails on seed 1 (`17.50 cycles a write exceed the
17 of the bound`). At commit 230f256 the windows of the two busy cases were
tagged more than 1,376 cycles before the studied hole at the floor timeout,
so they could expire as holes of their own before it and did not keep the
threads in ordinary runs. They are now tagged after the holes, at the
ceiling.

## Fix

With *X* cycles from the expiry to the release, at most *X* / 25 + 1 writes
apply, and

    X = 87 + W + 18 x (X / 25 + 1),  W = 4.33 x (16 + B)
    X = (105 + W) / 0.28 = 623 cycles for B = 0

The largest ceiling *T* with 16 x (*T* + 1) + 623 <= 2,655 cycles (29.5 us)
is 126 ticks. The register file and the unit clamp to 85 to 126, and the reset
value of 112 lies inside.

| Figure | Before (192ec36) | After (c0d2f15) |
|---|---|---|
| Clamp ceiling | 151 ticks, 26.8 us | 126 ticks, 22.4 us |
| Charge per map write | 12, estimated | 18, measured |
| Writes counted from | URGENT | expiry |
| Derived worst wait, writes at the fastest rate, *B* = 0 | 2,697 cycles, 29.97 us | 2,655 cycles, 29.50 us |
| Same with the measured charge | 3,055 cycles, 33.9 us | 2,655 cycles, 29.50 us |
| Backlog within the bound without writes | 25 runs | 107 runs |
| Hole-burst limit at the tagger limit | 300 holes | 1,300 holes |
| Woken queues that still arm a head before its expiry | 185 | 155 |
| Expiry rate allowed while writes go on | one per 8.4 cycles | one per 15.5 cycles |
| `bound_busy_threads`, seeds 1 to 8 | up to 2,512 cycles | up to 2,108 cycles, 23.4 us |
| `bound_urgent_order`, seeds 1 to 8 | 2,567 to 2,599 cycles | 2,158 to 2,172 cycles, 24.1 us |

The before figures of the two bound cases are those of the commit that added
the urgent FIFO, as the window reference gave them. At the new ceiling six
windows of 64 entries could not be tagged before the studied hole expires, so
`bound_busy_threads` now uses windows of 48 entries and fails if they are not
tagged 110 cycles before the expiry. `reorder_tb` checks every wait against
2,655 cycles instead of 2,700, and checks that the hole of `hole_full_window`
leaves within 87 cycles of its expiry. That check failed with the unit clamp
at 151 and the testbench at 126 (`hole released 2452 cycles after tagging at
a timeout of 126 ticks`). `register_bus_tb` failed its clamp check six times
with the register file at 151.

## Other runs at c0d2f15

`make lint` passes. The Python unit tests (384), the counter coverage check
and every unit testbench pass, run as the steps of `make unit` with the unit
testbenches at three jobs. `make sim JOBS=3` passes 45 of 45 runs, and the
longest wait of any run is 12.811 us. The run `registers` writes 200 to
`HOLE_TIMEOUT` and reads back 126.

Out of context, `flow/ooc_reorder.sh build/ooc-reorder-COMMIT-SEED 120 SEED`
on copies of the sources of each commit, yosys 0.69 and nextpnr-ecp5 0.11.1:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | Logic cells |
|---|---|---|---|---|---|---|
| 192ec36 | 125.90 | 120.89 | 130.62 | 130.55 | 8,638 | 12,236 |
| c0d2f15 | 120.32 | 112.01 | 121.34 | 125.68 | 8,592 | 12,188 |

Seed 2 of c0d2f15 misses the 120 MHz target on the release decision behind
the verdict block RAM, whose RTL is unchanged:

```
clk-to-q  4.26  4.26 Source windows.verdict_ram.lane[0].cells.0.0.DOB0
routing   2.83  7.09 Net windows.ram_verdict[0] (28,46) -> (69,57)
routing   1.36  8.63 Net windows.verdict_ready[3] (69,57) -> (87,57)
setup     0.00  8.93 Source windows.run_ends_TRELLIS_FF_DI.DI
4.62 ns logic, 4.30 ns routing
```

Seeds 1 and 3 end in the P2 group through the BUSY update, seed 4 in the HOLE
table read through the expiry compare. The new clamp constant changes the
mapping by 46 LUT4, and the miss comes from the placement of the verdict
block RAM 41 columns from the decision. It is left as a known issue.

## Not run

The whole design was not placed and routed, and `make test`, the full-length
runs, line coverage, the netlist smoke test, the four-state run and the reset
fault runs were not run at c0d2f15. The charge is measured over the listed
cases and is not a derived worst case: a retried head can find up to four
picks in the pick pipeline and the staged urgent queue ahead of it, and no
case bounds what their runs cost it.
