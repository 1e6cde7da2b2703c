#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_crossings.py : reset-domain crossings in the gate-level netlist
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict
from itertools import combinations
from pathlib import Path

CROSSING_FOUND = 1
CANNOT_RUN = 2
EXAMPLES = 3


class CheckError(Exception):
    pass


# =============================================================================
# Cell library
# =============================================================================
# Yosys gates after techmap. Every pin of a gate other than Y is an input.
GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
         "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_",
         "$_OAI4_"}

# ECP5 flip-flops that the I/O wrappers instantiate: clock, asynchronous
# preset or clear, and enable pins.
PRIMITIVE_FLOPS = {
    "FD1P3BX":  ("CK", "PD", "SP"),
    "FD1P3DX":  ("CK", "CD", "SP"),
    "IFS1P3BX": ("SCLK", "PD", "SP"),
    "IFS1P3DX": ("SCLK", "CD", "SP"),
    "OFS1P3BX": ("SCLK", "PD", "SP"),
    "OFS1P3DX": ("SCLK", "CD", "SP"),
}

# Gate functions on truth tables held as integers, one bit per state.
GATE_FUNCTIONS = {
    "$_BUF_":    lambda p, full: p["A"],
    "$_NOT_":    lambda p, full: full ^ p["A"],
    "$_AND_":    lambda p, full: p["A"] & p["B"],
    "$_NAND_":   lambda p, full: full ^ (p["A"] & p["B"]),
    "$_OR_":     lambda p, full: p["A"] | p["B"],
    "$_NOR_":    lambda p, full: full ^ (p["A"] | p["B"]),
    "$_XOR_":    lambda p, full: p["A"] ^ p["B"],
    "$_XNOR_":   lambda p, full: full ^ p["A"] ^ p["B"],
    "$_ANDNOT_": lambda p, full: p["A"] & (full ^ p["B"]),
    "$_ORNOT_":  lambda p, full: p["A"] | (full ^ p["B"]),
    "$_MUX_":    lambda p, full: (p["A"] & (full ^ p["S"])) | (p["B"] & p["S"]),
    "$_NMUX_":   lambda p, full: full ^ ((p["A"] & (full ^ p["S"])) | (p["B"] & p["S"])),
    "$_AOI3_":   lambda p, full: full ^ ((p["A"] & p["B"]) | p["C"]),
    "$_OAI3_":   lambda p, full: full ^ ((p["A"] | p["B"]) & p["C"]),
    "$_AOI4_":   lambda p, full: full ^ ((p["A"] & p["B"]) | (p["C"] & p["D"])),
    "$_OAI4_":   lambda p, full: full ^ ((p["A"] | p["B"]) & (p["C"] | p["D"])),
}
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "LOCK", "INTLOCK", "REFCLK", "CLKINTFB")
OTHER_CELLS = {"$mem_v2", "DP16KD", "EHXPLLL", "BB", "DELAYG", "IDDRX1F", "ODDRX1F",
               "$scopeinfo"}


# Clock, asynchronous set or reset pins as (pin, active level, value), and the
# other inputs of a Yosys flop gate. The letters after the name give the
# polarities, as in $_DFFE_PN0P_.
def flop_pins(kind):
    letters = kind.strip("_").split("_")[-1]
    if kind.startswith("$_DFF_"):
        resets = (("R", letters[1] == "P", letters[2] == "1"),) if len(letters) == 3 else ()
        return "C", resets, ("D",)
    if kind.startswith("$_DFFE_"):
        resets = (("R", letters[1] == "P", letters[2] == "1"),) if len(letters) == 4 else ()
        return "C", resets, ("D", "E")
    if kind.startswith(("$_SDFF_", "$_SDFFE_", "$_SDFFCE_")):
        return "C", (), ("D", "E", "R")
    if kind.startswith(("$_DFFSR_", "$_DFFSRE_")):
        return "C", (("S", letters[1] == "P", True), ("R", letters[2] == "P", False)), ("D", "E")
    return None


def known(kind):
    return kind in GATES or kind in PRIMITIVE_FLOPS or kind in OTHER_CELLS or \
        flop_pins(kind) is not None


def scope_of(name):
    return re.sub(r"\[\d+\]$", "", name).rpartition(".")[0]


# Flattening names an internal net after its instance, as in
# $port[0].rgmii.rx_mac.byte_count$450 or $flatten\host.$csr.port_config$425.
def internal_scope(name):
    if name.startswith("$flatten\\"):
        return name.removeprefix("$flatten\\").split(".$")[0].replace("\\", "")
    match = re.match(r"^\$([^$:]+)\$\d+$", name)
    return scope_of(match[1]) if match else None


