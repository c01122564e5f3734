import itertools

import pytest

from model import card, frames
from model.card import Arrival, Card, Context, ContextTable, Registers
from model.traffic import TrafficCard

SERVER = bytes.fromhex("0200000c0001")
CLIENT = bytes.fromhex("02aabbccddee")
LAC = bytes([10, 1, 0, 5])
LNS = bytes([10, 2, 0, 1])
TUNNEL = 0x0777
SESSION = 0x2345
PORT = 0
LIMIT = card.REGISTER_ADDRESSES["REASSEMBLY_CELL_LIMIT"]
# far enough apart on two ports that every order of the card's delays agrees
APART = 1000


def message(payload_length=600, session=SESSION):
    ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, bytes((n * 7) & 0xFF for n in range(payload_length)))
    return frames.l2tp_message(TUNNEL, session, ppp)


def fragments(sizes, identification=0x4242, payload_length=600, session=SESSION, vlans=(), destination_port=None,
              lac=LAC):
    ports = {} if destination_port is None else {"destination_port": destination_port}
    return [frames.append_fcs(frame) for frame in frames.l2tp_fragments(
        SERVER, CLIENT, lac, LNS, message(payload_length, session), sizes, vlans, identification=identification,
        **ports)]


def whole(payload_length=600, session=SESSION):
    return frames.append_fcs(frames.l2tp_frame(SERVER, CLIENT, LAC, LNS, message(payload_length, session)))


def contexts(*sessions, any_port=False):
    table = ContextTable()
    for session in sessions or (SESSION,):
        table.write(session, Context(valid=True, encap=card.ENCAP_L2TPV2, port=PORT, any_port=any_port,
                                     key=card.l2tp_key(LAC, TUNNEL)))
    return table


def run(stream, table=None, writes=()):
    model = Card(Registers(), table or contexts())
    model.write_registers(writes)
    arrivals = [Arrival(0, 0, wire, idle, None) for idle, wire in stream]
    model.run([arrivals, [], [], []])
    return model


def run_timed(placed, table=None, writes=(), model=None):
    """placed: (port, start in byte times, wire) in any order; each port's frames keep their start times."""
    model = model or Card(Registers(), table or contexts(any_port=True))
    model.write_registers(writes)
    streams = [[] for _ in range(card.ACCESS_PORTS)]
    ends = [0] * card.ACCESS_PORTS
    for port, start, wire in sorted(placed, key=lambda item: (item[0], item[1])):
        if start - ends[port] < 12:
            raise ValueError(f"port {port}: frame at {start} overlaps the one before")
        streams[port].append(Arrival(port, len(streams[port]), wire, start - ends[port], None))
        ends[port] = start + card.PREAMBLE_BYTES + len(wire)
    model.run(streams)
    return model


def back_to_back(port, wires, start=12):
    placed = []
    for wire in wires:
        placed.append((port, start, wire))
        start += card.PREAMBLE_BYTES + len(wire) + 12
    return placed


def counters(model):
    return model.deterministic_counters()


def reassembly_counts(model, port=PORT):
    values = counters(model)
    return {name: values[number] for number, name in (
        (card.CNT_REASSEMBLY_FRAGMENTS + port, "fragments"), (card.CNT_REASSEMBLED + port, "reassembled"),
        (card.CNT_REASSEMBLY_TIMEOUTS, "timeouts"), (card.CNT_REASSEMBLY_OVERLAP_DROPS, "order"),
        (card.CNT_REASSEMBLY_LIMIT_DROPS, "limit"), (card.CNT_REASSEMBLY_DROPS + port, "drops"),
        (card.access_counter(port, card.CNT_FRAGMENTS), "class6"),
        (card.access_counter(port, card.CNT_L2TP_FRAMES), "l2tp"))}


def per_port(model, number):
    return [model.counters[number + port] for port in range(card.ACCESS_PORTS)]


def outputs(model):
    return [output for lists in model.expected().values() for output in lists]


def tags(model):
    return [frames.dissect_output(output)["tag"] for output in outputs(model)]


def balanced(model):
    """RX_FRAMES of every port equals the sum of its outcome counters, as the interface specification has it."""
    values = model.counters
    for port in range(card.ACCESS_PORTS):
        outcomes = sum(values[card.access_counter(port, offset)] for offset in (
            card.CNT_PPPOE_FRAMES, card.CNT_L2TP_FRAMES, card.CNT_EXCEPTION_FRAMES, card.CNT_PFC_DROPS,
            card.CNT_MALFORMED_DROPS, card.CNT_REFUSED)) + values[card.CNT_REASSEMBLY_FRAGMENTS + port]
        if values[card.access_counter(port, card.CNT_RX_FRAMES)] != outcomes:
            return False
    return True


def test_fragment_helper_offsets_and_flags():
    pieces = fragments([256, 200])
    decoded = [frames.dissect(piece)["ipv4"] for piece in pieces]
    assert [(ip["fragment_offset"], ip["more_fragments"]) for ip in decoded] == [(0, True), (32, True), (57, False)]
    assert [ip["total_length"] - 20 for ip in decoded[:2]] == [256, 200]
    with pytest.raises(ValueError):
        fragments([250])


# joining in any order and from any port

@pytest.mark.parametrize("sizes", [[304], [96, 296], [48, 8], [512, 8]])
def test_reassembled_datagram_is_the_unfragmented_frame(sizes):
    reference = run([(12, whole())])
    model = run([(12, wire) for wire in fragments(sizes)])
    assert outputs(model) == outputs(reference)
    tag = frames.dissect_output(outputs(model)[0])["tag"]
    assert (tag["class"], tag["encap"], tag["index"]) == (card.CLASS_SESSION_DATA, card.ENCAP_L2TPV2, SESSION)
    assert reassembly_counts(model) == dict(fragments=len(sizes) + 1, reassembled=1, timeouts=0, order=0, limit=0,
                                            drops=0, class6=0, l2tp=0)
    assert counters(model)[card.access_counter(PORT, card.CNT_RX_FRAMES)] == len(sizes) + 1


