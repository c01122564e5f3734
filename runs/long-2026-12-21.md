# Full-length runs at the stated rates, 21 December 2026

The five full-length cases ran in Verilator 5.046 on `card_tb` at commit
533e8c0, three at a time on a shared machine (load average about 25 on 15
cores), with the cases written from seed 1:

```
make sim-long
```

All five pass. Every access port ran at line rate for about 5 ms, no drop
counter moved, no worker backlog grew, and no frame waited more than 0.53 us
in a window at minimum size or 12.8 us with mixed sizes, against the 30 us of
the requirements.

```
long run spread passed (33633 passed, 0 failed, 242 s)
long run single_session passed (30122 passed, 0 failed, 251 s)
long run hot_queues passed (31128 passed, 0 failed, 248 s)
long run mixed_rate passed (6089 passed, 0 failed, 232 s)
long run host_writes passed (33634 passed, 0 failed, 224 s)
5 passed, 0 failed
```

## Speed

Verilator simulated 32 to 37 us a second over every run. A run is about 3 ms of
power-up and scrub, the traffic and 0.1 ms of draining and register reads, so
5 ms of traffic takes about 4 min and the whole target 8 min 21 s of wall time.
The first runs at commit 053b7f4 used 2.1 ms of traffic and took 158 to 237 s.
Because the scrub dominated them, the cases were lengthened to about 5 ms.

## Figures

The rates are taken from the start of traffic until the last access frame was
sent, which includes the 4.8 us by which the ports start apart, so the offered
rate shows as 1.4866 Mpps against 1.488 Mpps back to back (84 byte times a
frame). Link occupancy is the share of transmit clock cycles with TX_EN high,
preamble included, and the figure in parentheses adds 12 bytes of gap per
frame.

| Case | Frames in per port | Frames out per worker port | Worker link occupancy | Largest window occupancy | Longest wait | SRAM words/s | Drops |
|---|---|---|---|---|---|---|---|
| `spread` | 7,500 | 7,504 7,499 7,500 7,497 | 85.6 % (99.9 %) | 1 | 0.522 us | 29.73M (33.0 %) | 0 |
| `single_session` | 7,500 | 7,500 each | 85.6 % (99.9 %) | 1 | 0.489 us | 29.73M (33.0 %) | 0 |
| `hot_queues` | 7,500 | 7,502 7,504 7,498 7,496 | 85.6 % (99.9 %) | 1 | 0.511 us | 29.73M (33.0 %) | 0 |
| `mixed_rate` | 1,250 | 1,256 1,265 1,240 1,239 | 91.7 to 92.1 % (94.1 to 94.5 %) | 2 | 12.767 us | 6.03M (6.7 %) | 0 |
| `host_writes` | 7,500 | 7,504 7,499 7,500 7,497 | 85.6 % (99.9 %) | 1 | 0.533 us | 31.15M (34.6 %) | 0 |

The SRAM share is of the core cycles in the measured time. At minimum size
the lookups make four reads and one write per frame, 29.7M words a second,
which is the 30M of the requirements for 5.95 Mpps. The mixed case writes two
words per lookup because every lookup corrects an injected single-bit error.

Backlog, sampled every microsecond (descriptor queue of the framer, cells held
against the port share, frames in the transmit FIFO), is flat in every run.
The largest rise of the fitted line over a run is 0.03 descriptors and 0.72
transmit FIFO frames at minimum size, against the failing limits of 8 and 4.

```
long: worker 0 backlog descriptors mean 0.07, largest 1, rise 0.02; cells mean 0.36, largest 2, rise -0.02; transmit fifo frames mean 2.15, largest 5, rise 0.52
long: worker 3 backlog descriptors mean 0.23, largest 5, rise -0.02; cells mean 7.27, largest 50, rise -2.19; transmit fifo frames mean 3.41, largest 19, rise -0.13
long: drops 0 in every cause
long: out of order, 0 of 5000 verdicts and 9 of 5000 end reports came before an older entry's
long: host context writes 1785 in 5045.6 us, 353.8 k/s, 2999 CTX_COMMAND reads
```

The host wrote 1,785 contexts during the `host_writes` run, 353,800 a second.
The register bus allows at most 403,000 (seven writes cut after edge 14 at
285 ns and one read of `CTX_COMMAND` at 485 ns). The difference is the card's
busy time: the host needed 2,999 reads of `CTX_COMMAND` for 1,785 contexts,
1.68 a context, because a host write waits for the lookup pipeline to drain. The lookups lost
no frame to it, and every context written held its code word after the run.

