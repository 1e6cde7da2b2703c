#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_run.py : compares a simulation dump with the reference model
# -----------------------------------------------------------------------------
"""Check a simulation dump against the reference model.

Usage: check_run.py <case-folder> <dump-folder>

Prints one line per failed check and ends with 'N passed, N failed'. The exit
status is non-zero on any failure and on any input that cannot be parsed.
"""
import json
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from hythe import counters, trace                                    # noqa: E402
from hythe.casefile import FormatError, load_case, load_dump          # noqa: E402
from hythe.constants import (CHAIN_LENGTH_BITS, COUNTER_CHAIN_LONGEST,  # noqa: E402
                             COUNTER_LATENCY, COUNTER_MAX, DROP_OVERFLOW, ERROR_ECC_CORRECTED,
                             ERROR_ECC_UNCORRECTABLE, ERROR_FRAME_DROPPED, ERROR_PORT_RESET,
                             OUTCOME_FOUND, OUTCOME_INSERTED, PAGE_REPLY_FLAG,
                             SNAPSHOT_NUMBERS, TRACE_COUNT_HIGH, TRACE_COUNT_LOW,
                             TRACE_DATA_PAGE, TRACE_DISPATCH, TRACE_ERROR, TRACE_INSERT,
                             TRACE_OVERFLOW, TRACE_ROW_GROUP, TRACE_SNAPSHOT, TRACE_TIMESTAMP)
from hythe.pages import (check_reply_frame, decode_reply, decode_request,  # noqa: E402
                         encode_reply, receive_frame, reply_frame)
from hythe.replay import replay as replay_requests, reply_differences  # noqa: E402


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {message}")
        return condition

    def fail(self, message):
        return self.check(False, message)


# =============================================================================
# Requests and replies
# =============================================================================
class Entry:
    def __init__(self, port, frame_index, frame):
        self.port = port
        self.frame_index = frame_index
        self.frame = frame
        self.request = None
        self.drop = None
        self.reply_frame = None
        self.reply = None

    @property
    def name(self):
        return f"port {self.port} frame {self.frame_index}"

    @property
    def key(self):
        r = self.request
        return (r.page_type | PAGE_REPLY_FLAG, r.row_group, r.index)


def read_requests(case, results, may_drop):
    entries = [[], []]
    for port in (0, 1):
        no_reply = case.index_set("expect_no_reply", port)
        for frame_index, frame in enumerate(case.frames(port)):
            entry = Entry(port, frame_index, frame)
            received = receive_frame(frame, port)
            if received.accepted:
                entry.request = decode_request(received.payload)
            else:
                entry.drop = received
            if frame_index in no_reply:
                results.check(not received.accepted,
                              f"{entry.name}: listed in expect_no_reply but the model accepts it")
            elif not received.accepted and frame_index not in may_drop[port]:
                results.fail(f"{entry.name}: the model drops it ({received.detail}) "
                             f"but expect_no_reply does not list it")
            entries[port].append(entry)
    return entries


def read_replies(dump, results):
    replies = [[], []]
    for port in (0, 1):
        for number, frame in enumerate(dump.replies[port]):
            payload, problems = check_reply_frame(frame, port)
            label = f"port {port} reply {number}"
            results.check(not problems, f"{label}: framing: {'; '.join(problems)}")
            reply = None
            if payload is not None:
                try:
                    reply = decode_reply(payload)
                except ValueError as error:
                    results.fail(f"{label}: {error}")
            replies[port].append((frame, reply))
    return replies


def pair(case, entries, replies, may_drop, results):
    for port in (0, 1):
        no_reply = case.index_set("expect_no_reply", port)
        queue = [(number, frame, reply) for number, (frame, reply) in enumerate(replies[port])
                 if reply is not None]
        position = 0
        unmatched = []

        def matches(place, entry):
            if place >= len(queue):
                return False
            reply = queue[place][2]
            return (reply.page_type, reply.row_group, reply.index) == entry.key

        for entry in entries[port]:
            if entry.request is None or entry.frame_index in no_reply:
                continue

            # one reply of look-ahead, so a stray reply does not shift every later pair
            if not matches(position, entry) and matches(position + 1, entry):
                unmatched.append(queue[position][0])
                position += 1
            if matches(position, entry):
                _, entry.reply_frame, entry.reply = queue[position]
                position += 1
            elif entry.frame_index not in may_drop[port]:
                results.fail(f"{entry.name}: no reply (type {entry.request.page_type:#04x}, "
                             f"row group {entry.request.row_group}, index {entry.request.index})")
        unmatched += [number for number, _, _ in queue[position:]]
        for number in unmatched:
            results.fail(f"port {port} reply {number}: matches no request")
        for entry in entries[port]:
            if entry.reply_frame is not None:
                results.check(len(entry.reply_frame) <= len(entry.frame),
                              f"{entry.name}: reply of {len(entry.reply_frame)} bytes is longer "
                              f"than the request of {len(entry.frame)}")


