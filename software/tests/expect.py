# -----------------------------------------------------------------------------
# expect.py : expected dictionaries, codes and pages of a column
# -----------------------------------------------------------------------------

import json
import struct
from dataclasses import dataclass, field

import gen_columns
from hythe.constants import (FLAG_LAST, MAX_DATA_CODES, MAX_DICT_VALUES, PAGE_COLUMN_RESET,
                             PAGE_DATA, PAGE_DICT, PAGE_MAGIC, PAGE_VERSION)
from hythe.pages import Request, encode_request

# PLAIN bytes of the Parquet physical type of each column type
WIDTHS = {"int8": 4, "int16": 4, "int32": 4, "int64": 8, "uint8": 4, "uint16": 4,
          "uint32": 4, "uint64": 8, "float32": 4, "float64": 8, "date32": 4, "timestamp": 8,
          "bool": 1}


@dataclass
class RowGroup:
    number: int
    rows: int
    nulls: int
    dictionary: list
    codes: list
    encoding: str
    refused: str = None


@dataclass
class Expected:
    name: str
    row_groups: list = field(default_factory=list)


# =============================================================================
# Value bytes
# =============================================================================
def type_name(arrow_type):
    import pyarrow as pa
    if pa.types.is_timestamp(arrow_type):
        return "timestamp"
    if pa.types.is_fixed_size_binary(arrow_type):
        return f"fixed{arrow_type.byte_width}"
    names = {pa.bool_(): "bool", pa.float32(): "float32", pa.float64(): "float64",
             pa.date32(): "date32"}
    return names.get(arrow_type, str(arrow_type))


def width_of(kind):
    if kind.startswith("fixed"):
        return int(kind[5:])
    return WIDTHS[kind]


def value_of(kind, item):
    """The 64-bit page value of one column value: the little-endian PLAIN bytes
    of its physical type, zero padded."""
    if kind == "float32":
        return struct.unpack("<I", struct.pack("<f", item))[0]
    if kind == "float64":
        return struct.unpack("<Q", struct.pack("<d", item))[0]
    if kind.startswith("fixed"):
        return int.from_bytes(item, "little")
    if kind == "bool":
        return int(item)
    return int(item) & ((1 << (8 * width_of(kind))) - 1)


def local_codes(rows, page):
    dictionary = list(page or [])
    index = {value: position for position, value in enumerate(dictionary)}
    for value in rows:
        if value is not None and value not in index:
            index[value] = len(dictionary)
            dictionary.append(value)
    return dictionary, [index[value] for value in rows if value is not None]


# =============================================================================
# Inputs
# =============================================================================
def from_parquet(path):
    import pyarrow as pa
    import pyarrow.parquet as pq
    reader = pq.ParquetFile(path)
    field_type = reader.schema_arrow.field(0).type
    kind = type_name(field_type)
    expected = Expected(reader.schema_arrow.field(0).name)
    for group in range(reader.num_row_groups):
        array = reader.read_row_group(group).column(0)
        if kind == "date32":
            array = array.cast(pa.int32())
        elif kind == "timestamp":
            array = array.cast(pa.int64())
        rows = [None if item is None else value_of(kind, item) for item in array.to_pylist()]
        raw = gen_columns.dictionary_page(path, group)
        page = None if raw is None else [int.from_bytes(item[:width_of(kind)], "little")
                                         for item in raw]
        dictionary, codes = local_codes(rows, page)
        encoding = "first-occurrence" if page is None else "dictionary"
        expected.row_groups.append(RowGroup(group, len(rows), rows.count(None), dictionary,
                                            codes, encoding))
    return expected


def from_column_file(path):
    document = json.loads(open(path).read())
    expected = Expected(document["name"])
    for group, values in enumerate(document["row_groups"]):
        rows = [None if item is None else value_of(document["type"], item) for item in values]
        dictionary, codes = local_codes(rows, None)
        expected.row_groups.append(RowGroup(group, len(rows), rows.count(None), dictionary,
                                            codes, "first-occurrence"))
    return expected


