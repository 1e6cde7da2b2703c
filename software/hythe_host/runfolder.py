# -----------------------------------------------------------------------------
# runfolder.py : files of a run folder
# -----------------------------------------------------------------------------

import json
import struct
from dataclasses import dataclass, field
from pathlib import Path

from hythe import counters, trace
from hythe.constants import STATUS_NAMES
from hythe.pages import decode_reply

from .errors import HytheError
from .registers import unit_name
from .stream import PAGE_KIND, read_stream


@dataclass
class ReplyRecord:
    port: int
    payload: bytes

    def record(self):
        item = {"port": self.port}
        try:
            reply = decode_reply(self.payload)
            item.update(kind=PAGE_KIND.get(reply.page_type & 0x7F, "unknown"),
                        row_group=reply.row_group, index=reply.index,
                        status=STATUS_NAMES.get(reply.status, f"{reply.status:#04x}"),
                        info=reply.info)
        except ValueError as error:
            item["error"] = str(error)
        item["payload"] = self.payload.hex()
        return item


@dataclass
class RunData:
    folder: Path
    pages: list = field(default_factory=list)
    replies: list = field(default_factory=list)
    readout: list = field(default_factory=list)     # 32-bit words, nine a group
    counts: dict = None
    summary: dict = None

    @property
    def words(self):
        return trace.unpack_groups(self.readout)


# =============================================================================
# Raw trace
# =============================================================================
def read_raw(path):
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None
    if len(data) % 36:
        raise HytheError(f"{path}: {len(data)} bytes is not a whole number of nine-word groups")
    return list(struct.unpack(f"<{len(data) // 4}I", data))


def raw_bytes(readout):
    return struct.pack(f"<{len(readout)}I", *readout)


# =============================================================================
# Counters
# =============================================================================
def counters_record(values):
    items = []
    for counter_code in counters.CODES:
        unit, number = divmod(counter_code, 16)
        items.append({"code": counter_code, "unit": unit_name(unit),
                      "name": counters.NAMES[number], "value": values[counter_code]})
    return {"counters": items}


def parse_counters(record, path):
    try:
        values = {int(item["code"]): int(item["value"]) for item in record["counters"]}
    except (KeyError, TypeError, ValueError):
        raise HytheError(f"{path}: not a counters object") from None
    missing = [item for item in counters.CODES if item not in values]
    if missing:
        raise HytheError(f"{path}: lacks {counters.describe(missing[0])}")
    return values


# =============================================================================
# Folder
# =============================================================================
def write_json(path, record):
    try:
        Path(path).write_text(json.dumps(record, indent=2) + "\n")
    except OSError as error:
        raise HytheError(f"{path}: {error.strerror or error}") from None


def load_run(folder, need_counters=True):
    folder = Path(folder)
    run = RunData(folder)
    if not folder.is_dir():
        raise HytheError(f"{folder}: not a run folder")
    run.pages = read_stream(folder / "pages.jsonl").pages
    try:
        with open(folder / "replies.jsonl") as handle:
            for line in handle:
                if line.strip():
                    item = json.loads(line)
                    run.replies.append(ReplyRecord(int(item["port"]), bytes.fromhex(item["payload"])))
        run.summary = json.loads((folder / "summary.json").read_text())
        if need_counters:
            path = folder / "counters.json"
            run.counts = parse_counters(json.loads(path.read_text()), path)
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise HytheError(f"{folder}: {error}") from None
    run.readout = read_raw(folder / "trace.raw")
    return run
