import filecmp
import importlib.util
import pathlib

import pytest

from model import card, casefiles, frames
from model.card import Arrival, Card, Context, ContextTable, L2tpv3Settings, Registers

SERVER = bytes.fromhex("0200000c0003")
CLIENT = bytes.fromhex("02aabbccddee")
LAC = bytes([10, 3, 0, 5])
LNS = bytes([10, 2, 0, 1])
PREFIX = 0x0B5E
INDEX = 0x2345
COOKIE = {0: b"", 4: bytes.fromhex("c0c1c2c3"), 8: bytes.fromhex("b0b1b2b3b4b5b6b7")}
PAYLOAD = bytes(range(60))


def settings(cookie_bytes=0, sublayer=False, prefix=PREFIX):
    return L2tpv3Settings(cookie_bytes, sublayer, prefix)


def message(cookie_bytes=0, sublayer=False, session=PREFIX << 16 | INDEX, protocol=frames.PPP_IPV4, payload=PAYLOAD,
            address_control=True, compressed=False, ppp=None):
    if ppp is None:
        ppp = frames.ppp_in_l2tp(protocol, payload, address_control, compressed)
    return frames.l2tpv3_data(session, ppp, COOKIE[cookie_bytes], frames.l2tpv3_sublayer(7) if sublayer else None)


def wire(data, vlans=(), **fields):
    return frames.append_fcs(frames.l2tpv3_frame(SERVER, CLIENT, LAC, LNS, data, vlans, **fields))


def parse(frame, port_settings=None):
    delivered, status = card.receive(frame, frames.MAX_FRAME)
    return card.parse(delivered, frames.L2TP_PORT, port_settings or settings()), status


def delivered(frame):
    return card.receive(frame, frames.MAX_FRAME)[0]


# registers

def test_registers_reset_disabled_with_prefix_zero():
    registers = Registers()
    assert registers.l2tpv3_prefix == 0 and registers.l2tpv3_control == [0] * card.ACCESS_PORTS
    assert all(registers.l2tpv3(port) is None for port in range(card.ACCESS_PORTS))


@pytest.mark.parametrize("value, stored", [(0x1, 0x1), (0x3, 0x3), (0x5, 0x5), (0x7, 0x5), (0xF, 0xD),
                                           (0xFFFFFFF6, 0x4), (0xFFFFFFFF, 0xD), (0x8, 0x8)])
def test_control_register_clamps_cookie_length_and_drops_reserved_bits(value, stored):
    registers = Registers()
    registers.write(card.L2TPV3_CONTROL_BASE + 2, value)
    assert registers.l2tpv3_control[2] == stored
    assert registers.l2tpv3_control[:2] + registers.l2tpv3_control[3:] == [0, 0, 0]


def test_control_register_fields_give_the_port_settings():
    registers = Registers()
    registers.write(card.REGISTER_ADDRESSES["L2TPV3_SESSION_PREFIX"], 0xABCD1234)
    registers.write(card.L2TPV3_CONTROL_BASE + 1, card.l2tpv3_control(True, 8, True))
    registers.write(card.L2TPV3_CONTROL_BASE + 3, card.l2tpv3_control(False, 4, True))
    assert registers.l2tpv3_prefix == 0x1234
    assert registers.l2tpv3(1) == L2tpv3Settings(8, True, 0x1234)
    assert registers.l2tpv3(3) is None and registers.l2tpv3(0) is None
    assert registers.l2tpv3(1).header_bytes == 16


# data frames inside the prefix

@pytest.mark.parametrize("cookie_bytes", [0, 4, 8])
@pytest.mark.parametrize("sublayer", [False, True])
@pytest.mark.parametrize("address_control", [False, True])
def test_session_frame_fields(cookie_bytes, sublayer, address_control):
    frame = wire(message(cookie_bytes, sublayer, address_control=address_control), [(frames.TPID_CUSTOMER, 9)])
    result, status = parse(frame, settings(cookie_bytes, sublayer))
    assert (result.outcome, result.frame_class, result.encap, result.index) == ("tagged", 0, card.ENCAP_L2TPV3, INDEX)
    assert result.protocol == 1 and result.packet == PAYLOAD and not result.short and not status.bad
    assert result.key == int.from_bytes(LAC, "big") << 64 | int.from_bytes(COOKIE[cookie_bytes], "big")
    assert result.header_end == 18 + 20 + 4 + cookie_bytes + 4 * sublayer + 2 * address_control + 2


