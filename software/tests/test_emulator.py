# -----------------------------------------------------------------------------
# test_emulator.py : hythe-emulator against the model and the interface
# -----------------------------------------------------------------------------

import os
import re
import statistics
import time

import pytest

from emulator_client import (CODES_USED, COUNTER_CONTROL, DISPATCH_COUNT, FRAMES_CRC,
                             ENGINE_IDLE, GROUPS_MAX, ID, PORT_BASES, STATUS, TRACE_CONTROL,
                             TRACE_DROPPED, TRACE_LEVEL, TRACE_WRITTEN, VERSION, Emulator, emulator_binary, entries_of,
                             split_responses, timestamp_gaps, trace_control, wire_seconds)
from fake_board import receive_buffer
from faults import expected
from hythe import counters, trace
from hythe.constants import (CODE_NONE, ERROR_FRAME_DROPPED, FLAG_LAST,
                             PAGE_DATA, PAGE_DICT, STATUS_BAD_PAGE, STATUS_DICT_INCOMPLETE,
                             STATUS_FRAGMENT_GAP, STATUS_NO_REMAP, STATUS_OK,
                             STATUS_OUT_OF_RANGE, STATUS_TABLE_FULL, TABLE_SLOTS, TRACE_DATA_PAGE,
                             TRACE_DISPATCH, TRACE_ERROR, TRACE_INSERT, TRACE_OVERFLOW,
                             TRACE_ROW_GROUP, TRACE_SNAPSHOT, TRACE_TIMESTAMP)
from hythe.pages import Request, decode_reply, encode_request
from hythe.replay import replay, reply_differences
from hythe.unifier import Unifier
from pagestream import Group, column_reset, overlap_column, payloads, port_payloads

RING_WORDS = 512 * 1024
ID_VALUE = 0x4859_5448
VERSION_VALUE = 0x0001_0300
ORDER_SOURCES = ("DISPATCH", "INSERT", "ROW_GROUP", "DATA_PAGE", "ERROR")
IDLE_WAIT = 2.0


# =============================================================================
# Set-up
# =============================================================================
@pytest.fixture(autouse=True)
def emulator_present():
    path = emulator_binary()
    if not (path.is_file() and os.access(path, os.X_OK)):
        pytest.fail(f"hythe-emulator not found at {path}; build it first")


@pytest.fixture
def board():
    made = []

    def start(*options, limit=60):
        made.append(Emulator(*options, limit=limit).start())
        return made[-1]
    yield start
    for item in made:
        item.close()


def wait_idle(bridge):
    limit = time.monotonic() + IDLE_WAIT
    while time.monotonic() < limit:
        if bridge.value(STATUS) & ENGINE_IDLE:
            return
        time.sleep(0.005)
    raise AssertionError("STATUS never showed the engine idle")


def start_sequence(emulator, bridge, sources=ORDER_SOURCES, timestamp_period=16):
    """Trace control, drain, column reset alone on port 0, as a run starts.
    Returns the column reset and its reply."""
    assert bridge.write(TRACE_CONTROL, trace_control(sources, timestamp_period)) == 0
    bridge.read_trace()
    outcome = emulator.exchange([[column_reset()], []])
    assert outcome[0][0][1] is not None, "no reply to the column reset"
    return outcome[0][0]


def model_of(outcome, first):
    """The model replayed from the column reset in the dispatch order that the
    replies give."""
    problems = []
    unifier = Unifier()
    unifier.dispatch_count = decode_reply(first[1]).info
    entries = entries_of([[first] + list(outcome[0]), outcome[1]])
    unifier, expected = replay(entries, [], [[], []], problems.append, unifier=unifier)
    assert problems == []
    differences = []
    for port in (0, 1):
        for entry in entries[port]:
            if entry.reply is None:
                continue
            found = reply_differences(entry.reply, expected[id(entry)])
            if found:
                differences.append(f"port {port} {entry.request}: {'; '.join(found)}")
    return unifier, entries, differences


def order_lists(words):
    """DISPATCH words, INSERT words, and each port's ROW_GROUP and DATA_PAGE
    words, the lists in which emulator and model must agree."""
    decoded = [trace.decode_word(item) for item in words]
    dispatch = [event.payload for event in decoded if event.kind == TRACE_DISPATCH]
    insert = [event.payload for event in decoded if event.kind == TRACE_INSERT]
    ports = [[(event.kind, event.payload) for event in decoded
              if event.kind in (TRACE_ROW_GROUP, TRACE_DATA_PAGE) and event.payload >> 31 == port]
             for port in (0, 1)]
    return dispatch, insert, ports


def kinds(words):
    return {trace.split(item)[0] for item in words}


# =============================================================================
# Report
# =============================================================================
def flatten(document, prefix=""):
    out = {}
    if isinstance(document, dict):
        for key, value in document.items():
            out.update(flatten(value, f"{prefix}{key}."))
    elif isinstance(document, list):
        for index, value in enumerate(document):
            out.update(flatten(value, f"{prefix}{index}."))
    else:
        out[prefix.rstrip(".")] = document
    return out


def tokens(path):
    return re.split(r"[._\-]", path.lower())


