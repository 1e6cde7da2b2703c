#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# io_budget.py : external interface timing budgets
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import sys
import textwrap
from pathlib import Path

SPEED_GRADE = "speed_7"
DERATE = 0.05
DOCUMENT = Path(__file__).resolve().parent.parent / "doc" / "interface.rst"
GENERATOR = "tools/io_budget.py"


class BudgetError(Exception):
    pass


# =============================================================================
# Assumed figures
# =============================================================================
# Every figure below is outside the Trellis database. A pair is in ns as
# (minimum, maximum), which for an on-chip figure is (fast corner, slow
# corner). A single value holds for both ends.
ASSUMED = {
    # RGMII receive
    "rx_window_setup":   (1.000, "RGMII v2.0 receive window, data valid before RXC"),
    "rx_window_hold":    (1.000, "RGMII v2.0 receive window, data valid after RXC"),
    "rx_clock_tree":     ((2.000, 2.400), "RXC primary clock tree, PCLK buffer to I/O cell"),
    "delay_step":        ((0.022, 0.028), "DELAYG step"),
    "delay_zero":        ((0.100, 0.150), "DELAYG insertion at zero steps"),

    # RGMII transmit
    "tx_phase":          (0.100, "PLL0 phase error, CLKOS3 against CLKOS2"),
    "tx_tree_skew":      (0.150, "clk_tx against clk_tx90 at the I/O cells"),
    "tx_half_period":    (0.150, "clk_tx half-period error at the I/O cells"),
    "tx_board_skew":     (0.100, "board TXC against TXD and TX_CTL"),
    "phy_setup":         (1.000, "PHY setup at its pins, RGMII v2.0"),
    "phy_hold":          (1.000, "PHY hold at its pins, RGMII v2.0"),

    # SRAM
    "sram_tco":          (3.400, "SRAM clock to output, maximum"),
    "sram_toh":          (1.500, "SRAM output hold, minimum"),
    "sram_setup":        (1.500, "SRAM setup, address, control and data"),
    "sram_hold":         (0.500, "SRAM hold, address, control and data"),
    "sram_board":        ((0.200, 0.400), "board trace, every SRAM signal"),
    "sram_half_period":  (0.150, "clk_sram half-period error at the I/O cells"),
    "sram_tree_skew":    (0.200, "clk_sram skew between its I/O cells"),

    # USB bridge
    "usb_tco_min":       (1.000, "bridge output valid after CLK, minimum"),
    "usb_tco_max":       (7.000, "bridge output valid after CLK, maximum"),
    "usb_setup":         (2.000, "bridge input setup"),
    "usb_hold":          (0.500, "bridge input hold"),
    "usb_board":         ((0.200, 0.600), "board trace, every bridge signal"),
    "usb_board_skew":    (0.100, "board CLK trace against any other bridge trace"),
    "usb_pll_phase":     (0.100, "PLL1 static phase error"),
    "usb_feedback":      ((0.300, 0.800), "PLL1 feedback route, clk_usb to CLKFB"),
    "usb_tree_skew":     (0.300, "clk_usb skew, feedback tap to any bridge I/O cell"),
}


def assumed(name, corner=None):
    value = ASSUMED[name][0]
    if isinstance(value, tuple):
        if corner is None:
            raise BudgetError(f"assumed figure {name} has two corners")
        return value[0 if corner == "fast" else 1]
    return value


# =============================================================================
# Trellis database
# =============================================================================
def find_timing_folder(explicit):
    # A folder that is named is the only one tried, so a wrong name fails
    # instead of falling back to an installed copy.
    named = explicit or os.environ.get("TRELLIS_DB")
    if named:
        candidates = [Path(named)]
    else:
        candidates = [Path(prefix) for prefix in ("/usr/local/share/trellis/database",
                                                  "/usr/share/trellis/database",
                                                  "/opt/trellis/share/trellis/database")]
        ecppack = shutil.which("ecppack")
        if ecppack:
            candidates.append(Path(ecppack).resolve().parent.parent / "share" / "trellis"
                              / "database")
    for base in candidates:
        folder = base / "ECP5" / "timing" / SPEED_GRADE
        if (folder / "cells.json").is_file() and (folder / "interconnect.json").is_file():
            return folder
    tried = "\n  ".join(str(c) for c in candidates)
    raise BudgetError(f"Trellis timing database {SPEED_GRADE} not found, tried:\n  {tried}\n"
                      "set TRELLIS_DB to the folder that holds ECP5/")


