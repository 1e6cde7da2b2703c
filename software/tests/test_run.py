# -----------------------------------------------------------------------------
# test_run.py : run start sequence, streams, checks and run folder
# -----------------------------------------------------------------------------

import json
import shutil
import struct

import pytest

import expect
import runfolder
from conftest import error_lines, hythe, run_column
from fake_board import counter_address
from hythe import counters, trace
from hythe.constants import (COUNTER_CHAIN_READS, PAGE_COLUMN_RESET, PAGE_DATA, PAGE_DICT,
                             TRACE_DISPATCH, TRACE_INSERT, TRACE_OVERFLOW, TRACE_SNAPSHOT)

OUTCOMES  = ("pass", "fail", "not run")
RUN_FILES = ("pages.hps", "dictionary.rpl", "row_groups.jsonl", "trace.raw", "pump.json",
             "counters.json", "summary.json")


def first(entries, test, after=0):
    return next((item for item in entries if item["sequence"] > after and test(item)), None)


def pages_of(board):
    return [item for item in board.entries("page") if item["page_type"] != PAGE_COLUMN_RESET]


# =============================================================================
# Start and end of a run
# =============================================================================
def test_run_passes(short_run):
    board, folder, result = short_run
    assert result.returncode == 0, result.stdout + result.stderr
    for name in RUN_FILES:
        assert (folder / name).is_file(), name
    checks = runfolder.load(folder, "summary.json")["checks"]
    assert [check_status(checks[key]) for key in ("replies", "order", "counters")] == ["pass"] * 3


def check_status(check):
    """The pass, fail or not run word of a check, whatever key holds it."""
    if isinstance(check, dict):
        return next((value for value in check.values() if value in OUTCOMES), None)
    return check


def test_start_sequence(short_run):
    board, folder, result = short_run
    log = board.entries()
    control = first(log, lambda item: item["kind"] == "write" and item["address"] == 0x080)
    assert control, "no TRACE_CONTROL write"
    assert (control["data"] >> 8) & 0x1F == 16 and (control["data"] >> 16) & 0x3F == 0x3F

    drained = first(log, lambda item: item["kind"] == "trace_read" and item["groups"] == 0,
                    control["sequence"])
    pages = board.entries("page")
    assert drained and drained["sequence"] < pages[0]["sequence"], "trace not drained first"
    assert board.entries("trace_read")[0]["sequence"] > control["sequence"]

    reset = pages[0]
    assert reset["page_type"] == PAGE_COLUMN_RESET and reset["port"] == 0
    assert [item for item in pages if item["page_type"] == PAGE_COLUMN_RESET] == [reset]
    answered = first(log, lambda item: item["kind"] == "reply" and item["port"] == 0,
                     reset["sequence"])
    assert answered and answered["page_type"] == 0x83
    assert pages[1]["sequence"] > answered["sequence"], "page sent before the reset reply"

    clear = first(log, lambda item: item["kind"] == "write" and item["address"] == 0x084)
    assert clear and clear["data"] & 1
    assert answered["sequence"] < clear["sequence"] < pages[1]["sequence"]


def test_end_sequence(short_run):
    board, folder, result = short_run
    log = board.entries()
    last_reply = board.entries("reply")[-1]["sequence"]
    status = first(log, lambda item: item["kind"] == "read" and item["address"] == 0x004,
                   last_reply)
    assert status, "STATUS not read after the last reply"
    snapshot = first(log, lambda item: item["kind"] == "write" and item["address"] == 0x084
                     and item["data"] & 2, status["sequence"])
    assert snapshot, "no snapshot write at the end"
    lows = {item["address"] for item in board.entries("counter_low")
            if status["sequence"] < item["sequence"] < snapshot["sequence"]}
    assert lows == {counter_address(code) for code in counters.CODES}
    assert first(log, lambda item: item["kind"] == "trace_read" and item["groups"] == 0,
                 snapshot["sequence"])


def test_port_streams(short_run, columns):
    board, folder, result = short_run
    column = expect.from_parquet(columns("short"))
    for port in (0, 1):
        sent = [item for item in pages_of(board) if item["port"] == port]
        groups = list(dict.fromkeys(item["row_group"] for item in sent))
        assert groups == [group.number for group in column.row_groups
                          if group.number % 2 == port]
        for number in groups:
            kinds = [item["page_type"] for item in sent if item["row_group"] == number]
            assert kinds == sorted(kinds) and kinds[0] == PAGE_DICT and kinds[-1] == PAGE_DATA
        positions = [groups.index(item["row_group"]) for item in sent]
        assert positions == sorted(positions), "row groups interleaved on one port"


