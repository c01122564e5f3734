import copy
from dataclasses import dataclass, field

from model import frames

ACCESS_PORTS = 4
WORKER_PORTS = 4
QUEUES = 256
CONTEXTS = 65536
WINDOW = 64
CELL_BYTES = 64
TAG_BYTES = 8
PREAMBLE_BYTES = 8
BYTE_NS = 8

CLASS_SESSION_DATA = 0
CLASS_SESSION_CONTROL = 1
CLASS_PPPOE_DISCOVERY = 2
CLASS_L2TP_CONTROL = 3
CLASS_ARP = 4
CLASS_OTHER = 5
CLASS_FRAGMENT = 6

ENCAP_NONE = 0
ENCAP_PPPOE = 1
ENCAP_L2TPV2 = 2
ENCAP_L2TPV3 = 3

PROTOCOL_CODES = {
    frames.PPP_IPV4: 1, frames.PPP_IPV6: 2, frames.PPP_LCP: 3, frames.PPP_PAP: 4,
    frames.PPP_CHAP: 5, frames.PPP_IPCP: 6, frames.PPP_IPV6CP: 7,
}
PROTOCOL_OTHER = 63


def protocol_code(protocol):
    return PROTOCOL_CODES.get(protocol, PROTOCOL_OTHER)


# counter numbers

CNT_ACCESS_BASE = 0
CNT_ACCESS_STRIDE = 16
CNT_RX_FRAMES = 0
CNT_RX_FCS_ERRORS = 1
CNT_RX_LENGTH_ERRORS = 2
CNT_RX_OVERFLOWS = 3
CNT_RX_PHY_ERRORS = 4
CNT_RX_CLOCK_LOSSES = 5
CNT_PPPOE_FRAMES = 6
CNT_L2TP_FRAMES = 7
CNT_EXCEPTION_FRAMES = 8
CNT_FRAGMENTS = 9
CNT_PFC_DROPS = 10
CNT_MALFORMED_DROPS = 11
CNT_REFUSED = 12
CNT_STALE_END_REPORTS = 13
CNT_NO_CELL_DROPS = 14
CNT_RX_DISCARDS = 15

CNT_WORKER_BASE = 64
CNT_WORKER_STRIDE = 8
CNT_TX_FRAMES = 0
CNT_STALE_EPOCH = 1
CNT_TAIL_DROPS = 2
CNT_FENCE_DISCARDS = 3
CNT_PAUSE_FRAMES = 4
CNT_WORKER_RX_DISCARDS = 5
CNT_TX_UNDERRUNS = 6

CNT_LOOKUP_BASE = 96
CNT_LOOKUPS = 0
CNT_CORRECTED = 1
CNT_UNCORRECTABLE = 2
CNT_KEY_MISMATCHES = 3
CNT_INVALID_CONTEXTS = 4
CNT_INJECTED = 5
CNT_SCRUB_CORRECTED = 6
CNT_SCRUB_UNCORRECTABLE = 7

CNT_WINDOW_BASE = 112
CNT_RELEASED = 0
CNT_DROPPED_RELEASES = 1
CNT_HOLE_TIMEOUTS = 2
CNT_VERDICT_DROPS = 3
CNT_LATE_VERDICTS = 4

CNT_REASSEMBLY_FRAGMENTS = 104
CNT_REASSEMBLED = 108
CNT_REASSEMBLY_TIMEOUTS = 117
CNT_REASSEMBLY_OVERLAP_DROPS = 118
CNT_REASSEMBLY_LIMIT_DROPS = 119
CNT_REASSEMBLY_DROPS = 120
CNT_REASSEMBLY_EXPIRED_FRAGMENTS = 124

COUNTER_NAMES = {}
for _port in range(ACCESS_PORTS):
    for _name, _offset in [("rx_frames", 0), ("rx_fcs_errors", 1), ("rx_length_errors", 2),
                           ("rx_overflows", 3), ("rx_phy_errors", 4), ("rx_clock_losses", 5),
                           ("pppoe_frames", 6), ("l2tp_frames", 7), ("exception_frames", 8),
                           ("fragments", 9), ("pfc_drops", 10), ("malformed_drops", 11),
                           ("refused", 12), ("stale_end_reports", 13), ("no_cell_drops", 14),
                           ("rx_discards", 15)]:
        COUNTER_NAMES[CNT_ACCESS_BASE + _port * CNT_ACCESS_STRIDE + _offset] = f"access{_port}_{_name}"
for _port in range(WORKER_PORTS):
    for _name, _offset in [("tx_frames", 0), ("stale_epoch", 1), ("tail_drops", 2), ("fence_discards", 3),
                           ("pause_frames", 4), ("rx_discards", 5), ("tx_underruns", 6)]:
        COUNTER_NAMES[CNT_WORKER_BASE + _port * CNT_WORKER_STRIDE + _offset] = f"worker{_port}_{_name}"
for _name, _offset in [("lookups", 0), ("corrected", 1), ("uncorrectable", 2), ("key_mismatches", 3),
                       ("invalid_contexts", 4), ("injected", 5), ("scrub_corrected", 6),
                       ("scrub_uncorrectable", 7)]:
    COUNTER_NAMES[CNT_LOOKUP_BASE + _offset] = f"lookup_{_name}"
for _name, _offset in [("released", 0), ("dropped_releases", 1), ("hole_timeouts", 2), ("verdict_drops", 3),
                       ("late_verdicts", 4)]:
    COUNTER_NAMES[CNT_WINDOW_BASE + _offset] = f"window_{_name}"
for _port in range(ACCESS_PORTS):
    COUNTER_NAMES[CNT_REASSEMBLY_FRAGMENTS + _port] = f"access{_port}_reassembly_fragments"
    COUNTER_NAMES[CNT_REASSEMBLED + _port] = f"access{_port}_reassembled"
    COUNTER_NAMES[CNT_REASSEMBLY_DROPS + _port] = f"access{_port}_reassembly_drops"
COUNTER_NAMES[CNT_REASSEMBLY_TIMEOUTS] = "reassembly_timeouts"
COUNTER_NAMES[CNT_REASSEMBLY_OVERLAP_DROPS] = "reassembly_overlap_drops"
COUNTER_NAMES[CNT_REASSEMBLY_LIMIT_DROPS] = "reassembly_limit_drops"
COUNTER_NAMES[CNT_REASSEMBLY_EXPIRED_FRAGMENTS] = "reassembly_expired_fragments"
# Only the cases that ask for these counters list them, so that the committed cases written before
# them still regenerate unchanged.
OPTIONAL_COUNTERS = {CNT_REASSEMBLY_EXPIRED_FRAGMENTS}


def access_counter(port, offset):
    return CNT_ACCESS_BASE + port * CNT_ACCESS_STRIDE + offset


def worker_counter(port, offset):
    return CNT_WORKER_BASE + port * CNT_WORKER_STRIDE + offset


# hsiao (144,135) secded code

DATA_BITS = 135
CHECK_BITS = 9
CODE_BITS = 144


