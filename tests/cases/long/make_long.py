#!/usr/bin/env python3
import argparse
import random
import sys
import zlib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent
sys.path.insert(0, str(ROOT))

from model import card, frames, generate  # noqa: E402
from model.card import Arrival  # noqa: E402
from model.generate import INTERFRAME_GAP, Generator, Profile  # noqa: E402
from model.traffic import PATH_MTU_PAYLOAD, LacGenerator, WindowGenerator  # noqa: E402

COMMAND = "python3 tests/cases/long/make_long.py"

# frames per access port, about 5 ms of traffic, at least 2 ms
MINIMUM_FRAMES = 7500
MIXED_FRAMES = 1250
SHORTEST_NS = 2_000_000

# host context writes: enough for the whole run at the highest rate
HOST_CONTEXTS = 2600

# a quarter of the queues, 16 on each worker port, take three quarters of the sessions
HOT_QUEUES = {queue for queue in range(card.QUEUES) if queue % 16 < 4}
HOT_SHARE = 0.75


class LongGenerator(Generator):
    """Generator whose session indices are chosen by a rule of the case."""

    def __init__(self, profile, seed, accept=None):
        self.accept = accept
        super().__init__(profile, seed)

    def new_index(self):
        while True:
            index = self.rng.randrange(1, 65536)
            if index in self.used:
                continue
            if self.accept and not self.accept(self, len(self.sessions), index):
                continue
            self.used.add(index)
            return index

    def queue_of_index(self, index):
        return card.queue_hash(index, self.registers.hash_seed)


