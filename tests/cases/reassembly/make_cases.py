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
from model.card import Arrival  # noqa: E402

_spec = importlib.util.spec_from_file_location("directed", ROOT / "tests" / "cases" / "directed" / "make_cases.py")
directed = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(directed)
directed.COMMAND = "python3 tests/cases/reassembly/make_cases.py"

GAP = 12
# more than the reassembly timeout of 102.4 us, in byte times
TIMER_GAP = 14000
# the model refuses a fragment near the reassembly timeout, so no fragment meets the cycle of an expiry
EXPIRED = (card.CNT_REASSEMBLY_EXPIRED_FRAGMENTS,)
# the other ports start late enough that no tag of theirs meets one of port 0 within the guard
PORT_START = 400


class Builder:
    """Sessions and contexts of the short smoke profile, and fragmented datagrams of its L2TP sessions."""

    def __init__(self, seed):
        profile = generate.profiles()["smoke"].scaled(directed.SHORT_FRAMES)
        self.generator = generate.Generator(profile, seed)
        self.generator.initial_image = self.generator.contexts.image()
        self.rng = random.Random(seed)
        self.streams = [[] for _ in range(card.ACCESS_PORTS)]
        self.queue_port = {}

    def session(self, port, encap=card.ENCAP_L2TPV2):
        # a queue belongs to one port, so that the tagging order of a queue never depends on two ports
        eligible = [session for session in self.generator.sessions_for(port, encap)
                    if self.queue_port.get(card.queue_hash(session.index, 0), port) == port]
        if not eligible:
            raise RuntimeError(f"no session of its own on port {port}")
        session = self.rng.choice(eligible)
        self.queue_port[card.queue_hash(session.index, 0)] = port
        return session

    def datagram(self, port, payload, sizes):
        """Fragments of an L2TP datagram with the given IP payload sizes of all but the last fragment."""
        session = self.session(port)
        ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.generator.inner(frames.PPP_IPV4, payload))
        self.last = (session, frames.l2tp_message(session.tunnel, session.index, ppp), self.rng.randrange(65536))
        return self.refragment(sizes)

    def refragment(self, sizes):
        """The last datagram again, cut at other places."""
        session, message, identification = self.last
        pieces = frames.l2tp_fragments(session.server, session.client, session.lac, session.lns, message, sizes,
                                       identification=identification)
        return [frames.append_fcs(piece) for piece in pieces]

    def whole(self, port, size, encap):
        return self.generator.session_frame(self.session(port, encap), size, frames.PPP_IPV4)

    def add(self, port, wire, idle=GAP, label=""):
        if not self.streams[port]:
            idle = max(idle, 12 + PORT_START * port)
        self.streams[port].append(Arrival(port, len(self.streams[port]), wire, idle, label=label))

    def close(self, later=()):
        # an exception frame after the reassembly timeout, so that every timer has run out when it leaves; the
        # ports in later send it after a further gap, to keep it clear of another port's exception frames
        for port in range(card.ACCESS_PORTS):
            arp = frames.append_fcs(frames.arp_frame(b"\xff" * 6, bytes.fromhex("0200000e0001"),
                                                     bytes([10, 1, port, 9]), bytes([10, 1, port, 1])))
            self.add(port, arp, TIMER_GAP + (PORT_START if port in later else 0), "closing")


def plain_streams(builder):
    b = builder
    full = 1480

    # port 0: two and three fragments back to back, an 8-byte middle fragment and a 3-byte last fragment
    for payload, sizes in [(600, [304]), (1200, [512, 400]), (100, [64]), (1300, [1000, 8]), (1467, [full])]:
        for wire in b.datagram(0, payload, sizes):
            b.add(0, wire)

    # port 1: 0, 1 and 2 full-size frames of other subscribers between the fragments of a datagram
    for between in range(3):
        first, last = b.datagram(1, 1500, [full])
        b.add(1, first)
        for number in range(between):
            b.add(1, b.whole(1, 1518, card.ENCAP_PPPOE if number % 2 == 0 else card.ENCAP_L2TPV2))
        b.add(1, last)

    # port 2: reverse order, which is joined, a missing fragment, which times out, a duplicate, an overlap, five
    # first fragments, which the shared entries hold, and a last fragment after the timer, which opens an entry of
    # its own
    first, last = b.datagram(2, 400, [200])
    b.add(2, last)
    b.add(2, first)
    pieces = b.datagram(2, 900, [304, 304])
    b.add(2, pieces[0])
    b.add(2, pieces[2])
    pieces = b.datagram(2, 900, [304, 304])
    for number in (0, 1, 1, 2):
        b.add(2, pieces[number])
    first, _ = b.datagram(2, 900, [304])
    _, overlap = b.refragment([296])
    b.add(2, first)
    b.add(2, overlap)
    opened = [b.datagram(2, 300, [200]) for _ in range(5)]
    for first, _ in opened:
        b.add(2, first)
    first, last = b.datagram(2, 400, [200])
    b.add(2, first, TIMER_GAP)
    b.add(2, last, TIMER_GAP)

    # port 3: four interleaved datagrams of 1,600 bytes unfragmented in segments of 24, 2 and 1 cells, 108 of the
    # 128 cells of the default reassembly cell limit, which all complete, and a datagram longer than the maximum
    # frame length
    big = [b.datagram(3, 1544, [full, 72]) for _ in range(4)]
    for piece in range(3):
        for pieces in big:
            b.add(3, pieces[piece])
    for wire in b.datagram(3, 1700, [full]):
        b.add(3, wire)
    b.close(later=(3,))
    return b.streams


