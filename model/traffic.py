from dataclasses import dataclass

from model import card, frames, generate
from model.card import PREAMBLE_BYTES, Arrival, receive


@dataclass
class CutStatus(card.RxStatus):
    """Status of a frame that the card loses after the MAC has judged it."""
    overflow: bool = False
    expired: bool = False

    @property
    def bad(self):
        return super().bad or self.overflow or self.expired


class TrafficCard(card.Card):
    """The card with two timing outcomes that a scenario fixes for chosen frames.

    overflow: (port, number) of frames cut by a full receive FIFO. The MAC ends
    them with the overflow flag, so they are tagged with a bad end report.
    expired: (port, number) of tagged frames whose window entry the hole timer
    releases while the parser still writes them. The entry is released as
    dropped and the end report that follows is answered stale.
    discarded: (port, number) of frames that find the receive FIFO full at
    their start, so nothing of them is stored. They are receive discards and
    are never parsed.
    refused: (port, number) of frames whose tag request finds 64 entries of
    their queue outstanding. They are counted as refused, take no sequence
    number and are not looked up.
    late: (port, number) of tagged frames with a bad end report whose entry is
    released as dropped before their verdict arrives, so the verdict is late.
    No other frame of such a case may have a bad end report.
    lost: (port, number) of good frames whose verdict the testbench removes
    before it reaches the windows. The hole timer releases the entry, which
    counts in HOLE_TIMEOUTS alone, and the frame leaves no output.
    """

    def __init__(self, registers=None, contexts=None, overflow=(), expired=(), discarded=(), refused=(), late=(),
                 lost=(), no_cell=(), refused_datagrams=()):
        super().__init__(registers, contexts)
        self.lost = set(lost)
        self.overflow = set(overflow)
        self.expired = set(expired)
        self.discarded_frames = set(discarded)
        self.refused = set(refused)
        self.late = set(late)
        self.no_cell = set(no_cell)
        self.refused_datagrams = set(refused_datagrams)

    def discarded(self, arrival):
        return (arrival.port, arrival.number) in self.discarded_frames

    def arrival_status(self, arrival, status):
        key = (arrival.port, arrival.number)
        if key not in self.overflow and key not in self.expired:
            return status
        fields = dict(vars(status))
        return CutStatus(**fields, overflow=key in self.overflow, expired=key in self.expired)

    def arrival_parse(self, arrival, result, status):
        key = (arrival.port, arrival.number)
        if key in self.expired and (result.outcome != "tagged" or result.fragment is not None):
            raise ValueError(f"port {arrival.port} frame {arrival.number} is not tagged, so it cannot expire")
        if key in self.refused:
            if result.outcome != "tagged" or result.fragment is not None or status.bad:
                raise ValueError(f"port {arrival.port} frame {arrival.number} asks for no tag, so it cannot be refused")
            return card.Parse("refused")
        return result

    def count_receive(self, port, status, outcome):
        if outcome.parse.outcome == "refused":
            self.count(card.access_counter(port, card.CNT_RX_FRAMES))
            self.count(card.access_counter(port, card.CNT_REFUSED))
            return
        super().count_receive(port, status, outcome)
        if getattr(status, "overflow", False):
            self.count(card.access_counter(port, card.CNT_RX_OVERFLOWS))

    def tag(self, outcome):
        late_open = card.CNT_WINDOW_BASE + card.CNT_LATE_VERDICTS in self.uncertain
        super().tag(outcome)
        if (outcome.arrival.port, outcome.arrival.number) in self.lost:
            if outcome.output is None:
                raise ValueError("a lost verdict needs a good frame with a good lookup")
            self.count(card.CNT_WINDOW_BASE + card.CNT_RELEASED, -1)
            self.count(card.worker_counter(outcome.worker_port, card.CNT_TX_FRAMES), -1)
            self.count(card.CNT_WINDOW_BASE + card.CNT_HOLE_TIMEOUTS)
            outcome.output = None
            outcome.lost = True
        if getattr(outcome.status, "expired", False):
            if outcome.verdict != "pass":
                raise ValueError("an expired frame must have a good verdict, or its drop is not the timer's")
            # a hole release is not a dropped release, the interface counts it in 114 alone
            self.count(card.CNT_WINDOW_BASE + card.CNT_DROPPED_RELEASES, -1)
            self.count(card.CNT_WINDOW_BASE + card.CNT_HOLE_TIMEOUTS)
            self.count(card.access_counter(outcome.arrival.port, card.CNT_STALE_END_REPORTS))
            # the verdict arrives long before the timer, so it is never late
            if not late_open:
                self.uncertain.discard(card.CNT_WINDOW_BASE + card.CNT_LATE_VERDICTS)
        if self.late:
            if (outcome.arrival.port, outcome.arrival.number) in self.late:
                if not outcome.bad_end or outcome.verdict != "pass":
                    raise ValueError("a late verdict needs a good lookup of a frame with a bad end report")
                self.count(card.CNT_WINDOW_BASE + card.CNT_LATE_VERDICTS)
            elif outcome.bad_end:
                raise ValueError("a case with late verdicts has no other bad end report")
            self.uncertain.discard(card.CNT_WINDOW_BASE + card.CNT_LATE_VERDICTS)


