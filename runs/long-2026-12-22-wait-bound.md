# Full-length runs with the wait bound by construction, 22 December 2026

`make -f tb/top.mk BUILD=build/simlong JOBS=6 sim-long` on the tree of commit
771eb83 (the release 1.2 scheduler of 4150812, the parser timing fixes of
aa7daeb and the receive reset count), beside the test command on the same
machine. The release 1.1 figures are those of its release record. The run
answers whether the per-queue hold, the arming path and the served-entry skip
lower a drain or a line-rate figure.

```
long run full_window passed (13363 passed, 0 failed, 128 s)
window: 120 windows reached 48 entries, largest 55 (queue 0); 120 drains of 48 entries, mean 1.044 us (46.0 M/s), longest 1.044 us (queue 98), limit 1.500 us
11 passed, 0 failed
```

| Case | Frames a port | Release 1.1 longest wait | 771eb83 longest wait | Drains of 48 entries |
|---|---|---|---|---|
| `spread` | 1.4866 Mpps | 0.478 us | 0.478 us | |
| `single_session` | 1.4866 Mpps | 0.478 us | 0.478 us | |
| `hot_queues` | 1.4866 Mpps | 0.500 us | 0.500 us | |
| `mixed_rate` | 0.2510 Mpps | 12.744 us | 12.744 us | |
| `host_writes` | 1.4866 Mpps | 0.544 us | 0.544 us | |
| `full_window` | 1.2322 Mpps | 12.733 us | 12.733 us | 120, 1.044 us each in both |
| `full_window_drops` | 1.2322 Mpps | 12.733 us | 12.733 us | 92, 1.044 us each in both |
| `lacs` | 0.1487 Mpps of fragments | 0.256 us | 0.256 us | |
| `l2tpv3_minimum` | 1.4866 Mpps | 0.311 us | 0.311 us | |
| `encapsulations` | 1.4866 Mpps | 0.478 us | 0.478 us | |
| `l2tpv3_fragments` | 0.1487 Mpps of fragments | 0.256 us | 0.256 us | |

Every run passes, with four more checks each than in release 1.1. No
drain, rate or wait figure changed. Coverage, the netlist runs, the reset runs
and the place and route of the whole design were not run on this tree.