def model_of(builder, streams):
    generator = builder.generator
    model = directed.run_model(generator.initial_image, generator.profile.writes, directed.copy_streams(streams))
    directed.check_guard(model)
    return model


def plain_case(directory):
    builder = Builder(11)
    streams = plain_streams(builder)
    model = model_of(builder, streams)
    generator = builder.generator
    directed.write_files(
        directory, "Outer L2TP fragments on every access port: two and three fragments back to back, other "
        "subscribers' full-size frames between the fragments of a datagram, reverse order, a missing, a duplicate "
        "and an overlapping fragment, five first fragments open at once, the reassembly timer, four interleaved "
        "full-size datagrams within the default reassembly cell limit and a datagram over the maximum frame "
        "length. An exception frame after the reassembly timeout closes each port.", "reassembly", streams,
        generator.initial_image, generator.profile.writes, model.expected(),
        model.deterministic_counters(EXPIRED))


def clock_stop_case(directory, port=1):
    """Port 1 loses its receive clock inside the last fragment of a datagram while port 2 holds open reassemblies."""
    builder = Builder(12)
    b = builder
    for port_number in range(card.ACCESS_PORTS):
        first, last = b.datagram(port_number, 1000, [504])
        b.add(port_number, first)
        if port_number != port:
            b.add(port_number, last)
    first, last = b.datagram(port, 1000, [504])
    b.add(port, first)
    b.add(port, last)
    cut_number = len(b.streams[port]) - 1
    offset = 200
    b.streams[port][cut_number].phy_error_at = offset
    phase_one = directed.copy_streams(b.streams)

    second = Builder(13)
    second.generator = b.generator
    second.queue_port = b.queue_port
    for port_number in range(card.ACCESS_PORTS):
        for wire in second.datagram(port_number, 700, [304]):
            second.add(port_number, wire)
    second.close()
    streams = directed.append_phase(phase_one, second.streams, directed.STOP_GAP)
    phase_start = [len(stream) for stream in phase_one]
    model = model_of(builder, streams)
    generator = builder.generator
    phases = directed.phase_lines(False, phase_start, {}) + [f"cut {port} {cut_number} {offset}"]
    directed.write_files(
        directory, f"Access port {port} loses its receive clock inside the last fragment of a datagram, which "
        "drops that reassembly only. The model sees RX_ER at the byte where the clock stops. Every port then "
        "reassembles another datagram, and every output must come out exactly.", "reassembly_clock_stop", streams,
        generator.initial_image, generator.profile.writes, model.expected(), model.deterministic_counters(EXPIRED), phases)


def restart_case(directory):
    """Reassemblies open on every port when the core is reset, then the same traffic again from reset."""
    def build(seed):
        b = Builder(seed)
        for port in range(card.ACCESS_PORTS):
            pieces = b.datagram(port, 1300, [504, 400])
            b.add(port, pieces[0])
            b.add(port, pieces[1], 3000)
            b.add(port, pieces[2], 3000)
        b.close()
        return b

    builder = build(14)
    generator = builder.generator
    first_model = model_of(builder, builder.streams)
    second_model = model_of(builder, builder.streams)
    streams = [first + second for first, second in zip(builder.streams, directed.copy_streams(builder.streams))]
    phase_start = [len(stream) for stream in builder.streams]
    first = first_model.expected()
    expected = {key: first.get(key, []) + outputs for key, outputs in second_model.expected().items()}
    boundaries = {key: len(outputs) for key, outputs in first.items()}
    directed.write_files(
        directory, "Datagrams of three fragments, 24 us apart, on every access port, twice. A reset in the first "
        "phase ends every open reassembly and may lose its frames. The second phase is modelled from reset and "
        "must come out exactly.", "reassembly_restart", streams, generator.initial_image, generator.profile.writes,
        expected, second_model.deterministic_counters(EXPIRED), directed.phase_lines(True, phase_start, boundaries))


CASES = {
    "plain": plain_case,
    "clock_stop": clock_stop_case,
    "restart": restart_case,
}


def main():
    parser = argparse.ArgumentParser(description="write the outer fragment cases of the top-level testbench")
    parser.add_argument("names", nargs="*", help=f"cases to write, all by default: {' '.join(sorted(CASES))}")
    args = parser.parse_args()
    for name in args.names or sorted(CASES):
        if name not in CASES:
            parser.error(f"unknown case {name}")
        CASES[name](str(HERE / name))
        print(f"{name}: written to {os.path.relpath(HERE / name, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
