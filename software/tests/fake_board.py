# -----------------------------------------------------------------------------
# fake_board.py : bridge, registers and ports answered by the model
# -----------------------------------------------------------------------------

import json
import os
import random
import re
import socket
import struct
import subprocess
import threading
import time
from collections import deque

from hythe import counters, trace
from hythe.constants import (COUNTER_CHAIN_LONGEST, COUNTER_CHAIN_READS, COUNTER_MAX, LANES,
                             PAGE_COLUMN_RESET, PAGE_DATA, PAGE_MAGIC, REQUEST_HEADER_BYTES,
                             TRACE_DATA_PAGE, TRACE_DISPATCH, TRACE_ERROR, TRACE_INSERT,
                             TRACE_OVERFLOW, TRACE_ROW_GROUP, TRACE_TIMESTAMP)
from hythe.pages import decode_request, encode_reply
from hythe.unifier import Unifier

OPCODE_READ  = 0x1
OPCODE_WRITE = 0x2
OPCODE_TRACE = 0x3

STATUS_DONE     = 0
STATUS_IN_RESET = 1
STATUS_NO_REG   = 2
STATUS_OPCODE   = 3

TRACE_GROUPS_MAX = 64
COUNTER_BASE     = 0x200
COUNTER_END      = 0x380

PORT_BASES    = (0x040, 0x060)
PORT_CONTROL  = 0x00
PORT_CONFIG   = range(0x01, 0x0A)       # ignored while ENABLE is set
PORT_MDIO     = 0x0A

MASK_BITS = {TRACE_DISPATCH: 16, TRACE_INSERT: 17, TRACE_ROW_GROUP: 18, TRACE_DATA_PAGE: 19,
             TRACE_ERROR: 20, TRACE_TIMESTAMP: 21}

GLOBAL_RESET = {
    0x000: 0x48595448, 0x001: 0x00010300, 0x002: 0x00000001, 0x003: 0, 0x00C: 0,
    0x080: 0x003F1010, 0x084: 0,
}
GLOBAL_WRITABLE = (0x002, 0x003, 0x00C, 0x080, 0x084)
GLOBAL_READ_ONLY = (0x004, 0x005, 0x006, 0x007, 0x008, 0x009, 0x00A, 0x00B, 0x00D, 0x081,
                    0x082, 0x083)

REGISTER_NAMES = {
    "ID": 0x000, "VERSION": 0x001, "CONTROL": 0x002, "DOMAIN_RESET": 0x003, "STATUS": 0x004,
    "CODES_USED": 0x005, "DISPATCH_COUNT": 0x006, "VALUES_RETIRED": 0x007,
    "ECC_CORRECTED": 0x008, "ECC_UNCORRECTABLE": 0x009, "WALK_STEPS": 0x00A,
    "DISPATCH_STALLS": 0x00B, "INJECT": 0x00C, "CYCLE_COUNT": 0x00D,
    "TRACE_CONTROL": 0x080, "TRACE_WRITTEN": 0x081, "TRACE_DROPPED": 0x082,
    "TRACE_LEVEL": 0x083, "COUNTER_CONTROL": 0x084,
}
PORT_REGISTERS = {
    "CONTROL": 0x00, "LOCAL_MAC_HIGH": 0x01, "LOCAL_MAC_LOW": 0x02, "LOCAL_IP": 0x03,
    "LOCAL_UDP": 0x04, "HOST_MAC_HIGH": 0x05, "HOST_MAC_LOW": 0x06, "HOST_IP": 0x07,
    "HOST_UDP": 0x08, "PAUSE_QUANTA": 0x09, "MDIO_CONTROL": 0x0A, "FRAMES_COMMITTED": 0x10,
    "FRAMES_CRC_ERROR": 0x11, "FRAMES_FILTERED": 0x12, "FRAMES_OVERFLOW": 0x13,
    "FRAMES_SENT": 0x14, "PAUSE_SENT": 0x15, "FIFO_PEAK": 0x16, "PAGES_BAD": 0x17,
    "ROW_GROUPS_FAILED": 0x18,
}