def figure(report, *words, within=None):
    """The figure of the report whose key path holds every word of its
    quantity, a key that is exactly those words winning a tie. The
    specification names the quantities of the report but not its keys."""
    flat = flatten(within if within is not None else report)
    found = [path for path in flat if all(word in tokens(path) for word in words)]
    exact = [path for path in found if path.rsplit(".", 1)[-1] == "_".join(words)]
    found = exact or found
    assert len(found) == 1, f"{words}: {found or 'no such figure'} in {sorted(flat)}"
    return flat[found[0]]


def port_reports(report):
    """The two per-port objects: dictionaries that hold a busy fraction."""
    flat = flatten(report)
    paths = sorted({path.rsplit(".", 1)[0] for path in flat if "busy" in path.rsplit(".", 1)[-1]})
    assert len(paths) == 2, f"per-port busy figures: {paths}"
    objects = []
    for path in paths:
        node = report
        for part in path.split("."):
            node = node[int(part)] if isinstance(node, list) else node[part]
        objects.append(node)
    return objects


REPORT_PORT_FIGURES = (("wire", "busy"), ("frames",), ("bytes",), ("replies",), ("dropped",),
                       ("peak", "backlog"))
REPORT_FIGURES = (("ring", "peak", "fill"), ("overflow", "words"), ("lost", "words"),
                  ("words", "written"), ("read", "responses"), ("bridge", "commands"),
                  ("bridge", "resets"), ("codes", "used"), ("values", "dispatched"),
                  ("user", "seconds"), ("system", "seconds"), ("rss",))


def test_ready_line_stop_and_report(board):
    """The ready line, exit status 0 on SIGTERM, and a report that gives every
    quantity of the emulator's specification. Seen to fail with the figure of
    idle cycles expected in the report."""
    emulator = board()
    assert emulator.stop() == 0, emulator.errors
    report = emulator.report()
    for item in port_reports(report):
        for words in REPORT_PORT_FIGURES:
            figure(report, *words, within=item)
    for words in REPORT_FIGURES + expected((), (("idle", "cycles"),)):
        figure(report, *words)


def test_first_request_after_ready(board):
    """A request sent as soon as the ready line is printed is answered, in
    each of ten fresh starts. Seen to fail with no reply expected."""
    for _ in range(10):
        emulator = Emulator().start()
        try:
            emulator.send(0, encode_request(Request(PAGE_DATA, 1, 0, 0, 1, 4, values=[1])))
            got = emulator.receive(0, 2.0)
        finally:
            emulator.close()
        assert (got is not None) == expected(True, False)


def test_limit_ends_the_emulator(board):
    """--limit 1: the emulator stops by itself with status 3 and writes its
    report. Seen to fail with status 0 expected."""
    emulator = board(limit=1)
    assert emulator.wait(timeout=6) == expected(3, 0)
    assert time.monotonic() - emulator.started < 4
    assert emulator.report()


# =============================================================================
# Registers
# =============================================================================
def test_identity_registers(board):
    emulator = board()
    bridge = emulator.bridge()
    assert bridge.value(ID) == ID_VALUE
    assert bridge.value(VERSION) == expected(VERSION_VALUE, 0x0001_0201)
    assert bridge.value(TRACE_CONTROL) == 0x003F_1010
    for port, base in enumerate(PORT_BASES):
        assert bridge.value(base) == 0x1
        assert bridge.value(base + 0x03) == 0x0A00_0002 | (port << 8)
    assert bridge.write(TRACE_CONTROL, 0x0007_0004) == 0
    assert bridge.value(TRACE_CONTROL) == 0x0007_0004


@pytest.mark.xfail(strict=True, reason="the emulator asks for 4 MB request sockets, where its "
                                       "interface gives 212,992 bytes")
def test_request_socket_buffers(board):
    """Both request sockets get 212,992 bytes, which the kernel reports
    doubled. Seen to fail with a window-sized buffer expected."""
    emulator = board()
    sizes = [receive_buffer(emulator.ports[port]) for port in (0, 1)]
    assert sizes == expected([2 * 212992] * 2, [2 * 32 * 4096] * 2)


# =============================================================================
# Replies and trace against the model
# =============================================================================
def test_short_column_equals_model(board):
    """Four overlapping row groups on alternate ports: every reply equals the
    model replayed in the dispatch order of the replies, the DISPATCH and
    INSERT words equal the model's, and so do each port's ROW_GROUP and
    DATA_PAGE words. Seen to fail with the model's INSERT words expected in
    reverse order."""
    emulator = board()
    bridge = emulator.bridge()
    first = start_sequence(emulator, bridge)
    groups = overlap_column(count=4, size=300, rows=900, seed=3)
    streams = [port_payloads(groups, 0), port_payloads(groups, 1)]
    outcome = emulator.exchange(streams)
    assert all(reply is not None for port in (0, 1) for _, reply in outcome[port])
    wait_idle(bridge)
    words = bridge.read_trace()

    unifier, entries, differences = model_of(outcome, first)
    assert differences == []
    dispatch, insert, ports = order_lists(words)
    model_dispatch, model_insert, model_ports = order_lists(unifier.trace)
    assert dispatch == model_dispatch
    assert insert == expected(model_insert, model_insert[::-1])
    assert ports == model_ports
    assert kinds(words) <= {TRACE_DISPATCH, TRACE_INSERT, TRACE_ROW_GROUP, TRACE_DATA_PAGE}

    assert bridge.value(CODES_USED) == unifier.table.codes_used
    assert bridge.value(DISPATCH_COUNT) == unifier.dispatch_count
    assert bridge.value(STATUS) & ENGINE_IDLE
    bridge.close()

    assert emulator.stop() == 0
    report = emulator.report()
    for port, item in enumerate(port_reports(report)):
        sent = streams[port] + ([column_reset()] if port == 0 else [])
        assert figure(report, "frames", within=item) == len(sent)
        assert figure(report, "bytes", within=item) == sum(len(payload) for payload in sent)
        assert figure(report, "replies", within=item) == len(sent)
        assert figure(report, "dropped", within=item) == 0
    assert figure(report, "codes", "used") == unifier.table.codes_used
    assert figure(report, "values", "dispatched") == len(unifier.insertions)


