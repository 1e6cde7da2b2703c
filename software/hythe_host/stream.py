# -----------------------------------------------------------------------------
# stream.py : page streams, binary and JSON lines
# -----------------------------------------------------------------------------

import json
import os
import shutil
import struct
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

from hythe.constants import (FLAG_LAST, MAX_DATA_CODES, MAX_DICT_VALUES, PAGE_COLUMN_RESET,
                             PAGE_DATA, PAGE_DICT, PAGE_MAGIC, PAGE_VERSION,
                             REQUEST_HEADER_BYTES)
from hythe.pages import Request, encode_request

from .errors import HytheError

KIND_PAGE = {"dictionary": PAGE_DICT, "data": PAGE_DATA, "column_reset": PAGE_COLUMN_RESET}
PAGE_KIND = {value: key for key, value in KIND_PAGE.items()}

STREAM_MAGIC   = b"HYPAGES1"
RECORD_HEADER  = struct.Struct("<IBBH")
PAGE_HEADER    = struct.Struct(">HBBIHHHHIB3s")
RECORD_COLUMN    = 1
RECORD_ROW_GROUP = 2
RECORD_PAGE      = 3
RECORD_END       = 4
RECORD_NAMES   = {RECORD_COLUMN: "COLUMN", RECORD_ROW_GROUP: "ROW_GROUP", RECORD_PAGE: "PAGE",
                  RECORD_END: "END"}
ANY_PORT       = 0xFF
READ_BYTES     = 1 << 20


class Page:
    def __init__(self, row_group, kind, index, payload, port=None):
        self.row_group = row_group
        self.kind = kind
        self.index = index
        self.payload = payload
        self.port = port

    def record(self):
        item = {"row_group": self.row_group, "kind": self.kind, "index": self.index,
                "payload": self.payload.hex()}
        if self.port is not None:
            item["port"] = self.port
        return item


def page_of(payload, port=None):
    """A page named by its own request header."""
    if len(payload) < REQUEST_HEADER_BYTES:
        raise ValueError(f"page of {len(payload)} bytes is shorter than its header")
    fields = PAGE_HEADER.unpack_from(payload)
    if fields[0] != PAGE_MAGIC:
        raise ValueError(f"page magic {fields[0]:#06x}")
    kind = PAGE_KIND.get(fields[2])
    if kind is None:
        raise ValueError(f"page type {fields[2]:#04x}")
    return Page(fields[3], kind, fields[4], bytes(payload), port)


@dataclass
class StreamInfo:
    column: str
    row_groups: list = field(default_factory=list)
    pages: int = 0


def header_of(group):
    return {"row_group": group.number, "rows": group.rows, "nulls": group.nulls,
            "values": group.size, "encoding": group.encoding, "refused": group.refused}


# =============================================================================
# Pages of a row group
# =============================================================================
def page_header(page_type, row_group, index, first_local, count, size, flags=0):
    return PAGE_HEADER.pack(PAGE_MAGIC, PAGE_VERSION, page_type, row_group, index, first_local,
                            count, size, 0, flags, bytes(3))


def row_group_pages(group):
    """Requests of one row group, dictionary fragments first."""
    size = group.size
    values = group.dictionary_bytes()
    for index, first in enumerate(range(0, size, MAX_DICT_VALUES)):
        count = min(MAX_DICT_VALUES, size - first)
        flags = FLAG_LAST if first + count == size else 0
        yield Page(group.number, "dictionary", index,
                   page_header(PAGE_DICT, group.number, index, first, count, size, flags)
                   + values[8 * first:8 * (first + count)])
    codes = group.code_bytes()
    total = len(codes) // 2
    for index, first in enumerate(range(0, total, MAX_DATA_CODES)):
        count = min(MAX_DATA_CODES, total - first)
        yield Page(group.number, "data", index,
                   page_header(PAGE_DATA, group.number, index, 0, count, size)
                   + codes[2 * first:2 * (first + count)])


def column_reset_page():
    return Page(0, "column_reset", 0, encode_request(Request(PAGE_COLUMN_RESET)))


