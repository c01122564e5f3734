from dataclasses import dataclass

from model import card, frames
from model.card import PREAMBLE_BYTES, parse, receive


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
    """

    def __init__(self, registers=None, contexts=None, overflow=(), expired=(), discarded=()):
        super().__init__(registers, contexts)
        self.overflow = set(overflow)
        self.expired = set(expired)
        self.discarded = set(discarded)

    def status(self, arrival, delivered, status):
        key = (arrival.port, arrival.number)
        if key not in self.overflow and key not in self.expired:
            return status
        fields = dict(vars(status))
        return CutStatus(**fields, overflow=key in self.overflow, expired=key in self.expired)

    def run(self, streams):
        if not self.scrubbed:
            self.scrub()
        card.schedule(streams)
        registers = self.registers
        for port, stream in enumerate(streams):
            for arrival in stream:
                if (port, arrival.number) in self.discarded:
                    self.count(card.access_counter(port, card.CNT_RX_DISCARDS))
                    continue
                delivered, status = receive(arrival.wire, registers.frame_limit(), arrival.phy_error_at is not None)
                status = self.status(arrival, delivered, status)
                result = parse(delivered, registers.l2tp_port)
                if (port, arrival.number) in self.expired and result.outcome != "tagged":
                    raise ValueError(f"port {port} frame {arrival.number} is not tagged, so it cannot expire")
                outcome = card.Outcome(arrival, status, result)
                self.count_receive(port, status, outcome)
                if result.outcome == "tagged":
                    arrival.tag_time = arrival.start + PREAMBLE_BYTES + result.header_end
                    self.tagged.append(outcome)
                self.outcomes.append(outcome)
        self.tagged.sort(key=lambda outcome: (outcome.arrival.tag_time, outcome.arrival.port))
        for order, outcome in enumerate(self.tagged):
            outcome.order = order
            self.tag(outcome)
        return self.outcomes

    def count_receive(self, port, status, outcome):
        super().count_receive(port, status, outcome)
        if getattr(status, "overflow", False):
            self.count(card.access_counter(port, card.CNT_RX_OVERFLOWS))

    def tag(self, outcome):
        late_open = card.CNT_WINDOW_BASE + card.CNT_LATE_VERDICTS in self.uncertain
        super().tag(outcome)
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