def test_first_occurrence_across_ports(board):
    """Each round puts one fragment of four values on each port at once, the
    two sharing one new value. The fragment dispatched first, by the dispatch
    numbers of the replies, gives the shared value the next code and its own
    values the codes after it, and the other finds the shared value. Which
    port wins is left to the ingress ends, because arrival times are kernel
    time stamps and two ports never tie to the nanosecond. Seen to fail with
    port 0 expected to win every round."""
    emulator = board()
    bridge = emulator.bridge()
    start_sequence(emulator, bridge)
    used = 0
    winners = []
    for round_number in range(6):
        shared = 0x5A5A_0000 + round_number
        values = [[shared] + [0x1000_0000 * (port + 1) + 16 * round_number + k for k in range(3)]
                  for port in (0, 1)]
        pages = [encode_request(Request(PAGE_DICT, 10 * round_number + port, 0, 0, 4, 4,
                                        flags=FLAG_LAST, values=values[port])) for port in (0, 1)]
        emulator.send(round_number % 2, pages[round_number % 2])
        emulator.send(1 - round_number % 2, pages[1 - round_number % 2])
        replies = [decode_reply(emulator.receive(port, 2.0)[1]) for port in (0, 1)]
        first = 0 if replies[0].info < replies[1].info else 1
        winners.append(first)
        assert replies[first].info + 1 == replies[1 - first].info
        assert replies[first].codes == [used, used + 1, used + 2, used + 3]
        assert replies[1 - first].codes == [used, used + 4, used + 5, used + 6]
        used += 7
    assert expected(True, winners == [0] * 6)


def test_dispatch_by_ingress_end(board):
    """Port 0 gets twenty full-size data pages and then a fragment of 181
    values, port 1 then gets a fragment of one value. Port 0's fragment waits
    behind about 250 us of wire while port 1's crosses in 0.784 us, so port 1
    is dispatched first although its datagram arrived last, and it inserts
    the value that the two share. Seen to fail with port 0 expected first."""
    emulator = board()
    bridge = emulator.bridge()
    start_sequence(emulator, bridge)
    shared = 0x7777_0001
    long_values = [shared] + [0x3000_0000 + k for k in range(180)]
    backlog = [encode_request(Request(PAGE_DATA, 7, index, 0, 724, 4, values=[1] * 724))
               for index in range(20)]
    long_page = encode_request(Request(PAGE_DICT, 1, 0, 0, 181, 181, flags=FLAG_LAST,
                                       values=long_values))
    short_page = encode_request(Request(PAGE_DICT, 2, 0, 0, 1, 1, flags=FLAG_LAST,
                                        values=[shared]))
    for payload in backlog + [long_page]:
        emulator.send(0, payload)
    emulator.send(1, short_page)
    replies = [[decode_reply(emulator.receive(port, 2.0)[1])
                for _ in range(len(backlog) + 1 if port == 0 else 1)] for port in (0, 1)]
    long_reply, short_reply = replies[0][-1], replies[1][0]
    first, second = expected((short_reply, long_reply), (long_reply, short_reply))
    assert first.info + 1 == second.info
    assert short_reply.codes == [0] and long_reply.codes == list(range(181))


def test_table_full(board):
    """Five row groups of 4,096 new values on port 0: four fill the 16,384
    codes, and every reply of the fifth is TABLE_FULL with no code given.
    Seen to fail with the table expected full one row group later."""
    emulator = board()
    bridge = emulator.bridge()
    first = start_sequence(emulator, bridge, sources=())
    groups = [Group(number, [0x4000_0000 * (number + 1) + 3 * k for k in range(4096)],
                    list(range(0, 4096, 7))) for number in range(5)]
    outcome = emulator.exchange([payloads(groups), []])
    unifier, entries, differences = model_of(outcome, first)
    assert differences == []
    statuses = {}
    for entry in entries[0][1:]:
        assert entry.reply is not None
        statuses.setdefault(entry.request.row_group, set()).add(entry.reply.status)
    assert [statuses[number] for number in range(5)] == expected(
        [{STATUS_OK}] * 4 + [{STATUS_TABLE_FULL}], [{STATUS_OK}] * 5)
    dictionary = [entry.reply for entry in entries[0]
                  if entry.request.row_group == 4 and entry.request.page_type == PAGE_DICT]
    assert all(set(reply.codes) == {CODE_NONE} for reply in dictionary)
    assert bridge.value(CODES_USED) == TABLE_SLOTS


