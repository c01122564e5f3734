"""Host actions during traffic: register changes at a point of the tagging order, the error injector in every
mode, and the output of a frame on another worker port."""

from model import card

MASK_64 = (1 << 64) - 1
WORD_BITS = 36
WORDS = 4


# random injection generator of the session lookup unit

def xorshift(value):
    value ^= (value << 13) & MASK_64
    value ^= value >> 7
    value ^= (value << 17) & MASK_64
    return value


class InjectionSequence:
    """Draws of the random mode. Word n after a seed load uses the n-th value, {~seed, seed} first."""

    def __init__(self, seed=1):
        self.load(seed)

    def load(self, seed):
        seed &= 0xFFFFFFFF
        self.value = (~seed & 0xFFFFFFFF) << 32 | seed

    def draw(self, rate):
        """Bit position to flip in the next word, or None."""
        value = self.value
        self.value = xorshift(value)
        if (value & 0xFFFFFFFF) < rate * WORD_BITS:
            return ((value >> 32) & 0x7FF) * WORD_BITS >> 11
        return None


def syndrome(code):
    return card.check_bits(code & ((1 << card.DATA_BITS) - 1)) ^ (code >> card.DATA_BITS)


def access_rate(rate, words=WORDS):
    """Chance that an access of the given words has a flipped bit, each word drawing at 36 times the rate."""
    word = min(1.0, rate * WORD_BITS / 2 ** 32)
    return 1.0 - (1.0 - word) ** words


# queue map writes, in core cycles from time zero

CORE_NS = 1000 / 90
QUEUE_SPACING = 900
TAKE_SPACING = 25
PORT_SETTLE = 8
INITIALISATION = 256

# A write reaches the reorder unit up to 1 us after its time and passes two register stages, and a take can
# come up to eight cycles after the rule allows it (settling of the expiry, a fence sweep step).
WRITE_LATE = 92
TAKE_LATE = 8

# A frame is released no later than 2 us after its end on the wire. A remap fences the queue until the old
# port has checked and sent what it took before, and a descriptor that waits unchecked at the old port over
# the remap is discarded as stale. So the queue's releases keep clear of a remap by the old port's backlog,
# estimated from the latest releases, and 0.5 us more.
RELEASE_LATE = 180
FENCE_GUARD = 45
INTERFRAME_GAP = 12


def core_cycles(byte_times):
    return byte_times * card.BYTE_NS / CORE_NS


class QueueMap:
    """QUEUE_MAP with pending values. Times are core cycles, and every take comes latency cycles after the
    rule allows it."""

    def __init__(self, ports=None, latency=0):
        self.latency = latency
        self.applications = []
        self.causes = []
        self.count_events = []
        self.writes_seen = 0
        self.in_force = [[] for _ in range(card.QUEUES)]
        self.restart(0, ports)

    def restart(self, cycle, ports=None):
        self.written = list(ports) if ports is not None else [q % card.WORKER_PORTS for q in range(card.QUEUES)]
        for queue, port in enumerate(self.written):
            self.in_force[queue].append((cycle, port))
        self.pending = {}
        self.first_write = {}
        self.last_application = {}
        self.last_take = None
        self.start = cycle
        self.order = 0

    def reset(self, cycle):
        """Core reset whose initialisation starts in the given cycle."""
        self.advance(cycle - 1)
        if self.pending:
            self.count_events.append((cycle, -len(self.pending)))
        self.restart(cycle)
        self.start = cycle + INITIALISATION

    def head(self):
        return min(self.pending, key=lambda queue: self.pending[queue])

    def next_take(self):
        queue = self.head()
        due = self.pending[queue][0]
        earliest = max(due, self.start)
        if self.last_take is not None:
            earliest = max(earliest, self.last_take + TAKE_SPACING)
        return queue, earliest + self.latency

    def advance(self, cycle):
        """Make every take up to and including the given cycle."""
        while self.pending:
            queue, take = self.next_take()
            if take > cycle:
                return
            self.causes.append((self.pending.pop(queue)[1], self.first_write.pop(queue)))
            port = self.written[queue]
            self.applications.append((take, queue, port))
            self.in_force[queue].append((take + PORT_SETTLE, port))
            self.count_events.append((take, -1))
            self.last_application[queue] = take
            self.last_take = take

    def write(self, cycle, queue, port):
        # A take of the written queue in the same cycle applies the port written before it. Any other value
        # that could be taken in this cycle meets the write first, which goes ahead on a tie.
        self.advance(cycle - 1)
        if self.pending and self.next_take() == (queue, cycle):
            self.advance(cycle)
        self.written[queue] = port & 3
        self.writes_seen += 1
        if queue in self.pending:
            return
        last = self.last_application.get(queue)
        if last is None or cycle > last + QUEUE_SPACING:
            key = (cycle, 0, self.order)
        else:
            key = (last + QUEUE_SPACING, 1, self.order)
        self.order += 1
        self.pending[queue] = key
        self.first_write[queue] = self.writes_seen - 1
        self.count_events.append((cycle, 1))

    def read(self, cycle, address):
        self.advance(cycle)
        if address == card.QUEUE_MAP_PENDING:
            return len(self.pending)
        if card.QUEUE_MAP_BASE <= address < card.QUEUE_MAP_BASE + card.QUEUES:
            return self.written[address - card.QUEUE_MAP_BASE]
        raise ValueError(f"read of 0x{address:04x} is not modelled")

    def port(self, queue, cycle):
        """Worker port in force for the queue in the given cycle."""
        self.advance(cycle)
        port = None
        for settled, value in self.in_force[queue]:
            if settled > cycle:
                break
            port = value
        return port

    def pending_at(self, cycle):
        return sum(delta for time, delta in self.count_events if time <= cycle)


