# -----------------------------------------------------------------------------
# checks.py : replies, insertion order and counters against the model
# -----------------------------------------------------------------------------

import json
import time
from collections import deque
from pathlib import Path

from hythe import counters, trace
from hythe.constants import (DISPATCH_COLUMN_RESET, OUTCOME_FOUND, OUTCOME_INSERTED,
                             PAGE_COLUMN_RESET, PAGE_DICT, TRACE_DISPATCH,
                             TRACE_INSERT, TRACE_OVERFLOW, TRACE_SNAPSHOT)
from hythe.pages import decode_reply, decode_request
from hythe.replay import reply_differences
from hythe.unifier import Unifier

from .errors import HytheError
from .registers import TRACE_SOURCES
from .runfolder import (STATE_ANSWERED, check_trace_file, read_counters_file, read_pump, reply_records, settled_lines, stream_headers, trace_blocks)
from .stream import PAGE_KIND

PASS, FAIL, NOT_RUN = "pass", "fail", "not run"
SHOWN = 4
KEPT = 100
START_WORDS = 1 << 16
LAG_LIMIT = 1 << 20


class Check:
    def __init__(self, name, result, detail, problems=()):
        self.name = name
        self.result = result
        self.detail = detail
        self.problems = list(problems)

    def record(self):
        return {"result": self.result, "detail": self.detail}


class Problems:
    """A count of problems with the first few kept."""

    def __init__(self):
        self.count = 0
        self.kept = []

    def add(self, text):
        self.count += 1
        if len(self.kept) < KEPT:
            self.kept.append(text)

    def __bool__(self):
        return self.count > 0


def record_name(record, request):
    kind = PAGE_KIND.get(request.page_type, f"type {request.page_type:#04x}")
    return f"port {record.port} row group {request.row_group} {kind} {request.index}"


# =============================================================================
# Replay in dispatch order
# =============================================================================
class Step:
    def __init__(self, record, request, reply, expected, words, insertions):
        self.record = record
        self.request = request
        self.reply = reply
        self.expected = expected
        self.words = words
        self.insertions = insertions


def answered(path, port, problems, lost):
    """Answered records of one port. Lost records met on the way are added to lost."""
    for record in reply_records(path, port):
        request = decode_request(record.request)
        if record.state != STATE_ANSWERED:
            lost.append((record, request, None))
            continue
        try:
            reply = decode_reply(record.reply)
        except ValueError as error:
            problems.add(f"{record_name(record, request)}: {error}")
            continue
        yield record, request, reply


def replay_log(path, take, problems):
    """Replay the answered records of a dictionary reply log in dispatch order.

    Each port's records are read by a reader of their own, so the two ports
    are merged by the dispatch number in each reply's info field whatever
    order the pump settled them in. Lost pages are left out, except where the
    next dispatch number is in neither port. A lost page before a port's next
    answered record was then dispatched and its reply lost, so it is replayed
    in that place, port 0 first. take is called with a Step for every record
    replayed, whose reply is None for a lost page.
    """
    lost = [[], []]
    sources = [answered(path, port, problems, lost[port]) for port in (0, 1)]
    heads = [next(source, None) for source in sources]
    unifier = Unifier()
    started = False

    while heads[0] is not None or heads[1] is not None:
        if not started:
            record, request, reply = heads[0] or (None, None, None)
            if request is None or request.page_type != PAGE_COLUMN_RESET or lost[0]:
                problems.add("the log does not start with a column reset answered on port 0")
                return unifier

            # Dispatch numbers run on from before the run, so the model starts at
            # the number of the column reset.
            unifier.dispatch_count = reply.info
            started = True

        ready = [port for port in (0, 1) if heads[port] is not None
                 and not Unifier.dispatched(heads[port][1])]
        if not ready:
            ready = [port for port in (0, 1) if heads[port] is not None
                     and heads[port][2].info == unifier.dispatch_count]
        if ready:
            port = ready[0]
            record, request, reply = heads[port]
            lost[port].clear()
            heads[port] = next(sources[port], None)
        else:
            waiting = [port for port in (0, 1) if heads[port] is not None and
                       any(Unifier.dispatched(item[1]) for item in lost[port])]
            if not waiting:
                found = ", ".join(f"port {port} has {heads[port][2].info}" for port in (0, 1)
                                  if heads[port] is not None)
                problems.add(f"replay: dispatch number {unifier.dispatch_count} is next in "
                             f"neither port ({found}), so later replies are not compared")
                return unifier
            port = waiting[0]
            while not Unifier.dispatched(lost[port][0][1]):
                lost[port].pop(0)
            record, request, reply = lost[port].pop(0)
        expected = unifier.handle(port, request)
        words, insertions = unifier.drain()
        take(Step(record, request, reply, expected, words, insertions))
    if not started:
        problems.add("the log holds no answered record")
    return unifier