def port_reset_values(port):
    return {0x00: 0x00000001, 0x01: 0x00000248, 0x02: 0x59544800 | port,
            0x03: 0x0A000002 | (port << 8), 0x04: 0x00004854, 0x05: 0x00000248,
            0x06: 0x59544880 | port, 0x07: 0x0A000001 | (port << 8), 0x08: 0x00004854,
            0x09: 0x0000FFFF, 0x0A: 0x00000008}


def counter_address(counter_code):
    unit, number = divmod(counter_code, 16)
    return COUNTER_BASE + 0x20 * unit + 2 * number


def free_udp_port():
    """A loopback UDP port below the ephemeral range that nothing holds now,
    so a socket bound to port 0 by another test cannot take it before the
    pump binds it."""
    chooser = random.SystemRandom()
    while True:
        probe = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        try:
            probe.bind(("127.0.0.1", chooser.randrange(20000, 32000)))
        except OSError:
            continue
        else:
            return probe.getsockname()[1]
        finally:
            probe.close()


def receive_buffer(port, seconds=5.0):
    """Receive buffer of the UDP socket bound to a loopback port, in bytes, as
    the kernel reports it (twice the size that was set)."""
    limit = time.monotonic() + seconds
    while time.monotonic() < limit:
        shown = subprocess.run(["ss", "-uanm", f"sport = :{port}"], capture_output=True,
                               text=True, timeout=10).stdout
        found = re.search(r"\brb(\d+)", shown)
        if found:
            return int(found.group(1))
        time.sleep(0.01)
    raise AssertionError(f"no socket on port {port} in ss")


# =============================================================================
# PHY management
# =============================================================================
class Phy:
    """Clause 22 PHY on the MDIO_CONTROL bits; each bit it drives changes just
    after the MDC rising edge that calls for it."""

    def __init__(self, address, registers):
        self.address = address
        self.registers = dict(registers)
        self.frames = []
        self.drive, self.value = False, 1
        self.mdc = 0
        self.reset_state()

    def reset_state(self):
        self.state, self.ones, self.count, self.shift, self.answer = "idle", 0, 0, 0, False
        self.drive, self.value = False, 1

    def line(self, control):
        if control & 0x4:
            return (control >> 1) & 1
        return self.value if self.drive else 1

    def control_written(self, control):
        rising = (control & 1) and not self.mdc
        self.mdc = control & 1
        if not control & 0x8:
            self.reset_state()
            return
        if not rising:
            return
        sample = self.line(control)
        if self.state == "idle":
            if sample:
                self.ones += 1
            else:
                if self.ones >= 32:
                    self.state, self.count, self.shift = "header", 1, 0
                self.ones = 0
            return
        self.shift = ((self.shift << 1) | sample) & 0xFFFF_FFFF
        self.count += 1
        if self.state == "header" and self.count == 14:
            self.answer = ((self.shift >> 5) & 0x1F) == self.address
            start, operation = (self.shift >> 12) & 3, (self.shift >> 10) & 3
            self.register = self.shift & 0x1F
            if start != 1 or operation not in (1, 2):
                self.frames.append(("bad", start, operation))
                self.reset_state()
            else:
                self.state = "read" if operation == 2 else "write"
                self.data = self.registers.get(self.register, 0)
        elif self.state == "read":
            if self.answer:
                if self.count == 15:
                    self.drive, self.value = True, 0
                elif self.count < 32:
                    self.drive, self.value = True, (self.data >> (31 - self.count)) & 1
                else:
                    self.drive, self.value = False, 1
            if self.count == 32:
                self.frames.append(("read", self.register, self.data))
                self.state, self.ones = "idle", 0
        elif self.state == "write" and self.count == 32:
            if (self.shift >> 16) & 3 != 2:
                self.frames.append(("bad turnaround", self.register, self.shift & 0xFFFF))
            elif self.answer:
                self.registers[self.register] = self.shift & 0xFFFF
                self.frames.append(("write", self.register, self.shift & 0xFFFF))
            self.state, self.ones = "idle", 0


