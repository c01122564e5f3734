#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent
sys.path.insert(0, str(ROOT))

from model import card, frames, generate  # noqa: E402
from model.traffic import NEAR_GUARD, TrafficCard, WindowGenerator  # noqa: E402
from model.card import REGISTER_ADDRESSES  # noqa: E402

COMMAND = "python3 tests/cases/window/make_cases.py"

RUNT_BYTES = 40
RUNT_SPACING = card.PREAMBLE_BYTES + RUNT_BYTES + generate.INTERFRAME_GAP
MINIMUM_SPACING = card.PREAMBLE_BYTES + frames.MIN_FRAME + generate.INTERFRAME_GAP
# byte times from the end of the long frame until its window has drained, with room to spare
DRAIN_ALLOWANCE = 600


def runt(generator, session):
    """A PPPoE frame of 40 bytes whose header is complete, so it is tagged and its end report is bad."""
    payload = frames.lcp_echo_request(1, generator.rng.getrandbits(32), generator.rng.randbytes(6))
    wire = frames.pppoe_session_frame(session.server, session.client, session.index, frames.PPP_LCP, payload,
                                      padded=False)
    return frames.append_fcs(wire)


def refusal_case(directory):
    """A queue with 64 entries outstanding refuses the next three frames. Access port 0 sends a 1,600-byte frame
    of the queue, and ports 1 to 3 send 63 runts of the queue while it is on the wire, each tagged with a bad end
    report, so 64 entries wait behind the long frame. A minimum-size frame of the queue follows on each of ports
    1 to 3 and is refused. Once the window has drained, every port sends three minimum-size frames of the queue,
    which take the sequence numbers from 64 on."""
    generator = WindowGenerator(21, 0)
    queue = generator.burst_queues[1][5]
    sessions = [generator.session_of(queue, port) for port in range(card.ACCESS_PORTS)]

    start = 200
    generator.add(0, start, generator.pppoe(sessions[0], frames.MAX_FRAME, protocol=frames.PPP_IPV4, vlans=[]),
                  "head")
    head_end = generator.ends[0]
    stagger = RUNT_SPACING // 3
    runts_per_port = 21
    for position in range(runts_per_port + 1):
        for port in (1, 2, 3):
            at = start + stagger * port + RUNT_SPACING * position
            if position < runts_per_port:
                generator.add(port, at, runt(generator, sessions[port]), "runt")
            else:
                wire = generator.pppoe(sessions[port], frames.MIN_FRAME, protocol=frames.PPP_IPV4, vlans=[])
                generator.add(port, at, wire, "refused")
    refused = {(port, len(generator.streams[port]) - 1) for port in (1, 2, 3)}

    again = head_end + DRAIN_ALLOWANCE
    for position in range(3):
        for port in range(card.ACCESS_PORTS):
            wire = generator.pppoe(sessions[port], frames.MIN_FRAME, protocol=frames.PPP_IPV4, vlans=[])
            generator.add(port, again + 21 * port + MINIMUM_SPACING * position, wire, "after")

    image = generator.contexts.image()
    model = TrafficCard(card.Registers(), card.ContextTable.from_image(image), refused=refused)
    model.scrub()
    model.run(generator.streams)

    # the refused frames meet exactly 64 entries, well before the long frame ends
    tags = sorted((outcome.arrival.tag_time, outcome.arrival.port) for outcome in model.tagged)
    for (first, first_port), (second, second_port) in zip(tags, tags[1:]):
        if first_port != second_port and second - first < NEAR_GUARD:
            raise RuntimeError(f"tags {second - first} byte times apart across ports at {first} and {second}")
    for outcome in model.outcomes:
        if outcome.parse.outcome != "refused":
            continue
        tag_time = outcome.arrival.start + card.PREAMBLE_BYTES + 22
        waiting = sum(1 for time, _ in tags if time < tag_time)
        if waiting != card.WINDOW:
            raise RuntimeError(f"a refused frame meets {waiting} entries, not {card.WINDOW}")
        if head_end - tag_time < 200:
            raise RuntimeError("a refused frame comes too close to the end of the long frame")
    after = [outcome.seq for outcome in model.tagged if outcome.arrival.label == "after"]
    if after[0] != card.WINDOW:
        raise RuntimeError(f"the first frame after the drain takes sequence {after[0]}")

    os.makedirs(directory, exist_ok=True)
    description = " ".join(refusal_case.__doc__.split())
    generator.model = model
    generator.initial_image = image
    generator.profile.description = description
    generator.most_outstanding = card.WINDOW
    generator.worker_backlog = [0] * card.WORKER_PORTS
    generate.write_case(generator, directory, f"{COMMAND} refusal", "refusal")
    with open(os.path.join(directory, "case.txt"), "a") as handle:
        handle.write(f"window_occupancy {card.WINDOW}\n")
        handle.write("window_fills 1\n")


