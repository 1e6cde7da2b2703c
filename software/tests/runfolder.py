# -----------------------------------------------------------------------------
# runfolder.py : raw trace files and run folder reads
# -----------------------------------------------------------------------------

import json
import re
import struct

from hythe import trace
from hythe.constants import TRACE_PAD

GROUP_WORDS = 9


def write_raw(path, words):
    readout = trace.pack_groups(words)
    with open(path, "wb") as handle:
        handle.write(b"".join(struct.pack("<I", item) for item in readout))


def read_raw(path):
    data = open(path, "rb").read()
    if len(data) % (4 * GROUP_WORDS):
        raise ValueError(f"{path}: {len(data)} bytes are not whole readout groups")
    readout = [struct.unpack("<I", data[k:k + 4])[0] for k in range(0, len(data), 4)]
    return trace.unpack_groups(readout)


# =============================================================================
# Page stream and reply logs
# =============================================================================
def stream_records(path):
    """(type, body) of every record of a binary page stream."""
    data = open(path, "rb").read()
    assert data[:8] == b"HYPAGES1", f"{path}: no stream magic"
    at, records = 8, []
    while at < len(data):
        length, kind = struct.unpack_from("<IB", data, at)
        records.append((kind, data[at + 8:at + 8 + length]))
        at += 8 + length
    assert at == len(data), f"{path}: the last record runs past the end"
    return records


def write_stream(path, column, row_groups, pages):
    """A binary page stream of row group headers and (row group, payload) pages."""
    def record(kind, body):
        return struct.pack("<IBBH", len(body), kind, 0xFF, 0) + body

    out = [b"HYPAGES1", record(1, json.dumps({"format": "hythe-pages", "column": column}).encode())]
    for header in row_groups:
        out.append(record(2, json.dumps(header).encode()))
        out += [record(3, payload) for number, payload in pages if number == header["row_group"]]
    out.append(record(4, json.dumps({"row_groups": len(row_groups), "pages": len(pages)}).encode()))
    with open(path, "wb") as handle:
        handle.write(b"".join(out))


def reply_log(path):
    """(port, state, request, reply) of every record of a reply log."""
    data = open(path, "rb").read()
    assert data[:8] == b"HYREPLY1", f"{path}: no reply log magic"
    at, records = 8, []
    while at < len(data):
        length, port, state, _, request_length, reply_length = struct.unpack_from("<IBBHII",
                                                                                  data, at)
        assert length == 16 + request_length + reply_length
        request = data[at + 16:at + 16 + request_length]
        records.append((port, state, request, data[at + 16 + request_length:at + length]))
        at += length
    assert at == len(data), f"{path}: the last record runs past the end"
    return records


def kinds(words, kind):
    return [item for item in words if trace.split(item)[0] == kind]


def load(folder, name):
    return json.loads((folder / name).read_text())


def jsonl(path):
    return [json.loads(line) for line in path.read_text().splitlines() if line.strip()]


def line_with(text, *tokens):
    """The first line holding every token as a whole word, or None."""
    for line in text.splitlines():
        if all(re.search(rf"(?<![\w.]){re.escape(str(token))}(?![\w.])", line) for token in tokens):
            return line
    return None


def not_pad(words):
    return [item for item in words if trace.split(item)[0] != TRACE_PAD]