def test_vlan_and_padding_of_a_short_last_fragment_are_not_stored():
    reference = run([(12, whole(40))])
    pieces = fragments([40], payload_length=40, vlans=[(frames.TPID_CUSTOMER, 5)])
    assert len(pieces[1]) == frames.MIN_FRAME and frames.dissect(pieces[1])["ipv4"]["total_length"] < 40
    model = run([(12, wire) for wire in pieces])
    assert outputs(model) == outputs(reference)


def test_datagram_is_tagged_at_its_last_fragment():
    other = 0x1111
    table = contexts(SESSION, other)
    first, last = fragments([512])
    between = whole(1200, session=other)
    model = run([(12, first), (12, between), (12, last)], table)
    order = [outcome.parse.index for outcome in sorted(model.tagged, key=lambda outcome: outcome.order)]
    assert order == [other, SESSION]
    datagram = [outcome for outcome in model.tagged if outcome.parse.index == SESSION][0]
    assert datagram.arrival.tag_time == datagram.arrival.start + card.PREAMBLE_BYTES + len(last)


@pytest.mark.parametrize("order", list(itertools.permutations(range(3))))
def test_any_order_on_one_port_is_joined(order):
    # release 1.2 joined only the order 0, 1, 2 and sent the rest to the host as class 6
    reference = run([(12, whole())])
    pieces = fragments([200, 200])
    model = run([(12, pieces[number]) for number in order])
    assert outputs(model) == outputs(reference)
    assert reassembly_counts(model) == dict(fragments=3, reassembled=1, timeouts=0, order=0, limit=0, drops=0,
                                            class6=0, l2tp=0)


def test_reverse_order_is_joined():
    # was test_reverse_order_gives_exceptions_and_a_timeout: the last fragment first now opens the entry and the
    # first fragment joins it, so the datagram is delivered instead of two class 6 frames and a timeout
    pieces = fragments([200, 200])
    model = run([(12, wire) for wire in reversed(pieces)])
    assert [tag["class"] for tag in tags(model)] == [card.CLASS_SESSION_DATA]
    assert reassembly_counts(model) == dict(fragments=3, reassembled=1, timeouts=0, order=0, limit=0, drops=0,
                                            class6=0, l2tp=0)


@pytest.mark.parametrize("ports", [(0, 1, 1), (2, 0, 3), (3, 3, 1), (1, 2, 0)])
def test_fragments_on_several_ports_are_joined_at_the_completing_port(ports):
    reference = run([(12, whole())], contexts(any_port=True))
    pieces = fragments([200, 200])
    placed = [(port, 12 + APART * number, piece) for number, (port, piece) in enumerate(zip(ports, pieces))]
    model = run_timed(placed)
    completing = ports[2]
    [output] = outputs(model)
    expected = bytearray(outputs(reference)[0])
    tag = frames.dissect_output(output)["tag"]
    assert tag["port"] == completing
    # the reference comes from port 0, so only its access port bits and the fcs differ
    expected[20] = expected[20] & 0x3F | completing << 6
    assert output[:-4] == bytes(expected[:-4])
    assert per_port(model, card.CNT_REASSEMBLY_FRAGMENTS) == [ports.count(port) for port in range(4)]
    assert per_port(model, card.CNT_REASSEMBLED) == [int(port == completing) for port in range(4)]
    assert balanced(model)


def test_fragments_on_four_ports_in_reverse_order():
    reference = run([(12, whole(1200))], contexts(any_port=True))
    pieces = fragments([296, 296, 296], payload_length=1200)
    placed = [(3 - number, 12 + APART * (3 - number), piece) for number, piece in enumerate(pieces)]
    model = run_timed(placed)
    assert len(outputs(model)) == 1
    assert frames.dissect_output(outputs(model)[0])["packet"] == frames.dissect_output(outputs(reference)[0])["packet"]
    assert per_port(model, card.CNT_REASSEMBLY_FRAGMENTS) == [1, 1, 1, 1]
    # the first fragment starts last on port 3 and ends last
    assert per_port(model, card.CNT_REASSEMBLED) == [0, 0, 0, 1]


def test_completion_is_the_last_segment_report_not_the_last_request():
    # the long first fragment is decided first but ends last, so its port completes the datagram
    first, last = fragments([1200], payload_length=1300)
    model = run_timed([(0, 12, first), (1, 12 + 200, last)])
    assert per_port(model, card.CNT_REASSEMBLED) == [1, 0, 0, 0]
    datagram = [outcome for outcome in model.tagged if outcome.reassembly == "completed"][0]
    assert datagram.arrival.port == 0
    assert datagram.arrival.tag_time == 12 + card.PREAMBLE_BYTES + len(first)


def test_session_of_one_port_completed_on_another_is_a_port_mismatch():
    # the tag request of a completed datagram comes from the completing parser, so its port is looked up
    pieces = fragments([200])
    model = run_timed([(0, 12, pieces[0]), (1, 12 + APART, pieces[1])], contexts(any_port=False))
    assert outputs(model) == []
    assert [outcome.verdict for outcome in model.tagged] == ["mismatch"]
    assert per_port(model, card.CNT_REASSEMBLED) == [0, 1, 0, 0]


