#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# emulator_check.py : line-rate board emulator against the model
# -----------------------------------------------------------------------------
"""Send a short seeded column through the line-rate board emulator and compare
its replies, trace, counters and registers with the reference model."""
import argparse
import json
import random
import select
import signal
import socket
import struct
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "software"))

from hythe import counters, trace                                          # noqa: E402
from hythe.constants import (COUNTER_CHAIN_LONGEST, COUNTER_CHAIN_READS,   # noqa: E402
                             COUNTER_CONFLICTS, COUNTER_READS_SERVED, FLAG_LAST, LANES,
                             MAX_DATA_CODES, MAX_DICT_VALUES, PAGE_COLUMN_RESET, PAGE_DATA,
                             PAGE_DICT, TRACE_DATA_PAGE, TRACE_DISPATCH, TRACE_ERROR,
                             TRACE_INSERT, TRACE_OVERFLOW, TRACE_ROW_GROUP)
from hythe.hashing import bucket_values                                    # noqa: E402
from hythe.pages import Request, decode_reply, decode_request, encode_request  # noqa: E402
from hythe.replay import replay, reply_differences                         # noqa: E402
from hythe.unifier import Unifier                                          # noqa: E402
from hythe_host.board import Board, PortConfig                             # noqa: E402
from hythe_host.bridge import Bridge                                       # noqa: E402
from hythe_host.bringup import bringup                                     # noqa: E402
from hythe_host.registers import REGISTERS, counter_address, port_register  # noqa: E402

BINARY = ROOT / "build" / "emulator" / "hythe-emulator"
READY_LINE = "line-rate board: sockets open"
READY_WAIT = 10.0
REPLY_WAIT = 5.0
LOSS_WAIT = 1.0
WINDOW = 8
TRACE_QUEUE = 4
TRACE_CONTROL = 0x003F_1410        # every source, snapshot every 2^20 clocks
PHY_REGISTER = 0x14


class CheckError(Exception):
    pass


# =============================================================================
# Column
# =============================================================================
class Page:
    def __init__(self, request, payload=None, answered=True):
        self.request = request
        self.payload = payload if payload is not None else encode_request(request)
        self.answered = answered


def fragments(row_group, values, skip=(), last=True):
    pages = []
    for index, first in enumerate(range(0, len(values), MAX_DICT_VALUES)):
        chunk = values[first:first + MAX_DICT_VALUES]
        final = first + len(chunk) == len(values)
        if index in skip:
            continue
        if final and not last:
            continue
        pages.append(Page(Request(PAGE_DICT, row_group, index, first, len(chunk), len(values),
                                  host_tag=row_group, flags=FLAG_LAST if final else 0,
                                  values=chunk)))
    return pages


def data_pages(rng, row_group, size, pages, wrong=0):
    out = []
    for index in range(pages):
        count = rng.randint(1, MAX_DATA_CODES)
        codes = [rng.randrange(size) for _ in range(count)]
        for _ in range(wrong if index == 0 else 0):
            codes[rng.randrange(count)] = size + rng.randrange(100)
        out.append(Page(Request(PAGE_DATA, row_group, index, count=count, values=codes)))
    return out


def fresh(rng, count, seen):
    values = []
    while len(values) < count:
        value = rng.getrandbits(64)
        if value not in seen:
            seen.add(value)
            values.append(value)
    return values


