# -----------------------------------------------------------------------------
# columns.py : column reader, values and local codes
# -----------------------------------------------------------------------------

import json
import struct

import numpy

from hythe.constants import MAX_DICT_SIZE

from .errors import HytheError
from .thrift import CompactReader

PAGE_DICTIONARY = 2
VALUE_BYTES     = 8
NO_VALUES       = numpy.zeros(0, numpy.uint64)


class RowGroup:
    def __init__(self, number, rows=0, nulls=0, encoding="first-occurrence", refused=None):
        self.number = number
        self.rows = rows
        self.nulls = nulls
        self.encoding = encoding
        self.refused = refused
        self.dictionary = NO_VALUES        # 64-bit values by local code
        self.codes = NO_VALUES             # local code of every non-null row

    @property
    def size(self):
        return len(self.dictionary)

    def dictionary_bytes(self):
        return self.dictionary.astype(">u8").tobytes()

    def code_bytes(self):
        return self.codes.astype(">u2").tobytes()


def padded(raw, width):
    """64-bit values of rows of PLAIN bytes, padded with zeros."""
    rows = numpy.zeros((len(raw), VALUE_BYTES), numpy.uint8)
    rows[:, :width] = raw
    return rows.view("<u8").reshape(-1)


def assign_codes(group, values, page=None):
    """Local codes of the non-null values: dictionary page order first, then
    first occurrence."""
    page = NO_VALUES if page is None else page
    codes = numpy.zeros(len(values), numpy.int64)
    found = numpy.zeros(len(values), bool)
    if len(page):
        unique, first = numpy.unique(page, return_index=True)
        position = numpy.minimum(numpy.searchsorted(unique, values), len(unique) - 1)
        found = unique[position] == values
        codes[found] = first[position[found]]
    extra = values[~found]
    dictionary = page
    if len(extra):
        unique, first, inverse = numpy.unique(extra, return_index=True, return_inverse=True)
        order = numpy.argsort(first, kind="stable")
        rank = numpy.empty(len(order), numpy.int64)
        rank[order] = numpy.arange(len(order))
        codes[~found] = len(page) + rank[inverse.reshape(-1)]
        dictionary = numpy.concatenate([page, unique[order]])
    group.dictionary, group.codes = dictionary.astype(numpy.uint64), codes
    if group.size > MAX_DICT_SIZE:
        group.refused = f"dictionary of {group.size} values exceeds {MAX_DICT_SIZE}"
    return group


def column_reader(path, name=None):
    """Column name and an iterator over its row groups, read one at a time."""
    try:
        with open(path, "rb") as handle:
            start = handle.read(4)
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None
    if start == b"PAR1":
        return parquet_reader(path, name)
    return column_file_reader(path, name)


# =============================================================================
# Column file
# =============================================================================
# Every type is packed as its Parquet physical type, so a column file and a
# Parquet file of the same data give the same values.
COLUMN_TYPES = {
    "int8":    ("<i", -(1 << 7), (1 << 7) - 1),
    "int16":   ("<i", -(1 << 15), (1 << 15) - 1),
    "int32":   ("<i", -(1 << 31), (1 << 31) - 1),
    "int64":   ("<q", -(1 << 63), (1 << 63) - 1),
    "uint8":   ("<I", 0, (1 << 8) - 1),
    "uint16":  ("<I", 0, (1 << 16) - 1),
    "uint32":  ("<I", 0, (1 << 32) - 1),
    "uint64":  ("<Q", 0, (1 << 64) - 1),
    "float32": ("<f", None, None),
    "float64": ("<d", None, None),
    "date32":  ("<i", -(1 << 31), (1 << 31) - 1),
    "timestamp": ("<q", -(1 << 63), (1 << 63) - 1),
}


def column_file_reader(path, name=None):
    try:
        with open(path) as handle:
            record = json.load(handle)
    except (OSError, ValueError) as error:
        raise HytheError(f"{path}: {error}") from None
    if not isinstance(record, dict) or record.get("format") != "hythe-column":
        raise HytheError(f"{path}: neither a Parquet file nor a hythe-column file")
    kind = record.get("type")
    groups = record.get("row_groups")
    if kind not in COLUMN_TYPES:
        raise HytheError(f"{path}: type {kind!r} is not one of {', '.join(COLUMN_TYPES)}")
    if not isinstance(groups, list) or not all(isinstance(group, list) for group in groups):
        raise HytheError(f"{path}: row_groups is not a list of lists")
    column_name = str(record.get("name", ""))
    if name is not None and name != column_name:
        raise HytheError(f"{path}: holds column '{column_name}', not '{name}'")
    return column_name, column_file_groups(path, kind, groups)


def column_file_groups(path, kind, groups):
    form, low, high = COLUMN_TYPES[kind]
    floating = low is None
    for number, items in enumerate(groups):
        packed = []
        for item in items:
            if item is None:
                continue
            if isinstance(item, bool) or not isinstance(item, (float, int) if floating else int) \
                    or (not floating and not low <= item <= high):
                raise HytheError(f"{path}: row group {number}: {item!r} is not a {kind} value")
            packed.append(struct.pack(form, item))
        width = struct.calcsize(form)
        raw = numpy.frombuffer(b"".join(packed), numpy.uint8).reshape(-1, width)
        group = RowGroup(number, rows=len(items), nulls=len(items) - len(packed))
        yield assign_codes(group, padded(raw, width))


