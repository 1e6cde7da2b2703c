#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py : writes test cases, model dumps and chain statistics
# -----------------------------------------------------------------------------
"""Generate hythe test cases from fixed seeds.

Usage:
  gen_cases.py cases [--out DIR] [--only NAME ...] [--set KEY=VALUE ...]
  gen_cases.py rate [--out DIR] [--only NAME ...] [--set KEY=VALUE ...]
  gen_cases.py emulate CASE DUMP                     model dump of one case
  gen_cases.py counters [--out DIR]                  dump with counter snapshots
  gen_cases.py chains [--seed N]                     chain-length statistics
"""
import argparse
import json
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from hythe import counters                                                 # noqa: E402
from hythe.casefile import Case, Item, load_case, write_dump, write_frames_file  # noqa: E402
from hythe.chains import contexts_needed, fill_statistics                  # noqa: E402
from hythe.constants import (BANKS, COUNTER_CHAIN_LONGEST, COUNTER_CHAIN_READS,  # noqa: E402
                             COUNTER_CONFLICTS, COUNTER_LATENCY, COUNTER_LOCK_WAITS,
                             COUNTER_READS_SERVED, FLAG_LAST, LANES, MAX_DATA_CODES,
                             MAX_DICT_VALUES, PAGE_COLUMN_RESET, PAGE_DATA, PAGE_DICT,
                             TABLE_SLOTS, TRACE_INSERT, TRACE_OVERFLOW, default_port_config)
from hythe.emulate import emulate                                          # noqa: E402
from hythe.hashing import bucket_values                                    # noqa: E402
from hythe.pages import Request, append_fcs, encode_request, request_frame  # noqa: E402
from hythe.trace import snapshot_words                                     # noqa: E402
from hythe.unifier import Unifier                                          # noqa: E402

GENERATOR = "tools/gen_cases.py"


# =============================================================================
# Case builder
# =============================================================================
class CaseBuilder:
    def __init__(self, name, seed, description, ppm=(0, 0), parameters=None):
        self.name = name
        self.seed = seed
        self.description = description
        self.ppm = ppm
        self.parameters = parameters or {}
        self.rng = random.Random(seed)
        self.items = [[], []]
        self.frame_count = [0, 0]
        self.no_reply = [[], []]

    def fresh_values(self, count, avoid=None):
        values = []
        seen = avoid if avoid is not None else set()
        while len(values) < count:
            value = self.rng.getrandbits(64)
            if value not in seen:
                seen.add(value)
                values.append(value)
        return values

    def idle(self, port, byte_times):
        self.items[port].append(Item("idle", idle=byte_times))

    def wait(self, port):
        self.items[port].append(Item("wait"))

    def align(self):
        """Idle the port that is behind, so both start their next frame together."""
        spent = [sum(12 + 8 + len(item.frame) if item.kind == "frame" else item.idle
                     for item in self.items[port] if item.kind in ("frame", "idle"))
                 for port in (0, 1)]
        behind = 0 if spent[0] < spent[1] else 1
        if spent[behind] != spent[1 - behind]:
            self.idle(behind, spent[1 - behind] - spent[behind])

    def frame(self, port, frame, reply=True):
        if not reply:
            self.no_reply[port].append(self.frame_count[port])
        self.items[port].append(Item("frame", frame=frame))
        self.frame_count[port] += 1

    def payload(self, port, payload, reply=True):
        self.frame(port, request_frame(payload, port), reply)

    def request(self, port, request, reply=True, **options):
        self.payload(port, encode_request(request, **options), reply)

    def dictionary(self, port, row_group, values, fragment=MAX_DICT_VALUES, dict_size=None,
                   skip=(), last=True, first_index=0):
        """Send values as fragments; indices in skip are left out."""
        dict_size = len(values) if dict_size is None else dict_size
        pieces = [values[i:i + fragment] for i in range(0, len(values), fragment)]
        first = 0
        for number, piece in enumerate(pieces):
            index = first_index + number
            flags = FLAG_LAST if last and number == len(pieces) - 1 else 0
            if number not in skip:
                self.request(port, Request(PAGE_DICT, row_group, index, first, len(piece),
                                           dict_size, self.rng.getrandbits(32), flags, piece))
            first += len(piece)

    def data(self, port, row_group, codes, page=MAX_DATA_CODES, first_index=0):
        for number, base in enumerate(range(0, len(codes), page)):
            piece = codes[base:base + page]
            self.request(port, Request(PAGE_DATA, row_group, first_index + number, 0, len(piece),
                                       0, self.rng.getrandbits(32), 0, piece))

    def random_codes(self, dict_size, count):
        return [self.rng.randrange(dict_size) for _ in range(count)]

    def column_reset(self, port):
        self.request(port, Request(PAGE_COLUMN_RESET))

    def write(self, folder):
        folder = Path(folder) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = [f"Generated by {GENERATOR}, case {self.name}, seed {self.seed}."]
        for port in (0, 1):
            write_frames_file(folder / f"port{port}.frames", self.items[port], header)
        meta = {
            "seed": self.seed,
            "description": self.description,
            "generator": GENERATOR,
            "parameters": self.parameters,
            "expect_no_reply": {str(p): self.no_reply[p] for p in (0, 1)},
            "ppm": {str(p): self.ppm[p] for p in (0, 1)},
        }
        (folder / "meta.json").write_text(json.dumps(meta, indent=1) + "\n")
        return folder


