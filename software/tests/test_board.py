# -----------------------------------------------------------------------------
# test_board.py : register names, counter reads and bring-up
# -----------------------------------------------------------------------------

import json
import os
import re

import pytest

from conftest import hythe
from fake_board import PORT_BASES, PORT_REGISTERS, REGISTER_NAMES, counter_address
from hythe import counters

ADDRESS_REGISTERS = ("LOCAL_MAC_HIGH", "LOCAL_MAC_LOW", "LOCAL_IP", "LOCAL_UDP",
                     "HOST_MAC_HIGH", "HOST_MAC_LOW", "HOST_IP", "HOST_UDP")


def on_board(board, *arguments, **options):
    env = dict(os.environ, HYTHE_BOARD=str(board.path))
    return hythe(*arguments, env=env, **options)


def printed_values(result):
    values = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"\s*(\S+)\s+0x([0-9A-Fa-f]+)\s*", line)
        if match:
            values[match.group(1)] = int(match.group(2), 16)
    return values


def reads(board):
    return [item["address"] for item in board.entries("read")]


def mac_words(text):
    value = int(text.replace(":", ""), 16)
    return value >> 32, value & 0xFFFF_FFFF


def ip_word(text):
    parts = [int(item) for item in text.split(".")]
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


# =============================================================================
# Register names
# =============================================================================
def test_global_register_names(board):
    names = [name for name in REGISTER_NAMES if name != "CYCLE_COUNT"]
    result = on_board(board, "regs", "read", *names)
    assert result.returncode == 0, result.stderr
    assert reads(board) == [REGISTER_NAMES[name] for name in names]
    values = printed_values(result)
    for name, item in zip(names, board.entries("read")):
        assert values.get(name) == item["value"], name


@pytest.mark.parametrize("port", [0, 1])
def test_port_register_names(board, port):
    names = [f"PORT{port}.{name}" for name in PORT_REGISTERS]
    result = on_board(board, "regs", "read", *names)
    assert result.returncode == 0, result.stderr
    assert reads(board) == [PORT_BASES[port] + offset for offset in PORT_REGISTERS.values()]
    values = printed_values(result)
    assert values[f"PORT{port}.LOCAL_IP"] == 0x0A000002 | (port << 8)
    assert values[f"PORT{port}.HOST_MAC_LOW"] == 0x59544880 | port


def test_register_by_address(board):
    result = on_board(board, "regs", "read", "0x080")
    assert result.returncode == 0, result.stderr
    assert reads(board) == [0x080]
    assert list(printed_values(result).values()) == [0x003F1010]


def test_register_write(board):
    result = on_board(board, "regs", "write", "TRACE_CONTROL", "0x00031010")
    assert result.returncode == 0, result.stderr
    result = on_board(board, "regs", "write", "PORT1.CONTROL", "0x0")
    assert result.returncode == 0, result.stderr
    writes = [(item["address"], item["data"]) for item in board.entries("write")]
    assert writes == [(0x080, 0x00031010), (0x060, 0)]


def test_unknown_register_name(board):
    result = on_board(board, "regs", "read", "NO_SUCH_REGISTER")
    assert result.returncode == 2
    assert reads(board) == []


def test_domain_in_reset_is_retried(board):
    board.busy = {0x005: 3}
    result = on_board(board, "regs", "read", "CODES_USED")
    assert result.returncode == 0, result.stderr
    assert reads(board) == [0x005] * 4


def test_domain_in_reset_gives_up(board):
    board.busy = {0x005: 100}
    result = on_board(board, "regs", "read", "CODES_USED")
    assert result.returncode != 0
    assert reads(board) == [0x005] * 17


# =============================================================================
# Counters
# =============================================================================
def counter_pattern(counter_code):
    # Every counter has its own high and low words, so a torn pair is seen.
    return ((counter_code << 40) | (((7 * counter_code + 3) & 0xFF) << 32)
            | ((0x0101_0101 * counter_code) & 0xFFFF_FFFF))


def test_counters_json(board):
    board.counter_values = {code: counter_pattern(code) for code in counters.CODES}
    result = on_board(board, "counters", "--json")
    assert result.returncode == 0, result.stderr
    listed = json.loads(result.stdout)["counters"]
    assert len(listed) == 148
    for item in listed:
        unit, number = divmod(item["code"], 16)
        assert item["unit"] == (f"lane {unit}" if unit < 4 else f"bank {unit - 4}")
        assert item["name"] == counters.NAMES[number]
        assert item["value"] == counter_pattern(item["code"]), counters.describe(item["code"])
    assert sorted(item["code"] for item in listed) == sorted(counters.CODES)


def test_counters_latch_order(board):
    board.counter_values = {code: counter_pattern(code) for code in counters.CODES}
    result = on_board(board, "counters", "--json")
    assert result.returncode == 0, result.stderr
    last_low = None
    pairs = set()
    for item in board.entries("counter_low", "counter_high"):
        if item["kind"] == "counter_low":
            last_low = item["address"]
        else:
            assert last_low == item["address"] - 1, f"high word {item['address']:#x} " \
                                                     f"after low word {last_low}"
            pairs.add(last_low)
            last_low = None
    assert pairs == {counter_address(code) for code in counters.CODES}
    assert all(item["status"] == 0 for item in board.entries("read"))


