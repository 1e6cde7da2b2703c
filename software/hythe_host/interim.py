# -----------------------------------------------------------------------------
# interim.py : stand-ins for convert_input, check_run and the folder reader
# -----------------------------------------------------------------------------

import json
import shutil
import struct
from dataclasses import dataclass, field
from pathlib import Path

from hythe import trace
from hythe.constants import PAGE_COLUMN_RESET, PAGE_DATA, PAGE_DICT, TRACE_OVERFLOW, TRACE_SNAPSHOT

from . import checks
from .errors import HytheError
from .runfolder import ReplyRecord, RunData, parse_counters, read_raw, write_json
from .stream import Page

STREAM_MAGIC = b"HYPAGES1"
REPLY_MAGIC  = b"HYREPLY1"

RECORD_COLUMN, RECORD_ROW_GROUP, RECORD_PAGE, RECORD_END = 1, 2, 3, 4
PAGE_KINDS = {PAGE_DICT: "dictionary", PAGE_DATA: "data", PAGE_COLUMN_RESET: "column_reset"}


@dataclass
class StreamInfo:
    column: str
    row_groups: list = field(default_factory=list)
    pages: int = 0


# =============================================================================
# Binary page stream
# =============================================================================
def record(kind, body):
    return struct.pack("<IBBH", len(body), kind, 0xFF, 0) + body


def json_record(kind, item):
    return record(kind, json.dumps(item).encode())


def write_stream(path, column, row_groups, pages):
    info = StreamInfo(column, row_groups)
    with open(path, "wb") as handle:
        handle.write(STREAM_MAGIC + json_record(RECORD_COLUMN, {"format": "hythe-pages",
                                                                "column": column}))
        by_group = {}
        for page in pages:
            if page.kind != "column_reset":
                by_group.setdefault(page.row_group, []).append(page)
        for header in row_groups:
            handle.write(json_record(RECORD_ROW_GROUP, header))
            for page in by_group.pop(header["row_group"], []):
                handle.write(record(RECORD_PAGE, page.payload))
                info.pages += 1
        handle.write(json_record(RECORD_END, {"row_groups": len(row_groups),
                                              "pages": info.pages}))
    return info


def read_records(path):
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None
    if not data.startswith(STREAM_MAGIC):
        raise HytheError(f"{path}: not a page stream")
    at = len(STREAM_MAGIC)
    while at < len(data):
        if at + 8 > len(data):
            raise HytheError(f"{path}: record header at byte {at} runs past the end")
        length, kind = struct.unpack_from("<IB", data, at)
        if at + 8 + length > len(data):
            raise HytheError(f"{path}: record at byte {at} runs past the end")
        yield kind, data[at + 8:at + 8 + length]
        at += 8 + length


def stream_info(path):
    info, end = None, None
    for kind, body in read_records(path):
        if kind == RECORD_COLUMN:
            info = StreamInfo(json.loads(body).get("column", ""))
        elif kind == RECORD_ROW_GROUP and info is not None:
            info.row_groups.append(json.loads(body))
        elif kind == RECORD_PAGE and info is not None:
            info.pages += 1
        elif kind == RECORD_END:
            end = json.loads(body)
        else:
            raise HytheError(f"{path}: record of type {kind} out of place")
    if info is None or end is None or (end.get("row_groups"), end.get("pages")) != \
            (len(info.row_groups), info.pages):
        raise HytheError(f"{path}: no COLUMN or END record, or END counts differ")
    return info


def convert_input(input_path, column, out_path):
    from .columns import read_column
    from .stream import column_stream, is_stream_file, read_stream

    try:
        with open(input_path, "rb") as handle:
            binary = handle.read(len(STREAM_MAGIC)) == STREAM_MAGIC
    except OSError as error:
        raise HytheError(f"{input_path}: {error.strerror or error}") from None
    if binary:
        info = stream_info(input_path)
        if Path(input_path).resolve() != Path(out_path).resolve():
            shutil.copyfile(input_path, out_path)
        return info
    source = read_stream(input_path) if is_stream_file(input_path) else \
        column_stream(read_column(input_path, column))
    return write_stream(out_path, source.column, source.row_groups, source.pages)