# =============================================================================
# Page stream
# =============================================================================
@dataclass
class Page:
    row_group: int
    kind: str
    index: int
    payload: bytes
    port: int = None
    line: int = 0


def read_binary_stream(path):
    """Header and pages of a binary page stream, read by the format alone."""
    data = open(path, "rb").read()
    assert data[:8] == b"HYPAGES1", f"{path}: magic {data[:8]!r}"
    offset, records = 8, []
    while offset < len(data):
        length, kind, port, reserved = struct.unpack_from("<IBBH", data, offset)
        assert (port, reserved) == (0xFF, 0), f"{path}: record at {offset}: port {port}"
        records.append((kind, data[offset + 8:offset + 8 + length]))
        offset += 8 + length
    assert offset == len(data), f"{path}: last record runs past the end"
    assert records[0][0] == 1 and records[-1][0] == 4
    header = dict(json.loads(records[0][1]), row_groups=[])
    pages = []
    for number, (kind, body) in enumerate(records[1:-1], 1):
        if kind == 2:
            header["row_groups"].append(json.loads(body))
            continue
        assert kind == 3, f"{path}: record {number} of type {kind}"
        fields = header_fields(body)
        name = {PAGE_DICT: "dictionary", PAGE_DATA: "data"}[fields["page_type"]]
        pages.append(Page(fields["row_group"], name, fields["index"], body, None, number))
    end = json.loads(records[-1][1])
    assert end == {"row_groups": len(header["row_groups"]), "pages": len(pages)}, end
    return header, pages


def read_stream(path):
    if open(path, "rb").read(8) == b"HYPAGES1":
        return read_binary_stream(path)
    lines = [json.loads(text) for text in open(path).read().splitlines() if text.strip()]
    header, pages = lines[0], []
    for number, item in enumerate(lines[1:], 2):
        pages.append(Page(item["row_group"], item["kind"], item["index"],
                          bytes.fromhex(item["payload"]), item.get("port"), number))
    return header, pages


def header_fields(payload):
    (magic, version, page_type, row_group, index, first_local, count, dict_size, host_tag,
     flags, reserved) = struct.unpack(">HBBIHHHHIB3s", payload[:24])
    return {"magic": magic, "version": version, "page_type": page_type,
            "row_group": row_group, "index": index, "first_local": first_local,
            "count": count, "dict_size": dict_size, "host_tag": host_tag, "flags": flags,
            "reserved": reserved, "body": payload[24:]}