def is_reset_name(name):
    base = re.sub(r"\[\d+\]$", "", name).rpartition(".")[2]
    return "reset" in base or base.endswith("_n")


def parameter_bits(cell, name, count):
    value = str(cell["parameters"].get(name, "0")).strip()
    return [value[-1 - index] == "1" if index < len(value) else False for index in range(count)]


def number(cell, name):
    return int(str(cell["parameters"][name]), 2)


def pins(cell, name):
    return cell["connections"].get(name, [])


def single(cell, name):
    bits = pins(cell, name)
    return bits[0] if bits else "0"


def constant(bit):
    return isinstance(bit, str)


# =============================================================================
# Netlist
# =============================================================================
class Flop:
    def __init__(self, cell, clock, q_bits, data_bits, resets=(), memory=False):
        self.cell = cell
        self.clock = clock
        self.q_bits = q_bits
        self.data_bits = data_bits
        for bit, active_high, _ in resets:
            if constant(bit) and (bit == "1") == active_high:
                raise CheckError(f"flop {cell} is held in reset by a constant")
        self.reset_pins = tuple(pin for pin in resets if not constant(pin[0]))
        self.resets = tuple(bit for bit, _, _ in self.reset_pins)
        self.memory = memory
        self.stage = False
        self.d_bit = None
        self.d_input = data_bits[0] if data_bits else "0"
        self.enable = None
        self.unenabled = []
        self.name = cell