# =============================================================================
# Trace
# =============================================================================
def read_trace(words, results):
    events = [trace.decode_word(item) for item in words]
    known = {TRACE_DISPATCH, TRACE_INSERT, TRACE_ROW_GROUP, TRACE_DATA_PAGE, TRACE_ERROR,
             TRACE_TIMESTAMP, TRACE_OVERFLOW, TRACE_SNAPSHOT, TRACE_COUNT_LOW, TRACE_COUNT_HIGH}
    bad = [e for e in events if e.kind not in known]
    results.check(not bad, f"trace: {len(bad)} words of an unknown type or PAD")
    return events


def check_overflow(events, label, allowed, results):
    """OVERFLOW words are allowed nowhere, anywhere, or only before any DISPATCH word."""
    lost = 0
    leading = True
    for event in events:
        leading &= event.kind != TRACE_DISPATCH
        if event.kind == TRACE_OVERFLOW and not (allowed == "any" or (allowed == "leading" and leading)):
            lost += event.payload
    results.check(lost == 0, f"trace{label}: OVERFLOW words report {lost} lost words")


def check_dropped(dump, events, results):
    """The OVERFLOW counts of the whole trace add up to TRACE_DROPPED exactly.
    Only a dump written by the testbench has registers to check."""
    if not testbench_record(dump):
        return
    registers = dump.run.get("registers")
    dropped = registers.get("trace_dropped") if isinstance(registers, dict) else None
    if not isinstance(dropped, int):
        results.fail("run.json: registers.trace_dropped missing")
        return
    counted = sum(event.payload for event in events if event.kind == TRACE_OVERFLOW)
    results.check(counted == dropped,
                  f"trace: OVERFLOW words count {counted} lost words, TRACE_DROPPED {dropped}")


def swap_positions(events):
    """Each ROW_GROUP word as (DISPATCH words before it, trace position), by port."""
    swaps = [[], []]
    dispatched = 0
    for position, event in enumerate(events):
        if event.kind == TRACE_DISPATCH:
            dispatched += 1
        elif event.kind == TRACE_ROW_GROUP:
            swaps[event.payload >> 31].append((dispatched, position))
    return swaps


def port_resets(events):
    """Port reset requests as [port, DISPATCH words before it, applied, trace position]."""
    resets = []
    dispatched = 0
    for position, event in enumerate(events):
        if event.kind == TRACE_DISPATCH:
            dispatched += 1
        elif event.kind == TRACE_ERROR:
            fields = event.fields()
            if fields["source"] == ERROR_PORT_RESET and (fields["detail"] >> 26) & 1:
                resets.append([(fields["detail"] >> 27) & 1, dispatched, False, position])
    return resets


# =============================================================================
# Replay
# =============================================================================
def replay(entries, resets, swaps, results, injections=()):
    return replay_requests(entries, resets, swaps, results.fail, injections)


def compare_replies(entries, expected, results):
    for port in (0, 1):
        for entry in entries[port]:
            model = expected.get(id(entry))
            if model is None:
                continue
            differences = reply_differences(entry.reply, model)
            if not differences and entry.reply_frame != reply_frame(encode_reply(model), port):
                differences.append("frame bytes differ from the model's frame")
            results.check(not differences, f"{entry.name}: " + "; ".join(differences))