def test_two_fragments_of_a_new_datagram_in_one_cycle_open_one_entry():
    # the first and the middle fragment reach the unit together from two ports, the last comes later on a third
    pieces = fragments([200, 200])
    model = run_timed([(0, 12, pieces[0]), (1, 12 + 42 - 34, pieces[1]), (2, 12 + 2000, pieces[2])])
    assert model.reassembly.counts.get(card.CNT_REASSEMBLY_OVERLAP_DROPS) is None
    assert len(outputs(model)) == 1
    assert per_port(model, card.CNT_REASSEMBLED) == [0, 0, 1, 0]


def test_completion_within_the_port_tolerance_is_refused():
    # two last segments end within the delays of the card's ports, so the completing port is not certain
    first, last = fragments([1200], payload_length=1300)
    end_first = 12 + card.PREAMBLE_BYTES + len(first)
    start_last = end_first - card.PREAMBLE_BYTES - len(last) + 10
    with pytest.raises(card.Uncertain):
        run_timed([(0, 12, first), (1, start_last, last)])


def test_duplicates_on_two_ports_within_the_tolerance_are_refused():
    # whichever fragment the unit sees second drops the datagram on its own port
    pieces = fragments([200])
    with pytest.raises(card.Uncertain):
        run_timed([(0, 12, pieces[0]), (1, 20, pieces[0])])
    model = run_timed([(0, 12, pieces[0]), (1, 12 + APART, pieces[0])])
    assert per_port(model, card.CNT_REASSEMBLY_DROPS) == [0, 1, 0, 0]


# entries

def first_fragments(count, base=0, lac=LAC):
    return [fragments([200], identification=base + number, lac=lac)[0] for number in range(count)]


def test_port_holds_its_own_and_the_shared_entries():
    # was test_fifth_first_fragment_is_an_exception: a port now has 4 entries of its own and the 16 shared ones
    model = run([(12, wire) for wire in first_fragments(21)])
    assert [tag["class"] for tag in tags(model)] == [card.CLASS_FRAGMENT]
    assert reassembly_counts(model) == dict(fragments=20, reassembled=0, timeouts=20, order=0, limit=0, drops=20,
                                            class6=1, l2tp=0)


def test_own_entries_stay_free_for_each_port():
    # port 0 takes its own 4 and all 16 shared entries, and the other ports still open 4 each, not a fifth
    placed = back_to_back(0, first_fragments(20))
    for port in (1, 2, 3):
        placed += back_to_back(port, first_fragments(5, 100 * port), start=7000)
    model = run_timed(placed)
    assert per_port(model, card.CNT_REASSEMBLY_FRAGMENTS) == [20, 4, 4, 4]
    assert [model.counters[card.access_counter(port, card.CNT_FRAGMENTS)] for port in range(4)] == [0, 1, 1, 1]
    assert model.counters[card.CNT_REASSEMBLY_TIMEOUTS] == 32
    assert per_port(model, card.CNT_REASSEMBLY_DROPS) == [20, 4, 4, 4]


def test_later_fragments_ahead_of_their_first_fragments_on_another_port():
    # review case X2: eight datagrams, every later fragment on port 1 well ahead of its first fragment on port 0
    datagrams = [fragments([1480], identification=number, payload_length=1540) for number in range(8)]
    period = card.PREAMBLE_BYTES + len(datagrams[0][0]) + 12
    placed = [(1, 12 + period * number, pieces[1]) for number, pieces in enumerate(datagrams)]
    placed += [(0, 12 + period * (number + 5), pieces[0]) for number, pieces in enumerate(datagrams)]
    model = run_timed(placed)
    assert len(outputs(model)) == 8
    assert per_port(model, card.CNT_REASSEMBLED) == [8, 0, 0, 0]
    assert model.counters[card.CNT_REASSEMBLY_TIMEOUTS] == 0


def test_first_fragment_takes_a_dropped_entry():
    # 20 datagrams dropped for a duplicate keep their entries until their timers end, and a new datagram takes the
    # lowest own entry among them; the dropped datagram of that entry then opens a new entry with its last fragment
    stream = []
    for number in range(20):
        pieces = fragments([200], identification=number)
        stream += [pieces[0], pieces[0]]
    fresh = fragments([200], identification=99)
    stream += fresh + [fragments([200], identification=0)[1]]
    model = run_timed(back_to_back(0, stream))
    assert [tag["class"] for tag in tags(model)] == [card.CLASS_SESSION_DATA]
    counts = reassembly_counts(model)
    assert (counts["reassembled"], counts["order"], counts["timeouts"], counts["class6"]) == (1, 20, 1, 0)
    assert counts["fragments"] == 43


def test_dropped_entry_discards_until_its_timer_ends():
    # a last fragment no longer ends a dropped entry; every fragment of it is taken and discarded
    pieces = fragments([200, 200])
    stream = [pieces[0], pieces[0], pieces[1], pieces[2], pieces[2]]
    model = run([(12, wire) for wire in stream])
    assert outputs(model) == []
    assert reassembly_counts(model) == dict(fragments=5, reassembled=0, timeouts=0, order=1, limit=0, drops=1,
                                            class6=0, l2tp=0)


def test_fragment_after_the_timer_of_a_dropped_entry_opens_a_new_one():
    pieces = fragments([200])
    gap = card.TIMEOUT_LATEST + card.TIMER_SERVICE + card.TIMER_MARGIN + 100
    model = run([(12, pieces[0]), (12, pieces[0]), (gap, pieces[0]), (12, pieces[1])])
    assert [tag["class"] for tag in tags(model)] == [card.CLASS_SESSION_DATA]
    counts = reassembly_counts(model)
    assert (counts["order"], counts["timeouts"], counts["reassembled"], counts["fragments"]) == (1, 0, 1, 4)


# drops