# =============================================================================
# Insertion order
# =============================================================================
GOOD_OUTCOMES = (OUTCOME_FOUND, OUTCOME_INSERTED)
ORDER_NAMES   = {TRACE_DISPATCH: "DISPATCH", TRACE_INSERT: "INSERT"}
INSERT_ZERO   = 3 << 26
INSERT_CODE   = 0x3FFF


def order_value(kind, payload):
    """The payload bits that the order check compares. INSERT bits 27:26 are
    zero by format, and the code of a failed value is not defined."""
    if kind == TRACE_INSERT:
        payload &= ~INSERT_ZERO
        if payload >> 29 not in GOOD_OUTCOMES:
            payload &= ~INSERT_CODE
    return payload


def order_key(kind, value):
    """A word of the order check as a readable tuple."""
    if kind == TRACE_DISPATCH:
        return ("DISPATCH", value >> 31, (value >> 28) & 7, (value >> 16) & 0xFFF,
                value & 0xFFFF)
    if kind == TRACE_INSERT:
        outcome = value >> 29
        return ("INSERT", outcome, (value >> 28) & 1, (value >> 14) & 0xFFF,
                value & INSERT_CODE if outcome in GOOD_OUTCOMES else None)
    return ("OVERFLOW", value, None)


class TraceScan:
    """One pass over a raw trace: counts, snapshots, and the DISPATCH, INSERT and
    OVERFLOW words handed on in order."""

    def __init__(self, path, keep_snapshots=False):
        self.path = path
        check_trace_file(path)
        self.snapshots = trace.SnapshotDecoder(keep=keep_snapshots)
        self.words = 0
        self.overflow_words = 0
        self.lost = 0
        self.inserts = 0
        self.insert_marks = []          # INSERT words before each SNAPSHOT word
        self.kinds = {}
        self.source = self._scan()

    def _scan(self):
        decoder = self.snapshots
        kinds = self.kinds
        for offsets, words in trace_blocks(self.path):
            self.words += len(words)
            for offset, item in zip(offsets, words):
                kind = item >> 32
                kinds[kind] = kinds.get(kind, 0) + 1
                if kind == TRACE_INSERT:
                    self.inserts += 1
                    yield offset, kind, order_value(kind, item & 0xFFFF_FFFF)
                elif kind == TRACE_DISPATCH:
                    yield offset, kind, item & 0xFFFF_FFFF
                elif kind == TRACE_OVERFLOW:
                    self.overflow_words += 1
                    self.lost += item & 0xFFFF_FFFF
                    decoder.feed(offset, item)
                    yield offset, kind, item & 0xFFFF_FFFF
                elif kind >= TRACE_SNAPSHOT:
                    if kind == TRACE_SNAPSHOT:
                        self.insert_marks.append(self.inserts)
                    decoder.feed(offset, item)

    def next(self):
        return next(self.source, None)

    def finish(self):
        for _ in self.source:
            pass
        return self.snapshots.finish()


class Gap:
    def __init__(self, kind, offset, allowed):
        self.kind = kind
        self.offset = offset
        self.allowed = allowed          # None for any number
        self.remaining = allowed
        self.missing = 0

    def describe(self):
        limit = "any number" if self.allowed is None else f"up to {self.allowed}"
        return (f"{self.kind} at word {self.offset}: {self.missing} model words missing "
                f"({limit} allowed)")


