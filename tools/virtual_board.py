#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# virtual_board.py : run the top-level testbench as a board
# -----------------------------------------------------------------------------
"""Serve the host software from the top-level testbench's Verilator model."""
import argparse
import ipaddress
import json
import os
import random
import signal
import socket
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_case  # noqa: E402

ROOT = run_case.ROOT
DUMP = ROOT / "build" / "virtual" / "board"
READY_LINE = "virtual board: sockets open"
LINE_RATE_READY = "line-rate board: sockets open"
EMULATOR = ROOT / "build" / "emulator" / "hythe-emulator"
LINE_RATE_DUMP = ROOT / "build" / "emulator" / "board"
READY_WAIT = 600          # s from the start of the model to open sockets
STOP_WAIT = 60            # s from SIGTERM to the end of the model
ERROR_ECHO = 40           # testbench error lines copied to the console
PPM_LIMIT = 200
PHY_DELAY_REGISTER = 0x14
BOARD_PORTS = (20000, 32000)     # below the ephemeral ports of Linux


class BoardError(Exception):
    pass


# =============================================================================
# Board file
# =============================================================================
def loopback(text, what):
    host, _, port = text.rpartition(":")
    try:
        address = ipaddress.IPv4Address(host)
        number = int(port)
    except ValueError:
        raise BoardError(f"{what} {text!r} is not ADDRESS:PORT")
    if not address.is_loopback or not 0 < number < 65536:
        raise BoardError(f"{what} {text} is not a loopback address and port")
    return f"{address}:{number}"


def endpoint(port, side, number):
    try:
        mac = port[f"{side}_mac"]
        octets = [int(part, 16) for part in mac.split(":")]
        ip = ipaddress.IPv4Address(port[f"{side}_ip"])
        udp = int(port[f"{side}_udp"])
    except (KeyError, ValueError, TypeError) as error:
        raise BoardError(f"port {number} {side} address: {error}")
    if len(octets) != 6 or not all(0 <= octet < 256 for octet in octets) or not 0 < udp < 65536:
        raise BoardError(f"port {number} {side} address {mac} {ip} {udp} is out of range")
    return ":".join(f"{octet:02x}" for octet in octets) + f",{ip},{udp}"


def load_board(path):
    """Plusargs of the model for one board file, and the socket path."""
    try:
        board = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise BoardError(f"cannot read {path}: {error}")
    bridge = board.get("bridge", "")
    if not isinstance(bridge, str) or not bridge.startswith("unix:"):
        raise BoardError(f"bridge {bridge!r} is not unix:PATH")
    socket_path = Path(bridge[5:]).resolve()
    ports = board.get("ports")
    if not isinstance(ports, list) or len(ports) != 2:
        raise BoardError("ports must list two port objects")

    plusargs = [f"+vb_bridge={socket_path}"]
    for number, port in enumerate(ports):
        for key in ("send_to", "listen_on"):
            if key not in port:
                raise BoardError(f"port {number} needs {key} on the loopback interface")
        if port.get("phy_address", number + 1) != number + 1:
            raise BoardError(f"port {number} phy_address {port['phy_address']} is not "
                             f"{number + 1}, the address of the PHY model")
        plusargs += [f"+vb_send{number}={loopback(port['send_to'], f'port {number} send_to')}",
                     f"+vb_listen{number}={loopback(port['listen_on'], f'port {number} listen_on')}",
                     f"+vb_local{number}={endpoint(port, 'local', number)}",
                     f"+vb_host{number}={endpoint(port, 'host', number)}"]
    return plusargs, socket_path


def line_rate_arguments(path):
    """Emulator arguments for one board file."""
    try:
        board = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise BoardError(f"cannot read {path}: {error}")
    bridge = board.get("bridge", "")
    if not isinstance(bridge, str) or not bridge.startswith("unix:"):
        raise BoardError(f"bridge {bridge!r} is not unix:PATH")
    socket_path = Path(bridge[5:]).resolve()
    ports = board.get("ports")
    if not isinstance(ports, list) or len(ports) != 2:
        raise BoardError("ports must list two port objects")
    arguments = ["--bridge", f"unix:{socket_path}"]
    for number, port in enumerate(ports):
        for key in ("send_to", "listen_on"):
            if key not in port:
                raise BoardError(f"port {number} needs {key} on the loopback interface")
        send_to = loopback(port["send_to"], f"port {number} send_to")
        listen_on = loopback(port["listen_on"], f"port {number} listen_on")
        phy = port.get("phy_address", number + 1)
        if not isinstance(phy, int) or not 0 <= phy <= 31:
            raise BoardError(f"port {number} phy_address {phy!r} is not 0 to 31")
        arguments += [f"--port{number}", f"{send_to},{listen_on}", f"--phy{number}", str(phy)]
    return arguments, socket_path


