# -----------------------------------------------------------------------------
# pages.py : Ethernet, IPv4, UDP framing and page headers
# -----------------------------------------------------------------------------

import struct
import zlib
from dataclasses import dataclass, field

from .constants import (DROP_CRC, DROP_FILTER, DROP_SHORT, FLAG_LAST,
                        MAX_DATA_CODES, MAX_DICT_SIZE, MAX_DICT_VALUES, MAX_FRAME_BYTES,
                        MIN_FRAME_BYTES, PAGE_COLUMN_RESET, PAGE_DATA, PAGE_DICT,
                        PAGE_MAGIC, PAGE_VERSION, REPLY_HEADER_BYTES,
                        REQUEST_HEADER_BYTES, default_port_config)

ETHERTYPE_IPV4 = 0x0800
BROADCAST_MAC  = 0xFFFF_FFFF_FFFF
IP_PROTO_UDP   = 17
IP_FLAG_DF     = 0x4000
REPLY_TTL      = 64
ETH_HEADER     = 14
IP_HEADER      = 20
UDP_HEADER     = 8
FCS_BYTES      = 4


# =============================================================================
# Checksums
# =============================================================================
def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFF_FFFF


def crc32_bitwise(data):
    crc = 0xFFFF_FFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB8_8320 if crc & 1 else 0)
    return crc ^ 0xFFFF_FFFF


def append_fcs(frame):
    return bytes(frame) + struct.pack("<I", crc32(frame))


def fcs_ok(frame):
    return len(frame) >= FCS_BYTES + 1 and struct.unpack("<I", frame[-4:])[0] == crc32(frame[:-4])


def ipv4_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


# =============================================================================
# Frame build
# =============================================================================
def build_frame(payload, source_mac, destination_mac, source_ip, destination_ip,
                source_udp, destination_udp, identification=0, flags=IP_FLAG_DF, ttl=REPLY_TTL,
                ethertype=ETHERTYPE_IPV4, protocol=IP_PROTO_UDP):
    udp = struct.pack(">HHHH", source_udp, destination_udp, UDP_HEADER + len(payload), 0)
    ip = bytearray(struct.pack(">BBHHHBBHII", 0x45, 0, IP_HEADER + UDP_HEADER + len(payload),
                               identification, flags, ttl, protocol, 0, source_ip, destination_ip))
    struct.pack_into(">H", ip, 10, ipv4_checksum(ip))
    eth = destination_mac.to_bytes(6, "big") + source_mac.to_bytes(6, "big") + struct.pack(">H", ethertype)
    frame = eth + bytes(ip) + udp + bytes(payload)
    if len(frame) < MIN_FRAME_BYTES - FCS_BYTES:
        frame += bytes(MIN_FRAME_BYTES - FCS_BYTES - len(frame))
    return append_fcs(frame)


def request_frame(payload, port, config=None, identification=0):
    config = config or default_port_config(port)
    return build_frame(payload, config["host_mac"], config["local_mac"], config["host_ip"],
                       config["local_ip"], config["host_udp"], config["local_udp"],
                       identification=identification, flags=0)


def reply_frame(payload, port, config=None):
    config = config or default_port_config(port)
    return build_frame(payload, config["local_mac"], config["host_mac"], config["local_ip"],
                       config["host_ip"], config["local_udp"], config["host_udp"])


# =============================================================================
# Frame receive checks
# =============================================================================
@dataclass
class Received:
    accepted: bool
    payload: bytes = b""
    drop_reason: int = None
    detail: str = ""


