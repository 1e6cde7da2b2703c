# -----------------------------------------------------------------------------
# emulator_client.py : line-rate board process, bridge and port clients
# -----------------------------------------------------------------------------

import array
import json
import os
import select
import shutil
import signal
import socket
import struct
import subprocess
import tempfile
import time
from pathlib import Path

from hythe import trace
from hythe.constants import TRACE_OVERFLOW, TRACE_TIMESTAMP
from hythe.pages import decode_reply, decode_request

from fake_board import free_udp_port

ROOT = Path(__file__).resolve().parents[2]
READY_LINE = "line-rate board: sockets open"
START_TIMEOUT = 10.0
STOP_TIMEOUT = 10.0

OPCODE_READ  = 0x1
OPCODE_WRITE = 0x2
OPCODE_TRACE = 0x3
GROUPS_MAX   = 64
GROUP_WORDS  = 9

ID              = 0x000
VERSION         = 0x001
STATUS          = 0x004
CODES_USED      = 0x005
DISPATCH_COUNT  = 0x006
TRACE_CONTROL   = 0x080
TRACE_WRITTEN   = 0x081
TRACE_DROPPED   = 0x082
TRACE_LEVEL     = 0x083
COUNTER_CONTROL = 0x084
PORT_BASES      = (0x040, 0x060)
FRAMES_CRC      = 0x11
ENGINE_IDLE     = 1 << 6

# Linux value, which the socket module does not export
SO_TIMESTAMPNS = getattr(socket, "SO_TIMESTAMPNS", 35)

SOURCE_BITS = {"DISPATCH": 0, "INSERT": 1, "ROW_GROUP": 2, "DATA_PAGE": 3, "ERROR": 4,
               "TIMESTAMP": 5}


def emulator_binary():
    """The emulator that the make target built, or HYTHE_EMULATOR."""
    if os.environ.get("HYTHE_EMULATOR"):
        return Path(os.environ["HYTHE_EMULATOR"])
    return ROOT / "build" / "emulator" / "hythe-emulator"


def trace_control(sources=(), timestamp_period=16, snapshot_period=0):
    mask = sum(1 << SOURCE_BITS[name] for name in sources)
    return (mask << 16) | (snapshot_period << 8) | timestamp_period


def wire_seconds(payload, ppm=0):
    """Wire time of one frame at 1 Gbit/s, preamble and gap included."""
    return (max(64, payload + 46) + 20) * 8e-9 / (1 + ppm * 1e-6)


