# -----------------------------------------------------------------------------
# run.py : start sequence, pump hand-over and end of a run
# -----------------------------------------------------------------------------

import os
import select
import struct
import subprocess
import time
from pathlib import Path

from hythe import counters, trace
from hythe.constants import (PAGE_COLUMN_RESET, PAGE_REPLY_FLAG, TRACE_COUNT_HIGH,
                             TRACE_OVERFLOW, TRACE_SNAPSHOT)
from hythe.pages import Request, encode_request

from .checks import check_run
from .stream import convert_input
from .bridge import Bridge
from .errors import HytheError, TransportError
from .ports import PortLink
from .registers import (COUNTER_CLEAR, COUNTER_SNAPSHOT, REGISTERS, STATUS_ENGINE_IDLE,
                        TIMESTAMP_PERIOD, counter_address, trace_control)
from .runfolder import counters_record, raw_bytes, write_json

IDLE_POLL   = 0.05
PUMP        = Path(__file__).resolve().parent / "bin" / "hythe-pump"
PUMP_LIMIT  = 3600.0
PUMP_GRACE  = 60.0
REPLY_MAGIC = b"HYREPLY1"

EXIT_PUMP_LIMIT = 3

# =============================================================================
# Trace reader
# =============================================================================
class TraceReader:
    """TRACE_READ commands kept in flight, with the readout kept in order."""

    def __init__(self, bridge, queue, sink=None, keep=True):
        self.bridge = bridge
        self.queue = queue
        self.sink = sink
        self.keep = keep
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
        if self.keep:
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
# Reply log
# =============================================================================
def reply_record(port, request, reply):
    return struct.pack("<IBBHII", 16 + len(request) + len(reply), port, 0, 0, len(request),
                       len(reply)) + request + reply


# =============================================================================
# Start sequence
# =============================================================================
def column_reset(link, bridge, reader, timeout):
    """The reply to one column reset on port 0, sent alone."""
    request = encode_request(Request(PAGE_COLUMN_RESET))
    link.send(request)
    deadline = time.monotonic() + timeout
    while True:
        ready, _, _ = select.select([bridge, link], [], [], 0.2)
        if bridge in ready:
            bridge.pump(0.0)
        for payload in link.receive():
            if len(payload) >= 16 and payload[2] == PAGE_COLUMN_RESET | PAGE_REPLY_FLAG:
                return request, payload
        reader.top_up()
        if time.monotonic() > deadline:
            raise TransportError(f"port 0: no reply in {timeout:g} s to the column reset")


def write_counter_control(bridge, reader, value):
    reader.top_up()
    bridge.write(REGISTERS["COUNTER_CONTROL"], value)


# =============================================================================
# Pump
# =============================================================================
def endpoint(address):
    return f"{address[0]}:{address[1]}"


def pump_command(options, board, folder, bridge_fd):
    if not PUMP.is_file():
        raise HytheError(f"{PUMP} is missing, so the package was installed without its pump")
    command = [str(PUMP), "--stream", str(folder / "pages.hps"), "--out", str(folder),
               "--bridge", f"fd:{bridge_fd}", "--assign", options.assign,
               "--window", str(options.window), "--trace-queue", str(options.trace_queue),
               "--deadline", str(options.deadline), "--limit", str(PUMP_LIMIT)]
    for port in board.ports:
        command += [f"--port{port.number}", f"{endpoint(port.listen_on)},{endpoint(port.send_to)}"]
    if options.rate is not None:
        command += ["--rate-cap", str(options.rate)]
    if options.keep_data_replies:
        command.append("--keep-data-replies")
    return command


def run_pump(command, bridge_fd):
    try:
        process = subprocess.Popen(command, pass_fds=(bridge_fd,), stdin=subprocess.DEVNULL)
    except OSError as error:
        raise HytheError(f"{command[0]}: {error.strerror or error}") from None
    try:
        status = process.wait(PUMP_LIMIT + PUMP_GRACE)
    except (subprocess.TimeoutExpired, KeyboardInterrupt):
        process.kill()
        process.wait()
        raise TransportError(f"hythe-pump did not end within {PUMP_LIMIT + PUMP_GRACE:g} s") \
            from None
    finally:
        os.set_blocking(bridge_fd, True)
    if status not in (0, EXIT_PUMP_LIMIT):
        raise HytheError(f"hythe-pump ended with status {status}")
    return status


# =============================================================================
# Run
# =============================================================================
def convert(options):
    folder = Path(options.out)
    try:
        folder.mkdir(parents=True, exist_ok=True)
    except OSError as error:
        raise HytheError(f"{folder}: {error.strerror or error}") from None
    return convert_input(options.input, options.column, folder / "pages.hps")


def run(info, board, options, out):
    folder = Path(options.out)
    sources = options.trace_mask
    control = trace_control(sources, options.snapshot_period)
    settings = {"input": str(options.input), "column": info.column, "assign": options.assign,
                "window": options.window, "rate": options.rate, "deadline": options.deadline,
                "keep_data_replies": options.keep_data_replies,
                "trace_queue": options.trace_queue, "trace_mask": list(sources),
                "snapshot_period": options.snapshot_period,
                "timestamp_period": TIMESTAMP_PERIOD, "trace_control": f"{control:#010x}",
                "timeout": options.timeout}

    bridge = Bridge(board.bridge, options.timeout, depth=max(64, options.trace_queue + 32))
    link = None
    trace_file = None
    try:
        link = PortLink(board.ports[0])
        trace_file = open(folder / "trace.raw", "wb")

        # Trace control and drain
        bridge.write(REGISTERS["TRACE_CONTROL"], control)
        drain(bridge)
        reader = TraceReader(bridge, options.trace_queue, trace_file, keep=False)
        reader.top_up()

        # Column reset, alone on port 0
        request, reply = column_reset(link, bridge, reader, options.timeout)
        with open(folder / "dictionary.rpl", "wb") as handle:
            handle.write(REPLY_MAGIC + reply_record(0, request, reply))
        write_counter_control(bridge, reader, COUNTER_CLEAR)

        # Both port streams in the pump, with nothing in flight on the bridge
        reader.queue = 0
        bridge.drain()
        trace_file.close()
        link.close()
        link = None
        status = run_pump(pump_command(options, board, folder, bridge.fileno()), bridge.fileno())

        # Engine idle, final counters and last snapshot
        trace_file = open(folder / "trace.raw", "ab")
        reader = TraceReader(bridge, options.trace_queue, trace_file, keep=False)
        deadline = time.monotonic() + options.timeout
        while not bridge.read(REGISTERS["STATUS"]) & STATUS_ENGINE_IDLE:
            if time.monotonic() > deadline:
                raise TransportError(f"engine not idle {options.timeout:g} s after the pump ended")
            reader.top_up()
            time.sleep(IDLE_POLL)
        reads = read_counters(bridge)
        requested = reader.requested
        write_counter_control(bridge, reader, COUNTER_SNAPSHOT)
        finish_trace(bridge, reader, requested + 1, options.timeout)
    finally:
        if trace_file is not None:
            trace_file.close()
        if link is not None:
            link.close()
        bridge.close()

    write_json(folder / "counters.json", counters_record(reads))
    summary, results = check_run(folder, settings, reads, out)
    return summary, results, status == EXIT_PUMP_LIMIT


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
