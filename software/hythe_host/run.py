# -----------------------------------------------------------------------------
# run.py : start sequence, port streams and trace drain
# -----------------------------------------------------------------------------

import json
import select
import time
from collections import deque
from pathlib import Path

from hythe import counters, trace
from hythe.constants import (STATUS_NAMES, STATUS_OK, TRACE_COUNT_HIGH, TRACE_OVERFLOW,
                             TRACE_SNAPSHOT)
from hythe.pages import decode_reply

from . import checks
from .bridge import Bridge
from .errors import HytheError, TransportError
from .ports import PortLink
from .registers import (COUNTER_CLEAR, COUNTER_SNAPSHOT, REGISTERS, STATUS_ENGINE_IDLE,
                        TIMESTAMP_PERIOD, counter_address, trace_control)
from .runfolder import ReplyRecord, counters_record, raw_bytes, write_json
from .stream import column_reset_page, write_header

IDLE_POLL = 0.05


# =============================================================================
# Trace reader
# =============================================================================
class TraceReader:
    """TRACE_READ commands kept in flight, with the readout kept in order."""

    def __init__(self, bridge, queue, sink=None):
        self.bridge = bridge
        self.queue = queue
        self.sink = sink
        self.readout = []
        self.waiting = 0
        self.empty_seen = False
        self.requested = 0
        self.open_snapshot = None

    def top_up(self):
        while self.waiting < self.queue:
            self.waiting += 1
            self.bridge.trace_read(callback=self.taken)

    def taken(self, command):
        self.waiting -= 1
        self.empty_seen = not command.readout
        self.readout += command.readout
        if self.sink is not None and command.readout:
            self.sink.write(raw_bytes(command.readout))
        for item in trace.unpack_groups(command.readout):
            kind, payload = trace.split(item)
            if kind == TRACE_SNAPSHOT and (payload >> 1) & 1:
                self.requested += 1
                self.open_snapshot = len(counters.CODES)
            elif kind == TRACE_COUNT_HIGH and self.open_snapshot:
                self.open_snapshot -= 1
            elif kind == TRACE_OVERFLOW:
                self.open_snapshot = 0


def drain(bridge):
    while bridge.wait(bridge.trace_read()).readout:
        pass


# =============================================================================
# Port stream
# =============================================================================
class PortStream:
    def __init__(self, link, pages, window, rate):
        self.link = link
        self.pending = deque(pages)
        self.outstanding = deque()
        self.window = window
        self.rate = rate * 1e6
        self.next_send = 0.0

    @property
    def finished(self):
        return not self.pending and not self.outstanding

    def send_ready(self, now, log):
        while self.pending and len(self.outstanding) < self.window and now >= self.next_send:
            page = self.pending.popleft()
            self.link.send(page.payload)
            log(page)
            self.outstanding.append((page, now))
            self.next_send = max(now, self.next_send) + 8 * len(page.payload) / self.rate

    def wake_time(self):
        if self.pending and len(self.outstanding) < self.window:
            return self.next_send
        return None

    def take_replies(self, now, keep):
        for payload in self.link.receive():
            keep(ReplyRecord(self.link.number, payload))
            try:
                reply = decode_reply(payload)
            except ValueError:
                continue
            key = (reply.page_type, reply.row_group, reply.index)
            for place, (page, _) in enumerate(self.outstanding):
                if (checks.KIND_PAGE[page.kind] | 0x80, page.row_group, page.index) == key:
                    del self.outstanding[place]
                    break

    def check_timeout(self, now, timeout):
        if self.outstanding and now - self.outstanding[0][1] > timeout:
            page = self.outstanding[0][0]
            raise TransportError(f"port {self.link.number}: no reply in {timeout:g} s to row "
                                 f"group {page.row_group} {page.kind} page {page.index}")


# =============================================================================
# Run
# =============================================================================
def assign_ports(rule, count):
    try:
        ports = [int(item) for item in rule.split(",")]
    except ValueError:
        ports = []
    if not ports or any(port not in (0, 1) for port in ports):
        raise HytheError(f"--assign {rule}: not a comma-separated list of ports 0 and 1")
    return [ports[number % len(ports)] for number in range(count)]