def refusal_datagram_case(directory):
    """As refusal, with a reassembled datagram as the frame that port 1 offers to the full window. Its first
    fragment arrives on port 2 before the runts, and its last fragment on port 1 completes it while 64 entries
    wait, so the tag request of the datagram is refused. The datagram counts in REASSEMBLY_DROPS of port 1, not
    in REFUSED, and its cells are freed. Ports 2 and 3 offer minimum-size frames, which are refused as before."""
    generator = WindowGenerator(22, 0)
    queue = generator.burst_queues[2][3]
    sessions = [generator.session_of(queue, port) for port in range(card.ACCESS_PORTS)]
    datagram_session = generator.session_of(queue, 1, card.ENCAP_L2TPV2)
    ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, generator.inner(frames.PPP_IPV4, 150))
    message = frames.l2tp_message(datagram_session.tunnel, datagram_session.index, ppp)
    pieces = [frames.append_fcs(piece) for piece in frames.l2tp_fragments(
        datagram_session.server, datagram_session.client, datagram_session.lac, datagram_session.lns, message, [144],
        identification=0x5151)]

    start = 200
    generator.add(2, 12, pieces[0], "datagram first")
    generator.add(0, start, generator.pppoe(sessions[0], frames.MAX_FRAME, protocol=frames.PPP_IPV4, vlans=[]),
                  "head")
    head_end = generator.ends[0]
    stagger = RUNT_SPACING // 3
    runts_per_port = 21
    # the datagram completes at the end of its last fragment, so it and port 3 leave the grid of the runts' tags
    shifts = {1: 10, 2: 0, 3: 40}
    for position in range(runts_per_port + 1):
        for port in (1, 2, 3):
            at = start + stagger * port + RUNT_SPACING * position
            if position < runts_per_port:
                generator.add(port, at, runt(generator, sessions[port]), "runt")
            elif port == 1:
                generator.add(port, at + shifts[port], pieces[1], "datagram last")
            else:
                wire = generator.pppoe(sessions[port], frames.MIN_FRAME, protocol=frames.PPP_IPV4, vlans=[])
                generator.add(port, at + shifts[port], wire, "refused")
    refused = {(port, len(generator.streams[port]) - 1) for port in (2, 3)}
    refused_datagrams = {(1, len(generator.streams[1]) - 1)}

    again = head_end + DRAIN_ALLOWANCE
    for position in range(3):
        for port in range(card.ACCESS_PORTS):
            wire = generator.pppoe(sessions[port], frames.MIN_FRAME, protocol=frames.PPP_IPV4, vlans=[])
            generator.add(port, again + 21 * port + MINIMUM_SPACING * position, wire, "after")

    image = generator.contexts.image()
    model = TrafficCard(card.Registers(), card.ContextTable.from_image(image), refused=refused,
                        refused_datagrams=refused_datagrams)
    model.scrub()
    model.run(generator.streams)
    tags = sorted((outcome.arrival.tag_time, outcome.arrival.port) for outcome in model.tagged)
    offers = [(outcome.arrival.start + card.PREAMBLE_BYTES + 22, outcome.arrival.port) for outcome in model.outcomes
              if outcome.parse.outcome == "refused"]
    offers += [(outcome.arrival.start + card.PREAMBLE_BYTES + len(outcome.arrival.wire), outcome.arrival.port)
               for outcome in model.outcomes if outcome.reassembly == "refused"]
    times = sorted(tags + offers)
    for (first, first_port), (second, second_port) in zip(times, times[1:]):
        if first_port != second_port and second - first < NEAR_GUARD:
            raise RuntimeError(f"tags {second - first} byte times apart across ports at {first} and {second}")
    for time, _ in offers:
        waiting = sum(1 for tag_time, _ in tags if tag_time < time)
        if waiting != card.WINDOW or head_end - time < 200:
            raise RuntimeError(f"an offer meets {waiting} entries, {head_end - time} byte times before the head ends")
    if model.counters[card.CNT_REASSEMBLY_DROPS + 1] != 1 or model.counters[card.access_counter(1, card.CNT_REFUSED)]:
        raise RuntimeError("the refused datagram is not a reassembly drop of port 1")
    after = [outcome.seq for outcome in model.tagged if outcome.arrival.label == "after"]
    if after[0] != card.WINDOW:
        raise RuntimeError(f"the first frame after the drain takes sequence {after[0]}")

    os.makedirs(directory, exist_ok=True)
    generator.model = model
    generator.initial_image = image
    generator.profile.description = " ".join(refusal_datagram_case.__doc__.split())
    generator.most_outstanding = card.WINDOW
    generator.worker_backlog = [0] * card.WORKER_PORTS
    generate.write_case(generator, directory, f"{COMMAND} refusal_datagram", "refusal_datagram")
    with open(os.path.join(directory, "case.txt"), "a") as handle:
        handle.write(f"window_occupancy {card.WINDOW}\n")
        handle.write("window_fills 1\n")


