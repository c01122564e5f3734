import struct
import zlib

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
ETHERTYPE_IPV6 = 0x86DD
ETHERTYPE_PPPOE_DISCOVERY = 0x8863
ETHERTYPE_PPPOE_SESSION = 0x8864
ETHERTYPE_LLDP = 0x88CC
ETHERTYPE_STEERING = 0x88B5

TPID_CUSTOMER = 0x8100
TPID_SERVICE = 0x88A8
TPID_LEGACY = 0x9100
TPIDS = (TPID_CUSTOMER, TPID_SERVICE, TPID_LEGACY)

PPP_IPV4 = 0x0021
PPP_IPV6 = 0x0057
PPP_LCP = 0xC021
PPP_PAP = 0xC023
PPP_CHAP = 0xC223
PPP_IPCP = 0x8021
PPP_IPV6CP = 0x8057
PPP_CCP = 0x80FD
PPP_MPLS = 0x0281

PADI, PADO, PADR, PADS, PADT = 0x09, 0x07, 0x19, 0x65, 0xA7

IP_ICMP = 1
IP_TCP = 6
IP_UDP = 17
IP_L2TPV3 = 115

L2TP_PORT = 1701
L2TP_TYPE = 0x8000
L2TP_LENGTH = 0x4000
L2TP_SEQUENCE = 0x0800
L2TP_OFFSET = 0x0200
L2TP_PRIORITY = 0x0100
L2TP_VERSION_3 = 3

MIN_FRAME = 64
MAX_FRAME = 1600
FCS_BYTES = 4


# ethernet fcs is the crc-32 of ieee 802.3, sent least significant byte first

CRC_RESIDUE = 0x2144DF1C


def crc32(data):
    return zlib.crc32(bytes(data))


def append_fcs(frame):
    return bytes(frame) + crc32(frame).to_bytes(4, "little")


def fcs_ok(wire):
    return len(wire) >= FCS_BYTES and crc32(wire) == CRC_RESIDUE


def corrupt_fcs(wire):
    return bytes(wire[:-1]) + bytes([wire[-1] ^ 0x01])


def pad(frame, minimum=MIN_FRAME - FCS_BYTES):
    return bytes(frame) + bytes(max(0, minimum - len(frame)))


def mac(value):
    if isinstance(value, (bytes, bytearray)):
        return bytes(value)
    if isinstance(value, str):
        return bytes(int(part, 16) for part in value.split(":"))
    return value.to_bytes(6, "big")


def ip_address(value):
    if isinstance(value, (bytes, bytearray)):
        return bytes(value)
    if isinstance(value, str):
        return bytes(int(part) for part in value.split("."))
    return value.to_bytes(4, "big")


# ethernet and vlan

def ethernet_header(destination, source, ethertype, vlans=()):
    header = mac(destination) + mac(source)
    for tpid, tci in vlans:
        header += struct.pack(">HH", tpid, tci)
    return header + struct.pack(">H", ethertype)


def ethernet_frame(destination, source, ethertype, payload, vlans=(), padded=True):
    frame = ethernet_header(destination, source, ethertype, vlans) + bytes(payload)
    return pad(frame) if padded else frame


# ipv4, udp, tcp, icmp, ipv6

