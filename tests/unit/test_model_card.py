import random

import pytest

from model import card, frames
from model.card import Arrival, Card, Context, ContextTable, Registers

SERVER = bytes.fromhex("0200000c0001")
CLIENT = bytes.fromhex("02aabbccddee")
LAC = bytes([10, 1, 0, 5])
LNS = bytes([10, 2, 0, 1])
TUNNEL = 0x0777


def pppoe_wire(session=0x1234, protocol=frames.PPP_IPV4, payload=None, vlans=(), **fields):
    payload = bytes(range(60)) if payload is None else payload
    return frames.append_fcs(frames.pppoe_session_frame(SERVER, CLIENT, session, protocol, payload, vlans, **fields))


def l2tp_wire(session=0x2345, protocol=frames.PPP_IPV4, payload=None, address_control=True, compressed=False,
              options=None, vlans=(), **fields):
    payload = bytes(range(60)) if payload is None else payload
    ppp = frames.ppp_in_l2tp(protocol, payload, address_control, compressed)
    message = frames.l2tp_message(TUNNEL, session, ppp, **(options or {}))
    return frames.append_fcs(frames.l2tp_frame(SERVER, CLIENT, LAC, LNS, message, vlans, **fields))


def parse(wire, l2tp_port=frames.L2TP_PORT):
    delivered, status = card.receive(wire, frames.MAX_FRAME)
    return card.parse(delivered, l2tp_port), status


# parser decisions

@pytest.mark.parametrize("protocol, frame_class, code", [
    (frames.PPP_IPV4, 0, 1), (frames.PPP_IPV6, 0, 2), (frames.PPP_LCP, 1, 3), (frames.PPP_PAP, 1, 4),
    (frames.PPP_CHAP, 1, 5), (frames.PPP_IPCP, 1, 6), (frames.PPP_IPV6CP, 1, 7), (frames.PPP_MPLS, 0, 63),
    (frames.PPP_CCP, 1, 63),
])
@pytest.mark.parametrize("encap", ["pppoe", "l2tp"])
def test_session_protocols(protocol, frame_class, code, encap):
    wire = pppoe_wire(protocol=protocol) if encap == "pppoe" else l2tp_wire(protocol=protocol)
    result, status = parse(wire)
    assert result.outcome == "tagged" and not status.bad and not result.short
    assert (result.frame_class, result.protocol) == (frame_class, code)
    assert result.packet == bytes(range(60))


@pytest.mark.parametrize("tags", [0, 1, 2])
def test_pppoe_fields_and_padding(tags):
    vlans = [(frames.TPID_SERVICE, 1), (frames.TPID_CUSTOMER, 2)][:tags] if tags != 1 else [(frames.TPID_LEGACY, 3)]
    result, _ = parse(pppoe_wire(session=0xBEEF, payload=b"\x01\x02\x03", vlans=vlans))
    assert (result.encap, result.index, result.key) == (card.ENCAP_PPPOE, 0xBEEF, int.from_bytes(CLIENT, "big"))
    assert result.header_end == 22 + 4 * tags
    assert result.packet == b"\x01\x02\x03"


@pytest.mark.parametrize("with_length", [False, True])
@pytest.mark.parametrize("sequence", [None, (1, 2)])
@pytest.mark.parametrize("offset", [None, (0, b""), (5, bytes(5))])
@pytest.mark.parametrize("address_control", [False, True])
def test_l2tp_flag_combinations(with_length, sequence, offset, address_control):
    options = dict(with_length=with_length, sequence=sequence, offset=offset)
    wire = l2tp_wire(payload=b"\x09" * 3, address_control=address_control, options=options,
                     vlans=[(frames.TPID_CUSTOMER, 9)])
    result, _ = parse(wire)
    assert (result.outcome, result.encap, result.index) == ("tagged", card.ENCAP_L2TPV2, 0x2345)
    assert result.key == int.from_bytes(LAC, "big") << 16 | TUNNEL
    assert result.packet == b"\x09" * 3
    header = 18 + 20 + 8 + 6 + 2 * with_length + 4 * bool(sequence) + (2 + offset[0] if offset else 0)
    assert result.header_end == header + 2 * address_control + 2