def stream_ports(records):
    """Port of every page record of a stream under the default rule 0,1."""
    port_of = {}
    for kind, body in records:
        if kind == 2:
            port_of[json.loads(body)["row_group"]] = len(port_of) % 2
    return [(port_of[struct.unpack(">I", body[4:8])[0]], body) for kind, body in records
            if kind == 3]


def test_stream_file_is_what_was_sent(short_run):
    board, folder, result = short_run
    records = runfolder.stream_records(folder / "pages.hps")
    assert records[0][0] == 1 and records[-1][0] == 4
    assert json.loads(records[-1][1]) == {"row_groups": sum(1 for kind, _ in records if kind == 2),
                                          "pages": sum(1 for kind, _ in records if kind == 3)}
    for port in (0, 1):
        written = [body.hex() for number, body in stream_ports(records) if number == port]
        received = [item["payload"] for item in pages_of(board) if item["port"] == port]
        assert written == received


def test_reply_log(short_run):
    board, folder, result = short_run
    records = runfolder.reply_log(folder / "dictionary.rpl")
    assert records[0][:2] == (0, 0) and records[0][2][3] == PAGE_COLUMN_RESET
    assert all(state == 0 for _, state, _, _ in records)
    for port in (0, 1):
        sent = [item["payload"] for item in board.entries("page") if item["port"] == port
                and item["page_type"] != PAGE_DATA]
        assert [request.hex() for number, _, request, _ in records if number == port] == sent
    answered = [item for item in board.entries("reply") if item["page_type"] != 0x80 | PAGE_DATA]
    assert len(records) == len(answered)
    assert not (folder / "data.rpl").exists()


def test_row_groups_file(short_run, columns):
    board, folder, result = short_run
    column = expect.from_parquet(columns("short"))
    listed = sorted(runfolder.jsonl(folder / "row_groups.jsonl"), key=lambda item: item["row_group"])
    sent = [sum(1 for item in pages_of(board) if item["row_group"] == group.number)
            for group in column.row_groups]
    assert listed == [{"row_group": group.number, "port": group.number % 2, "pages": count,
                       "lost": 0, "status": "OK", "data_failures": 0}
                      for group, count in zip(column.row_groups, sent)]


def test_pump_record(short_run):
    board, folder, result = short_run
    pump = runfolder.load(folder, "pump.json")
    assert (pump["format"], pump["result"]) == ("hythe-pump", "complete")
    settings = pump["settings"]
    assert (settings["window"], settings["deadline"], settings["rate_cap"],
            settings["trace_queue"], settings["assign"]) == (128, 5, None, 16, "0,1")
    for port in (0, 1):
        item = pump["ports"][port]
        sent = [entry for entry in pages_of(board) if entry["port"] == port]
        data = sum(1 for entry in sent if entry["page_type"] == PAGE_DATA)
        assert (item["pages"], item["replies"], item["data_pages"], item["data_checked"]) == \
            (len(sent), len(sent), data, data)
        assert item["lost"] == item["data_failed"] == item["unmatched"] == 0
        assert item["receive_buffer"] >= 128 * 4096
    assert pump["lost_pages"] == [] and pump["data_problems"] == []
    assert pump["trace"]["commands"] == pump["trace"]["responses"] > 0
    assert pump["trace"]["resyncs"] == 0 and pump["trace"]["handed_back_clean"]
    assert pump["resources"]["max_rss_kb"] > 0


def test_counters_file(short_run):
    board, folder, result = short_run
    listed = {item["code"]: item["value"]
              for item in runfolder.load(folder, "counters.json")["counters"]}
    assert listed == {code: board.counter_value(code) for code in counters.CODES}


def test_trace_file(short_run):
    board, folder, result = short_run
    words = runfolder.read_raw(folder / "trace.raw")
    model = [item for item in board.unifier.trace if trace.split(item)[0] == TRACE_INSERT]
    assert runfolder.kinds(words, TRACE_INSERT) == model

    # the file starts after the drain, at the DISPATCH word of the column reset
    assert words[0] == board.unifier.trace[0]
    assert trace.split(words[0])[0] == TRACE_DISPATCH
    summary = runfolder.load(folder, "summary.json")["trace"]
    assert summary["words"] == len(words)
    assert summary["snapshots"] == len(runfolder.kinds(words, TRACE_SNAPSHOT))
    assert summary["overflow_words"] == 0 and summary["lost"] == 0