@pytest.mark.parametrize("order, taken, order_drops, timeouts", [
    ([0, 2], 2, 0, 1),          # a missing middle fragment leaves a gap, the datagram times out
    ([0, 1, 1, 2], 4, 1, 0),    # duplicate, the rest of the datagram is taken and discarded
    ([0, 0, 1, 2], 4, 1, 0),    # duplicate first fragment
    ([2, 2, 0, 1], 4, 1, 0),    # duplicate last fragment ahead of the others
    ([1, 0, 1], 3, 1, 0),       # duplicate of a reported segment after the first
])
def test_order_errors_drop_the_datagram(order, taken, order_drops, timeouts):
    # a missing fragment was an order drop at the next fragment in release 1.2; fragments may now come in any order
    pieces = fragments([200, 200])
    model = run([(12, pieces[number]) for number in order])
    assert outputs(model) == []
    assert reassembly_counts(model) == dict(fragments=taken, reassembled=0, timeouts=timeouts, order=order_drops,
                                            limit=0, drops=1, class6=0, l2tp=0)


def test_overlap_is_an_order_error():
    first = fragments([200])[0]
    rest = fragments([192])[1]
    model = run([(12, first), (12, rest)])
    assert outputs(model) == [] and reassembly_counts(model)["order"] == 1


def test_overlap_with_a_pending_segment_on_another_port():
    # the long first fragment is still being stored on port 0 when an overlapping fragment reaches port 1
    first = fragments([1200], payload_length=1300)[0]
    overlap = fragments([1192], payload_length=1300)[1]
    model = run_timed([(0, 12, first), (1, 12 + 500, overlap)])
    assert outputs(model) == []
    assert model.counters[card.CNT_REASSEMBLY_OVERLAP_DROPS] == 1
    assert per_port(model, card.CNT_REASSEMBLY_DROPS) == [0, 1, 0, 0]
    assert per_port(model, card.CNT_REASSEMBLY_FRAGMENTS) == [1, 1, 0, 0]


def test_ninth_fragment_is_an_order_error():
    pieces = fragments([64] * 8, payload_length=600)
    assert len(pieces) == 9
    model = run([(12, wire) for wire in pieces])
    assert outputs(model) == []
    assert reassembly_counts(model) == dict(fragments=9, reassembled=0, timeouts=0, order=1, limit=0, drops=1,
                                            class6=0, l2tp=0)
    eight = fragments([80] * 7, payload_length=600)
    assert len(eight) == 8 and len(outputs(run([(12, wire) for wire in eight]))) == 1


def test_two_last_fragments_with_different_ends():
    pieces = fragments([200])
    shorter = fragments([200], payload_length=592)[1]
    model = run([(12, pieces[1]), (12, shorter), (12, pieces[0])])
    assert outputs(model) == [] and reassembly_counts(model)["order"] == 1


def test_fragment_ending_beyond_the_known_end():
    pieces = fragments([200])
    beyond = fragments([200, 400], payload_length=900)[1]
    model = run([(12, pieces[1]), (12, beyond)])
    assert reassembly_counts(model)["order"] == 1
    # a last fragment that ends before a stored segment does too
    model = run([(12, beyond), (12, pieces[1])])
    assert reassembly_counts(model)["order"] == 1


def test_payload_not_a_multiple_of_eight_is_an_order_error():
    datagram = frames.udp_datagram(frames.L2TP_PORT, frames.L2TP_PORT, message())
    first = frames.append_fcs(frames.ethernet_frame(SERVER, CLIENT, frames.ETHERTYPE_IPV4, frames.ipv4_packet(
        LAC, LNS, frames.IP_UDP, datagram[:203], identification=7, more_fragments=True)))
    model = run([(12, first)])
    assert reassembly_counts(model)["order"] == 1 and reassembly_counts(model)["timeouts"] == 0


def test_unfragmented_length_over_the_limit():
    limit = 1000
    pieces = fragments([504, 504], payload_length=1000)
    model = run([(12, wire) for wire in pieces], writes=[(card.REGISTER_ADDRESSES["MAX_FRAME_LENGTH"], limit)])
    assert outputs(model) == []
    assert reassembly_counts(model) == dict(fragments=3, reassembled=0, timeouts=0, order=0, limit=1, drops=1,
                                            class6=0, l2tp=0)


@pytest.mark.parametrize("order, dropped_at", [([2, 0, 1], 0), ([2, 1, 0], 0), ([0, 1, 2], 1), ([0, 2, 1], 1)])
def test_unfragmented_length_is_checked_at_each_fragment_end(order, dropped_at):
    # the end of each fragment with the first fragment's headers, or 34 bytes while it is unknown, so the middle
    # fragment, which ends at 1,008 bytes, already passes a limit of 1,000
    limit = 1000
    pieces = fragments([504, 504], payload_length=1000)
    model = run([(12, pieces[number]) for number in order],
                writes=[(card.REGISTER_ADDRESSES["MAX_FRAME_LENGTH"], limit)])
    discarded = [outcome for outcome in model.outcomes if model.reassembly.actions.get(
        next(job for job in model.reassembly.actions if job.outcome is outcome)) == "discard"]
    assert discarded[0].arrival.number == dropped_at
    assert reassembly_counts(model)["limit"] == 1


def test_bad_fragment_drops_without_a_cause_counter():
    pieces = fragments([200, 200])
    model = run([(12, pieces[0]), (12, frames.corrupt_fcs(pieces[1])), (12, pieces[2])])
    assert outputs(model) == []
    assert reassembly_counts(model) == dict(fragments=3, reassembled=0, timeouts=0, order=0, limit=0, drops=1,
                                            class6=0, l2tp=0)