class OrderCheck:
    """DISPATCH and INSERT words of the trace against the model's, as the
    model produces them.

    The DISPATCH word of the next dispatch may fall between the INSERT words
    of the one before, so the two kinds are compared as separate queues.
    After an OVERFLOW word of count n, up to n model words in all may be
    missing before the next word of each kind matches, and after a resync gap
    of the pump any number may be.
    """

    def __init__(self, scan, resyncs=()):
        self.scan = scan
        self.resyncs = deque(sorted(resyncs))
        self.queues = {TRACE_DISPATCH: deque(), TRACE_INSERT: deque()}
        self.matched = {TRACE_DISPATCH: 0, TRACE_INSERT: 0}
        self.open = {TRACE_DISPATCH: [], TRACE_INSERT: []}
        self.gaps = []
        self.pending = deque()
        self.held = None
        self.started = False
        self.failure = None

    def feed(self, words):
        if self.failure is not None:
            return
        queues = self.queues
        for item in words:
            kind = item >> 32
            if kind in queues:
                queues[kind].append(order_value(kind, item & 0xFFFF_FFFF))
        self.advance()
        if max(len(queues[TRACE_DISPATCH]), len(queues[TRACE_INSERT])) > LAG_LIMIT:
            self.failure = f"the trace lags the model by more than {LAG_LIMIT} words"

    def next_word(self):
        if self.pending:
            entry = self.pending.popleft()
        else:
            entry = self.scan.next()
        if entry is None:
            return None
        while self.resyncs and self.resyncs[0][0] <= entry[0]:
            self.open_gap(Gap("pump resync", *self.resyncs.popleft()))
        return entry

    def open_gap(self, gap):
        self.gaps.append(gap)
        for kind in self.open:
            self.open[kind].append(gap)

    def may_skip(self, kind):
        total = 0
        for gap in self.open[kind]:
            if gap.remaining is None:
                return True
            total += gap.remaining
        return total > 0

    def spend(self, kind):
        for gap in self.open[kind]:
            if gap.remaining is None or gap.remaining > 0:
                if gap.remaining is not None:
                    gap.remaining -= 1
                gap.missing += 1
                return

    def find_start(self):
        if not self.queues[TRACE_DISPATCH]:
            return False
        model = [order_key(TRACE_DISPATCH, self.queues[TRACE_DISPATCH][0])]
        while True:
            chunk = []
            while len(chunk) < START_WORDS:
                entry = self.scan.next()
                if entry is None:
                    break
                chunk.append(entry)
            if not chunk:
                self.failure = "the DISPATCH word of the column reset is not in the trace"
                return False
            got = [order_key(kind, value) for _, kind, value in chunk]

            # Words before the column reset of the run belong to an earlier run.
            start = next((index for index, item in enumerate(got)
                          if model and item == model[0] and item[2] == DISPATCH_COLUMN_RESET), None)
            if start is not None:
                self.pending.extend(chunk[start:])
                self.started = True
                return True

    def advance(self, final=False):
        queues, matched = self.queues, self.matched
        while self.failure is None:
            if not self.started:
                if not self.find_start():
                    return
                continue
            if self.held is None:
                self.held = self.next_word()
                if self.held is None:
                    return
            offset, kind, value = self.held
            if kind == TRACE_OVERFLOW:
                self.open_gap(Gap("OVERFLOW", offset, value))
                self.held = None
                continue

            queue = queues[kind]
            if queue and queue[0] == value:
                queue.popleft()
                matched[kind] += 1
                if self.open[kind]:
                    self.open[kind] = []
                self.held = None
                continue
            while queue and queue[0] != value and self.may_skip(kind):
                queue.popleft()
                self.spend(kind)
            if not queue:
                if final:
                    self.failure = (f"the trace holds more {ORDER_NAMES[kind]} words than the "
                                    f"model's {matched[kind]}, the next at word {offset}")
                return
            if queue[0] != value:
                self.failure = (f"{ORDER_NAMES[kind]} word {matched[kind]} (trace word {offset}) "
                                f"is {order_key(kind, value)}, the model has "
                                f"{order_key(kind, queue[0])}")

    def finish(self):
        """Result once the model has produced every word."""
        self.advance(final=True)
        while self.failure is None and self.resyncs:
            self.open_gap(Gap("pump resync", *self.resyncs.popleft()))
        if self.failure is None:
            for kind, queue in self.queues.items():
                while queue and self.may_skip(kind):
                    queue.popleft()
                    self.spend(kind)
                if queue:
                    self.failure = (f"{self.matched[kind]} {ORDER_NAMES[kind]} words in the "
                                    f"trace, the model has {self.matched[kind] + len(queue)} "
                                    f"at least")
                    break
        return self.failure