def test_four_byte_cookie_fills_key_bits_31_to_0():
    result, _ = parse(wire(message(4)), settings(4))
    assert result.key >> 64 == int.from_bytes(LAC, "big")
    assert result.key & 0xFFFFFFFF == 0xC0C1C2C3 and result.key >> 32 & 0xFFFFFFFF == 0
    assert result.key == card.l2tpv3_key(LAC, COOKIE[4])


def test_header_follows_ipv4_options():
    frame = wire(message(8, True), options=frames.ipv4_options(8))
    result, _ = parse(frame, settings(8, True))
    assert result.outcome == "tagged" and result.packet == PAYLOAD
    assert result.header_end == 14 + 52 + 16 + 4


def test_session_control_protocol_is_class_1():
    result, _ = parse(wire(message(protocol=frames.PPP_IPCP)))
    assert (result.frame_class, result.protocol) == (card.CLASS_SESSION_CONTROL, 6)


def test_cookie_is_not_checked_by_the_parser():
    # the port's cookie length decides where the PPP frame starts, whatever the cookie holds
    result, _ = parse(wire(frames.l2tpv3_data(PREFIX << 16 | INDEX, frames.ppp_in_l2tp(frames.PPP_IPV4, PAYLOAD),
                                              bytes(8))), settings(8))
    assert result.outcome == "tagged" and result.key == int.from_bytes(LAC, "big") << 64


def test_packet_runs_to_the_ipv4_end_and_padding_is_dropped():
    frame = wire(message(4, payload=b"\x01\x02\x03"), padded=True)
    result, _ = parse(frame, settings(4))
    assert result.packet == b"\x01\x02\x03" and len(frame) == frames.MIN_FRAME


def test_frame_shorter_than_its_total_length_has_a_bad_end():
    data = message(4)
    frame = wire(data, total_length=20 + len(data) + 30)
    result, status = parse(frame, settings(4))
    assert result.outcome == "tagged" and result.short and not status.bad


# the order of the parser's tests

def test_session_zero_is_class_3_before_the_prefix_test():
    control = frames.l2tpv3_control_message(0x01020304, bytes(20))
    for prefix in (0, PREFIX):
        result, _ = parse(wire(control), settings(8, True, prefix))
        assert (result.outcome, result.frame_class, result.encap) == ("tagged", card.CLASS_L2TP_CONTROL, 0)
        assert result.packet == delivered(wire(control)) and result.header_end == 14 + 20 + 4


@pytest.mark.parametrize("session", [(PREFIX ^ 1) << 16 | INDEX, 0x00010200, INDEX])
def test_session_outside_the_prefix_is_class_5_stored_whole(session):
    frame = wire(message(4, session=session))
    result, _ = parse(frame, settings(4))
    assert (result.outcome, result.frame_class, result.encap, result.index) == ("tagged", card.CLASS_OTHER, 0, 0)
    assert result.packet == delivered(frame)


@pytest.mark.parametrize("inner", [
    frames.ethernet_pseudowire(b"\xff" * 6, bytes.fromhex("001b21000001"), frames.ETHERTYPE_ARP, bytes(46)),
    frames.ethernet_pseudowire(bytes.fromhex("01005e0000fb"), bytes.fromhex("001b21000001"), frames.ETHERTYPE_IPV4,
                               bytes(46)),
    frames.ethernet_pseudowire(bytes.fromhex("001b21aabbcc"), bytes.fromhex("001b21000001"), frames.ETHERTYPE_IPV4,
                               bytes(46)),
    frames.hdlc_pseudowire(frames.ETHERTYPE_IPV4, bytes(40), frames.HDLC_BROADCAST),
    frames.hdlc_pseudowire(frames.ETHERTYPE_IPV4, bytes(40)),
])
def test_other_pseudowires_reach_the_exception_queue_whole(inner):
    # inside the prefix these would be a malformed drop, a PFC drop or a PPP frame stripped by two bytes
    outside = wire(frames.l2tpv3_data(0x0001_0200, inner))
    result, _ = parse(outside, settings(0, False, 0x0002))
    assert (result.outcome, result.frame_class) == ("tagged", card.CLASS_OTHER)
    assert result.packet == delivered(outside)
    inside, _ = parse(wire(frames.l2tpv3_data(0x0002_0200, inner)), settings(0, False, 0x0002))
    assert inside.outcome != "tagged" or inside.encap == card.ENCAP_L2TPV3


def test_address_without_control_is_malformed():
    result, _ = parse(wire(message(ppp=b"\xff\x01\x00\x21" + PAYLOAD)))
    assert result.outcome == "malformed"


@pytest.mark.parametrize("address_control", [False, True])
def test_compressed_protocol_is_a_pfc_drop(address_control):
    result, _ = parse(wire(message(8, compressed=True, address_control=address_control)), settings(8))
    assert result.outcome == "pfc_drop"