def overlapping_dictionaries(builder, count, size, overlap, pool):
    """Dictionaries with a fraction overlap of their values taken from pool."""
    out = []
    for _ in range(count):
        shared = min(int(round(size * overlap)), len(pool))
        values = builder.rng.sample(pool, shared) if shared else []
        known = set(pool)
        values += builder.fresh_values(size - shared, set(known))
        builder.rng.shuffle(values)
        pool.extend(v for v in values if v not in known)
        out.append(values)
    return out


# =============================================================================
# CI cases
# =============================================================================
def case_overlap(seed=101, overlap=0.5, groups=3, size=400):
    b = CaseBuilder("overlap", seed, "Row groups on both ports sharing a set fraction of values "
                    "with earlier row groups, at opposite clock offsets.", ppm=(200, -200),
                    parameters={"overlap": overlap, "groups": groups, "size": size})
    pool = []
    for group in range(groups):
        for port in (0, 1):
            row_group = 10 * (port + 1) + group
            values = overlapping_dictionaries(b, 1, size, overlap if pool else 0.0, pool)[0]
            b.dictionary(port, row_group, values)
            b.data(port, row_group, b.random_codes(size, 900))
    return b


def case_one_bucket(seed=102, bucket=0x0ABC, size=80):
    b = CaseBuilder("one_bucket", seed, "Distinct values forced into one bucket on both ports, "
                    "so every walk follows one long chain.", ppm=(-150, 100),
                    parameters={"bucket": bucket, "size": size})
    values = bucket_values(bucket, size + size // 2, seed=seed)
    first, second = values[:size], values[size // 2:]
    b.dictionary(0, 1, first, fragment=40)
    b.dictionary(1, 2, second, fragment=30)
    b.data(0, 1, b.random_codes(size, 300))
    b.data(1, 2, b.random_codes(len(second), 300))
    b.dictionary(0, 3, list(reversed(first)), fragment=181)
    b.data(0, 3, b.random_codes(size, 100))
    return b


def case_lane_split(seed=103):
    b = CaseBuilder("lane_split", seed, "Duplicates at distances 1 to 5 in one fragment, equal "
                    "values on both ports at once, and one value split across the ports at a "
                    "fragment boundary.")
    base = b.fresh_values(60)
    shared = b.fresh_values(40)
    boundary = b.fresh_values(1)[0]

    # duplicates inside one fragment
    values = []
    for distance, value in zip((1, 2, 3, 4, 5, 1, 2, 3), base[:8]):
        values += [value] + base[8:8 + distance - 1] + [value]
    values = values[:MAX_DICT_VALUES]
    b.dictionary(0, 1, values)
    b.data(0, 1, list(range(len(values))))

    # equal values on both ports, same frame sizes so they commit together
    b.align()
    b.dictionary(0, 2, shared)
    b.dictionary(1, 2, list(reversed(shared)))
    b.data(0, 2, list(range(40)))
    b.data(1, 2, list(range(40)))

    # one value ends a port 0 fragment and starts a port 1 fragment
    b.align()
    left = base[20:40] + [boundary]
    right = [boundary] + base[40:60]
    b.dictionary(0, 3, left + base[:10], fragment=len(left))
    b.dictionary(1, 3, right, fragment=len(right))
    b.data(0, 3, list(range(31)))
    b.data(1, 3, list(range(21)))
    return b


def case_full_table(seed=104, extra=300):
    b = CaseBuilder("full_table", seed, "More distinct values than table slots, so new values "
                    "meet TABLE_FULL, then a row group of known values only.",
                    parameters={"extra_values": extra})
    values = b.fresh_values(TABLE_SLOTS)
    for group in range(4):
        part = values[4096 * group:4096 * (group + 1)]
        b.dictionary(0, 100 + group, part)
        b.data(0, 100 + group, b.random_codes(4096, 200), page=200)

    # port 1 adds known values while the table fills
    b.dictionary(1, 200, values[:50])
    b.data(1, 200, list(range(50)))

    b.wait(0)
    full = b.fresh_values(extra, set(values)) + values[-20:]
    b.dictionary(0, 104, full)
    b.data(0, 104, b.random_codes(len(full), 100))
    known = b.rng.sample(values, 500)
    b.dictionary(0, 105, known)
    b.data(0, 105, b.random_codes(500, 500))

    b.wait(1)
    b.idle(1, 250000)
    b.dictionary(1, 201, known[:100] + full[:3])
    b.data(1, 201, list(range(103)))
    return b


def case_short_frames(seed=105, count=40):
    b = CaseBuilder("short_frames", seed, "Smallest requests back to back: one-value "
                    "dictionaries, one-code data pages and a column reset.", ppm=(200, 200),
                    parameters={"count": count})
    b.column_reset(0)
    values = b.fresh_values(count)
    for port in (0, 1):
        for number in range(count):
            row_group = 1000 * port + number
            value = values[(number * 7 + port) % count]
            b.dictionary(port, row_group, [value])
            b.data(port, row_group, [0])
            if number % 8 == 7:
                b.data(port, row_group, [1], first_index=1)
    return b


def case_bad_frames(seed=106):
    b = CaseBuilder("bad_frames", seed, "Frames that must be dropped (CRC, addresses, IPv4, UDP, "
                    "magic) between good pages, and a broadcast frame that is accepted.",
                    ppm=(-200, 200))
    values = b.fresh_values(50)
    for port in (0, 1):
        good = encode_request(Request(PAGE_DICT, 7, 0, 0, 50, 50, 0, FLAG_LAST, values))
        config = default_port_config(port)
        frame = request_frame(good, port)
        b.frame(port, frame[:-1] + bytes([frame[-1] ^ 0x01]), reply=False)
        b.frame(port, frame)
        bad_body = bytearray(frame[:-4])
        bad_body[20] ^= 0x80
        b.frame(port, append_fcs(bad_body), reply=False)

        wrong = dict(config, local_mac=config["local_mac"] ^ 0x10)
        b.frame(port, request_frame(good, port, wrong), reply=False)
        wrong = dict(config, local_ip=config["local_ip"] ^ 0x100)
        b.frame(port, request_frame(good, port, wrong), reply=False)
        wrong = dict(config, local_udp=config["local_udp"] + 1)
        b.frame(port, request_frame(good, port, wrong), reply=False)

        data = encode_request(Request(PAGE_DATA, 7, 0, 0, 20, 0, 0, 0, list(range(20))))
        broadcast = dict(config, local_mac=0xFFFF_FFFF_FFFF)
        b.frame(port, request_frame(data, port, broadcast))
        b.frame(port, request_frame(b"\x12\x34" + data[2:], port), reply=False)
        b.frame(port, request_frame(data[:20], port), reply=False)
        b.data(port, 7, list(range(50)))
    return b


def case_fragment_gap(seed=107):
    b = CaseBuilder("fragment_gap", seed, "Fragment sequences with a skipped index, a wrong "
                    "first local index and a foreign row group, each failing with FRAGMENT_GAP.")
    values = b.fresh_values(900)
    b.dictionary(0, 1, values[:500], fragment=100, skip=(2,))
    b.data(0, 1, list(range(50)))
    b.dictionary(0, 2, values[500:700], fragment=100)
    b.data(0, 2, list(range(200)))

    b.dictionary(1, 3, values[:100], fragment=50, dict_size=150, last=False)
    b.request(1, Request(PAGE_DICT, 3, 2, 90, 60, 150, 0, FLAG_LAST, values[100:160]))
    b.data(1, 3, list(range(10)))
    b.dictionary(1, 4, values[700:800], fragment=50, dict_size=200, last=False)
    b.request(1, Request(PAGE_DICT, 5, 2, 100, 100, 200, 0, FLAG_LAST, values[800:900]))
    b.data(1, 5, list(range(10)))
    b.data(1, 4, list(range(10)))
    return b


def case_dict_incomplete(seed=108):
    b = CaseBuilder("dict_incomplete", seed, "Dictionaries missing their last fragment, or "
                    "flagged last before all values, answered with DICT_INCOMPLETE.")
    values = b.fresh_values(700)
    b.dictionary(0, 1, values[:400], fragment=181, skip=(2,))
    b.data(0, 1, list(range(100)))
    b.data(0, 1, list(range(5)), first_index=1)
    b.request(1, Request(PAGE_DICT, 2, 0, 0, 150, 300, 0, FLAG_LAST, values[400:550]))
    b.data(1, 2, list(range(20)))
    b.dictionary(1, 3, values[550:700], fragment=100, last=False)
    b.data(1, 3, list(range(150)))
    return b


def case_out_of_range(seed=109):
    b = CaseBuilder("out_of_range", seed, "Data pages with local codes at and above the "
                    "dictionary size, including the last code of a full 724-code page.")
    values = b.fresh_values(300)
    b.dictionary(0, 1, values)
    codes = b.random_codes(300, MAX_DATA_CODES - 1) + [300]
    b.data(0, 1, codes)
    b.data(0, 1, [299, 300, 0xFFFF, 4095, 4096, 0], first_index=1)
    b.data(0, 1, b.random_codes(300, MAX_DATA_CODES), first_index=2)
    b.dictionary(1, 1, values[:1])
    b.data(1, 1, [0, 1, 0, 2])
    return b


def case_odd_count_tail(seed=113, size=100):
    b = CaseBuilder("odd_count_tail", seed, "Data pages of odd and even counts whose UDP "
                    "payload carries 0xFF bytes after the last code, with and without codes at "
                    "or above the dictionary size.")
    values = b.fresh_values(2 * size)
    for port in (0, 1):
        b.dictionary(port, 1, values[size * port:size * (port + 1)])

        # The first 0xFF byte after an odd count lies in the unused half of the
        # last code pair. A page of 723 codes with two bytes after them is the
        # longest frame of 1,518 bytes.
        pages = [(b.random_codes(size, count), tail)
                 for count, tail in ((1, 1), (3, 2), (5, 7), (1, 16), (MAX_DATA_CODES - 1, 2),
                                     (2, 3))]
        pages += [([5, size, 7], 1), ([size + 1], 2), ([0xFFFF, 0, size], 4)]
        for index, (codes, tail) in enumerate(pages):
            b.request(port, Request(PAGE_DATA, 1, index, 0, len(codes), 0, b.rng.getrandbits(32),
                                    0, codes), extra=b"\xff" * tail)
    return b


def case_no_remap(seed=110):
    b = CaseBuilder("no_remap", seed, "Data pages naming row groups that have no remap on "
                    "their port.")
    values = b.fresh_values(200)
    b.data(0, 5, list(range(10)))
    b.dictionary(0, 1, values[:100])
    b.data(0, 1, list(range(100)))
    b.dictionary(0, 2, values[100:])
    b.data(0, 2, list(range(100)))
    b.data(0, 1, list(range(10)), first_index=1)
    b.dictionary(1, 9, values[:50])
    b.data(1, 1, list(range(10)))
    b.data(1, 9, list(range(50)))
    b.dictionary(1, 10, values[50:150])
    b.dictionary(1, 11, values[150:])
    b.data(1, 10, list(range(10)))
    return b


def case_bad_page(seed=111):
    b = CaseBuilder("bad_page", seed, "Malformed request headers answered with BAD_PAGE, "
                    "between good pages.")
    values = b.fresh_values(200)
    b.dictionary(0, 1, values[:100])
    faults = [
        (Request(PAGE_DICT, 2, 0, 0, 10, 10, 0, FLAG_LAST, values[100:110], version=2), {}),
        (Request(0x05, 2, 0, 0, 10, 10, 0, FLAG_LAST, list(range(10))), {}),
        (Request(PAGE_DICT, 2, 0, 0, 0, 10, 0, FLAG_LAST, []), {}),
        (Request(PAGE_DICT, 2, 0, 0, 182, 200, 0, FLAG_LAST, values[:100]), {}),
        (Request(PAGE_DICT, 2, 0, 0, 10, 10, 0, FLAG_LAST, values[100:110]), {"truncate": 24 + 79}),
        (Request(PAGE_DICT, 2, 0, 0, 10, 0, 0, FLAG_LAST, values[100:110]), {}),
        (Request(PAGE_DICT, 2, 0, 0, 10, 4097, 0, FLAG_LAST, values[100:110]), {}),
        (Request(PAGE_DICT, 2, 1, 5, 10, 14, 0, FLAG_LAST, values[100:110]), {}),
        (Request(PAGE_DATA, 1, 0, 0, 0, 0, 0, 0, []), {}),
        (Request(PAGE_DATA, 1, 0, 0, 725, 0, 0, 0, [0] * 700), {}),
        (Request(PAGE_DATA, 1, 0, 0, 30, 0, 0, 0, list(range(30))), {"truncate": 24 + 59}),
        (Request(PAGE_COLUMN_RESET, 0, 0, 0, 1, 0, 0, 0, [0]), {}),
    ]
    for request, options in faults[:6]:
        b.request(0, request, **options)
    b.data(0, 1, list(range(100)))
    for request, options in faults[6:]:
        b.request(1, request, **options)
    b.dictionary(1, 3, values[100:])
    b.data(1, 3, list(range(100)))
    return b


def case_column_reset(seed=112):
    b = CaseBuilder("column_reset", seed, "A column reset in the middle of a row group on each "
                    "port, followed by a rerun of the column.")
    values = b.fresh_values(800)
    b.dictionary(1, 7, values[:100], fragment=50, dict_size=150, last=False)
    b.dictionary(0, 1, values[100:400], fragment=100, dict_size=500, last=False)
    b.wait(0)
    b.wait(1)
    b.idle(0, 2000)
    b.column_reset(0)
    b.request(0, Request(PAGE_DICT, 1, 3, 300, 100, 500, 0, 0, values[400:500]))
    b.data(0, 1, list(range(50)))

    b.wait(0)
    b.idle(1, 30000)
    b.request(1, Request(PAGE_DICT, 7, 2, 100, 50, 150, 0, FLAG_LAST, values[500:550]))
    b.data(1, 7, list(range(20)))

    b.wait(0)
    b.wait(1)
    b.idle(1, 20000)
    b.dictionary(0, 1, values[100:600])
    b.data(0, 1, b.random_codes(500, 600))
    b.dictionary(1, 7, values[:100] + values[500:550])
    b.data(1, 7, b.random_codes(150, 300))
    b.wait(1)
    b.column_reset(1)
    b.dictionary(1, 8, values[600:800])
    b.data(1, 8, b.random_codes(200, 200))
    b.data(0, 1, b.random_codes(500, 100), first_index=1)
    return b


CI_CASES = [case_overlap, case_one_bucket, case_lane_split, case_full_table, case_short_frames,
            case_bad_frames, case_fragment_gap, case_dict_incomplete, case_out_of_range,
            case_odd_count_tail, case_no_remap, case_bad_page, case_column_reset]


# =============================================================================
# Rate cases
# =============================================================================
def case_rate_dict4k(seed=201, groups=3, overlap=0.3, pages=100, ppm=(200, 200),
                    name="rate_dict4k"):
    b = CaseBuilder(name, seed, "Both ports sending 4,096-value dictionaries in "
                    "fragments of 181, each with about 100 full data pages.", ppm=ppm,
                    parameters={"groups": groups, "overlap": overlap, "pages": pages})
    pool = []
    for group in range(groups):
        for port in (0, 1):
            values = overlapping_dictionaries(b, 1, 4096, overlap if pool else 0.0, pool)[0]
            b.dictionary(port, 100 * port + group, values)
            b.data(port, 100 * port + group, b.random_codes(4096, pages * MAX_DATA_CODES))
    return b


def case_rate_fill75(seed=202, groups=2, found=0.8, pages=20):
    b = CaseBuilder("rate_fill75", seed, "Dictionary traffic on both ports while the table "
                    "is above 75 % full.", ppm=(200, 200),
                    parameters={"groups": groups, "found": found, "pages": pages})
    pool = b.fresh_values(12500)
    for group in range(0, len(pool), 4096):
        part = pool[group:group + 4096]
        b.dictionary(0, group // 4096, part)
        b.data(0, group // 4096, b.random_codes(len(part), 724))
    b.wait(0)
    b.wait(1)
    b.idle(1, 200000)
    for group in range(groups):
        for port in (0, 1):
            values = overlapping_dictionaries(b, 1, 4096, found, pool)[0]
            b.dictionary(port, 1000 + 100 * port + group, values)
            b.data(port, 1000 + 100 * port + group, b.random_codes(4096, pages * MAX_DATA_CODES))
    return b


def case_rate_dict4k_mixed(seed=203, **options):
    return case_rate_dict4k(seed=seed, ppm=(-200, 200), name="rate_dict4k_mixed", **options)


# Ordinary overlap at the four clock-offset corners
# The same column (seed 204, four row groups, 60 % of each dictionary from
# earlier ones) stays inside the table, so only the offsets differ.
def case_rate_long(ppm, name, seed=204, groups=4, overlap=0.6, pages=100):
    return case_rate_dict4k(seed=seed, groups=groups, overlap=overlap, pages=pages, ppm=ppm,
                            name=name)


def case_rate_long_p200_p200(**options):
    return case_rate_long((200, 200), "rate_long_p200_p200", **options)


def case_rate_long_m200_p200(**options):
    return case_rate_long((-200, 200), "rate_long_m200_p200", **options)


def case_rate_long_m200_m200(**options):
    return case_rate_long((-200, -200), "rate_long_m200_m200", **options)


def case_rate_long_p200_m200(**options):
    return case_rate_long((200, -200), "rate_long_p200_m200", **options)


# Worst mix of the chain-length statistics
# Found values are taken from the oldest quarter of the table, which lies
# deepest in its chains, while the table is 93 to 97 % full. The oldest
# values are found by a model run of the fill, so they follow the order in
# which the two ports' fragments are dispatched.
def case_rate_oldest(seed=205, fill=14500, groups=2, size=4096, new=346, pages=30):
    b = CaseBuilder("rate_oldest", seed, "Both ports at line rate on a nearly full table, "
                    "with every found value from the oldest quarter of the table.",
                    ppm=(200, 200), parameters={"fill": fill, "groups": groups, "size": size,
                                                "new": new, "pages": pages})
    known = set()
    per_group = fill // 4
    for group in range(2):
        for port in (0, 1):
            values = b.fresh_values(per_group, known)
            b.dictionary(port, 10 * port + group, values)
            b.data(port, 10 * port + group, b.random_codes(per_group, MAX_DATA_CODES))

    unifier = Unifier()
    emulate(Case(b.name, {"ppm": {"0": 200, "1": 200}}, [list(b.items[0]), list(b.items[1])]),
            unifier=unifier)
    oldest = [item.value for item in unifier.insertions if item.code < TABLE_SLOTS // 4]

    b.wait(0)
    b.wait(1)
    for group in range(groups):
        for port in (0, 1):
            values = b.rng.sample(oldest, size - new) + b.fresh_values(new, known)
            b.rng.shuffle(values)
            row_group = 100 + 10 * port + group
            b.dictionary(port, row_group, values)
            b.data(port, row_group, b.random_codes(size, pages * MAX_DATA_CODES))
    return b


RATE_CASES = [case_rate_dict4k, case_rate_dict4k_mixed, case_rate_fill75,
              case_rate_long_p200_p200, case_rate_long_m200_p200, case_rate_long_m200_m200,
              case_rate_long_p200_m200, case_rate_oldest]


# =============================================================================
# Counter fixture
# =============================================================================
COUNTER_FIXTURE_CASE = "top_ecc_inject"
SNAPSHOT_CHUNK       = 40          # snapshot words placed after each trace word


def fixture_counts(insertions):
    """Counter values after the given walks.

    Walk k is taken as lane k mod 4, and the conflicts, served reads and lock
    waits are made up, with every conflict counted in the lane and the bank.
    """
    counts = {item: 0 for item in counters.CODES}
    previous = None
    for index, walk in enumerate(insertions):
        lane, bank = index % LANES, walk.bucket % BANKS
        length, conflicts = walk.entry_reads, index % 3
        for unit in (lane, LANES + bank):
            counts[counters.code(unit, counters.chain_bin(length))] += 1
            counts[counters.code(unit, COUNTER_CHAIN_READS)] += length
            longest = counters.code(unit, COUNTER_CHAIN_LONGEST)
            counts[longest] = max(counts[longest], length)
            counts[counters.code(unit, COUNTER_CONFLICTS)] += conflicts
        counts[counters.bank_code(bank, COUNTER_READS_SERVED)] += length + 1
        if previous == walk.bucket:
            counts[counters.bank_code(bank, COUNTER_LOCK_WAITS)] += 2
        previous = walk.bucket
    return counts


def counter_fixture(case_folder, edit=None):
    """Testbench dump of a committed case, with snapshots in its trace and
    the counters.json that the testbench writes.

    Replies and trace come from the model. Periodic snapshots are taken after
    a third and two thirds of the walks, and their words are spread over the
    trace words that follow. The requested snapshot after the traffic ends
    the trace. edit(counts) may change the counts of every snapshot and of
    the register reads before they are written.
    """
    case = load_case(case_folder)
    unifier = Unifier()
    replies, model_words, _ = emulate(case, unifier=unifier)
    walks = unifier.insertions
    points = {len(walks) // 3, 2 * len(walks) // 3}

    def counts_after(done):
        counts = fixture_counts(walks[:done])
        if edit:
            edit(counts)
        return counts

    records, words, queue = [], [], []

    def take_snapshot(done, requested):
        counts = counts_after(done)
        number = len(records)
        records.append({"clock": 1000 + 20 * len(words), "number": number, "skipped": 0,
                        "requested": requested, "cleared": number == 0,
                        "counts": {str(item): counts[item] for item in counters.CODES}})
        queue.extend(snapshot_words(number, 0, requested, number == 0, counts))
        return counts

    done = 0
    for item in model_words:
        words.append(item)
        if item >> 32 == TRACE_INSERT:
            done += 1
            if done in points and not queue:
                take_snapshot(done, False)
        words.extend(queue[:SNAPSHOT_CHUNK])
        del queue[:SNAPSHOT_CHUNK]
    words.extend(queue)
    queue.clear()
    final = take_snapshot(len(walks), True)
    words.extend(queue)

    reads = {str(item): final[item] for item in counters.CODES}
    record = {"latency": COUNTER_LATENCY, "model_chain": True, "register_reads": reads,
              "final_counts": dict(reads), "snapshots": records}
    run = {"case": case.name, "completed": True, "core_cycles": 1000 + 20 * len(words),
           "generator": f"{GENERATOR} counters", "errors": 0, "error_sources": {},
           "scoreboard_reads": len(walks),
           "registers": {"trace_dropped": 0, "ecc_corrected": unifier.table.ecc_corrected,
                         "ecc_uncorrectable": unifier.table.ecc_uncorrectable}}
    made = {"events_made": sum(1 for item in words if item >> 32 != TRACE_OVERFLOW)}
    return replies, words, run, record, made


def write_counter_fixture(out, edit=None):
    folder = Path(out)
    replies, words, run, record, made = counter_fixture(
        ROOT / "tests" / "cases" / COUNTER_FIXTURE_CASE, edit)
    write_dump(folder, replies, words, run)
    (folder / "counters.json").write_text(json.dumps(record, indent=1) + "\n")
    (folder / "trace_count.json").write_text(json.dumps(made, indent=1) + "\n")
    return folder


# =============================================================================
# Commands
# =============================================================================
def select(makers, only):
    names = {maker.__name__[5:]: maker for maker in makers}
    if not only:
        return list(names.values())
    missing = [name for name in only if name not in names]
    if missing:
        raise SystemExit(f"unknown case: {', '.join(missing)}")
    return [names[name] for name in only]


def write_cases(makers, out, only, settings):
    overrides = {}
    for setting in settings:
        key, _, text = setting.partition("=")
        try:
            overrides[key] = json.loads(text)
        except json.JSONDecodeError:
            raise SystemExit(f"--set {setting}: value is not a number or JSON") from None
    for maker in select(makers, only):
        try:
            builder = maker(**overrides)
        except TypeError as error:
            raise SystemExit(f"{maker.__name__[5:]}: {error}") from None
        print(f"wrote {builder.write(out)}")
    return 0


def emulate_case(case_folder, dump_folder):
    case = load_case(case_folder)
    replies, words, run = emulate(case)
    write_dump(dump_folder, replies, words, run)
    print(f"wrote {dump_folder}: {len(replies[0])} + {len(replies[1])} replies, "
          f"{len(words)} trace words")
    return 0


def chain_report(seed):
    rows = fill_statistics(seed=seed)
    print(f"seed {seed}, {TABLE_SLOTS} slots, 8192 buckets")
    print(f"{'fill':>5} {'values':>7} {'mean':>5} {'max':>4} {'found':>6} {'oldest':>7} "
          f"{'new':>5}  histogram of chain lengths")
    for row in rows:
        histogram = " ".join(f"{k}:{v}" for k, v in row["histogram"].items())
        print(f"{row['fill']:>5.2f} {row['values']:>7} {row['mean_chain']:>5.2f} "
              f"{row['longest']:>4} {row['found_reads']:>6.2f} {row['found_oldest_reads']:>7.2f} "
              f"{row['new_reads']:>5.2f}  {histogram}")
    print()
    print(f"{'fill':>5} {'walk':>6} {'reads':>6} {'clocks':>7} {'contexts':>9}")
    for row in rows:
        for label, reads in (("found", row["found_reads"]), ("oldest", row["found_oldest_reads"]),
                             ("new", row["new_reads"])):
            clocks, contexts = contexts_needed(reads)
            print(f"{row['fill']:>5.2f} {label:>6} {reads:>6.2f} {clocks:>7.1f} {contexts:>9.1f}")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description="Generate hythe test cases.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, default in (("cases", ROOT / "tests" / "cases"),
                          ("rate", ROOT / "build" / "model" / "rate")):
        command = commands.add_parser(name)
        command.add_argument("--out", type=Path, default=default)
        command.add_argument("--only", nargs="*", default=[])
        command.add_argument("--set", nargs="*", default=[], dest="settings")
    command = commands.add_parser("emulate")
    command.add_argument("case", type=Path)
    command.add_argument("dump", type=Path)
    command = commands.add_parser("chains")
    command.add_argument("--seed", type=int, default=1)
    command = commands.add_parser("counters")
    command.add_argument("--out", type=Path,
                         default=ROOT / "tests" / "cases" / "counters" / COUNTER_FIXTURE_CASE)
    args = parser.parse_args(argv[1:])

    if args.command == "cases":
        return write_cases(CI_CASES, args.out, args.only, args.settings)
    if args.command == "rate":
        return write_cases(RATE_CASES, args.out, args.only, args.settings)
    if args.command == "emulate":
        return emulate_case(args.case, args.dump)
    if args.command == "counters":
        print(f"wrote {write_counter_fixture(args.out)}")
        return 0
    return chain_report(args.seed)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
