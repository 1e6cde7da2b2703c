#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_case.py : build the testbench, run one case, check it
# -----------------------------------------------------------------------------
"""Run one test case folder through the top-level testbench.

Usage: run_case.py CASE [--dump DIR] [--simulator verilator|icarus|gate]
                        [--wall SECONDS] [--sim-us MICROSECONDS] [--no-model] [--rate]
       run_case.py --build-only [CASE ...]

The Verilator model is built once for each content of its sources and kept
under build/tb/. A case runs on the model of its scenario group, which holds
that group's directed scenarios only. The dump folder receives the replies,
the trace words and run.json, and tools/check_run.py is then run on it. Any
step that cannot run is a failure.
"""
import argparse
import concurrent.futures
import fcntl
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
TB_DIR = ROOT / "tb" / "top"
CHECKER = ROOT / "tools" / "check_run.py"

TB_COMMON = ["tb_status_pkg.sv", "tb_virtual_board_pkg.sv", "tb_gray_check.sv",
             "tb_bank_scoreboard.sv", "tb_rgmii_phy.sv", "tb_sram.sv", "tb_usb_bridge.sv", "tb_top.sv"]
TB_INCLUDES = ["tb_paths.svh", "tb_dut.svh", "tb_internals.svh", "tb_counter_model.svh",
               "tb_scenarios.svh", "tb_scenarios_regs.svh", "tb_scenarios_counters.svh",
               "tb_scenarios_phy.svh", "tb_scenarios_mask.svh", "tb_scenarios_periods.svh",
               "tb_trace_sources.svh", "tb_rate_monitor.svh", "tb_virtual_board.svh",
               "tb_virtual_phy.svh", "tb_virtual_bridge.svh",
               "tb_scenarios_order.svh"]
TB_DPI = TB_DIR / "virtual_board_dpi.c"

# Scenario groups of meta.json and the define that builds each into a model
SCENARIO_GROUPS = {
    "base":     "TB_SCENARIOS_BASE",
    "regs":     "TB_SCENARIOS_REGS",
    "phy":      "TB_SCENARIOS_PHY",
    "counters": "TB_SCENARIOS_COUNTERS",
    "mask":     "TB_SCENARIOS_MASK",
    "periods":  "TB_SCENARIOS_PERIODS",
    "order":    "TB_SCENARIOS_ORDER",
}

TOKEN_FRAME = 0x1
TOKEN_IDLE = 0x2
TOKEN_WAIT = 0x3
TOKEN_MARKER = 0x4
TOKEN_HOLD = 0x5
TOKEN_END = 0xF

RATE_NEED = 0.59            # values a core clock, both ports sending dictionaries
RATE_PHASE_VALUES = 2000    # least values in a phase that is held to RATE_NEED
LANE_LOAD_LIMIT = 0.60      # busy share of a translation lane over a data phase
LANE_PHASE_PAGES = 10       # least pages in a data phase that is held to LANE_LOAD_LIMIT
TRANSLATE_LANES = 4


class RunError(Exception):
    pass


