#!/usr/bin/env python3
import argparse
import importlib.util
import os
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent
sys.path.insert(0, str(ROOT))

from model import card, frames, generate  # noqa: E402
from model.card import Arrival, REGISTER_ADDRESSES  # noqa: E402
from model.traffic import TrafficCard  # noqa: E402

_spec = importlib.util.spec_from_file_location("directed", ROOT / "tests" / "cases" / "directed" / "make_cases.py")
directed = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(directed)
directed.COMMAND = COMMAND = "python3 tests/cases/fragments/make_cases.py"

GAP = generate.INTERFRAME_GAP
# more than the reassembly timeout of 102.4 us, in byte times
TIMER_GAP = 14000
# exception frames of different ports this far apart keep their order on the exception queue
EXCEPTION_STAGGER = 400
PREFIX = 0x0B5E
# cookie length and sublayer of each access port
L2TPV3_PORTS = {0: (4, True), 1: (8, False), 2: (0, True), 3: (8, True)}
FULL = frames.MAX_FRAME
# IP payload of a first fragment behind a 1,500-byte path MTU
MTU_PAYLOAD = 1480


class Timeline:
    """Frames placed on the four access ports at chosen times, and sessions of queues of their own.

    Every datagram belongs to an any-port session whose queue no other datagram uses while queues last, because
    the datagram is tagged on the port where it completes.
    """

    def __init__(self, seed, writes=()):
        profile = generate.Profile("fragments", {}, sizes="minimum", sessions=0, any_port_share=0.0,
                                   writes=list(writes))
        self.generator = generate.Generator(profile, seed)
        self.rng = self.generator.rng
        self.registers = self.generator.registers
        self.placed = [[] for _ in range(card.ACCESS_PORTS)]
        self.free = [12] * card.ACCESS_PORTS
        self.queues = list(range(card.QUEUES))
        self.rng.shuffle(self.queues)
        self.refused = set()
        self.no_cell = set()

    def session(self, encap=card.ENCAP_L2TPV2, port=0):
        if not self.queues:
            self.queues = list(range(card.QUEUES))
            self.rng.shuffle(self.queues)
        queue = self.queues.pop()
        while True:
            high = self.rng.randrange(256)
            index = high << 8 | (queue ^ high)
            if index and index not in self.generator.used:
                break
        self.generator.used.add(index)
        session = self.generator.random_session(index, encap, port, any_port=True)
        self.generator.contexts.write(index, session.context())
        return session

    def message(self, session, size, vlans=(), first_port=None):
        """L2TP message or L2TPv3 data of a datagram whose unfragmented frame has size bytes."""
        overhead = 14 + 4 * len(vlans) + 20 + 4 + frames.FCS_BYTES
        if session.encap == card.ENCAP_L2TPV3:
            settings = self.generator.settings(session.port if first_port is None else first_port)
            ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.generator.inner(
                frames.PPP_IPV4, size - overhead - settings.header_bytes))
            return frames.l2tpv3_data(self.generator.session_id(session), ppp,
                                      self.generator.cookie_for(session, settings), self.generator.sublayer(settings))
        ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.generator.inner(frames.PPP_IPV4, size - overhead - 8 - 6))
        return frames.l2tp_message(session.tunnel, session.index, ppp)

    def cut(self, session, message, sizes, vlans=(), identification=None, destination_port=None):
        if identification is None:
            identification = self.rng.randrange(65536)
        if session.encap == card.ENCAP_L2TPV3:
            pieces = frames.l2tpv3_fragments(session.server, session.client, session.lac, session.lns, message,
                                             sizes, vlans, identification=identification)
        else:
            ports = {} if destination_port is None else dict(destination_port=destination_port)
            pieces = frames.l2tp_fragments(session.server, session.client, session.lac, session.lns, message, sizes,
                                           vlans, identification=identification, **ports)
        return [frames.append_fcs(piece) for piece in pieces]

    def datagram(self, size, sizes, encap=card.ENCAP_L2TPV2, port=0, vlans=()):
        session = self.session(encap, port)
        return self.cut(session, self.message(session, size, vlans, port), sizes, vlans)

    def send(self, port, wire, at=None, label="", error_at=None):
        start = self.free[port] if at is None else max(at, self.free[port])
        self.placed[port].append((start, wire, label, error_at))
        self.free[port] = start + card.PREAMBLE_BYTES + len(wire) + GAP
        return start

    def end(self, port, wire, start):
        return start + card.PREAMBLE_BYTES + len(wire)

    def spread(self, pieces, ports, order=None, step=200, at=None, clear=400):
        """Fragments on the given ports, started step byte times apart in the given order of the pieces, and the
        time at which the last of them ends. The fragment that ends last is moved until it ends clear byte times
        after every other, so that the port of completion is certain."""
        order = list(range(len(pieces))) if order is None else order
        time = max(self.free[ports[number]] for number in order) if at is None else at
        ends = []
        for number in order:
            start = self.send(ports[number], pieces[number], time, f"fragment {number}")
            ends.append([self.end(ports[number], pieces[number], start), number, start])
            time = start + step
        ends.sort()
        if len(ends) > 1 and ends[-1][0] - ends[-2][0] < clear:
            end, number, start = ends[-1]
            port = ports[number]
            if self.placed[port][-1][0] != start:
                raise RuntimeError(f"port {port}: the last fragment to end is not the last frame of its port")
            shift = clear - (end - ends[-2][0])
            self.placed[port][-1] = (start + shift,) + self.placed[port][-1][1:]
            self.free[port] += shift
            ends[-1][0] += shift
        return ends[-1][0]

    def settle(self, time=None):
        """Every port idle until the given time, or until the last port is free."""
        time = max(self.free) if time is None else time
        self.free = [max(free, time) for free in self.free]

    def close(self):
        # an ARP frame on each port after the reassembly timeout, so that every timer has run out when it leaves
        self.settle(max(self.free) + TIMER_GAP)
        start = max(self.free)
        for port in range(card.ACCESS_PORTS):
            arp = frames.append_fcs(frames.arp_frame(b"\xff" * 6, bytes.fromhex("0200000e0001"),
                                                     bytes([10, 1, port, 9]), bytes([10, 1, port, 1])))
            self.send(port, arp, start + EXCEPTION_STAGGER * port, "closing")

    def streams(self):
        streams = []
        for port, placed in enumerate(self.placed):
            stream = []
            time = 0
            for start, wire, label, error_at in sorted(placed, key=lambda item: item[0]):
                if start - time < GAP:
                    raise RuntimeError(f"port {port}: frame at {start} starts {start - time} byte times after the "
                                       "one before")
                stream.append(Arrival(port, len(stream), wire, start - time, error_at, label=label))
                time = start + card.PREAMBLE_BYTES + len(wire)
            streams.append(stream)
        return streams

    def number_of(self, port, start):
        """Position in the port's stream of the frame placed at start."""
        return sorted(item[0] for item in self.placed[port]).index(start)

    def model(self, streams=None):
        streams = self.streams() if streams is None else streams
        image = self.generator.contexts.image()
        model = TrafficCard(card.Registers(), card.ContextTable.from_image(image), refused_datagrams=self.refused,
                            no_cell=self.no_cell)
        model.scrub()
        model.write_registers(self.generator.profile.writes)
        model.run(directed.copy_streams(streams))
        directed.check_guard(model)
        return model