def status_pages():
    """Requests of port 0 that meet each reply rule, and the status each
    reply must carry."""
    def page(page_type, row_group, index, first, count, size, values, flags=0, **changes):
        request = Request(page_type, row_group, index, first, count, size, flags=flags,
                          values=values)
        for key, value in changes.items():
            setattr(request, key, value)
        return encode_request(request)

    cases = [
        (page(PAGE_DICT, 10, 0, 0, 5, 10, list(range(100, 105))), STATUS_OK),
        (page(PAGE_DATA, 10, 0, 0, 3, 10, [0, 1, 2]), STATUS_DICT_INCOMPLETE),
        (page(PAGE_DATA, 11, 0, 0, 2, 8, [1, 2]), STATUS_NO_REMAP),
        (page(PAGE_DICT, 12, 0, 0, 5, 20, list(range(200, 205))), STATUS_OK),
        (page(PAGE_DICT, 12, 2, 10, 5, 20, list(range(210, 215))), STATUS_FRAGMENT_GAP),
        (page(PAGE_DICT, 12, 3, 15, 5, 20, list(range(215, 220)), FLAG_LAST),
         STATUS_FRAGMENT_GAP),
        (page(PAGE_DATA, 12, 0, 0, 2, 20, [0, 19]), STATUS_FRAGMENT_GAP),
        (page(PAGE_DICT, 13, 0, 0, 8, 8, list(range(300, 308)), FLAG_LAST), STATUS_OK),
        (page(PAGE_DATA, 13, 0, 0, 5, 8, [0, 7, 8, 9, 4095]), STATUS_OUT_OF_RANGE),
        (page(PAGE_DATA, 13, 1, 0, 2, 8, [3, 4]), STATUS_OK),
        (page(PAGE_DICT, 14, 0, 0, 2, 4, [1, 2], version=2), STATUS_BAD_PAGE),
        (page(5, 14, 1, 0, 1, 4, [1]), STATUS_BAD_PAGE),
        (page(PAGE_DICT, 14, 2, 0, 0, 4, []), STATUS_BAD_PAGE),
        (page(PAGE_DICT, 14, 3, 0, 182, 4096, list(range(10))), STATUS_BAD_PAGE),
        (page(PAGE_DATA, 14, 4, 0, 725, 4096, [0] * 10), STATUS_BAD_PAGE),
        (page(PAGE_DICT, 14, 5, 0, 10, 20, list(range(9))), STATUS_BAD_PAGE),
        (page(PAGE_DICT, 14, 6, 0, 2, 0, [1, 2]), STATUS_BAD_PAGE),
        (page(PAGE_DICT, 14, 7, 0, 2, 4097, [1, 2]), STATUS_BAD_PAGE),
        (page(PAGE_DICT, 14, 8, 3, 2, 4, [1, 2]), STATUS_BAD_PAGE),
        (page(PAGE_DATA, 14, 9, 0, 0, 4, []), STATUS_BAD_PAGE),
    ]
    return cases


def test_reply_status_rules(board):
    """DICT_INCOMPLETE, NO_REMAP, FRAGMENT_GAP, OUT_OF_RANGE and every BAD_PAGE
    fault, each reply equal to the model and carrying the status named. A
    payload shorter than the header and one with a wrong magic get no reply.
    Seen to fail with the bad-version page expected OK."""
    emulator = board()
    bridge = emulator.bridge()
    first = start_sequence(emulator, bridge)
    cases = status_pages()
    short = bytes.fromhex("4854") + bytes(18)
    wrong_magic = bytes.fromhex("1234") + encode_request(Request(PAGE_DATA, 20, 0, 0, 1, 4,
                                                                 values=[1]))[2:]
    normal = overlap_column(count=1, size=50, rows=100, seed=9)
    normal[0].number = 21
    streams = [[payload for payload, _ in cases], [short, wrong_magic] + payloads(normal)]
    outcome = emulator.exchange(streams, window=1, quiet=0.3)

    assert [reply is None for _, reply in outcome[1]] == [True, True] + [False] * len(normal[0].requests())
    outcome[1] = outcome[1][2:]
    unifier, entries, differences = model_of(outcome, first)
    assert differences == []
    del entries[0][0]
    statuses = [entry.reply.status if entry.reply else None for entry in entries[0]]
    wanted = [status for _, status in cases]
    assert statuses == expected(wanted, wanted[:10] + [STATUS_OK] + wanted[11:])
    out_of_range = entries[0][8].reply
    assert (out_of_range.info, out_of_range.codes[2:]) == (3, [CODE_NONE] * 3)
    for entry in entries[0]:
        if entry.reply.status == STATUS_BAD_PAGE:
            assert (entry.reply.row_group, entry.reply.index, entry.reply.codes) == (
                entry.request.row_group, entry.request.index, [])
            assert entry.reply.page_type == entry.payload[3] | 0x80


# With a latency of 2 ms the emulator answers some requests after 1.2 to 1.8
# ms on a loaded machine, so that case is an expected failure.
LONG_LATENCY = pytest.param(2000, marks=pytest.mark.xfail(
    strict=False, reason="the emulator answers some requests sooner than its latency"))