class Netlist:
    def __init__(self, path, top):
        try:
            document = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        modules = document.get("modules", {})
        if top not in modules:
            raise CheckError(f"netlist {path} has no module {top}")
        module = modules[top]
        self.cells = module.get("cells", {})
        if not self.cells:
            raise CheckError(f"module {top} of {path} has no cells")
        unknown = sorted({cell["type"] for cell in self.cells.values() if not known(cell["type"])})
        if unknown:
            raise CheckError("unknown cell types: " + ", ".join(unknown))

        self.names = defaultdict(list)
        self.scopes = defaultdict(set)
        for name, net in module.get("netnames", {}).items():
            hidden = 1 if net.get("hide_name") or "$" in name else 0
            scope = internal_scope(name) if hidden else scope_of(name)
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if constant(bit):
                    continue
                self.names[bit].append((hidden, name if width == 1 else f"{name}[{index}]"))
                if scope is not None:
                    self.scopes[bit].add(scope)

        self.inputs = {}
        for name, port in module.get("ports", {}).items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                if port["direction"] in ("input", "inout") and not constant(bit):
                    self.inputs[bit] = name if width == 1 else f"{name}[{index}]"

        self.flops = []
        self.q_flop = {}
        self.comb = {}
        self.fanout = defaultdict(list)
        self.hard = {}
        self.buffers = {}
        self.gates = {}
        for name, cell in self.cells.items():
            self.add_cell(name, cell)
        if not [flop for flop in self.flops if not flop.memory]:
            raise CheckError(f"module {top} of {path} has no flip-flops")
        for flop in self.flops:
            for bit in flop.q_bits:
                if bit in self.q_flop or bit in self.comb:
                    raise CheckError(f"net {self.net_name(bit)} has more than one driver")
                self.q_flop[bit] = flop
            flop.name = self.flop_name(flop)

    # -------------------------------------------------------------------------
    # Cells
    # -------------------------------------------------------------------------
    def connect(self, output, inputs):
        if constant(output):
            return
        if output in self.comb:
            raise CheckError(f"net {self.net_name(output)} has more than one driver")
        inputs = [bit for bit in inputs if not constant(bit)]
        self.comb[output] = inputs
        for bit in inputs:
            self.fanout[bit].append(output)

    def add_cell(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        if kind in GATES:
            inputs = [bit for pin, bits in connections.items() if pin != "Y" for bit in bits]
            self.connect(single(cell, "Y"), inputs)
            self.gates[single(cell, "Y")] = (kind, {pin: bits[0] for pin, bits in connections.items()
                                                     if pin != "Y"})
            if kind in ("$_BUF_", "$_NOT_"):
                self.buffers[single(cell, "Y")] = single(cell, "A")
        elif flop_pins(kind) is not None:
            clock, resets, others = flop_pins(kind)
            self.add_flop(name, single(cell, clock), pins(cell, "Q"),
                          [bit for pin in others for bit in pins(cell, pin)],
                          [(single(cell, pin), active, value) for pin, active, value in resets],
                          single(cell, "D"), "E" not in connections)
            if "E" in connections:
                self.flops[-1].enable = (single(cell, "E"), kind.strip("_")[-1] == "P")
            # The synchronous reset of $_SDFFE_ acts without its enable.
            if kind.startswith("$_SDFFE_"):
                self.flops[-1].unenabled = pins(cell, "R")
        elif kind in PRIMITIVE_FLOPS:
            clock, reset, enable = PRIMITIVE_FLOPS[kind]
            enabled = single(cell, enable) == "1"
            self.add_flop(name, single(cell, clock), pins(cell, "Q"),
                          pins(cell, "D") + ([] if enabled else pins(cell, enable)),
                          [(single(cell, reset), True, reset == "PD")], single(cell, "D"), enabled)
            if not enabled:
                self.flops[-1].enable = (single(cell, enable), True)
        elif kind in ("IDDRX1F", "ODDRX1F"):
            if single(cell, "RST") != "0":
                raise CheckError(f"{kind} {name} has a reset, which the check does not handle")
            outputs = pins(cell, "Q0") + pins(cell, "Q1") if kind == "IDDRX1F" else pins(cell, "Q")
            data = pins(cell, "D") if kind == "IDDRX1F" else pins(cell, "D0") + pins(cell, "D1")
            self.flops.append(Flop(name, single(cell, "SCLK"), outputs, data))
        elif kind == "BB":
            self.connect(single(cell, "O"), [single(cell, "B")])
            self.buffers[single(cell, "O")] = single(cell, "B")
            self.gates[single(cell, "O")] = ("$_BUF_", {"A": single(cell, "B")})
        elif kind == "DELAYG":
            self.connect(single(cell, "Z"), [single(cell, "A")])
            self.buffers[single(cell, "Z")] = single(cell, "A")
            self.gates[single(cell, "Z")] = ("$_BUF_", {"A": single(cell, "A")})
        elif kind == "EHXPLLL":
            for pin in PLL_OUTPUTS:
                for bit in pins(cell, pin):
                    self.hard[bit] = f"{name}.{pin}"
        elif kind == "DP16KD":
            self.add_block_ram(name, cell)
        elif kind == "$mem_v2":
            self.add_memory(name, cell)

    def add_flop(self, name, clock, q_bits, data, resets, d_bit, enabled):
        flop = Flop(name, clock, q_bits, data, resets)
        flop.d_input = d_bit
        flop.d_bit = d_bit if enabled else None
        self.flops.append(flop)

    def add_block_ram(self, name, cell):
        asynchronous = str(cell["parameters"].get("RESETMODE", "SYNC")).strip() == "ASYNC"
        for side in ("A", "B"):
            if asynchronous and single(cell, f"RST{side}") != "0":
                raise CheckError(f"DP16KD {name} has an asynchronous reset on port {side}, "
                                 "which the check does not handle")
            sinks = [bit for pin, bits in cell["connections"].items()
                     if pin.startswith(("AD" + side, "DI" + side, "CE" + side, "OCE" + side,
                                        "WE" + side, "CS" + side, "RST" + side))
                     for bit in bits]
            outputs = [bit for pin, bits in cell["connections"].items()
                       if pin.startswith("DO" + side) for bit in bits]
            self.flops.append(Flop(f"{name}.{side}", single(cell, f"CLK{side}"), outputs, sinks,
                                   memory=True))

    def add_memory(self, name, cell):
        width = number(cell, "WIDTH")
        address = number(cell, "ABITS")
        reads = number(cell, "RD_PORTS")
        writes = number(cell, "WR_PORTS")
        clocked = parameter_bits(cell, "RD_CLK_ENABLE", reads)
        for port in range(reads):
            data = pins(cell, "RD_DATA")[port * width:(port + 1) * width]
            addresses = pins(cell, "RD_ADDR")[port * address:(port + 1) * address]
            if pins(cell, "RD_ARST")[port] != "0":
                raise CheckError(f"memory {name} has an asynchronous read reset, "
                                 "which the check does not handle")
            if clocked[port]:
                sinks = addresses + [pins(cell, "RD_EN")[port], pins(cell, "RD_SRST")[port]]
                self.flops.append(Flop(f"{name}.read{port}", pins(cell, "RD_CLK")[port], data,
                                       sinks, memory=True))
            else:
                for bit in data:
                    self.connect(bit, addresses)
        for port in range(writes):
            sinks = pins(cell, "WR_EN")[port * width:(port + 1) * width] + \
                pins(cell, "WR_ADDR")[port * address:(port + 1) * address] + \
                pins(cell, "WR_DATA")[port * width:(port + 1) * width]
            self.flops.append(Flop(f"{name}.write{port}", pins(cell, "WR_CLK")[port], [], sinks,
                                   memory=True))

    # -------------------------------------------------------------------------
    # Paths with one net held
    # -------------------------------------------------------------------------
    def held_values(self, bit, value):
        held = {bit: value}
        work = [bit]
        while work:
            net = work.pop()
            for output in self.fanout.get(net, ()):
                if output in held or output not in self.gates:
                    continue
                results = {result for result, _ in self.gate_table(output, held)}
                if len(results) == 1:
                    held[output] = results.pop()
                    work.append(output)
        return held

    # Every value of a gate over the nets that are not held, with the values
    # of those nets. A net on two pins of a gate is one variable.
    def gate_table(self, output, held):
        kind, pins = self.gates[output]
        free = sorted({bit for bit in pins.values() if not constant(bit) and bit not in held},
                      key=str)
        rows = []
        for state in range(1 << len(free)):
            values = {bit: state >> index & 1 for index, bit in enumerate(free)}
            inputs = {}
            for pin, bit in pins.items():
                if constant(bit):
                    inputs[pin] = 1 if bit == "1" else 0
                else:
                    inputs[pin] = held[bit] if bit in held else values[bit]
            rows.append((GATE_FUNCTIONS[kind](inputs, 1), values))
        return rows

    def effective(self, output, bit, held):
        rows = {tuple(sorted(values.items(), key=lambda item: str(item[0]))): result
                for result, values in self.gate_table(output, held)}
        for row, result in rows.items():
            flipped = tuple((net, value ^ 1 if net == bit else value) for net, value in row)
            if rows[flipped] != result:
                return True
        return False

    def reached(self, starts, held):
        seen = set(starts)
        work = list(starts)
        while work:
            bit = work.pop()
            for output in self.fanout.get(bit, ()):
                if output in seen or output in held:
                    continue
                if output in self.gates and not self.effective(output, bit, held):
                    continue
                seen.add(output)
                work.append(output)
        return seen

    def bit_named(self, name):
        if not hasattr(self, "by_name"):
            self.by_name = {entry[1]: bit for bit, entries in self.names.items()
                            for entry in entries}
        if name not in self.by_name:
            raise CheckError(f"no net is named {name}")
        return self.by_name[name]

    # -------------------------------------------------------------------------
    # Names
    # -------------------------------------------------------------------------
    def net_name(self, bit, reset=True):
        if constant(bit):
            return f"constant {bit}"
        if bit in self.inputs:
            return self.inputs[bit]
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        return min(names, key=lambda entry: (entry[0], reset and not is_reset_name(entry[1]),
                                             entry[1].count("."), len(entry[1]), entry[1]))[1]

    # The output of a register also carries the names of the ports that it
    # drives, so the name is taken from the instance that holds its D logic.
    def flop_name(self, flop):
        if flop.memory or not flop.q_bits:
            return flop.cell
        names = self.names.get(flop.q_bits[0])
        if not names:
            return flop.cell
        scopes = set()
        if not constant(flop.d_input):
            scopes = set(self.scopes.get(flop.d_input, ()))
            if not scopes:
                for bit in self.comb.get(flop.d_input, ()):
                    scopes |= self.scopes.get(bit, set())
        return min(names, key=lambda entry: (entry[0], scope_of(entry[1]) not in scopes,
                                             -entry[1].count("."), len(entry[1]), entry[1]))[1]

    def root(self, bit):
        seen = set()
        while bit in self.buffers and bit not in seen:
            seen.add(bit)
            bit = self.buffers[bit]
        return bit


# =============================================================================
# Reset sources
# =============================================================================
# The assertion sources of a reset are found by tracing its logic back to
# inputs, PLL outputs and registers, and through synchronizer stages to their
# own resets. Each reset is then evaluated over every state of all those
# sources, so that resets combined with OR, which assert only together, are
# judged by their function and not by their wiring.
MAXIMUM_SOURCES = 22


class Resets:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}
        for flop in netlist.flops:
            flop.reset_key = tuple(sorted({netlist.root(bit) for bit in flop.resets}))
        self.find_stages()
        self.keys = sorted({flop.reset_key for flop in netlist.flops if flop.resets})
        self.variables = sorted(set().union(*[self.of_key(key) for key in self.keys]) if self.keys
                                else set())
        if len(self.variables) > MAXIMUM_SOURCES:
            raise CheckError(f"{len(self.variables)} reset sources, more than the "
                             f"{MAXIMUM_SOURCES} whose states can be enumerated")
        self.evaluate()

    def find_stages(self):
        netlist = self.netlist
        candidates = [flop for flop in netlist.flops if flop.resets and flop.d_bit is not None]
        changed = True
        while changed:
            changed = False
            for flop in candidates:
                if flop.stage:
                    continue
                previous = netlist.q_flop.get(flop.d_bit)
                if constant(flop.d_bit) or (
                        previous is not None and previous.stage
                        and previous.reset_key == flop.reset_key
                        and netlist.root(previous.clock) == netlist.root(flop.clock)):
                    flop.stage = True
                    changed = True

    # -------------------------------------------------------------------------
    # Sources by wiring
    # -------------------------------------------------------------------------
    def source_name(self, net):
        netlist = self.netlist
        if net in netlist.inputs:
            return f"input {netlist.inputs[net]}"
        if net in netlist.hard:
            return f"hard cell {netlist.hard[net]}"
        if net in netlist.q_flop:
            flop = netlist.q_flop[net]
            if not flop.stage:
                return ("memory " if flop.memory else "register ") + flop.name
        if net in netlist.comb and net not in netlist.gates:
            return f"memory read {netlist.net_name(net)}"
        return None

    def of_key(self, key):
        found = frozenset()
        for bit in key:
            found |= self.of_net(bit)
        return found

    def of_net(self, bit):
        if bit in self.cache:
            return self.cache[bit]
        self.cache[bit] = frozenset()
        netlist = self.netlist
        found = set()
        stack = [bit]
        seen = {bit}
        while stack:
            net = stack.pop()
            name = self.source_name(net)
            if name:
                found.add(name)
            if net in netlist.q_flop:
                found |= self.of_key(netlist.q_flop[net].resets)
            elif net in netlist.gates:
                for driver in netlist.comb[net]:
                    if driver not in seen:
                        seen.add(driver)
                        stack.append(driver)
            elif not name:
                raise CheckError(f"reset net {netlist.net_name(net)} has no driver")
        self.cache[bit] = frozenset(found)
        return self.cache[bit]

    # -------------------------------------------------------------------------
    # Reset functions
    # -------------------------------------------------------------------------
    def evaluate(self):
        count = len(self.variables)
        self.full = (1 << (1 << count)) - 1
        self.columns = {}
        for index, name in enumerate(self.variables):
            block = (1 << (1 << index)) - 1
            pattern = 0
            for start in range(1 << index, 1 << count, 2 << index):
                pattern |= block << start
            self.columns[name] = pattern
        self.values = {}
        self.asserted = {key: self.key_asserted(key) for key in self.keys}
        released = self.full
        for mask in self.asserted.values():
            released &= self.full ^ mask
        if not released:
            raise CheckError("no state of the reset sources releases every reset")
        self.idle = (released & -released).bit_length() - 1

    def key_asserted(self, key):
        flop = next(flop for flop in self.netlist.flops if flop.reset_key == key)
        return self.flop_asserted(flop)

    def flop_asserted(self, flop):
        mask = 0
        for bit, active_high, _ in flop.reset_pins:
            value = self.value(bit)
            mask |= value if active_high else self.full ^ value
        return mask

    def value(self, bit):
        if constant(bit):
            return self.full if bit == "1" else 0
        if bit in self.values:
            return self.values[bit]
        self.values[bit] = None
        netlist = self.netlist
        name = self.source_name(bit)
        if bit in netlist.q_flop:
            flop = netlist.q_flop[bit]
            result = self.columns[name] if name else self.released_value(flop)
            # Pins are applied in order, so a clear listed last wins over a set.
            for pin_bit, active_high, reset_value in flop.reset_pins:
                asserted = self.value(pin_bit)
                if asserted is None:
                    raise CheckError(f"reset logic at {netlist.net_name(pin_bit)} is a loop")
                asserted = asserted if active_high else self.full ^ asserted
                result = (result & (self.full ^ asserted)) | (self.full & asserted if reset_value
                                                             else 0)
        elif name:
            result = self.columns[name]
        else:
            kind, pins = netlist.gates[bit]
            inputs = {pin: self.value(driver) for pin, driver in pins.items()}
            if any(value is None for value in inputs.values()):
                raise CheckError(f"reset logic at {netlist.net_name(bit)} is a loop")
            result = GATE_FUNCTIONS[kind](inputs, self.full)
        self.values[bit] = result
        return result

    def released_value(self, flop):
        while not constant(flop.d_bit):
            flop = self.netlist.q_flop[flop.d_bit]
        return self.full if flop.d_bit == "1" else 0

    # -------------------------------------------------------------------------
    # Questions
    # -------------------------------------------------------------------------
    # A PLL that has lost lock gives no trustworthy edges, so the states in
    # which the PLL of the shared clock is unlocked are left out.
    def clock_valid(self, clock):
        source = self.netlist.hard.get(clock)
        lock = f"hard cell {source.rsplit('.', 1)[0]}.LOCK" if source else None
        if lock not in self.columns:
            return self.full
        column = self.columns[lock]
        return column if self.idle >> self.variables.index(lock) & 1 else self.full ^ column

    def crossing_states(self, source_key, sink_key, clock, source_clock=None):
        states = self.asserted[source_key] & self.clock_valid(clock)
        if sink_key:
            states &= self.full ^ self.asserted[sink_key]
        if source_clock is not None:
            states &= self.clock_valid(source_clock)
        return states

    def crosses(self, source_key, sink_key, clock, source_clock=None):
        return bool(self.crossing_states(source_key, sink_key, clock, source_clock))

    def flipped(self, names):
        state = self.idle
        for name in names:
            state ^= 1 << self.variables.index(name)
        return state

    def smallest_sets(self, mask, limit=3):
        found = []
        for size in range(1, limit + 1):
            for names in combinations(self.variables, size):
                if any(set(known) <= set(names) for known in found):
                    continue
                if mask >> self.flipped(names) & 1:
                    found.append(names)
        return found

    def describe(self, key):
        sets = self.smallest_sets(self.asserted[key])
        return ["  and ".join(names) for names in sets]

    def witnesses(self, source_key, sink_key, clock, source_clock=None):
        states = self.crossing_states(source_key, sink_key, clock, source_clock)
        return self.smallest_sets(states) or self.smallest_sets(states, len(self.variables))[:1]