def test_bad_fragment_on_another_port_counts_there():
    pieces = fragments([200])
    model = run_timed([(0, 12, pieces[0]), (2, 12 + APART, frames.corrupt_fcs(pieces[1]))])
    assert per_port(model, card.CNT_REASSEMBLY_DROPS) == [0, 0, 1, 0]
    assert model.counters[card.CNT_REASSEMBLY_TIMEOUTS] == 0


# timer

def test_timer():
    # the first fragment times out; the late last fragment now opens an entry of its own, which times out too,
    # where release 1.2 sent it to the host as class 6
    pieces = fragments([200])
    gap = card.TIMEOUT_LATEST + card.TIMER_SERVICE + card.TIMER_MARGIN + 1
    model = run([(12, pieces[0]), (gap, pieces[1])])
    assert outputs(model) == []
    assert reassembly_counts(model)["timeouts"] == 2
    # the datagram completes at the end of its last fragment
    decided = card.parse(pieces[0][:-4]).header_end
    early = card.TIMEOUT_EARLIEST - card.TIMER_MARGIN - 1 - (len(pieces[0]) - decided) - len(pieces[1]) \
        - card.PREAMBLE_BYTES
    model = run([(12, pieces[0]), (early, pieces[1])])
    assert reassembly_counts(model)["reassembled"] == 1
    with pytest.raises(RuntimeError):
        run([(12, pieces[0]), (early + 2 * card.TIMER_MARGIN, pieces[1])])


def test_timer_runs_from_the_opening_fragment_and_counts_on_its_port():
    pieces = fragments([200, 200])
    opening = 12
    decided = opening + card.PREAMBLE_BYTES + 14 + 20
    late = decided + card.TIMEOUT_LATEST + card.TIMER_SERVICE + card.TIMER_MARGIN + 2 * card.PORT_SKEW
    model = run_timed([(2, opening, pieces[2]), (0, 3000, pieces[0]), (1, late, pieces[1])])
    assert outputs(model) == []
    assert model.counters[card.CNT_REASSEMBLY_TIMEOUTS] == 2
    # the entry of port 2 times out on port 2, the late middle fragment opens one of port 1
    assert per_port(model, card.CNT_REASSEMBLY_DROPS) == [0, 1, 1, 0]


def test_timer_stops_at_completion():
    pieces = fragments([200])
    model = run([(12, pieces[0]), (12, pieces[1]), (card.TIMEOUT_LATEST + 1000, whole())])
    assert reassembly_counts(model)["timeouts"] == 0 and reassembly_counts(model)["reassembled"] == 1


def test_segment_stored_while_its_entry_expires():
    # the timer of the datagram ends while its long last fragment is being stored
    first = fragments([200], payload_length=1500)[0]
    last = fragments([200], payload_length=1500)[1]
    timer = 12 + card.PREAMBLE_BYTES + 14 + 20 + 8 + 12 + 4 + (card.TIMEOUT_EARLIEST + card.TIMEOUT_LATEST
                                                               + card.TIMER_SERVICE) // 2
    start = timer - 900
    model = run_timed([(0, 12, first), (0, start, last)])
    assert model.counters[card.CNT_REASSEMBLY_TIMEOUTS] == 1
    assert model.deterministic_counters([card.CNT_REASSEMBLY_EXPIRED_FRAGMENTS])[
        card.CNT_REASSEMBLY_EXPIRED_FRAGMENTS] == 1
    assert reassembly_counts(model)["fragments"] == 2


def test_expired_fragment_counter_is_named_and_stays_zero():
    model = run([(12, wire) for wire in fragments([200])])
    assert card.COUNTER_NAMES[card.CNT_REASSEMBLY_EXPIRED_FRAGMENTS] == "reassembly_expired_fragments"
    assert card.CNT_REASSEMBLY_EXPIRED_FRAGMENTS not in counters(model)
    assert model.deterministic_counters([card.CNT_REASSEMBLY_EXPIRED_FRAGMENTS])[
        card.CNT_REASSEMBLY_EXPIRED_FRAGMENTS] == 0


# cell limit

def test_segment_cells():
    # a first fragment of session data is stored from word 1, a later one from word 0
    first, middle, last = fragments([56, 64], payload_length=600)
    model = run([(12, first), (12, middle), (12, last)])
    jobs = sorted(model.reassembly.actions, key=lambda job: job.sequence)
    assert [job.stored for job in jobs] == [8 + 56, 64, jobs[2].payload_length]
    assert [job.cells for job in jobs][:2] == [1, 1]
    first = fragments([64], payload_length=600)[0]
    model = run([(12, first)])
    assert [job.cells for job in model.reassembly.actions] == [2]


def test_non_session_first_fragment_cells_hold_pad_and_headers():
    first = fragments([64], destination_port=1702)[0]
    model = run([(12, first)], writes=[(LIMIT, 2)])
    [job] = model.reassembly.actions
    assert not job.session and job.start_offset == 6 and len(job.header) == 34
    assert job.stored == 8 + 6 + 34 + 64 and job.cells == 2
    assert reassembly_counts(model)["limit"] == 0
    model = run([(12, fragments([88], destination_port=1702)[0])], writes=[(LIMIT, 2)])
    assert reassembly_counts(model)["limit"] == 1


def test_cell_limit():
    # a first fragment of 1,200 payload bytes holds 19 cells from word 1, so the third one passes a limit of 40
    stream = [(12, fragments([1200], identification=number, payload_length=1300)[0]) for number in range(3)]
    model = run(stream, writes=[(LIMIT, 40)])
    assert reassembly_counts(model) == dict(fragments=3, reassembled=0, timeouts=2, order=0, limit=1, drops=3,
                                            class6=0, l2tp=0)
    assert 2 * card.cell_count(card.TAG_BYTES + 1200) <= 40 < 3 * card.cell_count(card.TAG_BYTES + 1200)
    model = run(stream)
    assert reassembly_counts(model)["limit"] == 0 and reassembly_counts(model)["timeouts"] == 3


