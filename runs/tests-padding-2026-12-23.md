# L2TP flags in the Ethernet padding: tests before and after the parser mend, 23 December 2026

A UDP datagram to `L2TP_PORT` whose IPv4 total length ends with its UDP header
leaves the L2TP flags to the Ethernet padding. The parser of 97bd448 compared
the header end with the IPv4 end only once the PPP header had set the
encapsulation, so a parse that ended at the flags step took its class from the
padding: zero padding (version 0) gave class 5, a T bit class 3, and a first
fragment of that kind was sent to the reassembly unit as not session data and
its datagram delivered whole as class 6. Padding that reads as an L2TPv2 data
header went on to the PPP header and was a malformed drop. The parser of
bbb2e02 makes the comparison at the last header step of every IPv4 frame.

The reference model of bbb2e02 made every frame whose flags end beyond the
IPv4 end malformed. That is one case too many. When the padding holds the flags
of a data header, the parse goes on to the PPP header, where the specification
puts the PFC test before the test of the header end (L2TPv3 over IP, step 4,
which follows the L2TPv2 rules), so a compressed protocol in the padding is a
PFC drop. 9d38414 applies the flags test only to a parse that ends at the
flags. A probe on a throwaway copy of `parser_tb` agrees on the parser of
bbb2e02: flags 0x0002 and a protocol byte 0x21 in the padding at total length
28 give one `PFC_DROPS`, and 0xFF 0x05 gives one `MALFORMED_DROPS`.

## New checks

| Check | Where | Commit |
|---|---|---|
| 64-byte frames of total length 28 (and 29, 32, VLAN tags, DF), padding of zeros, an L2TPv2 data header, a control header, L2TPv3 data over UDP, another version; first fragments of 28 bytes and their later fragments | `parser_tb`, `+padding_only` | c4ceacc |
| The same frames on port 1 of the card, with an exception frame and session frames behind each and traffic on the other ports | run `padding_flags`, case `fragments/padding_flags` | 57e0354 |
| Flags beyond the total length malformed, flags inside it deciding the class, a compressed protocol in the padding a PFC drop, a malformed first fragment's later fragment timing out, the committed case replayed | `tests/unit/test_model_card.py`, `tests/unit/test_model_reassembly.py` | 9d38414, 57e0354 |

## Before and after

| Check | RTL of 97bd448 | RTL of bbb2e02 |
|---|---|---|
| `parser_tb +padding_only` | 140 passed, 130 failed | 231 passed, 0 failed |
| `make -f tb/unit/unit.mk parser` (seed 1) | 12,563 passed, 130 failed | 12,653 passed, 0 failed |
| `parser_tb`, seeds 2, 3 and 4 | not run | 12,653, 12,654 and 12,655 passed, 0 failed |
| run `padding_flags` | 191 passed, 32 failed | 209 passed, 0 failed, 8 s |

The old RTL's runs used the testbench and case of this branch on a throwaway
worktree of 97bd448, since the model of 97bd448 expected the old behaviour.
On that parser every frame with zero, control, L2TPv3 or other-version padding
fails its checks, 31 unfragmented frames and 8 first fragments, and the frames
with a data header in the padding pass, as the description of the fault has it.
Every check of `parser_tb` that existed before passes on both parsers. A copy
with the display limit of 40 errors raised listed each failure:

```
udp_header_zero_total_28: 0 malformed drops, expected 1
udp_header_zero_total_28: 1 tag requests, expected none
udp_header_control_header_total_29: 0 malformed drops, expected 1
first_zero_fragment: 0 malformed drops, expected 1
first_zero_fragment: 1 fragment requests, expected none
unexpected: unexpected tag request class 6 index 0000
reassembly event 3 counted 2 times, expected 10
```

The top-level run on the RTL of 97bd448:

```
54.754 us FAIL worker 3 frame 0: queue 255 sequence 0 matches no expected frame, entry 0 of 10 is next
373.440 us FAIL worker 3 queue 255 entry 9 of 10 never sent
388.085 us FAIL after traffic: COUNTER[27] reads 2, expected 6
425.455 us FAIL after traffic: COUNTER[105] reads 3, expected 2
427.475 us FAIL after traffic: COUNTER[109] reads 1, expected 0
431.515 us FAIL after traffic: COUNTER[117] reads 1, expected 2
191 passed, 32 failed
```

The model's unit tests were run on the models of 97bd448 and bbb2e02 as well.
On the model of 97bd448 12 of the new tests fail, those of every padding but
the data header. On the model of bbb2e02 the PFC test fails (malformed at total
length 28). The tests of flags inside the total length (30) pass on all three
models and fail on a copy of the model that compares with `>=`.

## Full runs at 57e0354