# =============================================================================
# Binary stream
# =============================================================================
class StreamWriter:
    def __init__(self, path, column):
        self.path = path
        self.info = StreamInfo(column)
        try:
            self.handle = open(path, "wb", buffering=READ_BYTES)
        except OSError as error:
            raise HytheError(f"{path}: {error.strerror or error}") from None
        self.handle.write(STREAM_MAGIC)
        self.record(RECORD_COLUMN, {"format": "hythe-pages", "column": column})

    def record(self, kind, body, port=ANY_PORT):
        if not isinstance(body, (bytes, bytearray)):
            body = json.dumps(body).encode()
        self.handle.write(RECORD_HEADER.pack(len(body), kind, port, 0))
        self.handle.write(body)

    def row_group(self, header):
        self.info.row_groups.append(header)
        self.record(RECORD_ROW_GROUP, header)

    def page(self, payload):
        self.info.pages += 1
        self.record(RECORD_PAGE, payload)

    def close(self):
        self.record(RECORD_END, {"row_groups": len(self.info.row_groups),
                                 "pages": self.info.pages})
        self.handle.close()
        return self.info

    def abandon(self):
        self.handle.close()
        Path(self.path).unlink(missing_ok=True)


def is_binary_stream(path):
    try:
        with open(path, "rb") as handle:
            return handle.read(len(STREAM_MAGIC)) == STREAM_MAGIC
    except OSError:
        return False


def stream_records(path, skip_pages=False):
    """(type, port, body) of every record, with the rules of the format checked
    as the records go by. PAGE bodies are None when skipped."""
    try:
        handle = open(path, "rb", buffering=READ_BYTES)
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None
    size = os.path.getsize(path)
    with handle:
        if handle.read(len(STREAM_MAGIC)) != STREAM_MAGIC:
            raise HytheError(f"{path}: not a binary page stream")
        offset = len(STREAM_MAGIC)
        number = 0
        groups = pages = 0
        ended = False
        while True:
            head = handle.read(RECORD_HEADER.size)
            if not head:
                break
            where = f"{path}: record {number} at byte {offset}"
            if len(head) < RECORD_HEADER.size:
                raise HytheError(f"{where}: the stream ends inside a record header")
            length, kind, port, _ = RECORD_HEADER.unpack(head)
            if skip_pages and kind == RECORD_PAGE:
                handle.seek(length, os.SEEK_CUR)
                body = None
                if offset + RECORD_HEADER.size + length > size:
                    raise HytheError(f"{where}: the record of {length} bytes runs past the end "
                                     f"of the stream")
            else:
                body = handle.read(length)
            if body is not None and len(body) < length:
                raise HytheError(f"{where}: the record of {length} bytes runs past the end of "
                                 f"the stream")
            if kind not in RECORD_NAMES:
                raise HytheError(f"{where}: unknown record type {kind}")
            if ended:
                raise HytheError(f"{where}: {RECORD_NAMES[kind]} record after END")
            if (kind == RECORD_COLUMN) != (number == 0):
                raise HytheError(f"{where}: the COLUMN record must be first and only first")
            if kind == RECORD_ROW_GROUP:
                groups += 1
            elif kind == RECORD_PAGE:
                pages += 1
            elif kind == RECORD_END:
                counts = json_body(body, where)
                if counts.get("row_groups") != groups or counts.get("pages") != pages:
                    raise HytheError(f"{where}: END gives {counts.get('row_groups')} row groups "
                                     f"and {counts.get('pages')} pages, the stream holds "
                                     f"{groups} and {pages}")
                ended = True
            yield kind, port, body
            offset += RECORD_HEADER.size + length
            number += 1
        if not ended:
            raise HytheError(f"{path}: the stream has no END record, so it is truncated")


def json_body(body, where):
    try:
        item = json.loads(body)
    except ValueError as error:
        raise HytheError(f"{where}: {error}") from None
    if not isinstance(item, dict):
        raise HytheError(f"{where}: the body is not a JSON object")
    return item


def read_binary(path):
    """Column name, then ("row_group", header) and ("page", Page) items."""
    for kind, port, body in stream_records(path):
        if kind == RECORD_COLUMN:
            item = json_body(body, f"{path}: COLUMN record")
            if item.get("format") != "hythe-pages":
                raise HytheError(f"{path}: COLUMN record of format {item.get('format')!r}")
            yield "column", str(item.get("column", ""))
        elif kind == RECORD_ROW_GROUP:
            yield "row_group", json_body(body, f"{path}: ROW_GROUP record")
        elif kind == RECORD_PAGE:
            try:
                page = page_of(body, None if port == ANY_PORT else port)
            except ValueError as error:
                raise HytheError(f"{path}: PAGE record: {error}") from None
            yield "page", page