def free_udp_ports(count):
    """Loopback UDP ports that nothing holds at the moment of the call.

    The ports are drawn below the ephemeral range, because a socket bound to
    port 0 by a job running beside this one can take an ephemeral port
    between the writing of the board file and the bind of the board."""
    holders = []
    chooser = random.SystemRandom()
    try:
        while len(holders) < count:
            holder = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            try:
                holder.bind(("127.0.0.1", chooser.randrange(*BOARD_PORTS)))
            except OSError:
                holder.close()
                continue
            holders.append(holder)
        return [holder.getsockname()[1] for holder in holders]
    finally:
        for holder in holders:
            holder.close()


def write_board(out, bridge):
    """A loopback board file whose every port address differs from its reset value."""
    udp = free_udp_ports(4)
    ports = []
    for number in (0, 1):
        ports.append({
            "local_mac": f"06:56:42:4c:00:{0x10 + number:02x}",
            "local_ip": f"172.16.{number}.20",
            "local_udp": 23000 + number,
            "host_mac": f"0a:56:42:48:00:{0x20 + number:02x}",
            "host_ip": f"172.16.{number}.10",
            "host_udp": 24000 + number,
            "send_to": f"127.0.0.1:{udp[2 * number]}",
            "listen_on": f"127.0.0.1:{udp[2 * number + 1]}",
            "phy_address": number + 1,
        })
    board = {"bridge": f"unix:{bridge}", "ports": ports,
             "phy_delay_register": {"register": PHY_DELAY_REGISTER, "rx_bit": 1, "tx_bit": 0}}
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(json.dumps(board, indent=2) + "\n")


# =============================================================================
# Model process
# =============================================================================
class Model:
    def __init__(self, binary, plusargs, dump):
        self.dump = dump
        self.ready = threading.Event()
        self.errors_seen = 0
        self.log = open(dump / "sim.log", "w")
        self.process = subprocess.Popen([str(binary), *plusargs], cwd=dump, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, bufsize=1)
        self.reader = threading.Thread(target=self.read_output, daemon=True)
        self.reader.start()

    def read_output(self):
        for line in self.process.stdout:
            self.log.write(line)
            self.log.flush()
            if line.startswith(READY_LINE):
                self.ready.set()
            elif line.startswith("virtual board:"):
                print(line.rstrip(), flush=True)
            elif line.startswith("ERROR") or line.startswith("%Error"):
                self.errors_seen += 1
                if self.errors_seen <= ERROR_ECHO:
                    print(line.rstrip(), flush=True)

    def running(self):
        return self.process.poll() is None

    def stop(self):
        if self.running():
            self.process.send_signal(signal.SIGTERM)
            try:
                self.process.wait(STOP_WAIT)
            except subprocess.TimeoutExpired:
                print(f"virtual board: no stop within {STOP_WAIT} s, killed", flush=True)
                self.process.kill()
                self.process.wait()
        self.reader.join(10)
        self.log.close()
        return self.process.returncode


class LineRateBoard:
    """The emulator process, with the interface of Model."""

    def __init__(self, arguments, dump):
        self.dump = dump
        self.report = dump / "line_rate_board.json"
        self.ready = threading.Event()
        self.log = open(dump / "emulator.log", "w")
        self.process = subprocess.Popen([str(EMULATOR), *arguments, "--report", str(self.report)],
                                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, bufsize=1)
        self.reader = threading.Thread(target=self.read_output, daemon=True)
        self.reader.start()

    def read_output(self):
        for line in self.process.stdout:
            self.log.write(line)
            self.log.flush()
            if line.startswith(LINE_RATE_READY):
                self.ready.set()
            print(line.rstrip(), flush=True)

    def running(self):
        return self.process.poll() is None

    def stop(self):
        if self.running():
            self.process.send_signal(signal.SIGTERM)
            try:
                self.process.wait(STOP_WAIT)
            except subprocess.TimeoutExpired:
                print(f"line-rate board: no stop within {STOP_WAIT} s, killed", flush=True)
                self.process.kill()
                self.process.wait()
        self.reader.join(10)
        self.log.close()
        return self.process.returncode

    def faults(self, status):
        try:
            report = json.loads(self.report.read_text())
        except (OSError, json.JSONDecodeError) as error:
            return None, [f"the emulator wrote no readable report ({error})"]
        faults = []
        if status == 3:
            faults.append("the emulator reached its time limit")
        elif status != 0:
            faults.append(f"the emulator exited with status {status}")
        return report, faults