# =============================================================================
# Sources
# =============================================================================
def rtl_sources():
    """RTL in the order of RTL_ALL in the Makefile."""
    override = os.environ.get("TB_RTL_LIST")
    if override:
        return [Path(line.strip()) for line in Path(override).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    files = ["rtl/pkg/hythe_tables_pkg.sv", "rtl/pkg/hythe_pkg.sv"]
    files += sorted(glob.glob("rtl/lib/*.sv", root_dir=ROOT))
    units = []
    for folder in ("port", "engine", "core", "host", "counters"):
        units += glob.glob(f"rtl/{folder}/*.sv", root_dir=ROOT)
    files += sorted(units)
    files += sorted(glob.glob("rtl/top/*.sv", root_dir=ROOT))
    return [ROOT / name for name in files]


def content_key(paths, flags):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(str(path.name).encode())
        digest.update(Path(path).read_bytes())
    digest.update(" ".join(flags).encode())
    return digest.hexdigest()[:16]


def run_tool(command, log, timeout, cwd=None, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            raise RunError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise RunError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-30:]
        raise RunError(f"{command[0]} failed (exit {result.returncode}), see {log}\n" + "\n".join(tail))


# =============================================================================
# Builds
# =============================================================================
def build_verilator(coverage=False, extra_sources=(), defines=(), group="none"):
    # Every build, the full-length rate build too, is unoptimized. With every
    # scenario group in one model, g++ took more than an hour on the scenario
    # coroutine with optimization, and the split models have not been timed
    # with it.
    optimization = "-O0"
    rtl = rtl_sources()
    tb = [TB_DIR / name for name in TB_COMMON] + [TB_DIR / "tb_binds.sv"]
    sources = list(rtl) + list(extra_sources) + tb + [TB_DPI]
    flags = ["--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "tb_top", "-I" + str(TB_DIR), "-CFLAGS", optimization,
             "--x-assign", "unique", "--x-initial", "unique"]
    flags += [f"-D{name}" for name in defines]
    if group != "none":
        flags.append(f"-D{SCENARIO_GROUPS[group]}")
    if coverage:
        flags.append("--coverage-line")
    missing = [str(path) for path in sources if not Path(path).exists()]
    if missing:
        raise RunError("missing sources: " + " ".join(missing))
    key = content_key(sources + [TB_DIR / name for name in TB_INCLUDES], flags)
    folder = BUILD / (("cov_" if coverage else "obj_") + key)
    binary = folder / "Vtb_top"
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / (folder.name + ".lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return verilator_into(folder, binary, flags, sources, group)


def verilator_into(folder, binary, flags, sources, group):
    if binary.exists():
        return binary
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    command = ["verilator", *flags, "-j", os.environ.get("TB_JOBS", "2"), "--Mdir", str(folder),
               "-o", "Vtb_top", *[str(path) for path in sources]]
    print(f"run_case: building the model of scenario group {group} in "
          f"{folder.relative_to(ROOT)}", flush=True)
    started = time.time()
    run_tool(command, folder / "build.log", timeout=3600)
    print(f"run_case: model of scenario group {group} built in {time.time() - started:.0f} s",
          flush=True)
    if not binary.exists():
        raise RunError(f"Verilator did not produce {binary}")
    return binary


def yosys_cells():
    try:
        share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                               check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise RunError("yosys-config is not available")
    cells = Path(share) / "ecp5" / "cells_sim.v"
    if not cells.exists():
        raise RunError(f"{cells} is missing")
    return cells


def build_icarus(extra_sources=(), defines=()):
    """Icarus image of the RTL, elaborated by Yosys into plain Verilog.

    Icarus cannot parse the RTL's SystemVerilog, so Yosys elaborates it with
    the I/O and PLL cells of the FPGA, which the testbench models, and keeps
    every process as written (no optimization beyond proc)."""
    rtl = rtl_sources()
    tb = [TB_DIR / name for name in TB_COMMON
          if name not in ("tb_bank_scoreboard.sv", "tb_gray_check.sv")]
    flags = ["-g2012", "-DTB_NO_INTERNALS", "-DTB_IO_CELLS", "-I" + str(TB_DIR), "-s", "tb_top"]
    flags += [f"-D{name}" for name in defines]
    key = content_key(list(rtl) + tb + [TB_DIR / "tb_gate_cells.sv",
                                         ROOT / "flow" / "dp16kd_declaration.tcl"]
                      + [TB_DIR / name for name in TB_INCLUDES], flags)
    folder = BUILD / ("icarus_" + key)
    image = folder / "tb_top.vvp"
    # vvp runs unbuffered, so that its log keeps every line up to a crash.
    runner = ["stdbuf", "-o0", "-e0", "vvp", "-n", str(image)]
    if image.exists():
        return runner
    folder.mkdir(parents=True, exist_ok=True)
    elaborated = folder / "hythe_top_rtl.v"
    bb = yosys_cells().with_name("cells_bb.v")
    declaration = folder / "dp16kd_declaration.v"
    run_tool(["yosys", "-q", "-c", str(ROOT / "flow" / "dp16kd_declaration.tcl")],
             folder / "declaration.log", timeout=300,
             env=dict(os.environ, DP16KD_DECLARATION=str(declaration)))
    script = (f"read_verilog -lib -specify +/ecp5/cells_sim.v; "
              f"read_slang -D SYNTHESIS --libfile {bb} --libfile {declaration} "
              f"--blackboxed-module DP16KD --top hythe_top {' '.join(str(p) for p in rtl)}; "
              f"proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}")
    print(f"run_case: elaborating the RTL for Icarus in {folder.relative_to(ROOT)}", flush=True)
    run_tool(["yosys", "-p", script], folder / "yosys.log", timeout=3600)
    sources = [TB_DIR / "tb_gate_cells.sv", elaborated, ROOT / "rtl/pkg/hythe_pkg.sv"] \
        + list(extra_sources) + tb
    command = ["iverilog", *flags, "-o", str(image), *[str(path) for path in sources]]
    run_tool(command, folder / "build.log", timeout=1800)
    return runner


# =============================================================================
# Case conversion
# =============================================================================
def load_meta(case):
    path = case / "meta.json"
    if not path.exists():
        raise RunError(f"{path} is missing")
    meta = json.loads(path.read_text())
    for key in ("seed", "description", "expect_no_reply", "ppm"):
        if key not in meta:
            raise RunError(f"{path} has no {key}")
    for port in ("0", "1"):
        ppm = int(meta["ppm"].get(port, 0))
        if abs(ppm) > 200:
            raise RunError(f"{path}: ppm {ppm} of port {port} is beyond 200")
    return meta


def scenario_group(meta, path):
    """Scenario group of a case, none for a case without a directed scenario."""
    scenario = meta.get("scenario", "none")
    group = meta.get("scenario_group", "none")
    if scenario == "none":
        if group != "none":
            raise RunError(f"{path} gives scenario group {group} to scenario none")
        return group
    if "scenario_group" not in meta:
        raise RunError(f"{path}: scenario {scenario} has no scenario_group")
    if group not in SCENARIO_GROUPS:
        raise RunError(f"{path}: scenario {scenario} has scenario group {group}, "
                       f"which is none of {' '.join(SCENARIO_GROUPS)}")
    return group


def build_models(cases, coverage, extra_sources, defines):
    """Every model that the cases need, built side by side, because g++
    compiles the largest file of each build on one core."""
    groups = sorted({scenario_group(load_meta(case), case / "meta.json") for case in cases}
                    if cases else {"none"})
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(groups)) as pool:
        builds = {group: pool.submit(build_verilator, coverage, extra_sources, defines, group)
                  for group in groups}
        failures = []
        for group, build in builds.items():
            try:
                binary = build.result()
                print(f"run_case: model of scenario group {group} ready in "
                      f"{binary.parent.relative_to(ROOT)}")
            except RunError as error:
                failures.append(f"model of scenario group {group}: {error}")
    if failures:
        raise RunError("\n".join(failures))


def parse_frames(path):
    """Items of a .frames file as (kind, value) pairs."""
    if not path.exists():
        raise RunError(f"{path} is missing")
    items = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if fields[0] == "frame" and len(fields) == 2 and re.fullmatch(r"[0-9a-fA-F]+", fields[1]) \
                and len(fields[1]) % 2 == 0:
            items.append(("frame", bytes.fromhex(fields[1])))
        elif fields[0] == "idle" and len(fields) == 2 and fields[1].isdigit():
            items.append(("idle", int(fields[1])))
        elif fields == ["wait"]:
            items.append(("wait", None))
        elif fields[0] in ("marker", "hold") and len(fields) == 2 and fields[1].isdigit():
            items.append((fields[0], int(fields[1])))
        else:
            raise RunError(f"{path}:{number}: cannot parse {text[:60]!r}")
    return items


def write_stimulus(items, port, meta, path):
    """Token file for one port; returns the number of frames."""
    silent = set(meta["expect_no_reply"].get(str(port), []))
    silent |= set(meta.get("may_drop", {}).get(str(port), []))
    errors = {int(k): v for k, v in meta.get("rx_error", {}).get(str(port), {}).items()}
    lines = []
    frame_index = 0
    for kind, value in items:
        if kind == "frame":
            if len(value) > 2000:
                raise RunError(f"port {port} frame {frame_index} is {len(value)} bytes")
            error_byte = errors.get(frame_index, -1) + 1
            token = (TOKEN_FRAME << 28) | (int(frame_index in silent) << 27) \
                | ((error_byte & 0x7FF) << 16) | len(value)
            lines.append(f"{token:08x}")
            padded = value + bytes(-len(value) % 4)
            lines += [padded[i:i + 4].hex() for i in range(0, len(padded), 4)]
            frame_index += 1
        elif kind == "idle":
            lines.append(f"{(TOKEN_IDLE << 28) | value:08x}")
        elif kind == "marker":
            lines.append(f"{(TOKEN_MARKER << 28) | value:08x}")
        elif kind == "hold":
            lines.append(f"{(TOKEN_HOLD << 28) | value:08x}")
        else:
            lines.append(f"{TOKEN_WAIT << 28:08x}")
    lines.append(f"{TOKEN_END << 28:08x}")
    path.write_text("\n".join(lines) + "\n")
    return frame_index


def frames_of(items):
    return [value for kind, value in items if kind == "frame"]


# =============================================================================
# Checks
# =============================================================================
def run_checker(case, dump, log):
    if not CHECKER.exists():
        raise RunError(f"{CHECKER.relative_to(ROOT)} is missing")
    command = [sys.executable, str(CHECKER), str(case), str(dump)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise RunError("check_run.py timed out")
    Path(log).write_text(result.stdout + result.stderr)
    lines = result.stdout.strip().splitlines()
    summary = lines[-1] if lines else ""
    match = re.fullmatch(r"(\d+) passed, (\d+) failed", summary.strip())
    if not match:
        raise RunError(f"check_run.py gave no summary line, see {log}")
    for line in lines[:-1][:40]:
        print("  " + line)
    if result.returncode != 0 or int(match.group(2)) != 0:
        raise RunError(f"check_run.py: {summary}")
    return summary


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", nargs="*", help="case folder, several with --build-only")
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--coverage-report", help="merge the coverage files under this folder")
    parser.add_argument("--minimum", type=float, default=0.0, help="least line coverage, percent")
    parser.add_argument("--dump")
    parser.add_argument("--simulator", choices=("verilator", "icarus", "gate"), default="verilator")
    parser.add_argument("--wall", type=int, default=900, help="wall-clock limit of the run, s")
    parser.add_argument("--sim-us", type=int, default=0, help="simulated time limit, us")
    parser.add_argument("--stall", type=int, default=20, help="bridge stall percentage")
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--no-model", action="store_true",
                        help="skip the model comparison (stand-in builds only)")
    parser.add_argument("--gate-netlist", help="netlist for --simulator gate")
    parser.add_argument("--extra", action="append", default=[], help="extra source file")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--rate", action="store_true",
                        help="build with the rate monitor and require no PAUSE, no drop and "
                             "the dispatch rate")
    args = parser.parse_args()

    try:
        if args.build_only:
            defines = args.define + (["TB_RATE_MONITOR"] if args.rate else [])
            build_models([Path(case).resolve() for case in args.case], args.coverage,
                         [Path(p) for p in args.extra], defines)
            return 0
        if args.coverage_report:
            return coverage_report(Path(args.coverage_report), args.minimum)
    except RunError as error:
        print(f"run_case: FAIL: {error}")
        return 1
    if len(args.case) != 1:
        parser.error("one case folder is needed")

    case = Path(args.case[0]).resolve()
    dump = Path(args.dump).resolve() if args.dump else BUILD / "dump" / case.name
    started = time.time()
    try:
        meta = load_meta(case)
        group = scenario_group(meta, case / "meta.json")
        items_by_port = [parse_frames(case / f"port{port}.frames") for port in (0, 1)]

        defines = args.define + (["TB_RATE_MONITOR"] if args.rate else [])
        if args.simulator == "verilator":
            command = [str(build_verilator(args.coverage, [Path(p) for p in args.extra], defines,
                                           group))]
        elif args.simulator == "icarus":
            if args.rate:
                raise RunError("--rate needs the Verilator model")
            command = build_icarus([Path(p) for p in args.extra], defines)
        else:
            if not args.gate_netlist:
                raise RunError("--simulator gate needs --gate-netlist")
            command = [str(build_gate(Path(args.gate_netlist)))]

        if dump.exists():
            shutil.rmtree(dump)
        dump.mkdir(parents=True)
        for port in (0, 1):
            write_stimulus(items_by_port[port], port, meta, dump / f"stim{port}.hex")

        frames_total = sum(len(frames_of(items)) for items in items_by_port)
        sim_us = args.sim_us or int(meta.get("sim_us", 3000 + 100 * frames_total))
        command += [f"+case={case.name}", f"+dump={dump}", f"+seed={int(meta['seed'])}",
                    f"+ppm0={int(meta['ppm'].get('0', 0))}", f"+ppm1={int(meta['ppm'].get('1', 0))}",
                    f"+stim0={dump / 'stim0.hex'}", f"+stim1={dump / 'stim1.hex'}",
                    f"+scenario={meta.get('scenario', 'none')}", f"+timeout_us={sim_us}",
                    f"+stall={args.stall}"] + [f"+{flag}" for flag in args.plusarg]
        if args.simulator != "icarus":
            command.append(f"+verilator+seed+{int(meta['seed']) or 1}")
        if args.coverage:
            command.append(f"+verilator+coverage+file+{dump / 'coverage.dat'}")
        run_tool(command, dump / "sim.log", timeout=args.wall, cwd=dump)

        record_path = dump / "run.json"
        if not record_path.exists():
            raise RunError(f"simulation wrote no run.json, see {dump / 'sim.log'}")
        record = json.loads(record_path.read_text())
        for name in ("port0.replies", "port1.replies", "trace.words"):
            if not (dump / name).exists():
                raise RunError(f"simulation wrote no {name}")
        log_errors = [line for line in (dump / "sim.log").read_text().splitlines()
                      if line.startswith("ERROR") or line.startswith("%Error")
                      or line.startswith("%Warning: ") and "Assert" in line]
        for line in log_errors[:20]:
            print("  " + line)
        if not record.get("completed"):
            raise RunError(f"run did not complete, see {dump / 'sim.log'}")
        if record.get("errors", 1) != 0 or log_errors:
            raise RunError(f"testbench reported {max(record.get('errors', 1), len(log_errors))} errors")
        rate_faults = rate_checks(record, dump) if args.rate else []

        summaries = ["model comparison not run (--no-model)"] if args.no_model else \
            [run_checker(case, dump, dump / "check.log")]
        if rate_faults:
            raise RunError("; ".join(rate_faults))
    except RunError as error:
        print(f"run_case: {case.name}: FAIL: {error}")
        if args.rate:
            rate_summary(case, dump, started, str(error))
        return 1
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"run_case: {case.name}: FAIL: {type(error).__name__}: {error}")
        return 1

    elapsed = time.time() - started
    if args.rate:
        rate_summary(case, dump, started, "; ".join(summaries))
    print(f"run_case: {case.name}: PASS in {elapsed:.0f} s, {record['core_cycles']} core cycles, "
          + "; ".join(summaries))
    return 0