def l2tpv3_writes():
    return card.l2tpv3_writes(PREFIX, L2TPV3_PORTS)


def write(directory, name, description, timeline, streams=None, phases=None, expected=None, counters=None,
          optional=()):
    streams = timeline.streams() if streams is None else streams
    model = timeline.model(streams) if expected is None else None
    directed.write_files(directory, " ".join(description.split()), name, streams, timeline.generator.contexts.image(),
                         timeline.generator.profile.writes, model.expected() if expected is None else expected,
                         model.deterministic_counters(optional) if counters is None else counters, phases)
    return model


def require(condition, message):
    if not condition:
        raise RuntimeError(message)


def counter(model, number):
    return model.counters[number]


def per_port(model, number):
    return [model.counters[number + port] for port in range(card.ACCESS_PORTS)]


# cases

def cross_ports_case(directory):
    """Datagrams of 600 to 1,600 bytes unfragmented cut into two, three and four outer fragments, each fragment
    on another access port, as a link aggregation group that hashes fragments without their UDP ports spreads
    them. The fragments of a datagram start 200 byte times apart, first fragment first, and each datagram completes
    on the port of the fragment that ends last. Every datagram arrives once, tagged with the access port of its
    completion."""
    t = Timeline(41)
    shapes = [(FULL, [MTU_PAYLOAD]), (FULL, [760, 720]), (FULL, [400, 400, 400]), (1000, [504, 400]),
              (600, [304]), (1200, [296, 296, 296]), (FULL, [1000, 400]), (800, [256, 256, 200])]
    completing = []
    for number in range(24):
        size, sizes = shapes[number % len(shapes)]
        pieces = t.datagram(size, sizes)
        ports = [(number + offset) % card.ACCESS_PORTS for offset in range(len(pieces))]
        t.rng.shuffle(ports)
        t.spread(pieces, ports)
        completing.append(ports)
        t.settle()
    model = write(directory, "cross_ports", cross_ports_case.__doc__, t)
    require(sum(per_port(model, card.CNT_REASSEMBLED)) == 24, "not every datagram is reassembled")
    require(all(per_port(model, card.CNT_REASSEMBLED)), "a port completes no datagram")
    return model