def test_l2tp_ipv4_options_and_register_port():
    message = frames.l2tp_message(TUNNEL, 7, frames.ppp_in_l2tp(frames.PPP_IPV4, bytes(30)))
    wire = frames.append_fcs(frames.l2tp_frame(SERVER, CLIENT, LAC, LNS, message, options=frames.ipv4_options(10)))
    result, _ = parse(wire)
    assert result.outcome == "tagged" and result.header_end == 14 + 60 + 8 + 6 + 4
    assert parse(wire, l2tp_port=1702)[0].frame_class == card.CLASS_OTHER
    moved = frames.append_fcs(frames.l2tp_frame(SERVER, CLIENT, LAC, LNS, frames.l2tp_message(TUNNEL, 7, bytes(40)),
                                                destination_port=1702))
    assert parse(moved, l2tp_port=1702)[0].encap == card.ENCAP_L2TPV2


@pytest.mark.parametrize("name, wire, frame_class", [
    ("discovery", frames.pppoe_discovery_frame(b"\xff" * 6, CLIENT, frames.PADI), card.CLASS_PPPOE_DISCOVERY),
    ("l2tp control", frames.l2tp_frame(SERVER, CLIENT, LAC, LNS, frames.l2tp_message(
        1, 0, b"", control=True, with_length=True, sequence=(0, 0))), card.CLASS_L2TP_CONTROL),
    ("l2tp control version 3", frames.l2tp_frame(SERVER, CLIENT, LAC, LNS, frames.l2tp_message(
        1, 0, bytes(8), control=True, version=3)), card.CLASS_L2TP_CONTROL),
    ("arp", frames.arp_frame(b"\xff" * 6, CLIENT, LAC, LNS, vlans=[(frames.TPID_CUSTOMER, 4)]), card.CLASS_ARP),
    ("ipv6", frames.ethernet_frame(SERVER, CLIENT, frames.ETHERTYPE_IPV6, bytes(80)), card.CLASS_OTHER),
    ("steering ethertype", frames.ethernet_frame(SERVER, CLIENT, frames.ETHERTYPE_STEERING, bytes(50)),
     card.CLASS_OTHER),
    ("tcp", frames.ethernet_frame(SERVER, CLIENT, frames.ETHERTYPE_IPV4, frames.ipv4_packet(
        LAC, LNS, frames.IP_TCP, frames.tcp_segment(1, 2, b""))), card.CLASS_OTHER),
    ("udp other port", frames.ethernet_frame(SERVER, CLIENT, frames.ETHERTYPE_IPV4, frames.ipv4_packet(
        LAC, LNS, frames.IP_UDP, frames.udp_datagram(frames.L2TP_PORT, 53, bytes(20)))), card.CLASS_OTHER),
    ("l2tp version 3", frames.l2tp_frame(SERVER, CLIENT, LAC, LNS, frames.l2tp_message(1, 2, bytes(20), version=3)),
     card.CLASS_OTHER),
    ("third vlan", frames.ethernet_frame(SERVER, CLIENT, frames.ETHERTYPE_PPPOE_SESSION, bytes(40), vlans=[
        (frames.TPID_SERVICE, 1), (frames.TPID_CUSTOMER, 2), (frames.TPID_CUSTOMER, 3)]), card.CLASS_OTHER),
    ("first fragment to another port", frames.l2tp_frame(SERVER, CLIENT, LAC, LNS, frames.l2tp_message(
        1, 2, bytes(40)), more_fragments=True, destination_port=1702), card.CLASS_FRAGMENT),
    ("first fragment of l2tp control", frames.l2tp_frame(SERVER, CLIENT, LAC, LNS, frames.l2tp_message(
        1, 0, bytes(8), control=True), more_fragments=True), card.CLASS_FRAGMENT),
    ("later fragment", frames.ethernet_frame(SERVER, CLIENT, frames.ETHERTYPE_IPV4, frames.ipv4_packet(
        LAC, LNS, frames.IP_UDP, bytes(40), fragment_offset=100)), card.CLASS_FRAGMENT),
    ("tcp fragment", frames.ethernet_frame(SERVER, CLIENT, frames.ETHERTYPE_IPV4, frames.ipv4_packet(
        LAC, LNS, frames.IP_TCP, bytes(40), more_fragments=True)), card.CLASS_OTHER),
])
def test_exception_classes(name, wire, frame_class):
    wire = frames.append_fcs(wire)
    result, status = parse(wire)
    assert result.outcome == "tagged" and not status.bad
    assert (result.frame_class, result.encap, result.index) == (frame_class, card.ENCAP_NONE, 0)
    assert result.packet == wire[:-4]


