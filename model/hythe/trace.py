# -----------------------------------------------------------------------------
# trace.py : trace word encode, decode and readout groups
# -----------------------------------------------------------------------------

from dataclasses import dataclass

from .constants import (TRACE_DATA_PAGE, TRACE_DISPATCH, TRACE_ERROR, TRACE_INSERT,
                        TRACE_OVERFLOW, TRACE_PAD, TRACE_ROW_GROUP, TRACE_TIMESTAMP)

TYPE_NAMES = {
    TRACE_PAD: "PAD", TRACE_DISPATCH: "DISPATCH", TRACE_INSERT: "INSERT",
    TRACE_ROW_GROUP: "ROW_GROUP", TRACE_DATA_PAGE: "DATA_PAGE", TRACE_ERROR: "ERROR",
    TRACE_TIMESTAMP: "TIMESTAMP", TRACE_OVERFLOW: "OVERFLOW",
}

GROUP_WORDS = 8


def word(kind, payload):
    return ((kind & 0xF) << 32) | (payload & 0xFFFF_FFFF)


def split(trace_word):
    return (trace_word >> 32) & 0xF, trace_word & 0xFFFF_FFFF


# =============================================================================
# Payload encoders
# =============================================================================
def dispatch_word(port, kind, fragment_index, dispatch_number):
    return word(TRACE_DISPATCH, (port << 31) | ((kind & 7) << 28)
                | ((fragment_index & 0xFFF) << 16) | (dispatch_number & 0xFFFF))


def insert_word(outcome, port, local_index, code):
    return word(TRACE_INSERT, ((outcome & 7) << 29) | (port << 28)
                | ((local_index & 0xFFF) << 14) | ((code or 0) & 0x3FFF))


def row_group_word(port, status, row_group):
    return word(TRACE_ROW_GROUP, (port << 31) | ((status & 0x7F) << 24) | (row_group & 0xFF_FFFF))


def data_page_word(port, status, page_index):
    return word(TRACE_DATA_PAGE, (port << 31) | ((status & 0x7F) << 24) | (page_index & 0xFFFF))


def error_word(source, detail):
    return word(TRACE_ERROR, ((source & 0xF) << 28) | (detail & 0xFFF_FFFF))


def timestamp_word(cycles):
    return word(TRACE_TIMESTAMP, cycles)


def overflow_word(lost):
    return word(TRACE_OVERFLOW, lost)


# =============================================================================
# Decode
# =============================================================================
@dataclass
class TraceEvent:
    kind: int
    payload: int

    @property
    def name(self):
        return TYPE_NAMES.get(self.kind, f"TYPE_{self.kind:X}")

    def fields(self):
        p = self.payload
        if self.kind == TRACE_DISPATCH:
            return {"port": p >> 31, "kind": (p >> 28) & 7, "fragment_index": (p >> 16) & 0xFFF,
                    "dispatch": p & 0xFFFF}
        if self.kind == TRACE_INSERT:
            return {"outcome": p >> 29, "port": (p >> 28) & 1, "zero": (p >> 26) & 3,
                    "local_index": (p >> 14) & 0xFFF, "code": p & 0x3FFF}
        if self.kind == TRACE_ROW_GROUP:
            return {"port": p >> 31, "status": (p >> 24) & 0x7F, "row_group": p & 0xFF_FFFF}
        if self.kind == TRACE_DATA_PAGE:
            return {"port": p >> 31, "status": (p >> 24) & 0x7F, "zero": (p >> 16) & 0xFF,
                    "page_index": p & 0xFFFF}
        if self.kind == TRACE_ERROR:
            return {"source": p >> 28, "detail": p & 0xFFF_FFFF}
        return {"value": p}


def decode_word(trace_word):
    kind, payload = split(trace_word)
    return TraceEvent(kind, payload)


def pack_groups(words):
    """Readout groups of nine words: eight payloads, then their types."""
    out = []
    for base in range(0, len(words), GROUP_WORDS):
        chunk = list(words[base:base + GROUP_WORDS])
        chunk += [word(TRACE_PAD, 0)] * (GROUP_WORDS - len(chunk))
        types = 0
        for k, item in enumerate(chunk):
            types |= ((item >> 32) & 0xF) << (4 * k)
        out += [item & 0xFFFF_FFFF for item in chunk] + [types]
    return out


def unpack_groups(readout):
    """Inverse of pack_groups; PAD words are removed."""
    if len(readout) % (GROUP_WORDS + 1):
        raise ValueError(f"readout of {len(readout)} words is not whole groups of 9")
    words = []
    for base in range(0, len(readout), GROUP_WORDS + 1):
        types = readout[base + GROUP_WORDS]
        for k in range(GROUP_WORDS):
            kind = (types >> (4 * k)) & 0xF
            if kind != TRACE_PAD:
                words.append(word(kind, readout[base + k]))
    return words


def read_words_file(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if len(text) != 9:
                raise ValueError(f"{path}:{number}: trace word '{text}' is not 9 hex digits")
            words.append(int(text, 16))
    return words


def write_words_file(path, words):
    with open(path, "w") as handle:
        for item in words:
            handle.write(f"{item:09x}\n")
