# -----------------------------------------------------------------------------
# test_pump.py : hythe-pump against model ports and a trace bridge
# -----------------------------------------------------------------------------

import json
import os
import shutil
import socket
import struct
import subprocess
import tempfile

import pytest

import runfolder
from fake_board import receive_buffer
from faults import expected, planted
from hythe.constants import (PAGE_DATA, PAGE_DICT, STATUS_DICT_INCOMPLETE, STATUS_NO_REMAP,
                             STATUS_OUT_OF_RANGE)
from hythe.pages import decode_reply, decode_request
from pagestream import (RECORD_COLUMN, RECORD_END, RECORD_PAGE, RECORD_ROW_GROUP, REPLY_MAGIC,
                        STATE_ANSWERED, STATE_LOST_LATER, STREAM_MAGIC, Group, json_body,
                        overlap_column, port_payloads, read_reply_log, record, stream_records,
                        write_stream)
from pump_board import (GROUPS_MAX, OPCODE_READ, OPCODE_TRACE, PREWRITTEN_WORDS, VERSION_ADDRESS,
                        BridgeProcess, Responder, TraceBridge, mean_in_flight, prepare_folder,
                        pump_binary, pump_command, run_pump)

SAFE_DEADLINE = 2.0
PORT_KEYS = ("port", "pages", "bytes", "dictionary_pages", "data_pages", "replies",
             "data_checked", "data_failed", "lost", "lost_later_reply", "lost_deadline",
             "unmatched", "first_send", "last_reply", "payload_mbit_per_s")
TRACE_KEYS = ("commands", "responses", "groups", "words", "deadlines", "resyncs", "gaps")
RESOURCE_KEYS = ("wall_seconds", "user_seconds", "system_seconds", "max_rss_kb")
OPTIONS = ("stream", "out", "bridge", "port0", "port1", "assign", "window", "rate_cap",
           "trace_queue", "deadline", "keep_data_replies", "limit", "no_trace")


# =============================================================================
# Set-up
# =============================================================================
@pytest.fixture(autouse=True)
def pump_present():
    path = pump_binary()
    if not (path.is_file() and os.access(path, os.X_OK)):
        pytest.fail(f"hythe-pump not found at {path}; install the host package first")


class Bench:
    def __init__(self, folder, delay=0.0, rate=100000.0, round_trip=0.002, echo=False):
        # A short folder keeps the socket path within the Unix-domain limit.
        self.scratch = tempfile.mkdtemp(prefix="hyp")
        self.folder = prepare_folder(folder / f"run{len(list(folder.glob('run*')))}")
        self.responder = Responder(delay, echo).start()
        self.bridge = TraceBridge(self.scratch, rate, round_trip).start()

    def run(self, groups, *options, stream=None, **keywords):
        if stream is None:
            stream = write_stream(self.folder.parent / "pages.hps", groups)
        self.result = run_pump(stream, self.folder, self.responder, self.bridge, *options,
                               **keywords)
        self.bridge.wait_closed()
        return self.result

    def stop(self):
        self.responder.stop()
        self.bridge.stop()
        shutil.rmtree(self.scratch, ignore_errors=True)

    def summary(self):
        return json.loads((self.folder / "pump.json").read_text())

    def row_groups(self):
        return {item["row_group"]: item for item in runfolder.jsonl(self.folder / "row_groups.jsonl")}

    def port(self, number):
        return next(item for item in self.summary()["ports"] if item["port"] == number)


@pytest.fixture
def bench(tmp_path):
    made = []

    def make(**keywords):
        made.append(Bench(tmp_path, **keywords))
        return made[-1]
    yield make
    for item in made:
        item.stop()


def completed(result):
    assert result.returncode == 0, f"status {result.returncode}: {result.stderr}"


def is_later(reason):
    return "later" in reason


def is_deadline(reason):
    return "deadline" in reason


# =============================================================================
# A plain run on both ports, shared by the tests that only read it
# =============================================================================
@pytest.fixture(scope="module")
def plain(tmp_path_factory):
    """Six row groups, window 2, replies 10 ms late, trace drained throughout."""
    bench = Bench(tmp_path_factory.mktemp("plain"), delay=0.01)
    groups = overlap_column(count=6, size=300, rows=900)
    bench.groups = groups
    bench.run(groups, "--window", 2, "--deadline", SAFE_DEADLINE)
    yield bench
    bench.stop()