def order_decodable(sources):
    return all(name in sources for name in ("DISPATCH", "INSERT"))


def check_order(order, sources, scan):
    """The order check's result, with the rest of the trace read."""
    if not order_decodable(sources):
        scan.finish()
        masked = [name for name in ("DISPATCH", "INSERT") if name not in sources]
        return Check("order", NOT_RUN, f"the {' and '.join(masked)} source was masked, so the "
                                       f"trace cannot give the insertion order")
    failure = order.finish()
    scan.finish()
    allowed = [gap.describe() for gap in order.gaps if gap.missing]
    loss = f", and the trace lost {scan.lost} words" if scan.lost else ""
    if failure is not None:
        return Check("order", FAIL, failure + loss, [failure] + allowed)
    gaps = ""
    if allowed:
        gaps = f", with {len(allowed)} gaps allowed: " + "; ".join(allowed[:SHOWN])
    return Check("order", PASS, f"{order.matched[TRACE_DISPATCH]} DISPATCH and "
                                f"{order.matched[TRACE_INSERT]} INSERT words equal to the "
                                f"model{gaps}", allowed)


# =============================================================================
# Counters
# =============================================================================
def describe_differences(got, want, codes):
    wrong = [item for item in codes if got.get(item) != want[item]]
    text = ", ".join(f"{counters.describe(item)} {got.get(item)} against {want[item]}"
                     for item in wrong[:SHOWN])
    return wrong, text


def check_counters(reads, last, tally):
    problems = []
    if last is None:
        problems.append("the trace holds no snapshot")
    else:
        if not last.complete:
            problems.append(f"last snapshot {last.number} lacks {len(last.missing())} counters")
        wrong, text = describe_differences(reads, last.counts, sorted(last.counts))
        if wrong:
            problems.append(f"{len(wrong)} final reads differ from last snapshot {last.number}: "
                            f"{text}")
    predicted, _ = tally.result()
    wrong, text = describe_differences(reads, predicted, sorted(predicted))
    if wrong:
        problems.append(f"{len(wrong)} bank chain counters differ from the model's "
                        f"{tally.walks} walks: {text}")
    if problems:
        return Check("counters", FAIL, "; ".join(problems), problems)
    return Check("counters", PASS, f"final reads equal to last snapshot {last.number}, "
                                   f"bank chain counters equal to the model's "
                                   f"{tally.walks} walks")


# =============================================================================
# Replies
# =============================================================================
class ReplyCheck:
    def __init__(self):
        self.problems = Problems()
        self.compared = 0
        self.values = 0
        self.replayed_lost = 0

    def take(self, step):
        if step.request.page_type == PAGE_DICT:
            self.values += step.request.count
        if step.reply is None:
            self.replayed_lost += 1
            return
        self.compared += 1
        differences = reply_differences(step.reply, step.expected)
        if differences:
            self.problems.add(f"{record_name(step.record, step.request)}: "
                              + "; ".join(differences))

    def result(self, pump):
        problems = self.problems
        if pump is not None:
            if pump.get("result") != "complete":
                problems.add(f"the pump ended with result {pump.get('result')!r}")
            for item in pump["ports"]:
                for key in ("data_failed", "unmatched"):
                    if item.get(key):
                        problems.add(f"port {item.get('port')}: {item[key]} {key.replace('_', ' ')}")
            for text in pump.get("data_problems", []):
                problems.add(f"data reply: {text}")
        checked = sum(item.get("data_checked", 0) for item in pump["ports"]) if pump else 0
        if problems:
            return Check("replies", FAIL, f"{problems.count} problems in {self.compared} "
                                          f"dictionary replies compared and {checked} data "
                                          f"replies checked, first: {problems.kept[0]}",
                         problems.kept)
        replayed = ""
        if self.replayed_lost:
            replayed = (f", and {self.replayed_lost} lost pages replayed where their dispatch "
                        f"numbers were missing")
        return Check("replies", PASS, f"{self.compared} dictionary and column reset replies "
                                      f"equal to the model, {checked} data replies checked by "
                                      f"the pump{replayed}")