# full windows

# Tags of one queue from different ports may come this close, in byte times, only
# with the receive clocks at their nominal frequency. Otherwise generate.GUARD applies.
NEAR_GUARD = 20
# byte times from the last byte of a head frame to its release, for the estimates
RELEASE_ESTIMATE = 60
FULL_ENTRIES = 48
# a burst may fill a window this far, which leaves room below the 64 entries of a refusal
BURST_ENTRIES_LIMIT = 58
MINIMUM_SPACING = card.PREAMBLE_BYTES + frames.MIN_FRAME + generate.INTERFRAME_GAP


class WindowGenerator(generate.Generator):
    """Bursts that fill a reorder window, between stretches of minimum-size filler.

    In a burst one access port sends a 1,600-byte frame of the burst queue, and
    the three other ports send minimum-size frames of the same queue back to back,
    their tags STAGGER byte times apart, until shortly before the long frame ends.
    Bursts rotate over the access ports, the worker ports and 64 queues. Filler
    queues belong to one access port each, so their order is certain, and each
    filler frame goes to the worker port whose link the estimate shows free first.

    drops: bursts in turn keep every frame good, carry uncorrectable contexts and
    bad FCS among the minimum-size frames, end the long frame with a bad FCS as
    well, or give the long frame an uncorrectable context.
    """

    STAGGER = 28
    KINDS = ("good", "inside", "bad_head", "dropped_head")

    def __init__(self, seed, bursts, burst_frames=18, spacing=2620, drops=False, l2tp_share=0.3):
        profile = generate.Profile("window bursts", {}, sizes="minimum", sessions=0, any_port_share=0.0)
        super().__init__(profile, seed)
        self.bursts = bursts
        self.burst_frames = burst_frames
        self.spacing = spacing
        self.drops = drops
        self.l2tp_share = l2tp_share
        self.burst_queues = [[queue for queue in range(card.QUEUES) if queue % 16 < 4 and
                              self.registers.queue_map[queue] == worker] for worker in range(card.WORKER_PORTS)]
        self.filler_queues = [[[queue for queue in range(card.QUEUES) if queue % 16 >= 4 and
                                (queue // 16) % card.ACCESS_PORTS == port and self.registers.queue_map[queue] == worker]
                               for worker in range(card.WORKER_PORTS)] for port in range(card.ACCESS_PORTS)]
        self.queue_sessions = {}
        self.free = [generate.FIRST_IDLE] * card.ACCESS_PORTS
        self.ends = [0] * card.ACCESS_PORTS
        self.link_free = [0] * card.WORKER_PORTS
        self.plans = []

    def session_of(self, queue, port, encap=card.ENCAP_PPPOE, uncorrectable=False):
        key = (queue, port, encap, uncorrectable)
        if key not in self.queue_sessions:
            while True:
                high = self.rng.randrange(256)
                index = high << 8 | (queue ^ high)
                if index and index not in self.used:
                    break
            self.used.add(index)
            session = self.random_session(index, encap, port)
            flips = self.rng.sample(range(card.CODE_BITS), 2) if uncorrectable else ()
            self.contexts.write(index, session.context(), flip_bits=flips)
            self.queue_sessions[key] = session
        return self.queue_sessions[key]

    def add(self, port, start, wire, label):
        if start < self.free[port]:
            raise RuntimeError(f"port {port}: frame at {start} before the port is free at {self.free[port]}")
        stream = self.streams[port]
        stream.append(Arrival(port, len(stream), wire, start - self.ends[port], label=label))
        self.ends[port] = start + card.PREAMBLE_BYTES + len(wire)
        self.free[port] = self.ends[port] + generate.INTERFRAME_GAP

    def occupy(self, worker, release, output_bytes):
        self.link_free[worker] = max(self.link_free[worker], release) + card.PREAMBLE_BYTES + output_bytes + \
            generate.INTERFRAME_GAP

    def filler(self, port):
        start = self.free[port]
        worker = min(range(card.WORKER_PORTS), key=lambda worker: (self.link_free[worker], worker))
        queue = self.rng.choice(self.filler_queues[port][worker])
        if self.rng.random() < self.l2tp_share:
            wire = self.minimum_frame("l2tp_min", self.session_of(queue, port, card.ENCAP_L2TPV2))
        else:
            wire = self.minimum_frame("pppoe_min", self.session_of(queue, port))
        self.add(port, start, wire, "filler")
        self.occupy(worker, self.ends[port] + RELEASE_ESTIMATE, frames.MIN_FRAME)

    def fill(self, deadlines):
        """Filler back to back on each port, in time order, until the next frame would pass its deadline."""
        while True:
            ports = [port for port in range(card.ACCESS_PORTS) if self.free[port] + MINIMUM_SPACING <= deadlines[port]]
            if not ports:
                return
            self.filler(min(ports, key=lambda port: (self.free[port], port)))

    def burst(self, number, target):
        long_port = number % card.ACCESS_PORTS
        worker = (number + number // card.ACCESS_PORTS) % card.WORKER_PORTS
        queues = self.burst_queues[worker]
        queue = queues[(number // card.WORKER_PORTS) % len(queues)]
        kind = self.KINDS[(number // card.ACCESS_PORTS) % len(self.KINDS)] if self.drops else "good"
        others = [(long_port + step) % card.ACCESS_PORTS for step in (1, 2, 3)]
        start = max([target, self.free[long_port]] +
                    [self.free[port] - self.STAGGER * step for step, port in enumerate(others, 1)])
        deadlines = {long_port: start}
        deadlines.update({port: start + self.STAGGER * step for step, port in enumerate(others, 1)})
        self.fill(deadlines)

        head = self.session_of(queue, long_port, uncorrectable=kind == "dropped_head")
        wire = self.pppoe(head, frames.MAX_FRAME, protocol=frames.PPP_IPV4, vlans=[])
        if kind == "bad_head":
            wire = frames.corrupt_fcs(wire)
        self.add(long_port, start, wire, f"head {kind}")
        head_end = self.ends[long_port]
        outputs = 0 if kind in ("bad_head", "dropped_head") else 1
        output_bytes = len(wire) if outputs else 0

        for position in range(self.burst_frames):
            for step, port in enumerate(others, 1):
                slot = position * 3 + step
                uncorrectable = kind in ("inside", "bad_head") and slot % 7 == 3
                bad_fcs = kind in ("inside", "bad_head") and slot % 11 == 5
                session = self.session_of(queue, port, uncorrectable=uncorrectable)
                wire = self.pppoe(session, frames.MIN_FRAME, protocol=frames.PPP_IPV4, vlans=[])
                label = "burst"
                if bad_fcs:
                    wire, label = frames.corrupt_fcs(wire), "burst bad_fcs"
                elif uncorrectable:
                    label = "burst uncorrectable"
                else:
                    outputs += 1
                    output_bytes += len(wire)
                self.add(port, start + self.STAGGER * step + MINIMUM_SPACING * position, wire, label)
        release = head_end + RELEASE_ESTIMATE
        self.link_free[worker] = max(self.link_free[worker], release) + output_bytes + \
            outputs * (card.PREAMBLE_BYTES + generate.INTERFRAME_GAP)
        self.plans.append(dict(number=number, queue=queue, long_port=long_port, worker=worker, kind=kind,
                               start=start, head_end=head_end))

    def generate(self, end=None):
        self.initial_image = None
        target = 200
        for number in range(self.bursts):
            self.burst(number, target)
            target = self.plans[-1]["start"] + self.spacing
        finish = max(self.free) + 2 * self.spacing if end is None else end
        self.fill([finish] * card.ACCESS_PORTS)

        self.initial_image = self.contexts.image()
        self.model = card.Card(card.Registers(), card.ContextTable.from_image(self.initial_image))
        self.model.scrub()
        self.model.run(self.streams)
        self.audit()
        return self.model

    def audit(self):
        """Check the spacing of tags and the window and link estimates, and fail rather than write a doubtful case."""
        last = {}
        for outcome in self.model.tagged:
            previous = last.get(outcome.queue)
            if previous is not None and previous.arrival.port != outcome.arrival.port:
                gap = outcome.arrival.tag_time - previous.arrival.tag_time
                if gap < NEAR_GUARD:
                    raise RuntimeError(f"queue {outcome.queue}: tags {gap} byte times apart across ports")
            last[outcome.queue] = outcome

        by_queue = {}
        for outcome in self.model.tagged:
            by_queue.setdefault(outcome.queue, []).append(outcome)
        self.fills = 0
        self.most_outstanding = 0
        for plan in self.plans:
            outcomes = [outcome for outcome in by_queue[plan["queue"]]
                        if plan["start"] <= outcome.arrival.start < plan["head_end"]]
            head = outcomes[0]
            if head.arrival.label != f"head {plan['kind']}":
                raise RuntimeError(f"burst {plan['number']}: the long frame is not the first tag of queue {plan['queue']}")
            if plan["kind"] == "dropped_head":
                continue
            release = plan["head_end"] + RELEASE_ESTIMATE
            entries = sum(1 for outcome in outcomes if outcome.arrival.tag_time < release)
            if any(outcome.arrival.tag_time >= plan["head_end"] for outcome in outcomes):
                raise RuntimeError(f"burst {plan['number']}: a tag after the long frame has ended")
            if entries > BURST_ENTRIES_LIMIT:
                raise RuntimeError(f"burst {plan['number']}: {entries} entries outstanding in queue {plan['queue']}")
            self.most_outstanding = max(self.most_outstanding, entries)
            if entries >= FULL_ENTRIES:
                self.fills += 1

        # descriptor backlog of each worker port, released at the estimates
        releases = {}
        for plan in self.plans:
            for outcome in by_queue[plan["queue"]]:
                if plan["start"] <= outcome.arrival.start < plan["head_end"] and outcome.output is not None:
                    releases.setdefault(outcome.worker_port, []).append((plan["head_end"] + RELEASE_ESTIMATE, outcome))
        for outcome in self.model.tagged:
            if outcome.output is not None and outcome.arrival.label == "filler":
                end = outcome.arrival.start + card.PREAMBLE_BYTES + len(outcome.arrival.wire)
                releases.setdefault(outcome.worker_port, []).append((end + RELEASE_ESTIMATE, outcome))
        self.worker_backlog = [0] * card.WORKER_PORTS
        self.worker_load = [0.0] * card.WORKER_PORTS
        end = max(stream[-1].start + card.PREAMBLE_BYTES + len(stream[-1].wire) for stream in self.streams)
        for port, items in releases.items():
            items.sort(key=lambda item: item[0])
            busy_until = 0
            queued = []
            sent = 0
            for release, outcome in items:
                start = max(release, busy_until)
                busy_until = start + card.PREAMBLE_BYTES + len(outcome.output) + generate.INTERFRAME_GAP
                sent += card.PREAMBLE_BYTES + len(outcome.output) + generate.INTERFRAME_GAP
                cells = -(-(len(outcome.parse.packet) + card.TAG_BYTES) // card.CELL_BYTES)
                queued = [(time, count) for time, count in queued if time > release] + [(busy_until, cells)]
                self.worker_backlog[port] = max(self.worker_backlog[port], sum(count for _, count in queued))
            self.worker_load[port] = sent / end
            if busy_until > end + 4 * self.spacing:
                raise RuntimeError(f"worker {port}: the estimated link runs {busy_until - end} byte times past "
                                   "the end of traffic, so its backlog grows")
        if max(self.worker_backlog) > generate.SHARE_LIMIT:
            raise RuntimeError(f"worker backlog of {self.worker_backlog} cells exceeds {generate.SHARE_LIMIT}")


# outer fragments of several LACs

# IP payload bytes of a first fragment behind a 1,500-byte path MTU
PATH_MTU_PAYLOAD = 1480


class LacGenerator(generate.Generator):
    """Two-fragment L2TPv2 or L2TPv3 datagrams of full size from several LACs on every access port.

    Each LAC is a session with an outer source address of its own. In a round a
    port sends the first fragment of every LAC's datagram back to back, then the
    last fragments in an order that turns by one LAC a round, so every datagram
    is open while the others arrive. Each session has a queue that no other port
    uses, and the sessions of a port spread over the worker ports. writes come
    before the sessions are made, so that they set the L2TPv3 cookie lengths.
    """

    def __init__(self, seed, lacs, rounds, frame_size=frames.MAX_FRAME, first_idle=generate.FIRST_IDLE,
                 encap=card.ENCAP_L2TPV2, writes=()):
        profile = generate.Profile("lac datagrams", {}, sizes="minimum", sessions=0, any_port_share=0.0,
                                   writes=list(writes))
        super().__init__(profile, seed)
        self.encap = encap
        self.lacs = lacs
        self.rounds = rounds
        self.frame_size = frame_size
        self.first_idle = first_idle
        self.ends = [0] * card.ACCESS_PORTS
        self.port_sessions = [self.lac_sessions(port, lacs[port]) for port in range(card.ACCESS_PORTS)]

    def own_index(self, port, worker):
        """A free session index whose queue is on the worker port and belongs to the access port."""
        while True:
            queue = self.rng.randrange(card.QUEUES)
            high = self.rng.randrange(256)
            index = high << 8 | (queue ^ high)
            if (self.registers.queue_map[queue] == worker and (queue // 16) % card.ACCESS_PORTS == port
                    and index and index not in self.used):
                self.used.add(index)
                return index

    def lac_sessions(self, port, count):
        sessions = []
        addresses = set()
        for number in range(count):
            index = self.own_index(port, (number + port) % card.WORKER_PORTS)
            session = self.random_session(index, self.encap, port)
            while session.lac in addresses:
                session.lac = bytes([10, 1, port, self.rng.randrange(1, 255)])
            addresses.add(session.lac)
            self.contexts.write(index, session.context())
            sessions.append(session)
        return sessions

    def datagram(self, session, identification=None, first=PATH_MTU_PAYLOAD, address_control=True):
        """The two fragments of a datagram whose unfragmented frame has frame_size bytes, the first with the given
        IP payload."""
        if session.encap == card.ENCAP_L2TPV3:
            return self.l2tpv3_datagram(session, identification, first, address_control)
        options = dict(with_length=False, sequence=None, offset=None)
        header = frames.l2tp_message(session.tunnel, session.index, b"", **options)
        ppp_header = 4 if address_control else 2
        inner = self.frame_size - (14 + 20 + 8 + len(header) + ppp_header + frames.FCS_BYTES)
        ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.inner(frames.PPP_IPV4, inner), address_control)
        message = frames.l2tp_message(session.tunnel, session.index, ppp, **options)
        if identification is None:
            identification = self.rng.randrange(65536)
        pieces = frames.l2tp_fragments(session.server, session.client, session.lac, session.lns, message,
                                       [first], identification=identification)
        return [frames.append_fcs(piece) for piece in pieces]

    def l2tpv3_datagram(self, session, identification=None, first=PATH_MTU_PAYLOAD, address_control=True):
        settings = self.settings(session.port)
        ppp_header = 4 if address_control else 2
        inner = self.frame_size - (14 + 20 + settings.header_bytes + ppp_header + frames.FCS_BYTES)
        ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.inner(frames.PPP_IPV4, inner), address_control)
        message = frames.l2tpv3_data(self.session_id(session), ppp, self.cookie_for(session, settings),
                                     self.sublayer(settings))
        if identification is None:
            identification = self.rng.randrange(65536)
        pieces = frames.l2tpv3_fragments(session.server, session.client, session.lac, session.lns, message,
                                         [first], identification=identification)
        return [frames.append_fcs(piece) for piece in pieces]

    def send(self, port, wire, label):
        stream = self.streams[port]
        idle = self.first_idle + port * generate.PORT_STAGGER if not stream else generate.INTERFRAME_GAP
        stream.append(Arrival(port, len(stream), wire, idle, label=label))

    def schedule_rounds(self):
        for port in range(card.ACCESS_PORTS):
            sessions = self.port_sessions[port]
            for number in range(self.rounds):
                pieces = [self.datagram(session) for session in sessions]
                turn = number % len(sessions)
                order = [(0, lac) for lac in range(len(sessions))] + \
                        [(1, (turn + lac) % len(sessions)) for lac in range(len(sessions))]
                for piece, lac in order:
                    self.send(port, pieces[lac][piece], f"lac {lac}")

    def generate(self):
        self.schedule_rounds()
        self.initial_image = self.contexts.image()
        self.model = card.Card(card.Registers(), card.ContextTable.from_image(self.initial_image))
        self.model.scrub()
        self.model.write_registers(self.profile.writes)
        self.model.run(self.streams)
        completed = sum(1 for outcome in self.model.outcomes if outcome.reassembly == "completed")
        if completed != self.datagrams():
            raise RuntimeError(f"{completed} of {self.datagrams()} datagrams reassembled")
        dropped = [card.COUNTER_NAMES[number] for number in [card.CNT_REASSEMBLY_TIMEOUTS,
                   card.CNT_REASSEMBLY_OVERLAP_DROPS, card.CNT_REASSEMBLY_LIMIT_DROPS] +
                   [card.CNT_REASSEMBLY_DROPS + port for port in range(card.ACCESS_PORTS)]
                   if self.model.counters[number]]
        if dropped:
            raise RuntimeError(f"reassembly drops in {', '.join(dropped)}")
        self.most_outstanding = 1
        self.worker_backlog = [0] * card.WORKER_PORTS
        return self.model

    def datagrams(self):
        return sum(self.lacs) * self.rounds


class SizedLacGenerator(LacGenerator):
    """Datagrams of several sizes behind path MTUs of several sizes, so that they arrive in two to five fragments.

    paths gives for each LAC of a port its path MTU and the unfragmented frame sizes that its datagrams take in
    turn. In a round a port sends the first fragment of every LAC's datagram, then the second fragments, and so
    on, each step in an order that turns by one LAC a round, so every datagram is open while the others arrive.
    encaps gives the encapsulation of each port's sessions. broken names (port, round, LAC) of datagrams sent
    without their second fragment, which the reassembly drops at its timeout.
    """

    def __init__(self, seed, paths, rounds, encaps, writes=(), broken=()):
        self.port_encaps = encaps
        self.paths = paths
        self.broken = set(broken)
        super().__init__(seed, [len(lacs) for lacs in paths], rounds, writes=writes)

    def lac_sessions(self, port, count):
        self.encap = self.port_encaps[port]
        return super().lac_sessions(port, count)

    def sized_datagram(self, session, size, mtu):
        """The fragments of a datagram whose unfragmented frame has size bytes, cut at the path MTU."""
        self.frame_size = size
        payload = (mtu - 20) // 8 * 8
        cuts = (size - (14 + 20 + frames.FCS_BYTES) - 1) // payload
        if cuts < 1:
            raise ValueError(f"a frame of {size} bytes is not fragmented behind an MTU of {mtu}")
        return self.cut(session, [payload] * cuts, self.rng.randrange(65536))

    def cut(self, session, sizes, identification):
        if session.encap == card.ENCAP_L2TPV3:
            settings = self.settings(session.port)
            inner = self.frame_size - (14 + 20 + settings.header_bytes + 4 + frames.FCS_BYTES)
            ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.inner(frames.PPP_IPV4, inner), True)
            message = frames.l2tpv3_data(self.session_id(session), ppp, self.cookie_for(session, settings),
                                         self.sublayer(settings))
            pieces = frames.l2tpv3_fragments(session.server, session.client, session.lac, session.lns, message,
                                             sizes, identification=identification)
        else:
            options = dict(with_length=False, sequence=None, offset=None)
            header = frames.l2tp_message(session.tunnel, session.index, b"", **options)
            inner = self.frame_size - (14 + 20 + 8 + len(header) + 4 + frames.FCS_BYTES)
            ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.inner(frames.PPP_IPV4, inner), True)
            message = frames.l2tp_message(session.tunnel, session.index, ppp, **options)
            pieces = frames.l2tp_fragments(session.server, session.client, session.lac, session.lns, message,
                                           sizes, identification=identification)
        return [frames.append_fcs(piece) for piece in pieces]

    def schedule_rounds(self):
        self.fragment_counts = []
        for port in range(card.ACCESS_PORTS):
            sessions = self.port_sessions[port]
            for number in range(self.rounds):
                datagrams = []
                for lac, session in enumerate(sessions):
                    mtu, sizes = self.paths[port][lac]
                    pieces = self.sized_datagram(session, sizes[number % len(sizes)], mtu)
                    self.fragment_counts.append(len(pieces))
                    if (port, number, lac) in self.broken:
                        pieces = pieces[:1] + pieces[2:]
                    datagrams.append(pieces)
                turn = number % len(sessions)
                for step in range(max(len(pieces) for pieces in datagrams)):
                    for position in range(len(sessions)):
                        lac = (turn + position) % len(sessions) if step else position
                        if step < len(datagrams[lac]):
                            self.send(port, datagrams[lac][step], f"lac {lac}")

    def generate(self):
        self.schedule_rounds()
        self.initial_image = self.contexts.image()
        self.model = card.Card(card.Registers(), card.ContextTable.from_image(self.initial_image))
        self.model.scrub()
        self.model.write_registers(self.profile.writes)
        self.model.run(self.streams)
        completed = sum(1 for outcome in self.model.outcomes if outcome.reassembly == "completed")
        if completed != self.datagrams() - len(self.broken):
            raise RuntimeError(f"{completed} of {self.datagrams() - len(self.broken)} datagrams reassembled")
        # a datagram without its second fragment waits for it until the timer ends
        if self.model.counters[card.CNT_REASSEMBLY_TIMEOUTS] != len(self.broken) or any(
                self.model.counters[number] for number in (card.CNT_REASSEMBLY_OVERLAP_DROPS,
                                                           card.CNT_REASSEMBLY_LIMIT_DROPS)):
            raise RuntimeError("reassembly drops other than those of the broken datagrams")
        self.most_outstanding = 1
        self.worker_backlog = [0] * card.WORKER_PORTS
        return self.model


class PairedLacGenerator(LacGenerator):
    """L2TPv3 and L2TPv2 datagrams of full size from three LACs on every access port, each pair of one LAC with
    equal IP identification, so that only the protocol in the reassembly key keeps them apart.

    Every LAC has an L2TPv3 session and an L2TPv2 session with the same outer addresses. In a round, with the
    LACs A, B and C turning by one a round, a port sends first and last fragments in the order of STEPS, so that
    at most three datagrams are open at once and both encapsulations of a LAC are open together. With
    header_only a last pair on each port has first fragments that end right after the PPP protocol, so that
    they store no packet byte, where the port's header allows it: an L2TPv3 header with 0xFF 0x03 of a multiple
    of 8 bytes, and L2TPv2 without 0xFF 0x03 (16 bytes with UDP).
    """

    # (LAC, L2TPv3, fragment)
    STEPS = [(0, True, 0), (0, False, 0), (1, True, 0), (0, False, 1), (1, False, 0), (0, True, 1),
             (2, True, 0), (1, True, 1), (2, False, 0), (1, False, 1), (2, False, 1), (2, True, 1)]

    def __init__(self, seed, rounds, writes, header_only=False):
        super().__init__(seed, [3] * card.ACCESS_PORTS, rounds, encap=card.ENCAP_L2TPV3, writes=writes)
        self.header_only = header_only
        self.edge_datagrams = 0
        self.partners = [[self.partner(session, number) for number, session in enumerate(sessions)]
                         for sessions in self.port_sessions]

    def partner(self, session, number):
        index = self.own_index(session.port, (number + session.port + 2) % card.WORKER_PORTS)
        partner = self.random_session(index, card.ENCAP_L2TPV2, session.port)
        partner.lac, partner.lns = session.lac, session.lns
        self.contexts.write(index, partner.context())
        return partner

    def schedule_rounds(self):
        for port in range(card.ACCESS_PORTS):
            for number in range(self.rounds):
                turn = [(number + lac) % 3 for lac in range(3)]
                pieces = {}
                for lac in range(3):
                    identification = self.rng.randrange(65536)
                    pieces[lac, True] = self.datagram(self.port_sessions[port][lac], identification)
                    pieces[lac, False] = self.datagram(self.partners[port][lac], identification)
                for lac, v3, piece in self.STEPS:
                    lac = turn[lac]
                    self.send(port, pieces[lac, v3][piece], f"lac {lac} {'l2tpv3' if v3 else 'l2tpv2'}")
            if self.header_only:
                self.header_only_pair(port)

    def header_only_pair(self, port):
        identification = self.rng.randrange(65536)
        v3_first = self.settings(port).header_bytes + card.PPP_HEADER_LONGEST
        pieces = []
        if v3_first % 8 == 0:
            pieces.append(self.datagram(self.port_sessions[port][0], identification, v3_first))
        pieces.append(self.datagram(self.partners[port][0], identification, 16, address_control=False))
        for datagram in pieces:
            self.send(port, datagram[0], "header only")
        for datagram in pieces:
            self.send(port, datagram[1], "header only")
        self.edge_datagrams += len(pieces)

    def datagrams(self):
        return 6 * card.ACCESS_PORTS * self.rounds + self.edge_datagrams


# frame types of a case, for the coverage table of the testbench reference

FRAME_TYPES = {
    "vlan0": "session frame without a VLAN tag",
    "vlan1": "session frame with one VLAN tag",
    "vlan2": "session frame with two VLAN tags",
    "ppp_control": "PPP control frame (class 1) with each protocol code 3 to 7 and 63",
    "class0": "class 0, session data",
    "class1": "class 1, session control",
    "class2": "class 2, PPPoE discovery",
    "class3": "class 3, L2TP control",
    "class4": "class 4, ARP",
    "class5": "class 5, other",
    "class6": "class 6, outer IPv4 fragment",
    "invalid_context": "session frame whose context is not valid",
    "key_mismatch": "session frame whose key, encapsulation or port does not match",
    "pfc": "session frame with a compressed PPP protocol (PFC drop)",
    "max_length": "frame of 1,600 bytes that comes out",
    "over_length": "frame of 1,601 bytes, cut at 1,600",
    "bad_fcs": "frame with a bad FCS",
    "runt_tagged": "runt whose header is complete, tagged with a bad end report",
    "runt_untagged": "runt that ends inside its header, malformed drop",
}


def vlan_count(wire):
    position = 12
    count = 0
    while count < 3 and len(wire) >= position + 2 and int.from_bytes(wire[position:position + 2], "big") in frames.TPIDS:
        position += 4
        count += 1
    return count


def frame_types(model):
    """Count the frame types of FRAME_TYPES among the outcomes of a model run."""
    counts = {name: 0 for name in FRAME_TYPES}
    control_codes = set()
    for outcome in model.outcomes:
        wire, status, result = outcome.arrival.wire, outcome.status, outcome.parse
        session = result.outcome == "tagged" and result.encap != card.ENCAP_NONE
        if session and vlan_count(wire) <= 2:
            counts[f"vlan{vlan_count(wire)}"] += 1
        if result.outcome == "tagged":
            counts[f"class{result.frame_class}"] += 1
        if session and result.frame_class == card.CLASS_SESSION_CONTROL:
            control_codes.add(result.protocol)
        if outcome.verdict == "invalid":
            counts["invalid_context"] += 1
        if outcome.verdict == "mismatch":
            counts["key_mismatch"] += 1
        if result.outcome == "pfc_drop":
            counts["pfc"] += 1
        if len(wire) == frames.MAX_FRAME and outcome.output is not None:
            counts["max_length"] += 1
        if len(wire) == frames.MAX_FRAME + 1:
            counts["over_length"] += 1
        if status.fcs_error:
            counts["bad_fcs"] += 1
        if status.too_short:
            counts["runt_tagged" if result.outcome == "tagged" else "runt_untagged"] += 1
    if control_codes >= {3, 4, 5, 6, 7, card.PROTOCOL_OTHER}:
        counts["ppp_control"] = sum(1 for outcome in model.outcomes if outcome.parse.outcome == "tagged"
                                    and outcome.parse.encap != card.ENCAP_NONE
                                    and outcome.parse.frame_class == card.CLASS_SESSION_CONTROL)
    return counts
