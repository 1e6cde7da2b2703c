#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_columns.py : seeded test columns for the host software
# -----------------------------------------------------------------------------

import argparse
import decimal
import json
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "software"))

from hythe.hashing import bucket_values                                    # noqa: E402

COLUMN_TYPES = ("int8", "int16", "int32", "int64", "uint8", "uint16", "uint32", "uint64",
                "float32", "float64", "date32", "timestamp")

PAGE_DATA            = 0
PAGE_DICTIONARY      = 2
DICTIONARY_ENCODINGS = (2, 8)


# =============================================================================
# Column description
# =============================================================================
@dataclass
class Column:
    name: str
    type: str
    row_groups: list
    dictionary: bool = True
    swap: bool = False
    page_bytes: int = 1 << 20
    batch_rows: int = 1024
    dictionary_limit: int = 1 << 20
    notes: dict = field(default_factory=dict)


def arrow_type(name):
    import pyarrow as pa
    types = {
        "int8": pa.int8(), "int16": pa.int16(), "int32": pa.int32(), "int64": pa.int64(),
        "uint8": pa.uint8(), "uint16": pa.uint16(), "uint32": pa.uint32(),
        "uint64": pa.uint64(), "float32": pa.float32(), "float64": pa.float64(),
        "date32": pa.date32(), "timestamp": pa.timestamp("us"), "bool": pa.bool_(),
        "fixed3": pa.binary(3), "fixed16": pa.binary(16), "decimal": pa.decimal128(38, 2),
        "string": pa.string(),
    }
    return types[name]


def arrow_array(column, values):
    import pyarrow as pa
    if column.type == "date32":
        return pa.array(values, pa.int32()).cast(pa.date32())
    if column.type == "timestamp":
        return pa.array(values, pa.int64()).cast(pa.timestamp("us"))
    if column.type == "decimal":
        values = [None if item is None else decimal.Decimal(item) for item in values]
    return pa.array(values, arrow_type(column.type))


# =============================================================================
# Value helpers
# =============================================================================
def fresh_values(rng, count, seen):
    values = []
    while len(values) < count:
        value = rng.getrandbits(63)
        if value not in seen:
            seen.add(value)
            values.append(value)
    return values


def signed(value):
    return value - (1 << 64) if value >> 63 else value


def rows_of(rng, distinct, rows, nulls):
    """Rows holding every distinct value at least once, shuffled, with nulls."""
    body = list(distinct) + [rng.choice(distinct) for _ in range(rows - len(distinct) - nulls)]
    rng.shuffle(body)
    for _ in range(nulls):
        body.insert(rng.randrange(len(body) + 1), None)
    return body


def overlapping_groups(rng, sizes, overlap):
    """Distinct values of each row group, a share of each taken from the one before."""
    seen, groups, previous = set(), [], []
    for size in sizes:
        shared = rng.sample(previous, min(len(previous), int(size * overlap)))
        groups.append(shared + fresh_values(rng, size - len(shared), seen))
        previous = groups[-1]
    return groups


# =============================================================================
# Cases
# =============================================================================
def case_short(seed):
    rng = random.Random(seed)
    sizes = [rng.randint(190, 220), rng.randint(60, 120), rng.randint(80, 150),
             rng.randint(40, 90)]
    groups = overlapping_groups(rng, sizes, 0.4)
    row_groups = [rows_of(rng, group, rng.randint(max(100, len(group) + 20), 300),
                          rng.randint(2, 5)) for group in groups]
    return Column("short", "int64", row_groups, swap=True, page_bytes=256, batch_rows=64)