def serve_line_rate(args, board_path, stopping):
    if not EMULATOR.exists():
        raise BoardError(f"no emulator at {EMULATOR}, run make emulator")
    arguments, socket_path = line_rate_arguments(board_path)
    if len(str(socket_path)) > 107:
        raise BoardError(f"socket path {socket_path} is longer than 107 bytes")
    arguments += ["--ppm0", str(args.ppm0), "--ppm1", str(args.ppm1),
                  "--latency-us", str(args.latency_us), "--drop", str(args.drop),
                  "--drop-seed", str(args.drop_seed), "--limit", str(args.limit)]
    if args.bridge_reset_after is not None:
        arguments += ["--bridge-reset-after", str(args.bridge_reset_after)]
    dump = Path(args.dump if args.dump != str(DUMP) else LINE_RATE_DUMP).resolve()
    dump.mkdir(parents=True, exist_ok=True)

    board = LineRateBoard(arguments, dump)
    started = time.time()
    while not board.ready.wait(0.2):
        if not board.running() or stopping.is_set() or time.time() - started > READY_WAIT:
            board.stop()
            print(f"line_rate_board: FAIL: the emulator did not open its sockets, see "
                  f"{dump / 'emulator.log'}")
            return 1
    print(f"line-rate board ready, bridge unix:{socket_path}", flush=True)

    status = run_steps(args, board_path, board, stopping, started)
    lost = not board.running()
    exit_status = board.stop()
    report, faults = board.faults(exit_status)
    if lost and exit_status == 0:
        faults.insert(0, "the emulator ended by itself")
    if report:
        ports = report["ports"]
        print(f"line-rate board: {report['resources']['wall_seconds']:.1f} s, frames "
              f"{ports[0]['frames']} and {ports[1]['frames']}, wire busy "
              f"{ports[0]['wire_busy_fraction']:.3f} and {ports[1]['wire_busy_fraction']:.3f}, "
              f"{report['trace']['overflow_words']} OVERFLOW words, report {board.report}",
              flush=True)
    for fault in faults:
        print(f"line_rate_board: FAIL: {fault}, see {dump / 'emulator.log'}")
    if faults:
        return status or 1
    return status


def run_steps(args, board_path, board, stopping, started):
    status = 0
    environment = dict(os.environ, HYTHE_BOARD=str(Path(board_path).resolve()))
    for number, command in enumerate(args.then, 1):
        step_start = time.time()
        print(f"virtual board: step {number}: {command}", flush=True)
        status = subprocess.run(command, shell=True, env=environment).returncode
        print(f"virtual board: step {number} exit {status} after {time.time() - step_start:.1f} s",
              flush=True)
        if status != 0 or stopping.is_set() or not board.running():
            status = status or 1
            break
    if not args.then:
        while not stopping.is_set() and board.running():
            if args.seconds and time.time() - started > args.seconds:
                break
            time.sleep(0.2)
    return status


def summary_faults(dump):
    path = dump / "virtual_board.json"
    try:
        summary = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError):
        return None, [f"the model wrote no {path.name}"]
    faults = []
    if summary["testbench_errors"]:
        faults.append(f"{summary['testbench_errors']} testbench errors")
    if summary["dropped"]:
        faults.append(f"{summary['dropped']} frames or datagrams dropped")
    return summary, faults


def serve(args):
    stopping = threading.Event()

    def on_signal(number, frame):
        stopping.set()

    signal.signal(signal.SIGTERM, on_signal)
    signal.signal(signal.SIGINT, on_signal)

    board_path = args.board or os.environ.get("HYTHE_BOARD")
    if not board_path:
        raise BoardError("no board file, give --board or HYTHE_BOARD")
    for number, ppm in enumerate((args.ppm0, args.ppm1)):
        if abs(ppm) > PPM_LIMIT:
            raise BoardError(f"PPM{number} {ppm} is beyond {PPM_LIMIT}")
    if args.line_rate:
        return serve_line_rate(args, board_path, stopping)
    plusargs, socket_path = load_board(board_path)
    if len(str(socket_path)) > 107:
        raise BoardError(f"socket path {socket_path} is longer than 107 bytes")

    binary = run_case.build_verilator()
    dump = Path(args.dump).resolve()
    dump.mkdir(parents=True, exist_ok=True)
    plusargs += ["+virtual_board", "+case=virtual_board", f"+dump={dump}", "+seed=1", "+stall=0",
                 f"+ppm0={args.ppm0}", f"+ppm1={args.ppm1}", f"+vb_poll={args.poll}",
                 "+verilator+seed+1"]

    model = Model(binary, plusargs, dump)
    started = time.time()
    while not model.ready.wait(0.2):
        if not model.running() or stopping.is_set() or time.time() - started > READY_WAIT:
            model.stop()
            print(f"virtual_board: FAIL: the model did not open its sockets, see {dump / 'sim.log'}")
            return 1
    print(f"virtual board ready after {time.time() - started:.1f} s, bridge unix:{socket_path}",
          flush=True)

    status = run_steps(args, board_path, model, stopping, started)
    lost = not model.running()
    model.stop()
    summary, faults = summary_faults(dump)
    if lost:
        faults.insert(0, f"the model ended by itself (exit {model.process.returncode})")
    if summary:
        ports = summary["ports"]
        print(f"virtual board: {summary['sim_time_ns'] / 1000.0:.0f} us simulated in "
              f"{time.time() - started:.0f} s, {summary['bridge']['connections']} connections, "
              f"{summary['bridge']['words_in']} words in, {summary['bridge']['words_out']} out, "
              f"datagrams in {ports[0]['datagrams_in']} and {ports[1]['datagrams_in']}, "
              f"frames out {ports[0]['frames_out']} and {ports[1]['frames_out']}, "
              f"{summary['dropped']} dropped, {summary['testbench_errors']} testbench errors",
              flush=True)
    for fault in faults:
        print(f"virtual_board: FAIL: {fault}, see {dump / 'sim.log'}")
    if faults:
        return status or 1
    return status