def test_address_test_comes_before_the_pfc_test():
    # 0xFF 0x21: not followed by 0x03, and 0x21 would be a compressed protocol
    result, _ = parse(wire(message(ppp=b"\xff\x21" + PAYLOAD)))
    assert result.outcome == "malformed"


def test_header_beyond_the_total_length_is_malformed_after_the_pfc_test():
    data = message(8, True)
    header = 4 + 8 + 4
    assert parse(wire(data, total_length=20 + header + 3), settings(8, True))[0].outcome == "malformed"
    assert parse(wire(data, total_length=20 + header + 4), settings(8, True))[0].packet == b""
    # the odd protocol byte follows 0xFF 0x03, so it lies inside from a payload of header + 3 bytes
    compressed = message(8, True, compressed=True)
    assert parse(wire(compressed, total_length=20 + header + 3), settings(8, True))[0].outcome == "pfc_drop"
    assert parse(wire(compressed, total_length=20 + header + 2), settings(8, True))[0].outcome == "malformed"


def test_frame_ending_inside_the_header_is_malformed():
    frame = frames.l2tpv3_frame(SERVER, CLIENT, LAC, LNS, message(8, True), padded=False)
    cut = frame[:14 + 20 + 10]
    assert card.parse(cut, frames.L2TP_PORT, settings(8, True)).outcome == "malformed"


def test_protocol_115_on_a_port_without_l2tpv3_is_class_5():
    frame = wire(message())
    delivered_bytes, _ = card.receive(frame, frames.MAX_FRAME)
    result = card.parse(delivered_bytes, frames.L2TP_PORT, None)
    assert (result.outcome, result.frame_class, result.header_end) == ("tagged", card.CLASS_OTHER, 14 + 10)


# l2tpv3 over udp

def test_l2tpv3_control_over_udp_is_class_3_and_data_class_5():
    control = frames.l2tpv3_control_message(7, bytes(8), over_udp=True)
    assert control[:2] == bytes([0xC8, 0x03])
    data = frames.l2tpv3_udp_data(0x00010203, frames.ppp_in_l2tp(frames.PPP_IPV4, PAYLOAD))
    for port_settings in (None, settings()):
        for message_bytes, frame_class in ((control, card.CLASS_L2TP_CONTROL), (data, card.CLASS_OTHER)):
            frame = frames.append_fcs(frames.l2tp_frame(SERVER, CLIENT, LAC, LNS, message_bytes))
            result = card.parse(delivered(frame), frames.L2TP_PORT, port_settings)
            assert (result.outcome, result.frame_class) == ("tagged", frame_class)


# outer fragments

def v3_fragments(sizes, identification=0x4242, cookie_bytes=4, sublayer=True, session=PREFIX << 16 | INDEX,
                 payload=bytes(n & 0xFF for n in range(900))):
    data = message(cookie_bytes, sublayer, session=session, payload=payload)
    return [frames.append_fcs(piece) for piece in
            frames.l2tpv3_fragments(SERVER, CLIENT, LAC, LNS, data, sizes, identification=identification)]


def v2_fragments(sizes, identification=0x4242, payload=bytes(n & 0xFF for n in range(900))):
    data = frames.l2tp_message(0x0777, 0x3456, frames.ppp_in_l2tp(frames.PPP_IPV4, payload))
    return [frames.append_fcs(piece) for piece in
            frames.l2tp_fragments(SERVER, CLIENT, LAC, LNS, data, sizes, identification=identification)]


def run(stream, writes=(), table=None, port=0):
    model = Card(Registers(), table or ContextTable())
    model.write_registers(list(writes))
    streams = [[] for _ in range(card.ACCESS_PORTS)]
    streams[port] = [Arrival(port, 0, frame, 12) for frame in stream]
    model.run(streams)
    return model


ENABLE = card.l2tpv3_writes(PREFIX, {0: (4, True)})


def test_fragmented_datagram_is_reassembled_and_tagged_with_encapsulation_3():
    model = run(v3_fragments([304, 400]), ENABLE)
    assert [outcome.reassembly for outcome in model.outcomes] == ["taken", "taken", "completed"]
    result = model.outcomes[-1].parse
    assert (result.encap, result.index, result.frame_class) == (card.ENCAP_L2TPV3, INDEX, 0)
    assert result.packet == bytes(n & 0xFF for n in range(900))
    assert result.key == card.l2tpv3_key(LAC, COOKIE[4])
    assert model.counters[card.CNT_REASSEMBLED] == 1 and model.counters[card.access_counter(0, 7)] == 0


