#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# host_rate.py : host runs at line rate on the emulator
# -----------------------------------------------------------------------------
"""Line-rate runs of the host command against the line-rate board emulator.

  host_rate.py run --name NAME --input FILE --out FOLDER --emulator BINARY
                   [--ppm0 N] [--ppm1 N] [--limit S]
      Write the page stream, start the emulator, bring the board up, run the
      stream with every trace source on, and judge the bars of one run.
  host_rate.py memory --large FOLDER --small FOLDER
      Judge the peak memory of a run against that of a run a tenth as long.
"""
import argparse
import json
import os
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
READY_LINE = "line-rate board: sockets open"
READY_WAIT = 30
STOP_WAIT = 30
BUSY_LEAST = 0.99
CORES_MOST = 4.0
MEMORY_SPREAD = 0.20
SECONDS_LEAST = 2.0


class RunError(Exception):
    pass


# =============================================================================
# Child processes
# =============================================================================
def measured(command, log, limit):
    """Exit status, wall time and resource use of one command."""
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
        deadline = start + limit
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.monotonic() > deadline:
                process.kill()
                pid, status, usage = os.wait4(process.pid, 0)
                raise RunError(f"{' '.join(map(str, command[:2]))} passed its {limit} s limit")
            time.sleep(0.05)
    process.returncode = os.waitstatus_to_exitcode(status)
    return {"status": process.returncode, "wall_seconds": round(time.monotonic() - start, 3),
            "cpu_seconds": round(usage.ru_utime + usage.ru_stime, 3),
            "max_rss_kb": usage.ru_maxrss}


class Emulator:
    def __init__(self, binary, board, report, ppm, limit, log, extra=()):
        ports = []
        for number, port in enumerate(board["ports"]):
            ports += [f"--port{number}", f"{port['send_to']},{port['listen_on']}"]
        command = [str(binary), "--bridge", board["bridge"], *ports, "--report", str(report),
                   "--ppm0", str(ppm[0]), "--ppm1", str(ppm[1]), "--limit", str(limit),
                   *extra]
        self.report = report
        self.log = open(log, "w")
        self.process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=self.log,
                                        text=True, bufsize=1)
        deadline = time.monotonic() + READY_WAIT
        line = ""
        while time.monotonic() < deadline and self.process.poll() is None:
            line = self.process.stdout.readline()
            self.log.write(line)
            if line.startswith(READY_LINE):
                return
        self.stop()
        raise RunError(f"the emulator gave no ready line within {READY_WAIT} s")

    def stop(self):
        if self.process.poll() is None:
            self.process.send_signal(signal.SIGTERM)
        try:
            _, status, usage = os.wait4(self.process.pid, 0)
            self.status = os.waitstatus_to_exitcode(status)
        except ChildProcessError:
            self.status = self.process.wait(STOP_WAIT)
        rest = self.process.stdout.read()
        self.log.write(rest)
        self.log.close()
        return self.status


def cpu_seconds(pid):
    """User and system time of a running process from /proc."""
    try:
        fields = Path(f"/proc/{pid}/stat").read_text().rsplit(")", 1)[1].split()
    except OSError as error:
        raise RunError(f"no CPU time of process {pid}: {error}")
    return (int(fields[11]) + int(fields[12])) / os.sysconf("SC_CLK_TCK")


class Sampler:
    """CPU time of the emulator over the life of the pump, sampled every
    10 ms, so that the emulator's polling during the start and the end of a
    run, which Python carries, is left out."""

    def __init__(self, emulator):
        self.emulator = emulator
        self.samples = []
        self.done = threading.Event()
        self.thread = threading.Thread(target=self.sample, daemon=True)
        self.thread.start()

    @staticmethod
    def parent(pid):
        return int(Path(f"/proc/{pid}/stat").read_text().rsplit(")", 1)[1].split()[1])

    def pump_running(self):
        """A pump whose parent is a child of this process, so that a pump
        of another job on the machine is not taken for it."""
        for entry in Path("/proc").iterdir():
            try:
                if (entry.name.isdigit() and (entry / "comm").read_text().strip() == "hythe-pump"
                        and self.parent(self.parent(int(entry.name))) == os.getpid()):
                    return True
            except (OSError, ValueError, IndexError):
                continue
        return False

    def sample(self):
        while not self.done.wait(0.01):
            try:
                self.samples.append((time.monotonic(), cpu_seconds(self.emulator),
                                     self.pump_running()))
            except RunError:
                return

    def stop(self):
        self.done.set()
        self.thread.join()
        running = [sample for sample in self.samples if sample[2]]
        if len(running) < 2:
            return None
        seconds = running[-1][0] - running[0][0]
        return {"seconds": round(seconds, 3), "cpu_seconds": round(running[-1][1] - running[0][1], 3)}