def run(stream, board, options, folder, out):
    folder = Path(folder)
    try:
        folder.mkdir(parents=True, exist_ok=True)
    except OSError as error:
        raise HytheError(f"{folder}: {error.strerror or error}") from None
    sources = options.trace_mask
    control = trace_control(sources, options.snapshot_period)
    settings = {"input": str(options.input), "column": stream.column, "assign": options.assign,
                "window": options.window, "rate": options.rate,
                "trace_queue": options.trace_queue, "trace_mask": list(sources),
                "snapshot_period": options.snapshot_period,
                "timestamp_period": TIMESTAMP_PERIOD, "trace_control": f"{control:#010x}",
                "timeout": options.timeout}

    ports_of = {}
    for header, port in zip(stream.row_groups, assign_ports(options.assign, len(stream.row_groups))):
        header["port"] = ports_of[header["row_group"]] = port
    by_port = [[], []]
    for page in stream.pages:
        if page.kind != "column_reset":
            page.port = ports_of.get(page.row_group, 0)
            by_port[page.port].append(page)

    bridge = Bridge(board.bridge, options.timeout, depth=max(64, options.trace_queue + 32))
    links = [PortLink(config) for config in board.ports]
    sent, replies = [], []
    pages_file = open(folder / "pages.jsonl", "w")
    replies_file = open(folder / "replies.jsonl", "w")
    trace_file = open(folder / "trace.raw", "wb")
    write_header(pages_file, stream.column, stream.row_groups)

    def log_page(page):
        sent.append(page)
        pages_file.write(json.dumps(page.record()) + "\n")

    def keep_reply(record):
        replies.append(record)
        replies_file.write(json.dumps(record.record()) + "\n")

    try:
        # Trace control and drain
        bridge.write(REGISTERS["TRACE_CONTROL"], control)
        drain(bridge)
        reader = TraceReader(bridge, options.trace_queue, trace_file)
        reader.top_up()

        # Column reset, alone on port 0
        reset = column_reset_page()
        reset.port = 0
        reset_stream = PortStream(links[0], [reset], 1, options.rate)
        reset_stream.send_ready(time.monotonic(), log_page)
        while not reset_stream.finished:
            now = time.monotonic()
            wait_for_events(bridge, links[:1], 0.2)
            reset_stream.take_replies(now, keep_reply)
            reset_stream.check_timeout(now, options.timeout)
            reader.top_up()

        write_counter_control(bridge, reader, COUNTER_CLEAR)

        # Both port streams
        streams = [PortStream(links[port], by_port[port], options.window, options.rate)
                   for port in (0, 1)]
        while not all(item.finished for item in streams):
            now = time.monotonic()
            for item in streams:
                item.send_ready(now, log_page)
            wakes = [item.wake_time() for item in streams if item.wake_time() is not None]
            wait = min([IDLE_POLL] + [max(0.0, wake - now) for wake in wakes])
            wait_for_events(bridge, links, wait)
            now = time.monotonic()
            for item in streams:
                item.take_replies(now, keep_reply)
                item.check_timeout(now, options.timeout)
            bridge.check_stalled()
            reader.top_up()

        # Engine idle, final counters and last snapshot
        deadline = time.monotonic() + options.timeout
        while not bridge.read(REGISTERS["STATUS"]) & STATUS_ENGINE_IDLE:
            if time.monotonic() > deadline:
                raise TransportError(f"engine not idle {options.timeout:g} s after the last reply")
            reader.top_up()
            time.sleep(IDLE_POLL)
        reads = read_counters(bridge)
        requested = reader.requested
        write_counter_control(bridge, reader, COUNTER_SNAPSHOT)
        finish_trace(bridge, reader, requested + 1, options.timeout)
    finally:
        for handle in (pages_file, replies_file, trace_file):
            handle.close()
        for link in links:
            link.close()
        bridge.close()

    write_json(folder / "counters.json", counters_record(reads))
    return summarize(stream, settings, sent, replies, reader.readout, reads, folder, out)


def wait_for_events(bridge, links, wait):
    ready, _, _ = select.select([bridge] + list(links), [], [], wait)
    if bridge in ready:
        bridge.pump(0.0)


def write_counter_control(bridge, reader, value):
    reader.top_up()
    bridge.write(REGISTERS["COUNTER_CONTROL"], value)


def read_counters(bridge):
    addresses = []
    for counter_code in counters.CODES:
        addresses += [counter_address(counter_code), counter_address(counter_code) + 1]
    values = bridge.read_many(addresses)
    return {counter_code: values[2 * number] | ((values[2 * number + 1] & 0xFFFF) << 32)
            for number, counter_code in enumerate(counters.CODES)}


def finish_trace(bridge, reader, requested, timeout):
    """Read until the last snapshot is whole and a response returns no group."""
    deadline = time.monotonic() + timeout
    while True:
        reader.empty_seen = False
        reader.top_up()
        bridge.pump(timeout)
        whole = reader.requested >= requested and not reader.open_snapshot
        if (whole or time.monotonic() > deadline) and reader.empty_seen:
            break
    reader.queue = 0
    bridge.drain()


# =============================================================================
# Summary
# =============================================================================
def summarize(stream, settings, sent, replies, readout, reads, folder, out):
    entries, problems = checks.pair(sent, replies)
    unifier, expected, replay_problems = checks.model_run(entries)
    words = trace.unpack_groups(readout)
    results = [checks.check_replies(entries, expected, problems + replay_problems),
               checks.check_order(words, unifier, settings["trace_mask"]),
               checks.check_counters(reads, words, unifier)]

    row_groups = []
    for header in stream.row_groups:
        status, reason = "REFUSED", header.get("refused")
        if not reason:
            status = STATUS_OK
            for port in (0, 1):
                for entry in entries[port]:
                    if (entry.page.row_group == header["row_group"] and entry.reply is not None
                            and entry.page.kind != "column_reset" and status == STATUS_OK):
                        status = entry.reply.status
            status = STATUS_NAMES.get(status, f"{status:#04x}")
        row_groups.append({"row_group": header["row_group"], "port": header.get("port"),
                           "rows": header.get("rows"), "nulls": header.get("nulls"),
                           "values": header.get("values"), "status": status, "reason": reason})

    events = [trace.decode_word(item) for item in words]
    overflows = [event.payload for event in events if event.kind == TRACE_OVERFLOW]
    summary = {"settings": settings, "row_groups": row_groups,
               "checks": {item.name: item.record() for item in results},
               "trace": {"words": len(words), "overflow_words": len(overflows),
                         "lost": sum(overflows),
                         "snapshots": sum(1 for event in events if event.kind == TRACE_SNAPSHOT)}}
    write_json(folder / "summary.json", summary)

    for item in results:
        out(f"{item.name:<9} {item.result:<8} {item.detail}")
    return summary, results