# =============================================================================
# Crossings
# =============================================================================
class Group:
    def __init__(self):
        self.sinks = {}
        self.sink_flops = set()
        self.sources = set()
        self.key = None
        self.sink_key = None
        self.sink_clock = None


def propagate(netlist):
    labels = defaultdict(dict)
    work = []
    for flop in netlist.flops:
        if not flop.resets:
            continue
        label = (netlist.root(flop.clock), flop.reset_key)
        for bit in flop.q_bits:
            if not constant(bit) and label not in labels[bit]:
                labels[bit][label] = flop
                work.append(bit)
    while work:
        bit = work.pop()
        here = labels[bit]
        for output in netlist.fanout.get(bit, ()):
            there = labels[output]
            grown = False
            for label, example in here.items():
                if label not in there:
                    there[label] = example
                    grown = True
            if grown:
                work.append(output)
    return labels


def find_crossings(netlist, resets):
    labels = propagate(netlist)
    crossings = defaultdict(Group)
    unreset = defaultdict(Group)
    memories = defaultdict(Group)
    for sink in netlist.flops:
        clock = netlist.root(sink.clock)
        for bit in sink.data_bits:
            for (source_clock, source_key), source in labels.get(bit, {}).items():
                if source_clock != clock or source_key == sink.reset_key:
                    continue
                names = (key_name(netlist, source_key), netlist.net_name(clock, reset=False))
                if sink.memory:
                    group = memories[names]
                elif not sink.resets:
                    group = unreset[names]
                elif not resets.crosses(source_key, sink.reset_key, clock):
                    continue
                else:
                    group = crossings[(names[0], key_name(netlist, sink.reset_key), names[1])]
                    group.sink_key = sink.reset_key
                group.key = (source_clock, source_key)
                group.sink_clock = clock
                group.sinks.setdefault(sink.name, (source.name, bit))
                group.sink_flops.add(sink)
    for group in crossings.values():
        group.sources = source_flops(netlist, group)
    return crossings, unreset, memories