def _columns():
    weight3 = [value for value in range(512) if bin(value).count("1") == 3]
    weight5 = [value for value in range(512) if bin(value).count("1") == 5]
    return weight3 + weight5[:51]


COLUMNS = _columns()
CHECK_MASKS = [sum(1 << bit for bit, column in enumerate(COLUMNS) if column >> k & 1)
               for k in range(CHECK_BITS)]
SYNDROME_TO_BIT = {column: bit for bit, column in enumerate(COLUMNS)}
SYNDROME_TO_BIT.update({1 << k: DATA_BITS + k for k in range(CHECK_BITS)})


def check_bits(data):
    return sum(((data & mask).bit_count() & 1) << k for k, mask in enumerate(CHECK_MASKS))


def encode(data):
    data &= (1 << DATA_BITS) - 1
    return data | (check_bits(data) << DATA_BITS)


def decode(code):
    """Return (data, status) with status 'ok', 'corrected' or 'uncorrectable'."""
    data = code & ((1 << DATA_BITS) - 1)
    syndrome = check_bits(data) ^ (code >> DATA_BITS)
    if syndrome == 0:
        return data, "ok"
    bit = SYNDROME_TO_BIT.get(syndrome)
    if bit is None:
        return data, "uncorrectable"
    corrected = code ^ (1 << bit)
    return corrected & ((1 << DATA_BITS) - 1), "corrected"


def code_words(code):
    return [(code >> (36 * word)) & ((1 << 36) - 1) for word in range(4)]


def join_words(words):
    return sum(word << (36 * position) for position, word in enumerate(words))


# session context

@dataclass
class Context:
    valid: bool = False
    encap: int = 0
    port: int = 0
    any_port: bool = False
    key: int = 0
    frame_count: int = 0
    last_seen: int = 0

    def data(self):
        return (int(self.valid) | (self.encap & 3) << 1 | (self.port & 3) << 3 | int(self.any_port) << 5
                | (self.key & ((1 << 96) - 1)) << 12 | (self.frame_count & 0xFFFF) << 108
                | (self.last_seen & 0x7FF) << 124)

    @classmethod
    def from_data(cls, data):
        return cls(valid=bool(data & 1), encap=(data >> 1) & 3, port=(data >> 3) & 3,
                   any_port=bool(data >> 5 & 1), key=(data >> 12) & ((1 << 96) - 1),
                   frame_count=(data >> 108) & 0xFFFF, last_seen=(data >> 124) & 0x7FF)


def pppoe_key(client_mac):
    return int.from_bytes(frames.mac(client_mac), "big")


def l2tp_key(lac_address, tunnel):
    return int.from_bytes(frames.ip_address(lac_address), "big") << 16 | tunnel


def l2tpv3_key(lac_address, cookie=b""):
    # a 4-byte cookie fills key bits 31:0 and leaves bits 63:32 zero
    return int.from_bytes(frames.ip_address(lac_address), "big") << 64 | int.from_bytes(bytes(cookie), "big")


class ContextTable:
    def __init__(self):
        self.codes = {}

    def copy(self):
        return copy.deepcopy(self)

    def write(self, index, context, flip_bits=()):
        code = encode(context.data())
        for bit in flip_bits:
            code ^= 1 << bit
        self.codes[index] = code

    def read(self, index):
        return self.codes.get(index, 0)

    def image(self):
        lines = []
        for index in sorted(self.codes):
            code = self.codes[index]
            if code == 0:
                continue
            for word, value in enumerate(code_words(code)):
                lines.append((index << 2 | word, value))
        return lines

    @classmethod
    def from_image(cls, lines):
        table = cls()
        for address, value in lines:
            index, word = address >> 2, address & 3
            table.codes[index] = table.codes.get(index, 0) | value << (36 * word)
        return table

    def scrub(self):
        """Write back corrected contexts and return the counts of corrected and uncorrectable ones."""
        corrected = uncorrectable = 0
        for index, code in self.codes.items():
            data, status = decode(code)
            if status == "corrected":
                self.codes[index] = encode(data)
                corrected += 1
            elif status == "uncorrectable":
                uncorrectable += 1
        return corrected, uncorrectable

    def lookup(self, index, encap, port, key, flip_mask=0):
        """Return (verdict, corrected) with verdict 'pass', 'uncorrectable', 'invalid' or 'mismatch'."""
        data, status = decode(self.read(index) ^ flip_mask)
        if status == "uncorrectable":
            return "uncorrectable", False
        context = Context.from_data(data)
        context.frame_count = (context.frame_count + 1) & 0xFFFF
        self.codes[index] = encode(context.data())
        corrected = status == "corrected"
        if not context.valid:
            return "invalid", corrected
        if context.encap != encap or (context.port != port and not context.any_port) or context.key != key:
            return "mismatch", corrected
        return "pass", corrected


# registers

REGISTER_ADDRESSES = {
    "CONTROL": 0x0002,
    "MAX_FRAME_LENGTH": 0x0010,
    "L2TP_PORT": 0x0011,
    "EXCEPTION_QUEUE": 0x0012,
    "HASH_SEED": 0x0013,
    "HOLE_TIMEOUT": 0x0014,
    "STEER_ETHERTYPE": 0x0015,
    "PORT_SHARE": 0x0016,
    "REASSEMBLY_CELL_LIMIT": 0x0017,
    "L2TPV3_SESSION_PREFIX": 0x0018,
    "INJECT_CONTROL": 0x0300,
    "INJECT_BIT_A": 0x0301,
    "INJECT_BIT_B": 0x0302,
}
L2TPV3_CONTROL_BASE = 0x001C
WORKER_ADDRESS_BASE = 0x0020
QUEUE_MAP_BASE = 0x0100
QUEUE_MAP_PENDING = 0x0008
CONTROL_RESET = 0xFF0
TAGGER_PAUSE = 0x1

L2TPV3_ENABLE = 0x1
L2TPV3_SUBLAYER = 0x8
COOKIE_CODES = {0: 0, 4: 1, 8: 2}
COOKIE_BYTES = {0: 0, 1: 4, 2: 8}

INJECT_OFF = 0
INJECT_ONE = 1
INJECT_TWO = 2
INJECT_RANDOM = 3


def reset_destination(port):
    return 0x026662000000 | port


def reset_source(port):
    return 0x026662000100 | port


