# -----------------------------------------------------------------------------
# tracefile.py : trace capture and decoding
# -----------------------------------------------------------------------------

import time
from collections import Counter
from pathlib import Path

from hythe import counters, trace
from hythe.constants import BANKS, LANES, TRACE_OVERFLOW, UNIT_CODES

from . import checks
from .errors import HytheError
from .registers import unit_name
from .run import TraceReader
from .runfolder import check_trace_file, read_json, trace_blocks, trace_words

ORDER = {kind: number for number, kind in enumerate(trace.TYPE_NAMES)}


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
    if run_folder is None and expect_order:
        raise HytheError("--expect-order needs --run")

    # Counts, then the snapshots in a second pass, so the file is never held whole
    groups = check_trace_file(path) // 36
    kinds = Counter()
    overflows = lost = words = 0
    for _, block in trace_blocks(path):
        words += len(block)
        for item in block:
            kind = item >> 32
            kinds[kind] += 1
            if kind == TRACE_OVERFLOW:
                overflows += 1
                lost += item & 0xFFFF_FFFF
    out(f"{words} words in {groups} groups")
    for kind in sorted(kinds, key=lambda item: ORDER.get(item, 99)):
        out(f"  {trace.TraceEvent(kind, 0).name:<13} {kinds[kind]}")
    out(f"OVERFLOW words {overflows}, words lost {lost}")
    out(f"snapshot counters by unit: {' '.join(counters.NAMES)}")

    decoder = trace.SnapshotDecoder(keep=False, on_snapshot=lambda snapshot: [
        out(line) for line in snapshot_lines(snapshot)])
    for position, item in trace_words(path):
        decoder.feed(position, item)
    decoder.finish()

    if run_folder is None:
        return 0
    summary = read_json(Path(run_folder) / "summary.json")
    result = checks.order_of_run(run_folder, path, summary.get("settings", {}))
    out(f"order     {result.result:<8} {result.detail}")
    if result.result == checks.FAIL or (result.result == checks.NOT_RUN and expect_order):
        return 1
    return 0