`python3 -m pytest -q tests/unit`: 621 passed. `make sim JOBS=4`: 76 passed, 0
failed in 13 min 8 s (52 min of processor time), counter coverage passed with
113 counters compared above zero and 12 listed. No committed case changes with
the model of 9d38414: every case generator and the four `model.generate` cases
write the committed files again.

## Not run or not checked

`make sim` was not run on the RTL of 97bd448, only the new run. The planted
faults of `parser_tb` (`parser_faults`) were not run again. The padding cases
of `parser_tb` use no L2TPv3 port, and no case places a first fragment with a
compressed protocol in its padding at the top level. `tb/top/run_times.txt`
gains `padding_flags` only, and still has no line for the 13 runs added in
release 1.3, which therefore start first.

## Compressed protocols at and beyond the IPv4 end

The specification now makes every decision of an IPv4 frame that is taken from
a byte beyond the IPv4 total length a malformed drop. A PPP protocol whose odd
first byte lies beyond the total length is therefore malformed, and only an
odd byte inside it, the last byte of the IPv4 payload included, is a PFC drop.
The parser of bbb2e02 counted every odd protocol byte as a PFC drop wherever it
lay, and 09f0015 makes the one beyond the end malformed. The case named above,
flags 0x0002 and a protocol byte 0x21 in the padding at total length 28, is
now a malformed drop.

The new cases of `parser_tb` (bef9ec0, `compressed_protocol_cases`, in the
default run and in `+padding_only`) place the odd byte in the padding of total
length 28 and 29, at the last byte of the total length and one byte beyond it,
for L2TPv2 over UDP and for L2TPv3 over IP in the five cookie and sublayer
forms of 8 bytes or more, with and without 0xFF 0x03, and as first fragments.
Each frame is checked for one count in the right counter, none in the other, no
tag request and no fragment request. An L2TPv3 first fragment that ends at
these places is shorter than its header with four PPP bytes, and the
specification makes that length test before the PPP tests. These fragments
therefore send their request and count no drop, so they are checked for that.

| Check | RTL of bbb2e02 | RTL of 9a43cdd |
|---|---|---|
| `make -f tb/unit/unit.mk parser` (seed 1) | 12,974 passed, 48 failed | 13,022 passed, 0 failed |
| `parser_tb +padding_only` | 552 passed, 48 failed | 600 passed, 0 failed |
| `parser_tb`, seeds 2, 3 and 4 | not run | 13,023 passed, 0 failed, each |

The old RTL's runs used the testbench of bef9ec0 on a throwaway worktree of
bbb2e02, which was removed afterwards. The 48 failures are 45 frames, every
one whose odd byte lies beyond the IPv4 end (14 with the L2TP header in the
padding, 8 L2TPv2 and 13 L2TPv3 with the header inside, and 10 first
fragments), the counts of events 10 and 11 at the end and the check of failed
checks. Every frame with the odd byte inside passes on both parsers, as do the
L2TPv3 first fragments and every check that existed before. Lines of the run
on bbb2e02, the last of them its closing line:

```
6804150000 ERROR -: udp_header#6562_compressed_total_28: 1 PFC drops and 0 malformed drops, expected one malformed drop
6864521000 ERROR -: first_compressed_beyond_fragment#6617_0+16: 1 PFC drops and 0 malformed drops, expected one malformed drop
7001088000 ERROR -: compressed_header_beyond_on_c8n_p0080_l2tpv3#6650: 1 PFC drops and 0 malformed drops, expected one malformed drop
7021612000 ERROR -: compressed_beyond_on_c4s_pa97c_l2tpv3#6673: 1 PFC drops and 0 malformed drops, expected one malformed drop
12974 passed, 48 failed
```

The display stops at 40 errors. A copy with the limit raised listed the other
five frames and `event 10 counted 330 times, expected 285` and
`event 11 counted 624 times, expected 669`.

and on the RTL of this branch:

```
compressed protocols: 101 frames with the odd byte at the IPv4 end or beyond it
13022 passed, 0 failed
```

The checks of an odd byte inside the total length were seen to fail on a copy
of the parser of 9a43cdd whose beyond test takes the last byte of the total
length as beyond (`+padding_only`: 575 passed, 25 failed, all 22 such frames
malformed instead of PFC drops). A copy of the testbench that expects the
L2TPv3 first fragments to be PFC and malformed drops without a request fails
each of them on the parser of 9a43cdd (`1 fragment requests, expected 0` and
`0 PFC drops and 0 malformed drops`).

`python3 -m pytest -q tests/unit` at f77fcfe: 621 passed.

Not run: `make sim`, the planted faults of `parser_tb` (`parser_faults`) and a
top-level case with a compressed protocol at or beyond the IPv4 end. The run
`padding_flags` still has no such frame. The run figures of `parser_tb` given
in the testbench and parser documents are those of release 1.3 and were not
brought up to these runs.