@dataclass
class Registers:
    control: int = CONTROL_RESET
    max_frame_length: int = frames.MAX_FRAME
    l2tp_port: int = frames.L2TP_PORT
    exception_queue: int = 255
    hash_seed: int = 0
    hole_timeout: int = 112
    steer_ethertype: int = frames.ETHERTYPE_STEERING
    port_share: int = 294
    reassembly_cell_limit: int = 128
    worker_destination: list = field(default_factory=lambda: [reset_destination(w) for w in range(WORKER_PORTS)])
    worker_source: list = field(default_factory=lambda: [reset_source(w) for w in range(WORKER_PORTS)])
    queue_map: list = field(default_factory=lambda: [queue % WORKER_PORTS for queue in range(QUEUES)])
    inject_control: int = 0
    inject_bit_a: int = 0
    inject_bit_b: int = 0
    l2tpv3_prefix: int = 0
    l2tpv3_control: list = field(default_factory=lambda: [0] * ACCESS_PORTS)

    def frame_limit(self):
        return min(self.max_frame_length, frames.MAX_FRAME)

    def l2tpv3(self, port):
        """L2TPv3 settings of an access port, or None while the port does not take L2TPv3."""
        control = self.l2tpv3_control[port]
        if not control & L2TPV3_ENABLE:
            return None
        return L2tpv3Settings(COOKIE_BYTES[control >> 1 & 3], bool(control & L2TPV3_SUBLAYER), self.l2tpv3_prefix)

    def write(self, address, value):
        value &= 0xFFFFFFFF
        names = {address: name for name, address in REGISTER_ADDRESSES.items()}
        if address in names:
            name = names[address]
            if name == "CONTROL":
                self.control = value & 0xFF1
            elif name == "MAX_FRAME_LENGTH":
                self.max_frame_length = min(value, frames.MAX_FRAME)
            elif name == "L2TP_PORT":
                self.l2tp_port = value & 0xFFFF
            elif name == "EXCEPTION_QUEUE":
                self.exception_queue = value & 0xFF
            elif name == "HASH_SEED":
                self.hash_seed = value & 0xFFFF
            elif name == "HOLE_TIMEOUT":
                self.hole_timeout = min(max(value, 85), 126)
            elif name == "STEER_ETHERTYPE":
                self.steer_ethertype = value & 0xFFFF
            elif name == "PORT_SHARE":
                self.port_share = value & 0x7FF
            elif name == "REASSEMBLY_CELL_LIMIT":
                self.reassembly_cell_limit = min(value, REASSEMBLY_CELL_LIMIT_MAX)
            elif name == "INJECT_CONTROL":
                self.inject_control = value & 0xF
            elif name == "INJECT_BIT_A":
                self.inject_bit_a = value & 0xFF
            elif name == "INJECT_BIT_B":
                self.inject_bit_b = value & 0xFF
            elif name == "L2TPV3_SESSION_PREFIX":
                self.l2tpv3_prefix = value & 0xFFFF
        elif L2TPV3_CONTROL_BASE <= address < L2TPV3_CONTROL_BASE + ACCESS_PORTS:
            # a cookie length of 3 reads back as 2
            value &= 0xF
            if value >> 1 & 3 == 3:
                value &= ~0x2
            self.l2tpv3_control[address - L2TPV3_CONTROL_BASE] = value
        elif WORKER_ADDRESS_BASE <= address < WORKER_ADDRESS_BASE + 4 * WORKER_PORTS:
            port, part = divmod(address - WORKER_ADDRESS_BASE, 4)
            addresses = self.worker_destination if part < 2 else self.worker_source
            if part % 2 == 0:
                addresses[port] = (addresses[port] & 0xFFFFFFFF) | (value & 0xFFFF) << 32
            else:
                addresses[port] = (addresses[port] & 0xFFFF00000000) | value
        elif QUEUE_MAP_BASE <= address < QUEUE_MAP_BASE + QUEUES:
            self.queue_map[address - QUEUE_MAP_BASE] = value & 3
        elif address == QUEUE_MAP_PENDING:
            pass
        else:
            raise ValueError(f"register write to 0x{address:04x} is not modelled")


@dataclass(frozen=True)
class L2tpv3Settings:
    cookie_bytes: int = 0
    sublayer: bool = False
    prefix: int = 0

    @property
    def header_bytes(self):
        """Session ID, cookie and sublayer."""
        return 4 + self.cookie_bytes + (4 if self.sublayer else 0)


def l2tpv3_control(enable=True, cookie_bytes=0, sublayer=False):
    return (L2TPV3_ENABLE if enable else 0) | COOKIE_CODES[cookie_bytes] << 1 | (L2TPV3_SUBLAYER if sublayer else 0)


def l2tpv3_writes(prefix, settings):
    """Writes of the session prefix and of L2TPV3_CONTROL of the ports given as {port: (cookie bytes, sublayer)}."""
    writes = [(REGISTER_ADDRESSES["L2TPV3_SESSION_PREFIX"], prefix)]
    for port, (cookie_bytes, sublayer) in sorted(settings.items()):
        writes.append((L2TPV3_CONTROL_BASE + port, l2tpv3_control(True, cookie_bytes, sublayer)))
    return writes


def worker_address_writes(port, destination=None, source=None):
    writes = []
    for offset, address in ((0, destination), (2, source)):
        if address is not None:
            writes.append((WORKER_ADDRESS_BASE + 4 * port + offset, address >> 32))
            writes.append((WORKER_ADDRESS_BASE + 4 * port + offset + 1, address & 0xFFFFFFFF))
    return writes


def hash_seed_writes(seed):
    # the windows are empty before traffic, so the status poll of the host procedure is already satisfied
    return [(REGISTER_ADDRESSES["CONTROL"], CONTROL_RESET | TAGGER_PAUSE), (REGISTER_ADDRESSES["HASH_SEED"], seed),
            (REGISTER_ADDRESSES["CONTROL"], CONTROL_RESET)]


def queue_hash(index, seed):
    mixed = (index ^ seed) & 0xFFFF
    return (mixed & 0xFF) ^ (mixed >> 8)


# access mac

# a frame of four bytes or fewer after the FCS cannot be told from a status word
SHORTEST_DELIVERED = 5


def access_enabled(registers, port):
    return bool(registers.control >> (4 + port) & 1)


def dropped_whole(wire, enabled=True):
    """True when the mac drops the frame before the parser sees it."""
    return not enabled or len(wire) - frames.FCS_BYTES < SHORTEST_DELIVERED


@dataclass
class RxStatus:
    length: int
    fcs_error: bool = False
    too_long: bool = False
    too_short: bool = False
    phy_error: bool = False

    @property
    def bad(self):
        return self.fcs_error or self.too_long or self.too_short or self.phy_error


def receive(wire, limit, phy_error=False):
    """Bytes the mac delivers to the parser, and the status word that follows them."""
    wire = bytes(wire)
    if len(wire) > limit:
        delivered = wire[:limit - frames.FCS_BYTES]
        return delivered, RxStatus(len(delivered), too_long=True, phy_error=phy_error)
    delivered = wire[:-frames.FCS_BYTES]
    status = RxStatus(len(delivered), fcs_error=not frames.fcs_ok(wire),
                      too_short=len(wire) < frames.MIN_FRAME, phy_error=phy_error)
    return delivered, status


# outer-header parser

class Truncated(Exception):
    pass


@dataclass
class Parse:
    outcome: str                 # tagged, pfc_drop, malformed
    frame_class: int = 0
    encap: int = ENCAP_NONE
    index: int = 0
    protocol: int = 0
    key: int = 0
    header_end: int = 0          # bytes of the frame read before the tag request
    packet: bytes = b""
    short: bool = False
    fragment: "Fragment" = None  # udp fragment fields, for the reassembly