def test_summary_row_groups(short_run, columns):
    board, folder, result = short_run
    column = expect.from_parquet(columns("short"))
    listed = runfolder.load(folder, "summary.json")["row_groups"]
    assert [(item["row_group"], item["port"], item["rows"], item["nulls"], item["values"],
             item["status"]) for item in listed] == \
        [(group.number, group.number % 2, group.rows, group.nulls, len(group.dictionary), "OK")
         for group in column.row_groups]


# =============================================================================
# Options
# =============================================================================
def test_trace_options(board, columns, tmp_path):
    result = run_column(board, columns("short"), tmp_path / "run", "--snapshot-period", 12,
                        "--trace-mask", "INSERT,DISPATCH,ERROR")
    assert result.returncode == 0, result.stdout + result.stderr
    control = [item for item in board.entries("write") if item["address"] == 0x080][0]
    assert (control["data"] >> 8) & 0x1F == 12
    assert (control["data"] >> 16) & 0x3F == 0b010011


def test_window(board, columns, tmp_path):
    board.reply_delay = 0.02
    result = run_column(board, columns("short"), tmp_path / "run", "--window", 3)
    assert result.returncode == 0, result.stdout + result.stderr
    assert max(board.outstanding_peak) <= 3


def test_rate(board, columns, tmp_path):
    rate = 0.2
    result = run_column(board, columns("short"), tmp_path / "run", "--rate", rate)
    assert result.returncode == 0, result.stdout + result.stderr
    for port in (0, 1):
        sent = [item for item in pages_of(board) if item["port"] == port]
        payload = sum(len(item["payload"]) // 2 for item in sent[1:])
        assert sent[-1]["time"] - sent[0]["time"] >= 0.9 * 8 * payload / (rate * 1e6)


def test_trace_queue(board, columns, tmp_path):
    result = run_column(board, columns("short"), tmp_path / "run", "--trace-queue", 4)
    assert result.returncode == 0, result.stdout + result.stderr
    assert 2 <= board.trace_reads_peak <= 4


def test_assign_one_port(board, columns, tmp_path):
    result = run_column(board, columns("short"), tmp_path / "run", "--assign", "1")
    assert result.returncode == 0, result.stdout + result.stderr
    assert {item["port"] for item in pages_of(board)} == {1}
    listed = runfolder.load(tmp_path / "run", "summary.json")["row_groups"]
    assert {item["port"] for item in listed} == {1}


# =============================================================================
# Checks and statuses
# =============================================================================
def test_reply_unequal_to_model(board, columns, tmp_path):
    board.corrupt_reply = (1, 0)
    result = run_column(board, columns("short"), tmp_path / "run")
    assert result.returncode == 1
    checks = runfolder.load(tmp_path / "run", "summary.json")["checks"]
    assert check_status(checks["replies"]) == "fail"


def test_port_without_replies(board, columns, tmp_path):
    board.silent_ports = {1}
    folder = tmp_path / "run"
    result = hythe("run", columns("short"), "--out", folder, "--board", board.path,
                   "--timeout", 5, "--deadline", 0.2)
    assert result.returncode == 3, result.stdout + result.stderr
    pump = runfolder.load(folder, "pump.json")
    assert pump["ports"][0]["lost"] == 0
    assert pump["ports"][1]["lost_deadline"] == pump["ports"][1]["pages"] == board.requests_seen[1]
    assert {item["reason"] for item in pump["lost_pages"]} == {"deadline"}
    summary = runfolder.load(folder, "summary.json")
    assert [item["status"] for item in summary["row_groups"]] == \
        ["LOST" if item["port"] == 1 else "OK" for item in summary["row_groups"]]
    assert [check_status(item) for item in summary["checks"].values()] == ["pass"] * 3


def test_dropped_request(board, columns, tmp_path):
    # Request 0 of port 0 is the column reset, so request 1 is the first page.
    board.dropped_requests = {(0, 1)}
    folder = tmp_path / "run"
    result = run_column(board, columns("short"), folder)
    assert result.returncode == 3, result.stdout + result.stderr
    pump = runfolder.load(folder, "pump.json")
    assert pump["lost_pages"] == [{"port": 0, "row_group": 0, "kind": "dictionary", "index": 0,
                                   "reason": "later reply"}]
    assert pump["ports"][0]["data_failed"] == 0
    summary = runfolder.load(folder, "summary.json")
    assert [item["status"] for item in summary["row_groups"]][:2] == ["LOST", "OK"]
    assert [check_status(item) for item in summary["checks"].values()] == ["pass"] * 3
    states = [state for port, state, _, _ in runfolder.reply_log(folder / "dictionary.rpl")]
    assert states.count(1) == 1 and states.count(2) == 0


def test_data_reply_unequal_to_remap(board, columns, tmp_path):
    board.corrupt_data_reply = (1, 0)
    folder = tmp_path / "run"
    result = run_column(board, columns("short"), folder)
    assert result.returncode == 1, result.stdout + result.stderr
    pump = runfolder.load(folder, "pump.json")
    assert pump["ports"][1]["data_failed"] == 1 and pump["ports"][0]["data_failed"] == 0
    assert "code 0 is" in pump["data_problems"][0]
    checks = runfolder.load(folder, "summary.json")["checks"]
    assert check_status(checks["replies"]) == "fail"
    assert [item["data_failures"] for item in runfolder.jsonl(folder / "row_groups.jsonl")
            if item["port"] == 1].count(1) == 1


def test_reply_to_no_page(board, columns, tmp_path):
    board.duplicate_reply = (0, 2)
    folder = tmp_path / "run"
    result = run_column(board, columns("short"), folder)
    assert result.returncode == 1, result.stdout + result.stderr
    pump = runfolder.load(folder, "pump.json")
    assert (pump["ports"][0]["unmatched"], pump["ports"][1]["unmatched"]) == (1, 0)
    assert "names no page" in pump["unmatched_replies"][0]
    assert pump["lost_pages"] == []
    checks = runfolder.load(folder, "summary.json")["checks"]
    assert check_status(checks["replies"]) == "fail"


def test_keep_data_replies(board, columns, tmp_path):
    folder = tmp_path / "run"
    result = run_column(board, columns("short"), folder, "--keep-data-replies")
    assert result.returncode == 0, result.stdout + result.stderr
    records = runfolder.reply_log(folder / "data.rpl")
    data = [item for item in pages_of(board) if item["page_type"] == PAGE_DATA]
    assert sorted(request.hex() for _, _, request, _ in records) == \
        sorted(item["payload"] for item in data)
    assert all(reply[2] == 0x80 | PAGE_DATA for _, _, _, reply in records)


def test_table_full(board, columns, tmp_path):
    result = run_column(board, columns("virtual-run"), tmp_path / "run", timeout=120)
    assert result.returncode == 3, result.stdout + result.stderr
    listed = runfolder.load(tmp_path / "run", "summary.json")["row_groups"]
    assert [item["status"] for item in listed] == ["OK"] * 5 + ["TABLE_FULL"]
    assert [line for line in error_lines(result) if line.startswith("hythe: row group 5:")
            and "TABLE_FULL" in line]
    checks = runfolder.load(tmp_path / "run", "summary.json")["checks"]
    assert check_status(checks["replies"]) == "pass"


def test_refused_row_group_not_sent(board, columns, tmp_path):
    result = run_column(board, columns("dictionary-limit"), tmp_path / "run")
    assert result.returncode == 3, result.stdout + result.stderr
    assert 1 not in {item["row_group"] for item in pages_of(board)}
    assert {item["row_group"] for item in pages_of(board)} == {0, 2}
    listed = runfolder.load(tmp_path / "run", "summary.json")["row_groups"]
    assert (listed[1]["status"], listed[1]["reason"]) == \
        ("REFUSED", "dictionary of 4097 values exceeds 4096")
    assert "hythe: row group 1: dictionary of 4097 values exceeds 4096" in error_lines(result)


def test_overflow_accounting(board, columns, tmp_path):
    board.overflow_after = {3: 5, 10: 7}
    result = run_column(board, columns("short"), tmp_path / "run")
    assert result.returncode == 0, result.stdout + result.stderr
    words = runfolder.read_raw(tmp_path / "run" / "trace.raw")
    assert [trace.split(item)[1] for item in runfolder.kinds(words, TRACE_OVERFLOW)] == [5, 7]
    summary = runfolder.load(tmp_path / "run", "summary.json")["trace"]
    assert (summary["overflow_words"], summary["lost"]) == (2, 12)
    assert summary["words"] == len(words)


def test_counters_unequal_to_model(board, columns, tmp_path):
    board.counter_bias = {counters.bank_code(3, COUNTER_CHAIN_READS): 1}
    result = run_column(board, columns("short"), tmp_path / "run")
    assert result.returncode == 1
    checks = runfolder.load(tmp_path / "run", "summary.json")["checks"]
    assert check_status(checks["counters"]) == "fail"


# =============================================================================
# Insertion order from the trace
# =============================================================================
def test_decode_order_of_run(short_run):
    board, folder, result = short_run
    decoded = hythe("trace", "decode", folder / "trace.raw", "--run", folder, "--expect-order")
    assert decoded.returncode == 0, decoded.stdout + decoded.stderr


def test_decode_order_with_a_wrong_code(short_run, tmp_path):
    board, folder, result = short_run
    copy = tmp_path / "run"
    shutil.copytree(folder, copy)
    words = runfolder.read_raw(copy / "trace.raw")
    position = next(k for k, item in enumerate(words) if trace.split(item)[0] == TRACE_INSERT)
    words[position] ^= 0x1
    runfolder.write_raw(copy / "trace.raw", words)
    decoded = hythe("trace", "decode", copy / "trace.raw", "--run", copy, "--expect-order")
    assert decoded.returncode == 1


@pytest.mark.parametrize("source", ["DISPATCH", "INSERT"])
def test_masked_source_order(board, columns, tmp_path, source):
    sources = [item for item in ("DISPATCH", "INSERT", "ROW_GROUP", "DATA_PAGE", "ERROR",
                                 "TIMESTAMP") if item != source]
    folder = tmp_path / "run"
    result = run_column(board, columns("short"), folder, "--trace-mask", ",".join(sources))
    assert result.returncode == 0, result.stdout + result.stderr
    kind = TRACE_DISPATCH if source == "DISPATCH" else TRACE_INSERT
    assert runfolder.kinds(runfolder.read_raw(folder / "trace.raw"), kind) == []
    assert check_status(runfolder.load(folder, "summary.json")["checks"]["order"]) == "not run"

    expected = hythe("trace", "decode", folder / "trace.raw", "--run", folder, "--expect-order")
    assert expected.returncode == 1
    assert source in expected.stdout + expected.stderr
    listed = hythe("trace", "decode", folder / "trace.raw", "--run", folder)
    assert listed.returncode == 0, listed.stdout + listed.stderr
    assert "not run" in listed.stdout


def test_run_from_page_stream(board, columns, tmp_path):
    stream = tmp_path / "short.jsonl"
    assert hythe("pages", columns("short"), "--out", stream).returncode == 0
    result = run_column(board, stream, tmp_path / "run")
    assert result.returncode == 0, result.stdout + result.stderr
    written = [page.payload.hex() for page in expect.read_stream(stream)[1]
               if page.kind != "column_reset"]
    received = [item["payload"] for item in pages_of(board)]
    assert sorted(received) == sorted(written)


def test_run_from_binary_stream(board, columns, streams, tmp_path):
    result, jsonl = streams("short")
    assert result.returncode == 0, result.stdout + result.stderr
    header, pages = expect.read_stream(jsonl)
    binary = tmp_path / "short.hps"
    runfolder.write_stream(binary, header["column"], header["row_groups"],
                           [(page.row_group, page.payload) for page in pages])
    result = run_column(board, binary, tmp_path / "run")
    assert result.returncode == 0, result.stdout + result.stderr
    assert sorted(item["payload"] for item in pages_of(board)) == \
        sorted(page.payload.hex() for page in pages)


def test_cut_binary_stream_refused(board, columns, streams, tmp_path):
    result, jsonl = streams("short")
    header, pages = expect.read_stream(jsonl)
    binary = tmp_path / "short.hps"
    runfolder.write_stream(binary, header["column"], header["row_groups"],
                           [(page.row_group, page.payload) for page in pages])
    binary.write_bytes(binary.read_bytes()[:-20])
    result = run_column(board, binary, tmp_path / "run")
    assert result.returncode == 2, result.stdout + result.stderr
    assert board.entries("page") == []