# =============================================================================
# Process
# =============================================================================
class Emulator:
    def __init__(self, *options, limit=60):
        self.scratch = tempfile.mkdtemp(prefix="hye")
        self.bridge_path = Path(self.scratch) / "bridge.sock"
        self.report_path = Path(self.scratch) / "report.json"
        self.sockets = []
        for _ in (0, 1):
            handle = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            handle.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, 1 << 22)
            handle.setsockopt(socket.SOL_SOCKET, SO_TIMESTAMPNS, 1)
            handle.bind(("127.0.0.1", 0))
            self.sockets.append(handle)
        self.ports = [free_udp_port(), free_udp_port()]
        self.command = [str(emulator_binary()), "--bridge", f"unix:{self.bridge_path}",
                        "--report", str(self.report_path), "--limit", str(limit)]
        for port in (0, 1):
            self.command += [f"--port{port}", f"127.0.0.1:{self.ports[port]},"
                             f"127.0.0.1:{self.sockets[port].getsockname()[1]}"]
        self.command += [str(item) for item in options]
        self.process = None
        self.returncode = None
        self.output = ""
        self.errors = ""

    def start(self):
        self.started = time.monotonic()
        self.process = subprocess.Popen(self.command, stdout=subprocess.PIPE,
                                        stderr=subprocess.PIPE, text=True)
        line = ""
        limit = time.monotonic() + START_TIMEOUT
        while time.monotonic() < limit:
            ready, _, _ = select.select([self.process.stdout], [], [], 0.1)
            if ready:
                line = self.process.stdout.readline()
                if line.strip() == READY_LINE or not line:
                    break
            if self.process.poll() is not None:
                break
        if line.strip() != READY_LINE:
            self.kill()
            raise AssertionError(f"no ready line from the emulator: {line!r} "
                                 f"{self.process.stderr.read()}")
        return self

    def stop(self, sign=signal.SIGTERM):
        if self.process.poll() is None:
            self.process.send_signal(sign)
        try:
            out, err = self.process.communicate(timeout=STOP_TIMEOUT)
        except subprocess.TimeoutExpired:
            self.kill()
            raise AssertionError("the emulator did not stop on its signal")
        self.output += out
        self.errors += err
        self.returncode = self.process.returncode
        return self.returncode

    def wait(self, timeout):
        out, err = self.process.communicate(timeout=timeout)
        self.output += out
        self.errors += err
        self.returncode = self.process.returncode
        return self.returncode

    def kill(self):
        if self.process and self.process.poll() is None:
            self.process.kill()
            self.process.communicate(timeout=STOP_TIMEOUT)

    def close(self):
        self.kill()
        for handle in self.sockets:
            handle.close()
        shutil.rmtree(self.scratch, ignore_errors=True)

    def pause(self):
        self.process.send_signal(signal.SIGSTOP)
        time.sleep(0.02)

    def resume(self):
        self.process.send_signal(signal.SIGCONT)

    def report(self):
        return json.loads(self.report_path.read_text())

    def bridge(self):
        return BridgeClient(self.bridge_path)

    # =========================================================================
    # Ports
    # =========================================================================
    def send(self, port, payload):
        self.sockets[port].sendto(payload, ("127.0.0.1", self.ports[port]))

    def receive(self, port, wait):
        """One reply with its kernel arrival time, or None after wait seconds."""
        handle = self.sockets[port]
        ready, _, _ = select.select([handle], [], [], wait)
        if not ready:
            return None
        data, ancillary, _, _ = handle.recvmsg(65536, 64)
        stamp = time.time()
        for level, kind, value in ancillary:
            if level == socket.SOL_SOCKET and kind == SO_TIMESTAMPNS:
                seconds, nanoseconds = struct.unpack("qq", value[:16])
                stamp = seconds + nanoseconds * 1e-9
        return stamp, data

    def exchange(self, streams, window=8, quiet=0.5):
        """Send each port's payloads in order with a window of pages without a
        reply. A reply settles its page and every earlier one, so a dropped
        request costs no more than the quiet time. Returns each port's list of
        (request, reply or None)."""
        outcome = [[[payload, None] for payload in streams[port]] for port in (0, 1)]
        sent, settled = [0, 0], [0, 0]
        keys = [[key_of_request(payload) for payload in streams[port]] for port in (0, 1)]
        last = time.monotonic()
        while any(settled[port] < len(streams[port]) for port in (0, 1)):
            for port in (0, 1):
                while sent[port] < len(streams[port]) and sent[port] - settled[port] < window:
                    self.send(port, streams[port][sent[port]])
                    sent[port] += 1
            ready, _, _ = select.select(self.sockets, [], [], 0.05)
            for handle in ready:
                port = self.sockets.index(handle)
                data = handle.recv(65536)
                last = time.monotonic()
                key = key_of_reply(data)
                for position in range(settled[port], sent[port]):
                    if keys[port][position] == key:
                        outcome[port][position][1] = data
                        settled[port] = position + 1
                        break
            if not ready and time.monotonic() - last > quiet:
                settled = list(sent)
                last = time.monotonic()
        return [[tuple(pair) for pair in outcome[port]] for port in (0, 1)]


def key_of_request(payload):
    if len(payload) < 24:
        return None
    return payload[3] | 0x80, struct.unpack_from(">IH", payload, 4)


def key_of_reply(payload):
    return payload[2], struct.unpack_from(">IH", payload, 4)


