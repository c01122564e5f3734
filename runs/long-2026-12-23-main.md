# Full-length runs of main after release 1.2, 2026-12-23

`make sim-long` at 3fd7a50, the RTL that lands with the reassembly unit and the
pending map values, seven runs side by side, 539 s in all. The two new runs
test the reassembly across access ports at the stated rates; the eleven of
release 1.2 run unchanged. An earlier run at 70c2a7f, before the unit's
free-path and four-state changes, gave the same figures.

| Run | Checks | What it shows |
|---|---|---|
| `reassembly_lag_hash` | 1,614 passed | 1,400 two-fragment datagrams from 64 LACs at 88 % of each access link, spread by a link aggregation hash that takes the UDP ports for a first fragment and only addresses and protocol for a later one; 1,048 cross ports; all joined (`REASSEMBLED` 331, 359, 354 and 356 by port of completion), no drop, longest window wait 0.256 us |
| `reassembly_min_fragments` | 6,606 passed | 64-byte fragments back to back on all four ports at 1.4846 Mpps each (99.77 % of the wire with gaps), one datagram in four last fragment first; 6,200 datagrams joined, no receive overflow, longest window wait 0.244 us (review X4) |
| `lacs`, `l2tpv3_fragments` | 919 and 924 passed | 188 datagrams a port reassembled, no drop, as in release 1.2 |
| the other nine | 6,121 to 34,124 each | every figure as in release 1.2; longest window wait of all runs 12.744 us |

```
5168.870 us window: 6200 reserved, 6200 released, longest wait 0.244 us (queue 121), limit 30.000 us, 0 overdue
5169.375 us long: access 0 frames in 3100 (1.4846 Mpps offered), RX_FRAMES 3100, link occupancy 85.51 % (99.77 % with gaps)
5205.735 us long: access 0 reassembly, 3100 fragments taken, REASSEMBLED 1550, REASSEMBLY_DROPS 0
```

Not run: a full-length run with fragments crossing ports at minimum size,
which the reference model cannot space within its cross-port tolerance
(minimum-size datagrams stay on one port), and any run at 100 % of the links
with cross-port datagrams.

## 9a43cdd, the RTL of a7f5ff8

`make sim-long` at 9a43cdd (three jobs, beside two place-and-route runs), with
the SRAM kept deselected in a core reset, the parser's tests of bytes beyond
the IPv4 total length, the 32-cycle clock-monitor heartbeat and `SRAM_PHASE` 9:
13 of 13 pass with the same check counts as at 3fd7a50 (from 919 in `lacs` to
34,124 in `l2tpv3_minimum`), every datagram of `reassembly_lag_hash` and
`reassembly_min_fragments` joined, and the longest window wait of all runs
12.744 us. Each run took 117 to 187 s.
