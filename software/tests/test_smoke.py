# -----------------------------------------------------------------------------
# test_smoke.py : hythe run against a model-backed board
# -----------------------------------------------------------------------------

import json
import socket
import struct
import subprocess
import sys
import threading
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path[:0] = [str(ROOT / "model"), str(ROOT / "software")]

from hythe import counters, trace                         # noqa: E402
from hythe.pages import decode_request, encode_reply      # noqa: E402
from hythe.unifier import Unifier                         # noqa: E402

PHY_REGISTER = 0x14


# =============================================================================
# Model board
# =============================================================================
class ModelBoard:
    """Bridge on a Unix socket and two UDP ports, answered by the model."""

    def __init__(self, folder):
        self.unifier = Unifier()
        self.unifier.dispatch_count = 1000
        self.lock = threading.Lock()
        self.trace = []
        self.taken = 0
        self.walks_at_clear = 0
        self.snapshots = 0
        self.registers = {0x000: 0x48595448, 0x004: 0x43, 0x080: 0x003F1010}
        self.phy = [0x0002, 0x0002]
        self.mdio = [{"last": 0, "bits": [], "out": 1} for _ in (0, 1)]
        self.stop = False
        self.corrupt = False
        self.silent = False

        self.bridge_path = str(folder / "bridge.sock")
        self.listener = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.listener.bind(self.bridge_path)
        self.listener.listen(1)
        self.ports = []
        for port in (0, 1):
            item = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            item.bind(("127.0.0.1", 0))
            item.settimeout(0.2)
            self.ports.append(item)
        self.replies_to = [("127.0.0.1", free_udp_port()) for _ in (0, 1)]
        self.threads = [threading.Thread(target=self.serve_bridge, daemon=True)]
        self.threads += [threading.Thread(target=self.serve_port, args=(port,), daemon=True)
                         for port in (0, 1)]
        for thread in self.threads:
            thread.start()

    def board_file(self, path):
        ports = []
        for port in (0, 1):
            ports.append({"local_mac": f"02:48:59:54:48:0{port}", "local_ip": f"10.0.{port}.2",
                          "local_udp": 18516, "host_mac": f"02:48:59:54:48:8{port}",
                          "host_ip": f"10.0.{port}.1", "host_udp": 18516,
                          "send_to": f"127.0.0.1:{self.ports[port].getsockname()[1]}",
                          "listen_on": f"127.0.0.1:{self.replies_to[port][1]}",
                          "phy_address": port + 1})
        path.write_text(json.dumps({"bridge": f"unix:{self.bridge_path}", "ports": ports,
                                    "phy_delay_register": {"register": PHY_REGISTER,
                                                           "rx_bit": 1, "tx_bit": 0}}))

    def serve_port(self, port):
        while not self.stop:
            try:
                payload, _ = self.ports[port].recvfrom(1 << 16)
            except socket.timeout:
                continue
            if self.silent:
                continue
            with self.lock:
                reply = self.unifier.handle(port, decode_request(payload))
                if self.corrupt and reply.page_type == 0x82:
                    reply.codes[0] ^= 1
                    self.corrupt = False
            self.ports[port].sendto(encode_reply(reply), self.replies_to[port])

    def counts(self):
        walks = counters.walks_of(self.unifier)[self.walks_at_clear:]
        values, _ = counters.bank_chain_counters(walks)
        full = {item: 0 for item in counters.CODES}
        full.update(values)
        return full

    def words(self):
        with self.lock:
            self.trace += self.unifier.trace[self.taken:]
            self.taken = len(self.unifier.trace)

    def mdio_edge(self, port, value):
        state = self.mdio[port]
        rising = value & 1 and not state["last"] & 1
        state["last"] = value
        if not rising:
            return
        state["bits"].append((value >> 1) & 1 if value & 4 else 1)
        bits = "".join(str(bit) for bit in state["bits"])
        start = bits.find("1" * 32 + "01")
        if start < 0:
            return
        frame = bits[start + 32:]
        if len(frame) >= 14 and frame[2:4] == "10" and len(frame) >= 15:
            data = format(self.phy[port], "016b")
            position = len(frame) - 15
            state["out"] = 0 if position == 0 else int(data[position - 1]) if position <= 16 else 1
            if position >= 17:
                state["bits"] = []
        if len(frame) == 32 and frame[2:4] == "01":
            self.phy[port] = int(frame[16:], 2)
            state["bits"] = []

    def register(self, address, data=None):
        if data is None:
            if 0x200 <= address < 0x380:
                unit, offset = divmod(address - 0x200, 0x20)
                number, high = divmod(offset, 2)
                code = 16 * unit + number
                if code not in counters.CODE_INDEX:
                    return 2, 0
                if high:
                    return 0, self.latch
                value = self.counts()[code]
                self.latch = value >> 32
                return 0, value & 0xFFFF_FFFF
            if address in (0x4A, 0x6A):
                port = 0 if address == 0x4A else 1
                return 0, self.registers.get(address, 8) | (self.mdio[port]["out"] << 4)
            return 0, self.registers.get(address, 0)
        if address == 0x084 and data & 3:
            self.words()
            with self.lock:
                cleared = self.snapshots == 0
                self.trace += trace.snapshot_words(self.snapshots, 0, True, cleared, self.counts())
                self.snapshots += 1
                if data & 1:
                    self.walks_at_clear = len(self.unifier.insertions)
            return 0, None
        if address in (0x4A, 0x6A):
            self.mdio_edge(0 if address == 0x4A else 1, data)
        self.registers[address] = data
        return 0, None

    def serve_bridge(self):
        connection, _ = self.listener.accept()
        buffer = b""
        while not self.stop:
            try:
                chunk = connection.recv(1 << 16)
            except OSError:
                return
            if not chunk:
                return
            buffer += chunk
            answer = []
            while len(buffer) >= 4:
                first = struct.unpack_from("<I", buffer)[0]
                opcode = first >> 28
                length = 8 if opcode == 2 else 4
                if len(buffer) < length:
                    break
                words = struct.unpack_from(f"<{length // 4}I", buffer)
                buffer = buffer[length:]
                address = first & 0xFFFF
                if opcode == 1:
                    status, value = self.register(address)
                    answer += [(1 << 28) | (status << 24) | address, value]
                elif opcode == 2:
                    status, _ = self.register(address, words[1])
                    answer += [(2 << 28) | (status << 24) | address]
                else:
                    self.words()
                    with self.lock:
                        count = min(address, 64) * 8
                        chunk_words, self.trace = self.trace[:count], self.trace[count:]
                    groups = trace.pack_groups(chunk_words)
                    answer += [(3 << 28) | (len(groups) // 9)] + groups
            if answer:
                connection.sendall(struct.pack(f"<{len(answer)}I", *answer))


def free_udp_port():
    with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as item:
        item.bind(("127.0.0.1", 0))
        return item.getsockname()[1]


def hythe(*arguments):
    environment = {"PYTHONPATH": f"{ROOT / 'model'}:{ROOT / 'software'}", "PATH": "/usr/bin:/bin"}
    return subprocess.run([sys.executable, "-m", "hythe_host", *arguments], capture_output=True,
                          text=True, env=environment, timeout=120)


# =============================================================================
# Tests
# =============================================================================
@pytest.fixture
def model_board(tmp_path):
    item = ModelBoard(tmp_path)
    item.board_file(tmp_path / "board.json")
    yield item
    item.stop = True


@pytest.fixture
def board(model_board, tmp_path):
    return tmp_path / "board.json"


def column_file(path, groups):
    path.write_text(json.dumps({"format": "hythe-column", "name": "price", "type": "int64",
                                "row_groups": groups}))
    return path


def test_run_checks_pass(board, tmp_path):
    groups = [[5, 7, None, 5] * 100 + list(range(300)), list(range(200, 700)), [9, 7]]
    column = column_file(tmp_path / "price.json", groups)
    result = hythe("run", str(column), "--out", str(tmp_path / "run"), "--board", str(board))
    assert result.returncode == 0, result.stdout + result.stderr
    summary = json.loads((tmp_path / "run" / "summary.json").read_text())
    assert {name: item["result"] for name, item in summary["checks"].items()} == \
        {"replies": "pass", "order": "pass", "counters": "pass"}
    assert summary["row_groups"][0]["nulls"] == 100

    result = hythe("report", str(tmp_path / "run"))
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "run" / "report.csv").read_text().startswith("interval,unit,quantity")


def test_masked_order_not_run(board, tmp_path):
    column = column_file(tmp_path / "price.json", [[1, 2, 3]])
    result = hythe("run", str(column), "--out", str(tmp_path / "run"), "--board", str(board),
                   "--trace-mask", "ROW_GROUP,ERROR")
    assert result.returncode == 0, result.stdout + result.stderr
    summary = json.loads((tmp_path / "run" / "summary.json").read_text())
    assert summary["checks"]["order"]["result"] == "not run"
    result = hythe("trace", "decode", str(tmp_path / "run" / "trace.raw"), "--run",
                   str(tmp_path / "run"), "--expect-order")
    assert result.returncode == 1


def test_bringup_reads_back(board):
    result = hythe("bringup", "--board", str(board))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PORT0.LOCAL_IP" in result.stdout


def test_refused_row_group(tmp_path):
    column = column_file(tmp_path / "wide.json", [list(range(5000)), [1, 2]])
    result = hythe("pages", str(column), "--out", str(tmp_path / "pages.jsonl"))
    assert result.returncode == 3
    assert "hythe: row group 0: dictionary of 5000 values exceeds 4096" in result.stderr


def test_wrong_code_fails(model_board, board, tmp_path):
    model_board.corrupt = True
    column = column_file(tmp_path / "price.json", [[1, 2, 3, 2, 1]])
    result = hythe("run", str(column), "--out", str(tmp_path / "run"), "--board", str(board))
    assert result.returncode == 1
    assert "hythe: replies: port 0 row group 0 data 0: 1 codes differ" in result.stderr


def test_silent_port_times_out(model_board, board, tmp_path):
    model_board.silent = True
    column = column_file(tmp_path / "price.json", [[1, 2, 3]])
    result = hythe("run", str(column), "--out", str(tmp_path / "run"), "--board", str(board),
                   "--timeout", "1")
    assert result.returncode == 2
    assert "hythe: port 0: no reply in 1 s to row group 0 column_reset page 0" in result.stderr