# =============================================================================
# Crossings between clocks
# =============================================================================
# A sink without an enable that takes exactly one bit from other clocks is a
# synchronizer stage, which tolerates a change at any time. Every other sink
# that takes bits of another clock holds data whose source must not change
# while it may be taken, so a source reset that can assert without the sink
# reset, with the PLLs of both clocks locked, is a crossing.
def clock_reach(netlist):
    reach = defaultdict(set)
    work = []
    for flop in netlist.flops:
        clock = netlist.root(flop.clock)
        for bit in flop.q_bits:
            if not constant(bit) and clock not in reach[bit]:
                reach[bit].add(clock)
                work.append(bit)
    while work:
        bit = work.pop()
        for output in netlist.fanout.get(bit, ()):
            if not reach[bit] <= reach[output]:
                reach[output] |= reach[bit]
                work.append(output)
    return reach


def foreign_bits(netlist, sink, clock):
    found = set()
    stack = [bit for bit in sink.data_bits if not constant(bit)]
    seen = set(stack)
    while stack:
        bit = stack.pop()
        flop = netlist.q_flop.get(bit)
        if flop is not None:
            if netlist.root(flop.clock) != clock:
                found.add(bit)
            continue
        for driver in netlist.comb.get(bit, ()):
            if driver not in seen:
                seen.add(driver)
                stack.append(driver)
    return found


