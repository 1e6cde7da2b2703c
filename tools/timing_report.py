#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# timing_report.py : per-clock timing and crossings from nextpnr
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

# nextpnr prints a failing clock as an ERROR line of the same form.
FMAX = re.compile(r"^(?:Info|ERROR): Max frequency for clock\s+'(?P<clock>[^']+)': "
                  r"(?P<fmax>[\d.]+) MHz \((?P<result>PASS|FAIL) at (?P<target>[\d.]+) MHz\)$")
NO_PATHS = re.compile(r"^Info: Clock '(?P<clock>[^']+)' has no interior paths$")
CROSSING = re.compile(r"^Info: Max delay (?P<source>.+?)\s+-> (?P<sink>.+?): (?P<delay>[\d.]+) ns$")
HOLD_COUNT = re.compile(r"(?P<count>\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (?:clock|path) '(?P<name>[^']+)'"
                       r"(?:.*?(?P<slack>-?[\d.]+) ?ns)?")


class ReportError(Exception):
    pass


def short(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


# =============================================================================
# Log sections
# =============================================================================
def routed_section(lines):
    marks = [i for i, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not marks:
        raise ReportError("no 'Routing complete.' line, the run did not finish routing")
    section = lines[marks[-1]:]
    if not any(line.strip() == "Info: Program finished normally." for line in section):
        raise ReportError("no 'Program finished normally.' line after routing")
    return section


def parse(lines):
    errors = [line for line in lines
              if line.startswith("ERROR:") and not FMAX.match(line.rstrip())
              and not re.match(r"^ERROR: Timing constraints not met|^\d+ warnings?, \d+ errors", line)]
    if errors:
        raise ReportError("nextpnr reported errors:\n  " + "\n  ".join(errors[:10]))

    section = routed_section(lines)
    clocks, crossings, idle, holds = {}, [], set(), []
    hold_total = 0
    for line in section:
        line = line.rstrip()
        if line.startswith(("Info: Max frequency", "ERROR: Max frequency")):
            match = FMAX.match(line)
            if not match:
                raise ReportError(f"unparsed frequency line: {line}")
            clocks[short(match["clock"])] = {
                "fmax": float(match["fmax"]),
                "target": float(match["target"]),
                "pass": match["result"] == "PASS",
            }
        elif line.startswith("Info: Max delay"):
            match = CROSSING.match(line)
            if not match:
                raise ReportError(f"unparsed crossing line: {line}")
            crossings.append((short(match["source"].strip()), short(match["sink"].strip()),
                              float(match["delay"])))
        elif "has no interior paths" in line:
            match = NO_PATHS.match(line)
            if not match:
                raise ReportError(f"unparsed clock line: {line}")
            idle.add(short(match["clock"]))
        elif "Hold/min time violation" in line:
            count = HOLD_COUNT.search(line)
            if count:
                hold_total = max(hold_total, int(count["count"]))
                continue
            match = HOLD_PATH.search(line)
            if not match:
                raise ReportError(f"unparsed hold line: {line}")
            holds.append((short(match["name"]), float(match["slack"]) if match["slack"] else None))
    if not clocks:
        raise ReportError("no post-route 'Max frequency' section")
    return clocks, crossings, idle, max(hold_total, len(holds)), holds


def clock_name(edge):
    return edge.split()[-1]


# =============================================================================
# Crossing nets
# =============================================================================
BIT = re.compile(r"\[\d+\]$")
HELD_LIST = Path(__file__).resolve().parent.parent / "flow" / "held_crossings.txt"


def crossing_nets(path, held_path=HELD_LIST):
    """Group every net that leaves one clock domain for another by bus. A
    held net is kept even when nextpnr gives it no source clock, because the
    reset nets into the synchronizers also take the board reset pad and the
    PLL lock."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}") from None
    nets = report.get("detailed_net_timings")
    if nets is None:
        raise ReportError(f"{path} has no detailed_net_timings, run nextpnr "
                          "with --detailed-timing-report")
    patterns = [pattern for pattern, _, _ in held_crossings(held_path)]
    buses = {}
    for net in nets:
        source = short(net.get("event", ""))
        held = any(held_match(pattern, BIT.sub("", net["net"])) for pattern in patterns)
        for endpoint in net.get("endpoints", []):
            sink = short(endpoint.get("event", ""))
            if not source or not sink or source == sink or sink == "<async>":
                continue
            if source == "<async>" and not held:
                continue
            low, high = endpoint["delay"]
            key = (source, sink, BIT.sub("", net["net"]))
            bus = buses.setdefault(key, {"bits": set(), "low": low, "high": high})
            bus["bits"].add(net["net"])
            bus["low"] = min(bus["low"], low)
            bus["high"] = max(bus["high"], high)
    return buses


def held_crossings(path=HELD_LIST):
    """Buses held stable by a handshake, each with the delay it is allowed and
    the time for which its source holds each level."""
    if not path.is_file():
        raise ReportError(f"{path.name} not found")
    held = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            held.append((fields[0], float(fields[1]), float(fields[2])))
        except (IndexError, ValueError):
            raise ReportError(f"{path.name}:{number}: unparsed line") from None
    return held


def held_match(pattern, name):
    """A pattern is a name prefix, or a whole name when it ends in '$'."""
    if pattern.endswith("$"):
        return name == pattern[:-1]
    return name.startswith(pattern)


def render_nets(buses, periods, held_path=HELD_LIST):
    """Gray buses are checked for skew and other buses for delay, both against
    the smaller period, except held buses, which have their own bound. That
    bound may not exceed the hold time less one period of the sink clock."""
    held = held_crossings(held_path)
    out = ["From             To               Bits  Max ns  Skew ns  Bound ns  Check  Bus"]
    over = [f"held bus {pattern} not found among the crossing nets" for pattern, _, _ in held
            if not any(held_match(pattern, name) for _, _, name in buses)]
    for (source, sink, name), bus in sorted(buses.items()):
        gray = "gray" in name.lower()
        bound = min((periods.get(clock_name(edge)) for edge in (source, sink)
                     if periods.get(clock_name(edge))), default=None)
        skew = bus["high"] - bus["low"]
        check, mark = "delay", "-"
        limit, hold = next(((limit, hold) for pattern, limit, hold in held
                            if held_match(pattern, name)), (None, None))
        sink_period = periods.get(clock_name(sink))
        if limit is not None and sink_period and limit > hold - sink_period + 1e-6:
            over.append(f"{name} ({source} -> {sink}) bound {limit:.2f} ns above "
                        f"{hold:.2f} ns less one {clock_name(sink)} period")
        if bound is None:
            check = "async"
        elif gray:
            check, mark = "skew", f"{bound:.2f}"
            if skew > bound:
                over.append(f"{name} ({source} -> {sink}) skew {skew:.2f} ns")
        elif limit is not None:
            check, mark = "held", f"{limit:.2f}"
            if bus["high"] > limit:
                over.append(f"{name} ({source} -> {sink}) delay {bus['high']:.2f} ns")
        else:
            mark = f"{bound:.2f}"
            if bus["high"] > bound:
                over.append(f"{name} ({source} -> {sink}) delay {bus['high']:.2f} ns")
        out.append(f"{clock_name(source):<16} {clock_name(sink):<16} {len(bus['bits']):>4}  "
                   f"{bus['high']:>6.2f}  {skew:>7.2f}  {mark:>8}  {check:<5}  {name}")
    return out, over


# =============================================================================
# Report
# =============================================================================
def render(clocks, crossings, idle, hold_count, holds, expected):
    out = ["Clock                    Target MHz  Fmax MHz  Slack ns  Hold  Result"]
    failed = []
    hold_by_clock = {}
    for name, slack in holds:
        hold_by_clock.setdefault(name, []).append(slack)

    for name in sorted(clocks):
        clock = clocks[name]
        slack = 1000.0 / clock["target"] - 1000.0 / clock["fmax"]
        violations = hold_by_clock.get(name, [])
        hold = str(len(violations)) if violations else "0"
        result = "PASS" if clock["pass"] and not violations else "FAIL"
        if result == "FAIL":
            failed.append(name)
        out.append(f"{name:<24} {clock['target']:>10.2f}  {clock['fmax']:>8.2f}  "
                   f"{slack:>8.2f}  {hold:>4}  {result}")
    for name in sorted(idle - set(clocks)):
        out.append(f"{name:<24} {'-':>10}  {'-':>8}  {'-':>8}  {'-':>4}  no paths")

    missing = []
    for entry in expected:
        name, _, mhz = entry.partition("=")
        found = [clock for clock in clocks if name in clock] or [clock for clock in idle if name in clock]
        if not found:
            missing.append(name)
        elif mhz and found[0] in clocks and abs(clocks[found[0]]["target"] - float(mhz)) > 0.01:
            failed.append(f"{found[0]} constrained to {clocks[found[0]]['target']} MHz, not {mhz}")
    out.append("")
    out.append(f"Hold violations reported: {hold_count}")
    if hold_count and not holds:
        failed.append("hold")

    periods = {name: 1000.0 / clock["target"] for name, clock in clocks.items()}
    out.append("")
    out.append("From                     To                       Delay ns  Bound ns  Within")
    over = []
    for source, sink, delay in crossings:
        bound = min((periods[c] for c in (clock_name(source), clock_name(sink)) if c in periods),
                    default=None)
        if "<async>" in (source, sink) or bound is None:
            out.append(f"{source:<24} {sink:<24} {delay:>8.2f}  {'-':>8}  async")
            continue
        within = delay <= bound
        if not within:
            over.append(f"{source} -> {sink}")
        out.append(f"{source:<24} {sink:<24} {delay:>8.2f}  {bound:>8.2f}  "
                   f"{'yes' if within else 'NO'}")
    return out, failed, missing, over


def compare(runs, expected):
    columns, statuses = [], []
    for label, path in runs:
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
            clocks, crossings, idle, hold_count, holds = parse(lines)
            _, failed, missing, _ = render(clocks, crossings, idle, hold_count, holds, expected)
            report = Path(path).with_name("report.json")
            periods = {name: 1000.0 / clock["target"] for name, clock in clocks.items()}
            _, over = render_nets(crossing_nets(report), periods)
            good = not (failed or missing or over)
            columns.append((label, clocks, hold_count, "meets all" if good else "fails"))
            statuses.append(good)
        except (ReportError, OSError) as error:
            print(f"timing_report: seed {label}: {error}", file=sys.stderr)
            columns.append((label, {}, None, "no result"))
            statuses.append(False)

    names = sorted({name for _, clocks, _, _ in columns for name in clocks})
    out = ["Fmax MHz, seed          " + "".join(f"{label:>12}" for label, _, _, _ in columns)]
    for name in names:
        cells = []
        for _, clocks, _, _ in columns:
            clock = clocks.get(name)
            cells.append(f"{clock['fmax']:>11.2f}{'' if clock['pass'] else '!'}" if clock
                         else f"{'-':>11} ")
        out.append(f"{name:<24}" + "".join(f"{cell:>12}" for cell in cells))
    out.append(f"{'hold violations':<24}" + "".join(
        f"{('-' if hold is None else str(hold)):>12}" for _, _, hold, _ in columns))
    out.append(f"{'result':<24}" + "".join(f"{result:>12}" for _, _, _, result in columns))
    out.append(f"seeds meeting every clock: {sum(statuses)} of {len(statuses)} "
               f"(committed seed {columns[0][0]}: {columns[0][3]})")
    print("\n".join(out))
    return 0 if statuses[0] else 1


def main():
    parser = argparse.ArgumentParser(description="Per-clock timing and crossings from a nextpnr log.")
    parser.add_argument("logs", nargs="+",
                        help="nextpnr log of a routed run, or LABEL=LOG pairs with --compare")
    parser.add_argument("--expect", action="append", default=[],
                        help="NAME[=MHZ], a clock that must appear in the report with that target")
    parser.add_argument("--compare", action="store_true",
                        help="tabulate several runs side by side, the first being the committed seed")
    parser.add_argument("--nets", help="nextpnr --report JSON with detailed net timings, "
                        "for the crossing nets and the Gray bus skew check")
    parser.add_argument("--held", type=Path, default=HELD_LIST,
                        help="list of held crossings, flow/held_crossings.txt by default")
    parser.add_argument("--output", help="also write the report here")
    args = parser.parse_args()

    if args.compare:
        runs = []
        for item in args.logs:
            label, separator, path = item.partition("=")
            if not separator:
                print(f"timing_report: error: expected LABEL=LOG, got {item}", file=sys.stderr)
                return 2
            runs.append((label, path))
        return compare(runs, args.expect)
    if len(args.logs) != 1:
        print("timing_report: error: one log expected without --compare", file=sys.stderr)
        return 2

    try:
        path = Path(args.logs[0])
        if not path.is_file():
            raise ReportError(f"log {path} not found")
        lines = path.read_text(errors="replace").splitlines()
        clocks, crossings, idle, hold_count, holds = parse(lines)
        out, failed, missing, over = render(clocks, crossings, idle, hold_count, holds, args.expect)
        skewed = []
        if args.nets:
            buses = crossing_nets(args.nets, args.held)
            if not any("gray" in name.lower() for _, _, name in buses):
                raise ReportError(f"no Gray bus among the crossing nets of {args.nets}")
            periods = {name: 1000.0 / clock["target"] for name, clock in clocks.items()}
            table, skewed = render_nets(buses, periods, args.held)
            out += ["", "Crossing nets: Gray buses checked for skew, held buses against their",
                    "handshake bound, and other buses for delay, against the smaller period"] + table
    except (ReportError, OSError) as error:
        print(f"timing_report: error: {error}", file=sys.stderr)
        return 2

    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.output:
        Path(args.output).write_text(text)

    status = 0
    if missing:
        print(f"timing_report: expected clocks absent from the report: {', '.join(missing)}",
              file=sys.stderr)
        status = 1
    if failed:
        print(f"timing_report: failing: {', '.join(failed)}", file=sys.stderr)
        status = 1
    if over:
        print(f"timing_report: note, worst crossing paths over the smaller period: "
              f"{', '.join(over)}", file=sys.stderr)
    if skewed:
        print(f"timing_report: crossing buses over their bound: {', '.join(skewed)}",
              file=sys.stderr)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