def last_first_case(directory):
    """Datagrams whose fragments arrive in every order, the last fragment first, the middle fragment first and the
    first fragment last, on one access port back to back and spread over two and three ports. Every datagram is
    joined and arrives once."""
    t = Timeline(42)
    orders = [[1, 0], [2, 1, 0], [1, 2, 0], [2, 0, 1], [1, 0, 2], [3, 2, 1, 0], [0, 2, 1]]
    for number in range(21):
        order = orders[number % len(orders)]
        sizes = {2: [MTU_PAYLOAD], 3: [504, 504], 4: [400, 400, 400]}[len(order)]
        pieces = t.datagram(FULL if len(order) != 3 else 1300, sizes)
        kind = number % 3
        if kind == 0:
            ports = [number % card.ACCESS_PORTS] * len(pieces)
            t.spread(pieces, ports, order, step=0)
        else:
            ports = [(number + kind * offset) % card.ACCESS_PORTS for offset in range(len(pieces))]
            t.spread(pieces, ports, order, step=card.PREAMBLE_BYTES + len(pieces[order[0]]) + 300)
        t.settle()
    model = write(directory, "last_first", last_first_case.__doc__, t)
    require(sum(per_port(model, card.CNT_REASSEMBLED)) == 21, "not every datagram is reassembled")
    return model