def test_pfc_drops():
    assert parse(pppoe_wire(payload=b"\x45" + bytes(40), compressed=True))[0].outcome == "pfc_drop"
    assert parse(l2tp_wire(compressed=True))[0].outcome == "pfc_drop"
    assert parse(l2tp_wire(compressed=True, address_control=False))[0].outcome == "pfc_drop"


def replace_byte(wire, position, value):
    frame = bytearray(wire[:-4])
    frame[position] = value
    return frames.append_fcs(frame)


@pytest.mark.parametrize("name, wire", [
    ("pppoe version", pppoe_wire(version_type=0x21)),
    ("pppoe code", pppoe_wire(code=frames.PADT)),
    ("pppoe length below protocol", pppoe_wire(length=1)),
    ("ip version", l2tp_wire(version=6)),
    ("ihl", l2tp_wire(ihl=4)),
    ("total length", l2tp_wire(total_length=27)),
    ("address without control", replace_byte(l2tp_wire(), 14 + 20 + 8 + 6 + 1, 0x01)),
    ("offset beyond frame", frames.append_fcs(frames.l2tp_frame(SERVER, CLIENT, LAC, LNS, frames.l2tp_header(
        TUNNEL, 1, offset=(3000, b"")) + bytes(40)))),
    ("protocol beyond total length", l2tp_wire(total_length=20 + 8 + 6 + 2)),
    ("no ethertype", frames.append_fcs(bytes(10))),
    ("pppoe header cut", frames.append_fcs(pppoe_wire()[:18])),
])
def test_malformed_drops(name, wire):
    assert parse(wire)[0].outcome == "malformed"


# l2tp header read from the ethernet padding

# 18 bytes of padding each, the flags word first
PADDINGS = {
    "zero": bytes(18),
    "l2tpv2 data header": frames.l2tp_message(TUNNEL, 0x2345, frames.ppp_in_l2tp(frames.PPP_IPV4, bytes(range(8)))),
    "l2tp control": frames.l2tp_message(TUNNEL, 0, bytes(8), control=True, with_length=True, sequence=(0, 0)),
    "l2tpv3 data over udp": frames.l2tp_message(TUNNEL, 0x2345, bytes(12), version=3),
    "version 1": frames.l2tp_message(TUNNEL, 0x2345, bytes(12), version=1),
}


def udp_header_wire(padding, total_length=28, more_fragments=False):
    """64 bytes: Ethernet, IPv4 of the given total length and a UDP header to the L2TP port, then the padding."""
    datagram = frames.udp_datagram(frames.L2TP_PORT, frames.L2TP_PORT, b"")
    packet = frames.ipv4_packet(LAC, LNS, frames.IP_UDP, datagram, total_length=total_length,
                                more_fragments=more_fragments, identification=0x3131)
    wire = frames.append_fcs(frames.ethernet_frame(SERVER, CLIENT, frames.ETHERTYPE_IPV4, packet + padding[:18]))
    assert len(wire) == frames.MIN_FRAME
    return wire