HOLE_TIMEOUT_LARGEST = 126
# byte times from the first frame after which verdicts are removed, and the span of the burst
BURST_AT = 12000
BURST_SPAN = 2500
BURST_QUEUES = 24
# the isolated removals, one every 5,000 byte times after the burst
SINGLE_LOSSES = 6
# map writes of one entry at the host rule's 10 us, of as many entries as the bus carries in that time
MAP_QUEUES = 27


def map_hold_case(directory):
    """PPPoE and L2TPv2 frames of 256 sessions over every queue on all four access ports. The testbench removes
    the verdicts of chosen frames, 24 within 20 us on as many queues and six more alone, so those entries
    wait as holes until the hole timer releases them at the largest timeout of 126 ticks. Meanwhile the host
    writes QUEUE_MAP of 27 of the queues with holes, each with its own value every 10 us, as fast as the register
    bus allows. Every other frame must come out exactly, and no frame may wait over 30 us."""
    profile = generate.Profile(" ".join(map_hold_case.__doc__.split()), dict(pppoe=60, l2tp=40), sizes="small",
                               idle=(generate.INTERFRAME_GAP, 80), sessions=256, any_port_share=0.0,
                               writes=[(REGISTER_ADDRESSES["HOLE_TIMEOUT"], HOLE_TIMEOUT_LARGEST)])
    generator = generate.Generator(profile.scaled(300), 52)
    first = generator.generate()

    # the burst takes the first frame of each of 24 queues after BURST_AT, the singles one frame each later
    lost = []
    queues = set()
    for outcome in first.tagged:
        if outcome.output is None or outcome.queue in queues:
            continue
        time = outcome.arrival.tag_time
        if BURST_AT <= time < BURST_AT + BURST_SPAN and len(lost) < BURST_QUEUES:
            lost.append(outcome)
            queues.add(outcome.queue)
        elif len(lost) >= BURST_QUEUES and len(lost) < BURST_QUEUES + SINGLE_LOSSES and \
                time >= BURST_AT + 5000 * (len(lost) - BURST_QUEUES + 1):
            lost.append(outcome)
            queues.add(outcome.queue)
    if len(lost) != BURST_QUEUES + SINGLE_LOSSES:
        raise RuntimeError(f"{len(lost)} frames chosen for removed verdicts")
    busy = sorted(range(card.QUEUES), key=lambda queue: -sum(1 for outcome in first.tagged if outcome.queue == queue))
    mapped = sorted(queues)[:MAP_QUEUES]
    mapped += [queue for queue in busy if queue not in mapped][:MAP_QUEUES - len(mapped)]

    image = generator.initial_image
    model = TrafficCard(card.Registers(), card.ContextTable.from_image(image),
                        lost={(outcome.arrival.port, outcome.arrival.number) for outcome in lost})
    model.scrub()
    model.write_registers(profile.writes)
    model.run(generator.streams)
    if model.counters[card.CNT_WINDOW_BASE + card.CNT_HOLE_TIMEOUTS] != len(lost):
        raise RuntimeError("every removed verdict must end in a hole timeout")
    lines = [f"lose {outcome.queue} {outcome.seq}" for outcome in lost]
    lines += [f"map {queue} {model.registers.queue_map[queue]}" for queue in mapped]
    generator.model = model
    generator.profile = profile
    generate.write_case(generator, directory, f"{COMMAND} map_hold", "map_hold")
    with open(os.path.join(directory, "host.txt"), "w") as handle:
        handle.write(f"# generated by {COMMAND} map_hold\n")
        handle.writelines(line + "\n" for line in lines)


CASES = {
    "refusal": refusal_case,
    "refusal_datagram": refusal_datagram_case,
    "map_hold": map_hold_case,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the window cases of the top-level testbench")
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
