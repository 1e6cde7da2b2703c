# -----------------------------------------------------------------------------
# bringup.py : PHY set-up over MDIO and port addresses
# -----------------------------------------------------------------------------

import time

from .bridge import OP_REG_READ, OP_REG_WRITE, Command
from .errors import HytheError
from .registers import (MDIO_DRIVE, MDIO_INPUT, MDIO_MDC, MDIO_OUTPUT, MDIO_RESET_OFF,
                        PORT_ENABLE, port_register)

PHY_RESET_WAIT = 0.010
PAUSE_QUANTA   = 0xFFFF
MDIO_OP_WRITE  = 0b01
MDIO_OP_READ   = 0b10

# Commands are carried out one at a time, so reads of MDIO_CONTROL after each
# write hold MDC for at least 160 ns and sample MDIO at least 380 ns after
# the rising edge, however closely the commands are sent.
SPACING_READS  = 3


class Mdio:
    """Clause 22 frames through the MDIO_CONTROL register of one port."""

    def __init__(self, bridge, port):
        self.bridge = bridge
        self.address = port_register(port, "MDIO_CONTROL")
        self.port = port
        self.commands = []
        self.last = MDIO_RESET_OFF

    def edge(self, mdc, drive, output):
        value = MDIO_RESET_OFF | (MDIO_DRIVE if drive else 0) | (MDIO_OUTPUT if output else 0) \
            | (MDIO_MDC if mdc else 0)
        self.last = value
        self.commands.append((self.bridge.submit(Command(OP_REG_WRITE, self.address, value)), None))
        for _ in range(SPACING_READS):
            self.commands.append((self.bridge.submit(Command(OP_REG_READ, self.address)), value))
        return self.commands[-1][0]

    def send_bits(self, value, count):
        for bit in reversed(range(count)):
            level = (value >> bit) & 1
            self.edge(False, True, level)
            self.edge(True, True, level)

    def finish(self):
        """Wait for every command and check that each read shows the last write."""
        for command, written in self.commands:
            self.bridge.checked(self.bridge.wait(command))
            if written is not None and (command.value & 0xF) != written:
                raise HytheError(f"PORT{self.port}.MDIO_CONTROL reads {command.value:#x} "
                                 f"after {written:#x} was written")
        self.commands = []

    def frame(self, opcode, phy, register, data=0):
        self.send_bits(0xFFFF_FFFF, 32)
        self.send_bits((0b01 << 12) | (opcode << 10) | ((phy & 0x1F) << 5) | (register & 0x1F), 14)
        samples = []
        if opcode == MDIO_OP_WRITE:
            self.send_bits((0b10 << 16) | (data & 0xFFFF), 18)
        else:
            # released in the low half of the first turnaround bit, and each
            # bit sampled in the low half that follows its rising edge
            samples.append(self.edge(False, False, True))
            for _ in range(17):
                self.edge(True, False, True)
                samples.append(self.edge(False, False, True))
            self.edge(True, False, True)
        self.edge(False, False, True)
        self.finish()
        if opcode == MDIO_OP_WRITE:
            return None
        bits = [(command.value & MDIO_INPUT) != 0 for command in samples]
        if bits[0:2] != [True, False]:
            raise HytheError(f"port {self.port}: PHY {phy} gives no turnaround on a read of "
                             f"register {register:#04x}")
        return sum(int(bit) << (15 - index) for index, bit in enumerate(bits[2:]))

    def read(self, phy, register):
        return self.frame(MDIO_OP_READ, phy, register)

    def write(self, phy, register, value):
        self.frame(MDIO_OP_WRITE, phy, register, value)


def mac_words(mac):
    return (mac >> 32) & 0xFFFF, mac & 0xFFFF_FFFF


def port_writes(config):
    local_high, local_low = mac_words(config.local_mac)
    host_high, host_low = mac_words(config.host_mac)
    return [("LOCAL_MAC_HIGH", local_high), ("LOCAL_MAC_LOW", local_low),
            ("LOCAL_IP", config.local_ip), ("LOCAL_UDP", config.local_udp),
            ("HOST_MAC_HIGH", host_high), ("HOST_MAC_LOW", host_low),
            ("HOST_IP", config.host_ip), ("HOST_UDP", config.host_udp),
            ("PAUSE_QUANTA", PAUSE_QUANTA)]


# =============================================================================
# Bring-up
# =============================================================================
def bringup(bridge, board, out):
    """Every read-back as (name, value, expected), printed as it is checked."""
    checks = []

    def check(name, value, expected):
        checks.append((name, value, expected))
        mark = "ok" if value == expected else "DIFFERS"
        out(f"{name:<26} {value:#010x}  expected {expected:#010x}  {mark}")

    # PHY resets
    control = [port_register(port, "MDIO_CONTROL") for port in (0, 1)]
    bridge.write_many([(address, MDIO_RESET_OFF) for address in control])
    time.sleep(PHY_RESET_WAIT)

    # RGMII-ID delays
    delay_mask = (1 << board.rx_bit) | (1 << board.tx_bit)
    idle = []
    for config in board.ports:
        mdio = Mdio(bridge, config.number)
        register = board.phy_register
        value = mdio.read(config.phy_address, register)
        wanted = (value & ~delay_mask) | (1 << board.rx_bit)
        mdio.write(config.phy_address, register, wanted)
        check(f"PORT{config.number}.PHY{config.phy_address}.REG{register:#04x}",
              mdio.read(config.phy_address, register), wanted)
        idle.append(mdio.last)

    # Addresses, with ENABLE clear
    for config in board.ports:
        port = config.number
        writes = [("CONTROL", 0)] + port_writes(config) + [("CONTROL", PORT_ENABLE)]
        bridge.write_many([(port_register(port, name), value) for name, value in writes])
        names = ["MDIO_CONTROL"] + [name for name, _ in writes[1:]]
        expected = [idle[port]] + [value for _, value in writes[1:]]
        values = bridge.read_many([port_register(port, name) for name in names])
        for name, value, want in zip(names, values, expected):
            check(f"PORT{port}.{name}", value & 0xF if name == "MDIO_CONTROL" else value, want)
    return all(value == expected for _, value, expected in checks)
