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