def test_protocol_keeps_l2tpv2_and_l2tpv3_datagrams_of_one_lac_apart():
    v3 = v3_fragments([504])
    v2 = v2_fragments([504])
    model = run([v3[0], v2[0], v3[1], v2[1]], ENABLE)
    completed = [outcome.parse.encap for outcome in model.outcomes if outcome.reassembly == "completed"]
    assert completed == [card.ENCAP_L2TPV3, card.ENCAP_L2TPV2]
    assert model.counters[card.CNT_REASSEMBLY_OVERLAP_DROPS] == 0 and model.counters[card.CNT_REASSEMBLED] == 2
    keys = {outcome.parse.fragment.key for outcome in model.outcomes if outcome.parse.fragment is not None}
    assert {key[3] for key in keys} == {frames.IP_UDP, frames.IP_L2TPV3} and len({key[:3] for key in keys}) == 1


@pytest.mark.parametrize("cookie_bytes, sublayer, first, frame_class", [
    (4, True, 8, card.CLASS_FRAGMENT), (4, True, 16, card.CLASS_SESSION_DATA), (8, True, 16, card.CLASS_FRAGMENT),
    (8, True, 24, card.CLASS_SESSION_DATA), (4, False, 8, card.CLASS_FRAGMENT), (4, False, 16, card.CLASS_SESSION_DATA),
    (0, True, 8, card.CLASS_FRAGMENT),
])
def test_first_fragment_without_the_whole_header_is_not_session_data(cookie_bytes, sublayer, first, frame_class):
    # the first fragment is stored whole and its datagram reaches the exception queue whole, where release 1.2
    # sent both fragments there as class 6 frames
    pieces = v3_fragments([first], cookie_bytes=cookie_bytes, sublayer=sublayer)
    model = run(pieces, card.l2tpv3_writes(PREFIX, {0: (cookie_bytes, sublayer)}))
    assert [outcome.reassembly for outcome in model.outcomes] == ["taken", "completed"]
    assert model.outcomes[-1].parse.frame_class == frame_class
    assert model.counters[card.access_counter(0, card.CNT_FRAGMENTS)] == 0
    if frame_class == card.CLASS_FRAGMENT:
        assert model.outcomes[-1].parse.packet == pieces[0][:34] + pieces[0][34:34 + first] + pieces[1][34:-4]


def test_length_test_of_a_first_fragment_comes_before_the_ppp_tests():
    # the 8 bytes hold session ID, cookie and 0xFF 0x01, which would be a malformed drop
    data = frames.l2tpv3_data(PREFIX << 16 | INDEX, b"\xff\x01\x00\x21" + bytes(100), COOKIE[4])
    pieces = [frames.append_fcs(piece) for piece in
              frames.l2tpv3_fragments(SERVER, CLIENT, LAC, LNS, data, [8], identification=5)]
    model = run(pieces, card.l2tpv3_writes(PREFIX, {0: (4, False)}))
    [first] = [job for job in model.reassembly.actions if job.first]
    assert first.parse.frame_class == card.CLASS_FRAGMENT and not first.session
    assert model.outcomes[-1].parse.frame_class == card.CLASS_FRAGMENT


@pytest.mark.parametrize("extra", [2, 3])
def test_length_test_takes_the_four_byte_ppp_header(extra):
    # a first fragment that holds the header with a two-byte PPP header but not with 0xFF 0x03 is not session
    # data; its payload, no multiple of 8, now drops the datagram whichever kind of first fragment it is, where
    # release 1.2 sent it to the host as class 6
    header = 4 + 4 + 4
    data = message(4, True, address_control=False)[:header + extra]
    packet = frames.ipv4_packet(LAC, LNS, frames.IP_L2TPV3, data, identification=3, more_fragments=True)
    frame = frames.append_fcs(frames.ethernet_frame(SERVER, CLIENT, frames.ETHERTYPE_IPV4, packet))
    model = run([frame], ENABLE)
    [job] = model.reassembly.actions
    assert job.parse.frame_class == card.CLASS_FRAGMENT and not job.session
    assert model.counters[card.CNT_REASSEMBLY_OVERLAP_DROPS] == 1


@pytest.mark.parametrize("session", [0, (PREFIX ^ 0x10) << 16 | INDEX])
def test_datagram_of_a_control_message_or_outside_the_prefix_arrives_whole(session):
    # release 1.2 sent both fragments to the host as class 6 frames; the datagram now arrives whole
    pieces = v3_fragments([304], session=session)
    model = run(list(reversed(pieces)), ENABLE)
    [output] = [outcome for outcome in model.tagged]
    assert output.parse.frame_class == card.CLASS_FRAGMENT and output.parse.encap == card.ENCAP_NONE
    assert output.parse.packet == pieces[0][:34 + 304] + pieces[1][34:-4]
    assert model.counters[card.CNT_REASSEMBLY_FRAGMENTS] == 2 and model.counters[card.CNT_REASSEMBLED] == 1