@pytest.mark.parametrize("latency", [None, LONG_LATENCY])
def test_reply_latency(board, latency):
    """A lone full-size request is answered no sooner than its wire time and
    the latency after it was sent (10 us by default, or --latency-us 2000),
    and within 20 ms more, which a stall of the emulator on a loaded machine
    can take. The first request after the start is not judged, because the
    emulator takes up to 0.1 s to answer it on a loaded machine. Seen to fail
    with no time allowed beyond the latency."""
    emulator = board(*(["--latency-us", latency] if latency else []))
    wanted = (latency or 10) * 1e-6 + wire_seconds(1472)
    slack = expected(20e-3, 0.0)
    emulator.send(0, encode_request(Request(PAGE_DATA, 6, 0, 0, 1, 4, values=[1])))
    assert emulator.receive(0, 2.0) is not None
    delays = []
    for index in range(5):
        page = encode_request(Request(PAGE_DATA, 7, index, 0, 724, 4, values=[1] * 724))
        sent = time.time()
        emulator.send(0, page)
        got = emulator.receive(0, 2.0)
        assert got is not None
        delays.append((got[0] - sent, decode_reply(got[1]).index))
    assert all(wanted <= delay <= wanted + slack for delay, _ in delays), (delays, wanted)


# =============================================================================
# Trace readout
# =============================================================================
def test_trace_read_at_most_64_groups(board):
    """546 words written and waiting, as TRACE_WRITTEN and TRACE_LEVEL show: a
    TRACE_READ of 100 groups returns 64, one of 3 returns 3, and the rest
    comes as two groups, the last padded. Seen to fail with 65 groups
    expected."""
    emulator = board()
    bridge = emulator.bridge()
    start_sequence(emulator, bridge, sources=("DISPATCH", "INSERT"))
    bridge.read_trace()
    group = Group(1, [0x6000 + k for k in range(543)], [])
    written = bridge.value(TRACE_WRITTEN)
    emulator.exchange([payloads([group]), []])
    wait_idle(bridge)
    assert bridge.value(TRACE_LEVEL) == 546
    assert bridge.value(TRACE_WRITTEN) - written == 546
    assert bridge.trace_read(100)[0] == expected(GROUPS_MAX, GROUPS_MAX + 1)
    assert bridge.trace_read(3)[0] == 3
    groups, words = bridge.trace_read(100)
    assert (groups, len(words)) == (2, 546 - 8 * 67)
    assert bridge.trace_read(64) == (0, [])
    assert bridge.value(TRACE_LEVEL) == 0


@pytest.mark.xfail(strict=False, reason="the emulator's bridge answers 64 commands in 4 to 30 ms "
                                        "on a loaded machine")
def test_bridge_round_trip(board):
    """64 TRACE_READ commands sent at once on an empty ring are answered as a
    round trip of 125 us each allows: the first no sooner than 125 us after
    it was sent, and in the best of five rounds the last within 3 ms of the
    last send, which leaves room for a loaded machine. Answered one after
    another they would take 8 ms. Seen to fail with the last response
    expected within 100 us."""
    emulator = board()
    bridge = emulator.bridge()
    bridge.write(TRACE_CONTROL, trace_control(()))
    bridge.read_trace()
    command = (0x3 << 28) | GROUPS_MAX
    lasts = []
    for _ in range(5):
        first_sent = time.monotonic()
        bridge.send(*[command] * 64)
        last_sent = time.monotonic()
        assert bridge.response() == (0, [])
        assert time.monotonic() - first_sent >= 125e-6
        for _ in range(63):
            assert bridge.response() == (0, [])
        lasts.append(time.monotonic() - last_sent)
        time.sleep(0.02)
    assert min(lasts) <= expected(3e-3, 1e-4), [round(item * 1e6) for item in lasts]


# The emulator answers a lone command after a median of about 470 us, so a
# queue of 16 drains a quarter of what the device's 125 us round trip allows.
@pytest.mark.xfail(strict=False, reason="the emulator's bridge round trip is several times the "
                                        "125 us it assumes")
def test_bridge_round_trip_of_one_command(board):
    """300 TRACE_READ commands sent one at a time, each after the response to
    the one before: the median round trip is within 125 us and 225 us of
    scheduling, and none is shorter than 125 us. Seen to fail with a median
    of 125 us expected."""
    emulator = board()
    bridge = emulator.bridge()
    bridge.write(TRACE_CONTROL, trace_control(()))
    bridge.read_trace()
    trips = []
    for _ in range(300):
        sent = time.monotonic()
        bridge.send((0x3 << 28) | GROUPS_MAX)
        assert bridge.response() == (0, [])
        trips.append(time.monotonic() - sent)
    assert min(trips) >= 125e-6
    assert statistics.median(trips) <= expected(350e-6, 125e-6), (
        round(statistics.median(trips) * 1e6), round(min(trips) * 1e6))


