# -----------------------------------------------------------------------------
# pump_board.py : ports and bridge that answer the pump
# -----------------------------------------------------------------------------

import multiprocessing
import os
import select
import socket
import struct
import subprocess
import sysconfig
import threading
import time
from collections import deque
from pathlib import Path

from hythe import trace
from hythe.pages import decode_request, encode_reply
from hythe.unifier import Unifier

from fake_board import free_udp_port
from faults import planted
from pagestream import REPLY_MAGIC, column_reset, reply_record

OPCODE_READ  = 0x1
OPCODE_WRITE = 0x2
OPCODE_TRACE = 0x3

VERSION_ADDRESS = 0x001
VERSION         = 0x0001_0300
GROUPS_MAX      = 64
PUMP_TIMEOUT    = 60


def pump_binary():
    """The pump installed with the host package, or HYTHE_PUMP. The installed
    package is found by the environment's library path, because the column
    generator puts the source tree's hythe_host first on sys.path."""
    if os.environ.get("HYTHE_PUMP"):
        return Path(os.environ["HYTHE_PUMP"])
    return Path(sysconfig.get_paths()["purelib"]) / "hythe_host" / "bin" / "hythe-pump"


# =============================================================================
# Ports
# =============================================================================
class Responder:
    """Both board ports on loopback sockets. Every request that is not dropped
    goes through the model in arrival order, and its reply leaves after the
    delay, in request order on each port."""

    def __init__(self, delay=0.0, echo=False):
        self.delay = delay
        self.echo = echo
        self.unifier = Unifier()
        self.lock = threading.Lock()
        self.sockets = []
        for _ in (0, 1):
            handle = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            handle.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, 1 << 22)
            handle.bind(("127.0.0.1", 0))
            handle.settimeout(0.05)
            self.sockets.append(handle)
        self.listen = [free_udp_port(), free_udp_port()]
        self.received = [[], []]          # (time, payload)
        self.replied = [[], []]           # (time, reply)
        self.peak = [0, 0]

        # faults, keyed by (port, arrival number on that port)
        self.drop = set()
        self.edit = {}                    # reply bytes -> reply bytes
        self.swap = set()                 # reply leaves after the next one
        self.extra = {}                   # one more reply after this one
        self.silent = set()               # ports that never answer

        self.queues = [deque(), deque()]
        self.held = [None, None]
        self.wake = threading.Condition()
        self.running = False
        self.threads = []

    def endpoint(self, port):
        return f"127.0.0.1:{self.listen[port]},127.0.0.1:{self.sockets[port].getsockname()[1]}"

    def start(self):
        self.running = True
        for port in (0, 1):
            self.threads.append(threading.Thread(target=self.receive, args=(port,), daemon=True))
            self.threads.append(threading.Thread(target=self.send, args=(port,), daemon=True))
        for thread in self.threads:
            thread.start()
        return self

    def stop(self):
        self.running = False
        with self.wake:
            self.wake.notify_all()
        for thread in self.threads:
            thread.join(timeout=2)
        for handle in self.sockets:
            handle.close()

    # =========================================================================
    # Requests
    # =========================================================================
    def receive(self, port):
        handle = self.sockets[port]
        while self.running:
            try:
                payload = handle.recv(65536)
            except socket.timeout:
                continue
            except OSError:
                return
            now = time.monotonic()
            with self.lock:
                number = len(self.received[port])
                self.received[port].append((now, payload))
                waiting = number + 1 - len(self.replied[port])
                self.peak[port] = max(self.peak[port], waiting)
                dropped = (port, number) in self.drop and not planted("drop-none")
                if dropped or (port in self.silent and not planted("answer-all")):
                    continue
                reply = self.answer(port, payload)
            key = (port, number)
            if key in self.edit and not planted("edit-none"):
                reply = self.edit[key](reply)
            replies = [reply] + ([self.extra[key]] if key in self.extra else [])
            self.queue(port, key, now + self.delay, replies)

    def answer(self, port, payload):
        if self.echo:
            # NO_REMAP with the codes echoed, the reply to a data page whose
            # row group has no remap, made without the model to keep up
            return (payload[:2] + bytes([payload[3] | 0x80, 0x07]) + payload[4:10]
                    + payload[12:14] + bytes(4) + payload[24:])
        return encode_reply(self.unifier.handle(port, decode_request(payload)))

    def queue(self, port, key, due, replies):
        with self.wake:
            if key in self.swap or (planted("swap") and key[1] == 1):
                self.held[port] = replies
                return
            self.queues[port].append((due, replies))
            if self.held[port] is not None:
                self.queues[port].append((due, self.held[port]))
                self.held[port] = None
            self.wake.notify_all()

    # =========================================================================
    # Replies
    # =========================================================================
    def send(self, port):
        while self.running:
            with self.wake:
                if not self.queues[port]:
                    self.wake.wait(0.05)
                    continue
                due, replies = self.queues[port][0]
                pause = due - time.monotonic()
                if pause > 0:
                    self.wake.wait(min(pause, 0.05))
                    continue
                self.queues[port].popleft()
            for reply in replies:
                with self.lock:
                    self.replied[port].append((time.monotonic(), reply))
                try:
                    self.sockets[port].sendto(reply, ("127.0.0.1", self.listen[port]))
                except OSError:
                    return

    def payloads(self, port):
        return [payload for _, payload in self.received[port]]