class MapTimeline:
    """Queue map writes during traffic with the card's tolerances. The writes run once at their times with
    takes as early as the rule allows and once late by the most that the card adds. An outcome that differs
    within these bounds is refused."""

    def __init__(self, ports, writes):
        writes = sorted(writes)
        for (first, first_queue, _), (second, second_queue, _) in zip(writes, writes[1:]):
            if first_queue != second_queue and second - first <= WRITE_LATE:
                raise card.Uncertain(f"map writes of queues {first_queue} and {second_queue} {second - first} "
                                     "cycles apart may reach the card in either order")
        self.writes = writes
        self.variants = []
        for shift, latency in ((0, 0), (WRITE_LATE, TAKE_LATE)):
            queue_map = QueueMap(ports, latency)
            for cycle, queue, port in writes:
                queue_map.write(cycle + shift, queue, port)
            queue_map.advance(float("inf"))
            self.variants.append(queue_map)
        early, late = self.variants
        if [entry[1:] for entry in early.applications] != [entry[1:] for entry in late.applications]:
            raise card.Uncertain("the map applications differ within the card's tolerance")

        # applications as (earliest, latest, queue, port, port before)
        self.initial = list(ports)
        self.applications = []
        current = list(ports)
        for (earliest, queue, port), (latest, _, _) in zip(early.applications, late.applications):
            self.applications.append((earliest, latest, queue, port, current[queue]))
            current[queue] = port
        self.check_written_values(early.causes)

    def check_written_values(self, causes):
        """Every write that may reach the card on either side of a take of its queue must write the value
        taken, and a later write must certainly follow within 900 cycles, so the next take does not move. A
        write that made its value due is always ahead of the take."""
        previous = {}
        for (earliest, latest, queue, port, _), (kind, first) in zip(self.applications, causes):
            before = [(position, value) for position, (cycle, written_queue, value) in enumerate(self.writes)
                      if written_queue == queue and cycle + WRITE_LATE < earliest
                      and cycle + WRITE_LATE >= previous.get(queue, 0)]
            previous[queue] = earliest
            if before and before[-1][1] != port:
                raise card.Uncertain(f"queue {queue}: the value taken in cycles {earliest} to {latest} may be "
                                     f"{before[-1][1]} or {port}")
            for position, (cycle, written_queue, value) in enumerate(self.writes):
                if written_queue != queue or cycle > latest or cycle + WRITE_LATE < earliest:
                    continue
                if kind == 0 and position <= first:
                    continue
                if value != port:
                    raise card.Uncertain(f"queue {queue}: the write of {value} in cycle {cycle} may be taken in "
                                         f"cycles {earliest} to {latest} or not")
                later = [time for time, other, _ in self.writes[position + 1:] if other == queue]
                if not later or later[0] <= latest or later[0] + WRITE_LATE >= earliest + QUEUE_SPACING:
                    raise card.Uncertain(f"queue {queue}: the write in cycle {cycle} may be taken in cycles "
                                         f"{earliest} to {latest}, and no later write certainly keeps the next "
                                         "take in place")

    def port(self, queue, tag_cycle, end_cycle, backlog=lambda port, cycle: 0):
        """Worker port of a frame of the queue tagged and ended in the given cycles. backlog(port, cycle) is
        the cycle by which the port has sent every frame tagged before the given cycle."""
        port = self.initial[queue]
        for earliest, latest, applied_queue, value, before in self.applications:
            if applied_queue != queue:
                continue
            settled = latest + PORT_SETTLE
            if value != before:
                checked = max(backlog(before, tag_cycle), end_cycle + RELEASE_LATE)
                fence_end = max(settled, backlog(before, settled))
                if checked + FENCE_GUARD >= earliest and tag_cycle <= fence_end + FENCE_GUARD:
                    raise card.Uncertain(f"queue {queue}: a frame tagged in cycle {tag_cycle:.0f} may be released "
                                         f"before or after its remap to port {value} in cycles {earliest} to "
                                         f"{latest}, or meet its fence")
            if settled < tag_cycle:
                port = value
        return port

    def pending(self, first, last):
        """QUEUE_MAP_PENDING for a read that samples between the given cycles, or None if it may differ."""
        values = set()
        for queue_map in self.variants:
            events = [time for time, _ in queue_map.count_events]
            values.add(queue_map.pending_at(first - WRITE_LATE))
            if any(first - WRITE_LATE < time <= last for time in events):
                return None
        return values.pop() if len(values) == 1 else None



