# -----------------------------------------------------------------------------
# modelrun.py : run folders written by the model, with faults
# -----------------------------------------------------------------------------

import json
import struct
from dataclasses import dataclass, field
from pathlib import Path

from hythe import counters, trace
from hythe.constants import (COUNTER_CHAIN_LONGEST, COUNTER_CHAIN_READS, LANES, PAGE_DATA,
                             PAGE_DICT, STATUS_NAMES, STATUS_OK, TRACE_INSERT)
from hythe.pages import decode_request, encode_reply
from hythe.unifier import Unifier
from hythe_host.runfolder import (STATE_ANSWERED, STATE_LOST_LATER, ReplyWriter,
                                  counters_record)
from hythe_host.stream import KIND_PAGE, column_reset_page, read_binary

FIRST_DISPATCH = 37
SOURCES = ["DISPATCH", "INSERT", "ROW_GROUP", "DATA_PAGE", "ERROR", "TIMESTAMP"]


@dataclass
class Faults:
    lost: set = field(default_factory=set)          # (row group, kind, index) never dispatched
    wrong_reply: tuple = None                       # (row group, kind, index) with a code flipped
    drop_insert: int = None                         # INSERT word left out of the trace, by number
    overflow: tuple = None                          # (first INSERT number, words lost)
    resync: tuple = None                            # (first INSERT number, words lost)
    counter_bias: dict = field(default_factory=dict)
    settle_lag: int = 3                             # port 1 records held back in the log
    data_failed: int = 0


@dataclass
class ModelRun:
    folder: Path
    settings: dict
    reads: dict
    words: list
    insertions: int
    gap_offset: int = None


def lane_counts(walks, counts):
    for position, (_, length) in enumerate(walks):
        lane = position % LANES
        counts[counters.lane_code(lane, counters.chain_bin(length))] += 1
        counts[counters.lane_code(lane, COUNTER_CHAIN_READS)] += length
        longest = counters.lane_code(lane, COUNTER_CHAIN_LONGEST)
        counts[longest] = max(counts[longest], length)


def model_counts(walks):
    counts, _ = counters.bank_chain_counters(walks)
    for code in counters.CODES:
        counts.setdefault(code, 0)
    lane_counts(walks, counts)
    return counts


def write_run(folder, stream_path, faults=None, assign="0,1", snapshot_every=300):
    """Dispatch a page stream through the model, one page of each port in turn,
    and write the files that the pump and the run leave."""
    faults = faults or Faults()
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "pages.hps").write_bytes(Path(stream_path).read_bytes())

    items = list(read_binary(stream_path))
    headers = [item for kind, item in items if kind == "row_group"]
    rule = [int(port) for port in assign.split(",")]
    port_of = {header["row_group"]: rule[number % len(rule)]
               for number, header in enumerate(headers)}
    queues = [[], []]
    for kind, item in items:
        if kind == "page":
            queues[port_of[item.row_group]].append(item)

    unifier = Unifier()
    unifier.dispatch_count = FIRST_DISPATCH
    log = ReplyWriter(folder / "dictionary.rpl")
    held = []
    lost_pages = []
    groups = {}
    walks = []
    words = []
    snapshot = 0

    def settle(port, state, request, reply):
        if port == 0:
            log.write(port, state, request, reply)
            return
        held.append((port, state, request, reply))
        if len(held) > faults.settle_lag:
            log.write(*held.pop(0))

    def send(port, page):
        nonlocal snapshot
        key = (page.row_group, page.kind, page.index)
        if page.kind == "column_reset":
            reply = unifier.handle(port, decode_request(page.payload))
            words.extend(unifier.drain()[0])
            settle(port, STATE_ANSWERED, page.payload, encode_reply(reply))
            return
        group = groups.setdefault(page.row_group, {"row_group": page.row_group, "port": port,
                                                   "pages": 0, "lost": 0, "status": "OK",
                                                   "data_failures": 0})
        group["pages"] += 1
        if key in faults.lost:
            group["lost"] += 1
            group["status"] = "LOST"
            lost_pages.append({"port": port, "row_group": page.row_group, "kind": page.kind,
                               "index": page.index, "reason": "later reply"})
            if page.kind != "data":
                settle(port, STATE_LOST_LATER, page.payload, b"")
            return
        reply = unifier.handle(port, decode_request(page.payload))
        produced, insertions = unifier.drain()
        words.extend(produced)
        walks.extend((item.bucket, item.entry_reads) for item in insertions)
        if KIND_PAGE[page.kind] == PAGE_DICT and group["status"] == "OK":
            if reply.status != STATUS_OK:
                group["status"] = STATUS_NAMES[reply.status]
        if key == faults.wrong_reply:
            reply.codes[0] ^= 1
        if KIND_PAGE[page.kind] != PAGE_DATA:
            settle(port, STATE_ANSWERED, page.payload, encode_reply(reply))
        if len(walks) >= (snapshot + 1) * snapshot_every:
            words.extend(trace.snapshot_words(snapshot, 0, False, snapshot == 0,
                                              model_counts(walks)))
            snapshot += 1

    reset = column_reset_page()
    send(0, reset)
    while queues[0] or queues[1]:
        for port in (0, 1):
            if queues[port]:
                send(port, queues[port].pop(0))
    for item in held:
        log.write(*item)
    log.close()

    reads = model_counts(walks)
    for code, delta in faults.counter_bias.items():
        reads[code] += delta
    words.extend(trace.snapshot_words(snapshot, 0, True, snapshot == 0, reads))

    # Trace faults, placed by INSERT word number
    inserts = [position for position, item in enumerate(words)
               if trace.split(item)[0] == TRACE_INSERT]
    gap_offset = None
    if faults.drop_insert is not None:
        del words[inserts[faults.drop_insert]]
    elif faults.overflow is not None:
        first, count = faults.overflow
        words[inserts[first]:inserts[first] + count] = [trace.overflow_word(count)]
    elif faults.resync is not None:
        first, count = faults.resync
        del words[inserts[first]:inserts[first] + count]
        gap_offset = inserts[first]
    readout = trace.pack_groups(words)
    (folder / "trace.raw").write_bytes(struct.pack(f"<{len(readout)}I", *readout))

    (folder / "counters.json").write_text(json.dumps(counters_record(reads)))
    with open(folder / "row_groups.jsonl", "w") as handle:
        for number in sorted(groups):
            handle.write(json.dumps(groups[number]) + "\n")
    ports = [{"port": port, "pages": sum(1 for item in groups.values() if item["port"] == port),
              "data_checked": 10, "data_failed": faults.data_failed if port == 1 else 0,
              "lost": sum(1 for item in lost_pages if item["port"] == port), "unmatched": 0}
             for port in (0, 1)]
    gaps = [] if gap_offset is None else [{"word_offset": gap_offset,
                                           "discarded_bytes": 36 * faults.resync[1]}]
    pump = {"format": "hythe-pump", "result": "complete", "settings": {"assign": assign},
            "ports": ports, "lost_pages": lost_pages,
            "data_problems": ["row group 1 data page 0: code 3 differs"] if faults.data_failed
            else [],
            "trace": {"commands": 1, "responses": 1, "groups": len(readout) // 9,
                      "words": len(words), "deadlines": 0, "resyncs": len(gaps), "gaps": gaps},
            "resources": {}}
    (folder / "pump.json").write_text(json.dumps(pump, indent=1))
    settings = {"assign": assign, "trace_mask": list(SOURCES)}
    return ModelRun(folder, settings, reads, words, len(walks), gap_offset)