def test_source_mask(board):
    """Only the enabled sources give words: INSERT alone, then DISPATCH,
    ROW_GROUP and DATA_PAGE, each in the number that the model gives. Seen to
    fail with DISPATCH words expected under the first mask."""
    emulator = board()
    bridge = emulator.bridge()
    first = start_sequence(emulator, bridge, sources=("INSERT",))
    groups = overlap_column(count=2, size=200, rows=800, seed=4)
    outcome = emulator.exchange([port_payloads(groups, 0), port_payloads(groups, 1)])
    wait_idle(bridge)
    words = bridge.read_trace()
    unifier, _, differences = model_of(outcome, first)
    assert differences == []
    assert kinds(words) == expected({TRACE_INSERT}, {TRACE_INSERT, TRACE_DISPATCH})
    assert order_lists(words)[1] == order_lists(unifier.trace)[1]

    bridge.write(TRACE_CONTROL, trace_control(("DISPATCH", "ROW_GROUP", "DATA_PAGE"), 16))
    later = overlap_column(count=2, size=200, rows=800, seed=5, base=0x9000)
    for group in later:
        group.number += 2
    outcome = emulator.exchange([port_payloads(later, 0), port_payloads(later, 1)])
    wait_idle(bridge)
    words = bridge.read_trace()
    sent = [payload[3] for port in (0, 1) for payload, _ in outcome[port]]
    found = [trace.split(item)[0] for item in words]
    assert set(found) == {TRACE_DISPATCH, TRACE_ROW_GROUP, TRACE_DATA_PAGE}
    assert found.count(TRACE_DISPATCH) == sent.count(PAGE_DICT)
    assert found.count(TRACE_DATA_PAGE) == sent.count(PAGE_DATA)
    assert found.count(TRACE_ROW_GROUP) == len(later)


def test_timestamp_period(board):
    """TIMESTAMP words alone at a period of 2^12 clocks fall on multiples of
    4,096 clocks, one after another, and their clock runs at 50 MHz of wall
    time. Seen to fail with 2,048 clocks expected."""
    emulator = board()
    bridge = emulator.bridge()
    bridge.write(TRACE_CONTROL, trace_control(()))
    bridge.read_trace()
    bridge.write(TRACE_CONTROL, trace_control(("TIMESTAMP",), 12))
    start = time.monotonic()
    time.sleep(0.3)
    words = bridge.read_trace()
    elapsed = time.monotonic() - start
    assert kinds(words) == {TRACE_TIMESTAMP}
    values = [trace.split(item)[1] for item in words]
    assert {(b - a) & 0xFFFF_FFFF for a, b in zip(values, values[1:])} == expected({4096}, {2048})
    assert {value % 4096 for value in values} == {0}
    assert 0.8 * elapsed < (values[-1] - values[0]) * 20e-9 < 1.2 * elapsed


def test_ring_overflow_without_reader(board):
    """A TIMESTAMP every clock fills the 512K-word ring in 10.5 ms. Nothing is
    read for 50 ms, the source is then masked and a snapshot requested. The
    ring gives at most 512K consecutive TIMESTAMP words and then an OVERFLOW
    word before the snapshot, and TRACE_DROPPED and the report agree with it.
    Seen to fail with no OVERFLOW word expected."""
    emulator = board()
    bridge = emulator.bridge()
    bridge.write(TRACE_CONTROL, trace_control(()))
    bridge.read_trace()
    bridge.write(TRACE_CONTROL, trace_control(("TIMESTAMP",), 0))
    time.sleep(0.05)
    bridge.write(TRACE_CONTROL, trace_control(()))
    words = bridge.read_trace()
    bridge.write(COUNTER_CONTROL, 0x2)
    time.sleep(0.01)
    words += bridge.read_trace()

    stamps = [trace.split(item)[1] for item in words if trace.split(item)[0] == TRACE_TIMESTAMP]
    assert RING_WORDS - 2 <= len(stamps) <= RING_WORDS
    assert all((b - a) & 0xFFFF_FFFF == 1 for a, b in zip(stamps, stamps[1:]))
    first_snapshot = next(n for n, item in enumerate(words) if trace.split(item)[0] == TRACE_SNAPSHOT)
    overflow = [trace.split(item)[1] for item in words[len(stamps):first_snapshot]
                if trace.split(item)[0] == TRACE_OVERFLOW]
    assert words[:len(stamps)] == [trace.timestamp_word(value) for value in stamps]
    assert bool(overflow) == expected(True, False) and all(overflow)
    assert bridge.value(TRACE_DROPPED) == sum(overflow)
    bridge.close()
    emulator.stop()
    report = emulator.report()
    assert RING_WORDS - 2 <= figure(report, "ring", "peak", "fill") <= RING_WORDS
    assert figure(report, "lost", "words") == sum(overflow)