def test_plain_run_completes(plain):
    """Seen to fail with the responder swapping two replies of port 0 (one
    page lost and one reply unmatched)."""
    completed(plain.result)
    summary = plain.summary()
    assert summary["format"] == "hythe-pump"
    assert summary["result"] == expected("complete", "time limit")
    assert summary["lost_pages"] == [] and summary["data_problems"] == []
    for port in (0, 1):
        item = plain.port(port)
        assert (item["lost"], item["unmatched"], item["data_failed"]) == (0, 0, 0)


def test_pages_in_stream_order_on_assigned_ports(plain):
    """Row groups alternate from port 0, and each port sends its own pages in
    stream order. Seen to fail with the expected ports swapped."""
    for port in (0, 1):
        assert plain.responder.payloads(port) == port_payloads(plain.groups, expected(port, 1 - port))


def test_port_counts(plain):
    for port in (0, 1):
        sent = port_payloads(plain.groups, port)
        dictionary = sum(1 for payload in sent if payload[3] == PAGE_DICT)
        item = plain.port(port)
        assert item["pages"] == expected(len(sent), len(sent) + 1)
        assert item["bytes"] == sum(len(payload) for payload in sent)
        assert (item["dictionary_pages"], item["data_pages"]) == (dictionary, len(sent) - dictionary)
        assert item["replies"] == len(plain.responder.replied[port]) == len(sent)
        assert item["data_checked"] == len(sent) - dictionary
        assert 0 <= item["first_send"] <= item["last_reply"]
        assert item["payload_mbit_per_s"] > 0


def test_pump_json_keys(plain):
    summary = plain.summary()
    for key in ("format", "result", "settings", "ports", "lost_pages", "data_problems", "trace",
                "resources"):
        assert key in summary, key
    assert sorted(item["port"] for item in summary["ports"]) == [0, 1]
    wanted = set(PORT_KEYS) | set(expected((), ("window_peak",)))
    for item in summary["ports"]:
        assert wanted <= set(item), wanted - set(item)
    assert set(TRACE_KEYS) <= set(summary["trace"]), set(TRACE_KEYS) - set(summary["trace"])
    assert set(RESOURCE_KEYS) <= set(summary["resources"])
    assert summary["resources"]["max_rss_kb"] > 0


def test_settings_as_used(plain):
    """Every option appears in settings, with the values given or defaulted.
    Option names are compared with dashes read as underscores."""
    settings = {key.replace("-", "_"): value for key, value in plain.summary()["settings"].items()}
    assert set(OPTIONS) <= set(settings), set(OPTIONS) - set(settings)
    assert settings["window"] == expected(2, 3)
    assert float(settings["deadline"]) == SAFE_DEADLINE
    assert settings["trace_queue"] == 16
    assert str(settings["assign"]).replace(" ", "") in ("0,1", "[0,1]")
    assert not settings["keep_data_replies"] and not settings["no_trace"]
    assert float(settings["limit"]) == 3600


def test_row_groups_file(plain):
    rows = plain.row_groups()
    assert sorted(rows) == [group.number for group in plain.groups]
    for group in plain.groups:
        item = rows[group.number]
        assert item["port"] == group.number % 2
        assert item["pages"] == len(group.requests())
        assert (item["lost"], item["status"], item["data_failures"]) == (0, expected("OK", "LOST"), 0)


def test_dictionary_log(plain):
    """Header and the start sequence record kept, then every dictionary page of
    each port in its sending order with its request and reply. Seen to fail
    with the responder swapping two replies."""
    log = read_reply_log(plain.folder / "dictionary.rpl")
    assert log.magic == expected(REPLY_MAGIC, b"HYREPLY2") and log.tail == b""
    assert log.records[0].port == 0 and log.records[0].request[3] == 0x03
    for port in (0, 1):
        logged = [item for item in log.records[1:] if item.port == port]
        sent = [payload for payload in port_payloads(plain.groups, port) if payload[3] == PAGE_DICT]
        assert [item.request for item in logged] == sent
        replies = [reply for _, reply in plain.responder.replied[port] if reply[2] == 0x81]
        assert [item.reply for item in logged] == replies
        for item in logged:
            assert item.state == STATE_ANSWERED and item.reserved == 0
            assert item.length == 16 + len(item.request) + len(item.reply)


def test_no_data_log_by_default(plain):
    assert (plain.folder / "data.rpl").exists() == expected(False, True)