@pytest.mark.parametrize("more_fragments", [False, True])
@pytest.mark.parametrize("padding", sorted(PADDINGS))
def test_l2tp_flags_beyond_the_total_length_are_malformed(padding, more_fragments):
    result, status = parse(udp_header_wire(PADDINGS[padding], more_fragments=more_fragments))
    assert not status.bad
    assert result.outcome == "malformed" and result.fragment is None
    model = run([[(12, udp_header_wire(PADDINGS[padding], more_fragments=more_fragments), None)]])
    assert model.tagged == [] and model.expected() == {}
    assert model.counters[card.access_counter(0, card.CNT_MALFORMED_DROPS)] == 1
    assert model.counters[card.CNT_REASSEMBLY_FRAGMENTS] == 0


def test_l2tp_flags_ending_one_byte_beyond_the_total_length_are_malformed():
    # the T bit lies inside the total length and the version outside
    for padding in ("l2tp control", "l2tpv3 data over udp", "zero"):
        assert parse(udp_header_wire(PADDINGS[padding], total_length=29))[0].outcome == "malformed"


@pytest.mark.parametrize("padding, frame_class", [
    ("l2tp control", card.CLASS_L2TP_CONTROL), ("l2tpv3 data over udp", card.CLASS_OTHER),
    ("version 1", card.CLASS_OTHER), ("zero", card.CLASS_OTHER),
])
def test_l2tp_flags_inside_the_total_length_decide_the_class(padding, frame_class):
    wire = udp_header_wire(PADDINGS[padding], total_length=30)
    result, _ = parse(wire)
    assert (result.outcome, result.frame_class, result.header_end) == ("tagged", frame_class, 14 + 20 + 8 + 2)
    assert result.packet == wire[:-4]
    first, _ = parse(udp_header_wire(PADDINGS[padding], total_length=36, more_fragments=True))
    assert first.frame_class == card.CLASS_FRAGMENT and first.fragment.first


def test_pfc_test_needs_the_protocol_byte_inside_the_total_length():
    # a compressed protocol in the padding is malformed, whether or not the flags lie inside the total length
    compressed = frames.l2tp_message(TUNNEL, 0x2345, frames.ppp_in_l2tp(frames.PPP_IPV4, bytes(8), False, True))
    for total_length in (28, 29, 30, 34):
        for more_fragments in (False, True):
            result, _ = parse(udp_header_wire(compressed, total_length, more_fragments))
            assert result.outcome == "malformed" and result.fragment is None
    # the odd byte at ip offset 34 is the last byte of a total length of 35
    for more_fragments in (False, True):
        result, _ = parse(udp_header_wire(compressed, 35, more_fragments))
        assert result.outcome == "pfc_drop" and result.fragment is None
    # with an address and control the protocol field starts beyond them
    assert parse(udp_header_wire(PADDINGS["l2tpv2 data header"], total_length=36))[0].outcome == "malformed"
    assert parse(udp_header_wire(PADDINGS["l2tpv2 data header"], total_length=38))[0].outcome == "tagged"


def test_frame_shorter_than_length_fields_is_tagged_bad():
    result, status = parse(pppoe_wire(length=63))
    assert result.outcome == "tagged" and result.short and not status.bad
    assert not parse(pppoe_wire(length=62))[0].short
    wire = l2tp_wire()
    ip_length = len(wire) - 4 - 14
    assert parse(l2tp_wire(total_length=ip_length + 1))[0].short
    assert not parse(l2tp_wire(total_length=ip_length))[0].short