class HostCard(card.Card):
    """The card with host writes applied at chosen points of the tagging order, injection into write data,
    the random injection mode, and the write-back of the lookup unit word by word."""

    def __init__(self, registers=None, contexts=None):
        super().__init__(registers, contexts)
        self.changes = []
        self.sequence = InjectionSequence()
        self.inject_rate = 0
        self.lookups = []
        self.map_writes = []
        self.timeline = None
        self.sent = [[] for _ in range(card.WORKER_PORTS)]

    def schedule_writes(self, predicate, writes):
        """Apply writes before tagging the first frame for which predicate(outcome) holds."""
        self.changes.append([predicate, list(writes)])

    def schedule_map_writes(self, writes):
        """QUEUE_MAP writes during traffic as (core cycle, queue, port), the cycle counted from time zero."""
        self.map_writes.extend(writes)

    def write_registers(self, writes):
        for address, value in writes:
            if self.timeline is not None and card.QUEUE_MAP_BASE <= address < card.QUEUE_MAP_BASE + card.QUEUES:
                raise NotImplementedError("a queue map write during traffic takes a cycle time")
            if address == 0x0303:
                self.inject_rate = value & 0xFFFFFFFF
            elif address == 0x0304:
                if value & 0xFFFFFFFF != self.sequence_seed():
                    self.sequence.load(value)
                    self.seed = value & 0xFFFFFFFF
            else:
                self.registers.write(address, value)
                if address == card.REGISTER_ADDRESSES["INJECT_CONTROL"] and value & 3 and not value & 8:
                    self.injector_armed = True

    def sequence_seed(self):
        return getattr(self, "seed", 1)

    def run(self, streams):
        self.timeline = MapTimeline(self.registers.queue_map, self.map_writes)
        return super().run(streams)

    def tag(self, outcome):
        for change in self.changes:
            if change[1] and change[0](outcome):
                self.write_registers(change[1])
                change[1] = []
        if self.timeline.applications:
            self.map_port(outcome)
        super().tag(outcome)
        if outcome.output is not None:
            self.send(outcome)

    def frame_cycles(self, outcome):
        arrival = outcome.arrival
        return core_cycles(arrival.tag_time), core_cycles(arrival.start + card.PREAMBLE_BYTES + len(arrival.wire))

    def send(self, outcome):
        """Estimate when the worker port has sent the frame, from its latest release."""
        tag, end = self.frame_cycles(outcome)
        sent = self.sent[outcome.worker_port]
        start = max(sent[-1][1] if sent else 0, end + RELEASE_LATE)
        wire = card.PREAMBLE_BYTES + len(outcome.output) + INTERFRAME_GAP
        sent.append((tag, start + core_cycles(wire)))

    def backlog(self, port, cycle):
        return max((finish for tag, finish in self.sent[port] if tag < cycle), default=0)

    def map_port(self, outcome):
        """Put the port in force for the outcome's queue into the map that Card.tag reads."""
        registers = self.registers
        result = outcome.parse
        if result.encap == card.ENCAP_NONE:
            queue = registers.exception_queue
        else:
            queue = card.queue_hash(result.index, registers.hash_seed)
        tag, end = self.frame_cycles(outcome)
        registers.queue_map[queue] = self.timeline.port(queue, tag, end, self.backlog)

    def lookup_active(self):
        control = self.registers.inject_control
        return control & 3 != card.INJECT_OFF and (control & 8 or self.injector_armed)

    def chosen_mask(self):
        registers = self.registers
        mode = registers.inject_control & 3
        bits = [registers.inject_bit_a] + ([registers.inject_bit_b] if mode == card.INJECT_TWO else [])
        mask = 0
        for bit in bits:
            if bit < card.CODE_BITS:
                mask |= 1 << bit
        return mask

    def draw_word(self):
        position = self.sequence.draw(self.inject_rate)
        return 0 if position is None else 1 << position

    def lookup(self, index, encap, port, key):
        """One lookup as the unit performs it. Returns (verdict, corrected)."""
        control = self.registers.inject_control
        mode = control & 3
        target_write = bool(control & 4)
        active = self.lookup_active()
        table = self.contexts
        stored = table.read(index)

        # read data, flipped on the way to the decoder
        read_flip = 0
        if active and not target_write:
            if mode == card.INJECT_RANDOM:
                for word in range(WORDS):
                    read_flip |= self.draw_word() << (WORD_BITS * word)
            else:
                read_flip = self.chosen_mask()
            self.injector_armed = False
            if read_flip:
                self.count(card.CNT_LOOKUP_BASE + card.CNT_INJECTED)

        data, status = card.decode(stored ^ read_flip)
        record = dict(index=index, read_flip=read_flip, status=status, write_flip=0)
        self.lookups.append(record)
        if status == "uncorrectable":
            return "uncorrectable", False

        context = card.Context.from_data(data)
        context.frame_count = (context.frame_count + 1) & 0xFFFF
        fresh = card.encode(context.data())

        # word 3, a corrected word among words 0 to 2, and the words of chosen write bits
        written = {3}
        if status == "corrected":
            bit = card.SYNDROME_TO_BIT[syndrome(stored ^ read_flip)]
            if bit // WORD_BITS < 3:
                written.add(bit // WORD_BITS)
        write_flip = 0
        if active and target_write:
            if mode == card.INJECT_RANDOM:
                for word in sorted(written):
                    write_flip |= self.draw_word() << (WORD_BITS * word)
                if write_flip:
                    self.count(card.CNT_LOOKUP_BASE + card.CNT_INJECTED)
                self.injector_armed = False
            else:
                chosen = self.chosen_mask()
                chosen_words = {bit // WORD_BITS for bit in range(card.CODE_BITS) if chosen >> bit & 1}
                if len(written | chosen_words) < WORDS:
                    written |= chosen_words
                    write_flip = chosen
                    self.count(card.CNT_LOOKUP_BASE + card.CNT_INJECTED)
                    self.injector_armed = False
        record["write_flip"] = write_flip

        words = card.code_words(stored)
        new_words = card.code_words(fresh ^ write_flip)
        for word in written:
            words[word] = new_words[word]
        table.codes[index] = card.join_words(words)

        corrected = status == "corrected"
        if not context.valid:
            return "invalid", corrected
        if context.encap != encap or (context.port != port and not context.any_port) or context.key != key:
            return "mismatch", corrected
        return "pass", corrected

    def tag_lookup(self, outcome):
        result = outcome.parse
        return self.lookup(result.index, result.encap, outcome.arrival.port, result.key)


def install(model):
    """Route the lookups of Card.tag through HostCard.lookup."""
    contexts = model.contexts
    original = contexts.lookup

    def lookup(index, encap, port, key, flip_mask=0):
        if flip_mask:
            raise AssertionError("the injector of HostCard replaces the flip mask")
        return model.lookup(index, encap, port, key)

    contexts.lookup = lookup
    model.injection = lambda: 0
    return original


def host_card(registers=None, contexts=None):
    model = HostCard(registers, contexts)
    install(model)
    return model


def output_on(model, outcome, worker_port):
    """The output frame of an outcome as the given worker port would send it."""
    tag = outcome.output[14:14 + card.TAG_BYTES]
    return model.output_frame(worker_port, tag, outcome.parse.packet)