# =============================================================================
# Parquet
# =============================================================================
PHYSICAL_BYTES = {"INT32": 4, "INT64": 8, "FLOAT": 4, "DOUBLE": 8, "INT96": 12, "BOOLEAN": 1}


def parquet_reader(path, name=None):
    import pyarrow
    import pyarrow.parquet as parquet

    try:
        source = parquet.ParquetFile(path)
    except (OSError, pyarrow.ArrowException) as error:
        raise HytheError(f"{path}: {error}") from None
    schema = source.schema_arrow
    if name is None:
        if len(schema) != 1:
            raise HytheError(f"{path}: holds {len(schema)} columns, give --column")
        name = schema.names[0]
    if name not in schema.names:
        raise HytheError(f"{path}: has no column '{name}'")
    return name, parquet_groups(path, source, name)


def parquet_groups(path, source, name):
    import pyarrow

    arrow_type = source.schema_arrow.field(name).type
    leaves = [source.schema.column(i).path for i in range(len(source.schema))]

    # Width and type refusals hold for every row group.
    refused = None
    physical = width = leaf = None
    if name not in leaves or pyarrow.types.is_nested(arrow_type):
        refused = f"variable-length type {arrow_type}"
    else:
        leaf = leaves.index(name)
        descriptor = source.schema.column(leaf)
        physical = descriptor.physical_type
        width = descriptor.length if physical == "FIXED_LEN_BYTE_ARRAY" else PHYSICAL_BYTES.get(physical)
        if width is None:
            refused = f"variable-length type {arrow_type}"
        elif width > VALUE_BYTES:
            refused = f"value of {width} bytes is wider than {VALUE_BYTES}"

    for number in range(source.metadata.num_row_groups):
        group = RowGroup(number, rows=source.metadata.row_group(number).num_rows)
        if refused:
            group.refused = refused
            yield group
            continue
        try:
            array = source.read_row_group(number, columns=[name]).column(0).combine_chunks()
            chunk = source.metadata.row_group(number).column(leaf)
            page = None
            if chunk.has_dictionary_page:
                page = dictionary_page(path, chunk, physical, width)
                group.encoding = "dictionary"
            group.nulls = array.null_count
            values = physical_values(array.drop_null(), physical, width)
        except (OSError, EOFError, ValueError, pyarrow.ArrowException) as error:
            raise HytheError(f"{path}: row group {number}: {error}") from None
        del array
        yield assign_codes(group, values, page)


def physical_values(array, physical, width):
    """PLAIN bytes of every row of an array without nulls, as 64-bit values."""
    import pyarrow
    import pyarrow.compute as compute

    if pyarrow.types.is_dictionary(array.type):
        array = array.dictionary_decode()
    if physical == "BOOLEAN":
        return array.cast(pyarrow.uint8()).to_numpy().astype(numpy.uint64)

    if pyarrow.types.is_decimal(array.type) or physical == "FIXED_LEN_BYTE_ARRAY":
        size = array.type.byte_width
        data = numpy.frombuffer(array.buffers()[1], numpy.uint8)
        rows = data[array.offset * size:(array.offset + len(array)) * size].reshape(-1, size)
        if pyarrow.types.is_decimal(array.type):
            # a decimal is held little-endian in memory, stored big-endian in a fixed-length array
            rows = rows[:, :width]
            if physical == "FIXED_LEN_BYTE_ARRAY":
                rows = rows[:, ::-1]
        return padded(rows, width)

    target = {"INT32": pyarrow.int32(), "INT64": pyarrow.int64(),
              "FLOAT": pyarrow.float32(), "DOUBLE": pyarrow.float64()}[physical]
    if array.type != target:
        if pyarrow.types.is_floating(target) or pyarrow.types.is_integer(array.type):
            array = compute.cast(array, target, safe=False)
        else:
            array = array.view(target) if array.type.bit_width == target.bit_width \
                else compute.cast(array, target, safe=False)
    bits = array.to_numpy(zero_copy_only=False)
    return bits.view(numpy.uint32 if width == 4 else numpy.uint64).astype(numpy.uint64)


# =============================================================================
# Dictionary page
# =============================================================================
def dictionary_page(path, chunk, physical, width):
    """Values of the dictionary page of a fixed-width column chunk."""
    import pyarrow

    offset = chunk.dictionary_page_offset
    if offset is None or offset <= 0:
        offset = chunk.data_page_offset
    with open(path, "rb") as handle:
        handle.seek(offset)
        data = handle.read(chunk.total_compressed_size)
    reader = CompactReader(data)
    header = reader.struct()
    if header.get(1) != PAGE_DICTIONARY or 7 not in header:
        raise ValueError(f"no dictionary page at byte {offset}")
    uncompressed, compressed = header[2], header[3]
    count = header[7][1]
    body = data[reader.position:reader.position + compressed]

    codec = chunk.compression.lower()
    if codec != "uncompressed":
        body = pyarrow.Codec(codec).decompress(body, decompressed_size=uncompressed, asbytes=True)

    if physical == "BOOLEAN":
        bits = numpy.unpackbits(numpy.frombuffer(body, numpy.uint8), bitorder="little")
        if len(bits) < count:
            raise ValueError(f"dictionary page of {len(body)} bytes holds fewer than {count} values")
        return bits[:count].astype(numpy.uint64)
    if len(body) < count * width:
        raise ValueError(f"dictionary page of {len(body)} bytes holds fewer than {count} values")
    raw = numpy.frombuffer(body, numpy.uint8, count * width).reshape(count, width)
    return padded(raw, width)
