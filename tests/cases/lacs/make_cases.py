#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent
sys.path.insert(0, str(ROOT))

from model import card, frames, generate  # noqa: E402
from model.card import Arrival  # noqa: E402
from model.traffic import LacGenerator, SizedLacGenerator  # noqa: E402

COMMAND = "python3 tests/cases/lacs/make_cases.py"

# four datagrams of 26 cells, the reset value of REASSEMBLY_CELL_LIMIT before it was 128
CELL_LIMIT = 100


def interleaved_case(directory):
    """Every access port carries two-fragment datagrams of 1,600 bytes unfragmented from three or four LACs, each
    with an outer source address of its own. In each of three rounds a port sends every LAC's first fragment and
    then the last fragments, so three or four reassemblies of 26 cells are open at once. The host writes
    REASSEMBLY_CELL_LIMIT with 100, and every datagram is reassembled."""
    generator = LacGenerator(31, [3, 4, 3, 4], 3)
    generator.profile.writes = [(card.REGISTER_ADDRESSES["REASSEMBLY_CELL_LIMIT"], CELL_LIMIT)]
    generator.profile.description = " ".join(interleaved_case.__doc__.split())
    generator.generate()
    generate.write_case(generator, directory, f"{COMMAND} interleaved", "interleaved")


# path MTU and the unfragmented sizes in turn of each LAC of a port
PATHS = [[(576, [1600, 1100, 700]), (1006, [1600, 1300]), (400, [1600, 900, 500])],
         [(1500, [1600, 1560]), (400, [900, 1600, 500]), (576, [700, 1600]), (1006, [1300, 1100])],
         [(400, [500, 1600, 900]), (1500, [1560, 1600]), (576, [1100, 700, 1600])],
         [(1006, [1600, 1300]), (576, [1600, 700]), (400, [1600, 900]), (1500, [1600, 1560])]]
SIZES_ENCAPS = [card.ENCAP_L2TPV2, card.ENCAP_L2TPV2, card.ENCAP_L2TPV2, card.ENCAP_L2TPV3]
SIZES_PREFIX = 0x0B5E


def sizes_case(directory):
    """Datagrams of 500 to 1,600 bytes unfragmented from three or four LACs on every access port, each LAC behind
    a path MTU of its own (400, 576, 1,006 or 1,500 bytes), so that a datagram arrives in two to five fragments.
    In each of three rounds a port sends the first fragment of every LAC's datagram, then the second fragments,
    and so on. Ports 0 to 2 carry L2TPv2 and port 3 L2TPv3 with a 4-byte cookie and the sublayer. One datagram of
    port 0 is sent without its second fragment, so its reassembly waits for it until its timer ends, and every
    other datagram is reassembled."""
    writes = [(card.REGISTER_ADDRESSES["REASSEMBLY_CELL_LIMIT"], CELL_LIMIT)] + \
        card.l2tpv3_writes(SIZES_PREFIX, {3: (4, True)})
    generator = SizedLacGenerator(33, PATHS, 3, SIZES_ENCAPS, writes, broken={(0, 0, 0)})
    generator.profile.description = " ".join(sizes_case.__doc__.split())
    generator.generate()
    generate.write_case(generator, directory, f"{COMMAND} sizes", "sizes")


EXHAUST_ROUNDS = 6
EXHAUST_LACS = 3
# byte times from the end of the first phase to the enable of the worker ports, and on to the second phase
ENABLE_AFTER = 1250
SECOND_AFTER = 25000


class ExhaustGenerator(LacGenerator):
    """Rounds of full-size L2TPv2 datagrams from three LACs with a 1,600-byte PPPoE frame after the first and
    after the last fragments, on every access port. Every datagram has a session and a queue of its own, so a
    datagram that the card drops shifts no sequence number of another."""

    def __init__(self, seed):
        super().__init__(seed, [EXHAUST_LACS] * card.ACCESS_PORTS, EXHAUST_ROUNDS)
        self.queues_taken = set()
        self.pppoe_sessions = [self.fresh(port, card.ENCAP_PPPOE) for port in range(card.ACCESS_PORTS)]

    def fresh(self, port, encap, lac=None):
        while True:
            index = self.own_index(port, self.rng.randrange(card.WORKER_PORTS))
            queue = card.queue_hash(index, 0)
            if queue not in self.queues_taken:
                self.queues_taken.add(queue)
                break
        session = self.random_session(index, encap, port)
        if lac is not None:
            session.lac = lac.lac
        self.contexts.write(index, session.context())
        return session

    def round(self, port, label):
        datagrams = [self.datagram(self.fresh(port, card.ENCAP_L2TPV2, lac)) for lac in self.port_sessions[port]]
        long_frame = self.pppoe(self.pppoe_sessions[port], frames.MAX_FRAME, protocol=frames.PPP_IPV4, vlans=[])
        for pieces in datagrams:
            self.send(port, pieces[0], label)
        self.send(port, long_frame, label)
        for pieces in reversed(datagrams):
            self.send(port, pieces[1], label)
        self.send(port, long_frame, label)