def test_mac_status():
    good = pppoe_wire()
    assert not card.receive(good, 1600)[1].bad
    assert card.receive(frames.corrupt_fcs(good), 1600)[1].fcs_error
    assert card.receive(good, 1600, phy_error=True)[1].phy_error
    runt = frames.append_fcs(frames.pppoe_session_frame(SERVER, CLIENT, 1, frames.PPP_LCP, bytes(8), padded=False))
    delivered, status = card.receive(runt, 1600)
    assert status.too_short and len(delivered) == 30 and card.parse(delivered).outcome == "tagged"
    long_payload = bytes(1600 - 26)
    assert not card.receive(pppoe_wire(payload=long_payload), 1600)[1].bad
    delivered, status = card.receive(pppoe_wire(payload=long_payload + b"\x00"), 1600)
    assert status.too_long and len(delivered) == 1596
    assert card.receive(pppoe_wire(payload=long_payload), 1599)[1].too_long


# queue hash and sequence numbers

@pytest.mark.parametrize("index, seed, queue", [
    (0x1234, 0x0000, 0x26), (0x1234, 0xFFFF, 0x26), (0x1234, 0x00FF, 0xD9), (0x0001, 0x0100, 0x00), (0xFF00, 0, 0xFF),
])
def test_queue_hash(index, seed, queue):
    assert card.queue_hash(index, seed) == queue


def session_contexts(*sessions):
    table = ContextTable()
    for index, encap, port in sessions:
        key = card.pppoe_key(CLIENT) if encap == card.ENCAP_PPPOE else card.l2tp_key(LAC, TUNNEL)
        table.write(index, Context(valid=True, encap=encap, port=port, key=key))
    return table


def run(streams, contexts=None, registers=None, writes=()):
    model = Card(registers or Registers(), contexts or ContextTable())
    model.write_registers(writes)
    model.run([[Arrival(0, 0, wire, idle, error_at) for idle, wire, error_at in stream] for stream in streams]
              + [[] for _ in range(4 - len(streams))])
    return model


def test_dropped_frames_consume_sequence_numbers():
    contexts = session_contexts((0x1234, card.ENCAP_PPPOE, 0))
    stream = [(12, pppoe_wire(), None), (12, frames.corrupt_fcs(pppoe_wire()), None),
              (12, pppoe_wire(session=0x3412), None), (12, pppoe_wire(length=200), None),
              (12, pppoe_wire(), 40), (12, pppoe_wire(compressed=True, payload=b"\x45" + bytes(50)), None),
              (12, pppoe_wire(), None)]
    model = run([stream], contexts)
    queue = card.queue_hash(0x1234, 0)
    assert card.queue_hash(0x3412, 0) == queue
    outputs = model.expected()[(queue % 4, queue)]
    assert [frames.dissect_output(output)["tag"]["seq"] for output in outputs] == [0, 5]
    assert model.next_seq[queue] == 6
    counters = model.deterministic_counters()
    assert counters[card.CNT_WINDOW_BASE + card.CNT_RELEASED] == 2
    assert counters[card.CNT_WINDOW_BASE + card.CNT_DROPPED_RELEASES] == 4
    assert counters[card.CNT_LOOKUP_BASE + card.CNT_INVALID_CONTEXTS] == 1
    assert counters[card.CNT_PFC_DROPS] == 1


def test_exception_frames_share_the_exception_queue():
    arp = frames.append_fcs(frames.arp_frame(b"\xff" * 6, CLIENT, LAC, LNS))
    discovery = frames.append_fcs(frames.pppoe_discovery_frame(b"\xff" * 6, CLIENT, frames.PADI))
    model = run([[(12, arp, None), (12, discovery, None)], [(500, arp, None)]],
                writes=[(card.REGISTER_ADDRESSES["EXCEPTION_QUEUE"], 0x42)])
    outputs = model.expected()[(2, 0x42)]
    tags = [frames.dissect_output(output)["tag"] for output in outputs]
    assert [(tag["seq"], tag["port"], tag["class"]) for tag in tags] == [(0, 0, 4), (1, 0, 2), (2, 1, 4)]
    assert all(tag["encap"] == 0 and tag["index"] == 0 and tag["protocol"] == 0 for tag in tags)


