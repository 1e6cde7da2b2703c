#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# release_summary.py : release state, checks and summary
# -----------------------------------------------------------------------------
"""Record the state of a release run and judge its parts."""
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import timing_report  # noqa: E402
from run_case import (LANE_LOAD_LIMIT, LANE_PHASE_PAGES, RATE_PHASE_VALUES,  # noqa: E402
                      TRANSLATE_LANES)

ROOT = Path(__file__).resolve().parent.parent

TOOLS = [
    ("yosys",        ["yosys", "-V"]),
    ("nextpnr-ecp5", ["nextpnr-ecp5", "--version"]),
    ("ecppack",      ["ecppack", "--version"]),
    ("verilator",    ["verilator", "--version"]),
    ("iverilog",     ["iverilog", "-V"]),
    ("rumur",        ["rumur", "--version"]),
    ("python",       [sys.executable, "--version"]),
]

SIMULATION_PARTS = ("tb-gate", "tb-icarus")
FORBIDDEN_FLAGS = ("--timing-allow-fail", "--ignore-loops", "--no-tmdriv")
REQUIRED_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO")
MODEL_RUNS = ("messages", "pipeline")

PASS_LINE = re.compile(r"^\d+ passed, 0 failed$")
UTILIZATION = re.compile(r"^Info:\s+(?P<cell>[A-Za-z0-9_]+):\s+(?P<used>\d+)/\s*(?P<total>\d+)\s+\d+%$")
COVERAGE = re.compile(r"^line coverage of the RTL: (?P<percent>[\d.]+)% "
                      r"\((?P<hit>\d+) of (?P<total>\d+) lines\), minimum (?P<minimum>[\d.]+)%$")
CASE_COUNT = re.compile(r"^(?P<target>[\w-]+): (?P<failed>\d+) of (?P<cases>\d+) cases failed$")
FILE_LINE = re.compile(r"^(?P<kind>bitstream|picture) (?P<path>\S+), (?P<size>\d+) bytes$")
NETLIST = re.compile(r"^netlist (?P<path>\S+)$")
CASE_PASS = re.compile(r"^run_case: (?P<case>\S+): PASS in \d+ s")
RUN_CHECK = re.compile(r"^check-runs: (?P<folder>\S+): (?P<result>PASS|FAIL)"
                       r"(?:, (?P<groups>\d+) row groups, (?P<statuses>.*))?")
REPORT_LINE = re.compile(r"^virtual-run: report in (?P<path>\S+)$")
HOST_RATE_LINE = re.compile(r"^host-rate: (?P<name>\w+): (?P<result>PASS|FAIL) ?(?P<detail>.*)$")
HOST_RATE_RUNS = ("a", "b", "c", "memory")
VIRTUAL_RUNS = 2
STATUS_LINE = re.compile(r"^release part (?P<part>[\w-]+): exit (?P<status>\d+) "
                         r"after (?P<seconds>\d+) s$")


class SummaryError(Exception):
    pass


def git(*arguments):
    try:
        result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True,
                                timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SummaryError(f"git {' '.join(arguments)}: {error}") from None
    if result.returncode != 0:
        raise SummaryError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def tree_state():
    return {
        "commit": git("rev-parse", "HEAD").strip(),
        "changes": [line for line in git("status", "--porcelain").splitlines() if line.strip()],
    }


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return None
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    return lines[0] if lines else None


def read_json(path, what):
    if not path.is_file():
        raise SummaryError(f"{what}: {path.name} is missing")
    try:
        return json.loads(path.read_text())
    except ValueError as error:
        raise SummaryError(f"{what}: {path.name} does not parse: {error}") from None