def test_cell_limit_counts_the_cells_each_port_stores():
    # the segments of one datagram count against the port that stored them, not the port that opened the entry
    datagrams = [fragments([1200], identification=number, payload_length=1300) for number in range(3)]
    placed = back_to_back(0, [pieces[0] for pieces in datagrams])
    placed += back_to_back(1, [fragments([1200], identification=10 + number, payload_length=1300)[0]
                               for number in range(2)], start=100)
    model = run_timed(placed, writes=[(LIMIT, 40)])
    assert model.counters[card.CNT_REASSEMBLY_LIMIT_DROPS] == 1
    assert per_port(model, card.CNT_REASSEMBLY_DROPS) == [3, 2, 0, 0]


def full_size(number, port_sizes=(1480,)):
    return fragments(list(port_sizes), identification=number, payload_length=1544)


def interleaved_full_size(limit=None, count=4):
    # datagrams of 1,600 bytes unfragmented, all first fragments ahead of the rest
    pieces = [full_size(number) for number in range(count)]
    stream = [(12, group[k]) for k in range(2) for group in pieces]
    writes = [] if limit is None else [(LIMIT, limit)]
    return run(stream, writes=writes)


def test_four_interleaved_full_size_datagrams_at_the_default_limit():
    # the first fragment holds 24 cells and the last one 2, so four datagrams hold 104 of the 128 cells
    assert len(whole(1544)) == frames.MAX_FRAME
    model = interleaved_full_size()
    assert len(outputs(model)) == 4
    jobs = sorted(model.reassembly.actions, key=lambda job: job.sequence)
    assert [job.cells for job in jobs[:1] + jobs[4:5]] == [24, 2]
    assert reassembly_counts(model) == dict(fragments=8, reassembled=4, timeouts=0, order=0, limit=0, drops=0,
                                            class6=0, l2tp=0)


def test_limit_below_the_fourth_datagram_drops_it():
    # was test_one_cell_below_four_full_size_datagrams_drops_the_fourth at a limit of 99; four first fragments now
    # hold 96 cells, and the first last fragment needs two more before any datagram completes
    for limit, completing in [(95, [4, 5, 6]), (97, [5, 6, 7])]:
        model = interleaved_full_size(limit)
        assert len(outputs(model)) == 3
        assert reassembly_counts(model) == dict(fragments=8, reassembled=3, timeouts=0, order=0, limit=1, drops=1,
                                                class6=0, l2tp=0)
        assert sorted(job.sequence for job in model.reassembly.completed) == completing
    model = interleaved_full_size(98)
    assert len(outputs(model)) == 4


def test_held_cells_are_released_at_completion():
    # five full-size datagrams one after another never hold more than one datagram's cells
    pieces = [full_size(number) for number in range(5)]
    model = run([(12, wire) for group in pieces for wire in group], writes=[(LIMIT, 26)])
    assert len(outputs(model)) == 5


def test_cell_limit_register_default_and_clamp():
    assert LIMIT == 0x0017
    registers = Registers()
    assert registers.reassembly_cell_limit == 128 and registers.port_share == 294
    for value, read in [(0, 0), (40, 40), (100, 100), (128, 128), (129, 128), (0xFFFFFFFF, 128)]:
        registers.write(LIMIT, value)
        assert registers.reassembly_cell_limit == read
    # the packet buffer budget at the reset values, with 360 cells of frames tagged in 30 us
    assert 4 * registers.port_share + 360 + 4 * registers.reassembly_cell_limit == 2048


# datagrams that are not session data (review case X1)

def udp_datagram_fragments(destination_port, sizes, identification=0x77, payload_length=600):
    return fragments(sizes, identification=identification, payload_length=payload_length,
                     destination_port=destination_port)


def exception_of_whole_datagram(pieces):
    """Output packet of a non-session datagram: the first fragment's headers and the whole ip payload."""
    first = frames.dissect(pieces[0])
    header_bytes = 14 + 4 * len(first.get("vlans", [])) + 4 * first["ipv4"]["ihl"]
    payload = b""
    for piece in sorted(pieces, key=lambda piece: frames.dissect(piece)["ipv4"]["fragment_offset"]):
        ip = frames.dissect(piece)["ipv4"]
        start = 14 + 4 * len(frames.dissect(piece).get("vlans", [])) + 4 * ip["ihl"]
        payload += piece[start:start + ip["total_length"] - 4 * ip["ihl"]]
    return pieces[0][:header_bytes] + payload


@pytest.mark.parametrize("order", [[0, 1, 2], [2, 1, 0], [1, 2, 0]])
def test_udp_datagram_to_another_port_arrives_whole_as_class_6(order):
    pieces = udp_datagram_fragments(1702, [200, 200])
    model = run([(12, pieces[number]) for number in order])
    [output] = outputs(model)
    decoded = frames.dissect_output(output)
    assert (decoded["tag"]["class"], decoded["tag"]["encap"], decoded["tag"]["index"]) == (card.CLASS_FRAGMENT, 0, 0)
    assert decoded["packet"][:len(exception_of_whole_datagram(pieces))] == exception_of_whole_datagram(pieces)
    assert len(decoded["packet"]) == len(exception_of_whole_datagram(pieces))
    counts = reassembly_counts(model)
    assert (counts["fragments"], counts["reassembled"], counts["class6"]) == (3, 1, 0)


def test_non_session_datagram_last_fragment_first_on_another_port():
    pieces = udp_datagram_fragments(1702, [296])
    model = run_timed([(1, 12, pieces[1]), (3, 12 + APART, pieces[0])])
    [tag] = tags(model)
    assert (tag["class"], tag["port"]) == (card.CLASS_FRAGMENT, 3)
    assert per_port(model, card.CNT_REASSEMBLED) == [0, 0, 0, 1]
    assert model.expected()[(3, 255)] == outputs(model)