def check_row_group_pages(pages, group):
    """Problems of the pages of one row group against its expected dictionary and codes."""
    problems = []
    kinds = [page.kind for page in pages]
    if "dictionary" in kinds and "data" in kinds:
        if max(k for k, kind in enumerate(kinds) if kind == "dictionary") > kinds.index("data"):
            problems.append(f"row group {group.number}: a data page is sent before the "
                            f"dictionary ends")
    fragments = [page for page in pages if page.kind == "dictionary"]
    data_pages = [page for page in pages if page.kind == "data"]

    values, first = [], 0
    for position, page in enumerate(fragments):
        fields = header_fields(page.payload)
        where = f"row group {group.number} fragment {position}"
        wanted = {"magic": PAGE_MAGIC, "version": PAGE_VERSION, "page_type": PAGE_DICT,
                  "row_group": group.number, "index": position, "first_local": first,
                  "dict_size": len(group.dictionary), "reserved": bytes(3),
                  "flags": FLAG_LAST if position == len(fragments) - 1 else 0}
        for key, value in wanted.items():
            if fields[key] != value:
                problems.append(f"{where}: {key} {fields[key]!r}, expected {value!r}")
        if page.index != position:
            problems.append(f"{where}: stream index {page.index}")
        if not 1 <= fields["count"] <= MAX_DICT_VALUES:
            problems.append(f"{where}: count {fields['count']}")
        if len(fields["body"]) != 8 * fields["count"]:
            problems.append(f"{where}: {len(fields['body'])} bytes of values for count "
                            f"{fields['count']}")
        values += [struct.unpack(">Q", fields["body"][8 * k:8 * k + 8])[0]
                   for k in range(len(fields["body"]) // 8)]
        first += fields["count"]
    if values != group.dictionary:
        differ = next((k for k, pair in enumerate(zip(values, group.dictionary))
                       if pair[0] != pair[1]), min(len(values), len(group.dictionary)))
        problems.append(f"row group {group.number}: dictionary of {len(values)} values differs "
                        f"from the expected {len(group.dictionary)} at local {differ}")

    codes = []
    for position, page in enumerate(data_pages):
        fields = header_fields(page.payload)
        where = f"row group {group.number} data page {position}"
        wanted = {"magic": PAGE_MAGIC, "version": PAGE_VERSION, "page_type": PAGE_DATA,
                  "row_group": group.number, "index": position,
                  "dict_size": len(group.dictionary), "reserved": bytes(3)}
        for key, value in wanted.items():
            if fields[key] != value:
                problems.append(f"{where}: {key} {fields[key]!r}, expected {value!r}")
        if not 1 <= fields["count"] <= MAX_DATA_CODES:
            problems.append(f"{where}: count {fields['count']}")
        if len(fields["body"]) != 2 * fields["count"]:
            problems.append(f"{where}: {len(fields['body'])} bytes of codes for count "
                            f"{fields['count']}")
        codes += [struct.unpack(">H", fields["body"][2 * k:2 * k + 2])[0]
                  for k in range(len(fields["body"]) // 2)]
    if codes != group.codes:
        problems.append(f"row group {group.number}: {len(codes)} codes differ from the "
                        f"expected {len(group.codes)}")
    return problems


def check_stream(path, expected, refused=()):
    """Problems of a page stream file against the expected column."""
    header, pages = read_stream(path)
    problems = []
    if header.get("format") != "hythe-pages":
        problems.append(f"header format {header.get('format')!r}")
    if header.get("column") != expected.name:
        problems.append(f"header column {header.get('column')!r}, expected {expected.name!r}")
    listed = {item["row_group"]: item for item in header.get("row_groups", [])}
    for group in expected.row_groups:
        item = listed.get(group.number)
        if item is None:
            problems.append(f"row group {group.number} missing from the header")
            continue
        wanted = {"rows": group.rows, "nulls": group.nulls}
        if group.number not in refused:
            wanted.update({"values": len(group.dictionary), "encoding": group.encoding,
                           "refused": None})
        for key, value in wanted.items():
            if item.get(key) != value:
                problems.append(f"row group {group.number} header {key} {item.get(key)!r}, "
                                f"expected {value!r}")
        own = [page for page in pages if page.row_group == group.number
               and page.kind != "column_reset"]
        if group.number in refused:
            if own:
                problems.append(f"row group {group.number} is refused but has {len(own)} pages")
            if not item.get("refused"):
                problems.append(f"row group {group.number} has no refusal in the header")
        else:
            problems += check_row_group_pages(own, group)
    return problems


def build_pages(group):
    """Requests of one row group as the stream should carry them, with full fragments."""
    requests = []
    size = len(group.dictionary)
    for index, first in enumerate(range(0, size, MAX_DICT_VALUES)):
        chunk = group.dictionary[first:first + MAX_DICT_VALUES]
        flags = FLAG_LAST if first + MAX_DICT_VALUES >= size else 0
        requests.append(Request(PAGE_DICT, group.number, index, first, len(chunk), size,
                                flags=flags, values=chunk))
    for index, first in enumerate(range(0, len(group.codes), MAX_DATA_CODES)):
        chunk = group.codes[first:first + MAX_DATA_CODES]
        requests.append(Request(PAGE_DATA, group.number, index, 0, len(chunk), size,
                                values=chunk))
    return [encode_request(request) for request in requests]


def column_reset():
    return encode_request(Request(PAGE_COLUMN_RESET))