# =============================================================================
# Start and finish
# =============================================================================
def start(args):
    folder = Path(args.release)
    folder.mkdir(parents=True, exist_ok=True)
    state = tree_state()
    clocks = {}
    for entry in args.clock:
        name, separator, mhz = entry.partition("=")
        if not separator:
            raise SummaryError(f"clock {entry}: expected NAME=MHZ")
        clocks[name] = float(mhz)
    record = {
        **state,
        "override": args.dirty_override or "",
        "seeds": args.seeds,
        "clocks": clocks,
        "coverage_minimum": args.coverage_minimum,
        "pnr_flags": args.pnr_flags,
        "started": time.time(),
        "tools": {name: tool_version(command) for name, command in TOOLS},
    }
    (folder / "release.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"release: commit {state['commit']}")
    if state["changes"]:
        print("release: the tree has uncommitted changes:")
        for line in state["changes"][:40]:
            print("  " + line)
        if not args.dirty_override:
            print("release: not a release. Commit the changes, or give RELEASE_DIRTY=reason "
                  "to run anyway.")
            return 1
        print(f"release: run anyway ({args.dirty_override}), the summary says it is not a release")
    return 0


def finish(args):
    folder = Path(args.release)
    record = {**tree_state(), "finished": time.time()}
    (folder / "release_end.json").write_text(json.dumps(record, indent=1) + "\n")
    return 0


# =============================================================================
# Parts
# =============================================================================
def required_parts(seeds):
    return ["synth", *[f"pnr-seed{seed}" for seed in seeds], "bitstream", "picture",
            "tb-rate", "coverage", "tb-gate", "tb-icarus", "model", "virtual-run", "host-rate"]


def load_part(folder, name):
    """Exit status, wall time and log lines of one part. The last line of
    the log is the status line that the make recipe appends."""
    log = folder / "parts" / f"{name}.log"
    if not log.is_file():
        raise SummaryError(f"{log.name} is missing")
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    match = STATUS_LINE.match(lines[-1]) if lines else None
    if not match or match["part"] != name:
        raise SummaryError(f"{log.name} does not end with its status line")
    return int(match["status"]), int(match["seconds"]), lines[:-1]


def check_part(name, lines, release):
    """Faults of a part's log beyond its exit status, and its result figures."""
    faults, figures = [], {}
    if name == "synth":
        match = next((NETLIST.match(line) for line in lines if NETLIST.match(line)), None)
        if not match:
            faults.append("no 'netlist' line")
        else:
            figures["netlist"] = match["path"]
    elif name in ("bitstream", "picture"):
        match = next((FILE_LINE.match(line) for line in lines if FILE_LINE.match(line)), None)
        if not match or match["kind"] != name:
            faults.append(f"no '{name} PATH, N bytes' line")
        elif int(match["size"]) == 0:
            faults.append(f"{match['path']} is empty")
        else:
            figures = {"path": match["path"], "bytes": int(match["size"])}
    elif name in SIMULATION_PARTS:
        passed = [match["case"] for match in map(CASE_PASS.match, lines) if match]
        if not passed:
            faults.append("no 'run_case: CASE: PASS' line")
        if any(line.startswith("run_case:") and "FAIL" in line for line in lines):
            faults.append("a run_case FAIL line")
        figures["cases"] = passed
    elif name == "model":
        for run in MODEL_RUNS:
            if f"{run}: pass" not in lines:
                faults.append(f"no '{run}: pass' line")
        found = sum(1 for line in lines if line.endswith(": expected failure found"))
        if found == 0:
            faults.append("no fault-switch variant found its expected failure")
        figures["expected_failures"] = found
    elif name == "coverage":
        match = next((COVERAGE.match(line) for line in lines if COVERAGE.match(line)), None)
        counts = [CASE_COUNT.match(line) for line in lines]
        counts = [count for count in counts if count and count["target"] == "coverage"]
        if not match:
            faults.append("no 'line coverage of the RTL' line")
        else:
            figures = {"percent": float(match["percent"]), "hit": int(match["hit"]),
                       "total": int(match["total"])}
            if figures["percent"] < release["coverage_minimum"]:
                faults.append(f"{figures['percent']:.1f} % against {release['coverage_minimum']:.0f} %")
        if not counts:
            faults.append("no 'coverage: N of M cases failed' line")
        else:
            figures["cases"] = int(counts[-1]["cases"])
            figures["cases_failed"] = int(counts[-1]["failed"])
            if figures["cases_failed"]:
                faults.append(f"{figures['cases_failed']} of {figures['cases']} cases failed")
    elif name == "virtual-run":
        runs = [match for match in map(RUN_CHECK.match, lines) if match]
        report = next((match for match in map(REPORT_LINE.match, lines) if match), None)
        failed = [match["folder"] for match in runs if match["result"] != "PASS"]
        if failed:
            faults.append("check-runs failed on " + " ".join(failed))
        elif len(runs) != VIRTUAL_RUNS:
            faults.append(f"{len(runs)} 'check-runs: FOLDER: PASS' lines, not {VIRTUAL_RUNS}")
        if not report:
            faults.append("no 'virtual-run: report in PATH' line")
        figures = {"runs": [{"folder": match["folder"], "row_groups": int(match["groups"] or 0),
                             "statuses": match["statuses"] or ""} for match in runs],
                   "report": report["path"] if report else None}
    elif name == "host-rate":
        runs = {match["name"]: match for match in map(HOST_RATE_LINE.match, lines) if match}
        for run in HOST_RATE_RUNS:
            if run not in runs:
                faults.append(f"no 'host-rate: {run}: PASS|FAIL' line")
            elif runs[run]["result"] != "PASS":
                faults.append(f"host-rate {run}: {runs[run]['detail']}")
        figures = {"runs": {name: {"result": match["result"], "detail": match["detail"]}
                            for name, match in runs.items()}}
    elif name == "tb-rate":
        counts = [CASE_COUNT.match(line) for line in lines]
        counts = [count for count in counts if count and count["target"] == "tb-rate"]
        if not counts:
            faults.append("no 'tb-rate: N of M cases failed' line")
        else:
            figures = {"cases": int(counts[-1]["cases"]), "cases_failed": int(counts[-1]["failed"])}
    return faults, figures


# =============================================================================
# Seeds
# =============================================================================
def expected_clock(name, clocks):
    if name in clocks:
        return name
    return next((clock for clock in sorted(clocks) if name in clock), None)


def judge_seed(folder, seed, release):
    """Timing, hold and crossing result of one routed seed. A report that is
    missing or incomplete raises SummaryError, a reported miss does not."""
    seed_dir = folder / f"seed{seed}"
    log = seed_dir / "pnr.log"
    if not log.is_file():
        raise SummaryError(f"seed {seed}: pnr.log is missing")
    try:
        lines = log.read_text(errors="replace").splitlines()
        clocks, crossings, idle, hold_count, holds = timing_report.parse(lines)
        expected = [f"{name}={mhz}" for name, mhz in release["clocks"].items()]
        _, failed, missing, _ = timing_report.render(clocks, crossings, idle, hold_count, holds,
                                                     expected)
        buses = timing_report.crossing_nets(seed_dir / "report.json")
        periods = {name: 1000.0 / clock["target"] for name, clock in clocks.items()}
        _, over = timing_report.render_nets(buses, periods)
    except timing_report.ReportError as error:
        raise SummaryError(f"seed {seed}: {error}") from None
    if missing:
        raise SummaryError(f"seed {seed}: clocks absent from the report: {', '.join(missing)}")
    gray = sum(1 for _, _, name in buses if "gray" in name.lower())
    if not gray:
        raise SummaryError(f"seed {seed}: no Gray bus among the crossing nets of report.json")
    idle_only = [name for name in release["clocks"] if not expected_clock(name, clocks)]
    if idle_only:
        raise SummaryError(f"seed {seed}: clocks without paths: {', '.join(idle_only)}")
    named = {expected_clock(name, clocks) for name in release["clocks"]}
    extra = sorted(set(clocks) - named)
    if extra:
        raise SummaryError(f"seed {seed}: clocks not in the expected list: {', '.join(extra)}")
    status_file = seed_dir / "exit_status"
    if not status_file.is_file() or not status_file.read_text().strip().isdigit():
        raise SummaryError(f"seed {seed}: exit_status is missing or unparsed")
    exit_status = int(status_file.read_text().strip())

    hold_by_clock = {}
    for name, _ in holds:
        hold_by_clock[name] = hold_by_clock.get(name, 0) + 1
    table = {}
    for name in release["clocks"]:
        key = expected_clock(name, clocks)
        hold = hold_by_clock.get(key, 0)
        table[name] = {"target": clocks[key]["target"], "fmax": clocks[key]["fmax"],
                       "met": clocks[key]["pass"], "hold": hold,
                       "pass": clocks[key]["pass"] and not hold}
    reasons = [f"{name} {clock['fmax']:.2f} MHz against {clock['target']:g}"
               for name, clock in table.items() if not clock["met"]]
    reasons += [f"{name} has {clock['hold']} hold violations"
                for name, clock in table.items() if clock["hold"]]
    reasons += [item for item in failed if item not in clocks]
    reasons += [f"crossing {item}" for item in over]
    if exit_status != 0:
        reasons.append(f"nextpnr exit {exit_status}")
    return {
        "seed": seed,
        "clocks": table,
        "idle_clocks": sorted(idle - set(clocks)),
        "hold_violations": hold_count,
        "crossing_buses": len(buses),
        "gray_buses": gray,
        "crossings_over": over,
        "nextpnr_exit": exit_status,
        "meets": not reasons,
        "reasons": reasons,
    }


def utilization(folder, seed):
    lines = (folder / f"seed{seed}" / "pnr.log").read_text(errors="replace").splitlines()
    marks = [index for index, line in enumerate(lines) if line.strip() == "Info: Device utilisation:"]
    if not marks:
        raise SummaryError(f"seed {seed}: no 'Device utilisation' section in pnr.log")
    cells = {}
    for line in lines[marks[-1] + 1:]:
        match = UTILIZATION.match(line.replace("\t", " ").rstrip())
        if not match:
            break
        cells[match["cell"]] = (int(match["used"]), int(match["total"]))
    absent = [cell for cell in REQUIRED_CELLS if cell not in cells]
    if absent:
        raise SummaryError(f"seed {seed}: utilization lacks {', '.join(absent)}")
    return {cell: {"used": used, "total": total} for cell, (used, total) in cells.items() if used}


# =============================================================================
# Rate runs
# =============================================================================
def lane_loads(rate):
    """Highest load of each translation lane over its data phases of
    LANE_PHASE_PAGES pages or more. Raises KeyError when a lane has none."""
    phases = rate["translation"]["phases"]
    loads = []
    for lane in range(TRANSLATE_LANES):
        held = [phase["load"] for phase in phases
                if phase["lane"] == lane and phase["pages"] >= LANE_PHASE_PAGES]
        if not held:
            raise KeyError(f"a data phase of lane {lane}")
        loads.append(max(held))
    return loads


def rate_table(folder, expected_cases):
    paths = sorted((folder / "rate").glob("*.json"))
    if not paths:
        raise SummaryError("tb-rate: no rate summaries")
    rows, faults = [], []
    for path in paths:
        record = read_json(path, "tb-rate")
        row = {"case": record.get("case", path.stem), "result": record.get("result", "no result")}
        try:
            rate = record["rate"]
            row.update({
                "values_per_flowing_clock": rate["values_per_flowing_clock"],
                "slowest_phase": min(phase["values_per_flowing_clock"] for phase in rate["phases"]
                                     if phase["values"] >= RATE_PHASE_VALUES),
                "busy_mean": rate["busy_mean_flowing"],
                "busy_peak": rate["busy_peak"],
                "fifo_peak_rx": record["fifo_peak_rx"],
                "fifo_peak_tx": record["fifo_peak_tx"],
                "pause_sent": record["pause_sent"],
                "frames_overflow": record["frames_overflow"],
                "sim_ms": record["sim_time_ns"] / 1e6,
                "wall_s": record["wall_s"],
                "lane_load": lane_loads(rate),
                "lane_load_run": rate["translation"]["load_run"],
            })
            span = rate.get("snapshot_send", {}).get("span", {})
            if span.get("count"):
                row["snapshot_send"] = f"{span['least']}/{span['mean']:.0f}/{span['most']}"
            over = [lane for lane, load in enumerate(row["lane_load"]) if load >= LANE_LOAD_LIMIT]
            if over:
                row["result"] = (f"{row['result']} (translation lane {over[0]} loaded "
                                 f"{row['lane_load'][over[0]]:.4f}, limit {LANE_LOAD_LIMIT})")
            row["pass"] = bool(PASS_LINE.match(str(row["result"]))) \
                and not any(row["pause_sent"]) and not any(row["frames_overflow"])
        except (KeyError, TypeError, ValueError) as error:
            row["pass"] = False
            row["result"] = f"{row['result']} (summary lacks {error})"
        if not row["pass"]:
            faults.append(f"case {row['case']}: {row['result']}")
        rows.append(row)
    if expected_cases is not None and expected_cases != len(rows):
        faults.append(f"{len(rows)} rate summaries, the target ran {expected_cases} cases")
    return rows, faults


# =============================================================================
# Summary
# =============================================================================
def judge(folder):
    """Everything the summary reports, with the list of failures."""
    failures, notes = [], []
    release = read_json(folder / "release.json", "release")
    for key in ("commit", "changes", "override", "seeds", "clocks", "coverage_minimum",
                "pnr_flags", "started", "tools"):
        if key not in release:
            raise SummaryError(f"release.json lacks {key}")
    seeds = release["seeds"]
    if len(seeds) != 4 or len(set(seeds)) != 4:
        failures.append(f"seeds {seeds}: the committed seed and three others are needed")
    if not release["clocks"]:
        failures.append("no expected clocks")

    # Tree
    clean = not release["changes"]
    if not clean and not release["override"]:
        failures.append(f"the tree had {len(release['changes'])} uncommitted changes")
    if not clean and release["override"]:
        notes.append(f"not a release: the tree had uncommitted changes, run with "
                     f"{release['override']}")
    end = {}
    try:
        end = read_json(folder / "release_end.json", "release end")
        if end.get("commit") != release["commit"] or end.get("changes") != release["changes"]:
            failures.append("the commit or the tree changed during the run")
    except SummaryError as error:
        failures.append(str(error))

    # Tools and flags
    for name, version in release["tools"].items():
        if not version:
            failures.append(f"tool {name} not found")
    for flag in FORBIDDEN_FLAGS:
        if flag in release["pnr_flags"]:
            failures.append(f"place and route ran with {flag}")

    # Parts
    parts, figures = [], {}
    rate_cases = None
    for name in required_parts(seeds):
        row = {"part": name, "seconds": None, "result": "FAIL", "reason": ""}
        try:
            status, row["seconds"], lines = load_part(folder, name)
            faults, figures[name] = check_part(name, lines, release)
            if status != 0:
                faults.insert(0, f"exit {status}")
            if name == "tb-rate":
                rate_cases = figures[name].get("cases")
            if faults:
                row["reason"] = "; ".join(faults)
            else:
                row["result"] = "pass"
        except SummaryError as error:
            row["reason"] = str(error)
        if row["result"] != "pass":
            failures.append(f"part {name}: {row['reason'] or 'failed'}")
        parts.append(row)

    # Seeds
    seed_rows = []
    for seed in seeds:
        try:
            seed_rows.append(judge_seed(folder, seed, release))
        except SummaryError as error:
            failures.append(str(error))
            seed_rows.append({"seed": seed, "meets": False, "clocks": {},
                              "reasons": [str(error).removeprefix(f"seed {seed}: ")]})
    # A seed without a readable report has its failure listed above already.
    committed = seed_rows[0] if seed_rows else None
    others = [row for row in seed_rows[1:] if row["meets"]]
    if committed and committed["clocks"] and not committed["meets"]:
        failures.append(f"committed seed {committed['seed']} misses: {'; '.join(committed['reasons'])}")
    if not others:
        failures.append("none of the other seeds meets every clock")

    used = {}
    if committed and committed["clocks"]:
        try:
            used = utilization(folder, committed["seed"])
        except (SummaryError, OSError) as error:
            failures.append(str(error))

    rates = []
    try:
        rates, faults = rate_table(folder, rate_cases)
        failures += [f"tb-rate: {fault}" for fault in faults]
    except SummaryError as error:
        failures.append(str(error))

    finished = end.get("finished")
    return {
        "result": "fail" if failures else "pass",
        "release": clean and not failures,
        "failures": failures,
        "notes": notes,
        "commit": release["commit"],
        "clean": clean,
        "changes": release["changes"],
        "override": release["override"],
        "tools": release["tools"],
        "pnr_flags": release["pnr_flags"],
        "wall_s": round(finished - release["started"]) if finished else None,
        "parts": parts,
        "seeds": seed_rows,
        "committed_seed": seeds[0] if seeds else None,
        "utilization": used,
        "rate": rates,
        "coverage": figures.get("coverage", {}),
        "netlist": figures.get("synth", {}).get("netlist"),
        "virtual_run": figures.get("virtual-run", {}),
        "host_rate": figures.get("host-rate", {}),
    }


def markdown(report, release_clocks):
    out = ["# Release summary", ""]
    verdict = "passed" if report["result"] == "pass" else "FAILED"
    kind = "a release" if report["release"] else "not a release"
    out += [f"Result: {verdict}, {kind}.", ""]
    out += [f"Commit {report['commit']}, tree "
            + ("clean." if report["clean"] else
               f"with {len(report['changes'])} uncommitted changes"
               + (f" (run with {report['override']})." if report["override"] else "."))]
    if report["wall_s"] is not None:
        out += [f"Wall time {report['wall_s'] / 60:.1f} min."]
    out += [""]
    for line in report["failures"]:
        out.append(f"- FAIL: {line}")
    for line in report["notes"]:
        out.append(f"- {line}")
    if report["failures"] or report["notes"]:
        out.append("")

    out += ["## Parts", "", "| Part | Result | Wall time s | Reason |", "|---|---|---:|---|"]
    for row in report["parts"]:
        seconds = "-" if row["seconds"] is None else str(row["seconds"])
        out.append(f"| {row['part']} | {row['result']} | {seconds} | {row['reason']} |")

    out += ["", "## Timing", "",
            "Achieved MHz of every clock on every seed, the first being the committed seed. "
            "A clock marked FAIL misses its target or has a hold violation.", ""]
    seeds = report["seeds"]
    out.append("| Clock | Target MHz | " + " | ".join(f"Seed {row['seed']}" for row in seeds) + " |")
    out.append("|---|---:|" + "---:|" * len(seeds))
    for name, mhz in release_clocks.items():
        cells = []
        for row in seeds:
            clock = row["clocks"].get(name)
            if not clock or clock["fmax"] is None:
                cells.append("-")
            else:
                cells.append(f"{clock['fmax']:.2f}" + ("" if clock["pass"] else " FAIL"))
        out.append(f"| {name} | {mhz:g} | " + " | ".join(cells) + " |")
    out.append("| hold violations | | " + " | ".join(
        str(row.get("hold_violations", "-")) for row in seeds) + " |")
    out.append("| crossing buses | | " + " | ".join(
        ("-" if "crossing_buses" not in row else
         f"{len(row['crossings_over'])} of {row['crossing_buses']} over bound")
        for row in seeds) + " |")
    out.append("| nextpnr exit | | " + " | ".join(str(row.get("nextpnr_exit", "-")) for row in seeds) + " |")
    out.append("| result | | " + " | ".join(
        "meets every clock" if row["meets"] else "fails" for row in seeds) + " |")
    out.append("")
    for row in seeds:
        if not row["meets"]:
            out.append(f"- Seed {row['seed']}: {'; '.join(row['reasons'])}")
    out += ["", "nextpnr prints hold results only for violations, so 0 means that none was "
            "reported. Place and route flags: " + (report["pnr_flags"] or "none") + ".", ""]

    out += ["## Utilization", "",
            f"Cells in use on the committed seed {report['committed_seed']}.", "",
            "| Cell | Used | Available | Percent |", "|---|---:|---:|---:|"]
    for cell, count in report["utilization"].items():
        out.append(f"| {cell} | {count['used']} | {count['total']} | "
                   f"{100 * count['used'] // count['total']} |")

    out += ["", "## Rate runs", "",
            "The slowest phase is that of the fewest values a flowing clock among the "
            f"dictionary phases of {RATE_PHASE_VALUES:,} values or more. The lane loads are those "
            "of the most loaded translation lane, over its data phases of "
            f"{LANE_PHASE_PAGES} pages or more (limit {100 * LANE_LOAD_LIMIT:.0f} %) and over "
            "the run. The snapshot send is the least, mean and most core clocks from the "
            "SNAPSHOT word to the last counter word of a snapshot at the merge output.", "",
            "| Case | Values a flowing clock | Slowest phase | Busy contexts, mean | Peak | "
            "Lane load, data phases % | "
            "Lane load, run % | Receive peak | Transmit peak | PAUSE | Dropped | Snapshot send | "
            "Simulated ms | Wall s | Result |",
            "|---|---:|---:|---:|---:|---:|---:|---|---|---|---|---|---:|---:|---|"]
    formats = [("values_per_flowing_clock", "{:.3f}"), ("slowest_phase", "{:.3f}"),
               ("busy_mean", "{:.1f}"), ("busy_peak", "{}"),
               ("lane_load", "{:.2f}"), ("lane_load_run", "{:.1f}"),
               ("fifo_peak_rx", "{}"), ("fifo_peak_tx", "{}"), ("pause_sent", "{}"),
               ("frames_overflow", "{}"), ("snapshot_send", "{}"), ("sim_ms", "{:.3f}"),
               ("wall_s", "{:.0f}")]
    for row in report["rate"]:
        cells = [form.format(100 * max(row[key]) if key.startswith("lane_load") else row[key])
                 if key in row else "-" for key, form in formats]
        result = "pass" if row["pass"] else f"FAIL {row['result']}"
        out.append(f"| {row['case']} | " + " | ".join(cells) + f" | {result} |")

    coverage = report["coverage"]
    out += ["", "## Coverage", ""]
    if "percent" in coverage:
        out.append(f"{coverage['percent']:.1f} % of the Verilator line points of the RTL "
                   f"({coverage['hit']} of {coverage['total']}).")
    else:
        out.append("No coverage figure.")

    virtual = report["virtual_run"]
    out += ["", "## Virtual board run", ""]
    if virtual.get("runs"):
        out += ["The release column was run twice on one virtual board.", "",
                "| Run folder | Row groups | Statuses |", "|---|---:|---|"]
        for run in virtual["runs"]:
            out.append(f"| {run['folder']} | {run['row_groups']} | {run['statuses']} |")
        out += ["", f"Report {virtual['report'] or 'missing'}."]
    else:
        out.append("No virtual board run.")

    host = report.get("host_rate", {}).get("runs", {})
    out += ["", "## Host at line rate", ""]
    if host:
        out += ["| Run | Result | Figures |", "|---|---|---|"]
        for name, run in host.items():
            out.append(f"| {name} | {run['result']} | {run['detail']} |")
    else:
        out.append("No host-rate run.")

    out += ["", "## Tools", "", "| Tool | Version |", "|---|---|"]
    for name, version in report["tools"].items():
        out.append(f"| {name} | {version or 'not found'} |")
    return "\n".join(out) + "\n"


def summary(args):
    folder = Path(args.release)
    try:
        report = judge(folder)
        release = read_json(folder / "release.json", "release")
    except SummaryError as error:
        print(f"release_summary: FAIL: {error}")
        return 1
    text = markdown(report, release["clocks"])
    (folder / "summary.md").write_text(text)
    (folder / "summary.json").write_text(json.dumps(report, indent=1) + "\n")
    print(text, end="")
    print(f"release_summary: {report['result']}, {len(report['failures'])} failures, "
          f"summary in {folder / 'summary.md'}")
    return 0 if report["result"] == "pass" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    begin = commands.add_parser("start")
    begin.add_argument("--release", required=True)
    begin.add_argument("--seeds", nargs="+", type=int, required=True)
    begin.add_argument("--clock", action="append", default=[])
    begin.add_argument("--coverage-minimum", type=float, required=True)
    begin.add_argument("--pnr-flags", required=True)
    begin.add_argument("--dirty-override", default="")
    for name in ("finish", "summary"):
        commands.add_parser(name).add_argument("--release", required=True)
    args = parser.parse_args()
    try:
        return {"start": start, "finish": finish, "summary": summary}[args.command](args)
    except SummaryError as error:
        print(f"release_summary: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