def test_l2tp_control_message_in_fragments_arrives_whole():
    control = frames.l2tp_message(TUNNEL, 0, bytes(range(200)) * 2, control=True, with_length=True,
                                  sequence=(1, 2))
    pieces = [frames.append_fcs(frame) for frame in frames.l2tp_fragments(SERVER, CLIENT, LAC, LNS, control, [208],
                                                                         identification=5)]
    model = run_timed([(2, 12, pieces[1]), (0, 12 + APART, pieces[0])])
    [output] = outputs(model)
    assert frames.dissect_output(output)["tag"]["class"] == card.CLASS_FRAGMENT
    assert frames.dissect_output(output)["packet"] == exception_of_whole_datagram(pieces)


def test_first_fragment_with_session_header_beyond_the_start_offset_maximum_is_not_session_data():
    # an L2TP offset pad pushes the PPP payload to 8 + 16 + 40 + 4 = 68 bytes into the ip payload
    ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, bytes(300))
    long_header = frames.l2tp_message(TUNNEL, SESSION, ppp, offset=(40, 40), sequence=(1, 2))
    pieces = [frames.append_fcs(frame) for frame in frames.l2tp_fragments(SERVER, CLIENT, LAC, LNS, long_header,
                                                                         [200], identification=6)]
    model = run([(12, wire) for wire in pieces])
    [job] = [job for job in model.reassembly.actions if job.first]
    assert not job.session and job.parse.encap == card.ENCAP_L2TPV2
    assert tags(model)[0]["class"] == card.CLASS_FRAGMENT
    assert frames.dissect_output(outputs(model)[0])["packet"] == exception_of_whole_datagram(pieces)


def test_non_session_first_fragment_joins_any_fragment_of_its_key():
    # was test_non_l2tp_first_fragment_and_unmatched_fragments_stay_class_6: the first fragment to port 1702 and
    # the later fragment of the same key are now one datagram, delivered whole to the host
    other_port = fragments([200], destination_port=1702)
    model = run([(12, other_port[0]), (12, fragments([200])[1])])
    assert [tag["class"] for tag in tags(model)] == [card.CLASS_FRAGMENT]
    assert reassembly_counts(model)["fragments"] == 2 and reassembly_counts(model)["reassembled"] == 1


def test_pfc_first_fragment_is_dropped_and_its_later_fragment_times_out():
    ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, bytes(300), compressed=True)
    pieces = [frames.append_fcs(frame) for frame in frames.l2tp_fragments(
        SERVER, CLIENT, LAC, LNS, frames.l2tp_message(TUNNEL, SESSION, ppp), [200], identification=8)]
    model = run([(12, wire) for wire in pieces])
    assert outputs(model) == []
    assert counters(model)[card.access_counter(PORT, card.CNT_PFC_DROPS)] == 1
    assert reassembly_counts(model)["fragments"] == 1 and reassembly_counts(model)["timeouts"] == 1


@pytest.mark.parametrize("padding", ["zero", "l2tp header", "l2tp control", "l2tpv3 data over udp"])
def test_first_fragment_ending_after_its_udp_header_is_malformed_and_its_later_fragment_times_out(padding):
    # the first fragment is 64 bytes, its ip payload the udp header alone and its padding what the padding names
    pieces = fragments([8], identification=9)
    header = {"zero": bytes(18), "l2tp header": message()[:18],
              "l2tp control": frames.l2tp_message(TUNNEL, 0, bytes(8), control=True, with_length=True,
                                                  sequence=(0, 0)),
              "l2tpv3 data over udp": frames.l2tp_message(TUNNEL, SESSION, bytes(12), version=3)}[padding]
    first = frames.append_fcs(pieces[0][:14 + 28] + header[:18])
    assert len(first) == frames.MIN_FRAME and first[14 + 2:14 + 4] == (28).to_bytes(2, "big")
    model = run([(12, first), (12, pieces[1])])
    assert outputs(model) == []
    assert counters(model)[card.access_counter(PORT, card.CNT_MALFORMED_DROPS)] == 1
    counts = reassembly_counts(model)
    assert (counts["fragments"], counts["reassembled"], counts["timeouts"], counts["drops"]) == (1, 0, 1, 1)
    assert [job.first for job in model.reassembly.actions] == [False]
    assert balanced(model)


# outcomes that the card's timing decides, named by the case

def test_refused_datagram_counts_a_reassembly_drop_on_the_completing_port():
    pieces = fragments([200])
    model = TrafficCard(Registers(), contexts(any_port=True), refused_datagrams=[(1, 0)])
    run_timed([(0, 12, pieces[0]), (1, 12 + APART, pieces[1])], model=model)
    assert outputs(model) == []
    assert per_port(model, card.CNT_REASSEMBLY_DROPS) == [0, 1, 0, 0]
    assert per_port(model, card.CNT_REASSEMBLED) == [0, 0, 0, 0]
    assert model.counters[card.access_counter(1, card.CNT_REFUSED)] == 0
    assert balanced(model)


def test_fragment_without_a_free_cell_drops_its_datagram():
    pieces = fragments([200, 200])
    model = TrafficCard(Registers(), contexts(any_port=True), no_cell=[(2, 0)])
    run_timed([(0, 12, pieces[0]), (2, 12 + APART, pieces[1]), (3, 12 + 2 * APART, pieces[2])], model=model)
    assert outputs(model) == []
    assert per_port(model, card.CNT_REASSEMBLY_DROPS) == [0, 0, 1, 0]
    assert model.counters[card.access_counter(2, card.CNT_NO_CELL_DROPS)] == 1
    assert per_port(model, card.CNT_REASSEMBLY_FRAGMENTS) == [1, 0, 1, 1]