def test_tagging_order_across_ports_follows_header_end():
    table = ContextTable()
    table.write(0x1234, Context(valid=True, encap=card.ENCAP_PPPOE, port=0, any_port=True,
                                key=card.pppoe_key(CLIENT)))
    long_frame = pppoe_wire(payload=bytes(1400))
    short_frame = pppoe_wire(payload=bytes(30))
    model = run([[(12, long_frame, None)], [(100, short_frame, None)]], table)
    queue = card.queue_hash(0x1234, 0)
    ports = [frames.dissect_output(output)["tag"]["port"] for output in model.expected()[(queue % 4, queue)]]
    assert ports == [0, 1]
    model = run([[(300, long_frame, None)], [(12, short_frame, None)]], table)
    ports = [frames.dissect_output(output)["tag"]["port"] for output in model.expected()[(queue % 4, queue)]]
    assert ports == [1, 0]


# lookup verdicts

@pytest.mark.parametrize("context, port, verdict", [
    (None, 0, "invalid"),
    (Context(valid=False, encap=1, port=0, key=card.pppoe_key(CLIENT)), 0, "invalid"),
    (Context(valid=True, encap=2, port=0, key=card.pppoe_key(CLIENT)), 0, "mismatch"),
    (Context(valid=True, encap=1, port=1, key=card.pppoe_key(CLIENT)), 0, "mismatch"),
    (Context(valid=True, encap=1, port=1, any_port=True, key=card.pppoe_key(CLIENT)), 0, "pass"),
    (Context(valid=True, encap=1, port=0, key=card.pppoe_key(CLIENT) ^ 1), 0, "mismatch"),
    (Context(valid=True, encap=1, port=0, key=card.pppoe_key(CLIENT) | 1 << 60), 0, "mismatch"),
    (Context(valid=True, encap=1, port=2, key=card.pppoe_key(CLIENT)), 2, "pass"),
])
def test_lookup_verdicts(context, port, verdict):
    table = ContextTable()
    if context is not None:
        table.write(0x1234, context)
    model = run([[]] * port + [[(12, pppoe_wire(), None)]], table)
    outcome = model.tagged[0]
    assert outcome.verdict == verdict
    assert (outcome.output is not None) == (verdict == "pass")
    names = {"invalid": card.CNT_INVALID_CONTEXTS, "mismatch": card.CNT_KEY_MISMATCHES}
    if verdict in names:
        assert model.counters[card.CNT_LOOKUP_BASE + names[verdict]] == 1
        assert card.access_counter(port, card.CNT_STALE_END_REPORTS) not in model.deterministic_counters()


def test_context_errors_and_corrected_flag():
    good = Context(valid=True, encap=card.ENCAP_L2TPV2, port=0, key=card.l2tp_key(LAC, TUNNEL))
    table = ContextTable()
    table.write(0x2345, good, flip_bits=(70,))
    table.write(0x2346, good, flip_bits=(3, 140))
    model = Card(Registers(), table)
    model.scrubbed = True
    model.run([[Arrival(0, 0, l2tp_wire(), 12), Arrival(0, 1, l2tp_wire(session=0x2346), 12),
                Arrival(0, 2, l2tp_wire(), 12)], [], [], []])
    first, second, third = model.tagged
    assert (first.verdict, first.corrected) == ("pass", True)
    assert frames.dissect_output(first.output)["tag"]["corrected"] == 1
    assert second.verdict == "uncorrectable" and second.output is None
    assert (third.verdict, third.corrected) == ("pass", False)
    assert model.counters[card.CNT_LOOKUP_BASE + card.CNT_CORRECTED] == 1
    assert model.counters[card.CNT_LOOKUP_BASE + card.CNT_UNCORRECTABLE] == 1