@dataclass
class Fragment:
    key: tuple                   # outer source, destination, identification and protocol
    offset: int                  # in bytes
    more: bool
    payload: bytes               # ip payload delivered, up to the total length
    payload_length: int          # ip payload that the total length gives
    header_bytes: int            # ethernet, vlan and ip header bytes

    @property
    def first(self):
        return self.offset == 0 and self.more


def _word(frame, position):
    if position + 2 > len(frame):
        raise Truncated
    return frame[position] << 8 | frame[position + 1]


def _byte(frame, position):
    if position >= len(frame):
        raise Truncated
    return frame[position]


def _bytes(frame, position, count):
    if position + count > len(frame):
        raise Truncated
    return frame[position:position + count]


def parse(frame, l2tp_port=frames.L2TP_PORT, l2tpv3=None):
    """l2tpv3 holds the port's L2tpv3Settings at the frame start, None while the port does not take L2TPv3."""
    try:
        return _parse(bytes(frame), l2tp_port, l2tpv3)
    except Truncated:
        return Parse("malformed")


def _exception(frame, frame_class, header_end, ip_end=None):
    short = ip_end is not None and len(frame) < ip_end
    return Parse("tagged", frame_class=frame_class, header_end=header_end, packet=frame, short=short)


def _parse(frame, l2tp_port, l2tpv3):
    position = 12
    ethertype = _word(frame, position)
    position += 2
    for _ in range(2):
        if ethertype not in frames.TPIDS:
            break
        ethertype = _word(frame, position + 2)
        position += 4

    if ethertype == frames.ETHERTYPE_PPPOE_SESSION:
        return _parse_pppoe(frame, position)
    if ethertype == frames.ETHERTYPE_IPV4:
        return _parse_ipv4(frame, position, l2tp_port, l2tpv3)
    if ethertype == frames.ETHERTYPE_PPPOE_DISCOVERY:
        return _exception(frame, CLASS_PPPOE_DISCOVERY, position)
    if ethertype == frames.ETHERTYPE_ARP:
        return _exception(frame, CLASS_ARP, position)
    return _exception(frame, CLASS_OTHER, position)


def _session_class(protocol):
    return CLASS_SESSION_DATA if protocol < 0x8000 else CLASS_SESSION_CONTROL


def _parse_pppoe(frame, position):
    version_type = _byte(frame, position)
    code = _byte(frame, position + 1)
    session = _word(frame, position + 2)
    length = _word(frame, position + 4)
    if version_type != 0x11 or code != 0:
        return Parse("malformed")
    if _byte(frame, position + 6) & 1:
        return Parse("pfc_drop")
    protocol = _word(frame, position + 6)
    if length < 2:
        return Parse("malformed")
    start = position + 8
    end = position + 6 + length
    return Parse("tagged", frame_class=_session_class(protocol), encap=ENCAP_PPPOE, index=session,
                 protocol=protocol_code(protocol), key=int.from_bytes(frame[6:12], "big"),
                 header_end=start, packet=frame[start:end], short=len(frame) < end)


def _parse_ipv4(frame, ip, l2tp_port, l2tpv3):
    version_ihl = _byte(frame, ip)
    version, ihl = version_ihl >> 4, version_ihl & 0xF
    if version != 4 or ihl < 5:
        return Parse("malformed")
    total_length = _word(frame, ip + 2)
    flags_offset = _word(frame, ip + 6)
    # a later fragment has no udp header and may carry a single byte
    if total_length < ihl * 4 + (1 if flags_offset & 0x1FFF else 8):
        return Parse("malformed")
    ip_end = ip + total_length
    protocol = _byte(frame, ip + 9)
    if protocol != frames.IP_UDP and (protocol != frames.IP_L2TPV3 or l2tpv3 is None):
        return _exception(frame, CLASS_OTHER, ip + 10, ip_end)
    udp = ip + ihl * 4
    fragment = None
    if flags_offset & 0x3FFF:
        # the reassembly key needs both addresses, and the payload starts after the options
        _byte(frame, udp - 1)
        fragment = Fragment(key=(frame[ip + 12:ip + 16], frame[ip + 16:ip + 20], _word(frame, ip + 4), protocol),
                            offset=(flags_offset & 0x1FFF) * 8, more=bool(flags_offset & 0x2000),
                            payload=frame[udp:ip_end], payload_length=total_length - ihl * 4, header_bytes=udp)
        if not fragment.first:
            return _fragment_exception(frame, udp, ip_end, fragment)
    if protocol == frames.IP_L2TPV3:
        return _parse_l2tpv3(frame, ip, udp, ip_end, fragment, l2tpv3)
    if _word(frame, udp + 2) != l2tp_port:
        return _fragment_exception(frame, udp + 4, ip_end, fragment, CLASS_OTHER)

    l2tp = udp + 8
    flags = _word(frame, l2tp)
    if flags & frames.L2TP_TYPE or flags & 0xF != 2:
        # A parse that ends at the flags is compared with the ipv4 end there. A data header goes on to
        # the ppp header, whose tests compare their own bytes with the ipv4 end.
        if l2tp + 2 > ip_end:
            return Parse("malformed")
        frame_class = CLASS_L2TP_CONTROL if flags & frames.L2TP_TYPE else CLASS_OTHER
        return _fragment_exception(frame, l2tp + 2, ip_end, fragment, frame_class)
    position = l2tp + 2
    if flags & frames.L2TP_LENGTH:
        position += 2
    tunnel = _word(frame, position)
    session = _word(frame, position + 2)
    position += 4
    if flags & frames.L2TP_SEQUENCE:
        position += 4
    if flags & frames.L2TP_OFFSET:
        position += 2 + _word(frame, position)

    key = int.from_bytes(frame[ip + 12:ip + 16], "big") << 16 | tunnel
    return _parse_ppp(frame, position, ip_end, ENCAP_L2TPV2, session, key, fragment)


def _parse_ppp(frame, position, ip_end, encap, index, key, fragment):
    """PPP frame inside L2TP: optional address and control, the protocol, and the packet to the IPv4 end."""
    if _byte(frame, position) == 0xFF:
        if _byte(frame, position + 1) != 0x03:
            return Parse("malformed")
        position += 2
    if _byte(frame, position) & 1:
        return Parse("pfc_drop" if position < ip_end else "malformed")
    protocol = _word(frame, position)
    start = position + 2
    if start > ip_end:
        return Parse("malformed")
    return Parse("tagged", frame_class=_session_class(protocol), encap=encap, index=index,
                 protocol=protocol_code(protocol), key=key, header_end=start, packet=frame[start:ip_end],
                 short=len(frame) < ip_end, fragment=fragment)


# longest PPP header, address and control with the protocol, for the length test of a first fragment
PPP_HEADER_LONGEST = 4


def _parse_l2tpv3(frame, ip, data, ip_end, fragment, settings):
    session = int.from_bytes(_bytes(frame, data, 4), "big")
    decided = data + 4

    # session ID 0 is tested before the prefix
    if session == 0:
        return _fragment_exception(frame, decided, ip_end, fragment, CLASS_L2TP_CONTROL)
    if session >> 16 != settings.prefix:
        return _fragment_exception(frame, decided, ip_end, fragment, CLASS_OTHER)
    if fragment is not None and fragment.payload_length < settings.header_bytes + PPP_HEADER_LONGEST:
        return _fragment_exception(frame, decided, ip_end, fragment)

    cookie = _bytes(frame, data + 4, settings.cookie_bytes)
    key = int.from_bytes(frame[ip + 12:ip + 16], "big") << 64 | int.from_bytes(cookie, "big")
    return _parse_ppp(frame, data + settings.header_bytes, ip_end, ENCAP_L2TPV3, session & 0xFFFF, key, fragment)


