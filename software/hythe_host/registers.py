# -----------------------------------------------------------------------------
# registers.py : register map, port registers and counter addresses
# -----------------------------------------------------------------------------

from hythe import counters
from hythe.constants import LANES

from .errors import HytheError

# =============================================================================
# Register map
# =============================================================================
REGISTERS = {
    "ID":                0x000,
    "VERSION":           0x001,
    "CONTROL":           0x002,
    "DOMAIN_RESET":      0x003,
    "STATUS":            0x004,
    "CODES_USED":        0x005,
    "DISPATCH_COUNT":    0x006,
    "VALUES_RETIRED":    0x007,
    "ECC_CORRECTED":     0x008,
    "ECC_UNCORRECTABLE": 0x009,
    "WALK_STEPS":        0x00A,
    "DISPATCH_STALLS":   0x00B,
    "INJECT":            0x00C,
    "CYCLE_COUNT":       0x00D,
    "TRACE_CONTROL":     0x080,
    "TRACE_WRITTEN":     0x081,
    "TRACE_DROPPED":     0x082,
    "TRACE_LEVEL":       0x083,
    "COUNTER_CONTROL":   0x084,
}

PORT_BASE = (0x040, 0x060)

PORT_REGISTERS = {
    "CONTROL":           0x00,
    "LOCAL_MAC_HIGH":    0x01,
    "LOCAL_MAC_LOW":     0x02,
    "LOCAL_IP":          0x03,
    "LOCAL_UDP":         0x04,
    "HOST_MAC_HIGH":     0x05,
    "HOST_MAC_LOW":      0x06,
    "HOST_IP":           0x07,
    "HOST_UDP":          0x08,
    "PAUSE_QUANTA":      0x09,
    "MDIO_CONTROL":      0x0A,
    "FRAMES_COMMITTED":  0x10,
    "FRAMES_CRC_ERROR":  0x11,
    "FRAMES_FILTERED":   0x12,
    "FRAMES_OVERFLOW":   0x13,
    "FRAMES_SENT":       0x14,
    "PAUSE_SENT":        0x15,
    "FIFO_PEAK":         0x16,
    "PAGES_BAD":         0x17,
    "ROW_GROUPS_FAILED": 0x18,
}

COUNTER_BASE = 0x200

STATUS_ENGINE_IDLE = 1 << 6

PORT_ENABLE       = 1 << 0
MDIO_MDC          = 1 << 0
MDIO_OUTPUT       = 1 << 1
MDIO_DRIVE        = 1 << 2
MDIO_RESET_OFF    = 1 << 3
MDIO_INPUT        = 1 << 4

COUNTER_CLEAR     = 1 << 0
COUNTER_SNAPSHOT  = 1 << 1

TRACE_SOURCES = ("DISPATCH", "INSERT", "ROW_GROUP", "DATA_PAGE", "ERROR", "TIMESTAMP")
TIMESTAMP_PERIOD = 16


def port_register(port, name):
    return PORT_BASE[port] + PORT_REGISTERS[name]


def counter_address(counter_code):
    """Address of the low word; the high word is the next address."""
    unit, number = divmod(counter_code, 16)
    return COUNTER_BASE + 0x20 * unit + 2 * number


def trace_control(sources, snapshot_period, timestamp_period=TIMESTAMP_PERIOD):
    mask = sum(1 << TRACE_SOURCES.index(name) for name in sources)
    return (mask << 16) | ((snapshot_period & 0x1F) << 8) | (timestamp_period & 0x1F)


def unit_name(unit):
    return f"lane {unit}" if unit < LANES else f"bank {unit - LANES}"


# =============================================================================
# Names and addresses
# =============================================================================
def names_by_address():
    names = {address: name for name, address in REGISTERS.items()}
    for port in (0, 1):
        for name, offset in PORT_REGISTERS.items():
            names[PORT_BASE[port] + offset] = f"PORT{port}.{name}"
    for counter_code in counters.CODES:
        unit, number = divmod(counter_code, 16)
        where = f"LANE{unit}" if unit < LANES else f"BANK{unit - LANES}"
        names[counter_address(counter_code)] = f"{where}.{counters.NAMES[number]}"
        names[counter_address(counter_code) + 1] = f"{where}.{counters.NAMES[number]}_HIGH"
    return names


NAMES = names_by_address()
ADDRESSES = {name: address for address, name in NAMES.items()}


def resolve(text):
    """Address and printed name of a register given by name or hex address."""
    upper = text.upper()
    if upper in ADDRESSES:
        return ADDRESSES[upper], upper
    if upper.startswith("0X"):
        try:
            address = int(text, 16)
        except ValueError:
            address = -1
        if 0 <= address <= 0xFFFF:
            return address, f"0x{address:03x}"
    raise HytheError(f"no register named '{text}'")


