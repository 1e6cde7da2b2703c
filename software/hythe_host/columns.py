# -----------------------------------------------------------------------------
# columns.py : column reader, values and local codes
# -----------------------------------------------------------------------------

import json
import struct
from dataclasses import dataclass, field
from decimal import Decimal

from hythe.constants import MAX_DICT_SIZE

from .errors import HytheError
from .thrift import CompactReader

PAGE_DICTIONARY = 2
VALUE_BYTES     = 8


@dataclass
class RowGroup:
    number: int
    rows: int = 0
    nulls: int = 0
    dictionary: list = field(default_factory=list)     # 64-bit values by local code
    codes: list = field(default_factory=list)          # local code of every non-null row
    encoding: str = "first-occurrence"
    refused: str = None


@dataclass
class Column:
    name: str
    row_groups: list


def pad_value(data):
    """The 64-bit value of PLAIN bytes, padded with zeros."""
    return int.from_bytes(bytes(data).ljust(VALUE_BYTES, b"\0"), "little")


def assign_codes(group, values, page=()):
    """Local codes for values in row order, after the dictionary page."""
    group.dictionary = list(page)
    index = {}
    for code, value in enumerate(group.dictionary):
        index.setdefault(value, code)
    for value in values:
        if value is None:
            group.nulls += 1
            continue
        code = index.get(value)
        if code is None:
            code = index[value] = len(group.dictionary)
            group.dictionary.append(value)
        group.codes.append(code)
    group.rows = len(values)
    if len(group.dictionary) > MAX_DICT_SIZE:
        group.refused = f"dictionary of {len(group.dictionary)} values exceeds {MAX_DICT_SIZE}"
    return group


def read_column(path, name=None):
    try:
        with open(path, "rb") as handle:
            start = handle.read(4)
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None
    if start == b"PAR1":
        return read_parquet(path, name)
    return read_column_file(path, name)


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


def read_column_file(path, name=None):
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

    form, low, high = COLUMN_TYPES[kind]
    row_groups = []
    for number, items in enumerate(groups):
        values = []
        for item in items:
            if item is None:
                values.append(None)
                continue
            floating = low is None
            if isinstance(item, bool) or not isinstance(item, (float, int) if floating else int) \
                    or (not floating and not low <= item <= high):
                raise HytheError(f"{path}: row group {number}: {item!r} is not a {kind} value")
            values.append(pad_value(struct.pack(form, item)))
        row_groups.append(assign_codes(RowGroup(number), values))
    return Column(column_name, row_groups)


# =============================================================================
# Parquet
# =============================================================================
PHYSICAL_BYTES = {"INT32": 4, "INT64": 8, "FLOAT": 4, "DOUBLE": 8, "INT96": 12, "BOOLEAN": 1}


def read_parquet(path, name=None):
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
    arrow_type = schema.field(name).type
    leaves = [source.schema.column(i).path for i in range(len(source.schema))]

    # Width and type refusals hold for every row group.
    refused = None
    if name not in leaves or pyarrow.types.is_nested(arrow_type):
        refused = f"variable-length type {arrow_type}"
        leaf = None
    else:
        leaf = leaves.index(name)
        descriptor = source.schema.column(leaf)
        physical = descriptor.physical_type
        width = descriptor.length if physical == "FIXED_LEN_BYTE_ARRAY" else PHYSICAL_BYTES.get(physical)
        if width is None:
            refused = f"variable-length type {arrow_type}"
        elif width > VALUE_BYTES:
            refused = f"value of {width} bytes is wider than {VALUE_BYTES}"

    row_groups = []
    for number in range(source.metadata.num_row_groups):
        group = RowGroup(number, rows=source.metadata.row_group(number).num_rows)
        if refused:
            group.refused = refused
            row_groups.append(group)
            continue
        try:
            array = source.read_row_group(number, columns=[name]).column(0).combine_chunks()
            chunk = source.metadata.row_group(number).column(leaf)
            page = []
            if chunk.has_dictionary_page:
                page = dictionary_page(path, chunk, physical, width)
                group.encoding = "dictionary"
        except (OSError, EOFError, ValueError, pyarrow.ArrowException) as error:
            raise HytheError(f"{path}: row group {number}: {error}") from None
        row_groups.append(assign_codes(group, physical_values(array, physical, width), page))
    return Column(name, row_groups)


def physical_values(array, physical, width):
    """PLAIN bytes of every row as a 64-bit value, None for a null."""
    import pyarrow
    import pyarrow.compute as compute

    valid = array.is_valid().to_pylist()
    if physical == "BOOLEAN":
        return [int(item) if item is not None else None for item in array.to_pylist()]

    if pyarrow.types.is_decimal(array.type):
        scale = array.type.scale
        values = []
        for item in array.to_pylist():
            if item is None:
                values.append(None)
                continue
            # stored big-endian in a fixed-length array, little-endian as an integer
            unscaled = int(Decimal(item).scaleb(scale))
            order = "big" if physical == "FIXED_LEN_BYTE_ARRAY" else "little"
            values.append(pad_value(unscaled.to_bytes(width, order, signed=True)))
        return values

    if physical == "FIXED_LEN_BYTE_ARRAY":
        return [pad_value(item) if item is not None else None for item in array.to_pylist()]

    target = {"INT32": pyarrow.int32(), "INT64": pyarrow.int64(),
              "FLOAT": pyarrow.float32(), "DOUBLE": pyarrow.float64()}[physical]
    if array.type != target:
        if pyarrow.types.is_floating(target) or pyarrow.types.is_integer(array.type):
            array = compute.cast(array, target, safe=False)
        else:
            array = array.view(target) if array.type.bit_width == target.bit_width \
                else compute.cast(array, target, safe=False)
    data = array.buffers()[1]
    raw = memoryview(data)[array.offset * width:(array.offset + len(array)) * width]
    form = "<I" if width == 4 else "<Q"
    bits = [item[0] for item in struct.iter_unpack(form, raw)]
    return [value if ok else None for value, ok in zip(bits, valid)]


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
        return [(body[i // 8] >> (i % 8)) & 1 for i in range(count)]
    if len(body) < count * width:
        raise ValueError(f"dictionary page of {len(body)} bytes holds fewer than {count} values")
    return [pad_value(body[i * width:(i + 1) * width]) for i in range(count)]
