#!/usr/bin/env python3
import argparse
import copy
import importlib.util
import os
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent
sys.path.insert(0, str(ROOT))

from model import card, frames, generate  # noqa: E402
from model.card import Arrival  # noqa: E402
from model.generate import EXCEPTION_KINDS, INTERFRAME_GAP, L2TPV3_ERROR_KINDS, Generator, Profile  # noqa: E402
from model.traffic import NEAR_GUARD, PairedLacGenerator, TrafficCard, WindowGenerator  # noqa: E402



def load_module(name, folder):
    spec = importlib.util.spec_from_file_location(name, ROOT / "tests" / "cases" / folder / "make_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


directed = load_module("directed", "directed")
traffic_cases = load_module("traffic_cases", "traffic")
window_cases = load_module("window_cases", "window")

COMMAND = "python3 tests/cases/l2tpv3/make_cases.py"
directed.COMMAND = COMMAND

PREFIX = 0x0B5E
L2TPV3_ONLY = (card.ENCAP_L2TPV3,)
ALL_ENCAPS = (card.ENCAP_PPPOE, card.ENCAP_L2TPV2, card.ENCAP_L2TPV3)


def write_generated(generator, directory, name):
    generator.generate()
    generate.write_case(generator, directory, f"{COMMAND} {name}", name)


def mixed_case(directory):
    """PPPoE, L2TPv2 and L2TPv3 frames of up to 320 bytes mixed on all four access ports, each port with a cookie
    length and sublayer setting of its own (none, 4 bytes with the sublayer, 8 bytes, 8 bytes with the sublayer),
    L2TPv3 datagrams in two fragments, every exception class, MAC errors, the L2TPv3 parser drops and lookup
    failures."""
    settings = {0: (0, False), 1: (4, True), 2: (8, False), 3: (8, True)}
    kinds = dict(pppoe=6, l2tp=6, l2tpv3=14, **{kind: 1 for kind in EXCEPTION_KINDS}, l2tpv3_control=1,
                 ethernet_pseudowire=1, hdlc_pseudowire=1, **{kind: 1 for kind in L2TPV3_ERROR_KINDS},
                 errors=3, l2tpv3_reassembled_two=1, lac_mismatch=1, uncorrectable=1)
    profile = Profile(" ".join(mixed_case.__doc__.split()), kinds, sizes="small", idle=(INTERFRAME_GAP, 60),
                      sessions=64, writes=card.l2tpv3_writes(PREFIX, settings), encaps=ALL_ENCAPS)
    write_generated(Generator(profile, 41), directory, "mixed")


def keys_case(directory):
    """L2TPv3 frames whose cookie or LAC address differs from the context in one bit, L2TPv3 frames for contexts of
    another encapsulation or another port, and contexts missing or invalid, between good frames of the same
    sessions. Every port uses a cookie, of 4 bytes on ports 0 and 2 and of 8 bytes on ports 1 and 3, so
    sessions may be any-port between ports of one cookie length."""
    settings = {0: (4, False), 1: (8, False), 2: (4, True), 3: (8, True)}
    kinds = dict(l2tpv3=14, cookie_mismatch=3, lac_mismatch=2, l2tpv3_encap_mismatch=1, l2tpv3_port_mismatch=1,
                 no_context=1, invalid_context=1)
    profile = Profile(" ".join(keys_case.__doc__.split()), kinds, sizes="small", idle=(INTERFRAME_GAP, 40),
                      sessions=48, any_port_share=0.25, writes=card.l2tpv3_writes(PREFIX, settings),
                      encaps=(card.ENCAP_L2TPV3, card.ENCAP_L2TPV3, card.ENCAP_PPPOE))
    write_generated(Generator(profile, 42), directory, "keys")


def exceptions_case(directory):
    """L2TPv3 frames that go to the exception queue unstripped: Ethernet pseudowires carrying broadcast, multicast
    and unicast frames and HDLC pseudowires outside the session prefix, control messages with session ID 0, first
    fragments of control messages, of sessions outside the prefix and of datagrams too short for the header, later
    fragments that match no reassembly, and L2TPv3-over-UDP control and data frames. Access port 0 leaves L2TPv3
    disabled and receives IP protocol 115 as class 5."""
    settings = {1: (4, False), 2: (8, True), 3: (0, True)}
    enabled = dict(l2tpv3=8, l2tpv3_control=2, ethernet_pseudowire=3, hdlc_pseudowire=3, l2tpv3_udp_control=1,
                   l2tpv3_udp_data=1, l2tpv3_fragment_outside=1, l2tpv3_fragment_control=1, l2tpv3_fragment_short=1,
                   l2tpv3_fragment_later=1)
    disabled = dict(pppoe=4, l2tp=4, l2tpv3_disabled=3, l2tpv3_udp_control=1, l2tpv3_udp_data=1)
    writes = card.l2tpv3_writes(PREFIX, settings) + [(card.REGISTER_ADDRESSES["EXCEPTION_QUEUE"], 0x41)]
    profile = Profile(" ".join(exceptions_case.__doc__.split()), enabled, sizes="small", idle=(INTERFRAME_GAP, 60),
                      sessions=32, any_port_share=0.0, writes=writes, encaps=ALL_ENCAPS, port_kinds={0: disabled})
    write_generated(Generator(profile, 43), directory, "exceptions")


PAIRED_SETTINGS = {0: (8, True), 1: (0, False), 2: (4, True), 3: (8, False)}


def reassembly_case(directory):
    """Full-size L2TPv3 datagrams from three LACs on every access port, each sent as two fragments behind a
    1,500-byte path MTU, interleaved with L2TPv2 datagrams of the same LACs that carry the same IP identification,
    over two rounds. Each port has its own cookie length and sublayer setting."""
    generator = PairedLacGenerator(44, 2, card.l2tpv3_writes(PREFIX, PAIRED_SETTINGS))
    generator.profile.description = " ".join(reassembly_case.__doc__.split())
    write_generated(generator, directory, "reassembly")


def header_only_case(directory):
    """One round of the L2TPv3 and L2TPv2 datagrams of reassembly, then on every access port a pair of datagrams
    whose first fragments end right after the PPP protocol and store no packet byte: L2TPv3 where the port's
    header with 0xFF 0x03 fills a multiple of 8 bytes (ports 1 to 3), and L2TPv2 without 0xFF 0x03."""
    generator = PairedLacGenerator(47, 1, card.l2tpv3_writes(PREFIX, PAIRED_SETTINGS), header_only=True)
    generator.profile.description = " ".join(header_only_case.__doc__.split())
    write_generated(generator, directory, "header_only")


def own_index(generator, port):
    """A free session index whose queue belongs to the access port alone, on worker port (index mod 4)."""
    while True:
        queue = generator.rng.randrange(card.QUEUES)
        high = generator.rng.randrange(256)
        index = high << 8 | (queue ^ high)
        if (queue // 16) % card.ACCESS_PORTS == port and index and index not in generator.used:
            generator.used.add(index)
            return index


def new_session(generator, port, encap):
    session = generator.random_session(own_index(generator, port), encap, port)
    generator.contexts.write(session.index, session.context())
    return session


class Timeline:
    """Frames placed in time on each access port, kept out of the windows around the writes that change the
    port's settings. Each frame is built for the registers as they are at its start."""

    def __init__(self, generator, writes):
        self.generator = generator
        self.base = copy.deepcopy(generator.registers)
        self.writes = writes
        self.streams = [[] for _ in range(card.ACCESS_PORTS)]
        self.ends = [0] * card.ACCESS_PORTS
        self.free = [generate.FIRST_IDLE + port * generate.PORT_STAGGER for port in range(card.ACCESS_PORTS)]
        self.windows = [[] for _ in range(card.ACCESS_PORTS)]
        before = [self.base.l2tpv3(port) for port in range(card.ACCESS_PORTS)]
        registers = copy.deepcopy(self.base)
        for time, address, value in writes:
            registers.write(address, value)
            for port in range(card.ACCESS_PORTS):
                after = registers.l2tpv3(port)
                if after != before[port]:
                    self.windows[port].append((time - card.WRITE_BEFORE - 4, time + card.WRITE_AFTER + 4))
                before[port] = after

    def registers_at(self, time):
        registers = copy.deepcopy(self.base)
        for write_time, address, value in self.writes:
            if write_time <= time:
                registers.write(address, value)
        return registers

    def start(self, port, at=0):
        start = max(self.free[port], at)
        for low, high in self.windows[port]:
            if low < start < high:
                start = high
        return start

    def add(self, port, build, at=0, label="", gap=None):
        """Place a frame, built by build(start) with the registers at its start, and return its start."""
        start = self.start(port, at)
        self.generator.registers = self.registers_at(start)
        wire = build(start)
        stream = self.streams[port]
        stream.append(Arrival(port, len(stream), wire, start - self.ends[port], label=label))
        self.ends[port] = start + card.PREAMBLE_BYTES + len(wire)
        low, high = gap or (INTERFRAME_GAP, 90)
        self.free[port] = self.ends[port] + self.generator.rng.randint(low, high)
        return start


# writes during traffic of l2tpv3_registers, in byte times from time zero
T1 = 3000
T2 = 6500
T3 = 9500
T4 = 12500


def registers_case(directory):
    """L2TPv3 traffic on all four access ports while the host rewrites the L2TPv3 settings. Port 0 changes its
    cookie from 4 to 8 bytes, port 1 drops the sublayer, and port 3 is written with cookie length 3, which is
    clamped to 8 bytes, while one of its frames of 1,600 bytes is on the wire and one of its datagrams is open.
    Port 2 is disabled with a datagram open, so that its last fragment is class 5 and the reassembly times out,
    and enabled again. Finally the session prefix changes. Frames sent with the old settings after a change show
    its effect, and PPPoE frames run throughout."""
    initial = {0: (4, False), 1: (0, True), 2: (8, False), 3: (4, True)}
    profile = Profile(" ".join(registers_case.__doc__.split()), {}, sizes="small", sessions=0,
                      writes=card.l2tpv3_writes(PREFIX, initial), encaps=ALL_ENCAPS)
    generator = Generator(profile, 45)
    rng = generator.rng
    control = card.L2TPV3_CONTROL_BASE
    timed = [(T1, control + 0, card.l2tpv3_control(True, 8, False)),
             (T1 + 250, control + 1, card.l2tpv3_control(True, 0, False)),
             (T1 + 500, control + 3, 0x0000000F),
             (T2, control + 2, 0x00000000),
             (T3, control + 2, card.l2tpv3_control(True, 8, False)),
             (T4, card.REGISTER_ADDRESSES["L2TPV3_SESSION_PREFIX"], 0xABCD1234)]
    timeline = Timeline(generator, timed)

    # sessions of the first settings, and of the second on ports 0 and 3
    old = {port: [new_session(generator, port, card.ENCAP_L2TPV3) for _ in range(2)] for port in range(4)}
    pppoe = {port: new_session(generator, port, card.ENCAP_PPPOE) for port in range(4)}
    generator.registers = timeline.registers_at(T1 + 1000)
    new = {port: [new_session(generator, port, card.ENCAP_L2TPV3) for _ in range(2)] for port in (0, 3)}

    def session_frame(port, time):
        sessions = new[port] if port in new and time > T1 else old[port]
        if rng.random() < 0.25:
            return generator.pppoe(pppoe[port], rng.randrange(64, 300))
        if generator.registers.l2tpv3(port) is None:
            # the LACs of a disabled port go on with the settings they had
            generator.registers = timeline.registers_at(T2 - 1)
        return generator.l2tpv3(rng.choice(sessions), rng.randrange(64, 300), port)

    def fill(port, until):
        while timeline.start(port) < until:
            timeline.add(port, lambda start: session_frame(port, start), label="session")

    def datagram(port, session):
        settings = generator.registers.l2tpv3(port)
        ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, generator.inner(frames.PPP_IPV4, 700))
        message = frames.l2tpv3_data(generator.session_id(session), ppp, generator.cookie_for(session, settings),
                                     generator.sublayer(settings))
        pieces = frames.l2tpv3_fragments(session.server, session.client, session.lac, session.lns, message, [400],
                                         identification=rng.randrange(65536))
        return [frames.append_fcs(piece) for piece in pieces]

    # first settings; port 3 opens a datagram and starts a 1,600-byte frame before its write at T1 + 500
    for port in range(4):
        fill(port, T1 - 900 if port == 3 else T1 - 200)
    pieces = []
    timeline.add(3, lambda start: pieces.extend(datagram(3, old[3][0])) or pieces[0], label="first fragment")
    long_start = timeline.add(3, lambda start: generator.l2tpv3(old[3][1], frames.MAX_FRAME, 3, frames.PPP_IPV4),
                              label="long")
    if long_start >= T1 + 500 - card.WRITE_BEFORE - 4:
        raise RuntimeError(f"the long frame of port 3 starts at {long_start}, after its write")
    timeline.add(3, lambda start: pieces[1], at=T1 + 1000, label="last fragment")

    # second settings; the first frame of ports 0 and 3 still has the 4-byte cookie
    for port in (0, 3):
        timeline.add(port, lambda start, port=port: generator.l2tpv3(old[port][0], 200, port,
                                                                     cookie=old[port][0].cookie), at=T1 + 1000,
                     label="old cookie")
    timeline.add(1, lambda start: generator.l2tpv3(old[1][0], 200, 1, ppp=frames.l2tpv3_sublayer(5) +
                                                   frames.ppp_in_l2tp(frames.PPP_IPV4, bytes(40))), at=T1 + 600,
                 label="old sublayer")
    for port in range(4):
        fill(port, T2 - 1200 if port == 2 else T2 - 200)

    # port 2 opens a datagram and is disabled
    pieces2 = []
    timeline.add(2, lambda start: pieces2.extend(datagram(2, old[2][0])) or pieces2[0], at=T2 - 500,
                 label="first fragment")
    for port in range(4):
        fill(port, T2 + 1200)
    timeline.add(2, lambda start: pieces2[1], label="last fragment")
    for port in range(4):
        fill(port, T4 - 300)

    # new prefix; ports 0 and 3 send one frame each with the old prefix
    for port, at in ((0, T4 + 500), (3, T4 + 1500)):
        timeline.add(port, lambda start, port=port: generator.l2tpv3(new[port][0], 150, port,
                                                                     session_id=PREFIX << 16 | new[port][0].index),
                     at=at, label="old prefix")
    for port in range(4):
        fill(port, T4 + 2600)

    # an exception frame on port 2 after the reassembly timer of its datagram has run out
    arp = frames.append_fcs(frames.arp_frame(b"\xff" * 6, bytes.fromhex("0200000e0003"), bytes([10, 1, 2, 9]),
                                             bytes([10, 1, 2, 1])))
    timeline.add(2, lambda start: arp, at=T2 + 14000, label="closing")

    streams = timeline.streams
    image = generator.contexts.image()
    model = card.Card(card.Registers(), card.ContextTable.from_image(image))
    model.scrub()
    model.write_registers(profile.writes)
    for time, address, value in timed:
        model.write_at(time, [(address, value)])
    model.run(directed.copy_streams(streams))
    directed.check_guard(model)
    check_labels(model, {
        "old cookie": lambda outcome: outcome.output is None,
        "old sublayer": lambda outcome: outcome.parse.protocol == card.PROTOCOL_OTHER and outcome.output is not None,
        "old prefix": lambda outcome: outcome.parse.frame_class == card.CLASS_OTHER,
        "last fragment": lambda outcome: outcome.reassembly == "completed" or outcome.parse.frame_class == 5,
        "long": lambda outcome: outcome.output is not None})
    if model.counters[card.CNT_REASSEMBLY_TIMEOUTS] != 1 or model.counters[card.CNT_REASSEMBLED + 3] != 1:
        raise RuntimeError("the datagram of port 2 must time out and that of port 3 complete")
    directed.COMMAND = f"{COMMAND} registers"
    directed.write_files(directory, profile.description, "registers", streams, image, profile.writes,
                         model.expected(), model.deterministic_counters())
    with open(os.path.join(directory, "timed_writes.txt"), "w") as handle:
        handle.write(f"# generated by {COMMAND} registers\n")
        handle.writelines(f"{time * card.BYTE_NS} {address:04x} {value:08x}\n" for time, address, value in timed)


def check_labels(model, rules):
    """Fail unless every labelled frame has the outcome that its rule asks for."""
    for outcome in model.outcomes:
        rule = rules.get(outcome.arrival.label)
        if rule is not None and not rule(outcome):
            raise RuntimeError(f"{outcome.arrival.label} frame {outcome.arrival.number} of port "
                               f"{outcome.arrival.port}: {outcome.parse.outcome} class {outcome.parse.frame_class}")


def resets_case(directory, port=2):
    """The L2TPv3 mix of every port twice over. The first phase, with L2TPv3 datagrams open, is cut short by a core
    reset. The second phase is modelled from reset: access port 2 loses its receive clock inside an L2TPv3 frame,
    which the model sees as RX_ER at that byte, and after 20,000 byte times every port sends the mix again, which
    must come out exactly."""
    settings = {0: (8, True), 1: (4, False), 2: (8, False), 3: (0, True)}
    kinds = dict(pppoe=3, l2tp=3, l2tpv3=12, l2tpv3_control=1, ethernet_pseudowire=1, l2tpv3_reassembled_two=2)
    profile = Profile(" ".join(resets_case.__doc__.split()), kinds, sizes="small", idle=(INTERFRAME_GAP, 60),
                      sessions=48, writes=card.l2tpv3_writes(PREFIX, settings), encaps=ALL_ENCAPS)
    generator = Generator(profile, 46)
    generator.generate()
    first = directed.copy_streams(generator.streams)

    # the cut frame: the last L2TPv3 frame of the port that comes out and runs 80 bytes past its header
    candidates = [(outcome.arrival.number, outcome.parse.header_end) for outcome in generator.model.tagged
                  if outcome.arrival.port == port and outcome.output is not None and outcome.reassembly is None
                  and outcome.parse.encap == card.ENCAP_L2TPV3 and len(outcome.arrival.wire) >= outcome.parse.header_end + 80]
    number, header_end = max(candidates)
    cut = directed.copy_streams(generator.streams)
    offset = min(header_end + 60, len(cut[port][number].wire) - 20)
    cut[port][number].phy_error_at = offset
    cut[port] = cut[port][:number + 1]
    second = directed.append_phase(cut, generator.streams, directed.STOP_GAP)
    model = directed.run_model(generator.initial_image, profile.writes, directed.copy_streams(second))
    directed.check_guard(model)

    streams = [first[p] + second[p] for p in range(card.ACCESS_PORTS)]
    phase_start = [len(stream) for stream in first]
    before = generator.model.expected()
    after = model.expected()
    expected = {key: before.get(key, []) + after.get(key, []) for key in sorted(set(before) | set(after))}
    boundaries = {key: len(outputs) for key, outputs in before.items()}
    phases = directed.phase_lines(True, phase_start, boundaries) + [f"cut {port} {phase_start[port] + number} {offset}"]
    directed.COMMAND = f"{COMMAND} resets"
    directed.write_files(directory, profile.description, "resets", streams, generator.initial_image, profile.writes,
                         expected, model.deterministic_counters(), phases)


REFUSAL_SETTINGS = {port: (8, True) for port in range(card.ACCESS_PORTS)}


def refusal_case(directory):
    """A queue with 64 entries outstanding refuses L2TPv3 frames. Access port 1 sends a 1,600-byte PPPoE frame of
    the queue, and ports 0, 2 and 3 send 63 PPPoE runts of the queue while it is on the wire, each tagged with a
    bad end report, so 64 entries wait behind the long frame. A minimum-size L2TPv3 frame of the queue follows on
    each of ports 0, 2 and 3 and is refused. Once the window has drained, every port sends three minimum-size
    L2TPv3 frames of the queue, which take the sequence numbers from 64 on. Every port has an 8-byte cookie and the
    sublayer, so the L2TPv3 headers end at one offset on every port."""
    generator = WindowGenerator(48, 0)
    writes = card.l2tpv3_writes(PREFIX, REFUSAL_SETTINGS)
    generator.profile.writes = writes
    for address, value in writes:
        generator.registers.write(address, value)
    queue = generator.burst_queues[2][7]
    head_port = 1
    others = [0, 2, 3]
    pppoe = {port: generator.session_of(queue, port) for port in range(card.ACCESS_PORTS)}
    l2tpv3 = {port: generator.session_of(queue, port, card.ENCAP_L2TPV3) for port in range(card.ACCESS_PORTS)}

    start = 200
    generator.add(head_port, start, generator.pppoe(pppoe[head_port], frames.MAX_FRAME, protocol=frames.PPP_IPV4,
                                                    vlans=[]), "head")
    head_end = generator.ends[head_port]
    stagger = window_cases.RUNT_SPACING // 3
    runts_per_port = 21
    for position in range(runts_per_port + 1):
        for step, port in enumerate(others, 1):
            at = start + stagger * step + window_cases.RUNT_SPACING * position
            if position < runts_per_port:
                generator.add(port, at, window_cases.runt(generator, pppoe[port]), "runt")
            else:
                generator.add(port, at, generator.l2tpv3_minimum(l2tpv3[port], port), "refused")
    refused = {(port, len(generator.streams[port]) - 1) for port in others}

    again = head_end + window_cases.DRAIN_ALLOWANCE
    for position in range(3):
        for port in range(card.ACCESS_PORTS):
            generator.add(port, again + 24 * port + 96 * position,
                          generator.l2tpv3_minimum(l2tpv3[port], port), "after")

    image = generator.contexts.image()
    model = TrafficCard(card.Registers(), card.ContextTable.from_image(image), refused=refused)
    model.scrub()
    model.write_registers(writes)
    model.run(generator.streams)

    # the refused frames meet exactly 64 entries, well before the long frame ends
    tags = sorted((outcome.arrival.tag_time, outcome.arrival.port) for outcome in model.tagged)
    for (first, first_port), (second, second_port) in zip(tags, tags[1:]):
        if first_port != second_port and second - first < NEAR_GUARD:
            raise RuntimeError(f"tags {second - first} byte times apart across ports")
    for outcome in model.outcomes:
        if outcome.parse.outcome != "refused":
            continue
        delivered = card.receive(outcome.arrival.wire, frames.MAX_FRAME)[0]
        header_end = card.parse(delivered, frames.L2TP_PORT, generator.registers.l2tpv3(outcome.arrival.port)).header_end
        tag_time = outcome.arrival.start + card.PREAMBLE_BYTES + header_end
        waiting = sum(1 for time, _ in tags if time < tag_time)
        if waiting != card.WINDOW:
            raise RuntimeError(f"a refused frame meets {waiting} entries, not {card.WINDOW}")
        if head_end - tag_time < 200:
            raise RuntimeError("a refused frame comes too close to the end of the long frame")
    after = [outcome.seq for outcome in model.tagged if outcome.arrival.label == "after"]
    if after[0] != card.WINDOW or any(outcome.parse.encap != card.ENCAP_L2TPV3 for outcome in model.tagged
                                      if outcome.arrival.label == "after"):
        raise RuntimeError(f"the first frame after the drain takes sequence {after[0]}")

    os.makedirs(directory, exist_ok=True)
    generator.model = model
    generator.initial_image = image
    generator.profile.description = " ".join(refusal_case.__doc__.split())
    generator.most_outstanding = card.WINDOW
    generator.worker_backlog = [0] * card.WORKER_PORTS
    generate.write_case(generator, directory, f"{COMMAND} refusal", "refusal")
    with open(os.path.join(directory, "case.txt"), "a") as handle:
        handle.write(f"window_occupancy {card.WINDOW}\n")
        handle.write("window_fills 1\n")


SPREAD_SETTINGS = {0: (0, True), 1: (4, False), 2: (8, True), 3: (8, False)}
LONG_VLANS = [(frames.TPID_SERVICE, 7), (frames.TPID_CUSTOMER, 100)]


class L2tpv3HoleGenerator(traffic_cases.HoleGenerator):
    """Short frames, with 1,600-byte L2TPv3 frames whose entries the hole timer releases while they are written,
    half of them with two VLAN tags and 32 bytes of IPv4 options."""

    def build(self, kind, port, session):
        if kind == "long":
            session = self.rng.choice(self.sessions_for(port, card.ENCAP_L2TPV3))
            if self.rng.random() < 0.5:
                return self.l2tpv3(session, frames.MAX_FRAME, port, frames.PPP_IPV4, vlans=LONG_VLANS, ip_words=8,
                                   address_control=True), None
            return self.l2tpv3(session, frames.MAX_FRAME, port, frames.PPP_IPV4), None
        return super().build(kind, port, session)


def hole_case(directory):
    """Short PPPoE, L2TPv2 and L2TPv3 frames and 1,600-byte L2TPv3 frames on every access port, each port with
    its own cookie length and sublayer. With the hole timeout forced below its clamp, every long frame's entry
    expires while its parser still writes it, is released as dropped, and its end report is answered stale."""
    kinds = dict(pppoe=6, l2tp=4, l2tpv3=18, long=4)
    profile = Profile(" ".join(hole_case.__doc__.split()), kinds, sizes="small",
                      idle=(INTERFRAME_GAP, 200), sessions=32, writes=card.l2tpv3_writes(PREFIX, SPREAD_SETTINGS),
                      encaps=ALL_ENCAPS)
    generator = L2tpv3HoleGenerator(profile, 49)
    generator.generate()
    expired = {(arrival.port, arrival.number) for stream in generator.streams for arrival in stream
               if arrival.label == "long"}
    image = generator.initial_image
    model = TrafficCard(card.Registers(), card.ContextTable.from_image(image), expired=expired)
    model.scrub()
    model.write_registers(profile.writes)
    model.run(copy.deepcopy(generator.streams))
    traffic_cases.check_guard(model)
    if sum(1 for outcome in model.tagged if outcome.arrival.label == "long" and
           outcome.parse.encap == card.ENCAP_L2TPV3) != len(expired):
        raise RuntimeError("a long frame is not an L2TPv3 session frame")
    traffic_cases.COMMAND = COMMAND
    traffic_cases.write_files(directory, profile.description, "hole", generator.streams, image, profile.writes,
                              model, settings=[("hole_ticks", traffic_cases.HOLE_TIMEOUT_TICKS)])


def exhaust_case(directory, frames_per_port=24):
    """Every worker port disabled and its share raised to the whole buffer, so 1,600-byte L2TPv3 frames from all
    four access ports, each port with its own cookie length and sublayer, fill the packet buffer and the later
    ones find no free cell. The worker ports are enabled after the last frame."""
    writes = card.l2tpv3_writes(PREFIX, SPREAD_SETTINGS)
    profile = Profile("sessions only", dict(l2tpv3=1), sessions=64, any_port_share=0.0, writes=writes,
                      encaps=L2TPV3_ONLY)
    generator = Generator(profile, 50)
    taken = {}
    sessions = [traffic_cases.own_sessions(generator, port, taken, card.ENCAP_L2TPV3)
                for port in range(card.ACCESS_PORTS)]
    streams = [[] for _ in range(card.ACCESS_PORTS)]
    for port in range(card.ACCESS_PORTS):
        for number in range(frames_per_port):
            session = sessions[port][number % len(sessions[port])]
            idle = generate.FIRST_IDLE + port * generate.PORT_STAGGER if number == 0 else INTERFRAME_GAP
            wire = generator.l2tpv3(session, frames.MAX_FRAME, port, frames.PPP_IPV4)
            streams[port].append(Arrival(port, number, wire, idle))
    writes = writes + [(traffic_cases.PORT_SHARE, 0x7FF), (traffic_cases.CONTROL, traffic_cases.WORKERS_DISABLED)]
    image = generator.contexts.image()
    model = TrafficCard(card.Registers(), card.ContextTable.from_image(image))
    model.scrub()
    model.write_registers(writes)
    model.run(streams)
    traffic_cases.check_guard(model)
    cells = sum(card.cell_count(len(outcome.parse.packet) + card.TAG_BYTES) for outcome in model.tagged)
    if cells < 2048 + 8 * 25 or any(outcome.parse.encap != card.ENCAP_L2TPV3 for outcome in model.tagged):
        raise RuntimeError(f"{cells} cells of L2TPv3 frames do not exhaust the packet buffer")
    enable = max(traffic_cases.stream_end(stream) for stream in streams) + 1250
    traffic_cases.COMMAND = COMMAND
    traffic_cases.write_files(directory, " ".join(exhaust_case.__doc__.split()), "exhaust", streams, image, writes,
                              model, settings=[("enable_ns", enable * card.BYTE_NS), ("cells", cells)])


# the settings that each port starts with, and the write that lands inside a 1,600-byte frame of the port
DECISION_SETTINGS = {0: (8, False), 1: (4, True), 2: (0, False), 3: (8, True)}
NEW_PREFIX = 0x0C01
DECISION_TIMES = [2500, 5000, 7500, 10000]
DECISION_GAP = 3000


def decision_case(directory):
    """Each access port receives a 1,600-byte L2TPv3 frame with two VLAN tags and 32 bytes of IPv4 options, and
    the host writes the port's L2TPv3 settings after the frame has started at its parser and before the parser
    has decided its header: port 0 changes its cookie from 8 to 4 bytes, port 1 drops the sublayer, port 2
    disables L2TPv3, and during the frame of port 3 the session prefix changes. The long frame keeps the settings
    it started with and comes out whole. A frame built for the old settings follows on every port and shows the
    new ones, and frames built for the new settings come out as before. No frame of another port starts near the
    prefix write."""
    profile = Profile(" ".join(decision_case.__doc__.split()), {}, sizes="small", sessions=0,
                      writes=card.l2tpv3_writes(PREFIX, DECISION_SETTINGS), encaps=ALL_ENCAPS)
    generator = Generator(profile, 51)
    rng = generator.rng
    control = card.L2TPV3_CONTROL_BASE
    changes = [(0, control + 0, card.l2tpv3_control(True, 4, False)),
               (1, control + 1, card.l2tpv3_control(True, 4, False)),
               (2, control + 2, 0x00000000),
               (3, card.REGISTER_ADDRESSES["L2TPV3_SESSION_PREFIX"], NEW_PREFIX)]
    base = copy.deepcopy(generator.registers)

    def registers_after(count):
        registers = copy.deepcopy(base)
        for _, address, value in changes[:count]:
            registers.write(address, value)
        return registers

    old = {port: [new_session(generator, port, card.ENCAP_L2TPV3) for _ in range(2)] for port in range(4)}
    pppoe = {port: new_session(generator, port, card.ENCAP_PPPOE) for port in range(4)}
    generator.registers = registers_after(1)
    new = {0: [new_session(generator, 0, card.ENCAP_L2TPV3) for _ in range(2)]}

    streams = [[] for _ in range(card.ACCESS_PORTS)]
    ends = [0] * card.ACCESS_PORTS
    free = [generate.FIRST_IDLE + port * generate.PORT_STAGGER for port in range(card.ACCESS_PORTS)]
    prefix_time = DECISION_TIMES[3]
    quiet = (prefix_time - card.WRITE_BEFORE - 4, prefix_time + card.DECISION_LATEST + card.WRITE_AFTER + 4)
    triggers = []

    def next_start(port, at=0):
        start = max(free[port], at)
        if port != 3 and quiet[0] < start < quiet[1]:
            start = quiet[1]
        return start

    def add(port, wire, label, at=0):
        start = next_start(port, at)
        streams[port].append(Arrival(port, len(streams[port]), wire, start - ends[port], label=label))
        ends[port] = start + card.PREAMBLE_BYTES + len(wire)
        free[port] = ends[port] + rng.randint(INTERFRAME_GAP, 90)
        return start

    def session_frame(port):
        if rng.random() < 0.25:
            return generator.pppoe(pppoe[port], rng.randrange(64, 300))
        sessions = new[0] if port == 0 and generator.registers.l2tpv3(0).cookie_bytes == 4 else old[port]
        if generator.registers.l2tpv3(port) is None:
            return generator.pppoe(pppoe[port], rng.randrange(64, 300))
        return generator.l2tpv3(rng.choice(sessions), rng.randrange(64, 300), port)

    def fill(port, until):
        while free[port] < until:
            start = next_start(port)
            generator.registers = registers_after(sum(1 for when in DECISION_TIMES if when < start))
            add(port, session_frame(port), "session")

    for port in range(card.ACCESS_PORTS):
        at = DECISION_TIMES[port]
        fill(port, at - 420)
        generator.registers = registers_after(port)
        session = old[port][0]
        wire = generator.l2tpv3(session, frames.MAX_FRAME, port, frames.PPP_IPV4, vlans=LONG_VLANS, ip_words=8,
                                address_control=True)
        start = add(port, wire, "inside", at)
        if start != at:
            raise RuntimeError(f"port {port}: the long frame starts at {start}, not at {at}")
        triggers.append((port, len(streams[port]) - 1))

        # one frame built for the old settings, which the new ones change
        generator.registers = registers_after(port)
        if port == 0:
            wire = generator.l2tpv3(old[0][1], 200, 0, frames.PPP_IPV4)
        elif port == 1:
            wire = generator.l2tpv3(old[1][1], 200, 1, ppp=frames.l2tpv3_sublayer(5) +
                                    frames.ppp_in_l2tp(frames.PPP_IPV4, bytes(40)))
        else:
            wire = generator.l2tpv3(old[port][1], 200, port, frames.PPP_IPV4)
        add(port, wire, "old settings")

    for port in range(card.ACCESS_PORTS):
        fill(port, DECISION_TIMES[3] + DECISION_GAP)

    image = generator.contexts.image()
    model = card.Card(card.Registers(), card.ContextTable.from_image(image))
    model.scrub()
    model.write_registers(profile.writes)
    for (port, number), (_, address, value) in zip(triggers, changes):
        model.write_in_frame(port, number, [(address, value)])
    model.run(directed.copy_streams(streams))
    directed.check_guard(model)
    check_labels(model, {
        "inside": lambda outcome: outcome.parse.encap == card.ENCAP_L2TPV3 and outcome.output is not None
        and len(outcome.arrival.wire) == frames.MAX_FRAME,
        "old settings": lambda outcome: outcome.output is None if outcome.arrival.port == 0 else
        outcome.parse.protocol == card.PROTOCOL_OTHER if outcome.arrival.port == 1 else
        outcome.parse.frame_class == card.CLASS_OTHER})
    for outcome in model.outcomes:
        if outcome.arrival.label == "inside" and outcome.parse.header_end + card.PREAMBLE_BYTES > card.DECISION_LATEST:
            raise RuntimeError("a long frame is decided after the bound of the model")
    directed.COMMAND = f"{COMMAND} decision"
    directed.write_files(directory, profile.description, "decision", streams, image, profile.writes,
                         model.expected(), model.deterministic_counters())
    with open(os.path.join(directory, "frame_writes.txt"), "w") as handle:
        handle.write(f"# generated by {COMMAND} decision\n")
        handle.writelines(f"{port} {number} {address:04x} {value:08x}\n"
                          for (port, number), (_, address, value) in zip(triggers, changes))


CASES = {
    "mixed": mixed_case,
    "keys": keys_case,
    "exceptions": exceptions_case,
    "reassembly": reassembly_case,
    "header_only": header_only_case,
    "registers": registers_case,
    "resets": resets_case,
    "refusal": refusal_case,
    "hole": hole_case,
    "exhaust": exhaust_case,
    "decision": decision_case,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the top-level cases of L2TPv3 over IP")
    parser.add_argument("names", nargs="*", help=f"cases to write, all by default: {' '.join(sorted(CASES))}")
    parser.add_argument("--out", type=Path, default=HERE, help="folder of the case folders, this one by default")
    args = parser.parse_args(argv)
    unknown = [name for name in args.names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}")
    for name in args.names or sorted(CASES):
        CASES[name](args.out / name)
        print(f"{name}: written to {args.out / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