def test_scrub_corrects_before_traffic():
    good = Context(valid=True, encap=card.ENCAP_L2TPV2, port=0, key=card.l2tp_key(LAC, TUNNEL))
    table = ContextTable()
    table.write(0x2345, good, flip_bits=(70,))
    table.write(0x2346, good, flip_bits=(3, 140))
    model = run([[(12, l2tp_wire(), None)]], table)
    assert (model.tagged[0].verdict, model.tagged[0].corrected) == ("pass", False)
    assert model.counters[card.CNT_LOOKUP_BASE + card.CNT_SCRUB_CORRECTED] == 1
    assert model.counters[card.CNT_LOOKUP_BASE + card.CNT_SCRUB_UNCORRECTABLE] == 1


def test_injector_one_shot_and_continuous():
    contexts = session_contexts((0x1234, card.ENCAP_PPPOE, 0))
    stream = [(12, pppoe_wire(), None)] * 3
    inject = card.REGISTER_ADDRESSES["INJECT_CONTROL"]
    bit_a, bit_b = card.REGISTER_ADDRESSES["INJECT_BIT_A"], card.REGISTER_ADDRESSES["INJECT_BIT_B"]
    model = run([stream], contexts, writes=[(bit_a, 3), (inject, 1)])
    assert [o.corrected for o in model.tagged] == [True, False, False]
    assert model.counters[card.CNT_LOOKUP_BASE + card.CNT_INJECTED] == 1
    model = run([stream], contexts, writes=[(bit_a, 143), (inject, 9)])
    assert [o.corrected for o in model.tagged] == [True, True, True]
    model = run([stream], contexts, writes=[(bit_a, 3), (bit_b, 4), (inject, 2)])
    assert [o.verdict for o in model.tagged] == ["uncorrectable", "pass", "pass"]
    model = run([stream], contexts, writes=[(bit_a, 144), (inject, 9)])
    assert [o.corrected for o in model.tagged] == [False, False, False]
    assert model.counters[card.CNT_LOOKUP_BASE + card.CNT_INJECTED] == 3


# output frames and registers

def test_output_frame_layout_and_padding():
    contexts = session_contexts((0x1234, card.ENCAP_PPPOE, 0))
    model = run([[(12, pppoe_wire(payload=b"\xAA" * 5, vlans=[(frames.TPID_CUSTOMER, 9)]), None)]], contexts)
    output = model.tagged[0].output
    queue = card.queue_hash(0x1234, 0)
    assert len(output) == 64 and frames.fcs_ok(output)
    assert output[0:6] == card.reset_destination(queue % 4).to_bytes(6, "big")
    assert output[6:12] == card.reset_source(queue % 4).to_bytes(6, "big")
    assert output[12:14] == b"\x88\xb5"
    assert output[14:22] == frames.encode_tag(0, card.ENCAP_PPPOE, 0, queue, 0, 0x1234, 0, 1)
    assert output[22:27] == b"\xAA" * 5 and output[27:60] == bytes(33)


def test_register_writes():
    registers = Registers()
    registers.write(0x0010, 0x10000)
    registers.write(0x0014, 10)
    assert registers.max_frame_length == 1600 and registers.hole_timeout == 85
    registers.write(0x0014, 127)
    assert registers.hole_timeout == 126
    for address, value in card.worker_address_writes(2, 0x0A0B0C0D0E0F, 0x111213141516):
        registers.write(address, value)
    assert registers.worker_destination[2] == 0x0A0B0C0D0E0F and registers.worker_source[2] == 0x111213141516
    registers.write(card.QUEUE_MAP_BASE + 7, 1)
    assert registers.queue_map[7] == 1 and registers.queue_map[8] == 0
    with pytest.raises(ValueError):
        registers.write(0x0400, 1)