def test_pfc_first_fragment_is_dropped_and_its_last_fragment_times_out():
    # the last fragment now opens an entry of its own, where release 1.2 sent it to the host as class 6
    data = message(4, True, compressed=True, payload=bytes(500))
    pieces = [frames.append_fcs(piece) for piece in
              frames.l2tpv3_fragments(SERVER, CLIENT, LAC, LNS, data, [304], identification=9)]
    model = run(pieces, ENABLE)
    assert model.outcomes[0].parse.outcome == "pfc_drop"
    assert model.outcomes[1].reassembly == "taken" and model.counters[card.CNT_REASSEMBLY_TIMEOUTS] == 1


def test_fragments_on_a_port_without_l2tpv3_are_class_5():
    model = run(v3_fragments([304]))
    assert [outcome.parse.frame_class for outcome in model.outcomes] == [card.CLASS_OTHER] * 2
    assert model.counters[card.access_counter(0, card.CNT_FRAGMENTS)] == 0


# lookup and counters

def context_table(cookie=COOKIE[4], encap=card.ENCAP_L2TPV3, port=0):
    table = ContextTable()
    table.write(INDEX, Context(valid=True, encap=encap, port=port, key=card.l2tpv3_key(LAC, cookie)))
    return table


@pytest.mark.parametrize("table, verdict", [
    (context_table(), "pass"), (context_table(COOKIE[4][:3] + b"\xc2"), "mismatch"),
    (context_table(bytes.fromhex("00000001") + COOKIE[4]), "mismatch"), (context_table(encap=card.ENCAP_L2TPV2), "mismatch"),
    (context_table(port=1), "mismatch"), (ContextTable(), "invalid"),
])
def test_lookup_compares_the_96_bit_key(table, verdict):
    model = run([wire(message(4, True))], ENABLE, table)
    outcome = model.tagged[0]
    assert outcome.verdict == verdict
    assert model.counters[card.CNT_LOOKUP_BASE + card.CNT_KEY_MISMATCHES] == (verdict == "mismatch")


def test_eight_byte_cookie_upper_half_is_compared():
    table = ContextTable()
    cookie = COOKIE[8]
    table.write(INDEX, Context(valid=True, encap=card.ENCAP_L2TPV3, key=card.l2tpv3_key(LAC, cookie[:3] + b"\x00" +
                                                                                       cookie[4:])))
    model = run([wire(message(8))], card.l2tpv3_writes(PREFIX, {0: (8, False)}), table)
    assert model.tagged[0].verdict == "mismatch"


def test_output_tag_and_per_port_counters():
    model = run([wire(message(4, True)), wire(frames.l2tpv3_control_message(1)),
                 wire(message(4, True, session=0x00010200))], ENABLE, context_table())
    session, control, outside = model.tagged
    tag = frames.decode_tag(session.output[14:22])
    assert (tag["class"], tag["encap"], tag["index"], tag["protocol"], tag["port"]) == (0, 3, INDEX, 1, 0)
    assert frames.decode_tag(control.output[14:22])["class"] == card.CLASS_L2TP_CONTROL
    assert frames.decode_tag(outside.output[14:22])["class"] == card.CLASS_OTHER
    counters = model.counters
    assert counters[card.access_counter(0, card.CNT_L2TP_FRAMES)] == 1
    assert counters[card.access_counter(0, card.CNT_EXCEPTION_FRAMES)] == 2
    assert counters[card.access_counter(0, card.CNT_RX_FRAMES)] == 3


# writes during traffic

def timed_run(stream, writes_at, port=0):
    model = Card(Registers(), context_table())
    model.write_registers(ENABLE)
    for time, writes in writes_at:
        model.write_at(time, writes)
    streams = [[] for _ in range(card.ACCESS_PORTS)]
    streams[port] = [Arrival(port, 0, frame, idle) for idle, frame in stream]
    model.run(streams)
    return model


def test_settings_apply_from_the_next_frame_start():
    frame = wire(message(4, True))
    disable = [(card.L2TPV3_CONTROL_BASE, 0)]
    model = timed_run([(12, frame), (2000, frame)], [(1000, disable)])
    assert [outcome.parse.frame_class for outcome in model.outcomes] == [0, card.CLASS_OTHER]
    assert model.registers.l2tpv3(0) is None