def case_virtual_run(seed):
    """Ordinary overlap, one row group in one bucket, and a last row group that
    finds the table full."""
    rng = random.Random(seed)
    seen = set()
    first = fresh_values(rng, 4000, seen)
    second = rng.sample(first, 1000) + fresh_values(rng, 3000, seen)
    bucket = rng.randrange(8192)
    one_bucket = [signed(value) for value in bucket_values(bucket, 256, seed=seed, avoid=seen)]
    seen.update(one_bucket)
    fourth = rng.sample(second, 1000) + fresh_values(rng, 3000, seen)
    fifth = rng.sample(fourth, 1000) + fresh_values(rng, 3000, seen)
    last = fresh_values(rng, 4096, seen)
    groups = [first, second, one_bucket, fourth, fifth, last]
    row_groups = [rows_of(rng, group, len(group) + len(group) // 2, 8) for group in groups]
    notes = {"bucket": bucket, "one_bucket_row_group": 2, "distinct": len(seen)}
    return Column("virtual_run", "int64", row_groups, notes=notes)


def case_paging(seed):
    rng = random.Random(seed)
    group = fresh_values(rng, 400, set())
    row_groups = [rows_of(rng, group, 1800, 40), rows_of(rng, group[:181], 724, 0),
                  rows_of(rng, group[:182], 725, 0)]
    return Column("paging", "int64", row_groups)


def case_dictionary_limit(seed):
    rng = random.Random(seed)
    seen = set()
    groups = [fresh_values(rng, 100, seen), fresh_values(rng, 4097, seen),
              fresh_values(rng, 4096, seen)]
    return Column("dictionary_limit", "int64",
                  [rows_of(rng, group, len(group) + 20, 1) for group in groups])


def case_plain(seed):
    column = case_short(seed)
    column.name, column.dictionary, column.swap = "plain", False, False
    return column


def case_mixed(seed):
    """A small chunk that stays dictionary encoded, and a large one whose writer
    falls back to PLAIN after its first pages."""
    rng = random.Random(seed)
    seen = set()
    small = fresh_values(rng, 40, seen)
    large = fresh_values(rng, 600, seen)
    return Column("mixed", "int64", [rows_of(rng, small, 120, 2), rows_of(rng, large, 900, 3)],
                  swap=True, page_bytes=256, batch_rows=50, dictionary_limit=800)


def case_refused_width(seed, kind):
    rng = random.Random(seed)
    if kind == "fixed16":
        groups = [[rng.getrandbits(128).to_bytes(16, "little") for _ in range(20)]
                  for _ in range(2)]
    else:
        groups = [[f"{rng.randrange(10 ** 8)}.{rng.randrange(100):02d}" for _ in range(20)]
                  for _ in range(2)]
    groups[1][3] = None
    return Column(kind, kind, groups)


def case_string(seed):
    rng = random.Random(seed)
    words = ["alpha", "bravo", "charlie", "delta", "echo"]
    return Column("string", "string", [[rng.choice(words) for _ in range(30)] for _ in range(2)])


TYPE_VALUES = {
    "int8":      [[-128, -1, 0, 1, 127, None, -1, 5], [5, -128, None, 42, 42]],
    "int16":     [[-32768, -2, 0, 32767, None, -2], [300, -32768, 7]],
    "int32":     [[-2 ** 31, -3, 0, 2 ** 31 - 1, None, -3], [65536, 9, -2 ** 31]],
    "int64":     [[-2 ** 63, -4, 0, 2 ** 63 - 1, None, -4], [2 ** 40, -2 ** 63, 11]],
    "uint8":     [[0, 1, 200, 255, None, 200], [255, 3]],
    "uint16":    [[0, 65535, 40000, None, 40000], [65535, 12]],
    "uint32":    [[0, 2 ** 32 - 1, 3000000000, None], [2 ** 32 - 1, 5]],
    "uint64":    [[0, 2 ** 64 - 1, 2 ** 63, None, 2 ** 63], [2 ** 64 - 1, 6]],
    "float32":   [[-1.5, 0.0, -0.0, 3.25, None, 1e10], [0.0, -1.5, 2.0]],
    "float64":   [[-1.5, 0.0, -0.0, 3.141592653589793, None, 1e300], [-0.0, 2.5]],
    "date32":    [[0, -1, 19000, 2 ** 31 - 1, None, -1], [19000, 7]],
    "timestamp": [[0, -1, 1700000000123456, None, -1], [1700000000123456, 8]],
    "bool":      [[True, False, None, True], [False, False]],
    "fixed3":    [[b"abc", b"\x00\x01\x02", b"\xff\xff\xff", None, b"abc"], [b"xyz", b"abc"]],
}


def case_type(seed, kind):
    return Column(kind, kind, TYPE_VALUES[kind], swap=True)


CASES = {
    "short": case_short,
    "virtual-run": case_virtual_run,
    "paging": case_paging,
    "dictionary-limit": case_dictionary_limit,
    "plain": case_plain,
    "mixed": case_mixed,
    "fixed16": lambda seed: case_refused_width(seed, "fixed16"),
    "decimal": lambda seed: case_refused_width(seed, "decimal"),
    "string": case_string,
}
CASES.update({f"type-{kind}": (lambda seed, kind=kind: case_type(seed, kind))
              for kind in TYPE_VALUES})


# =============================================================================
# Parquet pages
# =============================================================================
class Compact:
    """Reader of the Thrift compact protocol, enough for page headers."""

    def __init__(self, data, offset):
        self.data = data
        self.offset = offset

    def byte(self):
        value = self.data[self.offset]
        self.offset += 1
        return value

    def varint(self):
        shift, value = 0, 0
        while True:
            item = self.byte()
            value |= (item & 0x7F) << shift
            shift += 7
            if not item & 0x80:
                return value

    def zigzag(self):
        value = self.varint()
        return (value >> 1) ^ -(value & 1)

    def skip(self, kind):
        if kind == 3:
            return self.byte()
        if kind in (4, 5, 6):
            return self.zigzag()
        if kind == 7:
            self.offset += 8
        elif kind == 8:
            self.offset += self.varint()
        elif kind in (9, 10):
            header = self.byte()
            count = header >> 4 if header >> 4 != 15 else self.varint()
            for _ in range(count):
                self.skip(header & 0x0F)
        elif kind == 11:
            count = self.varint()
            types = self.byte() if count else 0
            for _ in range(count):
                self.skip(types >> 4)
                self.skip(types & 0x0F)
        elif kind == 12:
            return self.struct()
        else:
            raise ValueError(f"thrift type {kind}")
        return None

    def struct(self):
        fields, last = {}, 0
        while True:
            header = self.byte()
            if header == 0:
                return fields
            delta, kind = header >> 4, header & 0x0F
            last = last + delta if delta else self.zigzag()
            fields[last] = kind == 1 if kind in (1, 2) else self.skip(kind)


def chunk_pages(data, metadata):
    """Every page of a column chunk as (page type, values, encoding, body start, body end)."""
    if metadata.compression != "UNCOMPRESSED":
        raise ValueError(f"pages are {metadata.compression}, not uncompressed")
    offset = metadata.dictionary_page_offset if metadata.has_dictionary_page \
        else metadata.data_page_offset
    end = offset + metadata.total_compressed_size
    pages = []
    while offset < end:
        reader = Compact(data, offset)
        header = reader.struct()
        detail = header.get(7) or header.get(5) or header.get(8) or {}
        encoding = detail.get(4) if 8 in header else detail.get(2)
        pages.append((header[1], detail.get(1), encoding, reader.offset, reader.offset + header[3]))
        offset = reader.offset + header[3]
    return pages


def dictionary_page(path, row_group, column=0):
    """Raw bytes of each value of the dictionary page of one chunk, or None."""
    import pyarrow.parquet as pq
    data = Path(path).read_bytes()
    metadata = pq.ParquetFile(path).metadata.row_group(row_group).column(column)
    for page_type, count, _, start, end in chunk_pages(data, metadata):
        if page_type == PAGE_DICTIONARY:
            width = (end - start) // count
            return [data[start + width * k:start + width * k + width] for k in range(count)]
    return None


def permute_hybrid(data, start, end, width, permutation):
    """Map every value of an RLE and bit-packed hybrid run in place. The width
    is kept, so no page or chunk size changes."""
    offset, mask = start, (1 << width) - 1
    while offset < end:
        reader = Compact(data, offset)
        header = reader.varint()
        offset = reader.offset
        if header & 1:
            size = (header >> 1) * width
            packed = int.from_bytes(data[offset:offset + size], "little")
            mapped = 0
            for k in range((header >> 1) * 8):
                item = (packed >> (k * width)) & mask
                mapped |= permutation.get(item, item) << (k * width)
            data[offset:offset + size] = mapped.to_bytes(size, "little")
            offset += size
        else:
            size = (width + 7) // 8
            item = int.from_bytes(data[offset:offset + size], "little")
            data[offset:offset + size] = permutation.get(item, item).to_bytes(size, "little")
            offset += size


def swap_indices(data):
    """Swap dictionary indices 2k and 2k + 1 in every dictionary-encoded data
    page, so that the dictionary page no longer lists the values in the order
    in which they first occur. Each page packs its indices at the width of the
    dictionary when it was written, so only a swap of neighbours always fits."""
    import pyarrow as pa
    import pyarrow.parquet as pq
    data = bytearray(data)
    reader = pq.ParquetFile(pa.BufferReader(bytes(data)))
    optional = reader.schema.column(0).max_definition_level > 0
    for group in range(reader.metadata.num_row_groups):
        chunk = reader.metadata.row_group(group).column(0)
        size = None
        for page_type, count, encoding, start, end in chunk_pages(data, chunk):
            if page_type == PAGE_DICTIONARY:
                size = count
                permutation = {k: k ^ 1 for k in range(size) if k ^ 1 < size}
            elif page_type == PAGE_DATA and encoding in DICTIONARY_ENCODINGS and size:
                if optional:
                    start += 4 + int.from_bytes(data[start:start + 4], "little")
                width = data[start]
                if width:
                    permute_hybrid(data, start + 1, end, width, permutation)
    return bytes(data)


# =============================================================================
# Writers
# =============================================================================
def parquet_bytes(column):
    import pyarrow as pa
    import pyarrow.parquet as pq
    schema = pa.schema([(column.name, arrow_type(column.type))])
    sink = pa.BufferOutputStream()
    with pq.ParquetWriter(sink, schema, compression="NONE", use_dictionary=column.dictionary,
                          write_statistics=False, data_page_size=column.page_bytes,
                          write_batch_size=column.batch_rows,
                          dictionary_pagesize_limit=column.dictionary_limit) as writer:
        for values in column.row_groups:
            table = pa.table({column.name: arrow_array(column, values)}, schema=schema)
            writer.write_table(table, row_group_size=len(values))
    data = sink.getvalue().to_pybytes()
    return swap_indices(data) if column.swap else data


def column_json(column, data):
    """The column file holds the values that the Parquet file decodes to."""
    import pyarrow as pa
    import pyarrow.parquet as pq
    if column.type not in COLUMN_TYPES:
        raise ValueError(f"type {column.type} has no column file form")
    reader = pq.ParquetFile(pa.BufferReader(data))
    row_groups = []
    for group in range(reader.num_row_groups):
        array = reader.read_row_group(group).column(0)
        if column.type == "date32":
            array = array.cast(pa.int32())
        elif column.type == "timestamp":
            array = array.cast(pa.int64())
        row_groups.append(array.to_pylist())
    document = {"format": "hythe-column", "name": column.name, "type": column.type,
                "row_groups": row_groups}
    return json.dumps(document) + "\n"


# =============================================================================
# Host-rate inputs
# =============================================================================
# Two seconds at line rate on both ports is 117.7 million codes a second in
# data pages, or 29.4 million values a second in dictionary pages alone.
HOST_RATE_GROUPS            = 237
HOST_RATE_ROWS              = 1_000_000
HOST_RATE_NULLS             = 0.001
HOST_RATE_DISTINCT          = 16_000
HOST_RATE_DICTIONARY_GROUPS = 14_400
DICTIONARY_SMALLEST         = 3_000
DICTIONARY_LARGEST          = 4_096


def distinct_pool(rng, count):
    pool = numpy.zeros(0, numpy.int64)
    while len(pool) < count:
        more = rng.integers(-(1 << 63), (1 << 63) - 1, count - len(pool), dtype=numpy.int64,
                            endpoint=True)
        pool = numpy.concatenate([pool, more])
        _, first = numpy.unique(pool, return_index=True)
        pool = pool[numpy.sort(first)]
    return pool


def host_rate_dictionaries(rng, groups, fixed_size=None):
    """Each row group draws its dictionary from a window of the pool that widens
    by 1,024 values a row group, so early row groups bring new values and later
    ones overlap the earlier ones, and the whole column stays inside the table."""
    pool = distinct_pool(rng, HOST_RATE_DISTINCT)
    for number in range(groups):
        size = fixed_size or int(rng.integers(DICTIONARY_SMALLEST, DICTIONARY_LARGEST + 1))
        window = min(len(pool), max(size, DICTIONARY_LARGEST + 1024 * number))
        yield pool[rng.choice(window, size, replace=False)]


def scaled(count, scale):
    return max(1, round(count * scale))


def write_host_rate(path, seed, scale):
    import pyarrow as pa
    import pyarrow.parquet as pq
    rng = numpy.random.default_rng(seed)
    schema = pa.schema([("host_rate", pa.int64())])
    groups = scaled(HOST_RATE_GROUPS, scale)
    with pq.ParquetWriter(path, schema, compression="NONE", write_statistics=False) as writer:
        for dictionary in host_rate_dictionaries(rng, groups):
            rows = dictionary[rng.integers(0, len(dictionary), HOST_RATE_ROWS)]
            nulls = rng.random(HOST_RATE_ROWS) < HOST_RATE_NULLS
            table = pa.table({"host_rate": pa.array(rows, pa.int64(), mask=nulls)}, schema=schema)
            writer.write_table(table, row_group_size=HOST_RATE_ROWS)
    return f"{groups} row groups of {HOST_RATE_ROWS} rows"


def write_host_rate_dictionary(path, seed, scale):
    """Row groups with a dictionary and no rows cannot be written as Parquet,
    so this input is written as a binary page stream."""
    from hythe_host.columns import RowGroup
    from hythe_host.stream import StreamWriter, header_of, row_group_pages
    rng = numpy.random.default_rng(seed)
    groups = scaled(HOST_RATE_DICTIONARY_GROUPS, scale)
    writer = StreamWriter(path, "host_rate_dictionary")
    for number, dictionary in enumerate(host_rate_dictionaries(rng, groups, DICTIONARY_LARGEST)):
        group = RowGroup(number, encoding="dictionary")
        group.dictionary = dictionary.view(numpy.uint64)
        writer.row_group(header_of(group))
        for page in row_group_pages(group):
            writer.page(page.payload)
    writer.close()
    return f"{groups} row groups of {DICTIONARY_LARGEST} dictionary values and no data pages"


STREAMED = {"host-rate": write_host_rate, "host-rate-dictionary": write_host_rate_dictionary}


def main(argv):
    parser = argparse.ArgumentParser(description="Write a seeded test column.")
    parser.add_argument("name", choices=sorted(CASES) + sorted(STREAMED))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--format", choices=("parquet", "column"), default="parquet")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0)
    options = parser.parse_args(argv)

    if options.name in STREAMED:
        if options.format != "parquet" or options.scale <= 0:
            print(f"gen_columns: {options.name} is written only in its own form, with a scale "
                  f"above 0", file=sys.stderr)
            return 2
        options.out.parent.mkdir(parents=True, exist_ok=True)
        shape = STREAMED[options.name](options.out, options.seed, options.scale)
        print(f"{options.out}: {options.name}, {shape}")
        return 0

    column = CASES[options.name](options.seed)
    data = parquet_bytes(column)
    options.out.parent.mkdir(parents=True, exist_ok=True)
    if options.format == "parquet":
        options.out.write_bytes(data)
    else:
        try:
            options.out.write_text(column_json(column, data))
        except ValueError as error:
            print(f"gen_columns: {options.name}: {error}", file=sys.stderr)
            return 2
    counts = [len(values) for values in column.row_groups]
    print(f"{options.out}: {options.name}, {len(counts)} row groups of {counts} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