# =============================================================================
# Run folder checks
# =============================================================================
def check_runs(args):
    failed = 0
    for folder in args.folders:
        path = Path(folder) / "summary.json"
        try:
            summary = json.loads(path.read_text())
            checks = summary["checks"]
            statuses = [group["status"] for group in summary["row_groups"]]
        except (OSError, json.JSONDecodeError, KeyError, TypeError) as error:
            print(f"check-runs: {folder}: FAIL: cannot read {path}: {error}")
            failed += 1
            continue
        faults = []
        for name in ("replies", "order", "counters"):
            result = checks.get(name)
            outcome = result.get("result") if isinstance(result, dict) else result
            if outcome != "pass":
                faults.append(f"{name} check {json.dumps(result)}")
        allowed = {"OK", *args.allow_status}
        faults += [f"row group {number} {status}" for number, status in enumerate(statuses)
                   if status not in allowed]
        for name in args.expect_status:
            if name not in statuses:
                faults.append(f"no row group returned {name}")
        if faults:
            failed += 1
            print(f"check-runs: {folder}: FAIL: " + "; ".join(faults))
        else:
            print(f"check-runs: {folder}: PASS, {len(statuses)} row groups, "
                  + ", ".join(f"{name} {statuses.count(name)}" for name in sorted(set(statuses))))
    return 1 if failed else 0


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    serve_parser = commands.add_parser("serve", help="run the virtual board")
    serve_parser.add_argument("--board", help="board file, by default $HYTHE_BOARD")
    serve_parser.add_argument("--ppm0", type=int, default=0, help="receive clock offset of port 0")
    serve_parser.add_argument("--ppm1", type=int, default=0, help="receive clock offset of port 1")
    serve_parser.add_argument("--seconds", type=float, default=0.0, help="stop after this wall time")
    serve_parser.add_argument("--dump", default=str(DUMP), help="folder of the model's files")
    serve_parser.add_argument("--poll", type=int, default=10, help="socket poll interval, bridge clocks")
    serve_parser.add_argument("--line-rate", action="store_true",
                              help="serve the line-rate board emulator instead of the model")
    serve_parser.add_argument("--latency-us", type=float, default=10.0,
                              help="line-rate board: reply latency after ingress")
    serve_parser.add_argument("--drop", type=float, default=0.0,
                              help="line-rate board: fraction of requests dropped as bad FCS")
    serve_parser.add_argument("--drop-seed", type=int, default=1)
    serve_parser.add_argument("--bridge-reset-after", type=float,
                              help="line-rate board: one bridge reset this long after the "
                                   "first request, s")
    serve_parser.add_argument("--limit", type=float, default=600.0,
                              help="line-rate board: time limit, s")
    serve_parser.add_argument("--then", action="append", default=[],
                              help="shell command run once the board is ready; the board stops "
                                   "after the last one or the first that fails")

    board_parser = commands.add_parser("board-file", help="write a loopback board file")
    board_parser.add_argument("--out", required=True)
    board_parser.add_argument("--bridge", help="socket path, by default bridge.sock beside --out")

    check_parser = commands.add_parser("check-runs", help="check run folders of hythe run")
    check_parser.add_argument("folders", nargs="+")
    check_parser.add_argument("--allow-status", action="append", default=[])
    check_parser.add_argument("--expect-status", action="append", default=[])

    args = parser.parse_args()
    try:
        if args.command == "serve":
            return serve(args)
        if args.command == "board-file":
            bridge = args.bridge or str(Path(args.out).resolve().parent / "bridge.sock")
            write_board(args.out, bridge)
            print(f"virtual_board: board file {args.out}, bridge unix:{bridge}")
            return 0
        return check_runs(args)
    except BoardError as error:
        print(f"virtual_board: {error}", file=sys.stderr)
        return 2
    except run_case.RunError as error:
        print(f"virtual_board: FAIL: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
