# -----------------------------------------------------------------------------
# pagestream.py : binary page streams, reply logs and test columns
# -----------------------------------------------------------------------------

import json
import random
import struct
from dataclasses import dataclass, field

from hythe.constants import (FLAG_LAST, MAX_DATA_CODES, MAX_DICT_VALUES, PAGE_COLUMN_RESET,
                             PAGE_DATA, PAGE_DICT)
from hythe.pages import Request, encode_request

STREAM_MAGIC = b"HYPAGES1"
REPLY_MAGIC  = b"HYREPLY1"

RECORD_COLUMN    = 1
RECORD_ROW_GROUP = 2
RECORD_PAGE      = 3
RECORD_END       = 4

ANY_PORT = 0xFF

STATE_ANSWERED   = 0
STATE_LOST_LATER = 1


# =============================================================================
# Test columns
# =============================================================================
@dataclass
class Group:
    number: int
    values: list                        # dictionary in local order
    codes: list                         # local codes of the rows
    refused: str = None
    fragment: int = MAX_DICT_VALUES
    page: int = MAX_DATA_CODES
    skip: tuple = ()                    # fragment indices left out of the stream

    def requests(self):
        if self.refused:
            return []
        out = []
        size = len(self.values)
        starts = list(range(0, size, self.fragment))
        for index, first in enumerate(starts):
            chunk = self.values[first:first + self.fragment]
            if index in self.skip:
                continue
            out.append(Request(PAGE_DICT, self.number, index, first, len(chunk), size,
                               flags=FLAG_LAST if index == len(starts) - 1 else 0,
                               values=list(chunk)))
        for index, first in enumerate(range(0, len(self.codes), self.page)):
            chunk = self.codes[first:first + self.page]
            out.append(Request(PAGE_DATA, self.number, index, 0, len(chunk), size,
                               values=list(chunk)))
        return out

    def header(self):
        return {"row_group": self.number, "rows": len(self.codes), "nulls": 0,
                "values": 0 if self.refused else len(self.values),
                "encoding": "first-occurrence", "refused": self.refused}


def overlap_column(count=4, size=300, rows=900, overlap=0.4, seed=1, base=0x1000):
    """Row groups whose dictionaries share a fraction with the one before."""
    rng = random.Random(seed)
    groups = []
    fresh = base
    previous = []
    for number in range(count):
        shared = rng.sample(previous, min(len(previous), int(size * overlap)))
        own = [(fresh + k) * 0x9E37_79B9 & 0xFFFF_FFFF_FFFF for k in range(size - len(shared))]
        fresh += size
        values = shared + own
        rng.shuffle(values)
        codes = [rng.randrange(size) for _ in range(rows)]
        groups.append(Group(number, values, codes))
        previous = values
    return groups


def payloads(groups):
    return [encode_request(request) for group in groups for request in group.requests()]


def column_reset():
    return encode_request(Request(PAGE_COLUMN_RESET))


def assigned(groups, rule=(0, 1)):
    """Port of each row group number: the rule cycled over every row group,
    refused ones included."""
    return {group.number: rule[position % len(rule)] for position, group in enumerate(groups)}


def port_payloads(groups, port, rule=(0, 1)):
    ports = assigned(groups, rule)
    return payloads([group for group in groups if ports[group.number] == port])


# =============================================================================
# Page stream file
# =============================================================================
def record(kind, body, port=ANY_PORT):
    return struct.pack("<IBBH", len(body), kind, port, 0) + body


def json_body(document):
    return json.dumps(document).encode()


def stream_records(groups, column="test"):
    records = [record(RECORD_COLUMN, json_body({"format": "hythe-pages", "column": column}))]
    pages = 0
    for group in groups:
        records.append(record(RECORD_ROW_GROUP, json_body(group.header())))
        for request in group.requests():
            records.append(record(RECORD_PAGE, encode_request(request)))
            pages += 1
    records.append(record(RECORD_END, json_body({"row_groups": len(groups), "pages": pages})))
    return records


def write_stream(path, groups, column="test"):
    path.write_bytes(STREAM_MAGIC + b"".join(stream_records(groups, column)))
    return path


# =============================================================================
# Reply logs
# =============================================================================
@dataclass
class Logged:
    port: int
    state: int
    request: bytes
    reply: bytes
    reserved: int = 0
    length: int = 0


@dataclass
class ReplyLog:
    magic: bytes
    records: list = field(default_factory=list)
    tail: bytes = b""

    def of_port(self, port):
        return [item for item in self.records if item.port == port]


def reply_record(port, state, request, reply=b""):
    header = struct.pack("<IBBHII", 16 + len(request) + len(reply), port, state, 0,
                         len(request), len(reply))
    return header + request + reply


def read_reply_log(path):
    data = path.read_bytes()
    log = ReplyLog(data[:8])
    offset = 8
    while offset + 16 <= len(data):
        length, port, state, reserved, request_bytes, reply_bytes = struct.unpack_from(
            "<IBBHII", data, offset)
        if length < 16 or offset + length > len(data):
            break
        body = data[offset + 16:offset + length]
        log.records.append(Logged(port, state, body[:request_bytes],
                                  body[request_bytes:request_bytes + reply_bytes], reserved,
                                  length))
        offset += length
    log.tail = data[offset:]
    return log