def test_trace_appended_in_order(plain):
    """trace.raw keeps what the host wrote and gains every readout group in the
    order of the responses. Seen to fail with the bridge words expected in
    reverse order, and with a bridge whose headers promise a group too many."""
    words = runfolder.read_raw(plain.folder / "trace.raw")
    assert words[:len(PREWRITTEN_WORDS)] == PREWRITTEN_WORDS
    assert words[len(PREWRITTEN_WORDS):] == expected(plain.bridge.sent_words,
                                                     plain.bridge.sent_words[::-1])
    assert plain.bridge.sent_words, "the bridge handed out no trace word"

    counts = plain.summary()["trace"]
    responses = plain.bridge.responses
    assert counts["groups"] == sum(groups for _, groups, _ in responses)
    assert counts["words"] in (8 * counts["groups"], 9 * counts["groups"])
    assert (counts["deadlines"], counts["resyncs"], counts["gaps"]) == (0, 0, [])


@pytest.mark.xfail(strict=True, reason="the pump counts its VERSION read among the TRACE_READ "
                                       "commands and responses")
def test_trace_command_counts(plain):
    """The trace counts of pump.json are those of TRACE_READ commands and
    responses alone."""
    counts = plain.summary()["trace"]
    reads = [item for item in plain.bridge.commands if item[1] == OPCODE_TRACE]
    assert (counts["commands"], counts["responses"]) == expected(
        (len(reads), len(plain.bridge.responses)), (0, 0))


def test_trace_queue_depth(plain):
    """Sixteen TRACE_READ commands of 64 groups kept in flight, and none left
    when the pump hands the bridge back."""
    reads = [argument for _, opcode, argument in plain.bridge.commands if opcode == OPCODE_TRACE]
    assert reads and set(reads) == {GROUPS_MAX}
    assert plain.bridge.peak == expected(16, 15)
    assert plain.bridge.closed_in_flight == 0
    assert plain.bridge.answered == len(plain.bridge.commands)


def test_version_read_before_trace(plain):
    kinds = [command[1:] for command in plain.bridge.commands]
    first_read = kinds.index((OPCODE_READ, VERSION_ADDRESS))
    first_trace = next(n for n, item in enumerate(kinds) if item[0] == OPCODE_TRACE)
    assert (first_read < first_trace) == expected(True, False)


# =============================================================================
# Window and assignment
# =============================================================================
@pytest.mark.parametrize("window", [5, None])
def test_reply_socket_buffers(bench, window):
    """Each reply socket is given a receive buffer of the window times 4,096
    bytes, which the kernel reports doubled. Seen to fail with the default
    buffer of 212,992 bytes expected."""
    bench = bench(delay=0.1)
    groups = overlap_column(count=2, size=181, rows=724 * 9)
    stream = write_stream(bench.folder.parent / "pages.hps", groups)
    options = ["--deadline", SAFE_DEADLINE, "--no-trace"] + (["--window", window] if window else [])
    command = pump_command(stream, bench.folder, bench.responder, bench.bridge.argument, *options)
    process = subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    try:
        sizes = [receive_buffer(bench.responder.listen[port]) for port in (0, 1)]
    finally:
        _, errors = process.communicate(timeout=60)
    assert process.returncode == 0, errors
    wanted = 2 * (window or 32) * 4096
    assert sizes == expected([wanted, wanted], [212992, 212992])


@pytest.mark.parametrize("window,delay", [(3, 0.03), (None, 0.25)])
def test_window_on_each_port(bench, window, delay):
    """At most the window of pages without a reply on each port, and exactly
    that many while replies lag. The lag of the default window covers the
    time that the responder takes to pass 32 requests through the model."""
    wanted = expected(window or 32, (window or 32) - 1)
    bench = bench(delay=delay)
    groups = [Group(0, list(range(10, 400)), list(range(390)) * 40, page=400),
              Group(1, list(range(500, 900)), list(range(400)) * 40, page=400)]
    options = ["--deadline", SAFE_DEADLINE, "--no-trace"]
    options += ["--window", window] if window else []
    completed(bench.run(groups, *options))
    assert bench.responder.peak == [wanted, wanted]
    for port in (0, 1):
        assert bench.responder.payloads(port) == port_payloads(groups, port)


def test_assignment_counts_refused_row_groups(bench):
    """--assign 1,0,0 over five row groups of which the second is refused:
    the refused one takes its turn of the rule. Seen to fail with the rule
    expected as 1,0,1."""
    bench = bench()
    groups = overlap_column(count=5, size=200, rows=300)
    groups[1].refused = "dictionary of 5000 values exceeds 4096"
    rule = expected((1, 0, 0), (1, 0, 1))
    completed(bench.run(groups, "--assign", "1,0,0", "--deadline", SAFE_DEADLINE, "--no-trace"))
    for port in (0, 1):
        assert bench.responder.payloads(port) == port_payloads(groups, port, rule)
    rows = bench.row_groups()
    for number in (0, 2, 3, 4):
        assert rows[number]["port"] == rule[number % 3]


