# -----------------------------------------------------------------------------
# bridge.py : host command words over the bridge stream
# -----------------------------------------------------------------------------

import os
import select
import socket
import struct
import time
from collections import deque

from .errors import HytheError, TransportError

OP_REG_READ   = 0x1
OP_REG_WRITE  = 0x2
OP_TRACE_READ = 0x3

STATUS_DONE     = 0
STATUS_IN_RESET = 1
STATUS_NO_REG   = 2
STATUS_UNKNOWN  = 3

STATUS_TEXT = {STATUS_IN_RESET: "domain in reset", STATUS_NO_REG: "no such register",
               STATUS_UNKNOWN: "unknown opcode"}

RETRIES      = 16
GROUPS_MAX   = 64
GROUP_WORDS  = 9
DEPTH        = 64


class Command:
    def __init__(self, opcode, argument, data=None, callback=None):
        self.opcode = opcode
        self.argument = argument
        self.data = data
        self.callback = callback
        self.attempts = 0
        self.done = False
        self.status = None
        self.value = None
        self.readout = []

    def words(self):
        first = (self.opcode << 28) | (self.argument & 0xFFFF)
        return [first] if self.data is None else [first, self.data & 0xFFFF_FFFF]

    def describe(self):
        name = {OP_REG_READ: "REG_READ", OP_REG_WRITE: "REG_WRITE",
                OP_TRACE_READ: "TRACE_READ"}[self.opcode]
        return f"{name} {self.argument:#05x}"


class Bridge:
    """Commands kept in flight in the order sent, answered in that order."""

    def __init__(self, path, timeout, depth=DEPTH):
        self.path = path
        self.timeout = timeout
        self.depth = depth
        self.in_flight = deque()
        self.buffer = bytearray()
        self.last_progress = time.monotonic()
        self.socket = None
        try:
            if path.startswith("unix:"):
                self.socket = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
                self.socket.settimeout(timeout)
                self.socket.connect(path[len("unix:"):])
                self.socket.setblocking(True)
                self.socket.settimeout(None)
                self.fd = self.socket.fileno()
            else:
                self.fd = os.open(path, os.O_RDWR | os.O_NOCTTY)
        except OSError as error:
            raise TransportError(f"bridge {path}: {error.strerror or error}") from None

    def close(self):
        if self.socket is not None:
            self.socket.close()
        else:
            os.close(self.fd)

    def fileno(self):
        return self.fd

    # =========================================================================
    # Sending
    # =========================================================================
    def submit(self, command):
        while len(self.in_flight) >= self.depth:
            self.pump(self.timeout)
        self._send(command)
        return command

    def _send(self, command):
        command.attempts += 1
        if not self.in_flight:
            self.last_progress = time.monotonic()
        data = struct.pack(f"<{len(command.words())}I", *command.words())
        try:
            while data:
                data = data[os.write(self.fd, data):]
        except OSError as error:
            raise TransportError(f"bridge {self.path}: {error.strerror or error}") from None
        self.in_flight.append(command)

    # =========================================================================
    # Receiving
    # =========================================================================
    def pump(self, wait):
        """Take every whole response that arrives within wait seconds."""
        if not self.in_flight:
            return
        deadline = time.monotonic() + wait
        while True:
            remaining = max(0.0, deadline - time.monotonic())
            ready, _, _ = select.select([self.fd], [], [], remaining)
            if ready:
                try:
                    chunk = os.read(self.fd, 1 << 16)
                except OSError as error:
                    raise TransportError(f"bridge {self.path}: {error.strerror or error}") from None
                if not chunk:
                    raise TransportError(f"bridge {self.path}: closed by the board")
                self.buffer += chunk
                if self._parse():
                    return
            if time.monotonic() >= deadline:
                self.check_stalled()
                return

    def check_stalled(self):
        if self.in_flight and time.monotonic() - self.last_progress > self.timeout:
            raise TransportError(f"bridge {self.path}: no response to "
                                 f"{self.in_flight[0].describe()} in {self.timeout:g} s")

    def _parse(self):
        taken = False
        while len(self.buffer) >= 4:
            header = struct.unpack_from("<I", self.buffer)[0]
            opcode, status, low = header >> 28, (header >> 24) & 0xF, header & 0xFFFF
            length = 1
            if opcode == OP_REG_READ:
                length = 2
            elif opcode == OP_TRACE_READ and status == STATUS_DONE:
                length = 1 + GROUP_WORDS * low
            if len(self.buffer) < 4 * length:
                break
            words = struct.unpack_from(f"<{length}I", self.buffer)
            del self.buffer[:4 * length]
            self.last_progress = time.monotonic()
            self._answer(opcode, status, low, words)
            taken = True
        return taken

    def _answer(self, opcode, status, low, words):
        if not self.in_flight:
            raise TransportError(f"bridge {self.path}: response {words[0]:#010x} to no command")
        command = self.in_flight.popleft()
        if opcode != command.opcode and status != STATUS_UNKNOWN:
            raise TransportError(f"bridge {self.path}: response {words[0]:#010x} "
                                 f"to {command.describe()}")

        # A command refused during a core reset is sent again at the back of
        # the queue, so it can pass commands sent after it.
        if status == STATUS_IN_RESET and command.attempts <= RETRIES:
            self._send(command)
            return
        command.status = status
        if opcode == OP_REG_READ:
            command.value = words[1]
        elif opcode == OP_TRACE_READ:
            command.readout = list(words[1:])
        command.done = True
        if command.callback is not None:
            command.callback(command)

    def wait(self, command):
        while not command.done:
            self.pump(self.timeout)
        return command

    def drain(self):
        while self.in_flight:
            self.pump(self.timeout)

    # =========================================================================
    # Register access
    # =========================================================================
    @staticmethod
    def checked(command):
        if command.status != STATUS_DONE:
            text = STATUS_TEXT.get(command.status, f"status {command.status}")
            if command.status == STATUS_IN_RESET:
                text += f" after {RETRIES} retries"
            raise HytheError(f"{command.describe()}: {text}")
        return command

    def read(self, address):
        return self.checked(self.wait(self.submit(Command(OP_REG_READ, address)))).value

    def write(self, address, value):
        self.checked(self.wait(self.submit(Command(OP_REG_WRITE, address, value))))

    def read_many(self, addresses):
        commands = [self.submit(Command(OP_REG_READ, address)) for address in addresses]
        return [self.checked(self.wait(command)).value for command in commands]

    def write_many(self, pairs):
        commands = [self.submit(Command(OP_REG_WRITE, address, value)) for address, value in pairs]
        for command in commands:
            self.checked(self.wait(command))

    def trace_read(self, groups=GROUPS_MAX, callback=None):
        return self.submit(Command(OP_TRACE_READ, groups, callback=callback))