# =============================================================================
# Counters and snapshots
# =============================================================================
def test_snapshot_format_and_counters(board):
    """A requested snapshot is one SNAPSHOT word and 148 counter pairs in code
    order, equal to the register reads with the engine idle. The bank chain
    counters equal the model's, the lanes add up to the banks, each lane
    holds the walks of every fourth value, and READS_SERVED adds up to the
    walks and their entry reads. Seen to fail with one bank counter of the
    model raised by one."""
    emulator = board()
    bridge = emulator.bridge()
    first = start_sequence(emulator, bridge, sources=())
    bridge.write(COUNTER_CONTROL, 0x1)
    groups = overlap_column(count=4, size=400, rows=400, seed=6)
    outcome = emulator.exchange([port_payloads(groups, 0), port_payloads(groups, 1)])
    wait_idle(bridge)
    reads = bridge.counters(counters.CODES)
    bridge.write(COUNTER_CONTROL, 0x2)
    time.sleep(0.01)
    words = bridge.read_trace()

    stream = trace.decode_snapshots(words)
    assert stream.problems == [] and stream.stray == []
    assert len(stream.snapshots) == 2
    cleared, requested = stream.snapshots
    assert requested.complete and requested.requested and requested.cleared
    assert requested.number == (cleared.number + 1) % 4096
    assert len(words) == 2 * (1 + 2 * len(counters.CODES))
    assert requested.counts == reads

    unifier, _, differences = model_of(outcome, first)
    assert differences == []
    predicted, totals = counters.bank_chain_counters(counters.walks_of(unifier))
    raised = {code: value + (code == min(predicted)) for code, value in predicted.items()}
    assert {code: reads[code] for code in predicted} == expected(predicted, raised)
    for number in counters.SUMMED:
        lanes, banks = counters.unit_values(reads, number)
        assert sum(lanes) == sum(banks), counters.NAMES[number]
    lanes, banks = counters.unit_values(reads, 9)
    assert max(lanes) == max(banks)

    # lane of the value of sequence number n is n mod 4, from the start
    walks = counters.walks_of(unifier)
    for lane in range(4):
        mine = [length for _, length in walks[lane::4]]
        got = [reads[counters.lane_code(lane, number)] for number in range(8)]
        assert got == [sum(1 for length in mine if counters.chain_bin(length) == number)
                       for number in range(8)], f"lane {lane}"
        assert reads[counters.lane_code(lane, 8)] == sum(mine)
        assert reads[counters.lane_code(lane, 9)] == max(mine, default=0)
    served = [reads[counters.bank_code(bank, 11)] for bank in range(8)]
    assert sum(served) == len(walks) + sum(length for _, length in walks)


def test_periodic_snapshots(board):
    """A snapshot period of 2^14 clocks gives whole snapshots, numbered one
    after another with none skipped, not marked requested, at 50 MHz of wall
    time, within 20 %."""
    emulator = board()
    bridge = emulator.bridge()
    bridge.write(TRACE_CONTROL, trace_control(()))
    bridge.read_trace()
    bridge.write(TRACE_CONTROL, trace_control((), 16, 14))
    start = time.monotonic()
    time.sleep(0.1)
    bridge.write(TRACE_CONTROL, trace_control(()))
    elapsed = time.monotonic() - start
    words = bridge.read_trace()
    stream = trace.decode_snapshots(words)
    assert stream.problems == [] and stream.stray == []
    snapshots = stream.snapshots
    assert all(item.complete and not item.requested and item.skipped == 0 for item in snapshots)
    numbers = [item.number for item in snapshots]
    assert numbers == [(numbers[0] + k) % 4096 for k in range(len(numbers))]
    wanted = elapsed * 50e6 / (1 << 14)
    assert 0.8 * wanted <= len(snapshots) <= expected(1.2, 0.7) * wanted + 1


# =============================================================================
# Faults
# =============================================================================
def data_pages(port, count):
    return [encode_request(Request(PAGE_DATA, 100 + port, index, 0, 1, 4, values=[1]))
            for index in range(count)]


def dropped_pages(outcome, port):
    return [number for number, (_, reply) in enumerate(outcome[port]) if reply is None]


def test_drop_fraction(board):
    """--drop 0.25: a dropped request gets no reply, is counted in
    FRAMES_CRC_ERROR and the report, and gives one ERROR word of source
    frame dropped, reason CRC, with its port. Seen to fail with --drop 0."""
    emulator = board("--drop", expected(0.25, 0.0), "--drop-seed", 5)
    bridge = emulator.bridge()
    bridge.write(TRACE_CONTROL, trace_control(("ERROR",)))
    bridge.read_trace()
    outcome = emulator.exchange([data_pages(0, 200), data_pages(1, 200)], quiet=0.3)
    dropped = [dropped_pages(outcome, port) for port in (0, 1)]
    assert 65 <= len(dropped[0]) + len(dropped[1]) <= 135

    words = bridge.read_trace()
    errors = [trace.decode_word(item).fields() for item in words]
    assert kinds(words) <= {TRACE_ERROR}
    for port in (0, 1):
        mine = [item for item in errors if item["detail"] >> 27 == port]
        assert len(mine) == len(dropped[port])
        assert all(item["source"] == ERROR_FRAME_DROPPED and (item["detail"] >> 24) & 7 == 0
                   for item in mine)
        assert bridge.value(PORT_BASES[port] + FRAMES_CRC) == len(dropped[port])
    bridge.close()
    emulator.stop()
    for port, item in enumerate(port_reports(emulator.report())):
        assert figure(emulator.report(), "dropped", within=item) == len(dropped[port])


def test_drop_seed_repeats(board):
    """The same seed drops the same requests of one port, another seed others."""
    sets = []
    for seed in expected((11, 11, 12), (11, 12, 12)):
        emulator = board("--drop", 0.2, "--drop-seed", seed)
        sets.append(dropped_pages(emulator.exchange([data_pages(0, 150), []], quiet=0.3), 0))
        emulator.close()
    assert sets[0] == sets[1] and sets[0] != sets[2]
    assert sets[0]