def find_clock_crossings(netlist, resets):
    reach = clock_reach(netlist)
    crossings = defaultdict(Group)
    unreset = defaultdict(Group)
    memories = defaultdict(Group)
    stages = 0
    for sink in netlist.flops:
        clock = netlist.root(sink.clock)
        if not any(reach.get(bit, set()) - {clock} for bit in sink.data_bits):
            continue
        bits = foreign_bits(netlist, sink, clock)
        if not bits:
            continue
        if len(bits) == 1 and sink.enable is None and not sink.memory:
            stages += 1
            continue
        for bit in sorted(bits, key=str):
            source = netlist.q_flop[bit]
            source_clock = netlist.root(source.clock)
            if not source.resets or source.reset_key == sink.reset_key:
                continue
            if not resets.crosses(source.reset_key, sink.reset_key, clock, source_clock):
                continue
            clocks = (f"{netlist.net_name(source_clock, reset=False)}->"
                      f"{netlist.net_name(clock, reset=False)}")
            names = (key_name(netlist, source.reset_key), clocks)
            if sink.memory:
                group = memories[names]
            elif not sink.resets:
                group = unreset[names]
            else:
                group = crossings[(names[0], key_name(netlist, sink.reset_key), clocks)]
                group.sink_key = sink.reset_key
            group.key = (source_clock, source.reset_key)
            group.sink_clock = clock
            group.sinks.setdefault(sink.name, (source.name, bit))
            group.sink_flops.add(sink)
            group.sources.add(source.name)
    return crossings, unreset, memories, stages