def compare_trace(events, unifier, entries, case, resets, prefix, label, results, plan):
    def select(kind, port=None):
        out = []
        for event in events:
            if event.kind == kind:
                fields = event.fields()
                if port is None or fields.get("port") == port:
                    out.append(fields)
        return out

    model_events = [trace.decode_word(item) for item in unifier.trace]

    def select_model(kind, port=None):
        out = []
        for event in model_events:
            if event.kind == kind:
                fields = event.fields()
                if port is None or fields.get("port") == port:
                    out.append(fields)
        return out

    def same_list(kind, got, want, key=lambda item: item, source=None):
        if source in plan.partial:
            return results.check(trace.is_subsequence([key(a) for a in got], [key(b) for b in want]),
                                 f"trace{label}: the {len(got)} {kind} words of a source masked "
                                 f"in part of the run are not the model's {len(want)} with some "
                                 f"left out")
        if prefix and len(got) > len(want):
            got = got[:len(want)]
        if len(got) != len(want):
            return results.fail(f"trace{label}: {len(got)} {kind} words, model has {len(want)}")
        for number, (a, b) in enumerate(zip(got, want)):
            if key(a) != key(b):
                return results.fail(f"trace{label}: {kind} word {number} is {a}, model has {b}")
        return results.check(True, "")

    same_list("DISPATCH", select(TRACE_DISPATCH), select_model(TRACE_DISPATCH),
              source=TRACE_DISPATCH)

    def insert_key(fields):
        good = fields["outcome"] in (OUTCOME_FOUND, OUTCOME_INSERTED)
        return (fields["outcome"], fields["port"], fields["zero"], fields["local_index"],
                fields["code"] if good else None)

    # INSERT words follow sequence order, so each dispatch owns the next run
    # of words as long as its value count.
    owners = [(number, offset) for number, _, _, _, count in unifier.dispatches
              for offset in range(count)]
    got, want = select(TRACE_INSERT), select_model(TRACE_INSERT)
    if TRACE_INSERT in plan.partial:
        same_list("INSERT", got, want, insert_key, TRACE_INSERT)
        got = want = []
    if prefix:
        got = got[:len(want)]
    wrong = [i for i, (a, b) in enumerate(zip(got, want)) if insert_key(a) != insert_key(b)]
    if wrong:
        number, offset = owners[wrong[0]]
        results.fail(f"trace{label}: {len(wrong)} INSERT words differ, first of dispatch "
                     f"{number} value {offset}: {got[wrong[0]]}, model has {want[wrong[0]]}")
    else:
        results.check(len(got) == len(want),
                      f"trace{label}: {len(got)} INSERT words, model has {len(want)}")

    for port in (0, 1):
        same_list(f"port {port} ROW_GROUP", select(TRACE_ROW_GROUP, port),
                  select_model(TRACE_ROW_GROUP, port), source=TRACE_ROW_GROUP)
        same_list(f"port {port} DATA_PAGE", select(TRACE_DATA_PAGE, port),
                  select_model(TRACE_DATA_PAGE, port), source=TRACE_DATA_PAGE)

    if prefix:
        return

    # ECC words are written when a walk reads the word, not when its value
    # retires, so only the set of them is compared.
    def ecc_words(fields_list):
        return sorted((f["source"], f["detail"]) for f in fields_list
                      if f["source"] in (ERROR_ECC_CORRECTED, ERROR_ECC_UNCORRECTABLE))

    got_ecc, want_ecc = ecc_words(select(TRACE_ERROR)), ecc_words(select_model(TRACE_ERROR))
    if TRACE_ERROR in plan.partial:
        results.check(not Counter(got_ecc) - Counter(want_ecc),
                      f"trace{label}: ECC words {[f'{s:x}:{d:07x}' for s, d in got_ecc][:6]} "
                      f"of a source masked in part of the run are not among the model's "
                      f"{len(want_ecc)}")
        return
    results.check(got_ecc == want_ecc,
                  f"trace{label}: ECC words {[f'{s:x}:{d:07x}' for s, d in got_ecc][:6]} "
                  f"({len(got_ecc)}), model has {[f'{s:x}:{d:07x}' for s, d in want_ecc][:6]} "
                  f"({len(want_ecc)})")

    if resets or any(case.index_set("may_drop", port) for port in (0, 1)):
        return
    for port in (0, 1):
        drops = [f for f in select(TRACE_ERROR)
                 if f["source"] == ERROR_FRAME_DROPPED and (f["detail"] >> 27) & 1 == port
                 and (f["detail"] >> 24) & 7 != DROP_OVERFLOW]
        model_drops = sum(1 for entry in entries[port] if entry.drop is not None)
        results.check(len(drops) == model_drops,
                      f"trace{label}: port {port} has {len(drops)} frame-dropped words, "
                      f"model drops {model_drops} frames")