def _fragment_exception(frame, header_end, ip_end, fragment, frame_class=CLASS_FRAGMENT):
    result = _exception(frame, CLASS_FRAGMENT if fragment else frame_class, header_end, ip_end)
    result.fragment = fragment
    return result


# outer fragment reassembly

REASSEMBLY_ENTRIES = 32
REASSEMBLY_OWN_ENTRIES = 4
REASSEMBLY_SHARED = range(ACCESS_PORTS * REASSEMBLY_OWN_ENTRIES, REASSEMBLY_ENTRIES)
REASSEMBLY_SEGMENTS = 8
REASSEMBLY_CELL_LIMIT_MAX = 128
START_OFFSET_MAX = 63
TICK_CYCLES = 256
TIMEOUT_TICKS = 36
CORE_MHZ = 90
# the timer counts whole ticks of a free-running counter, so it expires after 35 to 36 ticks; the
# margin covers the receive fifo and clock crossing between the wire and the parser
TIMEOUT_EARLIEST = (TIMEOUT_TICKS - 1) * TICK_CYCLES * 1000 // (CORE_MHZ * BYTE_NS)
TIMEOUT_LATEST = -(-TIMEOUT_TICKS * TICK_CYCLES * 1000 // (CORE_MHZ * BYTE_NS))
TIMER_MARGIN = 125
# the unit serves an entry that falls due alone within 2.4 us, behind the job in service and four parser jobs
TIMER_SERVICE = 300
# ethernet and ipv4 headers without vlan tags or options
SHORTEST_HEADERS = 34
# Receive fifo, clock crossing, parser and the queue in front of the unit delay the requests and segment
# reports of each port by a different amount below a microsecond. The model takes every port early or late by
# this many byte times and keeps an outcome only when all these orders agree.
PORT_SKEW = 125


def cell_count(length):
    return -(-length // CELL_BYTES)


class Uncertain(RuntimeError):
    pass


@dataclass(eq=False)
class FragmentJob:
    """A fragment that takes part in reassembly, with the fields of its request and segment report."""
    outcome: "Outcome"
    sequence: int
    request_time: int            # decision on the wire, byte times
    report_time: int             # end of the frame on the wire
    key: tuple
    offset: int                  # in bytes
    more: bool
    payload_length: int
    payload: bytes               # delivered ip payload, up to the total length
    first: bool
    session: bool = False
    start_offset: int = 0
    header: bytes = b""          # ethernet, vlan and ip header bytes of a first fragment
    stored: int = 0              # bytes of its segment
    bad: bool = False
    stored_short: bool = False   # shorter than its ip total length
    no_cell: bool = False
    parse: Parse = None
    delivered: bytes = b""

    @property
    def port(self):
        return self.outcome.arrival.port

    @property
    def cells(self):
        return cell_count(self.stored)

    @property
    def end(self):
        return self.offset + self.payload_length


def fragment_job(outcome, delivered, sequence):
    result = outcome.parse
    fragment = result.fragment
    arrival = outcome.arrival
    first = fragment.offset == 0
    header_bytes = fragment.header_bytes
    job = FragmentJob(outcome, sequence, arrival.start + PREAMBLE_BYTES + result.header_end,
                      arrival.start + PREAMBLE_BYTES + len(arrival.wire), fragment.key, fragment.offset,
                      fragment.more, fragment.payload_length, fragment.payload, first)
    payload_stored = min(fragment.payload_length, max(0, len(delivered) - header_bytes))
    job.stored_short = payload_stored < fragment.payload_length
    job.bad = outcome.status.bad or job.stored_short
    job.stored = payload_stored
    job.parse = result
    job.delivered = delivered
    if first:
        start_offset = result.header_end - header_bytes
        job.session = result.encap in (ENCAP_L2TPV2, ENCAP_L2TPV3) and start_offset <= START_OFFSET_MAX
        job.header = delivered[:header_bytes]
        if job.session:
            job.start_offset = start_offset
            job.stored = TAG_BYTES + payload_stored
        else:
            # the pad puts the ip payload on a word boundary
            job.start_offset = -header_bytes % 8
            job.stored = TAG_BYTES + job.start_offset + header_bytes + payload_stored
    return job


class Datagram:
    def __init__(self, key, opened, port):
        self.key = key
        self.opened = opened         # request time of the opening fragment, with its port's delay
        self.port = port             # port of the opening fragment
        self.state = "open"
        self.segments = []           # fragments answered store, pending or reported
        self.reported = set()
        self.pending = 0
        self.timer_ended = False

    @property
    def first(self):
        return next((job for job in self.segments if job.first), None)

    @property
    def end(self):
        return next((job.end for job in self.segments if not job.more), None)


class ReassemblyUnit:
    """The card's reassembly unit for one order of the ports' events and one timer length."""

    def __init__(self, card, timeout, delays):
        self.card = card
        self.timeout = timeout
        self.delays = delays
        self.entries = [None] * REASSEMBLY_ENTRIES
        self.held = [0] * ACCESS_PORTS
        self.counts = {}
        self.actions = {}
        self.entry_of = {}
        self.completed = {}
        self.expired = set()
        self.held_before = {}
        self.cell_limit = card.registers.reassembly_cell_limit
        self.frame_limit = card.registers.frame_limit()

    def count(self, number):
        self.counts[number] = self.counts.get(number, 0) + 1

    def run(self, jobs):
        events = []
        for job in jobs:
            delay = self.delays[job.port]
            events.append((job.request_time + delay, job.port, job.sequence, 0, job))
            events.append((job.report_time + delay, job.port, job.sequence, 1, job))
        events.sort(key=lambda event: event[:4])
        for time, _, _, kind, job in events:
            self.expire(time)
            if kind == 0:
                self.request(job, time)
            elif self.actions[job] == "store":
                self.report(job)
        self.expire(None)
        return self

    def signature(self):
        return (tuple(sorted((job.sequence, action) for job, action in self.actions.items())),
                tuple(sorted((job.sequence, packet) for job, (packet, _) in self.completed.items())),
                tuple(sorted(self.counts.items())))

    # timer

    def expire(self, time):
        for datagram in self.entries:
            if datagram is None or datagram.timer_ended:
                continue
            if time is None or time - datagram.opened >= self.timeout:
                datagram.timer_ended = True
                if datagram.state == "open":
                    self.expired.update(job for job in datagram.segments if job not in datagram.reported)
                    self.drop(datagram, CNT_REASSEMBLY_TIMEOUTS, datagram.port)
                self.release(datagram)

    def release(self, datagram):
        if datagram.state == "dropped" and datagram.timer_ended and not datagram.pending:
            self.entries[self.entries.index(datagram)] = None

    # requests

    def allocate(self, port):
        own = range(port * REASSEMBLY_OWN_ENTRIES, (port + 1) * REASSEMBLY_OWN_ENTRIES)
        for number in list(own) + list(REASSEMBLY_SHARED):
            if self.entries[number] is None:
                return number
        for number in list(own) + list(REASSEMBLY_SHARED):
            datagram = self.entries[number]
            if datagram.state == "dropped" and not datagram.pending:
                return number
        return None

    def request(self, job, time):
        datagram = next((datagram for datagram in self.entries
                         if datagram is not None and datagram.key == job.key), None)
        if datagram is None:
            number = self.allocate(job.port)
            if number is None:
                self.actions[job] = "whole"
                return
            datagram = Datagram(job.key, time, job.port)
            self.entries[number] = datagram
        self.entry_of[job] = datagram
        if datagram.state != "open":
            self.actions[job] = "discard"
            return
        cause = self.check(datagram, job)
        if cause is not None:
            self.actions[job] = "discard"
            self.drop(datagram, cause, job.port)
            return
        self.actions[job] = "store"
        datagram.segments.append(job)
        datagram.pending += 1
        self.held_before[job] = self.held[job.port]

    def check(self, datagram, job):
        if job.more and job.payload_length % 8:
            return CNT_REASSEMBLY_OVERLAP_DROPS
        if len(datagram.segments) >= REASSEMBLY_SEGMENTS:
            return CNT_REASSEMBLY_OVERLAP_DROPS
        if any(job.offset < other.end and other.offset < job.end for other in datagram.segments):
            return CNT_REASSEMBLY_OVERLAP_DROPS
        end = datagram.end
        if not job.more:
            if end is not None or any(other.end > job.end for other in datagram.segments):
                return CNT_REASSEMBLY_OVERLAP_DROPS
        elif end is not None and job.end > end:
            return CNT_REASSEMBLY_OVERLAP_DROPS
        # the furthest end so far with the first fragment's headers, or the shortest ones while it is unknown
        first = job if job.first else datagram.first
        header_bytes = len(first.header) if first is not None else SHORTEST_HEADERS
        reach = max([job.end] + [other.end for other in datagram.segments])
        if reach + header_bytes + frames.FCS_BYTES > self.frame_limit:
            return CNT_REASSEMBLY_LIMIT_DROPS
        return None

    def drop(self, datagram, cause, port):
        if cause is not None:
            self.count(cause)
        self.count(CNT_REASSEMBLY_DROPS + port)
        for job in datagram.reported:
            self.held[job.port] -= job.cells
        datagram.state = "dropped"
        datagram.reported = set()

    # segment reports

    def report(self, job):
        datagram = self.entry_of[job]
        datagram.pending -= 1
        if datagram.state != "open":
            if job in self.expired:
                self.count(CNT_REASSEMBLY_EXPIRED_FRAGMENTS)
            self.release(datagram)
            return

        # every other port's completions and drops only lower the held cells while the segment is stored
        limit = self.held[job.port] + job.cells > self.cell_limit
        if limit != (self.held_before[job] + job.cells > self.cell_limit):
            raise Uncertain(f"port {job.port}: whether fragment {job.outcome.arrival.number} passes "
                            "REASSEMBLY_CELL_LIMIT depends on when another port's datagram ends")
        if limit or job.bad or job.no_cell:
            self.drop(datagram, CNT_REASSEMBLY_LIMIT_DROPS if limit else None, job.port)
            self.release(datagram)
            return
        datagram.reported.add(job)
        self.held[job.port] += job.cells
        if self.complete(datagram):
            for other in datagram.segments:
                self.held[other.port] -= other.cells
            self.entries[self.entries.index(datagram)] = None
            datagram.state = "complete"
            self.completed[job] = self.join(datagram)

    @staticmethod
    def complete(datagram):
        end = datagram.end
        if end is None or datagram.first is None or len(datagram.reported) != len(datagram.segments):
            return False
        covered = 0
        for job in sorted(datagram.segments, key=lambda job: job.offset):
            if job.offset != covered:
                return False
            covered = job.end
        return covered == end

    @staticmethod
    def join(datagram):
        payload = b"".join(job.payload for job in sorted(datagram.segments, key=lambda job: job.offset))
        first = datagram.first
        if first.session:
            return payload[first.start_offset:], first
        return first.header + payload, first


# card

@dataclass
class Arrival:
    port: int
    number: int                  # position in the port's stimulus
    wire: bytes
    idle: int = 12
    phy_error_at: int = None     # byte offset with RX_ER, or None
    start: int = 0               # preamble start, byte times from time zero
    tag_time: int = 0
    label: str = ""


@dataclass
class Outcome:
    arrival: Arrival
    status: RxStatus
    parse: Parse
    order: int = None            # position in the global tagging order
    queue: int = None
    seq: int = None
    verdict: str = None
    corrected: bool = False
    worker_port: int = None
    output: bytes = None
    reassembly: str = None       # taken, or the fragment whose segment completed a datagram (completed, refused)

    @property
    def bad_end(self):
        return self.status.bad or self.parse.short


def schedule(streams):
    """Fill in start times of each port's stimulus from its idle gaps."""
    for port, stream in enumerate(streams):
        time = 0
        for number, arrival in enumerate(stream):
            arrival.port = port
            arrival.number = number
            arrival.start = time + arrival.idle
            time = arrival.start + PREAMBLE_BYTES + len(arrival.wire)


# A write of the L2TPv3 settings during traffic applies from the next frame start of each port. The host's
# transfer and the crossing from the wire to the parser leave the frames that start this close to the write,
# in byte times before and after it, uncertain.
WRITE_BEFORE = 125
WRITE_AFTER = 375
FRAME_START_REGISTERS = {REGISTER_ADDRESSES["L2TPV3_SESSION_PREFIX"]} | \
    {L2TPV3_CONTROL_BASE + port for port in range(ACCESS_PORTS)}
# A write placed inside a frame lands after the frame's start and before its header decision, which the
# testbench checks. Byte times from the start of the frame's preamble within which the decision falls.
DECISION_LATEST = 256


class Card:
    def __init__(self, registers=None, contexts=None):
        self.registers = registers or Registers()
        self.contexts = (contexts or ContextTable()).copy()
        self.next_seq = [0] * QUEUES
        self.counters = [0] * 128
        self.uncertain = set()
        self.outcomes = []
        self.tagged = []
        self.injector_armed = False
        self.scrubbed = False
        self.timed_writes = []
        self.frame_writes = []

    def write_at(self, time, writes):
        """Register writes during traffic, at a time in byte times from time zero. Only the L2TPv3 settings,
        which each port samples at a frame start, are modelled."""
        for address, value in writes:
            if address not in FRAME_START_REGISTERS:
                raise NotImplementedError(f"a write of register 0x{address:04x} during traffic is not modelled")
            self.timed_writes.append((time, address, value))
        self.timed_writes.sort(key=lambda write: write[0])

    def write_in_frame(self, port, number, writes):
        """Register writes that land between the start of frame number of the port at its parser and the frame's
        header decision. That frame keeps the settings it started with, and the port's later frames take the new
        ones."""
        for address, value in writes:
            if address not in FRAME_START_REGISTERS:
                raise NotImplementedError(f"a write of register 0x{address:04x} during traffic is not modelled")
            self.frame_writes.append((port, number, address, value))

    def frame_settings(self, arrival, streams):
        """The port's L2TPv3 settings for a frame, with writes placed inside frames. A frame of another port that
        starts too close to such a write has no certain outcome."""
        registers = copy.deepcopy(self.registers)
        port = arrival.port
        before = registers.l2tpv3(port)
        for trigger_port, number, address, value in self.frame_writes:
            trigger = streams[trigger_port][number]
            if trigger_port == port:
                applied = arrival.number > number
            elif arrival.start <= trigger.start - WRITE_BEFORE:
                applied = False
            elif arrival.start >= trigger.start + DECISION_LATEST + WRITE_AFTER:
                applied = True
            else:
                applied = None
            if not applied:
                copy_registers = copy.deepcopy(registers)
                copy_registers.write(address, value)
                if applied is None and copy_registers.l2tpv3(port) != before:
                    raise RuntimeError(f"port {port}: a frame starts {arrival.start - trigger.start} byte times "
                                       f"after frame {number} of port {trigger_port}, inside which its L2TPv3 "
                                       "settings change, so its outcome is not certain")
                continue
            registers.write(address, value)
            before = registers.l2tpv3(port)
        return before

    def settings_at(self, port, start):
        """The port's L2TPv3 settings for a frame whose preamble starts at the given time."""
        registers = copy.deepcopy(self.registers)
        before = registers.l2tpv3(port)
        for time, address, value in self.timed_writes:
            if time >= start + WRITE_BEFORE:
                break
            registers.write(address, value)
            after = registers.l2tpv3(port)
            if after != before and time + WRITE_AFTER > start:
                raise RuntimeError(f"port {port}: a frame starts {start - time} byte times after a write of its "
                                   "L2TPv3 settings, whose outcome is not certain")
            before = after
        return before

    def parse_arrival(self, arrival, delivered):
        registers = self.registers
        if self.timed_writes and self.frame_writes:
            raise NotImplementedError("timed writes and writes inside frames in one run are not modelled")
        if self.frame_writes:
            settings = self.frame_settings(arrival, self.streams)
        elif self.timed_writes:
            settings = self.settings_at(arrival.port, arrival.start)
        else:
            settings = registers.l2tpv3(arrival.port)
        return parse(delivered, registers.l2tp_port, settings)

    def apply_timed_writes(self):
        for _, address, value in self.timed_writes:
            self.registers.write(address, value)
        for _, _, address, value in self.frame_writes:
            self.registers.write(address, value)
        self.timed_writes = []
        self.frame_writes = []

    def count(self, number, amount=1):
        self.counters[number] += amount

    def scrub(self):
        corrected, uncorrectable = self.contexts.scrub()
        self.count(CNT_LOOKUP_BASE + CNT_SCRUB_CORRECTED, corrected)
        self.count(CNT_LOOKUP_BASE + CNT_SCRUB_UNCORRECTABLE, uncorrectable)
        self.scrubbed = True

    def write_registers(self, writes):
        for address, value in writes:
            self.registers.write(address, value)
            if address == REGISTER_ADDRESSES["INJECT_CONTROL"] and value & 3 and not value & 8:
                self.injector_armed = True
        if self.registers.inject_control & 4 and self.registers.inject_control & 3:
            raise NotImplementedError("injection into lookup write data is not modelled")
        if self.registers.inject_control & 3 == INJECT_RANDOM:
            raise NotImplementedError("random injection is not modelled")

    def injection(self):
        registers = self.registers
        mode = registers.inject_control & 3
        if mode == INJECT_OFF or not (registers.inject_control & 8 or self.injector_armed):
            return 0
        self.injector_armed = False
        self.count(CNT_LOOKUP_BASE + CNT_INJECTED)
        mask = 0
        bits = [registers.inject_bit_a] + ([registers.inject_bit_b] if mode == INJECT_TWO else [])
        for bit in bits:
            if bit < CODE_BITS:
                mask ^= 1 << bit
        return mask

    def output_frame(self, worker_port, tag, packet):
        registers = self.registers
        frame = (registers.worker_destination[worker_port].to_bytes(6, "big")
                 + registers.worker_source[worker_port].to_bytes(6, "big")
                 + registers.steer_ethertype.to_bytes(2, "big") + tag + packet)
        return frames.append_fcs(frames.pad(frame))

    def run(self, streams):
        """streams: one list of Arrival per access port, in wire order."""
        if not self.scrubbed:
            self.scrub()
        schedule(streams)
        self.streams = streams
        registers = self.registers
        jobs = []
        for port, stream in enumerate(streams):
            for arrival in stream:
                if self.discarded(arrival) or dropped_whole(arrival.wire, access_enabled(registers, port)):
                    self.count(access_counter(port, CNT_RX_DISCARDS))
                    continue
                delivered, status = receive(arrival.wire, registers.frame_limit(), arrival.phy_error_at is not None)
                status = self.arrival_status(arrival, status)
                result = self.arrival_parse(arrival, self.parse_arrival(arrival, delivered), status)
                outcome = Outcome(arrival, status, result)
                if result.outcome == "tagged" and result.fragment is not None:
                    jobs.append(fragment_job(outcome, delivered, len(jobs)))
                    jobs[-1].no_cell = (port, arrival.number) in self.no_cell
                self.outcomes.append(outcome)
        self.reassemble(jobs)

        for outcome in self.outcomes:
            arrival = outcome.arrival
            self.count_receive(arrival.port, outcome.status, outcome)
            if outcome.parse.outcome == "tagged":
                end = len(arrival.wire) if outcome.reassembly == "completed" else outcome.parse.header_end
                arrival.tag_time = arrival.start + PREAMBLE_BYTES + end
                self.tagged.append(outcome)
        self.apply_timed_writes()

        # tagging order across ports is the order of header end times
        self.tagged.sort(key=lambda outcome: (outcome.arrival.tag_time, outcome.arrival.port))
        for order, outcome in enumerate(self.tagged):
            outcome.order = order
            self.tag(outcome)
        return self.outcomes

    # hooks of the cards that fix timing outcomes for chosen frames
    no_cell = frozenset()
    refused_datagrams = frozenset()

    def discarded(self, arrival):
        return False

    def arrival_status(self, arrival, status):
        return status

    def arrival_parse(self, arrival, result, status):
        return result

    def reassemble(self, jobs):
        """Run the reassembly unit with every port early and late and the timer short and long, and keep the
        outcome only when all of them agree."""
        units = []
        for timeout in (TIMEOUT_EARLIEST - TIMER_MARGIN, TIMEOUT_LATEST + TIMER_SERVICE + TIMER_MARGIN + 1):
            for late in range(1 << ACCESS_PORTS):
                delays = [PORT_SKEW * (late >> port & 1) for port in range(ACCESS_PORTS)]
                units.append(ReassemblyUnit(self, timeout, delays).run(jobs))
                if units[-1].signature() != units[0].signature():
                    raise Uncertain(self.difference(units[0], units[-1]))
        unit = units[0]
        self.reassembly = unit
        for number, amount in unit.counts.items():
            self.count(number, amount)

        for job in jobs:
            outcome = job.outcome
            result = job.parse
            if unit.actions[job] == "whole":
                if result.frame_class != CLASS_FRAGMENT:
                    outcome.parse = _fragment_exception(job.delivered, result.header_end, None, result.fragment)
                    outcome.parse.short = job.stored_short
                continue
            outcome.reassembly = "taken"
            outcome.parse = Parse("reassembly", fragment=result.fragment)
            if job.no_cell:
                if unit.actions[job] != "store":
                    raise ValueError(f"port {outcome.arrival.port} fragment {outcome.arrival.number} stores nothing, "
                                     "so it cannot find the free list empty")
                self.count(access_counter(outcome.arrival.port, CNT_NO_CELL_DROPS))
            if job not in unit.completed:
                continue
            packet, first = unit.completed[job]
            if (outcome.arrival.port, outcome.arrival.number) in self.refused_datagrams:
                outcome.reassembly = "refused"
                continue
            outcome.reassembly = "completed"
            head = first.parse
            if first.session:
                outcome.parse = Parse("tagged", frame_class=head.frame_class, encap=head.encap, index=head.index,
                                      protocol=head.protocol, key=head.key, header_end=len(job.delivered),
                                      packet=packet)
            else:
                outcome.parse = Parse("tagged", frame_class=CLASS_FRAGMENT, header_end=len(job.delivered),
                                      packet=packet)

    @staticmethod
    def difference(one, other):
        for job, action in one.actions.items():
            if other.actions.get(job) != action:
                arrival = job.outcome.arrival
                return (f"port {arrival.port} fragment {arrival.number}: answered {action} or {other.actions.get(job)}, "
                        "depending on timing within the card's tolerance")
        for job in set(one.completed) ^ set(other.completed):
            arrival = job.outcome.arrival
            return f"port {arrival.port} fragment {arrival.number} completes a datagram only in some orders of events"
        return f"reassembly counters {dict(one.counts)} or {dict(other.counts)}, depending on timing"

    def count_receive(self, port, status, outcome):
        result = outcome.parse
        self.count(access_counter(port, CNT_RX_FRAMES))
        if status.fcs_error:
            self.count(access_counter(port, CNT_RX_FCS_ERRORS))
        if status.too_long:
            # a cut frame may also flag an fcs error, so that counter is left open
            self.uncertain.add(access_counter(port, CNT_RX_FCS_ERRORS))
        if status.too_long or status.too_short:
            self.count(access_counter(port, CNT_RX_LENGTH_ERRORS))
        if status.phy_error:
            self.count(access_counter(port, CNT_RX_PHY_ERRORS))
        if outcome.reassembly is not None:
            self.count(CNT_REASSEMBLY_FRAGMENTS + port)
            if outcome.reassembly == "completed":
                self.count(CNT_REASSEMBLED + port)
            elif outcome.reassembly == "refused":
                self.count(CNT_REASSEMBLY_DROPS + port)
        elif result.outcome == "pfc_drop":
            self.count(access_counter(port, CNT_PFC_DROPS))
        elif result.outcome == "malformed":
            self.count(access_counter(port, CNT_MALFORMED_DROPS))
        elif result.encap == ENCAP_PPPOE:
            self.count(access_counter(port, CNT_PPPOE_FRAMES))
        elif result.encap in (ENCAP_L2TPV2, ENCAP_L2TPV3):
            self.count(access_counter(port, CNT_L2TP_FRAMES))
        else:
            self.count(access_counter(port, CNT_EXCEPTION_FRAMES))
            if result.frame_class == CLASS_FRAGMENT:
                self.count(access_counter(port, CNT_FRAGMENTS))

    def tag(self, outcome):
        registers = self.registers
        result = outcome.parse
        port = outcome.arrival.port
        if result.encap == ENCAP_NONE:
            queue = registers.exception_queue
        else:
            queue = queue_hash(result.index, registers.hash_seed)
        outcome.queue = queue
        outcome.seq = self.next_seq[queue]
        self.next_seq[queue] = (outcome.seq + 1) & 0xFFFF

        if result.encap == ENCAP_NONE:
            outcome.verdict = "pass"
        else:
            outcome.verdict, outcome.corrected = self.contexts.lookup(result.index, result.encap, port, result.key,
                                                                      self.injection())
            self.count_lookup(outcome.verdict, outcome.corrected)
            if outcome.verdict != "pass":
                # the entry can be released before its end report arrives
                self.uncertain.add(access_counter(port, CNT_STALE_END_REPORTS))
            if outcome.bad_end:
                # the entry can be released before its verdict arrives
                self.uncertain.add(CNT_WINDOW_BASE + CNT_LATE_VERDICTS)

        if outcome.verdict != "pass" or outcome.bad_end:
            self.count(CNT_WINDOW_BASE + CNT_DROPPED_RELEASES)
            return
        self.count(CNT_WINDOW_BASE + CNT_RELEASED)
        worker_port = registers.queue_map[queue]
        outcome.worker_port = worker_port
        if result.encap == ENCAP_NONE:
            tag = frames.encode_tag(result.frame_class, ENCAP_NONE, 0, queue, outcome.seq, 0, port, 0)
        else:
            tag = frames.encode_tag(result.frame_class, result.encap, int(outcome.corrected), queue, outcome.seq,
                                    result.index, port, result.protocol)
        outcome.output = self.output_frame(worker_port, tag, result.packet)
        self.count(worker_counter(worker_port, CNT_TX_FRAMES))

    def count_lookup(self, verdict, corrected):
        self.count(CNT_LOOKUP_BASE + CNT_LOOKUPS)
        if corrected:
            self.count(CNT_LOOKUP_BASE + CNT_CORRECTED)
        if verdict == "uncorrectable":
            self.count(CNT_LOOKUP_BASE + CNT_UNCORRECTABLE)
        elif verdict == "invalid":
            self.count(CNT_LOOKUP_BASE + CNT_INVALID_CONTEXTS)
        elif verdict == "mismatch":
            self.count(CNT_LOOKUP_BASE + CNT_KEY_MISMATCHES)
        if verdict != "pass":
            self.count(CNT_WINDOW_BASE + CNT_VERDICT_DROPS)

    def deterministic_counters(self, optional=()):
        """Counters whose final value the stimulus decides, by number."""
        return {number: self.counters[number] for number in sorted(COUNTER_NAMES)
                if number not in self.uncertain and (number not in OPTIONAL_COUNTERS or number in optional)}

    def expected(self):
        """Output frames per (worker port, queue), in tagging order."""
        lists = {}
        for outcome in sorted((o for o in self.tagged if o.output is not None),
                              key=lambda o: (o.worker_port, o.queue, o.order)):
            lists.setdefault((outcome.worker_port, outcome.queue), []).append(outcome.output)
        return lists
