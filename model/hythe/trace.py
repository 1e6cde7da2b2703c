# -----------------------------------------------------------------------------
# trace.py : trace word encode, decode and readout groups
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

from .constants import (COUNTER_MAX, SNAPSHOT_NUMBERS, TRACE_COUNT_HIGH, TRACE_COUNT_LOW,
                        TRACE_DATA_PAGE, TRACE_DISPATCH, TRACE_ERROR, TRACE_INSERT,
                        TRACE_OVERFLOW, TRACE_PAD, TRACE_ROW_GROUP, TRACE_SNAPSHOT,
                        TRACE_TIMESTAMP)
from .counters import CODE_INDEX, CODES

TYPE_NAMES = {
    TRACE_PAD: "PAD", TRACE_DISPATCH: "DISPATCH", TRACE_INSERT: "INSERT",
    TRACE_ROW_GROUP: "ROW_GROUP", TRACE_DATA_PAGE: "DATA_PAGE", TRACE_ERROR: "ERROR",
    TRACE_TIMESTAMP: "TIMESTAMP", TRACE_OVERFLOW: "OVERFLOW", TRACE_SNAPSHOT: "SNAPSHOT",
    TRACE_COUNT_LOW: "COUNTER_LOW", TRACE_COUNT_HIGH: "COUNTER_HIGH",
}

HALF_BITS = 24
HALF_MASK = (1 << HALF_BITS) - 1
SKIPPED_MAX = 0xFFFF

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


def snapshot_word(number, skipped, requested, cleared):
    return word(TRACE_SNAPSHOT, ((number % SNAPSHOT_NUMBERS) << 20)
                | (min(skipped, SKIPPED_MAX) << 4) | (int(bool(requested)) << 1)
                | int(bool(cleared)))


def counter_words(counter_code, value):
    value = min(value, COUNTER_MAX)
    return [word(TRACE_COUNT_LOW, (counter_code << HALF_BITS) | (value & HALF_MASK)),
            word(TRACE_COUNT_HIGH, (counter_code << HALF_BITS) | (value >> HALF_BITS))]


def snapshot_words(number, skipped, requested, cleared, counts):
    """A whole snapshot: its SNAPSHOT word, then every counter in code order."""
    words = [snapshot_word(number, skipped, requested, cleared)]
    for counter_code in CODES:
        words += counter_words(counter_code, counts[counter_code])
    return words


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
        if self.kind == TRACE_SNAPSHOT:
            return {"number": p >> 20, "skipped": (p >> 4) & SKIPPED_MAX, "zero": (p >> 2) & 3,
                    "requested": (p >> 1) & 1, "cleared": p & 1}
        if self.kind in (TRACE_COUNT_LOW, TRACE_COUNT_HIGH):
            return {"code": p >> HALF_BITS, "bits": p & HALF_MASK}
        return {"value": p}


def decode_word(trace_word):
    kind, payload = split(trace_word)
    return TraceEvent(kind, payload)


# =============================================================================
# Source mask
# =============================================================================
# Bit n of the mask is TRACE_CONTROL bit 16 + n.
MASK_SOURCES = (TRACE_DISPATCH, TRACE_INSERT, TRACE_ROW_GROUP, TRACE_DATA_PAGE, TRACE_ERROR,
                TRACE_TIMESTAMP)
MASK_ALL = (1 << len(MASK_SOURCES)) - 1
ORDER_SOURCES = (TRACE_DISPATCH, TRACE_INSERT)


def mask_bit(kind):
    """Mask bit of a word type, or None for a type that no bit masks."""
    return MASK_SOURCES.index(kind) if kind in MASK_SOURCES else None


def source_enabled(kind, mask):
    bit = mask_bit(kind)
    return bit is None or bool((mask >> bit) & 1)


def masked_sources(mask):
    return [kind for kind in MASK_SOURCES if not source_enabled(kind, mask)]


def order_decodable(mask):
    """The insertion order needs both the DISPATCH and the INSERT words."""
    return all(source_enabled(kind, mask) for kind in ORDER_SOURCES)


def apply_mask(words, mask):
    """The words of a stream that a constant mask lets through."""
    return [item for item in words if source_enabled(split(item)[0], mask)]


def produced_positions(words):
    """Index of each word among the produced words of the stream. An OVERFLOW
    word stands for as many produced words as its count, and is given the
    index of the first of them."""
    positions = []
    produced = 0
    for item in words:
        kind, payload = split(item)
        positions.append(produced)
        produced += payload if kind == TRACE_OVERFLOW else 1
    return positions


