# -----------------------------------------------------------------------------
# stream.py : page stream of a column and its file
# -----------------------------------------------------------------------------

import json

from hythe.constants import (FLAG_LAST, MAX_DATA_CODES, MAX_DICT_VALUES, PAGE_COLUMN_RESET,
                             PAGE_DATA, PAGE_DICT)
from hythe.pages import Request, encode_request

from .errors import HytheError

KIND_PAGE = {"dictionary": PAGE_DICT, "data": PAGE_DATA, "column_reset": PAGE_COLUMN_RESET}
PAGE_KIND = {value: key for key, value in KIND_PAGE.items()}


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


class Stream:
    def __init__(self, column, row_groups, pages):
        self.column = column
        self.row_groups = row_groups       # header objects of the stream file
        self.pages = pages

    def pages_of(self, row_group):
        return [page for page in self.pages if page.row_group == row_group]


# =============================================================================
# Column into pages
# =============================================================================
def row_group_pages(group):
    size = len(group.dictionary)
    pages = []
    for index, first in enumerate(range(0, size, MAX_DICT_VALUES)):
        values = group.dictionary[first:first + MAX_DICT_VALUES]
        last = first + len(values) == size
        request = Request(PAGE_DICT, row_group=group.number, index=index, first_local=first,
                          count=len(values), dict_size=size, flags=FLAG_LAST if last else 0,
                          values=values)
        pages.append(Page(group.number, "dictionary", index, encode_request(request)))
    for index, first in enumerate(range(0, len(group.codes), MAX_DATA_CODES)):
        codes = group.codes[first:first + MAX_DATA_CODES]
        request = Request(PAGE_DATA, row_group=group.number, index=index, count=len(codes),
                          dict_size=size, values=codes)
        pages.append(Page(group.number, "data", index, encode_request(request)))
    return pages


def column_stream(column):
    headers, pages = [], []
    for group in column.row_groups:
        headers.append({"row_group": group.number, "rows": group.rows, "nulls": group.nulls,
                        "values": len(group.dictionary), "encoding": group.encoding,
                        "refused": group.refused})
        if not group.refused:
            pages += row_group_pages(group)
    return Stream(column.name, headers, pages)


def column_reset_page():
    return Page(0, "column_reset", 0, encode_request(Request(PAGE_COLUMN_RESET)))


# =============================================================================
# Stream file
# =============================================================================
def write_header(handle, column, row_groups):
    handle.write(json.dumps({"format": "hythe-pages", "column": column,
                             "row_groups": row_groups}) + "\n")


def write_stream(path, stream):
    try:
        with open(path, "w") as handle:
            write_header(handle, stream.column, stream.row_groups)
            for page in stream.pages:
                handle.write(json.dumps(page.record()) + "\n")
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None


def is_stream_file(path):
    try:
        with open(path, "rb") as handle:
            first = handle.readline(1 << 20)
        return json.loads(first).get("format") == "hythe-pages"
    except (OSError, ValueError, AttributeError):
        return False


def read_stream(path):
    try:
        with open(path) as handle:
            lines = [line for line in handle if line.strip()]
        header = json.loads(lines[0]) if lines else None
        if not isinstance(header, dict) or header.get("format") != "hythe-pages":
            raise ValueError("the first line is not a hythe-pages header")
        row_groups = header.get("row_groups")
        if not isinstance(row_groups, list) or not all(isinstance(i, dict) for i in row_groups):
            raise ValueError("the header has no row_groups list")
        pages = []
        for number, line in enumerate(lines[1:], 2):
            item = json.loads(line)
            if item.get("kind") not in KIND_PAGE:
                raise ValueError(f"line {number}: kind {item.get('kind')!r}")
            page = Page(int(item["row_group"]), item["kind"], int(item["index"]),
                        bytes.fromhex(item["payload"]), item.get("port"))
            pages.append(page)
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise HytheError(f"{path}: {error}") from None
    return Stream(header.get("column", ""), row_groups, pages)