## Second seed

The same target with `LONG_SEED=2` at commit 8a19578, which changed only a
comment since 533e8c0, passed all five runs in 9 min 41 s.

| Case | Longest wait | Largest window occupancy | SRAM words/s | Largest backlog rise (descriptors, FIFO frames) | Drops |
|---|---|---|---|---|---|
| `spread` | 0.544 us | 1 | 29.73M | 0.05, 1.17 | 0 |
| `single_session` | 0.511 us | 1 | 29.73M | 0.01, 0.34 | 0 |
| `hot_queues` | 0.533 us | 1 | 29.73M | 0.04, 1.05 | 0 |
| `mixed_rate` | 12.778 us | 2 | 5.71M | -0.05, -1.34 | 0 |
| `host_writes` | 0.556 us | 2 | 31.19M | 0.05, 1.18 | 0 |

The host wrote 1,831 contexts at 362,900 a second with 2,813 reads of
`CTX_COMMAND`.

## Checks shown failing

Each new check was run once on a bad input at commit 4bd7be1.

| Fault | Run | Result |
|---|---|---|
| Window limit lowered to 0.4 us | `minimum`, `+window_limit_ns=400` | 414 failures, `FAIL window: queue 188 sequence 0 waited 0.456 us, limit 0.400 us` |
| PAUSE of 2 quanta every 20 us on worker port 0 | `spread` at 2.1 ms, `+backlog_fault` | `FAIL worker 0 backlog grows, descriptor queue by 46.75 (limit 8), transmit fifo by 26.05 frames (limit 4)`, other ports flat |
| Drops in the case | `errors`, `+long` | one failure per non-zero drop counter, such as `FAIL long: drop counter access0_malformed_drops reads 8 at balanced line rate` |
| One bit of an expected code word flipped in a copy of `host_contexts.txt` | `host_writes`, 400 frames a port, `+prefix` | `FAIL host context 60856: SRAM holds 286e...f3, written 286e...f2` |

The four-state run (`make sim-icarus`) builds the window check and passes with
it (12 reserved, 12 released, longest wait 1.822 us).

## Not shown

The minimum-size cases never fill a window beyond one entry. The generator
keeps the frames of one queue from different ports 3 us apart so that the
reference model can fix their order, and at minimum size an entry is released
about 0.5 us after tagging. These runs therefore show the rates and the
release path at full load, not the 30 us bound under a deep window, a stalled
free list or both release threads busy. Hole timeouts, refusal, tail drops,
host context writes to contexts that carry traffic and host context reads were
not exercised. Seeds 1 and 2 were run.

## Seed 1 again at b254868

The five runs were repeated on the merged design of commit b254868 (outer
fragment reassembly, the urgent FIFO of the release scheduler, registered FIFO
flags, the pipelined register read), with `make -f tb/top.mk sim-long` at five
runs at a time. 5 passed, 0 failed, 300 to 317 s each.

| Case | Longest wait | Largest window occupancy | SRAM words/s | Worker link (with gaps) | Drops |
|---|---|---|---|---|---|
| `spread` | 0.522 us | 1 | 29.73M | 99.85 to 99.96 % | 0 |
| `single_session` | 0.489 us | 1 | 29.73M | 99.88 to 99.90 % | 0 |
| `hot_queues` | 0.511 us | 1 | 29.73M | 99.85 to 99.95 % | 0 |
| `mixed_rate` | 12.767 us | 2 | 6.03M | 94.08 to 94.51 % | 0 |
| `host_writes` | 0.533 us | 1 | 31.13M | 99.85 to 99.96 % | 0 |

```
long: access 0 frames in 7500 (1.4866 Mpps offered), RX_FRAMES 7500
long: worker 0 backlog descriptors mean 0.07, largest 1, rise 0.02; cells mean 0.36, largest 2, rise -0.02; transmit fifo frames mean 2.15, largest 5, rise 0.52
long: SRAM 120000 reads and 30000 writes, 29.73 M words/s, 33.0 % of 454041 core cycles
long: host context writes 1757 in 5046.1 us, 348.2 k/s, 3113 CTX_COMMAND reads
```

No worker backlog grows on any run; the largest fitted rise is 0.72 transmit
FIFO frames over a run. The windows stay as shallow as before.