# =============================================================================
# JSON lines stream
# =============================================================================
def is_jsonl_stream(path):
    try:
        with open(path, "rb") as handle:
            first = handle.readline(1 << 20)
        return json.loads(first).get("format") == "hythe-pages"
    except (OSError, ValueError, AttributeError):
        return False


def read_jsonl(path):
    """The same items as read_binary, from the JSON lines of release 1.2."""
    try:
        handle = open(path)
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None
    with handle:
        try:
            header = json.loads(handle.readline())
            if not isinstance(header, dict) or header.get("format") != "hythe-pages":
                raise ValueError("the first line is not a hythe-pages header")
            row_groups = header.get("row_groups")
            if not isinstance(row_groups, list) or not all(isinstance(i, dict) for i in row_groups):
                raise ValueError("the header has no row_groups list")
        except ValueError as error:
            raise HytheError(f"{path}: {error}") from None
        yield "column", str(header.get("column", ""))

        # Row group headers go out just before the first page of a later row group
        # so that a reader meets each header ahead of its pages.
        waiting = list(row_groups)
        current = None
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            try:
                item = json.loads(line)
                if item.get("kind") not in KIND_PAGE:
                    raise ValueError(f"kind {item.get('kind')!r}")
                page = Page(int(item["row_group"]), item["kind"], int(item["index"]),
                            bytes.fromhex(item["payload"]), item.get("port"))
            except (ValueError, KeyError, TypeError, AttributeError) as error:
                raise HytheError(f"{path}: line {number}: {error}") from None
            if page.kind == "column_reset":
                continue
            if page.row_group != current:
                current = page.row_group
                while waiting and waiting[0].get("row_group") != current:
                    yield "row_group", waiting.pop(0)
                if waiting:
                    yield "row_group", waiting.pop(0)
            yield "page", page
        for item in waiting:
            yield "row_group", item


def write_header(handle, column, row_groups):
    handle.write(json.dumps({"format": "hythe-pages", "column": column,
                             "row_groups": row_groups}) + "\n")


def write_jsonl(path, column, items):
    """JSON lines need every row group header in the first line, so the pages
    are written to a file beside the output first and copied after it."""
    path = Path(path)
    headers = []
    try:
        with tempfile.TemporaryFile("w+", dir=path.parent or ".") as pages, \
                open(path, "w") as handle:
            count = 0
            for kind, item in items:
                if kind == "row_group":
                    headers.append(item)
                else:
                    pages.write(json.dumps(item.record()) + "\n")
                    count += 1
            write_header(handle, column, headers)
            pages.seek(0)
            shutil.copyfileobj(pages, handle)
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None
    return StreamInfo(column, headers, count)


# =============================================================================
# Conversion
# =============================================================================
def column_items(path, column):
    from .columns import column_reader

    name, groups = column_reader(path, column)
    yield "column", name
    for group in groups:
        yield "row_group", header_of(group)
        if not group.refused:
            for page in row_group_pages(group):
                yield "page", page


def input_items(path, column=None):
    """Items of any accepted input: Parquet, column file, JSON lines or binary stream."""
    if not os.path.exists(path):
        raise HytheError(f"{path}: no such file")
    if is_binary_stream(path):
        return read_binary(path)
    if is_jsonl_stream(path):
        return read_jsonl(path)
    return column_items(path, column)


def convert_input(input_path, column, out_path, form="binary"):
    """Write the page stream of any accepted input, row group at a time."""
    if os.path.exists(out_path) and os.path.exists(input_path) \
            and os.path.samefile(input_path, out_path):
        raise HytheError(f"{out_path}: the output would overwrite the input")
    items = input_items(input_path, column)
    kind, name = next(items)
    if form == "jsonl":
        return write_jsonl(out_path, name, items)
    writer = StreamWriter(out_path, name)
    try:
        for kind, item in items:
            if kind == "row_group":
                writer.row_group(item)
            else:
                writer.page(item.payload)
    except BaseException:
        writer.abandon()
        raise
    return writer.close()
