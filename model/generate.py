import argparse
import os
import random
import struct
import sys
from dataclasses import dataclass, field

from model import card, frames
from model.card import Arrival, Context, REGISTER_ADDRESSES

# timing guards in byte times of 8 ns
GUARD = 375
RELEASE_LATENCY = 250
WINDOW_LIMIT = card.WINDOW * 3 // 4
SHARE_LIMIT = 192
INTERFRAME_GAP = 12
FIRST_IDLE = 12
PORT_STAGGER = 200

SESSION_KINDS = ["pppoe", "l2tp", "l2tpv3"]
MINIMUM_KINDS = ["pppoe_min", "l2tp_min", "l2tpv3_min"]
EXCEPTION_KINDS = ["discovery", "l2tp_control", "arp", "ethertype", "ipv4_other", "l2tp_version", "third_vlan",
                   "fragment"]
ERROR_KINDS = ["bad_fcs", "runt_tagged", "runt_untagged", "too_long", "rx_error", "pfc_pppoe", "pfc_l2tp",
               "pfc_l2tp_bare", "malformed_pppoe_version", "malformed_pppoe_code", "malformed_ip_version",
               "malformed_ihl", "malformed_total_length", "malformed_address", "malformed_offset", "short_pppoe",
               "short_ipv4"]
# an l2tp datagram sent as two or three outer fragments back to back
REASSEMBLY_KINDS = {"reassembled_two": 2, "reassembled_three": 3, "l2tpv3_reassembled_two": 2,
                    "l2tpv3_reassembled_three": 3}
# exception kinds sent as a datagram of two outer fragments back to back whose first fragment is not session data,
# so that the datagram reaches the exception queue whole as one class 6 frame; l2tpv3_fragment_later and half of
# the fragment datagrams send the last fragment first
EXCEPTION_DATAGRAM_KINDS = {"fragment", "l2tpv3_fragment_outside", "l2tpv3_fragment_control", "l2tpv3_fragment_short",
                            "l2tpv3_fragment_later"}
LOOKUP_KINDS = ["no_context", "invalid_context", "encap_mismatch", "port_mismatch", "key_mismatch", "uncorrectable"]

# L2TPv3 frames outside the session prefix carry other pseudowires, and fragments of them, of control messages
# and of datagrams too short for the header are class 6; l2tpv3_disabled is protocol 115 on a port without L2TPv3
L2TPV3_EXCEPTION_KINDS = ["l2tpv3_control", "ethernet_pseudowire", "hdlc_pseudowire", "l2tpv3_udp_control",
                          "l2tpv3_udp_data", "l2tpv3_fragment_outside", "l2tpv3_fragment_control",
                          "l2tpv3_fragment_short", "l2tpv3_fragment_later"]
L2TPV3_ERROR_KINDS = ["pfc_l2tpv3", "pfc_l2tpv3_bare", "malformed_l2tpv3_address", "malformed_l2tpv3_header",
                      "short_l2tpv3"]
L2TPV3_LOOKUP_KINDS = ["cookie_mismatch", "lac_mismatch", "l2tpv3_encap_mismatch", "l2tpv3_port_mismatch"]
ENCAP_OF_KIND = {"pppoe": card.ENCAP_PPPOE, "l2tp": card.ENCAP_L2TPV2, "l2tpv3": card.ENCAP_L2TPV3,
                 "pppoe_min": card.ENCAP_PPPOE, "l2tp_min": card.ENCAP_L2TPV2, "l2tpv3_min": card.ENCAP_L2TPV3}

# parser outcome and bad end report that each kind must produce
EXPECTED_PARSE = {
    "bad_fcs": ("tagged", True), "runt_tagged": ("tagged", True), "runt_untagged": ("malformed", None),
    "too_long": ("tagged", True), "rx_error": ("tagged", True), "pfc_pppoe": ("pfc_drop", None),
    "pfc_l2tp": ("pfc_drop", None), "pfc_l2tp_bare": ("pfc_drop", None),
    "malformed_pppoe_version": ("malformed", None), "malformed_pppoe_code": ("malformed", None),
    "malformed_ip_version": ("malformed", None), "malformed_ihl": ("malformed", None),
    "malformed_total_length": ("malformed", None), "malformed_address": ("malformed", None),
    "malformed_offset": ("malformed", None), "short_pppoe": ("tagged", True), "short_ipv4": ("tagged", True),
    "pfc_l2tpv3": ("pfc_drop", None), "pfc_l2tpv3_bare": ("pfc_drop", None),
    "malformed_l2tpv3_address": ("malformed", None), "malformed_l2tpv3_header": ("malformed", None),
    "short_l2tpv3": ("tagged", True),
}
EXPECTED_CLASS = {
    "discovery": card.CLASS_PPPOE_DISCOVERY, "l2tp_control": card.CLASS_L2TP_CONTROL, "arp": card.CLASS_ARP,
    "ethertype": card.CLASS_OTHER, "ipv4_other": card.CLASS_OTHER, "l2tp_version": card.CLASS_OTHER,
    "third_vlan": card.CLASS_OTHER, "fragment": card.CLASS_FRAGMENT,
    "l2tpv3_control": card.CLASS_L2TP_CONTROL, "ethernet_pseudowire": card.CLASS_OTHER,
    "hdlc_pseudowire": card.CLASS_OTHER, "l2tpv3_udp_control": card.CLASS_L2TP_CONTROL,
    "l2tpv3_udp_data": card.CLASS_OTHER, "l2tpv3_disabled": card.CLASS_OTHER,
    "l2tpv3_fragment_outside": card.CLASS_FRAGMENT, "l2tpv3_fragment_control": card.CLASS_FRAGMENT,
    "l2tpv3_fragment_short": card.CLASS_FRAGMENT, "l2tpv3_fragment_later": card.CLASS_FRAGMENT,
}
EXPECTED_VERDICT = {
    "no_context": "invalid", "invalid_context": "invalid", "encap_mismatch": "mismatch",
    "port_mismatch": "mismatch", "key_mismatch": "mismatch", "uncorrectable": "uncorrectable",
    "cookie_mismatch": "mismatch", "lac_mismatch": "mismatch", "l2tpv3_encap_mismatch": "mismatch",
    "l2tpv3_port_mismatch": "mismatch",
}


@dataclass
class Session:
    index: int
    encap: int
    port: int
    any_port: bool = False
    client: bytes = b""
    server: bytes = b""
    lac: bytes = b""
    lns: bytes = b""
    tunnel: int = 0
    cookie: bytes = b""

    def context(self):
        if self.encap == card.ENCAP_PPPOE:
            key = card.pppoe_key(self.client)
        elif self.encap == card.ENCAP_L2TPV3:
            key = card.l2tpv3_key(self.lac, self.cookie)
        else:
            key = card.l2tp_key(self.lac, self.tunnel)
        return Context(valid=True, encap=self.encap, port=self.port, any_port=self.any_port, key=key)