def test_pppoe_output_never_longer_than_input():
    rng = random.Random(11)
    contexts = ContextTable()
    for _ in range(300):
        index = rng.randrange(1, 65536)
        contexts.write(index, Context(valid=True, encap=card.ENCAP_PPPOE, port=0, key=card.pppoe_key(CLIENT)))
        vlans = [(frames.TPID_SERVICE, 1), (frames.TPID_CUSTOMER, 2)][:rng.randrange(3)]
        payload = rng.randbytes(rng.choice([0, 1, 10, 37, 38, 39, rng.randrange(1600 - 30)]))
        wire = pppoe_wire(session=index, payload=payload, vlans=vlans, protocol=rng.choice(list(card.PROTOCOL_CODES)))
        model = run([[(12, wire, None)]], contexts)
        output = model.tagged[0].output
        assert output is not None and len(output) <= len(wire)


def test_uncertain_counters_are_left_out():
    contexts = session_contexts((0x1234, card.ENCAP_PPPOE, 0))
    model = run([[(12, frames.corrupt_fcs(pppoe_wire()), None), (12, pppoe_wire(payload=bytes(1600)), None)]],
                contexts)
    counters = model.deterministic_counters()
    assert card.CNT_WINDOW_BASE + card.CNT_LATE_VERDICTS not in counters
    assert card.CNT_RX_FCS_ERRORS not in counters
    assert counters[card.CNT_RX_LENGTH_ERRORS] == 1
    assert counters[card.CNT_STALE_END_REPORTS] == 0


def test_frames_dropped_whole_are_discards():
    contexts = session_contexts((0x1234, card.ENCAP_PPPOE, 0))
    good = pppoe_wire()
    tiny = [good[:length] for length in (0, 1, 4, 5, 8)]
    model = run([[(12, good, None)] + [(12, wire, None) for wire in tiny] + [(12, good[:9], None)]], contexts)
    counters = model.counters
    assert counters[card.access_counter(0, card.CNT_RX_DISCARDS)] == 5
    assert counters[card.access_counter(0, card.CNT_RX_FRAMES)] == 2
    assert counters[card.access_counter(0, card.CNT_MALFORMED_DROPS)] == 1
    assert len(model.outcomes) == 2


def test_disabled_port_discards_every_frame():
    contexts = session_contexts((0x1234, card.ENCAP_PPPOE, 0), (0x2345, card.ENCAP_PPPOE, 1))
    control = card.CONTROL_RESET & ~(1 << 5)
    model = run([[(12, pppoe_wire(), None)] * 2, [(12, pppoe_wire(session=0x2345), None)] * 3], contexts,
                writes=[(card.REGISTER_ADDRESSES["CONTROL"], control)])
    counters = model.counters
    assert counters[card.access_counter(0, card.CNT_RX_FRAMES)] == 2
    assert counters[card.access_counter(1, card.CNT_RX_FRAMES)] == 0
    assert counters[card.access_counter(1, card.CNT_RX_DISCARDS)] == 3
    assert all(outcome.arrival.port == 0 for outcome in model.outcomes)


OUTCOME_COUNTERS = [card.CNT_PPPOE_FRAMES, card.CNT_L2TP_FRAMES, card.CNT_EXCEPTION_FRAMES, card.CNT_PFC_DROPS,
                    card.CNT_MALFORMED_DROPS, card.CNT_REFUSED]


def test_every_frame_is_counted_once():
    rng = random.Random(7)
    contexts = session_contexts((0x1234, card.ENCAP_PPPOE, 0))
    shapes = [pppoe_wire(), l2tp_wire(), pppoe_wire(compressed=True, payload=b"\x45" + bytes(50)),
              pppoe_wire(version_type=0x12), frames.corrupt_fcs(pppoe_wire()), pppoe_wire()[:7]]
    streams = [[(12, rng.choice(shapes), None) for _ in range(40)] for _ in range(4)]
    model = run(streams, contexts)
    for port in range(4):
        counters = [model.counters[card.access_counter(port, offset)] for offset in range(16)]
        assert counters[card.CNT_RX_FRAMES] + counters[card.CNT_RX_DISCARDS] == 40
        assert counters[card.CNT_RX_FRAMES] == sum(counters[offset] for offset in OUTCOME_COUNTERS)