def test_frame_in_progress_keeps_its_settings():
    long_frame = wire(message(4, True, payload=bytes(1400)))
    model = timed_run([(12, long_frame)], [(500, [(card.L2TPV3_CONTROL_BASE, 0)])])
    assert model.outcomes[0].parse.encap == card.ENCAP_L2TPV3


@pytest.mark.parametrize("start", [1000 - card.WRITE_BEFORE + 1, 1000, 1000 + card.WRITE_AFTER - 1])
def test_frame_start_near_a_write_is_refused(start):
    with pytest.raises(RuntimeError, match="not certain"):
        timed_run([(start, wire(message(4, True)))], [(1000, [(card.L2TPV3_CONTROL_BASE, 0)])])


def test_write_that_leaves_the_port_unchanged_needs_no_gap():
    model = timed_run([(1000, wire(message(4, True)))], [(1000, [(card.L2TPV3_CONTROL_BASE + 1, 0x7)])])
    assert model.tagged[0].verdict == "pass"


def test_only_frame_start_registers_are_written_during_traffic():
    with pytest.raises(NotImplementedError):
        Card().write_at(10, [(card.REGISTER_ADDRESSES["HASH_SEED"], 1)])


def test_write_inside_a_frame_spares_that_frame_and_reaches_the_next():
    long_frame = wire(message(4, True, payload=bytes(1400)))
    model = Card(Registers(), context_table())
    model.write_registers(ENABLE)
    model.write_in_frame(0, 0, [(card.L2TPV3_CONTROL_BASE, 0)])
    streams = [[] for _ in range(card.ACCESS_PORTS)]
    streams[0] = [Arrival(0, 0, long_frame, 12), Arrival(0, 1, wire(message(4, True)), 12)]
    model.run(streams)
    assert [outcome.parse.encap for outcome in model.outcomes] == [card.ENCAP_L2TPV3, card.ENCAP_NONE]
    assert model.registers.l2tpv3(0) is None


@pytest.mark.parametrize("start, outcome", [(400 - card.WRITE_BEFORE, card.ENCAP_L2TPV3), (600, None),
                                            (400 + card.DECISION_LATEST + card.WRITE_AFTER, card.ENCAP_NONE)])
def test_write_inside_a_frame_reaches_other_ports_after_the_decision_bound(start, outcome):
    model = Card(Registers(), context_table())
    model.write_registers(ENABLE + [(card.L2TPV3_CONTROL_BASE + 1, card.l2tpv3_control(True, 4, True))])
    model.write_in_frame(0, 0, [(card.REGISTER_ADDRESSES["L2TPV3_SESSION_PREFIX"], 0x77)])
    streams = [[] for _ in range(card.ACCESS_PORTS)]
    streams[0] = [Arrival(0, 0, wire(message(4, True, payload=bytes(1400))), 400)]
    streams[1] = [Arrival(1, 0, wire(message(4, True)), start)]
    if outcome is None:
        with pytest.raises(RuntimeError, match="not certain"):
            model.run(streams)
        return
    model.run(streams)
    assert model.outcomes[-1].parse.encap == outcome


def test_open_reassembly_goes_on_across_a_cookie_change():
    first, last = v3_fragments([504])
    change = [(card.L2TPV3_CONTROL_BASE, card.l2tpv3_control(True, 8, False))]
    model = timed_run([(12, first), (1000, last)], [(600, change)])
    assert model.outcomes[-1].reassembly == "completed" and model.tagged[0].verdict == "pass"


def test_fragment_after_the_enable_is_cleared_is_class_5_and_the_reassembly_times_out():
    first, last = v3_fragments([504])
    model = timed_run([(12, first), (1000, last)], [(600, [(card.L2TPV3_CONTROL_BASE, 0)])])
    assert model.outcomes[1].parse.frame_class == card.CLASS_OTHER
    assert model.counters[card.CNT_REASSEMBLY_TIMEOUTS] == 1


# committed cases of the top-level runs

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "l2tpv3"
SINGLE_PHASE = ["mixed", "keys", "exceptions", "reassembly", "header_only", "registers", "decision"]


