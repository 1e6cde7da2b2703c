# -----------------------------------------------------------------------------
# test_fake_board.py : the fake board against the interface
# -----------------------------------------------------------------------------

import socket
import struct

import expect
from hythe import counters, trace
from hythe.pages import decode_reply


class Bridge:
    def __init__(self, board):
        self.handle = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.handle.connect(board.bridge_path)
        self.handle.settimeout(2)

    def words(self, count):
        data = b""
        while len(data) < 4 * count:
            chunk = self.handle.recv(4 * count - len(data))
            if not chunk:
                raise ConnectionError("bridge closed")
            data += chunk
        return list(struct.unpack(f"<{count}I", data))

    def send(self, *words):
        self.handle.sendall(b"".join(struct.pack("<I", item) for item in words))

    def read(self, address):
        self.send((0x1 << 28) | address)
        header, value = self.words(2)
        return (header >> 24) & 0xF, value

    def write(self, address, data):
        self.send((0x2 << 28) | address, data)
        return (self.words(1)[0] >> 24) & 0xF


def mdio_read(bridge, base, phy, register):
    """Clause 22 read by MDIO_CONTROL writes, sampling after each rising edge."""
    control = base + 0x0A
    bits = [1] * 32 + [0, 1, 1, 0] + [(phy >> (4 - k)) & 1 for k in range(5)] \
        + [(register >> (4 - k)) & 1 for k in range(5)]
    for bit in bits:
        bridge.write(control, 0x8 | 0x4 | (bit << 1))
        bridge.write(control, 0x8 | 0x4 | (bit << 1) | 1)
    sampled = []
    for _ in range(18):
        bridge.write(control, 0x8)
        bridge.write(control, 0x8 | 1)
        sampled.append((bridge.read(control)[1] >> 4) & 1)
    data = 0
    for bit in sampled[1:17]:
        data = (data << 1) | bit
    return sampled[0], data


def test_registers(board):
    bridge = Bridge(board)
    assert bridge.read(0x000) == (0, 0x48595448)
    assert bridge.read(0x0FF)[0] == 2
    assert bridge.write(0x043, 0x7F000001) == 0
    assert bridge.read(0x043) == (0, 0x0A000002)
    assert bridge.write(0x040, 0) == 0
    assert bridge.write(0x043, 0x7F000001) == 0
    assert bridge.read(0x043) == (0, 0x7F000001)
    board.busy = {0x005: 1}
    assert bridge.read(0x005)[0] == 1 and bridge.read(0x005)[0] == 0


def test_counter_latch(board):
    board.counter_values = {code: (code << 32) | code for code in counters.CODES}
    bridge = Bridge(board)
    low = bridge.read(0x200 + 0x20 * 5 + 2 * 3)
    assert low == (0, 16 * 5 + 3)
    assert bridge.read(0x200 + 1)[1] == 16 * 5 + 3
    assert bridge.read(0x200 + 0x20 * 2 + 2 * 11)[0] == 2


def test_trace_read(board):
    words = [trace.timestamp_word(k) for k in range(20)]
    board.trace_queue.extend(words)
    bridge = Bridge(board)
    bridge.send((0x3 << 28) | 2)
    header = bridge.words(1)[0]
    assert header & 0xFFFF == 2
    readout = bridge.words(18)
    bridge.send((0x3 << 28) | 8)
    header = bridge.words(1)[0]
    readout += bridge.words(9 * (header & 0xFFFF))
    assert header & 0xFFFF == 1
    assert trace.unpack_groups(readout) == words
    bridge.send((0x3 << 28) | 8)
    assert bridge.words(1)[0] & 0xFFFF == 0


def test_mdio_frames(board):
    bridge = Bridge(board)
    turnaround, data = mdio_read(bridge, 0x060, board.phys[1].address, board.delay_register)
    assert turnaround == 0 and data == 0x0C02
    assert board.phys[1].frames == [("read", board.delay_register, 0x0C02)]


def test_pages_answered(board):
    with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as handle:
        handle.bind(board.listen[0])
        handle.settimeout(2)
        handle.sendto(expect.column_reset(), board.udp[0].getsockname())
        reply = decode_reply(handle.recv(2048))
    assert (reply.page_type, reply.status, reply.info) == (0x83, 0, 0)