# =============================================================================
# Rate runs
# =============================================================================
def rate_checks(record, dump):
    """Faults of a rate run: PAUSE, drops, receive overflow or a slow dispatch."""
    path = dump / "rate.json"
    if not path.exists():
        raise RunError("simulation wrote no rate.json")
    rate = json.loads(path.read_text())
    registers = record.get("registers", {})
    faults = []
    for port in (0, 1):
        for name in ("frames_overflow", "pause_sent", "fifo_peak"):
            if f"port{port}_{name}" not in registers:
                raise RunError(f"run.json has no port{port}_{name}")
        if registers[f"port{port}_frames_overflow"]:
            faults.append(f"port {port} dropped {registers[f'port{port}_frames_overflow']} frames")
        if registers[f"port{port}_pause_sent"] or record["pause_received"][port]:
            faults.append(f"port {port} sent PAUSE")
        elif rate["pause_request_clocks"][port]:
            faults.append(f"port {port} requested PAUSE for {rate['pause_request_clocks'][port]} clocks")
    if rate["values_started"] == 0 or not rate["phases"]:
        raise RunError("no value was dispatched")
    if rate["values_per_flowing_clock"] < RATE_NEED:
        faults.append(f"{rate['values_per_flowing_clock']:.3f} values a clock against {RATE_NEED}")
    for number, phase in enumerate(rate["phases"]):
        if phase["values"] >= RATE_PHASE_VALUES and phase["values_per_flowing_clock"] < RATE_NEED:
            faults.append(f"phase {number} carried {phase['values_per_flowing_clock']:.3f} "
                          f"values a clock against {RATE_NEED}")
    faults += lane_load_checks(rate)
    return faults


