# -----------------------------------------------------------------------------
# casefile.py : test case and dump folder formats
# -----------------------------------------------------------------------------

import json
from dataclasses import dataclass, field
from pathlib import Path


@dataclass
class Item:
    kind: str                  # frame, idle, wait, marker or hold
    frame: bytes = b""
    idle: int = 0
    line: int = 0


@dataclass
class Case:
    name: str
    meta: dict
    items: list = field(default_factory=lambda: [[], []])

    def frames(self, port):
        return [item.frame for item in self.items[port] if item.kind == "frame"]

    def frames_before_hold(self, port):
        count = 0
        for item in self.items[port]:
            if item.kind == "hold":
                return count
            count += item.kind == "frame"
        return count

    def index_set(self, key, port):
        return set(int(i) for i in self.meta.get(key, {}).get(str(port), []))


class FormatError(Exception):
    pass


def parse_frames_file(path):
    items = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        try:
            if words[0] == "frame" and len(words) == 2:
                items.append(Item("frame", frame=bytes.fromhex(words[1]), line=number))
            elif words[0] == "idle" and len(words) == 2 and int(words[1]) >= 0:
                items.append(Item("idle", idle=int(words[1]), line=number))
            elif words[0] == "wait" and len(words) == 1:
                items.append(Item("wait", line=number))
            elif words[0] in ("marker", "hold") and len(words) == 2 and int(words[1]) >= 0:
                items.append(Item(words[0], idle=int(words[1]), line=number))
            else:
                raise ValueError
        except ValueError:
            raise FormatError(f"{path}:{number}: cannot parse '{text[:60]}'") from None
    return items


def write_frames_file(path, items, header=()):
    lines = [f"# {text}" for text in header]
    for item in items:
        if item.kind == "frame":
            lines.append(f"frame {item.frame.hex()}")
        elif item.kind == "idle":
            lines.append(f"idle {item.idle}")
        elif item.kind == "wait":
            lines.append("wait")
        elif item.kind in ("marker", "hold"):
            lines.append(f"{item.kind} {item.idle}")
        else:
            raise ValueError(f"unknown stream item {item.kind}")
    Path(path).write_text("\n".join(lines) + "\n")


def load_case(folder):
    folder = Path(folder)
    meta_path = folder / "meta.json"
    if not meta_path.is_file():
        raise FormatError(f"{meta_path}: missing")
    try:
        meta = json.loads(meta_path.read_text())
    except json.JSONDecodeError as error:
        raise FormatError(f"{meta_path}: {error}") from None
    for key in ("seed", "description", "expect_no_reply", "ppm"):
        if key not in meta:
            raise FormatError(f"{meta_path}: no '{key}'")
    case = Case(folder.name, meta)
    for port in (0, 1):
        path = folder / f"port{port}.frames"
        if not path.is_file():
            raise FormatError(f"{path}: missing")
        case.items[port] = parse_frames_file(path)
    return case


@dataclass
class Dump:
    replies: list
    trace_words: list
    run: dict


def load_dump(folder):
    from .trace import read_words_file
    folder = Path(folder)
    if not folder.is_dir():
        raise FormatError(f"{folder}: no dump folder")
    replies = [[], []]
    for port in (0, 1):
        path = folder / f"port{port}.replies"
        if not path.is_file():
            raise FormatError(f"{path}: missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            text = line.strip()
            if not text:
                continue
            try:
                replies[port].append(bytes.fromhex(text))
            except ValueError:
                raise FormatError(f"{path}:{number}: not a hex frame") from None
    trace_path = folder / "trace.words"
    if not trace_path.is_file():
        raise FormatError(f"{trace_path}: missing")
    try:
        words = read_words_file(trace_path)
    except ValueError as error:
        raise FormatError(str(error)) from None
    run_path = folder / "run.json"
    if not run_path.is_file():
        raise FormatError(f"{run_path}: missing")
    try:
        run = json.loads(run_path.read_text())
    except json.JSONDecodeError as error:
        raise FormatError(f"{run_path}: {error}") from None
    return Dump(replies, words, run)


def write_dump(folder, replies, trace_words, run):
    from .trace import write_words_file
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for port in (0, 1):
        (folder / f"port{port}.replies").write_text(
            "".join(frame.hex() + "\n" for frame in replies[port]))
    write_words_file(folder / "trace.words", trace_words)
    (folder / "run.json").write_text(json.dumps(run, indent=2) + "\n")