# =============================================================================
# Run folder
# =============================================================================
def reply_log(path):
    """Requests and replies of a reply log as pages and reply records."""
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None
    if not data.startswith(REPLY_MAGIC):
        raise HytheError(f"{path}: not a reply log")
    pages, replies, at = [], [], len(REPLY_MAGIC)
    while at < len(data):
        length, port, state, _, request_length, reply_length = struct.unpack_from("<IBBHII",
                                                                                  data, at)
        if length != 16 + request_length + reply_length or at + length > len(data):
            raise HytheError(f"{path}: record at byte {at} is cut or inconsistent")
        request = data[at + 16:at + 16 + request_length]
        reply = data[at + 16 + request_length:at + length]
        row_group, index = struct.unpack_from(">IH", request, 4)
        pages.append(Page(row_group, PAGE_KINDS.get(request[3], "unknown"), index, request, port))
        if state == 0:
            replies.append(ReplyRecord(port, reply))
        at += length
    return pages, replies


def load_run(folder, need_counters=True):
    folder = Path(folder)
    if not folder.is_dir():
        raise HytheError(f"{folder}: not a run folder")
    run = RunData(folder)
    run.pages, run.replies = reply_log(folder / "dictionary.rpl")
    try:
        run.summary = json.loads((folder / "summary.json").read_text())
        if need_counters:
            path = folder / "counters.json"
            run.counts = parse_counters(json.loads(path.read_text()), path)
    except (OSError, ValueError) as error:
        raise HytheError(f"{folder}: {error}") from None
    run.readout = read_raw(folder / "trace.raw")
    return run


def adopt():
    """Point the report and the trace decoder at this folder reader."""
    from . import report, tracefile

    report.load_run = load_run
    tracefile.load_run = load_run


# =============================================================================
# Checks
# =============================================================================
def check_run(folder, settings, reads, out):
    folder = Path(folder)
    info = stream_info(folder / "pages.hps")
    try:
        pump = json.loads((folder / "pump.json").read_text())
        listed = {}
        for line in (folder / "row_groups.jsonl").read_text().splitlines():
            if line.strip():
                item = json.loads(line)
                listed[item["row_group"]] = item
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise HytheError(f"{folder}: {error}") from None

    # Replies, with the pump's own data reply counts
    pages, replies = reply_log(folder / "dictionary.rpl")
    entries, _ = checks.pair(pages, replies)
    unifier, expected, problems = checks.model_run(entries)
    replies_check = checks.check_replies(entries, expected, problems)
    data_failed = sum(port["data_failed"] for port in pump["ports"])
    unmatched = sum(port["unmatched"] for port in pump["ports"])
    if data_failed or unmatched:
        extra = list(pump.get("data_problems", [])) + list(pump.get("unmatched_replies", []))
        replies_check = checks.Check("replies", checks.FAIL,
                                     f"{data_failed} data replies failed and {unmatched} replies "
                                     f"matched no page; {replies_check.detail}",
                                     extra + replies_check.problems)

    # Order and counters from the whole trace
    words = trace.unpack_groups(read_raw(folder / "trace.raw"))
    results = [replies_check, checks.check_order(words, unifier, settings["trace_mask"]),
               checks.check_counters(reads, words, unifier)]

    row_groups = []
    for header in info.row_groups:
        item = listed.get(header["row_group"], {})
        status = item.get("status", "NOT_SENT")
        row_groups.append({"row_group": header["row_group"], "port": item.get("port"),
                           "rows": header.get("rows"), "nulls": header.get("nulls"),
                           "values": header.get("values"), "status": status,
                           "reason": header.get("refused"), "lost": item.get("lost", 0)})

    events = [trace.decode_word(item) for item in words]
    overflows = [event.payload for event in events if event.kind == TRACE_OVERFLOW]
    summary = {"settings": settings, "row_groups": row_groups,
               "checks": {item.name: item.record() for item in results},
               "lost_pages": pump.get("lost_pages", []),
               "trace": {"words": len(words), "overflow_words": len(overflows),
                         "lost": sum(overflows),
                         "snapshots": sum(1 for event in events if event.kind == TRACE_SNAPSHOT),
                         "pump_gaps": pump.get("trace", {}).get("gaps", [])}}
    write_json(folder / "summary.json", summary)
    for item in results:
        out(f"{item.name:<9} {item.result:<8} {item.detail}")
    return summary, results