def lane_load_checks(rate):
    """Faults of the translation lanes: a data phase at or above the load limit."""
    translation = rate.get("translation")
    if not isinstance(translation, dict) or len(translation.get("load_run", [])) != TRANSLATE_LANES \
            or "phases" not in translation:
        raise RunError("rate.json has no translation lane load")
    faults = []
    for lane in range(TRANSLATE_LANES):
        held = [phase for phase in translation["phases"]
                if phase["lane"] == lane and phase["pages"] >= LANE_PHASE_PAGES]
        if not held:
            raise RunError(f"translation lane {lane} has no data phase of "
                           f"{LANE_PHASE_PAGES} pages or more")
        for phase in held:
            if phase["load"] >= LANE_LOAD_LIMIT:
                faults.append(f"translation lane {lane} loaded {phase['load']:.3f} over the "
                              f"{phase['pages']} pages from clock {phase['first_clock']}, "
                              f"limit {LANE_LOAD_LIMIT}")
    return faults


def lane_load_peaks(rate):
    """Highest data-phase load of each lane, over phases held to the limit."""
    try:
        phases = rate["translation"]["phases"]
        return [max([phase["load"] for phase in phases
                     if phase["lane"] == lane and phase["pages"] >= LANE_PHASE_PAGES],
                    default=0.0)
                for lane in range(TRANSLATE_LANES)]
    except (KeyError, TypeError):
        return []