# =============================================================================
# Main
# =============================================================================
def epoch_split(case, dump, results):
    """Halves of a run around a core reset, as run.json marks them."""
    epoch = dump.run.get("epoch") or {}
    words = epoch.get("trace_words", -1)
    if not isinstance(words, int) or words < 0:
        return None
    replies = epoch.get("replies")
    if (not isinstance(replies, list) or len(replies) != 2
            or not all(isinstance(n, int) and n >= 0 for n in replies)):
        results.fail(f"run.json: epoch replies {replies} cannot be used")
        return None
    return [case.frames_before_hold(port) for port in (0, 1)], replies, words


def check_half(case, entries, replies, events, may_drop, lenient, overflow, label, results,
               plan, registers=None, injections=()):
    pair(case, entries, replies, may_drop, results)
    check_overflow(events, label, overflow, results)
    resets = port_resets(events)
    swaps = swap_positions(events)
    if plan.partial & {TRACE_DISPATCH, TRACE_ROW_GROUP}:
        # Swaps are placed by the ROW_GROUP words and the DISPATCH words before
        # them, so with either source masked they follow the port order only.
        print(f"NOTE replay{label}: remap swaps not placed by the trace, because DISPATCH or "
              f"ROW_GROUP words are masked")
        swaps = [[], []]
    unifier, expected = replay(entries, resets, swaps, results, injections)
    compare_replies(entries, expected, results)
    compare_trace(events, unifier, entries, case, resets, lenient, label, results, plan)
    if registers is not None:
        check_ecc_counts(unifier, registers, label, results)
    return unifier


def check_ecc_counts(unifier, registers, label, results):
    table = unifier.table
    for name, want in (("ecc_corrected", table.ecc_corrected),
                       ("ecc_uncorrectable", table.ecc_uncorrectable)):
        if name not in registers:
            results.fail(f"run.json: no register {name}")
        else:
            results.check(registers[name] == want,
                          f"registers{label}: {name.upper()} reads {registers[name]}, model {want}")


def testbench_record(dump):
    return "error_sources" in dump.run and dump.run.get("source") != "model"


def final_registers(dump, results):
    """Registers read at the end of the run, or None for a dump that the
    testbench did not write."""
    if not testbench_record(dump):
        return None
    registers = dump.run.get("registers")
    if not isinstance(registers, dict):
        results.fail("run.json: no registers")
        return None
    return registers


def injections_of(case, results):
    items = case.meta.get("inject", [])
    good = isinstance(items, list) and all(
        isinstance(item, dict) and isinstance(item.get("dispatch"), int)
        and isinstance(item.get("bit_a"), int) for item in items)
    if not good:
        results.fail("meta.json: inject must list objects with dispatch and bit_a")
        return []
    return items