# =============================================================================
# Row groups and lost pages
# =============================================================================
def assign_rule(rule):
    try:
        ports = [int(item) for item in str(rule).split(",")]
    except ValueError:
        ports = []
    if not ports or any(port not in (0, 1) for port in ports):
        raise HytheError(f"--assign {rule}: not a comma-separated list of ports 0 and 1")
    return ports


def lost_by_row_group(pump):
    lost = {}
    for item in (pump or {}).get("lost_pages", []):
        lost.setdefault(item.get("row_group"), []).append(
            {key: item.get(key) for key in ("port", "kind", "index", "reason")})
    return lost


def row_group_summary(folder, lost, assign, problems):
    """Summary of every row group, in stream order.

    The pump writes a port's lines in that port's row group order, so each
    port's lines are joined to the stream headers by a reader of their own,
    and neither file is held whole. A row group without values has no pages
    and no line.
    """
    try:
        rule = assign_rule(assign)
    except HytheError as error:
        problems.add(str(error))
        return
    readers = [settled_lines(Path(folder) / "row_groups.jsonl", port) for port in (0, 1)]
    heads = [next(reader, None) for reader in readers]
    for position, header in enumerate(stream_headers(Path(folder) / "pages.hps")):
        number = header.get("row_group")
        port = rule[position % len(rule)]
        line = {}
        if heads[port] is not None and heads[port].get("row_group") == number:
            line = heads[port]
            heads[port] = next(readers[port], None)
        status, reason = "REFUSED", header.get("refused")
        if not reason:
            status = line.get("status")
            if number in lost:
                status = "LOST"
            elif status is None:
                status = "MISSING" if header.get("values") else "OK"
        if status == "MISSING":
            problems.add(f"row group {number} has no line in row_groups.jsonl")
        yield {"row_group": number, "port": line.get("port", port),
               "rows": header.get("rows"), "nulls": header.get("nulls"),
               "values": header.get("values"), "status": status, "reason": reason,
               "lost_pages": len(lost.get(number, [])),
               "data_failures": line.get("data_failures", 0)}
    for port in (0, 1):
        if heads[port] is not None:
            problems.add(f"row_groups.jsonl: the line of row group {heads[port].get('row_group')} "
                         f"on port {port} matches no row group of the stream in order")


def write_summary(path, settings, groups, finish):
    """summary.json with its row groups written as they come, and the keys that
    finish gives after them."""
    try:
        with open(path, "w") as handle:
            handle.write('{\n  "settings": ' + json.dumps(settings) + ',\n  "row_groups": [')
            for number, group in enumerate(groups):
                handle.write(("," if number else "") + "\n    " + json.dumps(group))
            handle.write("\n  ]")
            for key, value in finish().items():
                handle.write(f',\n  "{key}": ' + json.dumps(value, indent=2).replace("\n", "\n  "))
            handle.write("\n}\n")
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None


# =============================================================================
# Run folder
# =============================================================================
def resync_gaps(folder):
    path = Path(folder) / "pump.json"
    if not path.exists():
        return []
    return [(item["word_offset"], None) for item in read_pump(path)["trace"].get("gaps", [])]