@dataclass
class Profile:
    description: str
    kinds: dict                  # frames of each kind per access port
    sizes: str = "small"
    idle: tuple = (INTERFRAME_GAP, 60)
    sessions: int = 64
    any_port_share: float = 0.15
    scrub_contexts: int = 0      # contexts stored with a single-bit error, corrected by the scrub
    writes: list = field(default_factory=list)
    injected_first: bool = False  # the first lookup meets a one-shot injected error
    encaps: tuple = (card.ENCAP_PPPOE, card.ENCAP_L2TPV2)
    port_kinds: dict = None      # kinds of the ports that do not use the common ones

    def scaled(self, frames_per_port):
        total = sum(self.kinds.values())
        kinds = {kind: max(1, round(count * frames_per_port / total)) for kind, count in self.kinds.items()}
        return Profile(self.description, kinds, self.sizes, self.idle, max(self.sessions, frames_per_port // 16),
                       self.any_port_share, self.scrub_contexts, self.writes, self.injected_first, self.encaps,
                       self.port_kinds)


def mixed_writes():
    writes = card.hash_seed_writes(0x5A3C)
    writes += [(REGISTER_ADDRESSES["EXCEPTION_QUEUE"], 0x80), (REGISTER_ADDRESSES["STEER_ETHERTYPE"], 0x88B6)]
    for port in range(card.WORKER_PORTS):
        writes += card.worker_address_writes(port, 0x0A0000000010 + port, 0x0A0000000020 + port)
    writes += [(card.QUEUE_MAP_BASE + queue, (queue + 1) % card.WORKER_PORTS) for queue in (0x80, 0x81)]
    writes += [(REGISTER_ADDRESSES["INJECT_BIT_A"], 77), (REGISTER_ADDRESSES["INJECT_CONTROL"], 0x9)]
    return writes


def profiles():
    smoke = Profile(
        "Every session and exception shape on all four ports at moderate load with register defaults, all "
        "lookups good, reaching every worker port.",
        dict(pppoe=28, l2tp=28, **{kind: 1 for kind in EXCEPTION_KINDS}), sizes="small", sessions=64)
    minimum = Profile(
        "Minimum-size (64-byte) session frames back to back at line rate on all four ports.",
        dict(pppoe_min=170, l2tp_min=30), sizes="minimum", idle=(INTERFRAME_GAP, INTERFRAME_GAP), sessions=128,
        any_port_share=0.0)
    mixed = Profile(
        "Random mix of every shape from 64 to 1600 bytes with exceptions, MAC and parser errors and lookup "
        "failures, a changed hash seed, exception queue, steering EtherType, worker addresses and queue map, "
        "and a single-bit error injected into every lookup.",
        dict(pppoe=16, l2tp=16, **{kind: 1 for kind in EXCEPTION_KINDS}, errors=6, lookups=3), sizes="mixed",
        idle=(INTERFRAME_GAP, 150), sessions=96, writes=mixed_writes())
    errors = Profile(
        "Each MAC error, parser drop and lookup failure, interleaved with good frames of the same sessions so "
        "that sequence numbers consumed by dropped frames show as gaps, contexts corrected by the scrub, and a "
        "one-shot injected error on the first lookup.",
        dict(pppoe=10, l2tp=10, **{kind: 1 for kind in ERROR_KINDS}, **{kind: 1 for kind in LOOKUP_KINDS}),
        sizes="small", idle=(INTERFRAME_GAP, 40), sessions=16, scrub_contexts=4,
        writes=[(REGISTER_ADDRESSES["INJECT_BIT_A"], 3), (REGISTER_ADDRESSES["INJECT_CONTROL"], 0x1)],
        injected_first=True)
    long = Profile(
        "Long random mix of every shape for full-length runs.", mixed.kinds, sizes="mixed",
        idle=mixed.idle, sessions=1024, writes=mixed.writes).scaled(20000)
    return dict(smoke=smoke, minimum=minimum, mixed=mixed, errors=errors, long=long)


class Generator:
    def __init__(self, profile, seed):
        self.profile = profile
        self.rng = random.Random(seed)
        self.registers = card.Registers()
        for address, value in profile.writes:
            self.registers.write(address, value)
        self.contexts = card.ContextTable()
        self.used = set()
        self.sessions = []
        self.eligible = {}
        self.spare = {}
        self.streams = [[] for _ in range(card.ACCESS_PORTS)]
        self.records = {}
        self.worker_busy = [0] * card.WORKER_PORTS
        self.l2tp_count = 0
        self.pseudowire_count = 0
        self.kinds = self.kind_lists()
        self.make_sessions()

    # sessions and contexts

    def new_index(self):
        while True:
            index = self.rng.randrange(1, 65536)
            if index not in self.used:
                self.used.add(index)
                return index

    def random_mac(self):
        return bytes([0x02, self.rng.randrange(256)]) + self.rng.randbytes(4)

    def random_session(self, index, encap, port, any_port=False):
        rng = self.rng
        session = Session(index, encap, port, any_port)
        if encap == card.ENCAP_PPPOE:
            session.client = self.random_mac()
            session.server = bytes.fromhex("0200000c0001")
        elif encap == card.ENCAP_L2TPV3:
            session.client = bytes.fromhex("0200000d00") + bytes([port + 1])
            session.server = bytes.fromhex("0200000c0003")
            session.lac = bytes([10, 3, port, rng.randrange(1, 255)])
            session.lns = bytes([10, 2, 0, 1])
            settings = self.registers.l2tpv3(port)
            session.cookie = rng.randbytes(settings.cookie_bytes if settings else 0)
        else:
            session.client = bytes.fromhex("0200000d00") + bytes([port + 1])
            session.server = bytes.fromhex("0200000c0002")
            session.lac = bytes([10, 1, port, rng.randrange(1, 255)])
            session.lns = bytes([10, 2, 0, 1])
            session.tunnel = rng.randrange(1, 65536)
        return session

    def encap_on(self, port, number):
        """The number-th of the profile's encapsulations in turn, L2TPv2 in place of L2TPv3 on a port without it."""
        encap = self.profile.encaps[number % len(self.profile.encaps)]
        if encap == card.ENCAP_L2TPV3 and self.registers.l2tpv3(port) is None:
            return card.ENCAP_L2TPV2
        return encap

    def make_sessions(self):
        rng = self.rng
        for number in range(self.profile.sessions):
            port = number % card.ACCESS_PORTS
            encap = self.encap_on(port, number // card.ACCESS_PORTS)
            session = self.random_session(self.new_index(), encap, port, rng.random() < self.profile.any_port_share)
            self.sessions.append(session)
            self.contexts.write(session.index, session.context())

        # good contexts stored with one flipped bit, which the scrub corrects before traffic
        for number in range(self.profile.scrub_contexts):
            session = self.sessions[number]
            self.contexts.write(session.index, session.context(), flip_bits=(rng.randrange(card.CODE_BITS),))

        # one context per failing lookup, so that no context sees a second lookup after a failed one
        inject_mask = 0
        if self.registers.inject_control & 3:
            inject_mask = 1 << self.registers.inject_bit_a
        for port in range(card.ACCESS_PORTS):
            counts = {kind: 0 for kind in LOOKUP_KINDS}
            for kind in self.kinds[port]:
                if kind in counts:
                    counts[kind] += 1
            for kind in ("no_context", "invalid_context", "uncorrectable"):
                for number in range(counts[kind]):
                    encap = self.encap_on(port, number)
                    session = self.random_session(self.new_index(), encap, port)
                    if kind == "invalid_context":
                        context = session.context()
                        context.valid = False
                        self.contexts.write(session.index, context)
                    elif kind == "uncorrectable":
                        while True:
                            flips = rng.sample(range(card.CODE_BITS), 2)
                            code = card.encode(session.context().data()) ^ (1 << flips[0]) ^ (1 << flips[1])
                            if card.decode(code ^ inject_mask)[1] == "uncorrectable":
                                break
                        self.contexts.write(session.index, session.context(), flip_bits=flips)
                    self.spare.setdefault((kind, port), []).append(session)

        # the first lookup meets the one-shot injector, on a session of its own
        if self.profile.injected_first:
            self.first = self.random_session(self.new_index(), card.ENCAP_PPPOE, 0)
            self.contexts.write(self.first.index, self.first.context())

    def sessions_for(self, port, encap=None):
        key = (port, encap)
        if key not in self.eligible:
            self.eligible[key] = [session for session in self.sessions
                                  if (session.port == port or session.any_port and self.carries(port, session))
                                  and (encap is None or session.encap == encap)]
        return self.eligible[key]

    def carries(self, port, session):
        """Whether a port can carry an any-port session, which for L2TPv3 needs the session's cookie length."""
        if session.encap != card.ENCAP_L2TPV3:
            return True
        settings = self.registers.l2tpv3(port)
        return settings is not None and settings.cookie_bytes == len(session.cookie)

    # sizes and vlans

    def size(self):
        rng = self.rng
        choice = rng.random()
        if self.profile.sizes == "minimum":
            return frames.MIN_FRAME
        if self.profile.sizes == "small":
            if choice < 0.4:
                return frames.MIN_FRAME
            if choice < 0.92:
                return rng.randrange(65, 320)
            return rng.choice([576, 1024, 1518])
        if choice < 0.25:
            return frames.MIN_FRAME
        if choice < 0.35:
            return frames.MAX_FRAME
        if choice < 0.65:
            return rng.randrange(65, 256)
        return rng.randrange(256, frames.MAX_FRAME)

    def vlans(self, most=2):
        rng = self.rng
        count = rng.choice([0, 0, 1, 2] if most == 2 else [0, 0, 1])
        if count == 2:
            return [(frames.TPID_SERVICE, rng.randrange(1, 4095)), (frames.TPID_CUSTOMER, rng.randrange(1, 4095))]
        if count == 1:
            return [(rng.choice(frames.TPIDS), rng.randrange(1, 4095))]
        return []

    # inner packets

    def inner(self, protocol, length):
        rng = self.rng
        if protocol == frames.PPP_IPV4:
            source = bytes([100, 64, rng.randrange(256), rng.randrange(1, 255)])
            destination = bytes([192, 0, 2, rng.randrange(1, 255)])
            identification = rng.randrange(65536)
            choice = rng.random()
            if choice < 0.2 and length >= 40:
                segment = frames.tcp_segment(rng.randrange(1024, 65536), 443, rng.randbytes(length - 40))
                return frames.ipv4_packet(source, destination, frames.IP_TCP, segment, identification=identification)
            if choice < 0.3 and length >= 28:
                echo = frames.icmp_echo(rng.randrange(65536), rng.randrange(65536), rng.randbytes(length - 28))
                return frames.ipv4_packet(source, destination, frames.IP_ICMP, echo, identification=identification)
            datagram = frames.udp_datagram(rng.randrange(1024, 65536), 53, rng.randbytes(max(0, length - 28)))
            return frames.ipv4_packet(source, destination, frames.IP_UDP, datagram, identification=identification,
                                      dont_fragment=True)
        if protocol == frames.PPP_IPV6:
            source = bytes.fromhex("20010db8") + rng.randbytes(12)
            destination = bytes.fromhex("20010db8ffff") + rng.randbytes(10)
            datagram = frames.udp_datagram(rng.randrange(1024, 65536), 443, rng.randbytes(max(0, length - 48)))
            return frames.ipv6_packet(source, destination, frames.IP_UDP, datagram)
        if protocol == frames.PPP_LCP:
            if length < 14 or rng.random() < 0.5:
                return frames.lcp_echo_request(rng.randrange(256), rng.getrandbits(32), rng.randbytes(max(0, length - 8)))
            return frames.lcp_configure_request(rng.randrange(256), 1492, rng.getrandbits(32))
        if protocol == frames.PPP_PAP:
            room = max(2, min(length - 6, 200))
            peer = b"user" + bytes(rng.choice(b"abcdefghij") for _ in range(max(0, room // 2 - 4)))
            password = bytes(rng.choice(b"0123456789") for _ in range(max(1, room - len(peer))))
            return frames.pap_authenticate_request(rng.randrange(256), peer, password)
        if protocol == frames.PPP_CHAP:
            name = b"lns" + bytes(rng.choice(b"klmnop") for _ in range(max(0, min(length - 24, 200))))
            return frames.chap_challenge(rng.randrange(256), rng.randbytes(16), name)
        if protocol == frames.PPP_IPCP:
            return frames.ipcp_configure_request(rng.randrange(256), bytes([100, 64, 0, rng.randrange(1, 255)]))
        if protocol == frames.PPP_IPV6CP:
            return frames.ipv6cp_configure_request(rng.randrange(256), rng.getrandbits(64))
        return rng.randbytes(max(4, length))

    def protocol(self):
        rng = self.rng
        choice = rng.random()
        if choice < 0.55:
            return frames.PPP_IPV4
        if choice < 0.7:
            return frames.PPP_IPV6
        return rng.choice([frames.PPP_LCP, frames.PPP_IPCP, frames.PPP_IPV6CP, frames.PPP_PAP, frames.PPP_CHAP,
                           frames.PPP_CCP, frames.PPP_MPLS])

    # session frames

    def pppoe(self, session, size, protocol=None, vlans=None, length_delta=0, compressed=False, version_type=0x11,
              code=0):
        protocol = self.protocol() if protocol is None else protocol
        vlans = self.vlans() if vlans is None else vlans
        overhead = 14 + 4 * len(vlans) + 6 + (1 if compressed else 2) + frames.FCS_BYTES
        payload = self.inner(protocol, size - overhead)
        length = (1 if compressed else 2) + len(payload) + length_delta
        frame = frames.pppoe_session_frame(session.server, session.client, session.index, protocol, payload, vlans,
                                           compressed=compressed, length=length, code=code, version_type=version_type)
        return frames.append_fcs(frame)

    def l2tp_options(self):
        rng = self.rng
        combination = self.l2tp_count % 8
        self.l2tp_count += 1
        sequence = (rng.randrange(65536), rng.randrange(65536)) if combination & 2 else None
        offset = None
        if combination & 4:
            size = rng.choice([0, 1, 2, 4, 7])
            offset = (size, rng.randbytes(size))
        return dict(with_length=bool(combination & 1), sequence=sequence, offset=offset)

    def l2tp(self, session, size, protocol=None, vlans=None, options=None, address_control=None, ip_words=None,
             total_delta=0, compressed=False, message=None, version=4, ihl=None, total_length=None, lac=None,
             tunnel=None):
        rng = self.rng
        protocol = self.protocol() if protocol is None else protocol
        vlans = self.vlans() if vlans is None else vlans
        options = self.l2tp_options() if options is None else options
        address_control = self.l2tp_count // 8 % 2 == 0 if address_control is None else address_control
        if ip_words is None:
            ip_words = rng.choice([1, 2, 10]) if rng.random() < 0.15 else 0
        ip_options = frames.ipv4_options(ip_words)
        tunnel = session.tunnel if tunnel is None else tunnel
        if message is None:
            header = frames.l2tp_message(tunnel, session.index, b"", **options)
            overhead = (14 + 4 * len(vlans) + 20 + len(ip_options) + 8 + len(header) + (2 if address_control else 0)
                        + (1 if compressed else 2) + frames.FCS_BYTES)
            ppp = frames.ppp_in_l2tp(protocol, self.inner(protocol, size - overhead), address_control, compressed)
            message = frames.l2tp_message(tunnel, session.index, ppp, **options)
        if total_length is None and total_delta:
            total_length = 20 + len(ip_options) + 8 + len(message) + total_delta
        frame = frames.l2tp_frame(session.server, session.client, session.lac if lac is None else lac, session.lns,
                                  message, vlans, source_port=rng.choice([frames.L2TP_PORT, rng.randrange(1024, 65536)]),
                                  destination_port=self.registers.l2tp_port, options=ip_options,
                                  identification=rng.randrange(65536), total_length=total_length, version=version,
                                  ihl=ihl)
        return frames.append_fcs(frame)

    def fragmented(self, session, size, count, protocol=None):
        """Outer fragments of one l2tp datagram whose unfragmented frame has the given size."""
        rng = self.rng
        protocol = self.protocol() if protocol is None else protocol
        vlans = self.vlans()
        options = self.l2tp_options()
        header = frames.l2tp_message(session.tunnel, session.index, b"", **options)
        overhead = 14 + 4 * len(vlans) + 20 + 8 + len(header) + 2 + 2 + frames.FCS_BYTES
        ppp = frames.ppp_in_l2tp(protocol, self.inner(protocol, max(size, 160) - overhead))
        if len(ppp) < 64:
            # control packets ignore the size asked for
            ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.inner(frames.PPP_IPV4, max(size, 160) - overhead))
        message = frames.l2tp_message(session.tunnel, session.index, ppp, **options)

        # split on 8-byte boundaries, the first fragment holding the udp, l2tp and ppp headers
        payload = 8 + len(message)
        smallest = -(-(8 + len(header) + 4) // 8) * 8
        blocks = (payload - 1) // 8
        cuts = sorted(rng.sample(range(smallest // 8, blocks + 1), count - 1))
        sizes = [8 * (cut - previous) for previous, cut in zip([0] + cuts, cuts)]
        pieces = frames.l2tp_fragments(session.server, session.client, session.lac, session.lns, message, sizes,
                                       vlans, identification=rng.randrange(65536))
        return [frames.append_fcs(piece) for piece in pieces]

    def settings(self, port):
        settings = self.registers.l2tpv3(port)
        if settings is None:
            raise ValueError(f"port {port} does not take L2TPv3")
        return settings

    def session_id(self, session):
        return self.registers.l2tpv3_prefix << 16 | session.index

    @staticmethod
    def cookie_for(session, settings):
        """The session's cookie, cut or extended with zeros to the port's cookie length."""
        return (session.cookie + bytes(8))[:settings.cookie_bytes]

    def sublayer(self, settings):
        if not settings.sublayer:
            return None
        return frames.l2tpv3_sublayer(self.rng.randrange(1 << 24) if self.rng.random() < 0.5 else None)

    def l2tpv3(self, session, size, port=None, protocol=None, vlans=None, address_control=None, ip_words=None,
               total_delta=0, compressed=False, ppp=None, lac=None, cookie=None, session_id=None, total_length=None):
        rng = self.rng
        settings = self.settings(session.port if port is None else port)
        protocol = self.protocol() if protocol is None else protocol
        vlans = self.vlans() if vlans is None else vlans
        address_control = rng.random() < 0.5 if address_control is None else address_control
        if ip_words is None:
            ip_words = rng.choice([1, 2, 8]) if rng.random() < 0.15 else 0
        ip_options = frames.ipv4_options(ip_words)
        cookie = self.cookie_for(session, settings) if cookie is None else cookie
        session_id = self.session_id(session) if session_id is None else session_id
        if ppp is None:
            overhead = (14 + 4 * len(vlans) + 20 + len(ip_options) + settings.header_bytes
                        + (2 if address_control else 0) + (1 if compressed else 2) + frames.FCS_BYTES)
            ppp = frames.ppp_in_l2tp(protocol, self.inner(protocol, size - overhead), address_control, compressed)
        message = frames.l2tpv3_data(session_id, ppp, cookie, self.sublayer(settings))
        if total_length is None and total_delta:
            total_length = 20 + len(ip_options) + len(message) + total_delta
        frame = frames.l2tpv3_frame(session.server, session.client, session.lac if lac is None else lac, session.lns,
                                    message, vlans, ip_options, rng.randrange(65536), total_length)
        return frames.append_fcs(frame)

    def l2tpv3_minimum(self, session, port=None):
        """A 64-byte L2TPv3 frame carrying LCP, the longest header filling as much of it as it can."""
        rng = self.rng
        settings = self.settings(session.port if port is None else port)
        address_control = rng.random() < 0.5
        room = frames.MIN_FRAME - frames.FCS_BYTES - (14 + 20 + settings.header_bytes + (4 if address_control else 2))
        if room >= 8:
            payload = frames.lcp_echo_request(rng.randrange(256), rng.getrandbits(32), rng.randbytes(room - 8))
        else:
            # a terminate-request with room - 4 data bytes
            payload = frames.ppp_control_packet(5, rng.randrange(256), rng.randbytes(room - 4))
        ppp = frames.ppp_in_l2tp(frames.PPP_LCP, payload, address_control)
        return self.l2tpv3(session, frames.MIN_FRAME, port, frames.PPP_LCP, vlans=[], ip_words=0, ppp=ppp)

    def fragmented_l2tpv3(self, session, size, count, port=None, protocol=None):
        """Outer fragments of one L2TPv3 datagram whose unfragmented frame has the given size."""
        rng = self.rng
        settings = self.settings(session.port if port is None else port)
        protocol = self.protocol() if protocol is None else protocol
        vlans = self.vlans()
        overhead = 14 + 4 * len(vlans) + 20 + settings.header_bytes + 2 + 2 + frames.FCS_BYTES
        ppp = frames.ppp_in_l2tp(protocol, self.inner(protocol, max(size, 160) - overhead))
        if len(ppp) < 64:
            ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.inner(frames.PPP_IPV4, max(size, 160) - overhead))
        message = frames.l2tpv3_data(self.session_id(session), ppp, self.cookie_for(session, settings),
                                     self.sublayer(settings))

        # split on 8-byte boundaries, the first fragment holding the whole L2TPv3 and PPP header and a packet byte,
        # as the L2TPv2 datagrams do
        smallest = -(-(settings.header_bytes + card.PPP_HEADER_LONGEST + 1) // 8) * 8
        blocks = (len(message) - 1) // 8
        cuts = sorted(rng.sample(range(smallest // 8, blocks + 1), count - 1))
        sizes = [8 * (cut - previous) for previous, cut in zip([0] + cuts, cuts)]
        pieces = frames.l2tpv3_fragments(session.server, session.client, session.lac, session.lns, message, sizes,
                                         vlans, identification=rng.randrange(65536))
        return [frames.append_fcs(piece) for piece in pieces]

    def session_frame(self, session, size, protocol=None, port=None):
        if session.encap == card.ENCAP_PPPOE:
            return self.pppoe(session, size, protocol)
        if session.encap == card.ENCAP_L2TPV3:
            return self.l2tpv3(session, size, port, protocol)
        return self.l2tp(session, size, protocol)

    def minimum_frame(self, kind, session, port=None):
        rng = self.rng
        if kind == "l2tpv3_min":
            return self.l2tpv3_minimum(session, port)
        if kind == "pppoe_min":
            vlans = rng.choice([[], [], [(frames.TPID_CUSTOMER, 100)],
                                [(frames.TPID_SERVICE, 7), (frames.TPID_CUSTOMER, 100)]])
            protocol = frames.PPP_IPV4 if rng.random() < 0.85 else frames.PPP_LCP
            return self.pppoe(session, frames.MIN_FRAME, protocol=protocol, vlans=vlans)
        return self.l2tp(session, frames.MIN_FRAME, protocol=frames.PPP_LCP, vlans=[], address_control=False,
                         options=dict(with_length=False, sequence=None, offset=None), ip_words=0)

    # exception frames

    def exception(self, kind, port, size):
        rng = self.rng
        client = self.random_mac()
        concentrator = bytes.fromhex("0200000c0001")
        lac, lns = bytes([10, 1, port, 9]), bytes([10, 2, 0, 1])
        if kind == "discovery":
            code = rng.choice([frames.PADI, frames.PADO, frames.PADR, frames.PADS, frames.PADT])
            destination = b"\xff" * 6 if code == frames.PADI else concentrator
            session = rng.randrange(1, 65536) if code in (frames.PADS, frames.PADT) else 0
            tags = frames.pppoe_tag(0x0101, b"") + frames.pppoe_tag(0x0103, rng.randbytes(8))
            if code in (frames.PADO, frames.PADS):
                tags += frames.pppoe_tag(0x0102, b"bng-1")
            return frames.pppoe_discovery_frame(destination, client, code, session, tags, self.vlans())
        if kind == "l2tp_control":
            avps = bytes.fromhex("8008000000000006") if rng.random() < 0.6 else b""
            message = frames.l2tp_message(rng.randrange(1, 65536), 0, avps, control=True, with_length=True,
                                          sequence=(rng.randrange(65536), rng.randrange(65536)))
            return frames.l2tp_frame(concentrator, client, lac, lns, message, self.vlans(1))
        if kind == "arp":
            return frames.arp_frame(b"\xff" * 6, client, lac, bytes([10, 1, port, 1]), vlans=self.vlans())
        if kind == "ethertype":
            ethertype = rng.choice([frames.ETHERTYPE_IPV6, frames.ETHERTYPE_LLDP, 0x8847, frames.ETHERTYPE_STEERING])
            return frames.ethernet_frame(concentrator, client, ethertype, rng.randbytes(max(0, size - 18)))
        if kind == "ipv4_other":
            room = max(0, size - 18 - 20)
            choice = rng.random()
            if choice < 0.4:
                packet = frames.ipv4_packet(lac, lns, frames.IP_TCP,
                                            frames.tcp_segment(40000, 179, rng.randbytes(max(0, room - 20))))
            elif choice < 0.7:
                packet = frames.ipv4_packet(lac, lns, frames.IP_UDP,
                                            frames.udp_datagram(frames.L2TP_PORT, 1702, rng.randbytes(max(0, room - 8))))
            else:
                packet = frames.ipv4_packet(lac, lns, frames.IP_ICMP, frames.icmp_echo(1, 1, rng.randbytes(max(0, room - 8))))
            return frames.ethernet_frame(concentrator, client, frames.ETHERTYPE_IPV4, packet)
        if kind == "l2tp_version":
            message = frames.l2tp_message(0, 0, rng.randbytes(max(0, size - 60)), with_length=True, version=3)
            return frames.l2tp_frame(concentrator, client, lac, lns, message)
        if kind == "third_vlan":
            vlans = [(frames.TPID_SERVICE, 10), (frames.TPID_CUSTOMER, 20), (frames.TPID_CUSTOMER, 30)]
            session = rng.choice(self.sessions)
            ppp = frames.ppp_protocol_field(frames.PPP_IPV4) + self.inner(frames.PPP_IPV4, max(28, size - 48))
            body = frames.pppoe_header(session.index, len(ppp)) + ppp
            return frames.ethernet_frame(concentrator, client, frames.ETHERTYPE_PPPOE_SESSION, body, vlans)
        if kind == "fragment":
            # an l2tp message to the port after the l2tp port, so the first fragment is not session data
            session = rng.choice([s for s in self.sessions if s.encap == card.ENCAP_L2TPV2])
            ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.inner(frames.PPP_IPV4, max(28, size - 66)))
            message = frames.l2tp_message(session.tunnel, session.index, ppp)
            first = max(8, (8 + len(message)) // 16 * 8)
            pieces = frames.l2tp_fragments(session.server, session.client, session.lac, session.lns, message, [first],
                                           destination_port=self.registers.l2tp_port + 1,
                                           identification=rng.randrange(65536))
            return pieces[::-1] if rng.random() < 0.5 else pieces
        if kind in L2TPV3_EXCEPTION_KINDS or kind == "l2tpv3_disabled":
            return self.l2tpv3_exception(kind, port, size)
        raise ValueError(kind)

    def outside_prefix(self):
        """A session ID whose upper half differs from the prefix."""
        prefix = self.registers.l2tpv3_prefix
        return (prefix ^ self.rng.randrange(1, 65536)) << 16 | self.rng.randrange(65536)

    def pseudowire_payload(self, kind, size):
        """An inner Ethernet frame, broadcast, multicast and unicast in turn, or an HDLC frame."""
        rng = self.rng
        variant = self.pseudowire_count % 3
        self.pseudowire_count += 1
        source = bytes.fromhex("001b21") + rng.randbytes(3)
        if kind == "hdlc_pseudowire":
            address = frames.HDLC_BROADCAST if variant == 0 else frames.HDLC_UNICAST
            if variant == 2:
                # serial line address resolution, request
                return frames.hdlc_pseudowire(0x8035, bytes.fromhex("00000000") + bytes([10, 7, 0, 1, 255, 255, 255, 0])
                                              + bytes(2), address)
            packet = frames.ipv4_packet(bytes([10, 7, 0, 1]), bytes([10, 7, 0, 2]), frames.IP_UDP,
                                        frames.udp_datagram(4000, 4001, rng.randbytes(max(8, size - 100))))
            return frames.hdlc_pseudowire(frames.ETHERTYPE_IPV4, packet, address)
        if variant == 0:
            body = struct.pack(">HHBBH", 1, frames.ETHERTYPE_IPV4, 6, 4, 1) + source + bytes([10, 7, 0, 1]) + bytes(6) \
                + bytes([10, 7, 0, 2])
            return frames.ethernet_pseudowire(b"\xff" * 6, source, frames.ETHERTYPE_ARP, frames.pad(body, 46))
        destination = bytes.fromhex("01005e0000fb") if variant == 1 else bytes.fromhex("001b21") + rng.randbytes(3)
        packet = frames.ipv4_packet(bytes([10, 7, 0, 1]), bytes([224, 0, 0, 251]) if variant == 1 else bytes([10, 7, 0, 2]),
                                    frames.IP_UDP, frames.udp_datagram(5353, 5353, rng.randbytes(max(18, size - 120))))
        return frames.ethernet_pseudowire(destination, source, frames.ETHERTYPE_IPV4, packet)

    def l2tpv3_exception(self, kind, port, size):
        rng = self.rng
        client = bytes.fromhex("0200000e00") + bytes([port + 1])
        concentrator = bytes.fromhex("0200000c0003")
        lac, lns = bytes([10, 9, port, rng.randrange(1, 255)]), bytes([10, 2, 0, 1])
        settings = self.registers.l2tpv3(port)
        if kind == "l2tpv3_udp_control":
            message = frames.l2tpv3_control_message(rng.getrandbits(32), bytes.fromhex("8008000000000001"),
                                                    (rng.randrange(65536), rng.randrange(65536)), over_udp=True)
            return frames.l2tp_frame(concentrator, client, lac, lns, message, self.vlans(1),
                                     destination_port=self.registers.l2tp_port)
        if kind == "l2tpv3_udp_data":
            ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.inner(frames.PPP_IPV4, max(28, size - 80)))
            message = frames.l2tpv3_udp_data(rng.randrange(1, 1 << 32), ppp, rng.randbytes(4))
            return frames.l2tp_frame(concentrator, client, lac, lns, message, self.vlans(1),
                                     destination_port=self.registers.l2tp_port)
        if kind == "l2tpv3_disabled":
            if settings is not None:
                raise ValueError(f"port {port} takes L2TPv3")
            ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.inner(frames.PPP_IPV4, max(28, size - 70)))
            return frames.l2tpv3_frame(concentrator, client, lac, lns,
                                       frames.l2tpv3_data(rng.randrange(1, 1 << 32), ppp), self.vlans())
        settings = self.settings(port)
        cookie = rng.randbytes(settings.cookie_bytes)
        if kind == "l2tpv3_control":
            avps = bytes.fromhex("8008000000000006") + rng.randbytes(rng.choice([0, 8, 40]))
            message = frames.l2tpv3_control_message(rng.getrandbits(32), avps,
                                                    (rng.randrange(65536), rng.randrange(65536)))
            return frames.l2tpv3_frame(concentrator, client, lac, lns, message, self.vlans(),
                                       identification=rng.randrange(65536))
        if kind in ("ethernet_pseudowire", "hdlc_pseudowire"):
            message = frames.l2tpv3_data(self.outside_prefix(), self.pseudowire_payload(kind, size), cookie,
                                         self.sublayer(settings))
            return frames.l2tpv3_frame(concentrator, client, lac, lns, message, self.vlans(),
                                       identification=rng.randrange(65536))

        # datagrams whose first fragment is not session data
        identification = rng.randrange(65536)
        if kind == "l2tpv3_fragment_control":
            message = frames.l2tpv3_control_message(rng.getrandbits(32), rng.randbytes(200))
            return frames.l2tpv3_fragments(concentrator, client, lac, lns, message, [96],
                                           identification=identification)
        if kind == "l2tpv3_fragment_short":
            first = settings.header_bytes + card.PPP_HEADER_LONGEST - 1
            if first < 8:
                raise ValueError(f"port {port}: an 8-byte fragment holds the whole L2TPv3 header")
            index = rng.choice(self.sessions).index
            ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.inner(frames.PPP_IPV4, 200))
            message = frames.l2tpv3_data(self.registers.l2tpv3_prefix << 16 | index, ppp, cookie,
                                         self.sublayer(settings))
            return frames.l2tpv3_fragments(concentrator, client, lac, lns, message, [first // 8 * 8],
                                           identification=identification)
        ppp = frames.ppp_in_l2tp(frames.PPP_IPV4, self.inner(frames.PPP_IPV4, max(160, size - 60)))
        message = frames.l2tpv3_data(self.outside_prefix(), ppp, cookie, self.sublayer(settings))
        pieces = frames.l2tpv3_fragments(concentrator, client, lac, lns, message, [64],
                                         identification=identification)
        return pieces if kind == "l2tpv3_fragment_outside" else pieces[::-1]

    # error frames

    def error(self, kind, port, size):
        rng = self.rng
        if kind in L2TPV3_ERROR_KINDS:
            return self.l2tpv3_error(kind, port, size), None
        session = rng.choice(self.sessions_for(port))
        pppoe = rng.choice(self.sessions_for(port, card.ENCAP_PPPOE))
        l2tp = rng.choice(self.sessions_for(port, card.ENCAP_L2TPV2))
        error_at = None
        if kind == "bad_fcs":
            wire = frames.corrupt_fcs(self.session_frame(session, size, port=port))
        elif kind == "runt_tagged":
            payload = frames.lcp_echo_request(1, rng.getrandbits(32))
            wire = frames.append_fcs(frames.pppoe_session_frame(pppoe.server, pppoe.client, pppoe.index,
                                                                frames.PPP_LCP, payload, padded=False))
        elif kind == "runt_untagged":
            wire = frames.append_fcs(self.pppoe(pppoe, frames.MIN_FRAME, vlans=[])[:18])
        elif kind == "too_long":
            wire = self.session_frame(session, frames.MAX_FRAME + 1, frames.PPP_IPV4, port)
        elif kind == "rx_error":
            wire = self.session_frame(session, max(size, 128), frames.PPP_IPV4, port)
            error_at = rng.randrange(100, len(wire) - frames.FCS_BYTES)
        elif kind == "pfc_pppoe":
            wire = self.pppoe(pppoe, size, protocol=frames.PPP_IPV4, compressed=True)
        elif kind == "pfc_l2tp":
            wire = self.l2tp(l2tp, size, protocol=frames.PPP_IPV4, compressed=True, address_control=True)
        elif kind == "pfc_l2tp_bare":
            wire = self.l2tp(l2tp, size, protocol=frames.PPP_IPV4, compressed=True, address_control=False)
        elif kind == "malformed_pppoe_version":
            wire = self.pppoe(pppoe, size, version_type=0x12)
        elif kind == "malformed_pppoe_code":
            wire = self.pppoe(pppoe, size, code=frames.PADT)
        elif kind == "malformed_ip_version":
            wire = self.l2tp(l2tp, size, version=6)
        elif kind == "malformed_ihl":
            wire = self.l2tp(l2tp, size, ihl=4, ip_words=0)
        elif kind == "malformed_total_length":
            wire = self.l2tp(l2tp, size, total_length=20 + 4 * rng.randrange(2), ip_words=0)
        elif kind == "malformed_address":
            options = self.l2tp_options()
            ppp = b"\xff\x01" + frames.ppp_protocol_field(frames.PPP_IPV4) + self.inner(frames.PPP_IPV4, 40)
            wire = self.l2tp(l2tp, size, message=frames.l2tp_message(l2tp.tunnel, l2tp.index, ppp, **options))
        elif kind == "malformed_offset":
            message = frames.l2tp_header(l2tp.tunnel, l2tp.index, offset=(2000, b"")) + rng.randbytes(40)
            wire = self.l2tp(l2tp, size, message=message, vlans=[])
        elif kind == "short_pppoe":
            wire = self.pppoe(pppoe, max(size, 80), protocol=frames.PPP_IPV4, vlans=[],
                              length_delta=rng.randrange(1, 200))
        elif kind == "short_ipv4":
            wire = self.l2tp(l2tp, max(size, 80), protocol=frames.PPP_IPV4, total_delta=rng.randrange(1, 200))
        else:
            raise ValueError(kind)
        return wire, error_at

    def l2tpv3_error(self, kind, port, size):
        rng = self.rng
        session = rng.choice(self.sessions_for(port, card.ENCAP_L2TPV3))
        if kind in ("pfc_l2tpv3", "pfc_l2tpv3_bare"):
            return self.l2tpv3(session, size, port, frames.PPP_IPV4, compressed=True,
                               address_control=kind == "pfc_l2tpv3")
        if kind == "malformed_l2tpv3_address":
            ppp = b"\xff\x01" + frames.ppp_protocol_field(frames.PPP_IPV4) + self.inner(frames.PPP_IPV4, 40)
            return self.l2tpv3(session, size, port, ppp=ppp)
        if kind == "malformed_l2tpv3_header":
            # the total length ends inside address, control and protocol
            header = self.settings(port).header_bytes
            return self.l2tpv3(session, max(size, 80), port, frames.PPP_IPV4, address_control=True, ip_words=0,
                               total_length=20 + header + 3)
        if kind == "short_l2tpv3":
            return self.l2tpv3(session, max(size, 80), port, frames.PPP_IPV4, vlans=[],
                               total_delta=rng.randrange(1, 200))
        raise ValueError(kind)

    def l2tpv3_lookup_failure(self, kind, port, size):
        rng = self.rng
        if kind == "cookie_mismatch":
            sessions = [session for session in self.sessions_for(port, card.ENCAP_L2TPV3) if session.cookie]
            session = rng.choice(sessions)
            # the upper half of an 8-byte cookie as often as the lower half
            bit = rng.randrange(8 * len(session.cookie))
            cookie = (int.from_bytes(session.cookie, "big") ^ 1 << bit).to_bytes(len(session.cookie), "big")
            return self.l2tpv3(session, size, port, cookie=cookie)
        if kind == "lac_mismatch":
            session = rng.choice(self.sessions_for(port, card.ENCAP_L2TPV3))
            lac = bytes(session.lac[:3]) + bytes([session.lac[3] ^ 1 << rng.randrange(8)])
            return self.l2tpv3(session, size, port, lac=lac)
        if kind == "l2tpv3_encap_mismatch":
            others = [s for s in self.sessions_for(port) if s.encap != card.ENCAP_L2TPV3]
            session = self.random_session(rng.choice(others).index, card.ENCAP_L2TPV3, port)
            return self.l2tpv3(session, size, port)
        if kind == "l2tpv3_port_mismatch":
            candidates = [s for s in self.sessions if s.port != port and not s.any_port and s.encap == card.ENCAP_L2TPV3]
            return self.l2tpv3(rng.choice(candidates), size, port)
        raise ValueError(kind)

    def lookup_failure(self, kind, port, size):
        rng = self.rng
        if kind in L2TPV3_LOOKUP_KINDS:
            return self.l2tpv3_lookup_failure(kind, port, size)
        if kind in ("no_context", "invalid_context", "uncorrectable"):
            return self.session_frame(self.spare[(kind, port)].pop(), size, port=port)
        session = rng.choice(self.sessions_for(port))
        if kind == "encap_mismatch":
            other = card.ENCAP_L2TPV2 if session.encap == card.ENCAP_PPPOE else card.ENCAP_PPPOE
            return self.session_frame(self.random_session(session.index, other, port), size)
        if kind == "port_mismatch":
            candidates = [s for s in self.sessions if s.port != port and not s.any_port and
                          (s.encap != card.ENCAP_L2TPV3 or self.registers.l2tpv3(port) is not None)]
            return self.session_frame(rng.choice(candidates), size, port=port)
        if kind == "key_mismatch":
            if session.encap == card.ENCAP_L2TPV3:
                return self.l2tpv3_lookup_failure("cookie_mismatch" if session.cookie and rng.random() < 0.5
                                                  else "lac_mismatch", port, size)
            if session.encap == card.ENCAP_PPPOE:
                impostor = Session(session.index, session.encap, port, client=self.random_mac(), server=session.server)
                return self.pppoe(impostor, size)
            if rng.random() < 0.5:
                return self.l2tp(session, size, tunnel=session.tunnel ^ (1 << rng.randrange(16)))
            return self.l2tp(session, size, lac=bytes([10, 3, port, 7]))
        raise ValueError(kind)

    def build(self, kind, port, session):
        size = self.size()
        if kind in SESSION_KINDS:
            return self.session_frame(session, size, port=port), None
        if kind in MINIMUM_KINDS:
            return self.minimum_frame(kind, session, port), None
        if kind == "first":
            return self.pppoe(self.first, size, protocol=frames.PPP_IPV4), None
        if kind in EXCEPTION_KINDS or kind in L2TPV3_EXCEPTION_KINDS or kind == "l2tpv3_disabled":
            return frames.append_fcs(self.exception(kind, port, size)), None
        if kind in L2TPV3_ERROR_KINDS:
            return self.error(kind, port, size)
        if kind in ERROR_KINDS:
            return self.error(kind, port, size)
        return self.lookup_failure(kind, port, size), None

    def check(self, kind, port, result, status):
        """Fail when a stimulus frame does not exercise what its kind names."""
        problem = None
        if kind in EXPECTED_PARSE:
            outcome, bad = EXPECTED_PARSE[kind]
            if result.outcome != outcome or (bad is not None and (status.bad or result.short) != bad):
                problem = f"parsed as {result.outcome}, bad end {status.bad or result.short}"
        elif kind in EXPECTED_CLASS:
            if result.outcome != "tagged" or result.frame_class != EXPECTED_CLASS[kind]:
                problem = f"parsed as {result.outcome} class {result.frame_class}"
        elif result.outcome != "tagged" or status.bad or result.short:
            problem = f"parsed as {result.outcome}, bad end {status.bad or result.short}"
        if problem:
            raise RuntimeError(f"port {port} {kind} frame: {problem}")

    # schedule

    def kind_lists(self):
        rng = self.rng
        lists = []
        for port in range(card.ACCESS_PORTS):
            kinds = []
            for kind, count in (self.profile.port_kinds or {}).get(port, self.profile.kinds).items():
                if kind == "errors":
                    kinds += [ERROR_KINDS[(port * count + number) % len(ERROR_KINDS)] for number in range(count)]
                elif kind == "lookups":
                    kinds += [LOOKUP_KINDS[(port * count + number) % len(LOOKUP_KINDS)] for number in range(count)]
                else:
                    kinds += [kind] * count
            rng.shuffle(kinds)
            if self.profile.injected_first and port == 0:
                kinds.insert(0, "first")
            lists.append(kinds)
        return lists

    def queue_of(self, result):
        if result.encap == card.ENCAP_NONE:
            return self.registers.exception_queue
        return card.queue_hash(result.index, self.registers.hash_seed)

    def delay_needed(self, queue, port, tag_time):
        """Byte times by which a frame must start later so that its tagging order is certain."""
        delay = 0
        outstanding = [release for time, _, release in self.records.get(queue, []) if time <= tag_time < release]
        for time, other_port, _ in self.records.get(queue, []):
            if other_port != port and abs(tag_time - time) < GUARD:
                delay = max(delay, time + GUARD - tag_time)
        if len(outstanding) + 1 > WINDOW_LIMIT:
            delay = max(delay, min(outstanding) - tag_time)
        return delay

    def place(self, port, kind, start):
        """Build a frame of the kind and find its start time. Returns (wire, error offset, start, tag record)."""
        rng = self.rng
        encap = ENCAP_OF_KIND.get(kind)
        candidates = preferred = self.sessions_for(port, encap) if encap else [None]
        if encap is not None:
            # prefer the least loaded worker port, so that no worker link is oversubscribed for long
            least = min(range(card.WORKER_PORTS), key=lambda worker: self.worker_busy[worker])
            preferred = [session for session in candidates if self.worker_of(session.index) == least]
            if not preferred or rng.random() < 0.2:
                preferred = candidates
        attempts = 1 if kind in EXCEPTION_KINDS or kind in L2TPV3_EXCEPTION_KINDS or kind in (
            "first", "no_context", "invalid_context", "uncorrectable", "l2tpv3_disabled") else 32
        for attempt in range(attempts):
            session = rng.choice(preferred if attempt < attempts // 2 else candidates)
            wire, error_at = self.build(kind, port, session)
            delivered, status = card.receive(wire, self.registers.frame_limit(), error_at is not None)
            result = card.parse(delivered, self.registers.l2tp_port, self.registers.l2tpv3(port))
            self.check(kind, port, result, status)
            if result.outcome != "tagged":
                return wire, error_at, start, None
            queue = self.queue_of(result)
            tag_time = start + card.PREAMBLE_BYTES + result.header_end
            delay = self.delay_needed(queue, port, tag_time)
            if delay == 0 or attempt == attempts - 1:
                break
        while delay:
            start += delay
            tag_time += delay
            delay = self.delay_needed(queue, port, tag_time)
        return wire, error_at, start, (queue, tag_time)

    def place_datagram(self, port, kind, start):
        """Fragments of a datagram placed back to back, delayed as a whole so that its tag time is certain."""
        if kind in EXCEPTION_DATAGRAM_KINDS:
            pieces = [frames.append_fcs(piece) for piece in self.exception(kind, port, self.size())]
            queue = self.registers.exception_queue
            span = sum(card.PREAMBLE_BYTES + len(piece) for piece in pieces) + INTERFRAME_GAP * (len(pieces) - 1)
            tag_time = start + span
            delay = self.delay_needed(queue, port, tag_time)
            while delay:
                start += delay
                tag_time += delay
                delay = self.delay_needed(queue, port, tag_time)
            return pieces, start, (queue, tag_time)
        if kind.startswith("l2tpv3"):
            session = self.rng.choice(self.sessions_for(port, card.ENCAP_L2TPV3))
            pieces = self.fragmented_l2tpv3(session, self.size(), REASSEMBLY_KINDS[kind], port)
        else:
            session = self.rng.choice(self.sessions_for(port, card.ENCAP_L2TPV2))
            pieces = self.fragmented(session, self.size(), REASSEMBLY_KINDS[kind])
        span = sum(card.PREAMBLE_BYTES + len(piece) for piece in pieces) + INTERFRAME_GAP * (len(pieces) - 1)
        queue = card.queue_hash(session.index, self.registers.hash_seed)
        tag_time = start + span
        delay = self.delay_needed(queue, port, tag_time)
        while delay:
            start += delay
            tag_time += delay
            delay = self.delay_needed(queue, port, tag_time)
        return pieces, start, (queue, tag_time)

    def worker_of(self, index):
        return self.registers.queue_map[card.queue_hash(index, self.registers.hash_seed)]

    def record(self, queue, port, tag_time, end, length, horizon):
        # entries that no later frame can meet are dropped, which keeps long cases linear in time
        entries = [entry for entry in self.records.get(queue, []) if entry[2] > horizon or entry[0] + GUARD > horizon]
        release = max([end + RELEASE_LATENCY] + [entry[2] for entry in entries if entry[0] <= tag_time])
        entries.append((tag_time, port, release))
        self.records[queue] = entries
        worker = self.registers.queue_map[queue]
        self.worker_busy[worker] = max(self.worker_busy[worker], release) + card.PREAMBLE_BYTES + length + INTERFRAME_GAP

    def generate(self):
        rng = self.rng
        self.initial_image = self.contexts.image()
        low, high = self.profile.idle
        ends = [0] * card.ACCESS_PORTS
        positions = [0] * card.ACCESS_PORTS
        while True:
            ports = [port for port in range(card.ACCESS_PORTS) if positions[port] < len(self.kinds[port])]
            if not ports:
                break
            port = min(ports, key=lambda port: (ends[port], port))
            kind = self.kinds[port][positions[port]]
            idle = FIRST_IDLE + port * PORT_STAGGER if positions[port] == 0 else rng.randint(low, high)
            positions[port] += 1
            if kind in REASSEMBLY_KINDS or kind in EXCEPTION_DATAGRAM_KINDS:
                pieces, start, tagged = self.place_datagram(port, kind, ends[port] + idle)
                for number, piece in enumerate(pieces):
                    gap = start - ends[port] if number == 0 else INTERFRAME_GAP
                    self.streams[port].append(Arrival(port, len(self.streams[port]), piece, gap, label=kind))
                    ends[port] += gap + card.PREAMBLE_BYTES + len(piece)
                self.record(tagged[0], port, tagged[1], ends[port], sum(len(piece) for piece in pieces), min(ends))
                continue
            wire, error_at, start, tagged = self.place(port, kind, ends[port] + idle)
            self.streams[port].append(Arrival(port, len(self.streams[port]), wire, start - ends[port], error_at,
                                              label=kind))
            ends[port] = start + card.PREAMBLE_BYTES + len(wire)
            if tagged:
                self.record(tagged[0], port, tagged[1], ends[port], len(wire), min(ends))

        self.model = card.Card(card.Registers(), card.ContextTable.from_image(self.initial_image))
        self.model.scrub()
        self.model.write_registers(self.profile.writes)
        self.model.run(self.streams)
        self.audit()
        return self.model

    def audit(self):
        """Check the timing limits on the finished schedule, and fail rather than write a doubtful case."""
        for outcome in self.model.outcomes:
            if outcome.arrival.label in REASSEMBLY_KINDS or outcome.arrival.label in EXCEPTION_DATAGRAM_KINDS:
                if outcome.reassembly is None:
                    raise RuntimeError(f"{outcome.arrival.label} fragment on port {outcome.arrival.port} not "
                                       "reassembled")
                if outcome.reassembly == "completed" and outcome.arrival.label in EXCEPTION_DATAGRAM_KINDS and \
                        outcome.parse.frame_class != card.CLASS_FRAGMENT:
                    raise RuntimeError(f"{outcome.arrival.label} datagram on port {outcome.arrival.port} is not "
                                       "class 6")
        for outcome in self.model.tagged:
            expected = EXPECTED_VERDICT.get(outcome.arrival.label, "pass")
            if outcome.verdict != expected:
                raise RuntimeError(f"{outcome.arrival.label} frame on port {outcome.arrival.port}: "
                                   f"verdict {outcome.verdict}")
        by_queue = {}
        for outcome in self.model.tagged:
            by_queue.setdefault(outcome.queue, []).append(outcome)
        releases = {}
        self.most_outstanding = 0
        for queue, outcomes in by_queue.items():
            release = 0
            pending = []
            for first, second in zip(outcomes, outcomes[1:]):
                gap = second.arrival.tag_time - first.arrival.tag_time
                if first.arrival.port != second.arrival.port and gap < GUARD:
                    raise RuntimeError(f"queue {queue}: tags {gap} byte times apart across ports")
            for outcome in outcomes:
                arrival = outcome.arrival
                release = max(release, arrival.start + card.PREAMBLE_BYTES + len(arrival.wire) + RELEASE_LATENCY)
                pending = [time for time in pending if time > arrival.tag_time] + [release]
                self.most_outstanding = max(self.most_outstanding, len(pending))
                if outcome.output is not None:
                    releases.setdefault(outcome.worker_port, []).append((release, outcome))
        if self.most_outstanding > WINDOW_LIMIT:
            raise RuntimeError(f"{self.most_outstanding} entries outstanding in one queue")

        self.worker_backlog = [0] * card.WORKER_PORTS
        for port, items in releases.items():
            items.sort(key=lambda item: item[0])
            busy_until = 0
            queued = []
            for release, outcome in items:
                start = max(release, busy_until)
                busy_until = start + card.PREAMBLE_BYTES + len(outcome.output) + INTERFRAME_GAP
                cells = -(-(len(outcome.parse.packet) + card.TAG_BYTES) // card.CELL_BYTES)
                queued = [(time, count) for time, count in queued if time > release] + [(busy_until, cells)]
                self.worker_backlog[port] = max(self.worker_backlog[port], sum(count for _, count in queued))
        if max(self.worker_backlog) > SHARE_LIMIT:
            raise RuntimeError(f"worker backlog of {self.worker_backlog} cells exceeds {SHARE_LIMIT}")


# files

def write_case(generator, directory, command, name):
    model = generator.model
    os.makedirs(directory, exist_ok=True)
    banner = f"# generated by {command}\n"

    def write(file_name, lines):
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write(banner)
            handle.writelines(line + "\n" for line in lines)

    for port, stream in enumerate(generator.streams):
        write(f"access_{port}.txt",
              [f"{a.idle} {a.wire.hex()} {'-' if a.phy_error_at is None else f'E{a.phy_error_at}'}" for a in stream])
    write("contexts.txt", [f"{address:05x} {word:09x}" for address, word in generator.initial_image])
    write("registers.txt", [f"{address:04x} {value:08x}" for address, value in generator.profile.writes])
    expected = model.expected()
    write("expected.txt", [f"{port} {queue} {output.hex()}"
                           for (port, queue), outputs in sorted(expected.items()) for output in outputs])
    write("counters.txt", [f"{number} {value} {card.COUNTER_NAMES[number]}"
                           for number, value in model.deterministic_counters().items()])

    end = max(stream[-1].start + card.PREAMBLE_BYTES + len(stream[-1].wire) for stream in generator.streams if stream)
    worker_frames = [sum(len(outputs) for (port, _), outputs in expected.items() if port == worker)
                     for worker in range(card.WORKER_PORTS)]
    write("case.txt", [
        generator.profile.description,
        f"case {name}",
        f"frames {' '.join(str(len(stream)) for stream in generator.streams)}",
        f"tagged {len(model.tagged)}",
        f"outputs {sum(worker_frames)}",
        f"worker_frames {' '.join(str(count) for count in worker_frames)}",
        f"queues {len(expected)}",
        f"traffic_ns {end * card.BYTE_NS}",
        f"most_outstanding {generator.most_outstanding}",
        f"worker_backlog_cells {' '.join(str(cells) for cells in generator.worker_backlog)}",
    ])


def main(argv=None):
    cases = profiles()
    parser = argparse.ArgumentParser(prog="python3 -m model.generate",
                                     description="write the stimulus and expected output of one test case")
    parser.add_argument("--case", required=True, choices=sorted(cases))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, help="frames per access port, scaling the case's own mix")
    args = parser.parse_args(argv)

    command = f"python3 -m model.generate --case {args.case} --out {args.out} --seed {args.seed}"
    profile = cases[args.case]
    if args.frames is not None:
        command += f" --frames {args.frames}"
        profile = profile.scaled(args.frames)
    generator = Generator(profile, args.seed)
    generator.generate()
    write_case(generator, args.out, command, args.case)
    print(f"{args.case}: {sum(len(stream) for stream in generator.streams)} frames, "
          f"{sum(len(outputs) for outputs in generator.model.expected().values())} output frames in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