def rate_summary(case, dump, started, result):
    """Figures of one rate run in summary.json and one line of the log."""
    if not dump.is_dir():
        return
    loaded = {}
    for name in ("run", "rate"):
        try:
            loaded[name] = json.loads((dump / f"{name}.json").read_text())
        except (OSError, json.JSONDecodeError):
            loaded[name] = {}
    record, rate = loaded["run"], loaded["rate"]
    registers = record.get("registers", {})
    peaks = [registers.get(f"port{port}_fifo_peak", 0) for port in (0, 1)]
    summary = {
        "case": case.name,
        "result": result,
        "wall_s": round(time.time() - started, 1),
        "sim_time_ns": record.get("sim_time_ns"),
        "core_cycles": record.get("core_cycles"),
        "replies": record.get("replies_received"),
        "pause_sent": [registers.get(f"port{port}_pause_sent") for port in (0, 1)],
        "pause_received": record.get("pause_received"),
        "frames_overflow": [registers.get(f"port{port}_frames_overflow") for port in (0, 1)],
        "fifo_peak_rx": [peak & 0x7FF for peak in peaks],
        "fifo_peak_tx": [(peak >> 16) & 0x7FF for peak in peaks],
        "row_groups_failed": [registers.get(f"port{port}_row_groups_failed") for port in (0, 1)],
        "codes_used": registers.get("codes_used"),
        "rate": rate,
    }
    (dump / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    if rate:
        loads = " ".join(f"{load:.3f}" for load in lane_load_peaks(rate))
        runs = " ".join(f"{load:.3f}" for load in rate.get("translation", {}).get("load_run", []))
        print(f"run_case: {case.name}: {rate['values_per_flowing_clock']:.3f} values a flowing clock, "
              f"{rate['busy_mean_flowing']:.1f} contexts busy (peak {rate['busy_peak']}), "
              f"lane load over data phases {loads or 'missing'} (run {runs or 'missing'}), "
              f"receive peak {summary['fifo_peak_rx']} words, transmit peak {summary['fifo_peak_tx']} "
              f"words, PAUSE {summary['pause_sent']}, dropped {summary['frames_overflow']}, "
              f"snapshot send {send_figures(rate)}, "
              f"{summary['wall_s']:.0f} s wall, {(summary['sim_time_ns'] or 0) / 1e6:.3f} ms simulated")


def send_figures(rate):
    """Least, mean and most clocks from the first to the last word of a
    snapshot at the merge output."""
    span = rate.get("snapshot_send", {}).get("span", {})
    if not span.get("count"):
        return "not seen"
    return (f"{span['least']}/{span['mean']:.1f}/{span['most']} clocks over {span['count']} "
            f"snapshots")


def coverage_report(folder, minimum):
    """Line coverage of the RTL from every coverage.dat under folder."""
    data = sorted(str(path) for path in folder.rglob("coverage.dat"))
    if not data:
        raise RunError(f"no coverage.dat under {folder}")
    info = folder / "merged.info"
    run_tool(["verilator_coverage", "--write-info", str(info), *data], folder / "merge.log", timeout=600)
    files = {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            current = files.setdefault(str(Path(line[3:]).resolve()), {})
        elif line.startswith("DA:") and current is not None:
            number, count = line[3:].split(",")[:2]
            current[int(number)] = max(current.get(int(number), 0), int(count))
    rtl = {name: lines for name, lines in files.items() if "/rtl/" in name}
    if not rtl:
        raise RunError("coverage data holds no RTL lines")
    total = sum(len(lines) for lines in rtl.values())
    hit = sum(1 for lines in rtl.values() for count in lines.values() if count > 0)
    for name in sorted(rtl):
        lines = rtl[name]
        covered = sum(1 for count in lines.values() if count > 0)
        print(f"{100.0 * covered / max(len(lines), 1):6.1f}%  {covered:5d}/{len(lines):<5d} "
              f"{Path(name).relative_to(ROOT) if name.startswith(str(ROOT)) else name}")
    percent = 100.0 * hit / total
    print(f"line coverage of the RTL: {percent:.1f}% ({hit} of {total} lines), minimum {minimum:.0f}%")
    return 0 if percent >= minimum else 1


def gate_cells(folder):
    """The Yosys ECP5 cell models with their includes expanded. The pad test
    of TRELLIS_IO against z is removed, because Verilator cannot take it, and
    every black box is removed, so that a cell without a model stops the
    build instead of reading zero."""
    source = yosys_cells()
    text = source.read_text()
    for name in re.findall(r'`include "([^"]+)"', text):
        text = text.replace(f'`include "{name}"', (source.parent / name).read_text())
    text = text.replace("if (T === 1'bz) T_pd = 1'b0; else T_pd = T;", "T_pd = T;")
    text = re.sub(r"\(\*\s*blackbox\s*\*\)\s*module\s.*?\bendmodule\b", "", text, flags=re.S)
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "cells_sim_gate.v"
    target.write_text(text)
    return target


def check_cell_models(netlist, models):
    """Fails on a cell type of the netlist that no model source defines."""
    defined = set()
    for path in models:
        defined |= set(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", Path(path).read_text(), flags=re.M))
    used = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"  ([A-Za-z_\\$][\w$]*) (?:#\(|[\\A-Za-z_])", line)
            if match and match.group(1) not in ("wire", "reg", "input", "output", "inout", "assign"):
                used.add(match.group(1))
    if not used:
        raise RunError(f"{netlist} instantiates no cells")
    missing = sorted(used - defined)
    if missing:
        raise RunError("no simulation model for cell types " + " ".join(missing))
    return sorted(used)


def build_gate(netlist):
    """Verilator model of the synthesized netlist with the testbench."""
    if not netlist.exists():
        raise RunError(f"{netlist} is missing")
    cells = gate_cells(BUILD / "gate")
    models = [cells, TB_DIR / "tb_gate_cells.sv"]
    used = check_cell_models(netlist, models)
    print(f"run_case: netlist cell types {' '.join(used)}", flush=True)
    sources = models + [netlist] + \
        [TB_DIR / name for name in TB_COMMON if name != "tb_bank_scoreboard.sv"] + [TB_DPI]
    sources = [ROOT / "rtl/pkg/hythe_tables_pkg.sv", ROOT / "rtl/pkg/hythe_pkg.sv"] + sources
    flags = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_top",
             "-I" + str(TB_DIR), "-I" + str(cells.parent), "-DTB_NO_INTERNALS", "--timescale", "1ns/1fs",
             "-CFLAGS", "-O0"]
    for path in sources:
        if not Path(path).exists():
            raise RunError(f"missing {path}")
    key = content_key(sources + [TB_DIR / name for name in TB_INCLUDES], flags)
    folder = BUILD / ("gate_" + key)
    binary = folder / "Vtb_top"
    if binary.exists():
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    print(f"run_case: building the netlist model in {folder.relative_to(ROOT)}", flush=True)
    command = ["verilator", *flags, "-j", os.environ.get("TB_JOBS", "2"), "--Mdir", str(folder),
               "-o", "Vtb_top", *[str(path) for path in sources]]
    run_tool(command, folder / "build.log", timeout=5400)
    if not binary.exists():
        raise RunError(f"Verilator did not produce {binary}")
    return binary


if __name__ == "__main__":
    sys.exit(main())