# =============================================================================
# Bridge
# =============================================================================
class TraceBridge:
    """Bridge socket answering REG_READ, REG_WRITE and TRACE_READ in order.

    Trace words are TIMESTAMP words with consecutive values, made available at
    a steady rate from the first command on. Each command is answered after
    the round trip."""

    def __init__(self, folder, rate=20000.0, round_trip=0.002, version=VERSION, channel=None):
        self.path = Path(folder) / "bridge.sock"
        self.rate = rate
        self.round_trip = round_trip
        self.version = version
        self.channel = channel
        self.listener = None
        if channel is None:
            self.listener = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
            self.listener.bind(str(self.path))
            self.listener.listen(1)
            self.listener.settimeout(0.05)

        self.started = None
        self.taken = 0
        self.commands = []                # (time, opcode, argument)
        self.answered = 0
        self.swallowed = 0
        self.peak = 0
        self.responses = []               # (time, groups, trace words)
        self.sent_words = []              # every trace word handed out, in order
        self.closed_in_flight = None
        self.connected = False

        # resynchronization fault: the TRACE_READ of this ordinal gets a header
        # and partial words, and every TRACE_READ after it is ignored until a
        # REG_READ arrives
        self.deaf_at = None
        self.partial = 0
        self.deaf = False
        self.deaf_since = None
        self.reads_after_deaf = []        # (time, address)
        self.trace_reads = 0

        self.running = False
        self.thread = None

    @property
    def argument(self):
        return f"unix:{self.path}"

    def start(self):
        self.running = True
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()
        return self

    def wait_closed(self, seconds=3.0, unused=0.2):
        """Wait for the pump's connection to end, or for a short while when no
        connection came, as for a stream refused before the bridge is used."""
        start = time.monotonic()
        while self.closed_in_flight is None and time.monotonic() - start < seconds:
            if not self.connected and time.monotonic() - start > unused:
                return
            time.sleep(0.01)

    def stop(self):
        self.running = False
        if self.thread:
            self.thread.join(timeout=3)
        if self.listener:
            self.listener.close()

    # =========================================================================
    # Trace source
    # =========================================================================
    def available(self, now):
        return int((now - self.started) * self.rate) - self.taken

    def take(self, wanted, now):
        groups = min(wanted, GROUPS_MAX, -(-max(self.available(now), 0) // 8))
        count = min(max(self.available(now), 0), 8 * groups)
        words = [trace.timestamp_word(self.taken + k + 1) for k in range(count)]
        self.taken += count
        return groups, words

    # =========================================================================
    # Service
    # =========================================================================
    def serve(self):
        connection = self.channel
        while self.running and connection is None:
            try:
                connection, _ = self.listener.accept()
            except socket.timeout:
                continue
            except OSError:
                return
        if connection is None:
            return
        self.connected = True
        with connection:
            self.serve_connection(connection)

    def serve_connection(self, connection):
        pending = b""
        words = deque()
        due = deque()                     # (time, opcode, argument, data)
        while self.running:
            wait = 0.05
            if due:
                wait = max(0.0, min(wait, due[0][0] - time.monotonic()))
            ready, _, _ = select.select([connection], [], [], wait)
            if ready:
                try:
                    data = connection.recv(65536)
                except OSError:
                    data = b""
                if not data:
                    self.closed_in_flight = len(due)
                    return
                pending += data
                whole = len(pending) // 4 * 4
                words.extend(struct.unpack(f"<{whole // 4}I", pending[:whole]))
                pending = pending[whole:]
                now = time.monotonic()
                if self.started is None:
                    self.started = now
                while words:
                    opcode, argument = words[0] >> 28, words[0] & 0xFFFF
                    if opcode == OPCODE_WRITE and len(words) < 2:
                        break
                    words.popleft()
                    data_word = words.popleft() if opcode == OPCODE_WRITE else None
                    self.commands.append((now, opcode, argument))
                    if self.deaf and opcode == OPCODE_TRACE:
                        self.swallowed += 1
                        continue
                    if self.deaf and opcode == OPCODE_READ:
                        self.reads_after_deaf.append((now, argument))
                        self.deaf = False
                    due.append((now + self.round_trip, opcode, argument, data_word))
                    self.peak = max(self.peak, len(due))
            while due and due[0][0] <= time.monotonic():
                _, opcode, argument, data_word = due.popleft()
                try:
                    connection.sendall(self.answer(opcode, argument, due))
                except OSError:
                    return
                self.answered += 1

    def answer(self, opcode, argument, due):
        if opcode == OPCODE_READ:
            value = self.version if argument == VERSION_ADDRESS else 0
            return struct.pack("<2I", (opcode << 28) | argument, value)
        if opcode == OPCODE_WRITE:
            return struct.pack("<I", (opcode << 28) | argument)
        if opcode != OPCODE_TRACE:
            return struct.pack("<I", (opcode << 28) | (3 << 24) | argument)

        now = time.monotonic()
        self.trace_reads += 1
        groups, words = self.take(argument, now)
        readout = trace.pack_groups(words) if words else []
        header = (OPCODE_TRACE << 28) | groups
        if planted("short-response") and self.trace_reads % 10 == 0 and words:
            # the header promises one group more than follows
            self.responses.append((now, None, words))
            return struct.pack(f"<{1 + len(readout)}I", header + 1, *readout)
        if (self.deaf_at is not None and self.trace_reads - 1 == self.deaf_at
                and not planted("deaf-none")):
            # Commands queued behind this one are lost with it, and the words
            # of the cut response are taken whether or not they were due.
            self.swallowed += len(due)
            due.clear()
            self.deaf = True
            self.deaf_since = now
            self.taken -= len(words)
            words = [trace.timestamp_word(self.taken + k + 1) for k in range(8 * GROUPS_MAX)]
            self.taken += len(words)
            self.responses.append((now, None, words))
            if self.partial is None:
                return b""
            cut = [(OPCODE_TRACE << 28) | GROUPS_MAX] + trace.pack_groups(words)[:self.partial]
            return struct.pack(f"<{len(cut)}I", *cut)
        self.responses.append((now, groups, words))
        self.sent_words += words
        return struct.pack(f"<{1 + len(readout)}I", header, *readout)


class BridgeProcess:
    """A trace bridge in a process of its own, so that no thread of the test
    delays its answers. stop() returns the times of its TRACE_READ commands
    and of its responses."""

    def __init__(self, folder, rate=0.0, round_trip=0.002):
        context = multiprocessing.get_context("fork")
        self.pipe, far = context.Pipe()
        self.argument = f"unix:{Path(folder) / 'bridge.sock'}"
        self.process = context.Process(target=self.serve, args=(folder, rate, round_trip, far),
                                       daemon=True)
        self.process.start()
        if not self.pipe.poll(10):
            raise AssertionError("the bridge process did not start")
        self.pipe.recv()

    @staticmethod
    def serve(folder, rate, round_trip, pipe):
        bridge = TraceBridge(folder, rate, round_trip).start()
        pipe.send("ready")
        pipe.poll(120)
        bridge.stop()
        commands = [when for when, opcode, _ in bridge.commands if opcode == OPCODE_TRACE]
        pipe.send((commands, [when for when, _, _ in bridge.responses]))

    def stop(self):
        self.pipe.send("stop")
        if not self.pipe.poll(10):
            self.process.kill()
            raise AssertionError("the bridge process did not stop")
        result = self.pipe.recv()
        self.process.join(5)
        return result


def mean_in_flight(commands, responses):
    """Time-weighted mean of the commands in flight, from the first command to
    the last response."""
    events = sorted([(when, 1) for when in commands] + [(when, -1) for when in responses])
    depth, area, last = 0, 0.0, events[0][0]
    for when, step in events:
        area += depth * (when - last)
        last = when
        depth += step
    return area / (events[-1][0] - events[0][0])


# =============================================================================
# Run folder and pump
# =============================================================================
PREWRITTEN_WORDS = [trace.timestamp_word(0xA000 + k) for k in range(13)]


def prepare_folder(folder):
    """What the host writes before the pump starts: the head of trace.raw and
    the reply log with the column reset of the start sequence."""
    folder.mkdir(parents=True, exist_ok=True)
    readout = trace.pack_groups(PREWRITTEN_WORDS)
    (folder / "trace.raw").write_bytes(struct.pack(f"<{len(readout)}I", *readout))
    reset = column_reset()
    reply = bytes.fromhex("4854830000000000000000000000002a")
    (folder / "dictionary.rpl").write_bytes(REPLY_MAGIC + reply_record(0, 0, reset, reply))
    return folder


def pump_command(stream, folder, responder, bridge_argument, *options):
    return ([str(pump_binary()), "--stream", str(stream), "--out", str(folder),
             "--bridge", bridge_argument, "--port0", responder.endpoint(0),
             "--port1", responder.endpoint(1)] + [str(item) for item in options])


def run_pump(stream, folder, responder, bridge, *options, timeout=PUMP_TIMEOUT, **keywords):
    command = pump_command(stream, folder, responder, bridge.argument, *options)
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **keywords)
    result.seconds = time.monotonic() - started
    return result