def exhaust_case(directory):
    """Every worker port disabled and PORT_SHARE at 2,047 cells with REASSEMBLY_CELL_LIMIT at 100, far beyond
    PORT_SHARE + REASSEMBLY_CELL_LIMIT <= 427, while every access port sends six rounds of three interleaved
    full-size L2TPv2 datagrams and two 1,600-byte PPPoE frames. The packet buffer runs out with reassemblies open
    on every port, so later frames are cut and later datagrams dropped, each counted as a no-cell drop of its
    port. The worker ports are enabled after the first phase, and 200 us later a second phase of one round on
    every port, on queues of its own, must come out exactly."""
    generator = ExhaustGenerator(34)
    for port in range(card.ACCESS_PORTS):
        for number in range(EXHAUST_ROUNDS):
            generator.round(port, "first")
    phase_start = [len(stream) for stream in generator.streams]
    card.schedule(generator.streams)
    first_end = max(stream[-1].start + card.PREAMBLE_BYTES + len(stream[-1].wire) for stream in generator.streams)
    enable = first_end + ENABLE_AFTER
    for port in range(card.ACCESS_PORTS):
        generator.pppoe_sessions[port] = generator.fresh(port, card.ENCAP_PPPOE)
        generator.round(port, "second")
        stream = generator.streams[port]
        stream[phase_start[port]].idle = enable + SECOND_AFTER + port * generate.PORT_STAGGER - \
            (stream[phase_start[port] - 1].start + card.PREAMBLE_BYTES + len(stream[phase_start[port] - 1].wire))

    writes = [(card.REGISTER_ADDRESSES["PORT_SHARE"], 0x7FF),
              (card.REGISTER_ADDRESSES["REASSEMBLY_CELL_LIMIT"], CELL_LIMIT),
              (card.REGISTER_ADDRESSES["CONTROL"], card.CONTROL_RESET & ~0xF00)]
    image = generator.contexts.image()
    model = card.Card(card.Registers(), card.ContextTable.from_image(image))
    model.scrub()
    model.write_registers(writes)
    model.run(generator.streams)
    completed = sum(1 for outcome in model.outcomes if outcome.reassembly == "completed")
    if completed != card.ACCESS_PORTS * EXHAUST_LACS * (EXHAUST_ROUNDS + 1):
        raise RuntimeError(f"{completed} datagrams reassembled")
    cells = sum(card.cell_count(len(outcome.parse.packet) + card.TAG_BYTES) for outcome in model.tagged
                if outcome.arrival.number < phase_start[outcome.arrival.port])
    if cells < 2048 + 200:
        raise RuntimeError(f"{cells} cells of the first phase do not exhaust the packet buffer")
    boundaries = {}
    for outcome in model.tagged:
        if outcome.output is not None and outcome.arrival.number < phase_start[outcome.arrival.port]:
            key = (outcome.worker_port, outcome.queue)
            boundaries[key] = boundaries.get(key, 0) + 1

    generator.model = model
    generator.initial_image = image
    generator.profile.writes = writes
    generator.profile.description = " ".join(exhaust_case.__doc__.split())
    generator.most_outstanding = 2
    generator.worker_backlog = [0] * card.WORKER_PORTS
    generate.write_case(generator, directory, f"{COMMAND} exhaust", "exhaust")
    banner = f"# generated by {COMMAND} exhaust\n"
    with open(os.path.join(directory, "phases.txt"), "w") as handle:
        handle.write(banner)
        handle.writelines(f"{line}\n" for line in ["restart 0"] +
                          [f"access {port} {start}" for port, start in enumerate(phase_start)] +
                          [f"list {port} {queue} {count}" for (port, queue), count in sorted(boundaries.items())])
    with open(os.path.join(directory, "traffic.txt"), "w") as handle:
        handle.write(banner)
        handle.write(f"enable_ns {enable * card.BYTE_NS}\ncells {cells}\n")


CASES = {
    "interleaved": interleaved_case,
    "sizes": sizes_case,
    "exhaust": exhaust_case,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the cases of fragmented traffic from several LACs")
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