def test_bridge_reset(board):
    """--bridge-reset-after 0.4 while 300 TRACE_READ commands wait unread
    behind a TIMESTAMP every 16 clocks. The commands in flight get no answer,
    a REG_READ of VERSION then answers in step, and every TIMESTAMP missing
    from the stream is counted by the OVERFLOW words between its neighbours.
    Only at the reset may words be missing beyond that, and no more than the
    response that the reset cut. Seen to fail with no bridge reset expected
    in the report."""
    period = 4
    emulator = board("--bridge-reset-after", 0.4)
    bridge = emulator.bridge()
    bridge.write(TRACE_CONTROL, trace_control(()))
    bridge.read_trace()
    bridge.write(TRACE_CONTROL, trace_control(("TIMESTAMP",), period))
    start = time.monotonic()
    assert emulator.exchange([data_pages(0, 1), []])[0][0][1] is not None

    words = bridge.read_trace(until_empty=False, seconds=0.15)
    for _ in range(300):
        bridge.send((0x3 << 28) | GROUPS_MAX)
    time.sleep(max(0.0, start + 0.8 - time.monotonic()))
    while bridge.fill(len(bridge.buffer) + 1, wait=0.3):
        pass
    responses, cut, cut_bytes = split_responses(bridge.buffer)
    bridge.buffer.clear()
    assert len(responses) < 300, "every command was answered across the reset"
    allowance = 8 * (cut & 0xFFFF) if cut is not None else 0
    boundary = len(words) + sum(len(got) for _, got in responses)
    for _, got in responses:
        words += got

    bridge.send((0x1 << 28) | VERSION)
    assert bridge.take(2) == (0x1000_0000 | VERSION, VERSION_VALUE)
    words += bridge.read_trace(until_empty=False, seconds=0.1)
    bridge.write(TRACE_CONTROL, trace_control(()))
    words += bridge.read_trace()

    assert kinds(words) <= {TRACE_TIMESTAMP, TRACE_OVERFLOW}
    after = next(n for n in range(boundary, len(words))
                 if trace.split(words[n])[0] == TRACE_TIMESTAMP)
    for position, missing, counted in timestamp_gaps(words, period):
        if position == after:
            assert 0 <= missing - counted <= allowance, (missing, counted, cut_bytes)
        else:
            assert missing == counted, (position, missing, counted)
    bridge.close()
    emulator.stop()
    assert figure(emulator.report(), "bridge", "resets") == expected(1, 0)


# =============================================================================
# Ingress rate
# =============================================================================
def ingress_ends(times, wire):
    """Ingress end of each frame of a burst whose datagrams became available
    at the given times, one wire time after the later of the wire being free
    and the datagram being there."""
    ends = []
    free = 0.0
    for available in times:
        free = max(free, available) + wire
        ends.append(free)
    return ends


# The emulator's wire busy fraction falls short of what the arrival times
# allow whenever it lags the burst, which depends on the machine's load, so
# the test passes on an idle machine and fails on a busy one.
@pytest.mark.xfail(strict=False, reason="emulator ingress falls behind the wire rule when its "
                                        "engine thread lags")
@pytest.mark.parametrize("ports", [(0,), (0, 1)])
def test_ingress_at_wire_rate(board, ports):
    """150 full-size requests sent on each port in turn, as fast as this
    process can, within the socket buffer. The time before and after each
    send bound its datagram's arrival, and so bound every ingress end. No
    reply may arrive, by its kernel time stamp, before the earliest possible
    end of its request's ingress, the last must arrive within 5 ms of the
    latest, and the wire busy fraction of the report must reach the least
    that the send times allow, less 0.01. With both ports loaded each keeps
    its own wire. Replies may leave in batches and the emulator can be
    descheduled, so only the lower bound on replies is tight. Seen to fail
    with one frame more expected in the report."""
    count = 150
    wire = wire_seconds(1472)
    emulator = board()
    full = encode_request(Request(PAGE_DATA, 7, 0, 0, 724, 4, values=[1] * 724))
    assert len(full) == 1472
    burst = [full[:8] + index.to_bytes(2, "big") + full[10:] for index in range(count)]
    before, after = {}, {}
    for port in ports:
        before[port], after[port] = [], []
        for payload in burst:
            before[port].append(time.time())
            emulator.send(port, payload)
            after[port].append(time.time())
    least_busy = {}
    for port in ports:
        earliest = ingress_ends(before[port], wire)
        latest = ingress_ends(after[port], wire)
        least_busy[port] = count * wire / (latest[-1] - before[port][0])
        stamps = []
        while len(stamps) < count:
            got = emulator.receive(port, 2.0)
            assert got is not None, f"port {port}: {len(stamps)} of {count} replies"
            stamps.append(got[0])
        early = [index for index in range(count) if stamps[index] < earliest[index]]
        assert early == [], f"port {port}: replies ahead of the wire: {early[:8]}"
        assert stamps[-1] <= latest[-1] + 5e-3, (port, stamps[-1] - latest[-1])
    emulator.stop()
    report = emulator.report()
    for port in ports:
        item = port_reports(report)[port]
        assert figure(report, "frames", within=item) == expected(count, count + 1)
        busy = figure(report, "wire", "busy", within=item)
        assert least_busy[port] - 0.01 <= busy <= 1.0, (port, busy, least_busy[port])