def mask_violations(words, changes, initial=MASK_ALL):
    """Words produced while their source was masked.

    changes lists (produced, mask) pairs in order: the mask applies from the
    produced word of that index on. Returns (trace position, produced index,
    word, mask) for each word of a masked source."""
    found = []
    steps = sorted(changes)
    step = 0
    mask = initial
    for position, (item, produced) in enumerate(zip(words, produced_positions(words))):
        while step < len(steps) and steps[step][0] <= produced:
            mask = steps[step][1]
            step += 1
        kind = split(item)[0]
        if kind != TRACE_OVERFLOW and not source_enabled(kind, mask):
            found.append((position, produced, item, mask))
    return found


def is_subsequence(got, want):
    """True when got is want with some items left out, in the same order."""
    remaining = iter(want)
    return all(any(item == other for other in remaining) for item in got)


# =============================================================================
# Counter snapshots
# =============================================================================
@dataclass
class Snapshot:
    position: int                 # stream index of its SNAPSHOT word
    number: int
    skipped: int
    requested: bool
    cleared: bool
    counts: dict = field(default_factory=dict)    # code: value, both words read
    lost_at: int = None           # first OVERFLOW word inside the snapshot

    @property
    def complete(self):
        return len(self.counts) == len(CODES)

    def missing(self):
        return [item for item in CODES if item not in self.counts]


@dataclass
class SnapshotStream:
    snapshots: list = field(default_factory=list)
    stray: list = field(default_factory=list)     # (position, OVERFLOW before it or None)
    problems: list = field(default_factory=list)


class SnapshotDecoder:
    """Find the snapshots in a trace and the counters known in each, one word
    at a time.

    A counter is known when its COUNTER_LOW and COUNTER_HIGH words arrive
    before the next SNAPSHOT word. An OVERFLOW word also ends the counters
    of a snapshot, because the lost words may hold the SNAPSHOT word of the
    next one, and counter words after it are stray. Without a loss the words
    must follow the code order exactly, and any other word is a problem.
    A snapshot is handed to on_snapshot when the next one starts and at the
    end, and is kept in the stream only when keep is set.
    """

    def __init__(self, keep=True, on_snapshot=None):
        self.stream = SnapshotStream()
        self.keep = keep
        self.on_snapshot = on_snapshot
        self.current = None
        self.taking = False
        self.pending = None
        self.expected = 0
        self.overflow = None
        self.count = 0
        self.last = None

    def _close(self):
        if self.current is not None:
            self.last = self.current
            if self.on_snapshot is not None:
                self.on_snapshot(self.current)
        self.current = None

    def finish(self):
        self._close()
        return self.stream

    def feed(self, position, item):
        kind, payload = split(item)
        if kind == TRACE_SNAPSHOT:
            self._close()
            fields = TraceEvent(kind, payload).fields()
            self.current = Snapshot(position, fields["number"], fields["skipped"],
                                    bool(fields["requested"]), bool(fields["cleared"]))
            if fields["zero"]:
                self.stream.problems.append(f"word {position}: SNAPSHOT bits 3:2 are "
                                            f"{fields['zero']}")
            if self.keep:
                self.stream.snapshots.append(self.current)
            self.count += 1
            self.taking, self.pending, self.expected, self.overflow = True, None, 0, None
            return
        if kind == TRACE_OVERFLOW:
            self.overflow = position
            if self.taking:
                self.current.lost_at = position
                self.taking = False
            return
        if kind not in (TRACE_COUNT_LOW, TRACE_COUNT_HIGH):
            return
        if not self.taking:
            self.stream.stray.append((position, self.overflow))
            return

        problems = self.stream.problems
        current = self.current
        name = TYPE_NAMES[kind]
        counter, bits = payload >> HALF_BITS, payload & HALF_MASK
        if counter not in CODE_INDEX:
            problems.append(f"word {position}: {name} names no counter (code {counter})")
            return
        if kind == TRACE_COUNT_LOW:
            if self.pending is not None:
                problems.append(f"word {position}: COUNTER_LOW of code {counter} follows "
                                f"COUNTER_LOW of code {self.pending[0]} without its HIGH word")
            if counter in current.counts or CODE_INDEX[counter] != self.expected:
                wanted = CODES[self.expected] if self.expected < len(CODES) else "none"
                problems.append(f"word {position}: COUNTER_LOW of code {counter} where "
                                f"code {wanted} is next")
            if counter in current.counts:
                self.pending = None
                return
            self.pending = (counter, bits)
            self.expected = CODE_INDEX[counter] + 1
        elif self.pending is None or self.pending[0] != counter:
            problems.append(f"word {position}: COUNTER_HIGH of code {counter} without "
                            f"its COUNTER_LOW word")
        else:
            current.counts[counter] = (bits << HALF_BITS) | self.pending[1]
            self.pending = None


def decode_snapshots(words):
    """Snapshots of a whole trace held in memory (see SnapshotDecoder)."""
    decoder = SnapshotDecoder()
    for position, item in enumerate(words):
        decoder.feed(position, item)
    return decoder.finish()


# =============================================================================
# Readout groups and files
# =============================================================================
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