# =============================================================================
# Trace loss
# =============================================================================
def check_trace_loss(dump_folder, dump, results):
    """Words lost, counted by the testbench, against the OVERFLOW words.

    The testbench counts the event words that the merge registers and the ECC
    words that the engine reports lost. Every one of them that was not read
    must be counted by exactly one OVERFLOW word. TRACE_DROPPED is compared
    with the sum of all OVERFLOW words by check_dropped.
    """
    path = Path(dump_folder) / "trace_count.json"
    if not path.exists():
        if not testbench_record(dump) or dump.run.get("scoreboard_reads", 0) == 0:
            print("NOTE trace loss not counted: the build has no design internals")
            return
        results.fail("trace loss: trace_count.json is missing")
        return
    try:
        count = json.loads(path.read_text())
        made = int(count["events_made"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        results.fail(f"trace loss: trace_count.json cannot be read: {error}")
        return

    kinds = [trace.split(item)[0] for item in dump.trace_words]
    payloads = [trace.split(item)[1] for item in dump.trace_words]
    read = sum(1 for kind in kinds if kind != TRACE_OVERFLOW)
    reported = sum(p for kind, p in zip(kinds, payloads) if kind == TRACE_OVERFLOW)
    lost = made - read
    results.check(lost == reported,
                  f"trace loss: {made} event words made, {read} read, so {lost} lost, "
                  f"but OVERFLOW words report {reported}")


# =============================================================================
# Source mask
# =============================================================================
def collapse(values):
    out = []
    for value in values:
        if not out or out[-1] != value:
            out.append(value)
    return out


def mask_list(values):
    return "[" + ", ".join(f"{value:#04x}" for value in values) + "]"


class MaskPlan:
    """Masks of a run as meta.json declares them and, for a testbench run, as
    the testbench saw them applied. changes holds (produced, mask) pairs: the
    mask applies from the produced word of that index on."""

    def __init__(self, declared, order_check, changes):
        self.declared = declared
        self.order_check = order_check
        self.changes = changes

    @property
    def values(self):
        if self.changes is None:
            return self.declared
        return collapse([trace.MASK_ALL] + [mask for _, mask in self.changes])

    @property
    def partial(self):
        return {kind for mask in self.values for kind in trace.masked_sources(mask)}


def mask_record(dump_folder, declared, results):
    """Mask changes of trace_count.json, or None where it holds none."""
    path = Path(dump_folder) / "trace_count.json"
    try:
        record = json.loads(path.read_text())
    except (OSError, ValueError):
        return None
    if "mask_changes" not in record:
        if declared:
            results.fail("trace mask: meta.json declares a mask, but trace_count.json has no "
                         "mask_changes")
        return None
    changes = record["mask_changes"]
    good = isinstance(changes, list) and all(
        isinstance(item, dict) and isinstance(item.get("produced"), int)
        and isinstance(item.get("mask"), int) and 0 <= item["mask"] <= trace.MASK_ALL
        for item in changes)
    if not good:
        results.fail("trace mask: mask_changes of trace_count.json cannot be used")
        return None
    return [(item["produced"], item["mask"]) for item in changes]


def mask_plan(case, dump_folder, results):
    declared = case.meta.get("trace_mask", [trace.MASK_ALL])
    order_check = case.meta.get("order_check", True)
    if not (isinstance(declared, list) and declared
            and all(isinstance(value, int) and not isinstance(value, bool)
                    and 0 <= value <= trace.MASK_ALL for value in declared)):
        results.fail("meta.json: trace_mask must list masks of 0 to 0x3f")
        declared = [trace.MASK_ALL]
    declared = collapse(declared)
    if declared[0] != trace.MASK_ALL:
        results.fail("meta.json: trace_mask must begin with 0x3f, the mask at reset")
    if not isinstance(order_check, bool):
        results.fail("meta.json: order_check must be true or false")
        order_check = True
    changes = mask_record(dump_folder, "trace_mask" in case.meta, results)
    return MaskPlan(declared, order_check, changes)


def check_mask(plan, dump_folder, dump, results):
    """The masks applied, the words of masked sources and the insertion
    order check that the masks allow."""
    if plan.changes is not None:
        results.check(plan.values == plan.declared,
                      f"trace mask: the testbench saw the masks {mask_list(plan.values)} applied, "
                      f"meta.json declares {mask_list(plan.declared)}")
        found = trace.mask_violations(dump.trace_words, plan.changes)
        if found:
            position, produced, item, mask = found[0]
            results.fail(f"trace mask: {len(found)} words of masked sources, first "
                         f"{trace.decode_word(item).name} {item & 0xFFFF_FFFF:08x} at trace word "
                         f"{position}, produced word {produced}, under mask {mask:#04x}")
        else:
            results.check(True, "")
        check_source_counts(dump_folder, dump, results)
    else:
        print("NOTE trace mask: no mask record, so words of masked sources are not placed")

    masks = [mask for mask in plan.values if not trace.order_decodable(mask)]
    if masks and plan.order_check:
        results.fail(f"insertion order: cannot be checked, because the mask {masks[0]:#04x} "
                     f"leaves out DISPATCH or INSERT words, and meta.json does not set "
                     f"order_check false")
    elif masks:
        print(f"NOTE insertion order check not run: the mask {masks[0]:#04x} leaves out "
              f"DISPATCH or INSERT words, as meta.json declares")
    elif not plan.order_check:
        results.fail("meta.json: order_check is false, but no mask leaves out DISPATCH or "
                     "INSERT words")


def check_source_counts(dump_folder, dump, results):
    """Words read of each source against the testbench's produced counts,
    where no word was lost."""
    record = json.loads((Path(dump_folder) / "trace_count.json").read_text())
    produced = record.get("produced")
    names = [trace.TYPE_NAMES[kind] for kind in trace.MASK_SOURCES] + ["SNAPSHOT"]
    if not isinstance(produced, dict) or not all(isinstance(produced.get(name), int)
                                                 for name in names):
        results.fail("trace sources: trace_count.json has no produced count of every source")
        return
    kinds = Counter(trace.split(item)[0] for item in dump.trace_words)
    if kinds[TRACE_OVERFLOW]:
        print("NOTE trace sources: words were lost, so only the total is compared")
        return
    read = {trace.TYPE_NAMES[kind]: kinds[kind] for kind in trace.MASK_SOURCES}
    read["SNAPSHOT"] = kinds[TRACE_SNAPSHOT] + kinds[TRACE_COUNT_LOW] + kinds[TRACE_COUNT_HIGH]
    wrong = [f"{name} {produced[name]} produced, {read[name]} read" for name in names
             if produced[name] != read[name]]
    results.check(not wrong, f"trace sources: {'; '.join(wrong)}")


# =============================================================================
# Lane and bank counters
# =============================================================================
SHOWN = 4          # differing counters named in one failure line


def parse_counts(counts, what):
    """Counter values by code from a JSON object keyed by decimal code."""
    if not isinstance(counts, dict):
        raise ValueError(f"{what} is not an object")
    out = {}
    for key, value in counts.items():
        if not (isinstance(key, str) and key.isdigit() and int(key) in counters.CODE_INDEX):
            raise ValueError(f"{what} has '{key}', which is no counter code")
        if isinstance(value, bool) or not isinstance(value, int) or not 0 <= value <= COUNTER_MAX:
            raise ValueError(f"{what} {key} is {value!r}, not a 48-bit count")
        out[int(key)] = value
    absent = [item for item in counters.CODES if item not in out]
    if absent:
        raise ValueError(f"{what} lacks {len(absent)} counters, first {counters.describe(absent[0])}")
    return out


def parse_counter_record(record):
    """counters.json with its counts keyed by integer code. Raises ValueError."""
    if not isinstance(record, dict):
        raise ValueError("is not an object")
    for key in ("latency", "model_chain", "register_reads", "final_counts", "snapshots"):
        if key not in record:
            raise ValueError(f"has no '{key}'")
    if record["latency"] != COUNTER_LATENCY or isinstance(record["latency"], bool):
        raise ValueError(f"latency is {record['latency']!r}, the design's is {COUNTER_LATENCY}")
    if not isinstance(record["model_chain"], bool):
        raise ValueError("model_chain is not true or false")
    if not isinstance(record["snapshots"], list):
        raise ValueError("snapshots is not a list")
    parsed = {"model_chain": record["model_chain"],
              "register_reads": parse_counts(record["register_reads"], "register_reads"),
              "final_counts": parse_counts(record["final_counts"], "final_counts"),
              "snapshots": []}
    limits = {"clock": None, "number": SNAPSHOT_NUMBERS - 1, "skipped": 0xFFFF}
    for index, item in enumerate(record["snapshots"]):
        what = f"snapshots[{index}]"
        if not isinstance(item, dict):
            raise ValueError(f"{what} is not an object")
        for key in ("clock", "number", "skipped", "requested", "cleared", "counts"):
            if key not in item:
                raise ValueError(f"{what} has no '{key}'")
        for key, limit in limits.items():
            value = item[key]
            if isinstance(value, bool) or not isinstance(value, int) or value < 0 \
                    or (limit is not None and value > limit):
                raise ValueError(f"{what} {key} is {value!r}")
        for key in ("requested", "cleared"):
            if not isinstance(item[key], bool):
                raise ValueError(f"{what} {key} is not true or false")
        parsed["snapshots"].append(dict(item, counts=parse_counts(item["counts"],
                                                                  f"{what} counts")))
    return parsed


def differences(got, want, codes):
    wrong = [item for item in codes if got[item] != want[item]]
    text = ", ".join(f"{counters.describe(item)} {got[item]} against {want[item]}"
                     for item in wrong[:SHOWN])
    return wrong, text


def loss_rule(events, split_words):
    """Trace positions at which words may be lost, as check_overflow allows
    OVERFLOW words: before a core reset, and after it up to the first
    DISPATCH word."""
    if split_words is None:
        return lambda position: False
    first = next((index for index in range(split_words, len(events))
                  if events[index].kind == TRACE_DISPATCH), len(events))
    return lambda position: position < first


def check_snapshot_records(stream, record, overflows, loss_allowed, length, results):
    """Every decoded snapshot against the testbench record of the same number,
    taken in order. A record whose SNAPSHOT word was not read, and a counter
    lost to an OVERFLOW word, are allowed only where loss is."""
    records = record["snapshots"]

    def header_lost(item, after, before):
        excused = any(after < position < before and loss_allowed(position)
                      for position in overflows)
        results.check(excused, f"counters: snapshot {item['number']} of clock {item['clock']} "
                               f"has no SNAPSHOT word in the trace")

    following = 0
    previous = -1
    for snapshot in stream.snapshots:
        label = f"counters: snapshot {snapshot.number} (trace word {snapshot.position})"
        found = next((index for index in range(following, len(records))
                      if records[index]["number"] == snapshot.number), None)
        if found is None:
            results.fail(f"{label} has no testbench record after record {following}")
            continue
        for index in range(following, found):
            header_lost(records[index], previous, snapshot.position)
        following, previous = found + 1, snapshot.position
        item = records[found]

        header = [f"{key} {getattr(snapshot, key)} against {item[key]}"
                  for key in ("skipped", "requested", "cleared")
                  if getattr(snapshot, key) != item[key]]
        results.check(not header, f"{label}: header differs from the record of clock "
                                  f"{item['clock']}: {', '.join(header)}")
        known = sorted(snapshot.counts)
        wrong, text = differences(snapshot.counts, item["counts"], known)
        results.check(not wrong, f"{label}: {len(wrong)} of {len(known)} counters differ from "
                                 f"the record of clock {item['clock']}: {text}")
        if snapshot.lost_at is not None and not snapshot.complete:
            results.check(loss_allowed(snapshot.lost_at),
                          f"{label}: {len(snapshot.missing())} counters lost to the OVERFLOW "
                          f"word at trace word {snapshot.lost_at}")
    for index in range(following, len(records)):
        header_lost(records[index], previous, length)


def check_unit_sums(counts, label, results):
    """Lane sums against bank sums, and the longest chain of both."""
    for number in counters.SUMMED:
        lanes, banks = counters.unit_values(counts, number)
        name = counters.NAMES[number]
        if COUNTER_MAX in lanes or COUNTER_MAX in banks:
            print(f"NOTE counters: {label}: {name} sums not compared, a value is saturated")
            continue
        results.check(sum(lanes) == sum(banks),
                      f"counters: {label}: {name} of the lanes adds up to {sum(lanes)}, "
                      f"of the banks to {sum(banks)}")
    lanes, banks = counters.unit_values(counts, COUNTER_CHAIN_LONGEST)
    wide = [value for value in lanes + banks if value >> CHAIN_LENGTH_BITS]
    results.check(not wide, f"counters: {label}: CHAIN_LONGEST {wide[:SHOWN]} wider than "
                            f"{CHAIN_LENGTH_BITS} bits")
    results.check(max(lanes) == max(banks),
                  f"counters: {label}: longest chain {max(lanes)} in the lanes, "
                  f"{max(banks)} in the banks")


def check_model_chains(reads, walks, results):
    """Bank chain counters and chain totals against the model's walks."""
    predicted, totals = counters.bank_chain_counters(walks)
    wrong, text = differences(reads, predicted, sorted(predicted))
    results.check(not wrong, f"counters: {len(wrong)} bank chain counters differ from the "
                             f"model's {len(walks)} walks: {text}")
    for number, want in totals.items():
        lanes, _ = counters.unit_values(reads, number)
        if COUNTER_MAX in lanes:
            print(f"NOTE counters: lane {counters.NAMES[number]} total not compared with the "
                  f"model, a value is saturated")
            continue
        got = max(lanes) if number == COUNTER_CHAIN_LONGEST else sum(lanes)
        results.check(got == want, f"counters: lane {counters.NAMES[number]} total {got}, "
                                   f"model {want}")


def check_counters(record, words, events, halves, split_words, results):
    """Snapshots in the trace, register reads and the testbench's own counts."""
    stream = trace.decode_snapshots(words)
    loss_allowed = loss_rule(events, split_words)
    overflows = [index for index, event in enumerate(events) if event.kind == TRACE_OVERFLOW]

    for problem in stream.problems[:SHOWN]:
        results.fail(f"counters: trace {problem}")
    if len(stream.problems) > SHOWN:
        results.fail(f"counters: {len(stream.problems) - SHOWN} more snapshot word problems")
    unexcused = [position for position, overflow in stream.stray
                 if overflow is None or not loss_allowed(overflow)]
    results.check(not unexcused, f"counters: {len(unexcused)} counter words belong to no "
                                 f"snapshot, first at trace word {unexcused[:1]}")

    check_snapshot_records(stream, record, overflows, loss_allowed, len(words), results)

    # Last snapshot and testbench counts
    reads = record["register_reads"]
    if not stream.snapshots:
        results.fail("counters: the trace holds no snapshot")
    else:
        last = stream.snapshots[-1]
        results.check(last.complete, f"counters: last snapshot {last.number} lacks "
                                     f"{len(last.missing())} counters")
        known = sorted(last.counts)
        wrong, text = differences(last.counts, reads, known)
        results.check(not wrong, f"counters: last snapshot {last.number} differs from the "
                                 f"register reads in {len(wrong)} counters: {text}")
    wrong, text = differences(reads, record["final_counts"], counters.CODES)
    results.check(not wrong, f"counters: {len(wrong)} register reads differ from the "
                             f"testbench's counts: {text}")

    # Lane and bank sums
    check_unit_sums(reads, "register reads", results)
    for snapshot in stream.snapshots:
        if snapshot.complete:
            check_unit_sums(snapshot.counts, f"snapshot {snapshot.number} "
                                             f"(trace word {snapshot.position})", results)

    # Model
    if not record["model_chain"]:
        print("NOTE counters: bank chain counters not compared with the model, "
              "counters.json gives model_chain false")
        return
    walks_before = counters.walks_of(halves[0]) if len(halves) > 1 else []
    results.check(not walks_before, f"counters: model_chain is true, but {len(walks_before)} "
                                    f"walks came before the core reset")
    check_model_chains(reads, counters.walks_of(halves[-1]), results)


def check_counter_run(dump_folder, dump, events, halves, split_words, results):
    path = Path(dump_folder) / "counters.json"
    if not path.exists():
        if not testbench_record(dump):
            print("NOTE counters not checked: the dump was not written by the testbench")
        elif dump.run.get("scoreboard_reads", 0) == 0:
            print("NOTE counters not checked: the build has no design internals")
        else:
            results.fail("counters: counters.json is missing")
        return
    try:
        record = parse_counter_record(json.loads(path.read_text()))
    except (OSError, ValueError) as error:
        results.fail(f"counters: counters.json cannot be used: {error}")
        return
    check_counters(record, dump.trace_words, events, halves, split_words, results)


def check(case_folder, dump_folder):
    results = Results()
    try:
        case = load_case(case_folder)
        dump = load_dump(dump_folder)
    except (FormatError, OSError) as error:
        results.fail(f"cannot read input: {error}")
        return results

    results.check(dump.run.get("completed") is True, "run.json: run did not complete")
    results.check(dump.run.get("case") == case.name,
                  f"run.json: case '{dump.run.get('case')}' is not '{case.name}'")
    results.check(isinstance(dump.run.get("core_cycles"), int),
                  "run.json: core_cycles missing")
    if not any(dump.replies) and not dump.trace_words:
        results.fail("dump is empty")

    may_drop = [case.index_set("may_drop", port) for port in (0, 1)]
    split = epoch_split(case, dump, results)
    if split is not None:
        frames, reply_counts, words = split
        for port in (0, 1):
            may_drop[port] |= set(range(frames[port]))

    entries = read_requests(case, results, may_drop)
    replies = read_replies(dump, results)
    events = read_trace(dump.trace_words, results)
    registers = final_registers(dump, results)
    injections = injections_of(case, results)
    check_trace_loss(dump_folder, dump, results)
    check_dropped(dump, events, results)
    plan = mask_plan(case, dump_folder, results)
    check_mask(plan, dump_folder, dump, results)
    if split is None:
        unifier = check_half(case, entries, replies, events, may_drop, False, "none", "",
                             results, plan, registers, injections)
        check_counter_run(dump_folder, dump, events, [unifier], None, results)
        return results
    if injections:
        results.fail("meta.json: inject is not supported in a run split by a core reset")

    # A core reset loses every record, so each half starts a model of its own.
    # Before the reset, lost replies are allowed and the trace is compared as
    # a prefix, because the reset cuts both at a point that timing decides.
    first = [[e for e in entries[p] if e.frame_index < frames[p]] for p in (0, 1)]
    second = [[e for e in entries[p] if e.frame_index >= frames[p]] for p in (0, 1)]
    before = check_half(case, first, [replies[p][:reply_counts[p]] for p in (0, 1)],
                        events[:words], may_drop, True, "any", " before the core reset", results,
                        plan)
    after = check_half(case, second, [replies[p][reply_counts[p]:] for p in (0, 1)],
                       events[words:], [case.index_set("may_drop", p) for p in (0, 1)], False,
                       "leading", " after the core reset", results, plan, registers)
    check_counter_run(dump_folder, dump, events, [before, after], words, results)
    return results


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip())
        print("0 passed, 1 failed")
        return 2
    results = check(argv[1], argv[2])
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed or not results.passed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