# =============================================================================
# Bridge
# =============================================================================
class BridgeClient:
    def __init__(self, path, timeout=5.0):
        self.timeout = timeout
        self.socket = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.socket.settimeout(timeout)
        self.socket.connect(str(path))
        self.buffer = bytearray()

    def close(self):
        self.socket.close()

    def send(self, *words):
        self.socket.sendall(struct.pack(f"<{len(words)}I", *words))

    def fill(self, count, wait=None):
        """Read until count bytes are held, or until wait seconds of silence."""
        self.socket.settimeout(wait if wait is not None else self.timeout)
        try:
            while len(self.buffer) < count:
                chunk = self.socket.recv(1 << 20)
                if not chunk:
                    raise AssertionError("bridge closed by the emulator")
                self.buffer += chunk
        except socket.timeout:
            if wait is None:
                raise AssertionError(f"bridge: {count - len(self.buffer)} bytes missing after "
                                     f"{self.timeout} s")
        return len(self.buffer) >= count

    def take(self, count):
        self.fill(4 * count)
        words = struct.unpack_from(f"<{count}I", self.buffer)
        del self.buffer[:4 * count]
        return words

    # =========================================================================
    # Registers
    # =========================================================================
    def read(self, address):
        self.send((OPCODE_READ << 28) | address)
        header, value = self.take(2)
        assert header >> 28 == OPCODE_READ and header & 0xFFFF == address, hex(header)
        return (header >> 24) & 0xF, value

    def value(self, address):
        status, value = self.read(address)
        assert status == 0, f"REG_READ {address:#05x} status {status}"
        return value

    def write(self, address, data):
        self.send((OPCODE_WRITE << 28) | address, data)
        header, = self.take(1)
        assert header >> 28 == OPCODE_WRITE and header & 0xFFFF == address, hex(header)
        return (header >> 24) & 0xF

    def counters(self, codes):
        values = {}
        for code in codes:
            unit, number = divmod(code, 16)
            address = 0x200 + 0x20 * unit + 2 * number
            low = self.value(address)
            high = self.value(address + 1)
            values[code] = (high & 0xFFFF) << 32 | low
        return values

    # =========================================================================
    # Trace
    # =========================================================================
    def response(self):
        """Header groups and the 36-bit words of one TRACE_READ response."""
        header, = self.take(1)
        assert header >> 28 == OPCODE_TRACE and (header >> 24) & 0xF == 0, hex(header)
        groups = header & 0xFFFF
        readout = self.take(GROUP_WORDS * groups) if groups else ()
        return groups, unpack(readout)

    def trace_read(self, wanted=GROUPS_MAX):
        self.send((OPCODE_TRACE << 28) | wanted)
        return self.response()

    def read_trace(self, in_flight=16, until_empty=True, seconds=None):
        """Every word until a response returns no group, with commands kept in
        flight, or for the given time."""
        words = []
        for _ in range(in_flight):
            self.send((OPCODE_TRACE << 28) | GROUPS_MAX)
        waiting = in_flight
        stop = None if seconds is None else time.monotonic() + seconds
        ending = False
        while waiting:
            groups, got = self.response()
            waiting -= 1
            words += got
            if until_empty and groups == 0:
                ending = True
            if stop is not None and time.monotonic() >= stop:
                ending = True
            if not ending:
                self.send((OPCODE_TRACE << 28) | GROUPS_MAX)
                waiting += 1
        return words


def unpack(readout):
    """36-bit words of whole readout groups, PAD words removed."""
    if not readout:
        return []
    return trace.unpack_groups(list(readout))


def split_responses(data):
    """Whole TRACE_READ responses in a byte string and the bytes of a cut one
    at its end, as (responses, cut header or None, cut bytes)."""
    values = array.array("I")
    values.frombytes(bytes(data[:len(data) // 4 * 4]))
    responses = []
    position = 0
    while position < len(values):
        header = values[position]
        if header >> 28 != OPCODE_TRACE:
            raise AssertionError(f"word {position}: {header:#010x} is no TRACE_READ header")
        groups = header & 0xFFFF
        end = position + 1 + GROUP_WORDS * groups
        if end > len(values):
            return responses, header, len(data) - 4 * position
        responses.append((groups, unpack(values[position + 1:end])))
        position = end
    return responses, None, len(data) - 4 * position


# =============================================================================
# Model comparison
# =============================================================================
class Entry:
    def __init__(self, port, payload, reply):
        self.port = port
        self.payload = payload
        self.request = decode_request(payload)
        self.reply = decode_reply(reply) if reply is not None else None


def entries_of(outcome):
    return [[Entry(port, payload, reply) for payload, reply in outcome[port]] for port in (0, 1)]


def timestamp_gaps(words, period):
    """(TIMESTAMP position, words missing, OVERFLOW sum) between consecutive
    TIMESTAMP words. Words missing is the count of TIMESTAMP words that the
    period put between them and that were not read."""
    out = []
    previous = None
    lost = 0
    for position, item in enumerate(words):
        kind, payload = trace.split(item)
        if kind == TRACE_OVERFLOW:
            lost += payload
        elif kind == TRACE_TIMESTAMP:
            if previous is not None:
                steps = ((payload - previous) & 0xFFFF_FFFF) >> period
                out.append((position, steps - 1, lost))
            previous, lost = payload, 0
    return out
