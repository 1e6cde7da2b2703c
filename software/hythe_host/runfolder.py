# -----------------------------------------------------------------------------
# runfolder.py : files of a run folder
# -----------------------------------------------------------------------------

import json
import os
import struct
from dataclasses import dataclass
from pathlib import Path

import numpy

from hythe import counters
from hythe.constants import STATUS_NAMES, TRACE_PAD
from hythe.pages import decode_reply

from .errors import HytheError
from .registers import unit_name
from .stream import PAGE_KIND, RECORD_ROW_GROUP, stream_records

REPLY_MAGIC   = b"HYREPLY1"
REPLY_HEADER  = struct.Struct("<IBBHII")
STATE_ANSWERED   = 0
STATE_LOST_LATER = 1
STATE_LOST_TIMER = 2
STATE_NAMES   = {STATE_ANSWERED: "answered", STATE_LOST_LATER: "later reply",
                 STATE_LOST_TIMER: "deadline"}

GROUP_WORDS   = 9
GROUP_BYTES   = 4 * GROUP_WORDS
BLOCK_GROUPS  = 1 << 12
READ_BYTES    = 1 << 20
SHIFTS        = numpy.arange(8, dtype=numpy.uint32) * 4

RUN_FILES = ("pages.hps", "dictionary.rpl", "row_groups.jsonl", "trace.raw", "pump.json",
             "counters.json")


def open_file(path, mode="rb"):
    try:
        return open(path, mode)
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None


def write_json(path, record):
    try:
        Path(path).write_text(json.dumps(record, indent=2) + "\n")
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise HytheError(f"{path}: {getattr(error, 'strerror', None) or error}") from None


# =============================================================================
# Reply logs
# =============================================================================
@dataclass
class ReplyRecord:
    port: int
    payload: bytes

    def record(self):
        item = {"port": self.port}
        try:
            reply = decode_reply(self.payload)
            item.update(kind=PAGE_KIND.get(reply.page_type & 0x7F, "unknown"),
                        row_group=reply.row_group, index=reply.index,
                        status=STATUS_NAMES.get(reply.status, f"{reply.status:#04x}"),
                        info=reply.info)
        except ValueError as error:
            item["error"] = str(error)
        item["payload"] = self.payload.hex()
        return item


@dataclass
class ReplyLog:
    port: int
    state: int
    request: bytes
    reply: bytes
    offset: int


class ReplyWriter:
    def __init__(self, path, append=False):
        exists = append and os.path.exists(path) and os.path.getsize(path) > 0
        self.handle = open_file(path, "ab" if exists else "wb")
        if not exists:
            self.handle.write(REPLY_MAGIC)

    def write(self, port, state, request, reply=b""):
        self.handle.write(REPLY_HEADER.pack(REPLY_HEADER.size + len(request) + len(reply), port,
                                            state, 0, len(request), len(reply)))
        self.handle.write(request)
        self.handle.write(reply)

    def close(self):
        self.handle.close()


def reply_records(path, port=None):
    """Records of a reply log in file order, of one port or of both."""
    try:
        handle = open(path, "rb", buffering=READ_BYTES)
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None
    with handle:
        if handle.read(len(REPLY_MAGIC)) != REPLY_MAGIC:
            raise HytheError(f"{path}: not a reply log")
        offset = len(REPLY_MAGIC)
        while True:
            head = handle.read(REPLY_HEADER.size)
            if not head:
                return
            if len(head) < REPLY_HEADER.size:
                raise HytheError(f"{path}: the log ends inside the record header at byte {offset}")
            length, record_port, state, _, request_length, reply_length = REPLY_HEADER.unpack(head)
            if length != REPLY_HEADER.size + request_length + reply_length:
                raise HytheError(f"{path}: record at byte {offset} has length {length} for "
                                 f"{request_length} + {reply_length} bytes")
            if state not in STATE_NAMES or record_port not in (0, 1):
                raise HytheError(f"{path}: record at byte {offset} has port {record_port} and "
                                 f"state {state}")
            body = handle.read(request_length + reply_length)
            if len(body) < request_length + reply_length:
                raise HytheError(f"{path}: the record at byte {offset} runs past the end")
            if port is None or record_port == port:
                yield ReplyLog(record_port, state, body[:request_length], body[request_length:],
                               offset)
            offset += length


# =============================================================================
# Raw trace
# =============================================================================
def raw_bytes(readout):
    return struct.pack(f"<{len(readout)}I", *readout)


def check_trace_file(path):
    try:
        size = os.path.getsize(path)
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None
    if size % GROUP_BYTES:
        raise HytheError(f"{path}: {size} bytes is not a whole number of nine-word groups")
    return size


def trace_blocks(path, groups=None):
    """Words of a raw trace file with their word offsets, PAD words left out,
    a block at a time. Offsets count eight words a readout group."""
    check_trace_file(path)
    with open_file(path) as handle:
        first = 0
        while True:
            data = handle.read((groups or BLOCK_GROUPS) * GROUP_BYTES)
            if not data:
                return
            readout = numpy.frombuffer(data, "<u4").reshape(-1, GROUP_WORDS)
            kinds = (readout[:, 8:9] >> SHIFTS) & 0xF
            words = (kinds.astype(numpy.uint64) << 32) | readout[:, :8]
            keep = (kinds != TRACE_PAD).reshape(-1)
            offsets = numpy.arange(first, first + 8 * len(readout), dtype=numpy.int64)
            yield offsets[keep].tolist(), words.reshape(-1)[keep].tolist()
            first += 8 * len(readout)


def trace_words(path):
    for offsets, words in trace_blocks(path):
        yield from zip(offsets, words)


# =============================================================================
# Counters
# =============================================================================
def counters_record(values):
    items = []
    for counter_code in counters.CODES:
        unit, number = divmod(counter_code, 16)
        items.append({"code": counter_code, "unit": unit_name(unit),
                      "name": counters.NAMES[number], "value": values[counter_code]})
    return {"counters": items}


def parse_counters(record, path):
    try:
        values = {int(item["code"]): int(item["value"]) for item in record["counters"]}
    except (KeyError, TypeError, ValueError):
        raise HytheError(f"{path}: not a counters object") from None
    missing = [item for item in counters.CODES if item not in values]
    if missing:
        raise HytheError(f"{path}: lacks {counters.describe(missing[0])}")
    return values


def read_counters_file(path):
    return parse_counters(read_json(path), path)


# =============================================================================
# Pump files and stream headers
# =============================================================================
def read_pump(path):
    record = read_json(path)
    if not isinstance(record, dict) or record.get("format") != "hythe-pump":
        raise HytheError(f"{path}: not a hythe-pump record")
    for key in ("result", "ports", "lost_pages", "trace"):
        if key not in record:
            raise HytheError(f"{path}: has no {key}")
    return record


def settled_lines(path, port):
    """Row group lines of one port, in the order that the pump wrote them."""
    with open_file(path, "r") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            try:
                item = json.loads(line)
                int(item["row_group"])
            except (ValueError, KeyError, TypeError):
                raise HytheError(f"{path}: line {number} is not a row group object") from None
            if item.get("port") == port:
                yield item


def stream_headers(path):
    """Row group headers of a binary page stream, in stream order."""
    for kind, _, body in stream_records(path, skip_pages=True):
        if kind == RECORD_ROW_GROUP:
            yield json.loads(body)
