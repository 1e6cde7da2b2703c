# -----------------------------------------------------------------------------
# board.py : board file of ports, bridge and PHYs
# -----------------------------------------------------------------------------

import ipaddress
import json
import os
from dataclasses import dataclass

from .errors import HytheError


@dataclass
class PortConfig:
    number: int
    local_mac: int
    local_ip: int
    local_udp: int
    host_mac: int
    host_ip: int
    host_udp: int
    send_to: tuple
    listen_on: tuple
    phy_address: int


@dataclass
class Board:
    path: str
    bridge: str
    ports: list
    phy_register: int
    rx_bit: int
    tx_bit: int


# =============================================================================
# Field parsers
# =============================================================================
def parse_mac(text, what):
    parts = str(text).split(":")
    try:
        if len(parts) != 6 or any(len(part) != 2 for part in parts):
            raise ValueError
        return int("".join(parts), 16)
    except ValueError:
        raise HytheError(f"{what}: '{text}' is not six colon-separated hex bytes") from None


def parse_ip(text, what):
    try:
        return int(ipaddress.IPv4Address(str(text)))
    except ValueError:
        raise HytheError(f"{what}: '{text}' is not an IPv4 address") from None


def parse_number(value, what, limit):
    try:
        number = value if isinstance(value, int) and not isinstance(value, bool) else int(str(value), 0)
    except ValueError:
        number = -1
    if not 0 <= number <= limit:
        raise HytheError(f"{what}: {value!r} is not a number from 0 to {limit}")
    return number


def parse_endpoint(text, what):
    host, _, port = str(text).rpartition(":")
    if not host:
        raise HytheError(f"{what}: '{text}' is not ADDRESS:PORT")
    return host, parse_number(port, what, 0xFFFF)


# =============================================================================
# Board file
# =============================================================================
def load_board(path=None):
    path = path or os.environ.get("HYTHE_BOARD")
    if not path:
        raise HytheError("no board file: give --board or set HYTHE_BOARD")
    try:
        with open(path) as handle:
            record = json.load(handle)
    except (OSError, ValueError) as error:
        raise HytheError(f"board file {path}: {error}") from None
    if not isinstance(record, dict):
        raise HytheError(f"board file {path}: not a JSON object")

    def need(container, key, what):
        if key not in container:
            raise HytheError(f"board file {path}: {what} has no '{key}'")
        return container[key]

    bridge = need(record, "bridge", "the board")
    items = need(record, "ports", "the board")
    if not isinstance(items, list) or len(items) != 2 or not all(isinstance(i, dict) for i in items):
        raise HytheError(f"board file {path}: ports is not a list of two objects")

    ports = []
    for number, item in enumerate(items):
        what = f"board file {path}: ports[{number}]"
        local_ip = parse_ip(need(item, "local_ip", what), f"{what}.local_ip")
        local_udp = parse_number(need(item, "local_udp", what), f"{what}.local_udp", 0xFFFF)
        host_ip = parse_ip(need(item, "host_ip", what), f"{what}.host_ip")
        host_udp = parse_number(need(item, "host_udp", what), f"{what}.host_udp", 0xFFFF)
        send_to = (parse_endpoint(item["send_to"], f"{what}.send_to") if "send_to" in item
                   else (str(ipaddress.IPv4Address(local_ip)), local_udp))
        listen_on = (parse_endpoint(item["listen_on"], f"{what}.listen_on") if "listen_on" in item
                     else (str(ipaddress.IPv4Address(host_ip)), host_udp))
        ports.append(PortConfig(
            number=number,
            local_mac=parse_mac(need(item, "local_mac", what), f"{what}.local_mac"),
            local_ip=local_ip, local_udp=local_udp,
            host_mac=parse_mac(need(item, "host_mac", what), f"{what}.host_mac"),
            host_ip=host_ip, host_udp=host_udp,
            send_to=send_to, listen_on=listen_on,
            phy_address=parse_number(need(item, "phy_address", what), f"{what}.phy_address", 31)))

    # The delay register is an object; a bare register number with the two
    # bits beside it at the top level is also taken.
    delay = need(record, "phy_delay_register", "the board")
    holder = delay if isinstance(delay, dict) else record
    register = need(delay, "register", "phy_delay_register") if isinstance(delay, dict) else delay
    what = f"board file {path}: phy_delay_register"
    return Board(path=path, bridge=str(bridge), ports=ports,
                 phy_register=parse_number(register, what, 31),
                 rx_bit=parse_number(need(holder, "rx_bit", "phy_delay_register"), f"{what}.rx_bit", 15),
                 tx_bit=parse_number(need(holder, "tx_bit", "phy_delay_register"), f"{what}.tx_bit", 15))