def test_counters_table(board):
    board.counter_values = {code: counter_pattern(code) for code in counters.CODES}
    result = on_board(board, "counters")
    assert result.returncode == 0, result.stderr
    tokens = set(re.findall(r"[0-9A-Fa-fx_]+", result.stdout))
    missing = [code for code in counters.CODES
               if not {str(counter_pattern(code)), f"{counter_pattern(code):#x}",
                       f"{counter_pattern(code):x}", f"{counter_pattern(code):#014x}"} & tokens]
    assert missing == []


# =============================================================================
# Bring-up
# =============================================================================
def expected_port_values(document, port):
    item = document["ports"][port]
    local_high, local_low = mac_words(item["local_mac"])
    host_high, host_low = mac_words(item["host_mac"])
    return {"LOCAL_MAC_HIGH": local_high, "LOCAL_MAC_LOW": local_low,
            "LOCAL_IP": ip_word(item["local_ip"]), "LOCAL_UDP": item["local_udp"],
            "HOST_MAC_HIGH": host_high, "HOST_MAC_LOW": host_low,
            "HOST_IP": ip_word(item["host_ip"]), "HOST_UDP": item["host_udp"]}


def test_bringup(board):
    document = json.loads(board.path.read_text())
    result = hythe("bringup", "--board", board.path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert board.entries("ignored") == []

    for port, base in enumerate(PORT_BASES):
        writes = [item for item in board.entries("write") if base <= item["address"] < base + 0x20]
        control = [item for item in writes if item["address"] == base]
        cleared = next(item["sequence"] for item in control if not item["data"] & 1)
        enabled = next(item["sequence"] for item in control
                       if item["data"] & 1 and item["sequence"] > cleared)
        for name in ADDRESS_REGISTERS + ("PAUSE_QUANTA",):
            address = base + PORT_REGISTERS[name]
            times = [item["sequence"] for item in writes if item["address"] == address]
            assert times and all(cleared < time < enabled for time in times), f"PORT{port}.{name}"
            later = [item for item in board.entries("read")
                     if item["address"] == address and item["sequence"] > enabled]
            assert later, f"PORT{port}.{name} not read back"
        for name, value in expected_port_values(document, port).items():
            assert board.registers[base + PORT_REGISTERS[name]] == value, f"PORT{port}.{name}"
        assert board.registers[base] & 1
        assert any(item["address"] == base and item["sequence"] > enabled
                   for item in board.entries("read"))

    # one printed line for each value read back, with the value expected
    text = result.stdout.lower()
    for port in (0, 1):
        for value in expected_port_values(document, port).values():
            assert re.search(rf"0x0*{value:x}\b", text), f"{value:#x} not printed"
    assert len(result.stdout.splitlines()) >= 2 * (len(ADDRESS_REGISTERS) + 2)


def test_bringup_phy_delays(board):
    result = hythe("bringup", "--board", board.path)
    assert result.returncode == 0, result.stdout + result.stderr
    for phy in board.phys:
        assert phy.registers[board.delay_register] == 0x0C80
        kinds = [(kind, register) for kind, register, _ in phy.frames]
        write = kinds.index(("write", board.delay_register))
        assert ("read", board.delay_register) in kinds[:write]
        assert ("read", board.delay_register) in kinds[write + 1:]
        assert not [item for item in phy.frames if item[0] != "read" and item[0] != "write"]


def test_bringup_waits_after_phy_reset(board):
    result = hythe("bringup", "--board", board.path)
    assert result.returncode == 0, result.stdout + result.stderr
    for base in PORT_BASES:
        mdio = [item for item in board.entries("write") if item["address"] == base + 0x0A]
        release = next(item for item in mdio if item["data"] & 0x8)
        first_edge = next(item for item in mdio
                          if item["data"] & 0x1 and item["sequence"] > release["sequence"])
        assert first_edge["time"] - release["time"] >= 0.010


def test_bringup_read_back_differs(board):
    board.read_xor = {PORT_BASES[1] + PORT_REGISTERS["HOST_UDP"]: 0x1}
    result = hythe("bringup", "--board", board.path)
    assert result.returncode == 1


def test_bringup_board_from_environment(board):
    result = on_board(board, "bringup")
    assert result.returncode == 0, result.stdout + result.stderr
    assert board.registers[PORT_BASES[0] + PORT_REGISTERS["LOCAL_UDP"]] == 0x5000


def test_bridge_not_there(board, tmp_path):
    document = json.loads(board.path.read_text())
    document["bridge"] = f"unix:{tmp_path / 'absent.sock'}"
    path = tmp_path / "board.json"
    path.write_text(json.dumps(document))
    result = hythe("regs", "read", "ID", env=dict(os.environ, HYTHE_BOARD=str(path)))
    assert result.returncode == 2
    assert all(line.startswith("hythe:") for line in result.stderr.splitlines() if line)