def key_name(netlist, key):
    return " & ".join(netlist.net_name(bit) for bit in key)


def source_flops(netlist, group):
    found = set()
    stack = [bit for _, bit in group.sinks.values()]
    seen = set(stack)
    while stack:
        bit = stack.pop()
        flop = netlist.q_flop.get(bit)
        if flop is not None:
            if (netlist.root(flop.clock), flop.reset_key) == group.key:
                found.add(flop.name)
            continue
        for driver in netlist.comb.get(bit, ()):
            if driver not in seen:
                seen.add(driver)
                stack.append(driver)
    return found


# A waiver may name a gate net. With that net held low, no source flop of the
# group may reach a sink through logic, and a sink whose enable is then held
# off does not count.
def open_paths(netlist, group, gate):
    held = netlist.held_values(netlist.bit_named(gate), 0)
    starts = [bit for flop in netlist.flops if not flop.memory and flop.resets
              and (netlist.root(flop.clock), flop.reset_key) == group.key for bit in flop.q_bits]
    reached = netlist.reached(starts, held)
    found = []
    for sink in sorted(group.sink_flops, key=lambda flop: flop.name):
        bits = sink.data_bits
        if sink.enable is not None and sink.enable[0] in held \
                and held[sink.enable[0]] != sink.enable[1]:
            bits = sink.unenabled
        if any(bit in reached for bit in bits):
            found.append(sink.name)
    return found


# =============================================================================
# Waivers
# =============================================================================
def read_waivers(path):
    waivers = []
    if path is None:
        return waivers
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read waivers {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 3)
        gate = None
        if len(fields) == 4 and fields[3].startswith("gate="):
            gate, _, reason = fields[3].partition(" ")
            fields[3:] = [reason.strip()] if reason.strip() else []
            gate = gate.removeprefix("gate=")
        if len(fields) < 4:
            raise CheckError(f"{path}:{number}: a waiver needs a source reset, a sink reset, "
                             f"a clock and a reason: {line.strip()}")
        waivers.append({"where": f"{path}:{number}", "patterns": fields[:3], "gate": gate,
                        "reason": fields[3], "used": 0})
    return waivers


# Only * is special in a pattern, because the names hold brackets.
def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def waiver_for(waivers, key):
    for waiver in waivers:
        if all(matches(name, pattern) for name, pattern in zip(key, waiver["patterns"])):
            waiver["used"] += 1
            return waiver
    return None