def load_cases():
    spec = importlib.util.spec_from_file_location("l2tpv3_cases", CASES / "make_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="module")
def committed():
    cases = {}
    for name in SINGLE_PHASE:
        case = casefiles.read_case(CASES / name)
        case["model"] = casefiles.replay(case)
        cases[name] = case
    return cases


def test_cases_are_what_their_generator_writes(tmp_path):
    assert load_cases().main(["--out", str(tmp_path)]) == 0
    names = sorted(path.name for path in CASES.iterdir() if path.is_dir() and path.name != "__pycache__")
    assert names == sorted(path.name for path in tmp_path.iterdir())
    for name in names:
        files = sorted(path.name for path in (CASES / name).iterdir())
        assert files == sorted(path.name for path in (tmp_path / name).iterdir())
        for file_name in files:
            assert filecmp.cmp(CASES / name / file_name, tmp_path / name / file_name, shallow=False), \
                f"{name}/{file_name} differs from its generator's output"
            with open(CASES / name / file_name) as handle:
                assert handle.readline() == f"# generated by python3 tests/cases/l2tpv3/make_cases.py {name}\n"


@pytest.mark.parametrize("name", SINGLE_PHASE)
def test_case_replays_from_its_files(name, committed):
    case = committed[name]
    assert case["model"].expected() == case["expected"]
    assert case["model"].deterministic_counters() == case["counters"]


@pytest.mark.parametrize("name", SINGLE_PHASE)
def test_tagging_order_across_ports_is_certain(name, committed):
    last = {}
    for outcome in committed[name]["model"].tagged:
        previous = last.get(outcome.queue)
        if previous is not None and previous.arrival.port != outcome.arrival.port:
            assert outcome.arrival.tag_time - previous.arrival.tag_time >= 375
        last[outcome.queue] = outcome


def l2tpv3_outcomes(model, port):
    return [outcome for outcome in model.tagged if outcome.arrival.port == port
            and outcome.parse.encap == card.ENCAP_L2TPV3 and outcome.output is not None]


def test_mixed_case_has_every_encapsulation_and_its_own_settings_on_every_port(committed):
    model = committed["mixed"]["model"]
    settings = {model.registers.l2tpv3(port) for port in range(card.ACCESS_PORTS)}
    assert len(settings) == card.ACCESS_PORTS
    for port in range(card.ACCESS_PORTS):
        encaps = {outcome.parse.encap for outcome in model.tagged if outcome.arrival.port == port
                  and outcome.output is not None}
        assert {card.ENCAP_PPPOE, card.ENCAP_L2TPV2, card.ENCAP_L2TPV3} <= encaps
        assert any(outcome.reassembly == "completed" and outcome.parse.encap == card.ENCAP_L2TPV3
                   for outcome in model.outcomes if outcome.arrival.port == port)
    outcomes = {outcome.parse.outcome for outcome in model.outcomes}
    assert {"pfc_drop", "malformed"} <= outcomes
    assert any(outcome.status.bad for outcome in model.outcomes)


def mismatch_cause(model, outcome):
    """What differs between a frame's lookup request and the context it found."""
    context = card.Context.from_data(card.decode(model.contexts.read(outcome.parse.index))[0])
    if context.encap != outcome.parse.encap:
        return "encapsulation"
    if context.port != outcome.arrival.port and not context.any_port:
        return "port"
    if context.key >> 64 != outcome.parse.key >> 64:
        return "lac"
    difference = context.key ^ outcome.parse.key
    return "cookie upper half" if difference >> 32 else "cookie lower half"


def test_keys_case_drops_wrong_cookies_and_lac_addresses(committed):
    model = committed["keys"]["model"]
    mismatches = [outcome for outcome in model.tagged if outcome.verdict == "mismatch"]
    causes = [mismatch_cause(model, outcome) for outcome in mismatches]
    assert set(causes) == {"encapsulation", "port", "lac", "cookie upper half", "cookie lower half"}
    assert causes.count("lac") >= 8 and causes.count("cookie upper half") + causes.count("cookie lower half") >= 12
    assert committed["keys"]["counters"][card.CNT_LOOKUP_BASE + card.CNT_KEY_MISMATCHES] == len(mismatches)
    assert all(outcome.parse.encap == card.ENCAP_L2TPV3 for outcome in mismatches)
    any_port = [outcome for outcome in model.tagged if outcome.verdict == "pass" and card.Context.from_data(
        card.decode(model.contexts.read(outcome.parse.index))[0]).port != outcome.arrival.port]
    assert any_port


def test_exceptions_case_delivers_other_pseudowires_whole(committed):
    model = committed["exceptions"]["model"]
    inner = set()
    classes = set()
    firsts = {id(job.outcome): first for job, (_, first) in model.reassembly.completed.items()}
    for outcome in model.tagged:
        if outcome.parse.encap != card.ENCAP_NONE:
            continue
        if outcome.reassembly == "completed":
            # a datagram whose first fragment is not session data arrives whole
            first = firsts[id(outcome)]
            assert outcome.output[22:22 + len(first.header)] == first.header
            settings = model.registers.l2tpv3(first.outcome.arrival.port)
            decoded = frames.dissect(first.outcome.arrival.wire, l2tpv3=(settings.cookie_bytes, settings.sublayer))
            l2tpv3 = decoded["ipv4"].get("l2tpv3")
            classes.add((True, True, l2tpv3 is not None and l2tpv3["session"] == 0, outcome.parse.frame_class))
            continue
        assert outcome.output[22:22 + len(outcome.arrival.wire) - 4] == outcome.arrival.wire[:-4]
        settings = model.registers.l2tpv3(outcome.arrival.port)
        decoded = frames.dissect(outcome.arrival.wire, l2tpv3=(settings.cookie_bytes, settings.sublayer)
                                 if settings else (0, False))
        ipv4 = decoded["ipv4"]
        if ipv4["protocol"] == frames.IP_L2TPV3:
            l2tpv3 = ipv4.get("l2tpv3")
            fragment = bool(ipv4["more_fragments"] or ipv4["fragment_offset"])
            classes.add((settings is not None, fragment, l2tpv3 is not None and l2tpv3["session"] == 0,
                         outcome.parse.frame_class))
            if l2tpv3 and l2tpv3["session"] and not fragment and settings:
                assert l2tpv3["session"] >> 16 != model.registers.l2tpv3_prefix
                inner.add(l2tpv3["data"][:3].hex())
        else:
            l2tp = ipv4["l2tp"]
            classes.add(("udp", l2tp["version"], l2tp["control"], outcome.parse.frame_class))
    assert {"ffffff", "01005e", "001b21", "8f0008", "0f0008", "0f0080"} <= {value[:6] for value in inner}
    assert classes == {(True, False, True, card.CLASS_L2TP_CONTROL), (True, False, False, card.CLASS_OTHER),
                       (True, True, True, card.CLASS_FRAGMENT), (True, True, False, card.CLASS_FRAGMENT),
                       (False, False, False, card.CLASS_OTHER), ("udp", 3, True, card.CLASS_L2TP_CONTROL),
                       ("udp", 3, False, card.CLASS_OTHER)}


def first_fragments(model):
    """Reassembly keys of the first fragments that opened a reassembly, and the port and protocol of those that
    hold no packet byte."""
    keys = {}
    header_only = []
    for outcome in model.outcomes:
        fragment = outcome.parse.fragment
        if fragment is not None and fragment.first and outcome.reassembly == "taken":
            keys.setdefault(fragment.key[:3], set()).add(fragment.key[3])
            if fragment.payload_length < 32:
                header_only.append((outcome.arrival.port, fragment.key[3]))
    return keys, sorted(header_only)


def test_reassembly_case_pairs_each_lac_with_equal_identification(committed):
    model = committed["reassembly"]["model"]
    keys, header_only = first_fragments(model)
    assert len(keys) == 3 * 2 * card.ACCESS_PORTS and header_only == []
    assert all(protocols == {frames.IP_UDP, frames.IP_L2TPV3} for protocols in keys.values())
    assert model.counters[card.CNT_REASSEMBLY_OVERLAP_DROPS] == 0
    for port in range(card.ACCESS_PORTS):
        assert model.counters[card.CNT_REASSEMBLED + port] == 12
        assert model.counters[card.CNT_REASSEMBLY_DROPS + port] == 0
        cells = [card.cell_count(card.TAG_BYTES + len(outcome.parse.packet)) for outcome in model.tagged
                 if outcome.arrival.port == port]
        assert cells == [25] * 12


def test_header_only_case_has_first_fragments_without_packet_bytes(committed):
    model = committed["header_only"]["model"]
    keys, header_only = first_fragments(model)
    assert header_only == [(0, 17)] + [(port, protocol) for port in (1, 2, 3) for protocol in (17, 115)]
    for port in range(card.ACCESS_PORTS):
        assert model.counters[card.CNT_REASSEMBLED + port] == 6 + (1 if port == 0 else 2)
        assert model.counters[card.CNT_REASSEMBLY_DROPS + port] == 0


def test_registers_case_writes_in_quiet_windows(committed):
    case = committed["registers"]
    assert [address for _, address, _ in case["timed_writes"]] == [0x1C, 0x1D, 0x1F, 0x1E, 0x1E, 0x18]
    model = case["model"]
    assert model.registers.l2tpv3_prefix == 0x1234 and model.registers.l2tpv3_control == [0x5, 0x1, 0x5, 0xD]
    assert model.counters[card.CNT_REASSEMBLY_TIMEOUTS] == 1