def column(seed):
    """Page lists of the two ports for the main phase, and the later phases."""
    rng = random.Random(seed)
    seen = set()
    shared = fresh(rng, 600, seen)
    streams = [[], []]
    row_group = 0

    # Ordinary row groups with overlap
    for size in (1, 5, 181, 182, 400, 700, 1000, 2000, 90, 3000, 333, 4096):
        own = fresh(rng, size - min(size // 3, len(shared)), seen)
        values = own + rng.sample(shared, size - len(own))
        rng.shuffle(values)
        port = row_group % 2
        streams[port] += fragments(row_group, values) + data_pages(rng, row_group, size, 3,
                                                                   wrong=3 * (row_group % 4 == 1))
        row_group += 1

    # Special cases
    one_bucket = bucket_values(0x155, 70, seed=seed, avoid=seen)
    seen.update(one_bucket)
    streams[0] += fragments(row_group, one_bucket) + data_pages(rng, row_group, 70, 2)
    row_group += 1
    gap = fresh(rng, 500, seen)
    streams[1] += fragments(row_group, gap, skip=(1,)) + data_pages(rng, row_group, 500, 2)
    row_group += 1
    short = fresh(rng, 300, seen)
    streams[0] += fragments(row_group, short, last=False) + data_pages(rng, row_group, 300, 1)
    row_group += 1
    streams[1] += data_pages(rng, 9999, 10, 1)
    bad = Request(PAGE_DICT, row_group, 0, 0, 2, 2, values=[1, 2])
    bad.version = 2
    streams[0].append(Page(bad))
    streams[1].append(Page(Request(PAGE_DATA, row_group, 0, count=0)))
    streams[0].append(Page(None, payload=b"\x48\x54\x01", answered=False))
    streams[1].append(Page(None, payload=b"\x00" * 40, answered=False))
    streams[1].append(Page(Request(0x07, row_group, 1)))

    # Column reset between fragments of the other port
    split = fresh(rng, 450, seen)
    split_pages = fragments(row_group + 1, split)
    cut = ([split_pages[0], split_pages[1]], [Page(Request(PAGE_COLUMN_RESET))],
           [split_pages[2]] + data_pages(rng, row_group + 1, 450, 1))

    # Table fill across both ports
    fill = [[], []]
    for number in range(5):
        values = fresh(rng, 4096, seen)
        fill[number % 2] += fragments(row_group + 2 + number, values) + \
            data_pages(rng, row_group + 2 + number, 4096, 1)
    return streams, cut, fill


# =============================================================================
# Emulator process
# =============================================================================
def free_ports(count):
    holders = []
    try:
        for _ in range(count):
            holder = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            holder.bind(("127.0.0.1", 0))
            holders.append(holder)
        return [holder.getsockname()[1] for holder in holders]
    finally:
        for holder in holders:
            holder.close()


class Emulator:
    def __init__(self, folder, limit, drop, seed, extra=()):
        numbers = free_ports(4)
        self.send_to = [("127.0.0.1", numbers[0]), ("127.0.0.1", numbers[2])]
        self.listen_on = [("127.0.0.1", numbers[1]), ("127.0.0.1", numbers[3])]
        self.bridge = f"unix:{folder}/bridge.sock"
        self.report = Path(folder) / "emulator.json"
        if not BINARY.exists():
            raise CheckError(f"no emulator binary at {BINARY}")
        command = [str(BINARY), "--bridge", self.bridge, "--report", str(self.report),
                   "--limit", str(limit), "--phy0", "1", "--phy1", "2", "--ppm0", "200",
                   "--ppm1", "-200", "--drop", str(drop), "--drop-seed", str(seed), *extra]
        for port in (0, 1):
            command += [f"--port{port}", "{}:{},{}:{}".format(*self.send_to[port],
                                                               *self.listen_on[port])]
        self.process = subprocess.Popen(command, stdout=subprocess.PIPE, text=True)
        ready, _, _ = select.select([self.process.stdout], [], [], READY_WAIT)
        line = self.process.stdout.readline() if ready else ""
        if not line.startswith(READY_LINE):
            self.process.kill()
            raise CheckError(f"the emulator gave no ready line in {READY_WAIT:g} s ({line!r})")

    def stop(self):
        if self.process.poll() is None:
            self.process.send_signal(signal.SIGTERM)
        try:
            status = self.process.wait(10)
        except subprocess.TimeoutExpired:
            self.process.kill()
            raise CheckError("the emulator did not stop within 10 s of SIGTERM")
        if status != 0:
            raise CheckError(f"the emulator exited with status {status}")
        try:
            return json.loads(self.report.read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"emulator report {self.report}: {error}")


# =============================================================================
# Traffic
# =============================================================================
class Entry:
    def __init__(self, port, page):
        self.port = port
        self.page = page
        self.request = decode_request(page.payload) if page.answered else None
        self.reply = None
        self.lost = False


class Runner:
    def __init__(self, emulator, bridge, dropping):
        self.emulator = emulator
        self.dropping = dropping
        self.bridge = bridge
        self.sockets = []
        for port in (0, 1):
            handle = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            handle.bind(emulator.listen_on[port])
            handle.setblocking(False)
            self.sockets.append(handle)
        self.entries = [[], []]
        self.readout = []
        self.trace_waiting = 0
        self.unmatched = []

    def close(self):
        for handle in self.sockets:
            handle.close()

    def trace_taken(self, command):
        self.trace_waiting -= 1
        self.readout += command.readout

    def top_up(self):
        while self.trace_waiting < TRACE_QUEUE:
            self.trace_waiting += 1
            self.bridge.trace_read(callback=self.trace_taken)

    def send(self, streams):
        pending = [list(streams[0]), list(streams[1])]
        waiting = [[], []]
        deadline = time.monotonic() + REPLY_WAIT
        while any(pending) or any(waiting):
            for port in (0, 1):
                while pending[port] and len(waiting[port]) < WINDOW:
                    page = pending[port].pop(0)
                    entry = Entry(port, page)
                    self.entries[port].append(entry)
                    self.sockets[port].sendto(page.payload, self.emulator.send_to[port])
                    if page.answered:
                        waiting[port].append(entry)
            self.top_up()
            ready, _, _ = select.select(self.sockets + [self.bridge], [], [], 0.05)
            if self.bridge in ready:
                self.bridge.pump(0.0)
            for port in (0, 1):
                while True:
                    try:
                        payload = self.sockets[port].recv(4096)
                    except BlockingIOError:
                        break
                    reply = decode_reply(payload)
                    if not waiting[port]:
                        self.unmatched.append(f"port {port}: reply with nothing outstanding")
                        continue
                    found = (reply.page_type, reply.row_group, reply.index)
                    keys = [(entry.request.page_type | 0x80, entry.request.row_group,
                             entry.request.index) for entry in waiting[port]]
                    if not self.dropping or found not in keys:
                        keys = keys[:1]
                    # A reply to a later page settles the earlier ones as lost.
                    while len(keys) > 1 and keys[0] != found:
                        waiting[port].pop(0).lost = True
                        keys.pop(0)
                    entry = waiting[port].pop(0)
                    if found != keys[0]:
                        self.unmatched.append(f"port {port}: reply {found} for {keys[0]}")
                    entry.reply = reply
                    deadline = time.monotonic() + (LOSS_WAIT if self.dropping else REPLY_WAIT)
            if time.monotonic() > deadline:
                if self.dropping:
                    for port in (0, 1):
                        for entry in waiting[port]:
                            entry.lost = True
                        waiting[port] = []
                    continue
                missing = sum(len(item) for item in waiting)
                raise CheckError(f"{missing} replies missing after {REPLY_WAIT:g} s")

    def finish_trace(self):
        self.trace_waiting = 0
        while True:
            command = self.bridge.wait(self.bridge.trace_read())
            self.readout += command.readout
            if not command.readout:
                return

    def wait_idle(self):
        deadline = time.monotonic() + REPLY_WAIT
        while not self.bridge.read(REGISTERS["STATUS"]) & 0x40:
            if time.monotonic() > deadline:
                raise CheckError("the engine was not idle after the last reply")
            time.sleep(0.01)


def read_counters(bridge):
    addresses = []
    for code in counters.CODES:
        addresses += [counter_address(code), counter_address(code) + 1]
    values = bridge.read_many(addresses)
    return {code: values[2 * n] | ((values[2 * n + 1] & 0xFFFF) << 32)
            for n, code in enumerate(counters.CODES)}


# =============================================================================
# Checks
# =============================================================================
def port_words(words, kinds):
    """Words of the given kinds split by port."""
    out = [[], []]
    for item in words:
        kind, payload = trace.split(item)
        if kind in kinds:
            port = (payload >> 27 & 1) if kind == TRACE_ERROR else payload >> 31
            out[port].append(item)
    return out


def compare(runner, model, expected, reads, registers, report, values_before, plant):
    problems = []

    # Replies
    compared = 0
    for port in (0, 1):
        for entry in runner.entries[port]:
            if not entry.page.answered or entry.lost:
                continue
            want = expected.get(id(entry))
            if want is None:
                problems.append(f"port {port}: no model reply for row group "
                                f"{entry.request.row_group} index {entry.request.index}")
                continue
            if plant == "reply" and compared == 40 and want.codes:
                want.codes[0] ^= 1
            compared += 1
            for difference in reply_differences(entry.reply, want):
                problems.append(f"port {port} row group {entry.request.row_group} type "
                                f"{entry.request.page_type} index {entry.request.index}: "
                                f"{difference}")
    problems += runner.unmatched

    # Trace order
    words = trace.unpack_groups(runner.readout)
    lost = [trace.split(item)[1] for item in words if trace.split(item)[0] == TRACE_OVERFLOW]
    if lost:
        problems.append(f"the trace lost {sum(lost)} words in {len(lost)} OVERFLOW words")
    got = [item for item in words if trace.split(item)[0] in (TRACE_DISPATCH, TRACE_INSERT)]
    want = [item for item in model.trace if trace.split(item)[0] in (TRACE_DISPATCH, TRACE_INSERT)]
    start = next((n for n, item in enumerate(got) if item == want[0]), None) if want else None
    if start is None:
        problems.append("the DISPATCH word of the first column reset is not in the trace")
    else:
        got = got[start:]
        for kind in (TRACE_DISPATCH, TRACE_INSERT):
            a = [item for item in got if trace.split(item)[0] == kind]
            b = [item for item in want if trace.split(item)[0] == kind]
            if a != b:
                first = next((n for n, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
                problems.append(f"{trace.TYPE_NAMES[kind]} words differ from the model at word "
                                f"{first} ({len(a)} against {len(b)})")
    got_ports = port_words(words, (TRACE_ROW_GROUP, TRACE_DATA_PAGE))
    want_ports = port_words(model.trace, (TRACE_ROW_GROUP, TRACE_DATA_PAGE))
    errors = port_words(words, (TRACE_ERROR,))
    for port in (0, 1):
        if got_ports[port] != want_ports[port]:
            problems.append(f"port {port}: ROW_GROUP and DATA_PAGE words differ from the model "
                            f"({len(got_ports[port])} against {len(want_ports[port])})")
        for reason, dropped in ((3, sum(not entry.page.answered for entry in runner.entries[port])),
                                (0, sum(entry.lost for entry in runner.entries[port]))):
            found = sum(1 for item in errors[port] if trace.split(item)[1] >> 24 & 7 == reason)
            if found != dropped:
                problems.append(f"port {port}: {found} ERROR words of reason {reason} for "
                                f"{dropped} dropped pages")

    # Counters
    snapshots = trace.decode_snapshots(words)
    problems += [f"snapshot decode: {item}" for item in snapshots.problems]
    if not snapshots.snapshots or not snapshots.snapshots[-1].complete:
        problems.append("the trace ends without a whole requested snapshot")
    elif snapshots.snapshots[-1].counts != reads:
        problems.append("the final counter reads differ from the last snapshot")
    walks = counters.walks_of(model)
    predicted, _ = counters.bank_chain_counters(walks)
    predicted.update({counters.lane_code(lane, number): 0 for lane in range(LANES)
                      for number in counters.CHAIN_COUNTERS})
    if plant == "counter":
        predicted[counters.bank_code(3, COUNTER_CHAIN_READS)] += 1
    for position, (_, length) in enumerate(walks):
        lane = (values_before + position) % LANES
        for number, amount in ((counters.chain_bin(length), 1), (COUNTER_CHAIN_READS, length)):
            code = counters.lane_code(lane, number)
            predicted[code] = predicted.get(code, 0) + amount
        code = counters.lane_code(lane, COUNTER_CHAIN_LONGEST)
        predicted[code] = max(predicted.get(code, 0), length)
    wrong = [code for code in sorted(predicted) if reads.get(code) != predicted[code]]
    if wrong:
        problems.append(f"{len(wrong)} chain counters differ from the model, first "
                        f"{counters.describe(wrong[0])} {reads.get(wrong[0])} against "
                        f"{predicted[wrong[0]]}")
    lanes, banks = counters.unit_values(reads, COUNTER_CONFLICTS)
    if sum(lanes) != sum(banks):
        problems.append(f"lane CONFLICTS add up to {sum(lanes)}, bank CONFLICTS to {sum(banks)}")
    served = sum(reads[counters.bank_code(bank, COUNTER_READS_SERVED)] for bank in range(8))
    if served != len(walks) + sum(length for _, length in walks):
        problems.append(f"READS_SERVED adds up to {served}, not one head read a walk and its "
                        f"entry reads")

    # Registers and report
    for name, value, want_value in registers(model):
        if value != want_value:
            problems.append(f"{name} reads {value:#x}, the model gives {want_value:#x}")
    replies = [sum(1 for entry in runner.entries[port] if entry.reply is not None)
               for port in (0, 1)]
    for port in (0, 1):
        item = report["ports"][port]
        lost = sum(entry.lost for entry in runner.entries[port])
        if (item["replies"] != replies[port] or item["frames"] != len(runner.entries[port])
                or item["dropped"] != lost):
            problems.append(f"report port {port}: {item['frames']} frames, {item['replies']} "
                            f"replies and {item['dropped']} dropped, {len(runner.entries[port])}, "
                            f"{replies[port]} and {lost} seen")
    if report["engine"]["codes_used"] != model.table.codes_used:
        problems.append(f"report codes_used {report['engine']['codes_used']}, the model has "
                        f"{model.table.codes_used}")
    return problems, compared


# =============================================================================
# Main
# =============================================================================
def run(args):
    streams, cut, fill = column(args.seed)
    with tempfile.TemporaryDirectory(prefix="hythe-emulator-") as folder:
        emulator = Emulator(folder, args.limit, args.drop, args.seed, args.emulator_option)
        bridge = runner = None
        try:
            bridge = Bridge(emulator.bridge, 5.0)
            board = Board(path="", bridge=emulator.bridge, phy_register=PHY_REGISTER, rx_bit=1,
                          tx_bit=0, ports=[PortConfig(
                              number=port, local_mac=0x0656424C0010 + port,
                              local_ip=0xAC100014 + (port << 8), local_udp=23000 + port,
                              host_mac=0x0A5642480020 + port, host_ip=0xAC10000A + (port << 8),
                              host_udp=24000 + port, send_to=emulator.send_to[port],
                              listen_on=emulator.listen_on[port], phy_address=port + 1)
                              for port in (0, 1)])
            if not bringup(bridge, board, lambda line: None):
                raise CheckError("bring-up read-backs differ")

            runner = Runner(emulator, bridge, args.drop > 0)
            bridge.write(REGISTERS["TRACE_CONTROL"], TRACE_CONTROL)
            runner.finish_trace()
            runner.readout = []
            for _ in range(8):
                runner.send([[Page(Request(PAGE_COLUMN_RESET))], []])
                if runner.entries[0][-1].reply is not None:
                    break
            bridge.write(REGISTERS["COUNTER_CONTROL"], 1)
            values_before = bridge.read(REGISTERS["VALUES_RETIRED"])

            started = time.monotonic()
            runner.send(streams)
            runner.send([cut[0], []])
            runner.send([[], cut[1]])
            runner.send([cut[2], []])
            runner.send(fill)
            elapsed = time.monotonic() - started

            runner.wait_idle()
            reads = read_counters(bridge)
            bridge.write(REGISTERS["COUNTER_CONTROL"], 2)
            runner.finish_trace()
            live = {name: bridge.read(REGISTERS[name]) for name in
                    ("ID", "VERSION", "CODES_USED", "DISPATCH_COUNT")}
            live.update({f"PORT{port}.{name}": bridge.read(port_register(port, name))
                         for port in (0, 1)
                         for name in ("FRAMES_SENT", "PAGES_BAD", "FRAMES_CRC_ERROR")})
        finally:
            if bridge is not None:
                bridge.close()
            if runner is not None:
                runner.close()
            report = emulator.stop()
            if args.report:
                Path(args.report).write_text(json.dumps(report, indent=2) + "\n")

    problems = []
    first = next(entry for entry in runner.entries[0] if entry.reply is not None)
    model = Unifier()
    model.dispatch_count = first.reply.info
    model, expected = replay([[e for e in runner.entries[p] if e.reply is not None] for p in (0, 1)],
                             [], [[], []], problems.append, unifier=model)

    def registers(unifier):
        rows = [("ID", live["ID"], 0x48595448), ("VERSION", live["VERSION"], 0x00010300),
                ("CODES_USED", live["CODES_USED"], unifier.table.codes_used),
                ("DISPATCH_COUNT", live["DISPATCH_COUNT"], unifier.dispatch_count)]
        for port in (0, 1):
            entries = runner.entries[port]
            bad = sum(1 for e in entries if not e.page.answered or (e.request.bad and not e.lost))
            rows += [(f"PORT{port}.FRAMES_SENT", live[f"PORT{port}.FRAMES_SENT"],
                      sum(1 for e in entries if e.reply is not None)),
                     (f"PORT{port}.PAGES_BAD", live[f"PORT{port}.PAGES_BAD"], bad),
                     (f"PORT{port}.FRAMES_CRC_ERROR", live[f"PORT{port}.FRAMES_CRC_ERROR"],
                      sum(e.lost for e in entries))]
        return rows

    found, compared = compare(runner, model, expected, reads, registers, report, values_before,
                              args.plant)
    problems += found
    pages = sum(len(item) for item in runner.entries)
    values = sum(item.count for port in runner.entries for item in
                 (entry.request for entry in port if entry.reply is not None)
                 if item.page_type == PAGE_DICT and not item.bad)
    lost = sum(entry.lost for port in runner.entries for entry in port)
    print(f"emulator_check: {pages} pages, {lost} dropped, {values} dictionary values, "
          f"{compared} replies compared, {len(model.insertions)} walks, traffic {elapsed:.2f} s")
    statuses = {}
    for port in (0, 1):
        for entry in runner.entries[port]:
            if entry.reply is not None:
                statuses[entry.reply.status] = statuses.get(entry.reply.status, 0) + 1
    print("emulator_check: reply statuses " + ", ".join(
        f"{status:#04x} {count}" for status, count in sorted(statuses.items())))
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        print(f"emulator_check: FAIL, {len(problems)} problems")
        return 1
    print("emulator_check: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=13)
    parser.add_argument("--limit", type=float, default=50.0, help="emulator time limit, s")
    parser.add_argument("--report", help="copy of the emulator's report")
    parser.add_argument("--drop", type=float, default=0.0,
                        help="fraction of requests that the emulator drops")
    parser.add_argument("--emulator-option", action="append", default=[],
                        help="an option passed on to the emulator, such as --nap-us=50")
    parser.add_argument("--plant", choices=("reply", "counter"),
                        help="corrupt one expected value, so the check must fail")
    args = parser.parse_args()
    try:
        return run(args)
    except CheckError as error:
        print(f"emulator_check: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