def minimum_profile(description, sessions, kinds=None):
    return Profile(description, kinds or dict(pppoe_min=170 * MINIMUM_FRAMES // 200, l2tp_min=30 * MINIMUM_FRAMES // 200),
                   sizes="minimum", idle=(INTERFRAME_GAP, INTERFRAME_GAP), sessions=sessions, any_port_share=0.0)


def spread():
    profile = minimum_profile("Minimum-size frames back to back on all four access ports, 4,096 sessions over "
                              "all 256 queues.", 4096)
    return profile, None


def single_session():
    profile = minimum_profile("Minimum-size frames back to back on all four access ports, every frame of a port "
                              "in one PPPoE session, the four sessions on four worker ports.", 4,
                              kinds=dict(pppoe_min=MINIMUM_FRAMES))
    return profile, lambda generator, number, index: generator.worker_of(index) == number % card.WORKER_PORTS


def hot_queues():
    sessions = 1024
    profile = minimum_profile("Minimum-size frames back to back on all four access ports, three quarters of the "
                              "1,024 sessions in a quarter of the queues (16 per worker port).", sessions)

    def accept(generator, number, index):
        hot = (number * 4 // sessions) < HOT_SHARE * 4
        return (generator.queue_of_index(index) in HOT_QUEUES) == hot

    return profile, accept


def mixed_rate():
    writes = [(card.REGISTER_ADDRESSES["INJECT_BIT_A"], 77), (card.REGISTER_ADDRESSES["INJECT_CONTROL"], 0x9)]
    profile = Profile("PPPoE and L2TPv2 frames of 64 to 1,600 bytes back to back on all four access ports, 1,024 "
                      "sessions of which 30 % are any-port, a single-bit error injected into every lookup.",
                      dict(pppoe=MIXED_FRAMES // 2, l2tp=MIXED_FRAMES // 2), sizes="mixed",
                      idle=(INTERFRAME_GAP, INTERFRAME_GAP), sessions=1024, any_port_share=0.3, writes=writes)
    return profile, None


def host_writes():
    profile, accept = spread()
    profile.description = ("Minimum-size frames back to back on all four access ports over all 256 queues, with "
                           "host context writes to indices that carry no traffic.")
    return profile, accept


# L2TPv3 session prefix of the full-length cases
PREFIX = 0x0B5E
# cookie bytes and sublayer of each access port where the ports differ
PORT_SETTINGS = {0: (0, False), 1: (4, True), 2: (8, False), 3: (8, True)}


def l2tpv3_minimum():
    settings = {port: (8, True) for port in range(card.ACCESS_PORTS)}
    profile = minimum_profile("Minimum-size L2TPv3 frames back to back on all four access ports, every port with an "
                              "8-byte cookie and the sublayer, so that the header is 54 bytes with 0xFF 0x03, 4,096 "
                              "sessions over all 256 queues.", 4096, kinds=dict(l2tpv3_min=MINIMUM_FRAMES))
    profile.writes = card.l2tpv3_writes(PREFIX, settings)
    profile.encaps = (card.ENCAP_L2TPV3,)
    return profile, None


def encapsulations():
    third = MINIMUM_FRAMES // 3
    profile = minimum_profile("Minimum-size PPPoE, L2TPv2 and L2TPv3 frames in equal shares back to back on all four "
                              "access ports, each port with its own cookie length and sublayer setting (none, 4 bytes "
                              "with the sublayer, 8 bytes, 8 bytes with the sublayer), 4,096 sessions over all 256 "
                              "queues.", 4096, kinds=dict(pppoe_min=third, l2tp_min=third, l2tpv3_min=third))
    profile.writes = card.l2tpv3_writes(PREFIX, PORT_SETTINGS)
    profile.encaps = (card.ENCAP_PPPOE, card.ENCAP_L2TPV2, card.ENCAP_L2TPV3)
    return profile, None


CASES = dict(spread=spread, single_session=single_session, hot_queues=hot_queues, mixed_rate=mixed_rate,
             host_writes=host_writes, l2tpv3_minimum=l2tpv3_minimum, encapsulations=encapsulations)
# cases whose output must reach every queue
ALL_QUEUES = ("spread", "host_writes", "l2tpv3_minimum", "encapsulations")

# bursts that fill a window, about 21 us apart, so about 2.5 ms of traffic
WINDOW_BURSTS = 120

WINDOW_CASES = {
    "full_window": ("Windows filled at line rate: a 1,600-byte PPPoE frame of a queue on one access port while the "
                    "other three send 18 minimum-size frames each of the same queue, so that 55 entries wait, "
                    "rotated over every access port, every worker port and 64 queues, between stretches of "
                    "minimum-size frames back to back on queues that belong to one access port each.", False),
    "full_window_drops": ("The bursts of full_window, with frames dropped after their tags in three bursts of four: "
                          "uncorrectable contexts and bad FCS among the minimum-size frames, the same with a bad FCS "
                          "on the long frame, or an uncorrectable context of the long frame.", True),
}

# drop counters of the full-length report, by number
DROP_COUNTERS = sorted(
    [card.access_counter(port, offset) for port in range(card.ACCESS_PORTS)
     for offset in (card.CNT_RX_FCS_ERRORS, card.CNT_RX_LENGTH_ERRORS, card.CNT_RX_OVERFLOWS, card.CNT_RX_PHY_ERRORS,
                    card.CNT_PFC_DROPS, card.CNT_MALFORMED_DROPS, card.CNT_REFUSED, card.CNT_NO_CELL_DROPS)]
    + [card.worker_counter(port, offset) for port in range(card.WORKER_PORTS)
       for offset in (card.CNT_STALE_EPOCH, card.CNT_TAIL_DROPS, card.CNT_FENCE_DISCARDS, card.CNT_TX_UNDERRUNS)]
    + [card.CNT_LOOKUP_BASE + offset for offset in (card.CNT_UNCORRECTABLE, card.CNT_KEY_MISMATCHES,
                                                      card.CNT_INVALID_CONTEXTS)]
    + [card.CNT_WINDOW_BASE + offset for offset in (card.CNT_DROPPED_RELEASES, card.CNT_HOLE_TIMEOUTS,
                                                      card.CNT_VERDICT_DROPS, card.CNT_LATE_VERDICTS)]
    + [card.CNT_REASSEMBLY_TIMEOUTS, card.CNT_REASSEMBLY_OVERLAP_DROPS, card.CNT_REASSEMBLY_LIMIT_DROPS]
    + [card.CNT_REASSEMBLY_DROPS + port for port in range(card.ACCESS_PORTS)])


def planned_drops(model):
    """case.txt lines for the drop counters that the case moves, exact where the model decides them."""
    deterministic = model.deterministic_counters()
    bad_ends = sum(1 for outcome in model.tagged if outcome.bad_end)
    lines = []
    for number in DROP_COUNTERS:
        if number in deterministic:
            if deterministic[number]:
                lines.append(f"planned_drop {number} exact")
        elif number == card.CNT_WINDOW_BASE + card.CNT_LATE_VERDICTS:
            # an entry with a bad end report can be released before its verdict
            if bad_ends:
                lines.append(f"planned_drop {number} {bad_ends}")
        else:
            raise SystemExit(f"drop counter {card.COUNTER_NAMES[number]} is left open by the model")
    return lines


def make_window(name, directory, seed):
    description, drops = WINDOW_CASES[name]
    generator = WindowGenerator(seed, WINDOW_BURSTS, drops=drops)
    generator.profile.description = description
    generator.generate()
    command = f"{COMMAND} --case {name} --out {directory} --seed {seed}"
    generate.write_case(generator, directory, command, name)
    with open(Path(directory) / "case.txt", "a") as handle:
        handle.write("access_clocks nominal\n")
        handle.write(f"window_occupancy {generator.most_outstanding}\n")
        handle.write(f"window_fills {generator.fills}\n")
        handle.writelines(line + "\n" for line in planned_drops(generator.model))

    streams = generator.streams
    end = max(stream[-1].start + card.PREAMBLE_BYTES + len(stream[-1].wire) for stream in streams)
    traffic_ns = end * card.BYTE_NS
    if traffic_ns < SHORTEST_NS:
        raise SystemExit(f"{name}: {traffic_ns} ns of traffic, shorter than {SHORTEST_NS}")
    idle = [sum(arrival.idle - INTERFRAME_GAP for arrival in stream) for stream in streams]
    kinds = {}
    for plan in generator.plans:
        kinds[plan["kind"]] = kinds.get(plan["kind"], 0) + 1
    print(f"{name}: {sum(len(stream) for stream in streams)} frames, {len(generator.model.tagged)} tagged, "
          f"{sum(len(outputs) for outputs in generator.model.expected().values())} output frames, "
          f"{traffic_ns / 1e6:.3f} ms, idle beyond the gap {', '.join(f'{time * 100 / end:.2f} %' for time in idle)}, "
          f"{len(generator.plans)} bursts ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{generator.fills} windows at {generator.most_outstanding} entries, estimated worker load "
          f"{', '.join(f'{load * 100:.1f} %' for load in generator.worker_load)}, "
          f"worker backlog {generator.worker_backlog} cells")


def write_host_contexts(generator, directory, command, seed):
    rng = random.Random(seed + 1000)
    lines = [f"# generated by {command}", "# index, 135 data bits, 144-bit code word"]
    for _ in range(HOST_CONTEXTS):
        index = rng.randrange(1, 65536)
        while index in generator.used:
            index = rng.randrange(1, 65536)
        generator.used.add(index)
        data = rng.getrandbits(card.DATA_BITS)
        lines.append(f"{index} {data:034x} {card.encode(data):036x}")
    with open(Path(directory) / "host_contexts.txt", "w") as handle:
        handle.writelines(line + "\n" for line in lines)


# rounds of four datagrams from four LACs on every port, about 54 us each
LAC_ROUNDS = 47
# four datagrams of 26 cells, the reset value of REASSEMBLY_CELL_LIMIT before it was 128
LAC_CELL_LIMIT = 100


LAC_CASES = {
    "lacs": (card.ENCAP_L2TPV2, "Two-fragment L2TPv2 datagrams of 1,600 bytes unfragmented from four LACs on every "
             "access port back to back, every LAC's first fragment before the last fragments, so four reassemblies "
             "of 26 cells are open at once, with REASSEMBLY_CELL_LIMIT written with 100."),
    "l2tpv3_fragments": (card.ENCAP_L2TPV3, "Two-fragment L2TPv3 datagrams of 1,600 bytes unfragmented from four "
                         "LACs on every access port back to back, each port with its own cookie length and sublayer "
                         "setting, every LAC's first fragment before the last fragments, so four reassemblies of 26 "
                         "cells are open at once, with REASSEMBLY_CELL_LIMIT written with 100."),
}


def make_lacs(name, directory, seed):
    encap, description = LAC_CASES[name]
    writes = [(card.REGISTER_ADDRESSES["REASSEMBLY_CELL_LIMIT"], LAC_CELL_LIMIT)]
    if encap == card.ENCAP_L2TPV3:
        writes = card.l2tpv3_writes(PREFIX, PORT_SETTINGS) + writes
    generator = LacGenerator(seed, [4] * card.ACCESS_PORTS, LAC_ROUNDS, encap=encap, writes=writes)
    generator.profile.description = description
    generator.generate()
    command = f"{COMMAND} --case {name} --out {directory} --seed {seed}"
    generate.write_case(generator, directory, command, name)
    streams = generator.streams
    end = max(stream[-1].start + card.PREAMBLE_BYTES + len(stream[-1].wire) for stream in streams)
    if end * card.BYTE_NS < SHORTEST_NS:
        raise SystemExit(f"{name}: {end * card.BYTE_NS} ns of traffic, shorter than {SHORTEST_NS}")
    completed = sum(1 for outcome in generator.model.outcomes if outcome.reassembly == "completed")
    print(f"{name}: {sum(len(stream) for stream in streams)} fragments, {completed} datagrams reassembled, "
          f"{end * card.BYTE_NS / 1e6:.3f} ms")


# datagrams spread by a link aggregation hash
LAG_DATAGRAMS = 1400
LAG_LACS = 64
LAG_LOAD = 0.9
# byte times by which the last fragment of a datagram to end must follow the others on other ports
LAG_CLEAR = 400
# minimum-size fragments: a datagram of two 64-byte frames, 6 packet bytes in the first and 26 in the last
MINIMUM_DATAGRAMS = 1550
MINIMUM_FIRST = 24


def lag_port(fields):
    return zlib.crc32(fields) % card.ACCESS_PORTS


def make_lag_hash(directory, seed):
    """Two-fragment L2TPv2 datagrams from 64 LACs, four in five of 1,600 bytes unfragmented and the others of
    1,000 to 1,599 bytes (those up to 1,542 bytes cut in halves, as behind a smaller path MTU), offered at 90 % of
    the four access links and spread over them by a link aggregation hash: the first fragment by addresses,
    protocol and UDP ports, every later fragment, which has no UDP header, by addresses and protocol alone. The
    LACs are chosen so that every port carries first fragments of 16 LACs, and the later fragments of 48 LACs
    arrive on another port than their first. Each port sends the fragments hashed to it in order, back to back
    while they wait, so the fragments of a datagram arrive on two ports in either order."""
    generator = LacGenerator(seed, [0] * card.ACCESS_PORTS, 0)
    rng = generator.rng
    sessions = []
    # the LACs are chosen so that the hash gives every pair of ports the same share, as an operator balances a
    # group; LAC n sends its first fragments to port n mod 4 and its later ones to the port turned by 1 + n div 16
    for number in range(LAG_LACS):
        index = generator.own_index(number % card.ACCESS_PORTS, number % card.WORKER_PORTS)
        session = generator.random_session(index, card.ENCAP_L2TPV2, 0, any_port=True)
        first_port = number % card.ACCESS_PORTS
        later_port = (first_port + number // 16) % card.ACCESS_PORTS
        while True:
            session.lac = bytes([10, 6, rng.randrange(256), rng.randrange(1, 255)])
            if lag_port(session.lac + session.lns + bytes([frames.IP_UDP])) == later_port:
                break
        while True:
            session.source_port = rng.randrange(1024, 65536)
            if lag_port(session.lac + session.lns + bytes([frames.IP_UDP]) + session.source_port.to_bytes(2, "big")
                        + frames.L2TP_PORT.to_bytes(2, "big")) == first_port:
                break
        generator.contexts.write(index, session.context())
        sessions.append(session)
    free = [generate.FIRST_IDLE + generate.PORT_STAGGER * port for port in range(card.ACCESS_PORTS)]
    placed = [[] for _ in range(card.ACCESS_PORTS)]
    offered = 0.0
    for number in range(LAG_DATAGRAMS):
        session = sessions[number % LAG_LACS]
        size = frames.MAX_FRAME if number % 5 else 1000 + (number * 37) % 600
        generator.frame_size = size
        options = dict(with_length=False, sequence=None, offset=None)
        header = frames.l2tp_message(session.tunnel, session.index, b"", **options)
        inner = size - (14 + 20 + 8 + len(header) + 4 + frames.FCS_BYTES)
        ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, generator.inner(frames.PPP_IPV4, inner), True)
        message = frames.l2tp_message(session.tunnel, session.index, ppp, **options)
        # a datagram within the path MTU comes from a LAC with a smaller one
        first = PATH_MTU_PAYLOAD if 8 + len(message) > PATH_MTU_PAYLOAD else (8 + len(message)) // 16 * 8
        pieces = [frames.append_fcs(piece) for piece in frames.l2tp_fragments(
            session.server, session.client, session.lac, session.lns, message, [first],
            source_port=session.source_port, identification=rng.randrange(65536))]
        addresses = session.lac + session.lns + bytes([frames.IP_UDP])
        ports = [lag_port(addresses + session.source_port.to_bytes(2, "big") + frames.L2TP_PORT.to_bytes(2, "big")),
                 lag_port(addresses)]
        # the LAC sends both fragments back to back; the datagrams come at the offered share of four links
        sent = offered
        starts = []
        for piece, port in zip(pieces, ports):
            start = max(int(sent), free[port])
            starts.append(start)
            free[port] = start + card.PREAMBLE_BYTES + len(piece) + INTERFRAME_GAP
            sent += card.PREAMBLE_BYTES + len(piece) + INTERFRAME_GAP
        ends = [start + card.PREAMBLE_BYTES + len(piece) for start, piece in zip(starts, pieces)]
        if ports[0] != ports[1] and abs(ends[0] - ends[1]) < LAG_CLEAR:
            later = 0 if ends[0] > ends[1] else 1
            shift = LAG_CLEAR - abs(ends[0] - ends[1])
            starts[later] += shift
            free[ports[later]] += shift
        for piece, port, start in zip(pieces, ports, starts):
            placed[port].append((start, piece, f"lac {number % LAG_LACS}"))
        offered += sum(card.PREAMBLE_BYTES + len(piece) + INTERFRAME_GAP for piece in pieces) / (
            card.ACCESS_PORTS * LAG_LOAD)
    for port in range(card.ACCESS_PORTS):
        time = 0
        for start, wire, label in sorted(placed[port], key=lambda item: item[0]):
            generator.streams[port].append(Arrival(port, len(generator.streams[port]), wire, start - time,
                                                   label=label))
            time = start + card.PREAMBLE_BYTES + len(wire)
    return generator


def make_minimum_fragments(directory, seed):
    """Datagrams of two minimum-size outer fragments back to back on all four access ports at line rate, the
    first fragment 24 bytes of IP payload (UDP, L2TP and PPP header and 6 packet bytes) and the last 26, so that
    a fragment reaches the reassembly unit every 15 core cycles (review case X4). One datagram in four arrives
    last fragment first. Each access port has sessions of its own, spread over all four worker ports."""
    generator = LacGenerator(seed, [0] * card.ACCESS_PORTS, 0)
    rng = generator.rng
    port_sessions = []
    for port in range(card.ACCESS_PORTS):
        sessions = []
        for number in range(64):
            index = generator.own_index(port, number % card.WORKER_PORTS)
            session = generator.random_session(index, card.ENCAP_L2TPV2, port)
            generator.contexts.write(index, session.context())
            sessions.append(session)
        port_sessions.append(sessions)
    for port in range(card.ACCESS_PORTS):
        for number in range(MINIMUM_DATAGRAMS):
            session = port_sessions[port][number % 64]
            options = dict(with_length=False, sequence=None, offset=None)
            ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, rng.randbytes(6 + 26), True)
            message = frames.l2tp_message(session.tunnel, session.index, ppp, **options)
            pieces = [frames.append_fcs(piece) for piece in frames.l2tp_fragments(
                session.server, session.client, session.lac, session.lns, message, [MINIMUM_FIRST],
                identification=rng.randrange(65536))]
            if len(pieces[0]) != frames.MIN_FRAME or len(pieces[1]) != frames.MIN_FRAME:
                raise SystemExit("a fragment is not of minimum size")
            if number % 4 == 3:
                pieces.reverse()
            for piece in pieces:
                idle = generate.FIRST_IDLE + generate.PORT_STAGGER * port if not generator.streams[port] else \
                    INTERFRAME_GAP
                generator.streams[port].append(Arrival(port, len(generator.streams[port]), piece, idle,
                                                       label="datagram"))
    return generator


REASSEMBLY_CASES = {"reassembly_lag_hash": make_lag_hash, "reassembly_min_fragments": make_minimum_fragments}


def make_reassembly(name, directory, seed):
    generator = REASSEMBLY_CASES[name](directory, seed)
    generator.profile.description = " ".join(REASSEMBLY_CASES[name].__doc__.split())
    generator.initial_image = generator.contexts.image()
    model = card.Card(card.Registers(), card.ContextTable.from_image(generator.initial_image))
    model.scrub()
    model.run(generator.streams)
    generator.model = model
    generator.most_outstanding = 1
    generator.worker_backlog = [0] * card.WORKER_PORTS
    datagrams = sum(1 for outcome in model.outcomes if outcome.reassembly == "completed")
    fragments = sum(len(stream) for stream in generator.streams)
    dropped = [card.COUNTER_NAMES[number] for number in DROP_COUNTERS if model.counters[number]]
    if dropped or 2 * datagrams != fragments:
        raise SystemExit(f"{name}: {datagrams} datagrams of {fragments} fragments, drops in {dropped}")
    directed_guard(model)
    command = f"{COMMAND} --case {name} --out {directory} --seed {seed}"
    generate.write_case(generator, directory, command, name)
    streams = generator.streams
    end = max(stream[-1].start + card.PREAMBLE_BYTES + len(stream[-1].wire) for stream in streams)
    if end * card.BYTE_NS < SHORTEST_NS:
        raise SystemExit(f"{name}: {end * card.BYTE_NS} ns of traffic, shorter than {SHORTEST_NS}")
    busy = [sum(card.PREAMBLE_BYTES + len(arrival.wire) + INTERFRAME_GAP for arrival in stream) / end
            for stream in streams]
    crossed = 0
    ports = {}
    for job in model.reassembly.actions:
        ports.setdefault(job.key, set()).add(job.port)
    crossed = sum(1 for job in model.reassembly.completed if len(ports[job.key]) > 1)
    print(f"{name}: {fragments} fragments, {datagrams} datagrams reassembled, {crossed} of them across ports, "
          f"{end * card.BYTE_NS / 1e6:.3f} ms, links busy {', '.join(f'{share * 100:.1f} %' for share in busy)}")


def directed_guard(model):
    last = {}
    for outcome in sorted(model.tagged, key=lambda outcome: outcome.order):
        previous = last.get(outcome.queue)
        if previous is not None and previous.arrival.port != outcome.arrival.port and \
                outcome.arrival.tag_time - previous.arrival.tag_time < generate.GUARD:
            raise SystemExit(f"queue {outcome.queue}: tags across ports closer than {generate.GUARD} byte times")
        last[outcome.queue] = outcome


def make(name, directory, seed):
    if name in REASSEMBLY_CASES:
        make_reassembly(name, directory, seed)
        return
    if name in LAC_CASES:
        make_lacs(name, directory, seed)
        return
    if name in WINDOW_CASES:
        make_window(name, directory, seed)
        return
    profile, accept = CASES[name]()
    generator = LongGenerator(profile, seed, accept)
    generator.generate()
    command = f"{COMMAND} --case {name} --out {directory} --seed {seed}"
    generate.write_case(generator, directory, command, name)
    if name == "host_writes":
        write_host_contexts(generator, directory, command, seed)

    expected = generator.model.expected()
    end = max(stream[-1].start + card.PREAMBLE_BYTES + len(stream[-1].wire) for stream in generator.streams)
    traffic_ns = end * card.BYTE_NS
    queues = {queue for _, queue in expected}
    if traffic_ns < SHORTEST_NS:
        raise SystemExit(f"{name}: {traffic_ns} ns of traffic, shorter than {SHORTEST_NS}")
    if name in ALL_QUEUES and len(queues) != card.QUEUES:
        raise SystemExit(f"{name}: {len(queues)} queues in the output, not all {card.QUEUES}")
    hot = sum(len(outputs) for (_, queue), outputs in expected.items() if queue in HOT_QUEUES)
    total = sum(len(outputs) for outputs in expected.values())
    print(f"{name}: {sum(len(s) for s in generator.streams)} frames, {total} output frames, {len(queues)} queues, "
          f"{hot * 100 // max(total, 1)} % in the hot quarter, {traffic_ns / 1e6:.3f} ms, "
          f"most outstanding {generator.most_outstanding}, worker backlog {generator.worker_backlog} cells")


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the full-length cases")
    parser.add_argument("--case", required=True,
                        choices=sorted(CASES) + sorted(WINDOW_CASES) + sorted(LAC_CASES) + sorted(REASSEMBLY_CASES))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    make(args.case, args.out, args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
