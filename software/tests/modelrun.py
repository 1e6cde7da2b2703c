# -----------------------------------------------------------------------------
# modelrun.py : run folders written by the model, with faults
# -----------------------------------------------------------------------------

import json
import shutil
import struct
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

from hythe import counters, trace
from hythe.constants import (COUNTER_CHAIN_LONGEST, COUNTER_CHAIN_READS, LANES, PAGE_DATA,
                             PAGE_DICT, STATUS_NAMES, STATUS_OK, TRACE_INSERT)
from hythe.pages import decode_request, encode_reply
from hythe.unifier import Unifier
from hythe_host.runfolder import (STATE_ANSWERED, STATE_LOST_LATER, STATE_LOST_TIMER,
                                  ReplyWriter, counters_record)
from hythe_host.stream import KIND_PAGE, column_reset_page, read_binary

FIRST_DISPATCH = 37
SOURCES = ["DISPATCH", "INSERT", "ROW_GROUP", "DATA_PAGE", "ERROR", "TIMESTAMP"]


@dataclass
class Faults:
    lost: set = field(default_factory=set)          # (row group, kind, index) never dispatched
    lost_reply: set = field(default_factory=set)    # dispatched, with the reply lost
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


class Tally:
    """Lane and bank chain counters of the walks so far. Walks are dealt to the
    lanes in turn, as the fake board deals them."""

    def __init__(self):
        self.banks = counters.ChainTally()
        self.lanes = {code: 0 for code in counters.CODES
                      if code < LANES * 16}

    def add(self, bucket, length):
        lane = self.banks.walks % LANES
        self.banks.add(bucket, length)
        self.lanes[counters.lane_code(lane, counters.chain_bin(length))] += 1
        self.lanes[counters.lane_code(lane, COUNTER_CHAIN_READS)] += length
        longest = counters.lane_code(lane, COUNTER_CHAIN_LONGEST)
        self.lanes[longest] = max(self.lanes[longest], length)

    def counts(self):
        counts, _ = self.banks.result()
        counts.update(self.lanes)
        for code in counters.CODES:
            counts.setdefault(code, 0)
        return counts


def write_run(folder, stream_path, faults=None, assign="0,1", snapshot_every=300,
              keep_words=True, model_data=True):
    """Dispatch a page stream through the model, one page of each port in turn,
    and write the files that the pump and the run leave. Without keep_words the
    trace is written as it goes, for long streams, and no trace fault is made.
    Without model_data the data pages are settled without the model, which
    leaves the dictionary replies as they are."""
    faults = faults or Faults()
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(stream_path, folder / "pages.hps")

    rule = [int(port) for port in assign.split(",")]
    headers = [item for kind, item in read_binary(stream_path) if kind == "row_group"]
    port_of = {header["row_group"]: rule[number % len(rule)]
               for number, header in enumerate(headers)}
    queues = [deque(), deque()]
    source = (item for kind, item in read_binary(stream_path) if kind == "page")

    unifier = Unifier()
    unifier.dispatch_count = FIRST_DISPATCH
    log = ReplyWriter(folder / "dictionary.rpl")
    held = []
    lost_pages = []
    groups = {}
    tally = Tally()
    words = []
    trace_file = open(folder / "trace.raw", "wb")
    snapshot = 0
    written = 0

    def flush(everything=False):
        nonlocal written
        count = len(words) if everything else len(words) - len(words) % 8
        readout = trace.pack_groups(words[:count])
        trace_file.write(struct.pack(f"<{len(readout)}I", *readout))
        del words[:count]
        written += count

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
        if page.kind == "data" and not model_data:
            return
        reply = unifier.handle(port, decode_request(page.payload))
        produced, insertions = unifier.drain()
        words.extend(produced)
        for item in insertions:
            tally.add(item.bucket, item.entry_reads)
        if KIND_PAGE[page.kind] == PAGE_DICT and group["status"] == "OK":
            if reply.status != STATUS_OK:
                group["status"] = STATUS_NAMES[reply.status]
        if key == faults.wrong_reply:
            reply.codes[0] ^= 1
        if key in faults.lost_reply:
            group["lost"] += 1
            group["status"] = "LOST"
            lost_pages.append({"port": port, "row_group": page.row_group, "kind": page.kind,
                               "index": page.index, "reason": "deadline"})
            if page.kind != "data":
                settle(port, STATE_LOST_TIMER, page.payload, b"")
        elif KIND_PAGE[page.kind] != PAGE_DATA:
            settle(port, STATE_ANSWERED, page.payload, encode_reply(reply))
        if tally.banks.walks >= (snapshot + 1) * snapshot_every:
            words.extend(trace.snapshot_words(snapshot, 0, False, snapshot == 0,
                                              tally.counts()))
            snapshot += 1
        if not keep_words and len(words) > 1 << 16:
            flush()

    reset = column_reset_page()
    send(0, reset)
    for page in source:
        queues[port_of[page.row_group]].append(page)
        while queues[0] and queues[1]:
            for port in (0, 1):
                send(port, queues[port].popleft())
    while queues[0] or queues[1]:
        for port in (0, 1):
            if queues[port]:
                send(port, queues[port].popleft())
    for item in held:
        log.write(*item)
    log.close()

    reads = tally.counts()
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
    kept = list(words) if keep_words else None
    flush(everything=True)
    trace_file.close()
    total = written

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
            "trace": {"commands": 1, "responses": 1, "groups": -(-total // 8),
                      "words": total, "deadlines": 0, "resyncs": len(gaps), "gaps": gaps},
            "resources": {}}
    (folder / "pump.json").write_text(json.dumps(pump, indent=1))
    settings = {"assign": assign, "trace_mask": list(SOURCES)}
    return ModelRun(folder, settings, reads, kept, tally.banks.walks, gap_offset)