# =============================================================================
# Board
# =============================================================================
class FakeBoard:
    def __init__(self, folder, phy_registers=None, delay_register=20, rx_bit=7, tx_bit=1):
        self.folder = str(folder)
        self.lock = threading.RLock()
        self.log = []
        self.sequence = 0
        self.unifier = Unifier()
        self.registers = dict(GLOBAL_RESET)
        for port, base in enumerate(PORT_BASES):
            for offset, value in port_reset_values(port).items():
                self.registers[base + offset] = value
        self.trace_queue = deque()
        self.trace_dropped = 0
        self.trace_marks = 0
        self.snapshot_number = 0
        self.cleared_since = True
        self.clear_mark = 0
        self.cycle = 0
        self.latch = 0
        self.counts_key = None
        self.pages_seen = [0, 0]

        self.delay_register, self.rx_bit, self.tx_bit = delay_register, rx_bit, tx_bit
        registers = phy_registers or {delay_register: 0x0C02}
        self.phys = [Phy(1, registers), Phy(2, registers)]

        # Test controls, set before a command is run
        self.busy = {}                   # address: commands answered with status 1
        self.read_xor = {}               # address: bits flipped on every read
        self.counter_values = None       # code: value, else counted from the model
        self.counter_bias = {}           # code: added to the model count
        # A silent port and a dropped request lose the frame before the model,
        # as a frame with a bad FCS is lost on the board.
        self.silent_ports = set()
        self.dropped_requests = set()    # (port, request number)
        self.corrupt_reply = None        # (port, reply number)
        self.corrupt_data_reply = None   # (port, data reply number)
        self.duplicate_reply = None      # (port, reply number) sent twice
        self.reply_delay = 0.0
        # The table clear of a column reset takes a while on the board, so its
        # reply is held back to show a host that does not wait for it.
        self.reset_delay = 0.1
        self.overflow_after = {}         # pages handled: words lost
        self.outstanding = [0, 0]
        self.outstanding_peak = [0, 0]
        self.replies_sent = [0, 0]
        self.requests_seen = [0, 0]
        self.data_replies_seen = [0, 0]
        self.trace_reads_peak = 0
        self.running = False
        self.threads = []
        self.reply_queue = [deque(), deque()]   # (due time, reply) of each port
        self.reply_ready = [threading.Condition(threading.Lock()) for _ in (0, 1)]

    # =========================================================================
    # Start and stop
    # =========================================================================
    def start(self):
        self.bridge_path = os.path.join(self.folder, "bridge.sock")
        self.bridge = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.bridge.bind(self.bridge_path)
        self.bridge.listen(4)
        self.bridge.settimeout(0.1)
        self.udp = []
        self.listen = []
        for port in (0, 1):
            handle = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            handle.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, 1 << 22)
            handle.bind(("127.0.0.1", 0))
            handle.settimeout(0.1)
            self.udp.append(handle)
            self.listen.append(("127.0.0.1", free_udp_port()))
        self.running = True
        self.threads = [threading.Thread(target=self.serve_bridge, daemon=True)]
        self.threads += [threading.Thread(target=self.serve_port, args=(port,), daemon=True)
                         for port in (0, 1)]
        self.threads += [threading.Thread(target=self.serve_replies, args=(port,), daemon=True)
                         for port in (0, 1)]
        for thread in self.threads:
            thread.start()
        return self

    def stop(self):
        self.running = False
        for thread in self.threads:
            thread.join(timeout=2)
        self.bridge.close()
        for handle in self.udp:
            handle.close()

    def board_file(self, path, **changes):
        ports = []
        for port in (0, 1):
            ports.append({
                "local_mac": f"02:48:59:54:48:1{port}", "local_ip": f"10.1.{port}.2",
                "local_udp": 0x5000 + port, "host_mac": f"02:48:59:54:48:9{port}",
                "host_ip": f"10.1.{port}.1", "host_udp": 0x5100 + port,
                "send_to": f"127.0.0.1:{self.udp[port].getsockname()[1]}",
                "listen_on": f"{self.listen[port][0]}:{self.listen[port][1]}",
                "phy_address": self.phys[port].address,
            })
        document = {"bridge": f"unix:{self.bridge_path}", "ports": ports,
                    "phy_delay_register": {"register": self.delay_register,
                                           "rx_bit": self.rx_bit, "tx_bit": self.tx_bit}}
        document.update(changes)
        with open(path, "w") as handle:
            json.dump(document, handle, indent=2)
        return document

    def note(self, kind, **details):
        with self.lock:
            self.sequence += 1
            self.log.append(dict(details, kind=kind, sequence=self.sequence, time=time.monotonic()))

    def entries(self, *kinds):
        with self.lock:
            return [item for item in self.log if not kinds or item["kind"] in kinds]

    # =========================================================================
    # Counters
    # =========================================================================
    def model_counts(self):
        key = (len(self.unifier.insertions), self.clear_mark)
        if self.counts_key != key:
            self.counts_cache, self.counts_key = self.counted(), key
        return dict(self.counts_cache)

    def counted(self):
        walks = counters.walks_of(self.unifier)[self.clear_mark:]
        counts, _ = counters.bank_chain_counters(walks)
        for code in counters.CODES:
            counts.setdefault(code, 0)
        for position, (_, length) in enumerate(walks):
            lane = position % LANES
            counts[counters.lane_code(lane, counters.chain_bin(length))] += 1
            counts[counters.lane_code(lane, COUNTER_CHAIN_READS)] += length
            longest = counters.lane_code(lane, COUNTER_CHAIN_LONGEST)
            counts[longest] = max(counts[longest], length)
        return counts

    def counter_value(self, counter_code):
        if self.counter_values is not None:
            value = self.counter_values[counter_code]
        else:
            value = self.model_counts()[counter_code] + self.counter_bias.get(counter_code, 0)
        return min(value, COUNTER_MAX)

    def take_snapshot(self, clear):
        counts = {code: self.counter_value(code) for code in counters.CODES}
        if self.registers[0x002] & 1:
            self.queue_words(trace.snapshot_words(self.snapshot_number, 0, True,
                                                  self.cleared_since, counts), masked=False)
            self.snapshot_number += 1
            self.cleared_since = False
        if clear:
            self.clear_mark = len(self.unifier.insertions)
            self.cleared_since = True
        self.note("snapshot", clear=clear)

    # =========================================================================
    # Trace
    # =========================================================================
    def queue_words(self, words, masked=True):
        mask = (self.registers[0x080] >> 16) & 0x3F
        for item in words:
            kind, _ = trace.split(item)
            if masked and kind in MASK_BITS and not (mask >> (MASK_BITS[kind] - 16)) & 1:
                continue
            if masked and not self.registers[0x002] & 1:
                continue
            self.trace_queue.append(item)

    def trace_read(self, wanted):
        groups = min(wanted, TRACE_GROUPS_MAX, -(-len(self.trace_queue) // 8))
        words = [self.trace_queue.popleft() for _ in range(min(len(self.trace_queue), 8 * groups))]
        for item in words:
            kind, payload = trace.split(item)
            if kind == TRACE_OVERFLOW:
                self.trace_dropped += payload
        self.note("trace_read", wanted=wanted, groups=groups, words=len(words))
        return [(OPCODE_TRACE << 28) | groups] + trace.pack_groups(words)

    # =========================================================================
    # Registers
    # =========================================================================
    def live_value(self, address):
        unifier = self.unifier
        values = {
            0x004: 0x4F, 0x005: unifier.table.codes_used, 0x006: unifier.dispatch_count,
            0x007: len(unifier.insertions), 0x008: unifier.table.ecc_corrected,
            0x009: unifier.table.ecc_uncorrectable, 0x00A: unifier.table.walk_steps, 0x00B: 0,
            0x00D: self.cycle & 0xFFFF_FFFF, 0x081: 0, 0x082: self.trace_dropped,
            0x083: len(self.trace_queue),
        }
        return values[address]

    def port_of(self, address):
        for port, base in enumerate(PORT_BASES):
            if base <= address < base + 0x20:
                return port, address - base
        return None, None

    def register_read(self, address):
        if address in self.registers and address != 0x084:
            value = self.registers[address]
            port, offset = self.port_of(address)
            if offset == PORT_MDIO:
                value = (value & 0xF) | (self.phys[port].line(value) << 4)
        elif address == 0x084:
            value = 0
        elif address in GLOBAL_READ_ONLY:
            value = self.live_value(address)
        elif COUNTER_BASE <= address < COUNTER_END:
            return self.counter_read(address)
        else:
            port, offset = self.port_of(address)
            if port is None or offset not in PORT_REGISTERS.values():
                return STATUS_NO_REG, 0
            value = 0
        return STATUS_DONE, (value ^ self.read_xor.get(address, 0)) & 0xFFFF_FFFF

    def counter_read(self, address):
        unit, offset = divmod(address - COUNTER_BASE, 0x20)
        number, high = divmod(offset, 2)
        limit = 11 if unit < LANES else 13
        if number >= limit:
            return STATUS_NO_REG, 0
        if high:
            self.note("counter_high", address=address, latch=self.latch)
            return STATUS_DONE, self.latch
        value = self.counter_value(16 * unit + number)
        self.latch = (value >> 32) & 0xFFFF
        self.note("counter_low", address=address, code=16 * unit + number, value=value)
        return STATUS_DONE, value & 0xFFFF_FFFF

    def register_write(self, address, data):
        port, offset = self.port_of(address)
        if port is not None:
            if offset not in PORT_REGISTERS.values() or offset >= 0x10:
                return STATUS_NO_REG if offset not in PORT_REGISTERS.values() else STATUS_DONE
            base = PORT_BASES[port]
            if offset in PORT_CONFIG and self.registers[base + PORT_CONTROL] & 1:
                self.note("ignored", address=address, data=data)
                return STATUS_DONE
            if offset == PORT_MDIO:
                self.registers[address] = data & 0xF
                self.phys[port].control_written(data & 0xF)
                return STATUS_DONE
            self.registers[address] = data
            return STATUS_DONE
        if address == 0x084:
            if data & 3:
                self.take_snapshot(bool(data & 1))
            return STATUS_DONE
        if address in GLOBAL_WRITABLE:
            self.registers[address] = data
            return STATUS_DONE
        if address in GLOBAL_READ_ONLY or address in (0x000, 0x001):
            return STATUS_DONE
        if COUNTER_BASE <= address < COUNTER_END:
            return STATUS_NO_REG
        return STATUS_NO_REG

    def busy_answer(self, address):
        left = self.busy.get(address, 0)
        if left:
            self.busy[address] = left - 1
            return True
        return False

    # =========================================================================
    # Bridge
    # =========================================================================
    def serve_bridge(self):
        while self.running:
            try:
                connection, _ = self.bridge.accept()
            except socket.timeout:
                continue
            except OSError:
                return
            connection.settimeout(0.1)
            with connection:
                try:
                    self.serve_connection(connection)
                except OSError:
                    pass

    def serve_connection(self, connection):
        pending = b""
        words = deque()
        while self.running:
            try:
                data = connection.recv(65536)
            except socket.timeout:
                continue
            except OSError:
                return
            if not data:
                return
            pending += data
            while len(pending) >= 4:
                words.append(struct.unpack("<I", pending[:4])[0])
                pending = pending[4:]
            waiting = sum(1 for item in words if item >> 28 == OPCODE_TRACE)
            self.trace_reads_peak = max(self.trace_reads_peak, waiting)
            while words:
                command = words[0]
                if command >> 28 == OPCODE_WRITE and len(words) < 2:
                    break
                words.popleft()
                data_word = words.popleft() if command >> 28 == OPCODE_WRITE else None
                answer = self.command(command, data_word)
                connection.sendall(b"".join(struct.pack("<I", item) for item in answer))

    def command(self, command, data_word):
        with self.lock:
            self.cycle += 97
            opcode, field = command >> 28, command & 0xFFFF
            if opcode == OPCODE_READ:
                if self.busy_answer(field):
                    self.note("read", address=field, status=STATUS_IN_RESET)
                    return [(opcode << 28) | (STATUS_IN_RESET << 24) | field, 0]
                status, value = self.register_read(field)
                self.note("read", address=field, status=status, value=value)
                return [(opcode << 28) | (status << 24) | field, value]
            if opcode == OPCODE_WRITE:
                if self.busy_answer(field):
                    self.note("write", address=field, data=data_word, status=STATUS_IN_RESET)
                    return [(opcode << 28) | (STATUS_IN_RESET << 24) | field]
                status = self.register_write(field, data_word)
                self.note("write", address=field, data=data_word, status=status)
                return [(opcode << 28) | (status << 24) | field]
            if opcode == OPCODE_TRACE:
                return self.trace_read(field)
            self.note("opcode", command=command)
            return [(opcode << 28) | (STATUS_OPCODE << 24) | field]

    # =========================================================================
    # Ports
    # =========================================================================
    def serve_port(self, port):
        handle = self.udp[port]
        while self.running:
            try:
                payload, _ = handle.recvfrom(65536)
            except socket.timeout:
                continue
            except OSError:
                return
            self.page(port, payload)

    def page(self, port, payload):
        with self.lock:
            magic = struct.unpack(">H", payload[:2])[0] if len(payload) >= 2 else 0
            if len(payload) < REQUEST_HEADER_BYTES or magic != PAGE_MAGIC:
                self.note("dropped", port=port, bytes=len(payload))
                return
            number = self.requests_seen[port]
            self.requests_seen[port] += 1
            if port in self.silent_ports or (port, number) in self.dropped_requests:
                self.note("dropped", port=port, bytes=len(payload), request=number)
                return
            request = decode_request(payload)
            mark = len(self.unifier.trace)
            reply = self.unifier.handle(port, request)
            self.queue_words(self.unifier.trace[mark:])
            handled = len(self.entries("page")) + 1
            if handled in self.overflow_after:
                self.trace_queue.append(trace.overflow_word(self.overflow_after[handled]))
            self.note("page", port=port, page_type=request.page_type, row_group=request.row_group,
                      index=request.index, count=request.count, payload=payload.hex())
            self.outstanding[port] += 1
            self.outstanding_peak[port] = max(self.outstanding_peak[port], self.outstanding[port])
            answer = bytearray(encode_reply(reply))
            number = self.pages_seen[port]
            self.pages_seen[port] += 1
            if self.corrupt_reply == (port, number) and reply.codes:
                answer[16] ^= 0x01
            if request.page_type == PAGE_DATA:
                if self.corrupt_data_reply == (port, self.data_replies_seen[port]) and reply.codes:
                    answer[16] ^= 0x01
                self.data_replies_seen[port] += 1
            twice = self.duplicate_reply == (port, number)
        delay = self.reset_delay if request.page_type == PAGE_COLUMN_RESET else self.reply_delay
        self.queue_reply(port, bytes(answer), delay)
        if twice:
            with self.lock:
                self.outstanding[port] += 1
            self.queue_reply(port, bytes(answer), 0.0)

    def queue_reply(self, port, answer, delay):
        # Replies of a port leave in request order, as on the board: a held
        # reply holds back every later one, so a delay never reorders them.
        with self.reply_ready[port]:
            if delay == 0 and not self.reply_queue[port]:
                self.send_reply(port, answer)
                return
            due = time.monotonic() + delay
            if self.reply_queue[port]:
                due = max(due, self.reply_queue[port][-1][0])
            self.reply_queue[port].append((due, answer))
            self.reply_ready[port].notify()

    def serve_replies(self, port):
        ready = self.reply_ready[port]
        with ready:
            while self.running:
                if not self.reply_queue[port]:
                    ready.wait(0.1)
                    continue
                due, answer = self.reply_queue[port][0]
                wait = due - time.monotonic()
                if wait > 0:
                    ready.wait(wait)
                    continue
                self.reply_queue[port].popleft()
                self.send_reply(port, answer)

    def send_reply(self, port, answer):
        with self.lock:
            self.outstanding[port] -= 1
            self.replies_sent[port] += 1
            self.note("reply", port=port, page_type=answer[2], status=answer[3],
                      row_group=struct.unpack(">I", answer[4:8])[0])
        try:
            self.udp[port].sendto(answer, self.listen[port])
        except OSError:
            pass