# =============================================================================
# Stream refusals
# =============================================================================
def good_records():
    return stream_records(overlap_column(count=2, size=200, rows=300))


def end_record(row_groups, pages):
    return record(RECORD_END, json_body({"row_groups": row_groups, "pages": pages}))


def bad_stream(case):
    records = good_records()
    pages = sum(1 for item in records if item[4] == RECORD_PAGE)
    magic = STREAM_MAGIC
    if planted("intact-stream"):
        return magic + b"".join(records)
    if case == "truncated":
        cut = records[-2][:len(records[-2]) // 2]
        return magic + b"".join(records[:-2]) + cut
    if case == "no end":
        records = records[:-1]
    elif case == "end pages":
        records[-1] = end_record(2, pages + 1)
    elif case == "end row groups":
        records[-1] = end_record(3, pages)
    elif case == "unknown type":
        records.insert(3, record(9, b"{}"))
    elif case == "magic":
        magic = b"HYPAGES2"
    elif case == "body past end":
        records[-1] = struct.pack("<IBBH", 4096, RECORD_END, 0xFF, 0) + records[-1][8:]
    return magic + b"".join(records)


@pytest.mark.parametrize("case", ["truncated", "no end", "end pages", "end row groups",
                                  "unknown type", "magic", "body past end"])
def test_stream_refused(bench, case):
    """Seen to fail with the good stream written in place of the bad one."""
    bench = bench()
    stream = bench.folder.parent / "bad.hps"
    stream.write_bytes(bad_stream(case))
    result = bench.run(None, "--deadline", SAFE_DEADLINE, "--no-trace", stream=stream)
    assert result.returncode == expected(2, 1), result.stderr
    lines = [line for line in result.stderr.splitlines() if line.strip()]
    assert len(lines) == 1 and lines[0].startswith("hythe-pump: "), result.stderr


def odd_stream(case):
    records = good_records()
    if case == "row group without refused":
        header = json.loads(records[1][8:])
        del header["refused"]
        records[1] = record(RECORD_ROW_GROUP, json_body(header))
    elif case == "row group not JSON":
        records[1] = record(RECORD_ROW_GROUP, b"{")
    elif case == "column not JSON":
        records[0] = record(RECORD_COLUMN, b"[1, 2")
    return STREAM_MAGIC + b"".join(records)


@pytest.mark.parametrize("case", ["row group without refused", "row group not JSON",
                                  "column not JSON"])
def test_odd_json_records(bench, case):
    """A JSON body that lacks a key or does not parse is run or refused, never
    a crash: exit status 0, or 2 with one hythe-pump: line. Seen to fail with
    status 1 expected."""
    bench = bench()
    stream = bench.folder.parent / "odd.hps"
    stream.write_bytes(odd_stream(case))
    result = bench.run(None, "--deadline", SAFE_DEADLINE, "--no-trace", stream=stream)
    assert result.returncode in expected((0, 2), (1,)), (result.returncode, result.stderr)
    if result.returncode == 2:
        lines = [line for line in result.stderr.splitlines() if line.strip()]
        assert len(lines) == 1 and lines[0].startswith("hythe-pump: "), result.stderr


def test_good_stream_of_the_refusal_cases(bench):
    bench = bench()
    stream = bench.folder.parent / "good.hps"
    stream.write_bytes(STREAM_MAGIC + b"".join(good_records()))
    result = bench.run(None, "--deadline", SAFE_DEADLINE, "--no-trace", stream=stream)
    assert result.returncode == expected(0, 2), result.stderr


@pytest.mark.parametrize("change", ["no stream", "missing file", "bad port"])
def test_usage_errors(bench, change):
    bench = bench()
    stream = write_stream(bench.folder.parent / "pages.hps", overlap_column(count=1))
    command = pump_command(stream, bench.folder, bench.responder, bench.bridge.argument,
                           "--no-trace")
    if change == "no stream":
        del command[1:3]
    elif change == "missing file":
        command[2] = str(stream) + ".missing"
    else:
        command[command.index("--port0") + 1] = "127.0.0.1"
    result = subprocess.run(command, capture_output=True, text=True, timeout=30)
    assert result.returncode == expected(2, 1)
    assert [line for line in result.stderr.splitlines() if line.strip()][0].startswith("hythe-pump: ")


# =============================================================================
# Loss rule
# =============================================================================
def lost_of(bench):
    return [(item["port"], item["row_group"], item["kind"], item["index"], item["reason"])
            for item in bench.summary()["lost_pages"]]


def test_loss_by_later_reply(bench):
    """The LAST fragment of row group 0 is dropped. The reply to the first data
    page declares it lost long before the 2 s deadline, its row group is LOST,
    and the data replies are DICT_INCOMPLETE as the pump expects. Seen to fail
    with the responder dropping nothing."""
    bench = bench()
    groups = overlap_column(count=2, size=300, rows=900)
    bench.responder.drop.add((0, 1))
    completed(bench.run(groups, "--deadline", SAFE_DEADLINE, "--no-trace"))
    assert bench.result.seconds < SAFE_DEADLINE

    lost = lost_of(bench)
    assert len(lost) == 1
    port, row_group, kind, index, reason = lost[0]
    assert (port, row_group, index) == expected((0, 0, 1), (0, 0, 2))
    assert kind.startswith("dict") and is_later(reason)
    item = bench.port(0)
    assert (item["lost"], item["lost_later_reply"], item["lost_deadline"]) == (1, 1, 0)
    assert item["data_failed"] == 0 and item["unmatched"] == 0

    data = [decode_reply(reply) for _, reply in bench.responder.replied[0] if reply[2] == 0x82]
    assert data and {reply.status for reply in data} == {STATUS_DICT_INCOMPLETE}

    rows = bench.row_groups()
    assert (rows[0]["status"], rows[0]["lost"]) == ("LOST", 1)
    assert (rows[1]["status"], rows[1]["lost"]) == ("OK", 0)

    log = read_reply_log(bench.folder / "dictionary.rpl").of_port(0)[1:]
    states = [(decode_request(item.request).index, item.state, len(item.reply)) for item in log
              if decode_request(item.request).row_group == 0]
    assert states[0][1] == STATE_ANSWERED
    assert states[1] == (1, STATE_LOST_LATER, 0)


def test_last_page_lost_by_deadline(bench):
    """The last page of port 1 gets no reply, so only the deadline settles it,
    and the run ends. Seen to fail with the responder dropping nothing."""
    bench = bench()
    deadline = 0.3
    groups = overlap_column(count=2, size=300, rows=900)
    last = len(port_payloads(groups, 1)) - 1
    bench.responder.drop.add((1, last))
    completed(bench.run(groups, "--deadline", deadline, "--no-trace", timeout=10))
    assert bench.result.seconds >= deadline

    lost = lost_of(bench)
    assert len(lost) == 1
    port, row_group, kind, index, reason = lost[0]
    request = decode_request(port_payloads(groups, 1)[last])
    assert (port, row_group, index) == (1, 1, request.index)
    assert kind == "data" and is_deadline(reason)
    item = bench.port(1)
    assert (item["lost"], item["lost_later_reply"], item["lost_deadline"]) == expected((1, 0, 1),
                                                                                       (1, 1, 0))
    assert bench.row_groups()[1]["status"] == "LOST"


def test_lost_dictionary_gives_no_remap(bench):
    """Both fragments of row group 2 are dropped, so its data replies are
    NO_REMAP, which the pump must accept. Seen to fail with the responder
    dropping nothing."""
    bench = bench()
    groups = overlap_column(count=3, size=300, rows=900)
    bench.responder.drop |= {(0, 4), (0, 5)}
    completed(bench.run(groups, "--deadline", SAFE_DEADLINE, "--no-trace"))
    data = [decode_reply(reply) for _, reply in bench.responder.replied[0]
            if reply[2] == 0x82 and decode_reply(reply).row_group == 2]
    assert data and {reply.status for reply in data} == {STATUS_NO_REMAP}
    assert bench.port(0)["data_failed"] == expected(0, 1)
    assert sorted(item[3] for item in lost_of(bench)) == [0, 1]
    rows = bench.row_groups()
    assert (rows[2]["status"], rows[2]["lost"]) == ("LOST", 2)


def test_middle_fragment_lost(bench):
    """The middle fragment of three is dropped, so the device answers the last
    one with FRAGMENT_GAP and the data pages carry it."""
    bench = bench()
    groups = overlap_column(count=1, size=450, rows=900)
    bench.responder.drop.add((0, 1))
    completed(bench.run(groups, "--deadline", SAFE_DEADLINE, "--no-trace"))
    assert bench.port(0)["data_failed"] == expected(0, 1)
    assert bench.row_groups()[0]["status"] == "LOST"


def test_fragment_gap_without_loss(bench):
    """A stream whose dictionary misses fragment 1: nothing is lost, the row
    group is reported with the status of its last dictionary reply."""
    bench = bench()
    group = overlap_column(count=1, size=450, rows=900)[0]
    group.skip = (1,)
    completed(bench.run([group], "--deadline", SAFE_DEADLINE, "--no-trace"))
    item = bench.row_groups()[0]
    assert (item["status"], item["lost"], item["data_failures"]) == (
        expected("FRAGMENT_GAP", "OK"), 0, 0)
    assert bench.port(0)["data_failed"] == 0


def test_out_of_order_replies(bench):
    """Replies 1 and 2 of port 0 swapped: the reply to page 2 declares page 1
    lost, and the late reply to page 1 is unmatched."""
    bench = bench()
    groups = overlap_column(count=2, size=300, rows=900)
    bench.responder.swap.add((0, 1))
    completed(bench.run(groups, "--deadline", SAFE_DEADLINE, "--no-trace"))
    item = bench.port(0)
    assert (item["lost"], item["lost_later_reply"], item["unmatched"]) == expected((1, 1, 1),
                                                                                  (0, 0, 0))
    assert [entry[3] for entry in lost_of(bench)] == [1]


def test_unmatched_reply(bench):
    """A second copy of the reply to page 2 of port 1 names no unsettled page."""
    bench = bench()
    groups = overlap_column(count=2, size=300, rows=900)

    def copy(reply):
        bench.responder.extra[(1, 2)] = reply
        return reply
    bench.responder.edit[(1, 2)] = copy
    completed(bench.run(groups, "--deadline", SAFE_DEADLINE, "--no-trace"))
    item = bench.port(1)
    assert (item["unmatched"], item["lost"], item["data_failed"]) == expected((1, 0, 0), (0, 0, 0))


# =============================================================================
# Data reply check
# =============================================================================
def flip_code(reply):
    changed = bytearray(reply)
    changed[17] ^= 0x01
    return bytes(changed)


def info_minus_one(reply):
    changed = bytearray(reply)
    struct.pack_into(">I", changed, 12, struct.unpack_from(">I", reply, 12)[0] - 1)
    return bytes(changed)


def status_to(status):
    def change(reply):
        changed = bytearray(reply)
        changed[3] = status
        return bytes(changed)
    return change


def one_code_short(reply):
    changed = bytearray(reply[:-2])
    struct.pack_into(">H", changed, 10, struct.unpack_from(">H", reply, 10)[0] - 1)
    return bytes(changed)


def data_case(case):
    """Row groups, drops and the edited reply (port 0 arrival number) of a case."""
    groups = overlap_column(count=3, size=300, rows=1500)
    drops = set()
    if case == "out of range count":
        size = len(groups[0].values)
        groups[0].codes[5:8] = [size, size + 7, 4095]
        groups[0].codes[730:732] = [size + 1, size + 2]
    if case == "no remap status":
        drops = {(0, 5), (0, 6)}
    edited = {"translated code": (0, 3), "out of range count": (0, 2),
              "no remap status": (0, 8), "count": (0, 3)}[case]
    change = {"translated code": flip_code, "out of range count": info_minus_one,
              "no remap status": status_to(STATUS_DICT_INCOMPLETE),
              "count": one_code_short}[case]
    return groups, drops, edited, change


@pytest.mark.parametrize("case", ["translated code", "out of range count", "no remap status",
                                  "count"])
def test_data_failures(bench, case):
    """One data reply of port 0 is spoiled. It alone is counted as a data
    failure, described, and charged to its row group, and the exit status stays
    0. Seen to fail with no reply spoiled."""
    bench = bench()
    groups, drops, edited, change = data_case(case)
    bench.responder.drop |= drops
    bench.responder.edit[edited] = change
    completed(bench.run(groups, "--deadline", SAFE_DEADLINE, "--no-trace"))

    request = decode_request(port_payloads(groups, 0)[edited[1]])
    assert request.page_type == PAGE_DATA
    if case == "out of range count":
        replies = [decode_reply(reply) for _, reply in bench.responder.replied[0]
                   if reply[2] == 0x82 and decode_reply(reply).row_group == 0]
        assert [reply.status for reply in replies][:2] == [STATUS_OUT_OF_RANGE] * 2
    item = bench.port(0)
    assert (item["data_failed"], bench.port(1)["data_failed"]) == expected((1, 0), (0, 0))
    assert len(bench.summary()["data_problems"]) == 1
    assert bench.row_groups()[request.row_group]["data_failures"] == 1
    assert all(row["data_failures"] == 0 for number, row in bench.row_groups().items()
               if number != request.row_group)


def test_data_problems_kept_to_sixteen(bench):
    bench = bench()
    groups = overlap_column(count=1, size=181, rows=724 * 20)
    for number in range(1, 21):
        bench.responder.edit[(0, number)] = flip_code
    completed(bench.run(groups, "--deadline", SAFE_DEADLINE, "--no-trace"))
    assert bench.port(0)["data_failed"] == 20
    assert len(bench.summary()["data_problems"]) == expected(16, 20)


def test_data_log_kept_on_request(bench):
    """--keep-data-replies writes data.rpl, which the pump creates with its
    header, holding every data page of each port in sending order."""
    bench = bench()
    groups = overlap_column(count=2, size=300, rows=900)
    completed(bench.run(groups, "--keep-data-replies", "--deadline", SAFE_DEADLINE, "--no-trace"))
    log = read_reply_log(bench.folder / "data.rpl")
    assert log.magic == expected(REPLY_MAGIC, STREAM_MAGIC) and log.tail == b""
    for port in (0, 1):
        sent = [payload for payload in port_payloads(groups, port) if payload[3] == PAGE_DATA]
        assert [item.request for item in log.of_port(port)] == sent
        replies = [reply for _, reply in bench.responder.replied[port] if reply[2] == 0x82]
        assert [item.reply for item in log.of_port(port)] == replies
        assert {item.state for item in log.of_port(port)} == {STATE_ANSWERED}


def test_dictionary_log_created_by_pump(bench):
    bench = bench()
    (bench.folder / "dictionary.rpl").unlink()
    groups = overlap_column(count=2, size=300, rows=300)
    completed(bench.run(groups, "--deadline", SAFE_DEADLINE, "--no-trace"))
    log = read_reply_log(bench.folder / "dictionary.rpl")
    assert log.magic == expected(REPLY_MAGIC, b"") and log.tail == b""
    assert len(log.records) == sum(1 for payload in port_payloads(groups, 0) + port_payloads(groups, 1)
                                   if payload[3] == PAGE_DICT)


# =============================================================================
# Trace readout
# =============================================================================
def long_run(bench, queue=None, deadline=SAFE_DEADLINE):
    """About a second of pages: 45 on each port, one at a time, 20 ms each."""
    groups = overlap_column(count=2, size=181, rows=724 * 44)
    options = ["--window", 1, "--deadline", deadline]
    options += ["--trace-queue", queue] if queue else []
    return bench.run(groups, *options)


def test_trace_queue_option(bench):
    bench = bench(delay=0.02, round_trip=0.005)
    completed(long_run(bench, queue=4))
    assert bench.bridge.peak == expected(4, 16)


# The pump sends its next TRACE_READ about 0.6 ms after a response arrives, so
# at a 2 ms round trip it keeps about 12 of its 16 commands in flight.
@pytest.mark.xfail(strict=False, reason="the pump refills its TRACE_READ queue about 0.6 ms "
                                        "after each response")
def test_trace_queue_kept_full(bench):
    """With a bridge in a process of its own answering after 2 ms, the pump
    keeps on average at least 14 of its 16 TRACE_READ commands in flight over
    a second of pages, as it must to drain the device's trace at a 125 us
    round trip. Seen to fail with 16 expected."""
    bench = bench(delay=0.02)
    scratch = tempfile.mkdtemp(prefix="hyq")
    bridge = BridgeProcess(scratch, rate=0.0, round_trip=0.002)
    try:
        groups = overlap_column(count=2, size=181, rows=724 * 44)
        stream = write_stream(bench.folder.parent / "pages.hps", groups)
        result = run_pump(stream, bench.folder, bench.responder, bridge, "--window", 1,
                          "--deadline", SAFE_DEADLINE)
    finally:
        commands, responses = bridge.stop()
        shutil.rmtree(scratch, ignore_errors=True)
    completed(result)
    assert len(commands) > 100
    assert mean_in_flight(commands, responses) >= expected(14, 16)


# The pump keeps each response back until the next header arrives, so when
# no header follows, the last whole response before the unanswered command
# is discarded with the gap.
UNANSWERED = pytest.param(None, marks=pytest.mark.xfail(
    strict=True, reason="the pump discards the whole response before a TRACE_READ that is "
                        "never answered"))


@pytest.mark.parametrize("partial", [5, UNANSWERED])
def test_resynchronization_after_unanswered_read(bench, partial):
    """TRACE_READ number 6 gets its header and five words, or no answer at
    all, and the bridge then ignores every TRACE_READ until a REG_READ
    arrives. The pump must wait out the deadline and a silent deadline, read
    VERSION, resume TRACE_READ, keep every whole response in order and list
    the gap with the bytes it discarded. Seen to fail with the gap expected
    one group later."""
    deadline = 0.2
    bench = bench(delay=0.02, round_trip=0.005)
    bench.bridge.deaf_at, bench.bridge.partial = 6, partial
    completed(long_run(bench, deadline=deadline))

    bridge = bench.bridge
    assert bridge.reads_after_deaf and bridge.reads_after_deaf[0][1] == VERSION_ADDRESS
    assert bridge.reads_after_deaf[0][0] - bridge.deaf_since >= 0.95 * deadline
    resumed = [item for item in bridge.commands
               if item[0] > bridge.reads_after_deaf[0][0] and item[1] == OPCODE_TRACE]
    assert resumed, "no TRACE_READ after the resynchronization"

    words = runfolder.read_raw(bench.folder / "trace.raw")
    assert words == PREWRITTEN_WORDS + bridge.sent_words
    assert bridge.responses[6][1] is None
    before = sum(groups for _, groups, _ in bridge.responses[:6])
    counts = bench.summary()["trace"]
    assert counts["resyncs"] == 1 and counts["deadlines"] >= 1
    offset = expected(8 * (2 + before), 8 * (3 + before))
    discarded = 0 if partial is None else 4 + 4 * partial
    assert counts["gaps"] == [{"word_offset": offset, "discarded_bytes": discarded}]


def test_bridge_handed_over_by_descriptor(bench, tmp_path):
    """--bridge fd:N with the descriptor inherited, as hythe run starts it."""
    bench = bench(delay=0.01)
    near, far = socket.socketpair(socket.AF_UNIX, socket.SOCK_STREAM)
    bridge = TraceBridge(bench.scratch, 100000.0, 0.002, channel=near).start()
    groups = overlap_column(count=2, size=300, rows=900)
    stream = write_stream(bench.folder.parent / "pages.hps", groups)
    command = pump_command(stream, bench.folder, bench.responder, f"fd:{far.fileno()}",
                           "--window", 2, "--deadline", SAFE_DEADLINE)
    result = subprocess.run(command, capture_output=True, text=True, timeout=60,
                            pass_fds=(far.fileno(),))
    far.close()
    bridge.stop()
    completed(result)
    words = runfolder.read_raw(bench.folder / "trace.raw")
    assert words == expected(PREWRITTEN_WORDS, []) + bridge.sent_words and bridge.sent_words


# =============================================================================
# Rate cap and memory
# =============================================================================
def data_only(groups, pages):
    """Row groups of full data pages and no dictionary, which the device
    answers with NO_REMAP."""
    return [Group(number, [], [0] * (724 * pages)) for number in range(groups)]


def test_rate_cap(bench):
    """--rate-cap 4 holds each port to 4 Mbit/s of UDP payload, so 40 full
    pages a port take at least 0.118 s, which the run may not beat by more
    than 10 %, and the pump's own figure stays within 5 % of the cap. Seen to
    fail with twice the cap expected."""
    bench = bench(echo=True)
    groups = data_only(2, 40)
    completed(bench.run(groups, "--rate-cap", 4, "--deadline", SAFE_DEADLINE, "--no-trace"))
    cap = expected(4.0, 2.0)
    for port in (0, 1):
        sent = sum(len(payload) for payload in bench.responder.payloads(port))
        assert bench.result.seconds >= 0.9 * sent * 8 / (cap * 1e6)
        assert bench.port(port)["payload_mbit_per_s"] <= 1.05 * cap


def test_memory_does_not_grow_with_the_stream(bench):
    """The pump's peak resident memory for 8,000 full data pages is within
    20 % and 2 MB of that for 800, although the stream is ten times longer
    (11.8 Mbyte against 1.2). Seen to fail with the two peaks expected apart
    by more than that."""
    peaks = []
    for pages in (400, 4000):
        run = bench(echo=True)
        completed(run.run(data_only(2, pages), "--deadline", SAFE_DEADLINE, "--no-trace"))
        assert run.port(0)["data_failed"] == 0 and run.port(0)["pages"] == pages
        peaks.append(run.summary()["resources"]["max_rss_kb"])
    small, large = peaks
    assert (large <= 1.2 * small + 2048) == expected(True, False), peaks


# =============================================================================
# Time limit
# =============================================================================
def test_time_limit(bench):
    """Port 0 never answers and the deadline is 30 s, so only --limit 1 ends
    the run: exit status 3, result "time limit". Seen to fail with the
    responder answering."""
    bench = bench()
    bench.responder.silent.add(0)
    groups = overlap_column(count=2, size=300, rows=900)
    result = bench.run(groups, "--deadline", 30, "--limit", 1, timeout=20)
    assert result.returncode == expected(3, 0), result.stderr
    assert 1.0 <= result.seconds < 4.0
    assert bench.summary()["result"] == "time limit"