def internet_checksum(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4_header(source, destination, protocol, payload_length, identification=0,
                dont_fragment=False, more_fragments=False, fragment_offset=0, ttl=64,
                options=b"", total_length=None, version=4, ihl=None, tos=0):
    if len(options) % 4:
        raise ValueError("ipv4 options must fill whole words")
    if ihl is None:
        ihl = 5 + len(options) // 4
    if total_length is None:
        total_length = 20 + len(options) + payload_length
    flags = (0x4000 if dont_fragment else 0) | (0x2000 if more_fragments else 0)
    header = struct.pack(">BBHHHBBH4s4s", (version << 4) | (ihl & 0xF), tos, total_length & 0xFFFF,
                         identification, flags | (fragment_offset & 0x1FFF), ttl, protocol, 0,
                         ip_address(source), ip_address(destination)) + bytes(options)
    checksum = internet_checksum(header)
    return header[:10] + struct.pack(">H", checksum) + header[12:]


def ipv4_packet(source, destination, protocol, payload, **fields):
    return ipv4_header(source, destination, protocol, len(payload), **fields) + bytes(payload)


def ipv4_options(words):
    # router alert first, then no-operation padding
    if words <= 0:
        return b""
    return bytes([0x94, 0x04, 0x00, 0x00]) + bytes([0x01]) * (4 * (words - 1))


def udp_datagram(source_port, destination_port, payload, length=None):
    if length is None:
        length = 8 + len(payload)
    return struct.pack(">HHHH", source_port, destination_port, length & 0xFFFF, 0) + bytes(payload)


def tcp_segment(source_port, destination_port, payload, sequence=1, flags=0x18):
    return struct.pack(">HHIIBBHHH", source_port, destination_port, sequence, 0, 5 << 4, flags,
                       0xFFFF, 0, 0) + bytes(payload)


def icmp_echo(identifier, sequence, payload):
    header = struct.pack(">BBHHH", 8, 0, 0, identifier, sequence)
    checksum = internet_checksum(header + bytes(payload))
    return header[:2] + struct.pack(">H", checksum) + header[4:] + bytes(payload)


def ipv6_packet(source, destination, next_header, payload, hop_limit=64, flow=0):
    return struct.pack(">IHBB", (6 << 28) | (flow & 0xFFFFF), len(payload), next_header, hop_limit) \
        + bytes(source) + bytes(destination) + bytes(payload)


# ppp control protocols

def ppp_control_packet(code, identifier, data):
    return struct.pack(">BBH", code, identifier, 4 + len(data)) + bytes(data)


def lcp_configure_request(identifier, mru=1492, magic=0x12345678):
    options = struct.pack(">BBH", 1, 4, mru) + struct.pack(">BBI", 5, 6, magic)
    return ppp_control_packet(1, identifier, options)


def lcp_echo_request(identifier, magic, data=b""):
    return ppp_control_packet(9, identifier, struct.pack(">I", magic) + bytes(data))


def ipcp_configure_request(identifier, address):
    return ppp_control_packet(1, identifier, bytes([3, 6]) + ip_address(address))


def ipv6cp_configure_request(identifier, interface_id):
    return ppp_control_packet(1, identifier, bytes([1, 10]) + interface_id.to_bytes(8, "big"))


def pap_authenticate_request(identifier, peer, password):
    data = bytes([len(peer)]) + peer + bytes([len(password)]) + password
    return ppp_control_packet(1, identifier, data)


def chap_challenge(identifier, value, name):
    return ppp_control_packet(1, identifier, bytes([len(value)]) + value + name)


def ppp_protocol_field(protocol, compressed=False):
    if compressed:
        if protocol > 0xFF:
            raise ValueError("only protocols below 0x100 compress")
        return bytes([protocol])
    return struct.pack(">H", protocol)


# pppoe

def pppoe_header(session, length, code=0, version_type=0x11):
    return struct.pack(">BBHH", version_type, code, session, length & 0xFFFF)


def pppoe_session_frame(destination, source, session, protocol, payload, vlans=(), compressed=False,
                        length=None, code=0, version_type=0x11, padded=True):
    ppp = ppp_protocol_field(protocol, compressed) + bytes(payload)
    if length is None:
        length = len(ppp)
    body = pppoe_header(session, length, code, version_type) + ppp
    return ethernet_frame(destination, source, ETHERTYPE_PPPOE_SESSION, body, vlans, padded)


def pppoe_discovery_frame(destination, source, code, session=0, tags=b"", vlans=()):
    body = pppoe_header(session, len(tags), code) + bytes(tags)
    return ethernet_frame(destination, source, ETHERTYPE_PPPOE_DISCOVERY, body, vlans)


def pppoe_tag(tag_type, value):
    return struct.pack(">HH", tag_type, len(value)) + bytes(value)


# l2tpv2 over ipv4 and udp

def l2tp_header(tunnel, session, control=False, length=None, sequence=None, offset=None,
                version=2, priority=False):
    """Optional fields are None when absent, sequence is (ns, nr) and offset is (offset size, pad bytes)."""
    flags = version & 0xF
    if control:
        flags |= L2TP_TYPE
    if length is not None:
        flags |= L2TP_LENGTH
    if sequence is not None:
        flags |= L2TP_SEQUENCE
    if offset is not None:
        flags |= L2TP_OFFSET
    if priority:
        flags |= L2TP_PRIORITY
    header = struct.pack(">H", flags)
    if length is not None:
        header += struct.pack(">H", length & 0xFFFF)
    header += struct.pack(">HH", tunnel, session)
    if sequence is not None:
        header += struct.pack(">HH", *sequence)
    if offset is not None:
        size, pad_bytes = offset
        header += struct.pack(">H", size) + bytes(pad_bytes)
    return header


def l2tp_message(tunnel, session, ppp, control=False, with_length=False, sequence=None, offset=None,
                 version=2, priority=False):
    def build(length):
        return l2tp_header(tunnel, session, control, length, sequence, offset, version, priority)
    if with_length:
        size = len(build(0)) + len(ppp)
        return build(size) + bytes(ppp)
    return build(None) + bytes(ppp)


def ppp_in_l2tp(protocol, payload, address_control=True, compressed=False):
    prefix = b"\xff\x03" if address_control else b""
    return prefix + ppp_protocol_field(protocol, compressed) + bytes(payload)


def l2tp_frame(destination, source, lac, lns, l2tp, vlans=(), source_port=L2TP_PORT,
               destination_port=L2TP_PORT, options=b"", identification=0, total_length=None,
               more_fragments=False, fragment_offset=0, version=4, ihl=None, padded=True):
    datagram = udp_datagram(source_port, destination_port, l2tp)
    packet = ipv4_packet(lac, lns, IP_UDP, datagram, identification=identification, options=options,
                         total_length=total_length, more_fragments=more_fragments,
                         fragment_offset=fragment_offset, version=version, ihl=ihl)
    return ethernet_frame(destination, source, ETHERTYPE_IPV4, packet, vlans, padded)


def ipv4_fragments(source, destination, protocol, payload, sizes, identification=0, options=b"", ttl=64):
    """Split an ip payload into fragments of the given payload sizes, the last taking the rest."""
    packets = []
    offset = 0
    payload = bytes(payload)
    for number, size in enumerate(list(sizes) + [None]):
        piece = payload[offset:] if size is None else payload[offset:offset + size]
        more = size is not None and offset + size < len(payload)
        packets.append(ipv4_packet(source, destination, protocol, piece, identification=identification,
                                   more_fragments=more, fragment_offset=offset // 8,
                                   options=options if number == 0 else b"", ttl=ttl))
        if size is None or not more:
            break
        if size % 8:
            raise ValueError("fragments other than the last carry a multiple of 8 bytes")
        offset += size
    return packets


def l2tp_fragments(destination, source, lac, lns, l2tp, sizes, vlans=(), source_port=L2TP_PORT,
                   destination_port=L2TP_PORT, identification=0, options=b""):
    """Ethernet frames of an l2tp datagram sent as outer ipv4 fragments, without fcs."""
    datagram = udp_datagram(source_port, destination_port, l2tp)
    return [ethernet_frame(destination, source, ETHERTYPE_IPV4, packet, vlans)
            for packet in ipv4_fragments(lac, lns, IP_UDP, datagram, sizes, identification, options)]


# l2tpv3 over ipv4 (ip protocol 115) and over udp

def l2tpv3_sublayer(sequence=None):
    """Default L2-specific sublayer: S bit and a 24-bit sequence number, or all zero."""
    if sequence is None:
        return bytes(4)
    return struct.pack(">I", 0x40000000 | (sequence & 0xFFFFFF))


def l2tpv3_data(session, payload, cookie=b"", sublayer=None):
    """Data message after the ipv4 header: session id, cookie, optional sublayer and the payload."""
    if len(cookie) not in (0, 4, 8):
        raise ValueError("an l2tpv3 cookie has 0, 4 or 8 bytes")
    return struct.pack(">I", session & 0xFFFFFFFF) + bytes(cookie) + (b"" if sublayer is None else bytes(sublayer)) \
        + bytes(payload)


def l2tpv3_control_header(connection, length, sequence=(0, 0)):
    # T, L and S set, version 3, then length, control connection id, Ns and Nr
    return struct.pack(">HHIHH", L2TP_TYPE | L2TP_LENGTH | L2TP_SEQUENCE | L2TP_VERSION_3, length & 0xFFFF,
                       connection, *sequence)


def l2tpv3_control_message(connection, avps=b"", sequence=(0, 0), over_udp=False):
    """Control message, with the session id 0 that marks it over ip and without it over udp."""
    message = l2tpv3_control_header(connection, 12 + len(avps), sequence) + bytes(avps)
    return message if over_udp else bytes(4) + message


def l2tpv3_udp_data(session, payload, cookie=b"", sublayer=None):
    # T clear, version 3, a reserved word, then the data message as over ip
    return struct.pack(">HH", L2TP_VERSION_3, 0) + l2tpv3_data(session, payload, cookie, sublayer)


def l2tpv3_frame(destination, source, lac, lns, message, vlans=(), options=b"", identification=0,
                 total_length=None, more_fragments=False, fragment_offset=0, padded=True):
    packet = ipv4_packet(lac, lns, IP_L2TPV3, message, identification=identification, options=options,
                         total_length=total_length, more_fragments=more_fragments, fragment_offset=fragment_offset)
    return ethernet_frame(destination, source, ETHERTYPE_IPV4, packet, vlans, padded)


def l2tpv3_fragments(destination, source, lac, lns, message, sizes, vlans=(), identification=0, options=b""):
    """Ethernet frames of an l2tpv3 datagram sent as outer ipv4 fragments, without fcs."""
    return [ethernet_frame(destination, source, ETHERTYPE_IPV4, packet, vlans)
            for packet in ipv4_fragments(lac, lns, IP_L2TPV3, message, sizes, identification, options)]


# pseudowire payloads of other types, carried outside the session prefix

def ethernet_pseudowire(destination, source, ethertype, payload):
    """Inner ethernet frame of an ethernet pseudowire, without preamble and fcs."""
    return mac(destination) + mac(source) + struct.pack(">H", ethertype) + bytes(payload)


HDLC_UNICAST = 0x0F
HDLC_BROADCAST = 0x8F


def hdlc_pseudowire(protocol, payload, address=HDLC_UNICAST):
    """Cisco HDLC frame of an hdlc pseudowire, without flags and fcs."""
    return struct.pack(">BBH", address, 0x00, protocol) + bytes(payload)


def arp_frame(destination, source, sender_ip, target_ip, operation=1, vlans=()):
    body = struct.pack(">HHBBH", 1, ETHERTYPE_IPV4, 6, 4, operation) + mac(source) + ip_address(sender_ip) \
        + bytes(6) + ip_address(target_ip)
    return ethernet_frame(destination, source, ETHERTYPE_ARP, body, vlans)


# generic dissector, independent of the card's parser rules

def dissect(wire, with_fcs=True, l2tpv3=(0, False)):
    """Decode a frame into a nested dict of its headers, as far as they are present.

    l2tpv3 gives the cookie bytes and the sublayer of l2tpv3 over ip, which the header does not show."""
    result = {"truncated": False}
    frame = bytes(wire)
    if with_fcs:
        result["fcs_ok"] = fcs_ok(frame)
        frame = frame[:-FCS_BYTES]
    try:
        _dissect_ethernet(frame, result, l2tpv3)
    except struct.error:
        result["truncated"] = True
    return result


def _dissect_ethernet(frame, result, l2tpv3):
    result["destination"] = frame[0:6]
    result["source"] = frame[6:12]
    position = 12
    vlans = []
    ethertype = struct.unpack_from(">H", frame, position)[0]
    while ethertype in TPIDS and len(vlans) < 3:
        vlans.append((ethertype, struct.unpack_from(">H", frame, position + 2)[0]))
        position += 4
        ethertype = struct.unpack_from(">H", frame, position)[0]
    position += 2
    result["vlans"] = vlans
    result["ethertype"] = ethertype
    result["length"] = len(frame)
    if ethertype in (ETHERTYPE_PPPOE_SESSION, ETHERTYPE_PPPOE_DISCOVERY):
        version_type, code, session, length = struct.unpack_from(">BBHH", frame, position)
        position += 6
        pppoe = {"version_type": version_type, "code": code, "session": session, "length": length}
        if ethertype == ETHERTYPE_PPPOE_SESSION:
            pppoe.update(_dissect_ppp(frame[position:position + length], address_control_allowed=False))
        else:
            pppoe["tags"] = frame[position:position + length]
        result["pppoe"] = pppoe
    elif ethertype == ETHERTYPE_IPV4:
        result["ipv4"] = _dissect_ipv4(frame[position:], l2tpv3)
    elif ethertype == ETHERTYPE_ARP:
        result["arp"] = frame[position:position + 28]


def _dissect_ipv4(packet, l2tpv3):
    version_ihl, tos, total_length, identification, fragment, ttl, protocol, checksum = \
        struct.unpack_from(">BBHHHBBH", packet, 0)
    ihl = version_ihl & 0xF
    info = {"version": version_ihl >> 4, "ihl": ihl, "total_length": total_length,
            "identification": identification, "more_fragments": bool(fragment & 0x2000),
            "dont_fragment": bool(fragment & 0x4000), "fragment_offset": fragment & 0x1FFF,
            "protocol": protocol, "source": packet[12:16], "destination": packet[16:20],
            "options": packet[20:ihl * 4],
            "checksum_ok": internet_checksum(packet[:ihl * 4]) == 0}
    body = packet[ihl * 4:total_length]
    if protocol == IP_UDP and info["fragment_offset"] == 0 and len(body) >= 8:
        source_port, destination_port, length, _ = struct.unpack_from(">HHHH", body, 0)
        info["udp"] = {"source_port": source_port, "destination_port": destination_port, "length": length}
        if L2TP_PORT in (source_port, destination_port):
            info["l2tp"] = _dissect_l2tp(body[8:])
    if protocol == IP_L2TPV3 and info["fragment_offset"] == 0 and len(body) >= 4:
        info["l2tpv3"] = _dissect_l2tpv3(body, *l2tpv3)
    return info


def _dissect_l2tpv3(message, cookie_bytes, sublayer):
    session = struct.unpack_from(">I", message, 0)[0]
    info = {"session": session}
    if session == 0:
        flags, length, connection = struct.unpack_from(">HHI", message, 4)
        info.update(control=True, version=flags & 0xF, length=length, connection=connection)
        return info
    position = 4 + cookie_bytes
    info.update(control=False, cookie=message[4:position], sublayer=None)
    if sublayer:
        info["sublayer"] = message[position:position + 4]
        position += 4
    info["data"] = message[position:]
    info.update(_dissect_ppp(message[position:], address_control_allowed=True))
    return info


def _dissect_l2tp(message):
    flags = struct.unpack_from(">H", message, 0)[0]
    position = 2
    info = {"control": bool(flags & L2TP_TYPE), "version": flags & 0xF, "priority": bool(flags & L2TP_PRIORITY)}
    if info["version"] == L2TP_VERSION_3:
        if info["control"]:
            info["length"], info["connection"] = struct.unpack_from(">HI", message, position)
        else:
            info["session"] = struct.unpack_from(">I", message, position + 2)[0]
        return info
    info["length"] = None
    if flags & L2TP_LENGTH:
        info["length"] = struct.unpack_from(">H", message, position)[0]
        position += 2
    info["tunnel"], info["session"] = struct.unpack_from(">HH", message, position)
    position += 4
    info["sequence"] = None
    if flags & L2TP_SEQUENCE:
        info["sequence"] = struct.unpack_from(">HH", message, position)
        position += 4
    info["offset"] = None
    if flags & L2TP_OFFSET:
        size = struct.unpack_from(">H", message, position)[0]
        info["offset"] = (size, message[position + 2:position + 2 + size])
        position += 2 + size
    if not info["control"]:
        info.update(_dissect_ppp(message[position:], address_control_allowed=True))
    return info


def _dissect_ppp(ppp, address_control_allowed):
    info = {"address_control": False}
    if address_control_allowed and ppp[:2] == b"\xff\x03":
        info["address_control"] = True
        ppp = ppp[2:]
    if ppp and ppp[0] & 1:
        info["compressed"] = True
        info["protocol"] = ppp[0]
        info["payload"] = ppp[1:]
    else:
        info["compressed"] = False
        info["protocol"] = struct.unpack_from(">H", ppp, 0)[0] if len(ppp) >= 2 else None
        info["payload"] = ppp[2:]
    return info


# worker output frame

def decode_tag(tag):
    byte0 = tag[0]
    return {"version": byte0 >> 6, "class": (byte0 >> 3) & 7, "encap": (byte0 >> 1) & 3,
            "corrected": byte0 & 1, "queue": tag[1], "seq": (tag[2] << 8) | tag[3],
            "index": (tag[4] << 8) | tag[5], "port": tag[6] >> 6, "protocol": tag[6] & 0x3F,
            "reserved": tag[7]}


def encode_tag(frame_class, encap, corrected, queue, seq, index, port, protocol):
    byte0 = (1 << 6) | ((frame_class & 7) << 3) | ((encap & 3) << 1) | (corrected & 1)
    return bytes([byte0, queue & 0xFF, (seq >> 8) & 0xFF, seq & 0xFF, (index >> 8) & 0xFF, index & 0xFF,
                  ((port & 3) << 6) | (protocol & 0x3F), 0])


def dissect_output(wire):
    frame = bytes(wire[:-FCS_BYTES])
    return {"fcs_ok": fcs_ok(wire), "destination": frame[0:6], "source": frame[6:12],
            "ethertype": struct.unpack_from(">H", frame, 12)[0], "tag": decode_tag(frame[14:22]),
            "packet": frame[22:]}
