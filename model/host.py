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


class HostCard(card.Card):
    """The card with host writes applied at chosen points of the tagging order, injection into write data,
    the random injection mode, and the write-back of the lookup unit word by word."""

    def __init__(self, registers=None, contexts=None):
        super().__init__(registers, contexts)
        self.changes = []
        self.sequence = InjectionSequence()
        self.inject_rate = 0
        self.lookups = []

    def schedule_writes(self, predicate, writes):
        """Apply writes before tagging the first frame for which predicate(outcome) holds."""
        self.changes.append([predicate, list(writes)])

    def write_registers(self, writes):
        for address, value in writes:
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

    def tag(self, outcome):
        for change in self.changes:
            if change[1] and change[0](outcome):
                self.write_registers(change[1])
                change[1] = []
        super().tag(outcome)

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
