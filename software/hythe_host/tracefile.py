# -----------------------------------------------------------------------------
# tracefile.py : trace capture and decoding
# -----------------------------------------------------------------------------

import time
from collections import Counter

from hythe import counters, trace
from hythe.constants import BANKS, LANES, TRACE_OVERFLOW, UNIT_CODES

from . import checks
from .errors import HytheError
from .registers import unit_name
from .runfolder import load_run, read_raw
from .run import TraceReader


def capture(bridge, path, seconds, queue, out):
    try:
        sink = open(path, "wb")
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None
    with sink:
        reader = TraceReader(bridge, queue, sink)
        deadline = None if seconds is None else time.monotonic() + seconds
        while True:
            reader.top_up()
            bridge.pump(bridge.timeout)
            if deadline is None and reader.empty_seen:
                break
            if deadline is not None and time.monotonic() >= deadline:
                break
        reader.queue = 0
        bridge.drain()
    groups = len(reader.readout) // 9
    out(f"{groups} groups, {len(trace.unpack_groups(reader.readout))} words written to {path}")


def snapshot_lines(snapshot):
    lines = [f"snapshot {snapshot.number:4d}  word {snapshot.position}  skipped {snapshot.skipped}  "
             f"requested {int(snapshot.requested)}  cleared {int(snapshot.cleared)}  "
             f"counters {len(snapshot.counts)}"]
    for unit in range(LANES + BANKS):
        numbers = range(11 if unit < LANES else 13)
        values = [snapshot.counts.get(UNIT_CODES * unit + number) for number in numbers]
        text = " ".join("-" if value is None else str(value) for value in values)
        lines.append(f"  {unit_name(unit):<7} {text}")
    return lines


def decode(path, run_folder, expect_order, out):
    """Exit status of trace decode."""
    readout = read_raw(path)
    words = trace.unpack_groups(readout)
    events = [trace.decode_word(item) for item in words]

    kinds = Counter(event.name for event in events)
    out(f"{len(words)} words in {len(readout) // 9} groups")
    for name in sorted(kinds, key=lambda item: list(trace.TYPE_NAMES.values()).index(item)
                       if item in trace.TYPE_NAMES.values() else 99):
        out(f"  {name:<13} {kinds[name]}")
    overflows = [event.payload for event in events if event.kind == TRACE_OVERFLOW]
    out(f"OVERFLOW words {len(overflows)}, words lost {sum(overflows)}")
    counter_names = " ".join(counters.NAMES)
    out(f"snapshot counters by unit: {counter_names}")
    for snapshot in trace.decode_snapshots(words).snapshots:
        for line in snapshot_lines(snapshot):
            out(line)

    if run_folder is None:
        if expect_order:
            raise HytheError("--expect-order needs --run")
        return 0
    run = load_run(run_folder, need_counters=False)
    sources = run.summary.get("settings", {}).get("trace_mask", [])
    entries, _ = checks.pair(run.pages, run.replies)
    unifier, _, problems = checks.model_run(entries)
    result = checks.check_order(words, unifier, sources)
    if problems and result.result == checks.PASS:
        result = checks.Check("order", checks.FAIL, f"the model replay failed: {problems[0]}")
    out(f"order     {result.result:<8} {result.detail}")
    if result.result == checks.FAIL or (result.result == checks.NOT_RUN and expect_order):
        return 1
    return 0