def receive_frame(frame, port, config=None):
    """Apply the receive checks of the port; returns the UDP payload or a drop."""
    config = config or default_port_config(port)
    frame = bytes(frame)

    def drop(reason, detail):
        return Received(False, drop_reason=reason, detail=detail)

    if not fcs_ok(frame):
        return drop(DROP_CRC, "FCS")
    if len(frame) > MAX_FRAME_BYTES:
        return drop(DROP_FILTER, "frame longer than 1518 bytes")
    if len(frame) < ETH_HEADER + IP_HEADER + UDP_HEADER + FCS_BYTES:
        return drop(DROP_FILTER, "frame too short for the headers")
    destination = int.from_bytes(frame[0:6], "big")
    if destination not in (config["local_mac"], BROADCAST_MAC):
        return drop(DROP_FILTER, "destination MAC")
    if struct.unpack(">H", frame[12:14])[0] != ETHERTYPE_IPV4:
        return drop(DROP_FILTER, "type")

    ip = frame[ETH_HEADER:ETH_HEADER + IP_HEADER]
    (version_ihl, _, total_length, _, flags_offset, _, protocol, _, _,
     destination_ip) = struct.unpack(">BBHHHBBHII", ip)
    if version_ihl != 0x45:
        return drop(DROP_FILTER, "IPv4 version or IHL")
    if ipv4_checksum(ip) != 0:
        return drop(DROP_FILTER, "IPv4 checksum")
    if flags_offset & 0x3FFF:
        return drop(DROP_FILTER, "IPv4 fragment")
    if protocol != IP_PROTO_UDP:
        return drop(DROP_FILTER, "protocol")
    if destination_ip != config["local_ip"]:
        return drop(DROP_FILTER, "destination IP")
    if ETH_HEADER + total_length + FCS_BYTES > len(frame) or total_length < IP_HEADER + UDP_HEADER:
        return drop(DROP_FILTER, "IPv4 length")

    udp = frame[ETH_HEADER + IP_HEADER:ETH_HEADER + IP_HEADER + UDP_HEADER]
    _, destination_udp, udp_length, _ = struct.unpack(">HHHH", udp)
    if destination_udp != config["local_udp"]:
        return drop(DROP_FILTER, "UDP port")
    if udp_length < UDP_HEADER + REQUEST_HEADER_BYTES or udp_length > total_length - IP_HEADER:
        return drop(DROP_FILTER, "UDP length")

    start = ETH_HEADER + IP_HEADER + UDP_HEADER
    payload = frame[start:start + udp_length - UDP_HEADER]
    if struct.unpack(">H", payload[0:2])[0] != PAGE_MAGIC:
        return drop(DROP_SHORT, "magic")
    return Received(True, payload=payload)


# =============================================================================
# Request pages
# =============================================================================
@dataclass
class Request:
    page_type: int
    row_group: int = 0
    index: int = 0
    first_local: int = 0
    count: int = 0
    dict_size: int = 0
    host_tag: int = 0
    flags: int = 0
    values: list = field(default_factory=list)     # dictionary values or data codes
    version: int = PAGE_VERSION
    bad: str = ""                                   # reason for BAD_PAGE, empty when good

    @property
    def last(self):
        return bool(self.flags & FLAG_LAST)


def encode_request(request, extra=b"", truncate=None):
    header = struct.pack(">HBBIHHHHIB3s", PAGE_MAGIC, request.version, request.page_type,
                         request.row_group, request.index, request.first_local, request.count,
                         request.dict_size, request.host_tag, request.flags, bytes(3))
    if request.page_type == PAGE_DICT:
        body = b"".join(struct.pack(">Q", value) for value in request.values)
    else:
        body = b"".join(struct.pack(">H", code) for code in request.values)
    payload = header + body + extra
    return payload if truncate is None else payload[:truncate]


def decode_request(payload):
    """Decode a request payload that passed the magic check."""
    (_, version, page_type, row_group, index, first_local, count, dict_size, host_tag,
     flags, _) = struct.unpack(">HBBIHHHHIB3s", payload[:REQUEST_HEADER_BYTES])
    request = Request(page_type=page_type, row_group=row_group, index=index,
                      first_local=first_local, count=count, dict_size=dict_size,
                      host_tag=host_tag, flags=flags, version=version)
    body = payload[REQUEST_HEADER_BYTES:]

    if version != PAGE_VERSION:
        request.bad = "version"
    elif page_type == PAGE_DICT:
        if count == 0 or count > MAX_DICT_VALUES:
            request.bad = "count"
        elif len(body) < 8 * count:
            request.bad = "payload short"
        elif dict_size == 0 or dict_size > MAX_DICT_SIZE:
            request.bad = "dictionary size"
        elif first_local + count > dict_size:
            request.bad = "first local + count above dictionary size"
        else:
            request.values = list(struct.unpack_from(f">{count}Q", body))
    elif page_type == PAGE_DATA:
        if count == 0 or count > MAX_DATA_CODES:
            request.bad = "count"
        elif len(body) < 2 * count:
            request.bad = "payload short"
        else:
            request.values = list(struct.unpack_from(f">{count}H", body))
    elif page_type == PAGE_COLUMN_RESET:
        if count != 0:
            request.bad = "count"
    else:
        request.bad = "page type"
    return request