def order_of_run(folder, trace_path, settings):
    """The order check alone, for a trace decoded against its run folder."""
    sources = settings.get("trace_mask", TRACE_SOURCES)
    scan = TraceScan(trace_path)
    order = OrderCheck(scan, resync_gaps(folder)) if order_decodable(sources) else None
    problems = Problems()

    def take(step):
        if order is not None:
            order.feed(step.words)

    try:
        replay_log(Path(folder) / "dictionary.rpl", take, problems)
    except HytheError as error:
        problems.add(str(error))
    result = check_order(order, sources, scan)
    if problems and result.result == PASS:
        result = Check("order", FAIL, f"the model replay failed: {problems.kept[0]}",
                       problems.kept)
    return result


def check_run(folder, settings, reads=None, out=print):
    """Checks of a run folder from its files, and its summary.json.

    The summary returned is that of the file without its row groups, which
    can be many, and with failed_row_groups, those whose status is neither
    OK nor REFUSED."""
    folder = Path(folder)
    began = time.monotonic()
    results = []

    # Files written by the pump and the run
    pump, failures = None, []
    try:
        pump = read_pump(folder / "pump.json")
    except HytheError as error:
        failures.append(str(error))
    if reads is None:
        try:
            reads = read_counters_file(folder / "counters.json")
        except HytheError as error:
            failures.append(str(error))

    # Model replay, with the trace read alongside
    sources = settings.get("trace_mask", TRACE_SOURCES)
    gaps = [(item["word_offset"], None) for item in (pump or {}).get("trace", {}).get("gaps", [])]
    replies = ReplyCheck()
    tally = counters.ChainTally()
    scan = order = None
    trace_failure = None
    try:
        scan = TraceScan(folder / "trace.raw")
    except HytheError as error:
        trace_failure = str(error)
    if scan is not None and order_decodable(sources):
        order = OrderCheck(scan, gaps)

    def take(step):
        replies.take(step)
        tally.add_insertions(step.insertions)
        if order is not None:
            order.feed(step.words)

    merge = Problems()
    try:
        replay_log(folder / "dictionary.rpl", take, merge)
    except HytheError as error:
        merge.add(str(error))
    for text in merge.kept + failures:
        replies.problems.add(text)
    results.append(replies.result(pump))

    if scan is None:
        results.append(Check("order", FAIL, f"the trace cannot be read: {trace_failure}",
                             [trace_failure]))
    else:
        results.append(check_order(order, sources, scan))
    if reads is None:
        results.append(Check("counters", FAIL, "no final counter reads"))
    elif scan is None:
        results.append(Check("counters", FAIL, f"the trace cannot be read: {trace_failure}"))
    else:
        results.append(check_counters(reads, scan.snapshots.last, tally))
    seconds = time.monotonic() - began

    # Summary, with the row groups streamed
    missing = Problems()
    lost = lost_by_row_group(pump)

    failed = []

    def groups():
        try:
            for group in row_group_summary(folder, lost, settings.get("assign", "0,1"), missing):
                if group["status"] not in ("OK", "REFUSED"):
                    failed.append(group)
                yield group
        except HytheError as error:
            missing.add(str(error))

    def finish():
        if missing and results[0].result == PASS:
            results[0] = Check("replies", FAIL, missing.kept[0], missing.kept)
        return {"lost_pages": {"count": sum(len(items) for items in lost.values()),
                               "row_groups": [{"row_group": number, "pages": items}
                                              for number, items in sorted(
                                                  lost.items(), key=lambda pair: str(pair[0]))]},
                "checks": {item.name: item.record() for item in results},
                "trace": {"words": scan.words if scan else 0,
                          "overflow_words": scan.overflow_words if scan else 0,
                          "lost": scan.lost if scan else 0,
                          "snapshots": scan.snapshots.count if scan else 0,
                          "gaps": [gap.describe() for gap in order.gaps] if order else []},
                "check_time": {"seconds": round(seconds, 3),
                               "dictionary_values": replies.values,
                               "seconds_per_million_values":
                                   round(seconds * 1e6 / replies.values, 1)
                                   if replies.values else None}}

    summary = {}
    write_summary(folder / "summary.json", settings, groups(),
                  lambda: summary.update(finish()) or summary)
    summary.update(settings=settings, failed_row_groups=failed)
    for item in results:
        out(f"{item.name:<9} {item.result:<8} {item.detail}")
    return summary, results