# =============================================================================
# One run
# =============================================================================
def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise RunError(f"{path}: {error}")


def hythe(folder):
    return str(Path(os.environ.get("HYTHE", ROOT / "build" / "venv" / "bin" / "hythe")))


def run_case(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    board_path = out / "board.json"
    subprocess.run([sys.executable, str(ROOT / "tools" / "virtual_board.py"), "board-file",
                    "--out", str(board_path)], check=True)
    board = read_json(board_path)
    figures = {"name": args.name, "input": str(args.input)}

    # Page stream
    stream = out / "pages.hps"
    figures["pages"] = measured([hythe(out), "pages", str(args.input), "--out", str(stream)],
                                out / "pages.log", args.limit)
    if figures["pages"]["status"] != 0:
        raise RunError(f"hythe pages exited {figures['pages']['status']}")

    # Emulator, bring-up and run
    emulator = Emulator(args.emulator, board, out / "emulator.json", (args.ppm0, args.ppm1),
                        args.limit, out / "emulator.log", args.emulator_option)
    try:
        figures["bringup"] = measured([hythe(out), "bringup", "--board", str(board_path)],
                                      out / "bringup.log", 120)
        sampler = Sampler(emulator.process.pid)
        figures["run"] = measured([hythe(out), "run", str(stream), "--board", str(board_path),
                                   "--out", str(out / "run")], out / "run.log", args.limit)
        figures["emulator_pump_window"] = sampler.stop()
    finally:
        figures["emulator_status"] = emulator.stop()

    emulated = read_json(out / "emulator.json")
    summary = read_json(out / "run" / "summary.json")
    pump = read_json(out / "run" / "pump.json")
    figures["emulator"] = emulated
    figures["summary"] = {key: summary.get(key) for key in ("checks", "trace", "check_time",
                                                              "lost_pages")}
    wall = (pump.get("resources") or {}).get("wall_seconds") or 0
    words = (summary.get("trace") or {}).get("words") or 0
    figures["trace_words_per_second"] = round(words / wall) if wall else None
    figures["pump"] = {key: pump.get(key) for key in ("result", "ports", "trace", "resources")}
    figures["seconds_least"] = args.seconds_least
    return judge(figures)


def judge(figures):
    faults = []
    if figures["bringup"]["status"] != 0:
        faults.append(f"bring-up exited {figures['bringup']['status']}")
    if figures["run"]["status"] != 0:
        faults.append(f"hythe run exited {figures['run']['status']}")
    if figures["emulator_status"] != 0:
        faults.append(f"the emulator exited {figures['emulator_status']}")

    # Wire busy and span
    ports = figures["emulator"].get("ports") or []
    if len(ports) != 2:
        faults.append("the emulator report lacks its two ports")
    for number, port in enumerate(ports):
        busy = port.get("wire_busy_fraction")
        if busy is None or port.get("first_start") is None or port.get("last_end") is None:
            faults.append(f"port {number}: no wire_busy_fraction, first_start or last_end in "
                          f"the emulator report")
            continue
        span = port["last_end"] - port["first_start"]
        if busy < BUSY_LEAST:
            faults.append(f"port {number}: wire busy {busy:.4f} against {BUSY_LEAST}")
        if figures.get("seconds_least") and span < figures["seconds_least"]:
            faults.append(f"port {number}: {span:.2f} s of traffic against {figures['seconds_least']}")

    # Checks, loss and overflow
    checks = (figures["summary"].get("checks") or {})
    if not checks:
        faults.append("summary.json holds no checks")
    for name, check in checks.items():
        if check.get("result") != "pass":
            faults.append(f"check {name}: {check.get('result')}, {check.get('detail')}")
    trace = figures["summary"].get("trace") or {}
    if trace.get("overflow_words") is None:
        faults.append("summary.json has no overflow_words")
    elif trace["overflow_words"]:
        faults.append(f"{trace['overflow_words']} OVERFLOW words")
    lost = sum(port.get("lost", 0) for port in figures["pump"].get("ports") or [])
    if not figures["pump"].get("ports"):
        faults.append("pump.json has no ports")
    if lost:
        faults.append(f"{lost} pages lost")
    if figures["pump"].get("result") != "complete":
        faults.append(f"pump result {figures['pump'].get('result')}")

    # Cores of the pump and the emulator over the pump's life
    pump_use = figures["pump"].get("resources") or {}
    window = figures.get("emulator_pump_window") or {}
    try:
        cores = ((pump_use["user_seconds"] + pump_use["system_seconds"]) / pump_use["wall_seconds"]
                 + window["cpu_seconds"] / window["seconds"])
        figures["cores"] = round(cores, 2)
        if cores > CORES_MOST:
            faults.append(f"pump and emulator took {cores:.2f} cores against {CORES_MOST}")
    except (KeyError, TypeError, ZeroDivisionError):
        faults.append("no CPU or wall time of the pump or the emulator")

    figures["faults"] = faults
    figures["result"] = "FAIL" if faults else "PASS"
    return figures


def memory(args):
    large = read_json(Path(args.large) / "host_rate.json")
    small = read_json(Path(args.small) / "host_rate.json")
    faults = []
    rows = {}
    for what, read in (("hythe run", lambda item: item["run"]["max_rss_kb"]),
                       ("pump", lambda item: item["pump"]["resources"]["max_rss_kb"])):
        try:
            a, c = read(large), read(small)
        except (KeyError, TypeError):
            faults.append(f"no peak memory of {what}")
            continue
        rows[what] = (a, c)
        if a > c * (1 + MEMORY_SPREAD):
            faults.append(f"{what} peaked at {a} kB against {c} kB, above {MEMORY_SPREAD:.0%}")
    text = ", ".join(f"{what} {a} kB against {c} kB" for what, (a, c) in rows.items())
    print(f"host-rate: memory: {'FAIL' if faults else 'PASS'} {text}"
          + (f" ({'; '.join(faults)})" if faults else ""))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    actions = parser.add_subparsers(dest="action", required=True)
    item = actions.add_parser("run")
    item.add_argument("--name", required=True)
    item.add_argument("--input", required=True)
    item.add_argument("--out", required=True)
    item.add_argument("--emulator", required=True)
    item.add_argument("--ppm0", type=int, default=0)
    item.add_argument("--ppm1", type=int, default=0)
    item.add_argument("--limit", type=int, default=1800)
    item.add_argument("--seconds-least", type=float, default=0.0)
    item.add_argument("--emulator-option", action="append", default=[],
                      help="an option passed on to the emulator, such as --nap-us=50")
    item = actions.add_parser("memory")
    item.add_argument("--large", required=True)
    item.add_argument("--small", required=True)
    args = parser.parse_args()
    if args.action == "memory":
        return memory(args)
    try:
        figures = run_case(args)
    except RunError as error:
        print(f"host-rate: {args.name}: FAIL {error}")
        return 1
    Path(args.out, "host_rate.json").write_text(json.dumps(figures, indent=1) + "\n")
    busy = ", ".join(f"{port.get('wire_busy_fraction', 0):.4f}"
                     for port in figures["emulator"].get("ports", []))
    print(f"host-rate: {args.name}: {figures['result']} wire busy {busy}, cores "
          f"{figures.get('cores')}" + (f" ({'; '.join(figures['faults'])})" if figures["faults"] else ""))
    return 0 if figures["result"] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