def lacs_ports_case(directory):
    """Sixteen LACs, each an any-port L2TPv2 session with an outer source address of its own, send full-size
    datagrams of two fragments over the four access ports. The first fragment of LAC l goes to port l mod 4 and
    the last to port (l + 1 + l div 4) mod 4, so every port carries first fragments of four LACs and last
    fragments of four others. In each of three rounds the ports send their first fragments back to back and then
    the last fragments in an order that turns by one LAC a round, so up to eight datagrams of a port's first
    fragments are open at once and every port's own entries are full. Every datagram arrives once."""
    t = Timeline(43)
    lacs = [t.session() for _ in range(16)]
    for lac, session in enumerate(lacs):
        session.lac = bytes([10, 4, lac // 4, 10 + lac])
        t.generator.contexts.write(session.index, session.context())
    first_port = [lac % 4 for lac in range(16)]
    last_port = [(lac + 1 + lac // 4) % 4 for lac in range(16)]
    for round_number in range(3):
        datagrams = [t.cut(session, t.message(session, FULL), [MTU_PAYLOAD]) for session in lacs]
        start = max(t.free)
        for port in range(card.ACCESS_PORTS):
            t.free[port] = start + 100 * port
            for lac in [lac for lac in range(16) if first_port[lac] == port]:
                t.send(port, datagrams[lac][0], label=f"lac {lac} first")
        t.settle()
        for port in range(card.ACCESS_PORTS):
            t.free[port] += 137 * port
            mine = [lac for lac in range(16) if last_port[lac] == port]
            turn = round_number % len(mine)
            for lac in mine[turn:] + mine[:turn]:
                t.send(port, datagrams[lac][1], label=f"lac {lac} last")
        t.settle(max(t.free) + 400)
    model = write(directory, "lacs_ports", lacs_ports_case.__doc__, t)
    require(sum(per_port(model, card.CNT_REASSEMBLED)) == 48, "not every datagram is reassembled")
    return model


def l2tpv3_ports_case(directory):
    """L2TPv3 datagrams of 1,600 bytes unfragmented in two fragments of 1,518 bytes and the rest, their first
    fragment on one access port and the last on another. The ports take L2TPv3 with a 4-byte cookie and the
    sublayer, an 8-byte cookie, the sublayer alone and an 8-byte cookie with the sublayer, and the first fragment
    is built for the settings of its own port, since later fragments carry no L2TPv3 header. Beside each, an
    L2TPv2 datagram of the same LAC with the same IP identification crosses the ports the other way, so that only
    the protocol in the reassembly key keeps the pair apart. Every datagram arrives once."""
    t = Timeline(44, l2tpv3_writes())
    for number in range(16):
        first, other = number % 4, (number + 1 + number // 4) % 4
        v3 = t.session(card.ENCAP_L2TPV3, first)
        v2 = t.session(card.ENCAP_L2TPV2, other)
        v2.lac, v2.lns = v3.lac, v3.lns
        t.generator.contexts.write(v2.index, v2.context())
        identification = t.rng.randrange(65536)
        v3_pieces = t.cut(v3, t.message(v3, FULL, first_port=first), [MTU_PAYLOAD], identification=identification)
        v2_pieces = t.cut(v2, t.message(v2, FULL), [MTU_PAYLOAD], identification=identification)
        require(len(v3_pieces[0]) == 1518, "an L2TPv3 first fragment is not 1,518 bytes")
        start = max(t.free)
        t.send(first, v3_pieces[0], start)
        t.send(other, v2_pieces[0], start + 300)
        t.send(other, v3_pieces[1])
        t.send(first, v2_pieces[1])
        t.settle(max(t.free) + 200)
    model = write(directory, "l2tpv3_ports", l2tpv3_ports_case.__doc__, t)
    require(sum(per_port(model, card.CNT_REASSEMBLED)) == 32, "not every datagram is reassembled")
    return model


def lag_burst_case(directory):
    """Review case X2. Eight full-size datagrams back to back on each of two pairs of ports: every first fragment
    (1,518 bytes) on port 0, every last fragment on port 1, and the same on ports 2 and 3. The short last
    fragments all arrive first, so port 1 and port 3 each open eight entries, four of their own and four shared,
    while the first fragments follow over 98 us. Every datagram is joined."""
    t = Timeline(45)
    for first, later in ((0, 1), (2, 3)):
        datagrams = [t.datagram(FULL, [MTU_PAYLOAD]) for _ in range(8)]
        at = 12 + 100 * first
        for pieces in datagrams:
            t.send(later, pieces[1], at)
        at += 40
        for pieces in datagrams:
            t.send(first, pieces[0], at)
    model = write(directory, "lag_burst", lag_burst_case.__doc__, t)
    require(per_port(model, card.CNT_REASSEMBLED) == [8, 0, 8, 0], "not every datagram is joined")
    return model


def shared_exhausted_case(directory):
    """Port 1 receives the last fragments of 21 datagrams of 300 bytes unfragmented back to back. The first 20
    take its own four entries and the 16 shared ones, and the 21st finds no entry and reaches the exception queue
    whole as class 6. While they are open, ports 0, 2 and 3 each open four datagrams in their own entries, and a
    fifth datagram of each finds no entry either, so every port sends one fragment whole. The first fragments
    then follow, those of port 1's datagrams on port 0 ahead of its own, and the datagrams with entries
    complete. The first fragments of the four
    datagrams without one open entries that time out."""
    t = Timeline(46)
    datagrams = [t.datagram(300, [200]) for _ in range(21)]
    for pieces in datagrams:
        t.send(1, pieces[1])
    t.settle(max(t.free) + 100)
    ports = (0, 2, 3)
    locals_ = {port: [t.datagram(600, [304]) for _ in range(5)] for port in ports}
    for number, port in enumerate(ports):
        t.free[port] += 1500 * number
        for pieces in locals_[port]:
            t.send(port, pieces[1])
    t.settle(max(t.free) + 100)
    for pieces in datagrams:
        t.send(0, pieces[0])
    for number, port in enumerate(ports):
        t.free[port] += 300 * (number + 1)
        for pieces in locals_[port]:
            t.send(port, pieces[0])
    t.close()
    model = write(directory, "shared_exhausted", shared_exhausted_case.__doc__, t)
    for port in range(4):
        require(model.counters[card.access_counter(port, card.CNT_FRAGMENTS)] == 1,
                f"port {port} does not send exactly one fragment whole")
    require(per_port(model, card.CNT_REASSEMBLED) == [24, 0, 4, 4], "the datagrams with entries are not joined")
    require(counter(model, card.CNT_REASSEMBLY_TIMEOUTS) == 4, "not exactly the four lone fragments time out")
    return model


def exceptions_last_first_case(directory):
    """Review case X1. Datagrams whose first fragment is not session data, each sent last fragment first and on
    another access port: an L2TPv2 control message, an L2TPv3 control message (session ID 0), an Ethernet
    pseudowire frame of 1,514 bytes outside the session prefix in fragments of 1,480 and 42 bytes, a UDP datagram
    to another port, an L2TPv3 datagram whose first fragment is too short for its header and an L2TPv2 datagram
    whose offset pad puts the PPP payload 68 bytes into the IP payload. Each reaches the exception queue whole as
    one class 6 frame: the first fragment's Ethernet, VLAN and IP headers and the whole IP payload."""
    t = Timeline(47, l2tpv3_writes())
    g = t.generator
    concentrator, client = bytes.fromhex("0200000c0009"), bytes.fromhex("0200000e0009")
    lns = bytes([10, 2, 0, 1])
    datagrams = []

    control = frames.l2tp_message(0x1234, 0, g.rng.randbytes(360), control=True, with_length=True, sequence=(5, 6))
    datagrams.append(("l2tp control", 0, [frames.append_fcs(piece) for piece in frames.l2tp_fragments(
        concentrator, client, bytes([10, 5, 0, 1]), lns, control, [200], [(frames.TPID_CUSTOMER, 7)],
        identification=0x0101)]))

    v3_control = frames.l2tpv3_control_message(0x55667788, g.rng.randbytes(300), (1, 2))
    datagrams.append(("l2tpv3 control", 1, [frames.append_fcs(piece) for piece in frames.l2tpv3_fragments(
        concentrator, client, bytes([10, 5, 1, 1]), lns, v3_control, [160], identification=0x0202)]))

    settings = g.settings(2)
    pseudowire = frames.ethernet_pseudowire(b"\xff" * 6, bytes.fromhex("001b21000001"), frames.ETHERTYPE_IPV4,
                                            g.rng.randbytes(1500))
    message = frames.l2tpv3_data((PREFIX ^ 0x77) << 16 | 0x4321, pseudowire, g.rng.randbytes(settings.cookie_bytes),
                                 g.sublayer(settings))
    pieces = [frames.append_fcs(piece) for piece in frames.l2tpv3_fragments(
        concentrator, client, bytes([10, 5, 2, 1]), lns, message, [1480], identification=0x0303)]
    require(len(pieces[0]) == 1518, "the pseudowire's first fragment is not 1,518 bytes")
    datagrams.append(("pseudowire", 2, pieces))

    session = t.session()
    udp = t.cut(session, t.message(session, 1200), [504, 400], destination_port=frames.L2TP_PORT + 7)
    datagrams.append(("udp", 3, udp))

    settings = g.settings(1)
    short = frames.l2tpv3_data(PREFIX << 16 | 0x0101, frames.ppp_in_l2tp(frames.PPP_IPV4, bytes(400)),
                               bytes(settings.cookie_bytes), g.sublayer(settings))
    first = (settings.header_bytes + card.PPP_HEADER_LONGEST - 1) // 8 * 8
    datagrams.append(("l2tpv3 short", 1, [frames.append_fcs(piece) for piece in frames.l2tpv3_fragments(
        concentrator, client, bytes([10, 5, 1, 2]), lns, short, [first], identification=0x0404)]))

    session = t.session()
    ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, g.inner(frames.PPP_IPV4, 500))
    padded = frames.l2tp_message(session.tunnel, session.index, ppp, sequence=(1, 2), offset=(40, 40))
    datagrams.append(("offset pad", 0, t.cut(session, padded, [200])))

    for number, (label, first_port, pieces) in enumerate(datagrams):
        ports = [(first_port + 1 + offset) % card.ACCESS_PORTS for offset in range(len(pieces) - 1)][::-1]
        ports = [first_port] + ports
        order = list(range(len(pieces)))[::-1]
        t.spread(pieces, ports, order, step=card.PREAMBLE_BYTES + max(len(piece) for piece in pieces) + 400)
        t.settle(max(t.free) + EXCEPTION_STAGGER)
    model = write(directory, "exceptions_last_first", exceptions_last_first_case.__doc__, t)
    outputs = [outcome for outcome in model.tagged if outcome.reassembly == "completed"]
    require(len(outputs) == len(datagrams) and all(outcome.parse.frame_class == card.CLASS_FRAGMENT
                                                   and outcome.output is not None for outcome in outputs),
            "not every datagram arrives whole as class 6")
    return model


def drops_case(directory):
    """Every way a datagram is dropped, with its fragments on several access ports: an overlap of a fragment that
    is still being stored on another port, a duplicate last fragment on another port, a ninth fragment, two last
    fragments with different ends, a fragment that ends beyond the known end, a fragment other than the last whose
    payload is no multiple of 8, a datagram longer than MAX_FRAME_LENGTH whose first fragment comes last, a bad
    FCS on another port than the opening one, a datagram whose last fragment never comes (a timeout on the
    opening port), a timer that ends while a long fragment of the datagram is being stored
    (REASSEMBLY_EXPIRED_FRAGMENTS), and REASSEMBLY_CELL_LIMIT, written with 60, reached by a third full-size
    first fragment on port 3. The fragments of a dropped datagram that follow are taken and discarded. Each port
    closes with an ARP frame after the reassembly timeout, so every timer has run out and every cell is free
    when the counters are read."""
    t = Timeline(48, [(REGISTER_ADDRESSES["REASSEMBLY_CELL_LIMIT"], 60)])
    spacing = 300

    # overlap with a pending segment on another port
    session = t.session()
    message = t.message(session, 1300)
    first, last = t.cut(session, message, [1200], identification=0x1001)
    overlap = t.cut(session, message, [1192], identification=0x1001)[1]
    start = t.send(0, first)
    t.send(1, overlap, start + 600)
    t.send(2, last, start + 4000)
    t.settle(max(t.free) + spacing)

    # duplicate last fragment on another port
    pieces = t.datagram(900, [504])
    start = t.send(1, pieces[1], max(t.free))
    t.send(2, pieces[1], start + 600)
    t.send(3, pieces[0], start + 1200)
    t.settle(max(t.free) + spacing)

    # ninth fragment
    pieces = t.datagram(700, [64] * 8)
    require(len(pieces) == 9, "the datagram does not have nine fragments")
    t.spread(pieces, [number % 4 for number in range(9)], step=300)
    t.settle(max(t.free) + spacing)

    # two last fragments with different ends
    session = t.session()
    message = t.message(session, 900)
    pieces = t.cut(session, message, [504], identification=0x1004)
    shorter = t.cut(session, message[:-8], [504], identification=0x1004)[1]
    t.spread([pieces[1], shorter, pieces[0]], [2, 3, 0], step=600)
    t.settle(max(t.free) + spacing)

    # a fragment beyond the known end
    session = t.session()
    message = t.message(session, 900)
    pieces = t.cut(session, message, [504], identification=0x1005)
    beyond = t.cut(session, message + bytes(200), [504, 200], identification=0x1005)[1]
    t.spread([pieces[1], beyond, pieces[0]], [3, 1, 2], step=600)
    t.settle(max(t.free) + spacing)

    # a payload that is no multiple of 8 in a fragment other than the last
    session = t.session()
    message = t.message(session, 700)
    datagram = frames.udp_datagram(frames.L2TP_PORT, frames.L2TP_PORT, message)
    odd = frames.append_fcs(frames.ethernet_frame(session.server, session.client, frames.ETHERTYPE_IPV4,
                                                  frames.ipv4_packet(session.lac, session.lns, frames.IP_UDP,
                                                                     datagram[:301], identification=0x1006,
                                                                     more_fragments=True)))
    rest = t.cut(session, message, [296], identification=0x1006)[1]
    t.spread([rest, odd], [0, 1], step=600)
    t.settle(max(t.free) + spacing)

    # over MAX_FRAME_LENGTH once the first fragment's headers are known
    session = t.session()
    message = t.message(session, FULL) + bytes(24)
    pieces = t.cut(session, message, [MTU_PAYLOAD], identification=0x1007)
    t.spread(pieces, [2, 1], order=[1, 0], step=600)
    t.settle(max(t.free) + spacing)

    # bad fcs on a port other than the opening one
    pieces = t.datagram(1000, [504])
    t.spread([pieces[0], frames.corrupt_fcs(pieces[1])], [3, 0], step=700)
    t.settle(max(t.free) + spacing)

    # a timeout on the opening port: the first fragment never comes
    pieces = t.datagram(1000, [504])
    t.send(2, pieces[1], max(t.free))
    t.settle(max(t.free) + spacing)

    # the timer ends while the last fragment of the datagram is being stored on another port
    session = t.session()
    message = t.message(session, FULL)
    first, last = t.cut(session, message, [40], identification=0x100A)
    opened = t.send(1, first, max(t.free))
    decided = opened + card.PREAMBLE_BYTES + card.parse(first[:-4]).header_end
    middle = decided + (card.TIMEOUT_EARLIEST + card.TIMEOUT_LATEST + card.TIMER_SERVICE) // 2
    t.send(3, last, middle - 700)

    # the cell limit: port 3 holds two full-size first fragments (48 cells), and a third passes 60
    t.settle(max(t.free) + spacing)
    limited = [t.datagram(FULL, [MTU_PAYLOAD]) for _ in range(3)]
    for pieces in limited:
        t.send(3, pieces[0])
    start = max(t.free)
    for number, pieces in enumerate(limited):
        t.send(number, pieces[1], start + 300 * number)
    t.close()
    model = write(directory, "drops", drops_case.__doc__, t, optional=(card.CNT_REASSEMBLY_EXPIRED_FRAGMENTS,))
    require(counter(model, card.CNT_REASSEMBLY_OVERLAP_DROPS) == 6, "not six order drops")
    require(counter(model, card.CNT_REASSEMBLY_LIMIT_DROPS) == 2, "not two limit drops")
    require(counter(model, card.CNT_REASSEMBLY_EXPIRED_FRAGMENTS) == 1, "no fragment expired while stored")
    require(counter(model, card.CNT_REASSEMBLY_TIMEOUTS) == 2, "not two timeouts")
    return model


def udp_header_frame(session, padding, identification, more_fragments=False, later=None):
    """64 bytes: a datagram of the session's LAC whose IPv4 total length of 28 ends after its UDP header to the
    L2TP port, then 18 bytes of padding. A first fragment takes its header from the first of its pieces."""
    if later is None:
        packet = frames.ipv4_packet(session.lac, session.lns, frames.IP_UDP,
                                    frames.udp_datagram(frames.L2TP_PORT, frames.L2TP_PORT, b""),
                                    identification=identification, more_fragments=more_fragments)
        frame = frames.ethernet_frame(session.server, session.client, frames.ETHERTYPE_IPV4, packet + padding[:18])
    else:
        frame = later[:14 + 28] + padding[:18]
    wire = frames.append_fcs(frame)
    require(len(wire) == frames.MIN_FRAME and wire[16:18] == (28).to_bytes(2, "big"),
            "a padding frame is not 64 bytes with a total length of 28")
    return wire


def padding_flags_case(directory):
    """Access port 1 sends 64-byte frames whose IPv4 total length of 28 ends with a UDP header to L2TP_PORT, so
    that the L2TP flags lie in the 18 bytes of Ethernet padding: zero padding (flags 0x0000), padding that reads
    as an L2TPv2 data header (flags 0x0002, tunnel and session IDs, 0xFF 0x03 and protocol 0x0021), as an L2TP
    control header (flags 0xC802) and as L2TPv3 data over UDP (flags 0x0003). Each is a malformed drop, without a
    tag, counted in MALFORMED_DROPS of port 1. Then the same frame with MF set and offset 0, zero padding and
    padding of the datagram's own L2TPv2 data header, each followed on port 1 by the later fragment that carries
    the rest of its datagram. The first fragment is a malformed drop that sends no fragment request, so no
    reassembly is opened by it. Its later fragment opens an entry of its own (REASSEMBLY_FRAGMENTS of port 1),
    which waits for a first fragment that never comes and ends by its timer (REASSEMBLY_TIMEOUTS, and
    REASSEMBLY_DROPS of port 1), and nothing of the datagram is delivered. Each padding frame is followed on port 1
    by a frame of the exception queue, whose sequence numbers show that the padding frames took none, and by
    session frames of two port 1 sessions, while ports 0, 2 and 3 send session frames of their own sessions
    throughout. Each port closes with an ARP frame after the reassembly timeout, so every timer has run out when
    the counters are read."""
    t = Timeline(54)
    g = t.generator
    port = 1
    pppoe = t.session(card.ENCAP_PPPOE, port)
    l2tp = t.session(card.ENCAP_L2TPV2, port)
    others = {other: [t.session(card.ENCAP_PPPOE, other), t.session(card.ENCAP_L2TPV2, other)]
              for other in range(card.ACCESS_PORTS) if other != port}
    lac = t.session(card.ENCAP_L2TPV2, port)

    data_header = frames.l2tp_message(l2tp.tunnel, l2tp.index, frames.ppp_in_l2tp(frames.PPP_IPV4, g.inner(
        frames.PPP_IPV4, 40)))
    control_header = frames.l2tp_message(l2tp.tunnel, 0, bytes.fromhex("8008000000000006"), control=True,
                                         with_length=True, sequence=(3, 4))
    l2tpv3_header = frames.l2tp_message(0, 0x2345, g.rng.randbytes(12), version=3)
    require((data_header[:2], control_header[:2], l2tpv3_header[:2]) == (b"\x00\x02", b"\xc8\x02", b"\x00\x03"),
            "a padding does not hold the flags it is named for")
    items = [("zero", udp_header_frame(lac, bytes(18), 0x2801), None),
             ("data header", udp_header_frame(lac, data_header, 0x2802), None),
             ("control header", udp_header_frame(lac, control_header, 0x2803), None),
             ("l2tpv3 data", udp_header_frame(lac, l2tpv3_header, 0x2804), None)]
    for label, identification, own_header in (("first zero", 0x2805, False), ("first data header", 0x2806, True)):
        message = t.message(lac, 400)
        pieces = t.cut(lac, message, [8], identification=identification)
        padding = message[:18] if own_header else bytes(18)
        items.append((label, udp_header_frame(lac, padding, identification, True, pieces[0][:-4]), pieces[1]))

    for label, wire, later in items:
        start = max(t.free)
        t.send(port, wire, start, f"padding {label}")
        if later is not None:
            t.send(port, later, label=f"later fragment of {label}")
        t.send(port, frames.append_fcs(g.exception("arp", port, frames.MIN_FRAME)), label="exception")
        t.send(port, g.session_frame(pppoe, g.rng.randrange(64, 400)), label="session")
        t.send(port, g.session_frame(l2tp, frames.MIN_FRAME), label="session")
        for other, sessions in others.items():
            at = start + 100 * other
            for session in sessions:
                at = t.send(other, g.session_frame(session, g.rng.randrange(64, 600)), at) + 700
        t.settle(max(t.free) + 600)
    t.close()
    model = write(directory, "padding_flags", padding_flags_case.__doc__, t)
    require(model.counters[card.access_counter(port, card.CNT_MALFORMED_DROPS)] == 6, "not six malformed drops")
    require(per_port(model, card.CNT_REASSEMBLY_FRAGMENTS) == [0, 2, 0, 0], "not two later fragments taken")
    require(counter(model, card.CNT_REASSEMBLY_TIMEOUTS) == 2 and per_port(model, card.CNT_REASSEMBLY_DROPS) ==
            [0, 2, 0, 0], "the later fragments do not time out on port 1")
    require(sum(per_port(model, card.CNT_REASSEMBLED)) == 0, "a datagram is reassembled")
    require(all(outcome.parse.outcome == "malformed" for outcome in model.outcomes
                if outcome.arrival.label.startswith("padding")), "a padding frame is not a malformed drop")
    return model


def resets_streams(seed):
    """A first phase with datagrams open across ports and a second with datagrams on every port pair."""
    t = Timeline(seed)
    # datagrams that cross the ports during the first phase, two of them open when port 1 stops
    for number in range(4):
        pieces = t.datagram(FULL, [MTU_PAYLOAD])
        t.spread(pieces, [number, (number + 1) % 4], step=300)
    t.settle(max(t.free) + 300)
    return t


def clock_stop_case(directory, port=1):
    """Access port 1 loses its receive clock inside the last fragment of a datagram whose first fragment came on
    port 0 and whose middle fragment came on port 2, which drops that datagram on port 1 (REASSEMBLY_DROPS of
    port 1). A datagram opened on port 3 before the stop completes on port 2 while port 1 is held in reset. The
    model sees RX_ER at the byte where the clock stops. After the port has rejoined every port pair joins
    datagrams again, and every output must come out exactly."""
    t = resets_streams(51)
    victim = t.datagram(1400, [504, 504])
    start = t.send(0, victim[0], max(t.free))
    t.send(2, victim[1], start + 300)
    across = t.datagram(FULL, [MTU_PAYLOAD])
    t.send(3, across[0], start + 600)
    cut_start = t.send(port, victim[2], start + 1200)
    offset = 200
    t.placed[port][-1] = (cut_start, victim[2], "cut", offset)
    t.send(2, across[1], cut_start + 3000)
    phase_one = t.streams()
    cut_number = t.number_of(port, cut_start)
    require(cut_number == len(phase_one[port]) - 1, "the cut frame is not the last of its port in the first phase")

    second = Timeline(52)
    second.generator = t.generator
    second.queues = t.queues
    for number in range(8):
        pieces = second.datagram(1000, [504])
        second.spread(pieces, [number % 4, (number + 1 + number // 4) % 4], step=300)
        second.settle(max(second.free) + 200)
    second.close()
    streams = directed.append_phase(phase_one, second.streams(), directed.STOP_GAP)
    for stream in streams:
        for number, arrival in enumerate(stream):
            arrival.number = number
    phase_start = [len(stream) for stream in phase_one]
    phases = directed.phase_lines(False, phase_start, {}) + [f"cut {port} {cut_number} {offset}"]
    model = write(directory, "clock_stop", clock_stop_case.__doc__, t, streams, phases)
    require(per_port(model, card.CNT_REASSEMBLY_DROPS) == [0, 1, 0, 0], "the cut does not drop on port 1 alone")
    require(model.counters[card.CNT_REASSEMBLED + 2] >= 1, "the datagram open across the stop does not complete")
    return model


def restart_case(directory):
    """Datagrams open across the access ports when the core is reset: every port sends the first fragment of a
    datagram whose middle fragment follows 8 us later on the next port and whose last fragment comes 48 us
    later on the port after, so that 20 us into the first phase, where the reset falls, each port has a datagram
    open in its own entry with a segment of another port. The same traffic then runs again, modelled from reset,
    and must come out exactly."""
    t = Timeline(53)
    for port in range(card.ACCESS_PORTS):
        pieces = t.datagram(1300, [504, 400])
        start = 12 + 200 * port
        t.send(port, pieces[0], start)
        t.send((port + 1) % 4, pieces[1], start + 1000)
        t.send((port + 2) % 4, pieces[2], start + 6000)
    t.close()
    streams = t.streams()
    first_model = t.model(streams)
    second_model = t.model(streams)
    combined = [first + second for first, second in zip(streams, directed.copy_streams(streams))]
    for stream in combined:
        for number, arrival in enumerate(stream):
            arrival.number = number
    phase_start = [len(stream) for stream in streams]
    first = first_model.expected()
    expected = {key: first.get(key, []) + outputs for key, outputs in second_model.expected().items()}
    boundaries = {key: len(outputs) for key, outputs in first.items()}
    write(directory, "restart", restart_case.__doc__, t, combined, directed.phase_lines(True, phase_start, boundaries),
          expected, second_model.deterministic_counters())
    return second_model


CASES = {
    "cross_ports": cross_ports_case,
    "last_first": last_first_case,
    "lacs_ports": lacs_ports_case,
    "l2tpv3_ports": l2tpv3_ports_case,
    "lag_burst": lag_burst_case,
    "shared_exhausted": shared_exhausted_case,
    "exceptions_last_first": exceptions_last_first_case,
    "drops": drops_case,
    "padding_flags": padding_flags_case,
    "clock_stop": clock_stop_case,
    "restart": restart_case,
}


def main():
    parser = argparse.ArgumentParser(description="write the cases of outer fragments across access ports")
    parser.add_argument("names", nargs="*", help=f"cases to write, all by default: {' '.join(sorted(CASES))}")
    parser.add_argument("--out", help="folder for the cases, tests/cases/fragments by default")
    args = parser.parse_args()
    out = Path(args.out) if args.out else HERE
    for name in args.names or sorted(CASES):
        if name not in CASES:
            parser.error(f"unknown case {name}")
        CASES[name](str(out / name))
        print(f"{name}: written to {os.path.relpath(out / name, ROOT) if not args.out else out / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