@pytest.mark.parametrize("seed", [1, 2])
def test_generator_builds_reassembled_datagrams(seed):
    from model import generate
    profile = generate.Profile("reassembly", dict(l2tp=4, pppoe=2, reassembled_two=3, reassembled_three=3),
                               sizes="mixed", sessions=16)
    generator = generate.Generator(profile, seed)
    model = generator.generate()
    completed = [outcome for outcome in model.outcomes if outcome.reassembly == "completed"]
    assert len(completed) == 4 * 6
    assert all(outcome.output is not None for outcome in completed)
    for stream in generator.streams:
        pieces = []
        for arrival in stream:
            if arrival.label not in generate.REASSEMBLY_KINDS:
                continue
            ip = frames.dissect(arrival.wire)["ipv4"]
            pieces.append((ip["identification"], ip["fragment_offset"], ip["more_fragments"],
                           ip["total_length"] - 4 * ip["ihl"]))
            if not ip["more_fragments"]:
                assert len({identification for identification, *_ in pieces}) == 1
                assert len(pieces) == generate.REASSEMBLY_KINDS[arrival.label]
                offset = 0
                for _, fragment_offset, more, length in pieces:
                    assert fragment_offset * 8 == offset and (length % 8 == 0 or not more)
                    offset += length
                pieces = []
        assert pieces == []


def test_committed_reassembly_cases_regenerate(tmp_path):
    import importlib.util
    import pathlib
    root = pathlib.Path(__file__).resolve().parents[2]
    spec = importlib.util.spec_from_file_location("reassembly_cases", root / "tests/cases/reassembly/make_cases.py")
    cases = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(cases)
    for name, build in cases.CASES.items():
        build(str(tmp_path / name))
        committed = root / "tests/cases/reassembly" / name
        files = sorted(path.name for path in committed.iterdir())
        assert files == sorted(path.name for path in (tmp_path / name).iterdir())
        for file_name in files:
            assert (committed / file_name).read_text() == (tmp_path / name / file_name).read_text(), file_name


# committed cases of fragments across ports

def fragment_cases():
    import importlib.util
    import pathlib
    root = pathlib.Path(__file__).resolve().parents[2]
    spec = importlib.util.spec_from_file_location("fragment_cases", root / "tests/cases/fragments/make_cases.py")
    cases = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(cases)
    return root / "tests/cases/fragments", cases


def test_committed_fragment_cases_regenerate(tmp_path):
    folder, cases = fragment_cases()
    assert sorted(path.name for path in folder.iterdir() if path.is_dir() and not path.name.startswith("__")) == sorted(cases.CASES)
    for name, build in cases.CASES.items():
        build(str(tmp_path / name))
        files = sorted(path.name for path in (folder / name).iterdir())
        assert files == sorted(path.name for path in (tmp_path / name).iterdir())
        for file_name in files:
            assert (folder / name / file_name).read_text() == (tmp_path / name / file_name).read_text(), \
                (name, file_name)


@pytest.mark.parametrize("name", ["cross_ports", "last_first", "lacs_ports", "l2tpv3_ports", "lag_burst",
                                  "shared_exhausted", "exceptions_last_first", "drops"])
def test_fragment_cases_replay_from_their_files(name):
    from model import casefiles
    folder, _ = fragment_cases()
    case = casefiles.read_case(folder / name)
    model = casefiles.replay(case)
    assert model.expected() == case["expected"]
    values = model.deterministic_counters([card.CNT_REASSEMBLY_EXPIRED_FRAGMENTS])
    assert all(values[number] == value for number, value in case["counters"].items())
    assert balanced(model)
    # each case joins datagrams whose fragments came on more than one port
    ports = {}
    for job in model.reassembly.actions:
        ports.setdefault(job.key, set()).add(job.port)
    assert any(len(ports[job.key]) > 1 for job in model.reassembly.completed)


def test_lag_burst_holds_eight_datagrams_of_one_port():
    from model import casefiles
    folder, _ = fragment_cases()
    model = casefiles.replay(casefiles.read_case(folder / "lag_burst"))
    entries = {}
    for job, action in model.reassembly.actions.items():
        entries.setdefault(job.port, []).append(action)
    assert entries[1] == ["store"] * 8 and entries[3] == ["store"] * 8
    assert per_port(model, card.CNT_REASSEMBLED) == [8, 0, 8, 0]


def test_padding_flags_case_drops_its_padding_frames_and_times_out_their_later_fragments():
    from model import casefiles
    folder, _ = fragment_cases()
    case = casefiles.read_case(folder / "padding_flags")
    model = casefiles.replay(case)
    assert model.expected() == case["expected"]
    assert all(model.deterministic_counters()[number] == value for number, value in case["counters"].items())
    assert balanced(model)
    padding = [outcome for outcome in model.outcomes if len(outcome.arrival.wire) == frames.MIN_FRAME
               and outcome.arrival.wire[12:14] == b"\x08\x00" and outcome.arrival.wire[16:18] == b"\x00\x1c"]
    assert len(padding) == 6 and all(outcome.parse.outcome == "malformed" for outcome in padding)
    assert all(outcome.arrival.port == 1 for outcome in padding)
    assert [job.first for job in model.reassembly.actions] == [False, False]
    assert per_port(model, card.CNT_REASSEMBLY_FRAGMENTS) == [0, 2, 0, 0]
    assert model.counters[card.CNT_REASSEMBLY_TIMEOUTS] == 2 and sum(per_port(model, card.CNT_REASSEMBLED)) == 0