# =============================================================================
# Reply pages
# =============================================================================
@dataclass
class Reply:
    page_type: int
    status: int
    row_group: int
    index: int
    info: int = 0
    codes: list = field(default_factory=list)


def encode_reply(reply):
    header = struct.pack(">HBBIHHI", PAGE_MAGIC, reply.page_type, reply.status, reply.row_group,
                         reply.index, len(reply.codes), reply.info)
    return header + b"".join(struct.pack(">H", code & 0xFFFF) for code in reply.codes)


def decode_reply(payload):
    if len(payload) < REPLY_HEADER_BYTES:
        raise ValueError(f"reply payload of {len(payload)} bytes is shorter than its header")
    magic, page_type, status, row_group, index, count, info = struct.unpack(
        ">HBBIHHI", payload[:REPLY_HEADER_BYTES])
    if magic != PAGE_MAGIC:
        raise ValueError(f"reply magic {magic:#06x}")
    body = payload[REPLY_HEADER_BYTES:]
    if len(body) != 2 * count:
        raise ValueError(f"reply count {count} needs {2 * count} bytes, payload has {len(body)}")
    codes = list(struct.unpack(f">{count}H", body))
    return Reply(page_type, status, row_group, index, info, codes)


def check_reply_frame(frame, port, config=None):
    """Return (payload, problems) for a reply frame as sent by the port."""
    config = config or default_port_config(port)
    frame = bytes(frame)
    problems = []
    if len(frame) < MIN_FRAME_BYTES:
        return None, [f"frame of {len(frame)} bytes is below 64"]
    if len(frame) > MAX_FRAME_BYTES:
        problems.append(f"frame of {len(frame)} bytes is above 1518")
    if not fcs_ok(frame):
        problems.append("bad FCS")
    if int.from_bytes(frame[0:6], "big") != config["host_mac"]:
        problems.append("destination MAC is not the host MAC")
    if int.from_bytes(frame[6:12], "big") != config["local_mac"]:
        problems.append("source MAC is not the local MAC")
    if struct.unpack(">H", frame[12:14])[0] != ETHERTYPE_IPV4:
        problems.append("type is not IPv4")
    ip = frame[ETH_HEADER:ETH_HEADER + IP_HEADER]
    (version_ihl, tos, total_length, identification, flags_offset, ttl, protocol, _,
     source_ip, destination_ip) = struct.unpack(">BBHHHBBHII", ip)
    if version_ihl != 0x45 or tos != 0:
        problems.append("IPv4 version, IHL or TOS")
    if ipv4_checksum(ip) != 0:
        problems.append("bad IPv4 checksum")
    if identification != 0 or flags_offset != IP_FLAG_DF or ttl != REPLY_TTL:
        problems.append("IPv4 identification, flags or TTL")
    if protocol != IP_PROTO_UDP:
        problems.append("IPv4 protocol is not UDP")
    if source_ip != config["local_ip"] or destination_ip != config["host_ip"]:
        problems.append("IPv4 addresses")
    udp = frame[ETH_HEADER + IP_HEADER:ETH_HEADER + IP_HEADER + UDP_HEADER]
    source_udp, destination_udp, udp_length, udp_checksum = struct.unpack(">HHHH", udp)
    if source_udp != config["local_udp"] or destination_udp != config["host_udp"]:
        problems.append("UDP ports")
    if udp_checksum != 0:
        problems.append("UDP checksum is not zero")
    if udp_length != total_length - IP_HEADER:
        problems.append("UDP length does not match the IPv4 length")
    end = ETH_HEADER + total_length
    body_end = len(frame) - FCS_BYTES
    if end > body_end:
        problems.append("IPv4 length runs past the frame")
        return None, problems
    padding = frame[end:body_end]
    if padding and (any(padding) or body_end != MIN_FRAME_BYTES - FCS_BYTES):
        problems.append("padding is not zeros to 64 bytes")
    return frame[ETH_HEADER + IP_HEADER + UDP_HEADER:end], problems