class Database:
    def __init__(self, folder):
        self.folder = folder
        try:
            self.cells = json.loads((folder / "cells.json").read_text())
            self.interconnect = json.loads((folder / "interconnect.json").read_text())
        except (OSError, json.JSONDecodeError) as error:
            raise BudgetError(f"cannot read {folder}: {error}") from None
        self.used = []

    def _cell(self, cell):
        if cell not in self.cells:
            raise BudgetError(f"cells.json has no entry {cell}")
        return self.cells[cell]

    # Trellis gives (min, typ, max) in ps. The fast corner takes min, the slow
    # corner max.
    def path(self, cell, source, sink):
        for entry in self._cell(cell):
            if entry.get("type") == "IOPath" and entry.get("from_pin") == source \
               and entry.get("to_pin") == sink:
                rising, falling = entry["rising"], entry["falling"]
                fast = min(rising[0], falling[0]) / 1000.0
                slow = max(rising[2], falling[2]) / 1000.0
                self.used.append(f"{cell} {source} to {sink}")
                return {"fast": fast, "slow": slow}
        raise BudgetError(f"cells.json {cell} has no path {source} to {sink}")

    def check(self, cell, pin, kind):
        for entry in self._cell(cell):
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin \
               and entry.get("clock") == ["posedge", "CLK"]:
                values = entry[kind]
                self.used.append(f"{cell} {pin} {kind}")
                return max(values) / 1000.0
        raise BudgetError(f"cells.json {cell} has no {kind} on {pin}")

    def no_class(self, words):
        # The I/O cell paths use no general routing. A database that gains a
        # class for them, or for the clock tree, must be read here instead of
        # the assumed figure.
        for name in self.interconnect:
            if any(word in name.lower() for word in words):
                raise BudgetError(f"interconnect.json now has {name}, "
                                  "use it in place of the assumed figure")


# =============================================================================
# Budgets
# =============================================================================
CORNERS = ("fast", "slow")


def late(value):
    return value * (1.0 + DERATE)


def early(value):
    return value * (1.0 - DERATE)


def rgmii_receive(db):
    db.no_class(("dly", "delay", "pclk", "global", "dcc"))
    pad = db.path("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI")
    setup = db.check("IOLOGIC:MODE=IDDRX1F", "DI", "setup")
    hold = db.check("IOLOGIC:MODE=IDDRX1F", "DI", "hold")

    def slacks(steps, corner):
        clock = pad[corner] + assumed("rx_clock_tree", corner)
        data = pad[corner] + assumed("delay_zero", corner) + steps * assumed("delay_step", corner)
        return (assumed("rx_window_setup") + early(clock) - late(data) - setup,
                assumed("rx_window_hold") + early(data) - late(clock) - hold)

    worst = {n: min(min(slacks(n, c)) for c in CORNERS) for n in range(128)}
    chosen = max(range(128), key=lambda n: (round(worst[n], 6), -n))
    closing = [n for n in range(128) if worst[n] >= 0.0]
    if worst[chosen] < 0.0:
        raise BudgetError("no DELAYG setting closes the RGMII receive budget")

    terms = [
        ("data valid before RXC edge at the pins", assumed("rx_window_setup"),
         assumed("rx_window_setup"), "assumed"),
        ("data valid after RXC edge at the pins", assumed("rx_window_hold"),
         assumed("rx_window_hold"), "assumed"),
        ("RXD, RX_CTL and RXC input buffer", pad["fast"], pad["slow"], "database, PIO LVCMOS25"),
        ("RXC primary clock tree to IDDRX1F", assumed("rx_clock_tree", "fast"),
         assumed("rx_clock_tree", "slow"), "assumed"),
        ("DELAYG insertion at zero steps", assumed("delay_zero", "fast"),
         assumed("delay_zero", "slow"), "assumed"),
        ("DELAYG step", assumed("delay_step", "fast"), assumed("delay_step", "slow"), "assumed"),
        ("IDDRX1F setup, DI to CLK", setup, setup, "database, IDDRX1F"),
        ("IDDRX1F hold, DI to CLK", hold, hold, "database, IDDRX1F"),
    ]
    results = []
    for steps in (0, chosen):
        for corner in CORNERS:
            setup_slack, hold_slack = slacks(steps, corner)
            results.append((str(steps), corner, setup_slack, hold_slack))
    return terms, results, chosen, (closing[0], closing[-1]), worst[chosen]