# =============================================================================
# Report
# =============================================================================
def report(netlist, resets, crossings, between, unreset, memories, stages, waivers):
    lines = []
    flops = [flop for flop in netlist.flops if not flop.memory]
    reset_flops = [flop for flop in flops if flop.resets]
    keys = defaultdict(int)
    for flop in reset_flops:
        keys[flop.reset_key] += 1
    lines.append(f"{len(flops)} flip-flops, {len(reset_flops)} with an asynchronous reset, "
                 f"{sum(flop.stage for flop in flops)} of them reset synchronizer stages, "
                 f"{len(keys)} asynchronous resets")
    lines.append("")

    lines.append("Asynchronous resets and the sources that assert them, alone or together")
    for key in sorted(keys, key=lambda key: key_name(netlist, key)):
        lines.append(f"  {key_name(netlist, key)} ({keys[key]} flops)")
        for sources in resets.describe(key):
            lines.append(f"      {sources}")
    lines.append("")

    unwaived = 0
    for title, groups in (("Crossings (source reset -> sink reset, clock)", crossings),
                          ("Crossings between clocks (source reset -> sink reset, "
                           "source clock->sink clock)", between)):
        lines.append(title)
        for key in sorted(groups):
            group = groups[key]
            waiver = waiver_for(waivers, key)
            opened = open_paths(netlist, group, waiver["gate"]) if waiver and waiver["gate"] \
                else []
            if waiver and opened:
                status = f"GATE OPEN ({waiver['where']}, {waiver['gate']} held low)"
                unwaived += 1
            elif waiver and waiver["gate"]:
                status = f"waived by {waiver['where']}, cut by {waiver['gate']} low"
            elif waiver:
                status = f"waived by {waiver['where']}"
            else:
                status = "CROSSING"
                unwaived += 1
            lines.append(f"  {status}: {key[0]} -> {key[1]}, clock {key[2]}, "
                         f"{len(group.sources)} source flops, {len(group.sinks)} sink flops")
            if opened:
                lines.append(f"      still reached with the gate low: "
                             f"{', '.join(opened[:EXAMPLES])}")
            witnesses = resets.witnesses(group.key[1], group.sink_key, group.sink_clock,
                                         group.key[0])
            lines.append("      asserted without the sink reset by: " +
                         "; ".join("  and ".join(names) for names in witnesses))
            for sink, (source, _) in sorted(group.sinks.items())[:EXAMPLES]:
                lines.append(f"      {source} -> {sink}")
        if not groups:
            lines.append("  none")
        lines.append("")
    lines.append(f"Synchronizer stages between clocks (not followed): {stages}")
    lines.append("")

    for title, groups in (("Sinks without a reset (not failed)", unreset),
                          ("Memory inputs (not failed)", memories)):
        lines.append(f"{title}, by source reset and clock")
        for key in sorted(groups):
            group = groups[key]
            sink, (source, _) = sorted(group.sinks.items())[0]
            lines.append(f"  {key[0]}, clock {key[1]}: {len(group.sinks)} sinks, "
                         f"e.g. {source} -> {sink}")
        if not groups:
            lines.append("  none")
        lines.append("")

    stale = [waiver for waiver in waivers if not waiver["used"]]
    for waiver in stale:
        lines.append(f"STALE: waiver {waiver['where']} matches no crossing: "
                     f"{' '.join(waiver['patterns'])}")
    verdict = "fail" if unwaived or stale else "pass"
    total = len(crossings) + len(between)
    lines.append(f"reset_crossings: {verdict}, {total} crossing groups "
                 f"({len(between)} between clocks), "
                 f"{total - unwaived} waived, {unwaived} not waived, "
                 f"{len(stale)} stale waivers, {len(unreset)} groups of sinks without a reset, "
                 f"{len(memories)} groups of memory inputs")
    return lines, bool(unwaived or stale)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened Yosys JSON netlist at gate level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--waivers")
    parser.add_argument("--output")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        netlist = Netlist(args.netlist, args.top)
        resets = Resets(netlist)
        crossings, unreset, memories = find_crossings(netlist, resets)
        between, unreset_between, memories_between, stages = find_clock_crossings(netlist,
                                                                                  resets)
        unreset.update(unreset_between)
        memories.update(memories_between)
        waivers = read_waivers(args.waivers)
        lines, failed = report(netlist, resets, crossings, between, unreset, memories, stages,
                               waivers)
    except CheckError as error:
        print(f"reset_crossings: cannot run: {error}")
        return CANNOT_RUN
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    print(text, end="")
    return CROSSING_FOUND if failed else 0


if __name__ == "__main__":
    sys.exit(main())