def rgmii_transmit(db):
    oddr = db.path("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    pad = db.path("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD")
    nominal = 2.0
    terms = [
        ("TXC delay, 90 degrees of clk_tx", nominal, nominal, "design, PLL0 phase"),
        ("ODDRX1F clock to output", oddr["fast"], oddr["slow"], "database, ODDRX1F"),
        ("output buffer", pad["fast"], pad["slow"], "database, PIO LVCMOS25"),
        ("PLL0 phase error, CLKOS3 against CLKOS2", assumed("tx_phase"), assumed("tx_phase"),
         "assumed"),
        ("clk_tx against clk_tx90 at the I/O cells", assumed("tx_tree_skew"),
         assumed("tx_tree_skew"), "assumed"),
        ("clk_tx half-period error", assumed("tx_half_period"), assumed("tx_half_period"),
         "assumed"),
        ("board skew, TXC against TXD and TX_CTL", assumed("tx_board_skew"),
         assumed("tx_board_skew"), "assumed"),
        ("PHY setup at its pins", assumed("phy_setup"), assumed("phy_setup"), "assumed"),
        ("PHY hold at its pins", assumed("phy_hold"), assumed("phy_hold"), "assumed"),
    ]
    results = []
    for corner in CORNERS:
        path = oddr[corner] + pad[corner]
        spread = late(path) - early(path)
        error = (assumed("tx_phase") + assumed("tx_tree_skew") + assumed("tx_half_period")
                 + assumed("tx_board_skew") + spread)
        results.append(("TXD and TX_CTL at the PHY", corner,
                        nominal - error - assumed("phy_setup"),
                        nominal - error - assumed("phy_hold")))
    return terms, results


def sram(db):
    oddr = db.path("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    oreg = db.path("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    pad_out = db.path("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    pad_in = db.path("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
    capture_setup = db.check("IOLOGIC:MODE=IDDRX1F", "DI", "setup")
    capture_hold = db.check("IOLOGIC:MODE=IDDRX1F", "DI", "hold")
    period = 10.0

    terms = [
        ("ODDRX1F clock to output, clock and DQ", oddr["fast"], oddr["slow"], "database, ODDRX1F"),
        ("output register clock to output", oreg["fast"], oreg["slow"], "database, OREG"),
        ("output buffer", pad_out["fast"], pad_out["slow"], "database, PIO LVCMOS33"),
        ("input buffer", pad_in["fast"], pad_in["slow"], "database, PIO LVCMOS33"),
        ("IDDRX1F setup, DI to CLK", capture_setup, capture_setup, "database, IDDRX1F"),
        ("IDDRX1F hold, DI to CLK", capture_hold, capture_hold, "database, IDDRX1F"),
        ("board trace, every SRAM signal", assumed("sram_board", "fast"),
         assumed("sram_board", "slow"), "assumed"),
        ("clk_sram half-period error", assumed("sram_half_period"),
         assumed("sram_half_period"), "assumed"),
        ("clk_sram skew between its I/O cells", assumed("sram_tree_skew"),
         assumed("sram_tree_skew"), "assumed"),
        ("SRAM output valid after its clock", assumed("sram_toh"), assumed("sram_tco"),
         "assumed"),
        ("SRAM setup", assumed("sram_setup"), assumed("sram_setup"), "assumed"),
        ("SRAM hold", assumed("sram_hold"), assumed("sram_hold"), "assumed"),
    ]

    board_short, board_long = assumed("sram_board", "fast"), assumed("sram_board", "slow")
    skew = assumed("sram_tree_skew")
    results = []
    read_setup = {}
    for corner in CORNERS:
        clock_out = oddr[corner] + pad_out[corner]
        signal_out = oreg[corner] + pad_out[corner]
        half = period / 2 - assumed("sram_half_period")

        # Address and control leave output registers, and write data leaves a
        # DDR cell with equal halves, both on the rising edge.
        for label, launch in (("address and control at the SRAM", signal_out),
                              ("write data at the SRAM", clock_out)):
            setup = (half + early(clock_out) + board_short - late(launch) - board_long
                     - skew - assumed("sram_setup"))
            hold = (half + early(launch) + board_short - late(clock_out) - board_long
                    - skew - assumed("sram_hold"))
            results.append((label, corner, setup, hold))

        arrival = late(clock_out) + board_long + assumed("sram_tco") + board_long + late(pad_in[corner])
        held = early(clock_out) + board_short + assumed("sram_toh") + board_short + early(pad_in[corner])
        setup = period - arrival - skew - capture_setup
        hold = held - skew - capture_hold
        read_setup[corner] = setup
        results.append(("read data at the IDDRX1F", corner, setup, hold))

    largest_tco = assumed("sram_tco") + min(read_setup.values())
    return terms, results, largest_tco


def usb_bridge(db):
    db.no_class(("pll", "clkfb", "global"))
    pad_in = db.path("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
    pad_out = db.path("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    oreg = db.path("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    input_setup = db.check("IOLOGIC:MODE=IREG", "DI", "setup")
    input_hold = db.check("IOLOGIC:MODE=IREG", "DI", "hold")
    period = 10.0

    terms = [
        ("bridge output valid after CLK", assumed("usb_tco_min"), assumed("usb_tco_max"),
         "assumed"),
        ("bridge input setup", assumed("usb_setup"), assumed("usb_setup"), "assumed"),
        ("bridge input hold", assumed("usb_hold"), assumed("usb_hold"), "assumed"),
        ("board trace, every bridge signal", assumed("usb_board", "fast"),
         assumed("usb_board", "slow"), "assumed"),
        ("board skew, CLK against any bridge trace", assumed("usb_board_skew"),
         assumed("usb_board_skew"), "assumed"),
        ("input buffer, CLK and data", pad_in["fast"], pad_in["slow"], "database, PIO LVCMOS33"),
        ("output buffer", pad_out["fast"], pad_out["slow"], "database, PIO LVCMOS33"),
        ("input register setup, DI to CLK", input_setup, input_setup, "database, IREG"),
        ("input register hold, DI to CLK", input_hold, input_hold, "database, IREG"),
        ("output register clock to output", oreg["fast"], oreg["slow"], "database, OREG"),
        ("PLL1 static phase error", assumed("usb_pll_phase"), assumed("usb_pll_phase"),
         "assumed"),
        ("PLL1 feedback route", assumed("usb_feedback", "fast"),
         assumed("usb_feedback", "slow"), "assumed"),
        ("clk_usb skew, feedback tap to any bridge I/O cell", assumed("usb_tree_skew"),
         assumed("usb_tree_skew"), "assumed"),
    ]

    # PLL1 lines up its feedback input with the CLK input, so clk_usb at an I/O
    # cell trails the CLK pin by the input buffer, less the feedback route.
    feedback_short, feedback_long = assumed("usb_feedback", "fast"), assumed("usb_feedback", "slow")
    offset_late = assumed("usb_pll_phase") + assumed("usb_tree_skew") - feedback_short
    offset_early = -assumed("usb_pll_phase") - assumed("usb_tree_skew") - feedback_long
    board_short, board_long = assumed("usb_board", "fast"), assumed("usb_board", "slow")
    board_skew = assumed("usb_board_skew")

    results = []
    for corner in CORNERS:
        buffer_spread = late(pad_in[corner]) - early(pad_in[corner])
        setup = (period - assumed("usb_tco_max") - board_skew - buffer_spread + offset_early
                 - input_setup)
        hold = assumed("usb_tco_min") - board_skew - buffer_spread - offset_late - input_hold
        results.append(("inputs at the input register", corner, setup, hold))

        out_path = oreg[corner] + pad_out[corner]
        latest = board_long + late(pad_in[corner]) + offset_late + late(out_path) + board_long
        earliest = board_short + early(pad_in[corner]) + offset_early + early(out_path) + board_short
        results.append(("outputs at the bridge", corner,
                        period - latest - assumed("usb_setup"), earliest - assumed("usb_hold")))
    return terms, results


# =============================================================================
# Tables
# =============================================================================
def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def ns(value):
    return f"{value:.3f}"


def terms_table(terms):
    rows = [[name, ns(fast), ns(slow), source] for name, fast, slow, source in terms]
    return rst_table(["Term", "Min ns", "Max ns", "Source"], rows)


def results_table(first, results):
    labels = list(dict.fromkeys(result[0] for result in results))
    ordered = sorted(results, key=lambda result: (labels.index(result[0]), CORNERS.index(result[1])))
    rows = [[label, corner, ns(setup), ns(hold)] for label, corner, setup, hold in ordered]
    return rst_table([first, "Corner", "Setup slack ns", "Hold slack ns"], rows)


def require_closed(name, results):
    for label, corner, setup, hold in results:
        if min(setup, hold) < 0.0:
            raise BudgetError(f"{name} budget does not close: {label}, {corner} corner, "
                              f"setup {ns(setup)} ns, hold {ns(hold)} ns")


def build_blocks(db):
    blocks = {}

    terms, results, chosen, closing, worst = rgmii_receive(db)
    require_closed("RGMII receive", [result for result in results if result[0] == str(chosen)])
    blocks["rgmii-rx-terms"] = terms_table(terms)
    blocks["rgmii-rx-results"] = (
        results_table("DELAYG steps", results) + "\n\n" + textwrap.fill(
            f"Settings from {closing[0]} to {closing[1]} steps close at both corners. "
            f"The setting of {chosen} steps leaves {ns(worst)} ns at the worst check.", 78))

    terms, results = rgmii_transmit(db)
    require_closed("RGMII transmit", results)
    blocks["rgmii-tx-terms"] = terms_table(terms)
    blocks["rgmii-tx-results"] = results_table("Check", results)

    terms, results, largest_tco = sram(db)
    require_closed("SRAM", results)
    blocks["sram-terms"] = terms_table(terms)
    blocks["sram-results"] = (
        results_table("Check", results) + "\n\n" + textwrap.fill(
            f"The read capture closes for an SRAM clock to output of up to {ns(largest_tco)} ns.",
            78))

    terms, results = usb_bridge(db)
    require_closed("USB bridge", results)
    blocks["usb-terms"] = terms_table(terms)
    blocks["usb-results"] = results_table("Check", results)
    return blocks


# =============================================================================
# Document blocks
# =============================================================================
BEGIN = re.compile(r"^\.\. begin io_budget (\S+), generated by " + re.escape(GENERATOR) + r"$")
END = re.compile(r"^\.\. end io_budget (\S+)$")


def read_blocks(text):
    found = {}
    current = None
    body = []
    for number, line in enumerate(text.splitlines(), 1):
        begin, end = BEGIN.match(line), END.match(line)
        if begin:
            if current:
                raise BudgetError(f"line {number}: block {begin[1]} opens inside {current}")
            current, body = begin[1], []
        elif end:
            if end[1] != current:
                raise BudgetError(f"line {number}: end of {end[1]} without its begin")
            if current in found:
                raise BudgetError(f"line {number}: block {current} appears twice")
            found[current] = "\n".join(body).strip("\n")
            current = None
        elif current:
            body.append(line)
    if current:
        raise BudgetError(f"block {current} is never closed")
    return found


def replace_blocks(text, blocks):
    output = []
    current = None
    for line in text.splitlines():
        begin, end = BEGIN.match(line), END.match(line)
        if begin:
            current = begin[1]
            output += [line, "", blocks[current], ""]
        elif end:
            current = None
            output.append(line)
        elif not current:
            output.append(line)
    return "\n".join(output) + "\n"


def compare(document, blocks):
    found = read_blocks(document.read_text())
    problems = []
    for name in blocks:
        if name not in found:
            problems.append(f"block {name} is missing from {document.name}")
        elif found[name] != blocks[name]:
            problems.append(f"block {name} differs from the computed tables")
    for name in found:
        if name not in blocks:
            problems.append(f"block {name} is not produced by {GENERATOR}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compute the external interface timing budgets.")
    parser.add_argument("--database", help="Trellis database folder that holds ECP5/")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--check", action="store_true",
                        help="fail unless the document holds exactly the computed tables")
    action.add_argument("--update", action="store_true",
                        help="rewrite the generated blocks of the document")
    parser.add_argument("--document", default=str(DOCUMENT))
    args = parser.parse_args()

    try:
        folder = find_timing_folder(args.database)
        db = Database(folder)
        blocks = build_blocks(db)
        document = Path(args.document)

        if args.check or args.update:
            if not document.is_file():
                raise BudgetError(f"{document} not found")
            if args.update:
                found = read_blocks(document.read_text())
                missing = [name for name in blocks if name not in found]
                if missing:
                    raise BudgetError(f"no place in {document.name} for: {', '.join(missing)}")
                document.write_text(replace_blocks(document.read_text(), blocks))
            problems = compare(document, blocks)
            if problems:
                raise BudgetError("\n".join(problems))
            print(f"io_budget: {len(blocks)} blocks of {document.name} match, database {folder}")
            return 0

        print(f"database {folder}")
        for entry in sorted(set(db.used)):
            print(f"  uses {entry}")
        for name, (value, meaning) in ASSUMED.items():
            print(f"  assumes {name:18} {value}  {meaning}")
        for name, block in blocks.items():
            print(f"\n.. {name}\n\n{block}")
        return 0
    except BudgetError as error:
        print(f"io_budget: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
