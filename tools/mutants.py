#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutants.py : draws and runs planted faults
# -----------------------------------------------------------------------------
"""Planted-fault checks.

  mutants.py draw --count N [--seed S] [--constraints] [--area FOLDER]
      Draw N new rows into tests/mutants.tsv. Rows already there are kept.
      With --area, lines are drawn from that one unit folder or file only.
  mutants.py run [--only ID ...] [--timeout S] [--jobs N]
      Plant each live row of both tables in its own copy of the tracked tree,
      run the row's check, N rows side by side, and fail unless every live
      row is caught.
  mutants.py directed [--only ID ...] [--timeout S] [--jobs N]
      The same for the rows of tests/directed_faults.tsv alone.
  mutants.py status
      Show which rows are live, gone or equivalent.

A row is live while its file still holds its original line text. A row whose
line is gone, or whose copy does not build, is reported and must be removed by
hand with its reason in the commit message. A row found equivalent stays in
the table with status 'equivalent' and its reason, and a new row is drawn.

The directed table holds faults chosen by hand against one rule each. A row
gives the exact original line and its replacement, and the text that the
check's output must contain, so that a fault caught by another step (a lint
warning, say) does not count. Its original line must occur exactly once in
its file, and a directed row whose line is gone fails the run.
"""
import argparse
import concurrent.futures
import random
import re
import shutil
import subprocess
import sys
import time
import tokenize
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"
DIRECTED = ROOT / "tests" / "directed_faults.tsv"
WORK = ROOT / "build" / "mutants"
COLUMNS = ["id", "file", "line", "operator", "check", "status", "original", "note"]
DIRECTED_COLUMNS = ["id", "file", "original", "replacement", "check", "message", "note"]

# =============================================================================
# Operators
# =============================================================================
# Each operator rewrites the first match in a line. The list is fixed; new
# operators are only ever appended.
RTL_OPERATORS = [
    ("equality-invert", re.compile(r"(?<![=!<>])==(?!=)"), "!="),
    ("inequality-invert", re.compile(r"!=(?!=)"), "=="),
    ("and-to-or", re.compile(r"&&"), "||"),
    ("or-to-and", re.compile(r"\|\|"), "&&"),
    ("bit-one-to-zero", re.compile(r"1'b1"), "1'b0"),
    ("bit-zero-to-one", re.compile(r"1'b0"), "1'b1"),
    ("less-to-less-equal", re.compile(r"(?<![<=])<(?![<=])"), "<="),
    ("greater-equal-to-greater", re.compile(r">="), ">"),
    ("plus-to-minus", re.compile(r"(?<=\w) \+ (?=\w)"), " - "),
]

CONSTRAINT_OPERATORS = [
    ("iotype-swap", re.compile(r"\bLVCMOS25\b"), "LVCMOS33"),
    ("iotype-swap-back", re.compile(r"\bLVCMOS33\b"), "LVCMOS25"),
]

# Lines of the host software are drawn only where they hold no string
# literal, so that an operator never lands inside a message.
PYTHON_OPERATORS = [
    ("py-equality-invert", re.compile(r"(?<![=!<>])==(?!=)"), "!="),
    ("py-inequality-invert", re.compile(r"!=(?!=)"), "=="),
    ("py-and-to-or", re.compile(r"\band\b"), "or"),
    ("py-or-to-and", re.compile(r"\bor\b"), "and"),
    ("py-less-to-less-equal", re.compile(r"(?<![<=])<(?![<=])"), "<="),
    ("py-greater-equal-to-greater", re.compile(r">="), ">"),
    ("py-plus-to-minus", re.compile(r"(?<=\w) \+ (?=\w)"), " - "),
    ("py-true-to-false", re.compile(r"\bTrue\b"), "False"),
]

# Lines of the host's C programs are drawn only where they hold no string
# literal and no comment, for the same reason.
C_OPERATORS = [
    ("c-equality-invert", re.compile(r"(?<![=!<>])==(?!=)"), "!="),
    ("c-inequality-invert", re.compile(r"!=(?!=)"), "=="),
    ("c-and-to-or", re.compile(r"&&"), "||"),
    ("c-or-to-and", re.compile(r"\|\|"), "&&"),
    ("c-less-to-less-equal", re.compile(r"(?<![<=])<(?![<=])"), "<="),
    ("c-greater-equal-to-greater", re.compile(r">="), ">"),
    ("c-plus-to-minus", re.compile(r"(?<=\w) \+ (?=\w)"), " - "),
]

# Lines are drawn from the unit folders, whose own testbenches run in a
# minute or two, so that every planted fault fits the CI time.
AREA_CHECKS = {
    "rtl/port": "test-port",
    "rtl/engine": "test-engine",
    "rtl/core": "test-core",
    "rtl/host": "test-host",
    "rtl/counters": "test-counters",
    "constraints": "flow-pins",
    "software/hythe_host": "test-software",
    "software/pump": "test-pump",
    "software/emulator": "test-emulator",
}


def apply_operator(operator, text):
    for name, pattern, replacement in (RTL_OPERATORS + CONSTRAINT_OPERATORS + PYTHON_OPERATORS
                                       + C_OPERATORS):
        if name != operator:
            continue
        new_text, count = pattern.subn(replacement, text, count=1)
        return new_text if count else None
    raise SystemExit(f"unknown operator {operator}")


# =============================================================================
# Table
# =============================================================================
def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for number, line in enumerate(TABLE.read_text().splitlines(), 1):
        if not line or line.startswith("#") or line.startswith("id\t"):
            continue
        fields = line.split("\t")
        if len(fields) == len(COLUMNS) - 1:
            fields.append("")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"{TABLE.name}:{number}: expected {len(COLUMNS)} fields")
        row = dict(zip(COLUMNS, fields))
        row["line"] = int(row["line"])
        rows.append(row)
    return rows


def read_directed():
    if not DIRECTED.exists():
        raise SystemExit(f"{DIRECTED.relative_to(ROOT)} is missing")
    rows = []
    for number, line in enumerate(DIRECTED.read_text().splitlines(), 1):
        if not line or line.startswith("#") or line.startswith("id\t"):
            continue
        fields = line.split("\t")
        if len(fields) != len(DIRECTED_COLUMNS) or not all(fields[:6]):
            raise SystemExit(f"{DIRECTED.name}:{number}: expected {len(DIRECTED_COLUMNS)} "
                             "fields, the first six not empty")
        rows.append(dict(zip(DIRECTED_COLUMNS, fields)))
    if not rows:
        raise SystemExit(f"{DIRECTED.name} holds no rows")
    return rows


def write_table(rows):
    lines = ["# Planted faults, drawn by tools/mutants.py. Rows are only appended.",
             "\t".join(COLUMNS)]
    for row in rows:
        lines.append("\t".join(str(row[c]) for c in COLUMNS))
    TABLE.write_text("\n".join(lines) + "\n")


def area_check(path):
    for prefix, check in AREA_CHECKS.items():
        if path.startswith(prefix + "/"):
            return check
    return None


def tracked_files():
    out = subprocess.run(["git", "ls-files"], cwd=ROOT, check=True,
                         capture_output=True, text=True).stdout
    return [f for f in out.splitlines() if f]


def string_lines(path):
    """Lines of a Python file that hold any part of a string literal."""
    kinds = {getattr(tokenize, name) for name in
             ("STRING", "FSTRING_START", "FSTRING_MIDDLE", "FSTRING_END") if hasattr(tokenize, name)}
    lines = set()
    with open(path, "rb") as handle:
        for token in tokenize.tokenize(handle.readline):
            if token.type in kinds:
                lines.update(range(token.start[0], token.end[0] + 1))
    return lines


def c_text_lines(path):
    """Lines of a C file that hold any part of a string or character literal
    or of a comment."""
    text = Path(path).read_text()
    lines = set()
    line, index, state = 1, 0, None
    while index < len(text):
        char = text[index]
        pair = text[index:index + 2]
        if state is None:
            if pair in ("/*", "//"):
                state = pair
                lines.add(line)
                index += 1
            elif char in "\"'":
                state = char
                lines.add(line)
        else:
            lines.add(line)
            if state == "/*" and pair == "*/":
                state = None
                index += 1
            elif state == "//" and char == "\n":
                state = None
            elif state in "\"'" and char == "\\":
                index += 1
            elif state in "\"'" and char == state:
                state = None
        if char == "\n":
            line += 1
        index += 1
    return lines


def is_code_line(text):
    stripped = text.strip()
    return stripped and not stripped.startswith("//") and not stripped.startswith("#")


# =============================================================================
# Draw
# =============================================================================
def draw(count, seed, constraints, area=None):
    rows = read_table()
    taken = {(r["file"], r["line"]) for r in rows}
    rng = random.Random(seed if seed is not None else len(rows) + 1)
    files = tracked_files()
    if constraints:
        pool_files = [f for f in files if f == "constraints/pins.txt"]
        operators = CONSTRAINT_OPERATORS
    elif area is not None and area.startswith("software/") and area_check(area + "/"):
        pool_files = [f for f in files if f.endswith((".py", ".c")) and area_check(f)
                      and (f == area or f.startswith(area.rstrip("/") + "/"))]
        kinds = {Path(f).suffix for f in pool_files}
        if len(kinds) > 1:
            raise SystemExit(f"{area} holds both Python and C files, give one of them")
        operators = C_OPERATORS if kinds == {".c"} else PYTHON_OPERATORS
    else:
        pool_files = [f for f in files if f.startswith("rtl/") and f.endswith(".sv")
                      and "/pkg/" not in f and area_check(f)]
        if area is not None:
            pool_files = [f for f in pool_files
                          if f == area or f.startswith(area.rstrip("/") + "/")]
        operators = RTL_OPERATORS
    if area is not None and not pool_files:
        raise SystemExit(f"no files to draw from in {area}, known areas: {', '.join(AREA_CHECKS)}")

    candidates = []
    for path in pool_files:
        in_strings = set()
        if operators is PYTHON_OPERATORS:
            in_strings = string_lines(ROOT / path)
        elif operators is C_OPERATORS:
            in_strings = c_text_lines(ROOT / path)
        for number, text in enumerate((ROOT / path).read_text().splitlines(), 1):
            if (path, number) in taken or not is_code_line(text) or number in in_strings:
                continue
            names = [name for name, pattern, _ in operators if pattern.search(text)]
            if names:
                candidates.append((path, number, text, names))
    if len(candidates) < count:
        raise SystemExit(f"only {len(candidates)} candidate lines for {count} draws")

    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    for path, number, text, names in rng.sample(candidates, count):
        rows.append({"id": f"M{next_id:03d}", "file": path, "line": number,
                     "operator": rng.choice(names), "check": area_check(path),
                     "status": "live", "original": text.strip(), "note": ""})
        print(f"drew M{next_id:03d} {path}:{number} {rows[-1]['operator']}")
        next_id += 1
    write_table(rows)


# =============================================================================
# Run
# =============================================================================
def locate(row):
    """Current line number of the row's original text, or None when gone.

    Edits elsewhere in the file move a line, so the text is looked up and the
    occurrence nearest the recorded line is taken."""
    path = ROOT / row["file"]
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    hits = [n for n, text in enumerate(lines, 1) if text.strip() == row["original"]]
    if not hits:
        return None
    return min(hits, key=lambda n: abs(n - row["line"]))


def line_state(row):
    return "gone" if locate(row) is None else "present"


def copy_tree(name):
    copy = WORK / name
    if copy.exists():
        shutil.rmtree(copy)
    for path in tracked_files():
        target = copy / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / path, target)
    return copy


def plant(row):
    copy = copy_tree(row["id"])
    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    number = locate(row)
    original = lines[number - 1]
    mutated = apply_operator(row["operator"], original)
    if mutated is None or mutated == original:
        raise SystemExit(f"{row['id']}: operator {row['operator']} does not apply")
    lines[number - 1] = mutated
    path.write_text("".join(lines))
    return copy


def locate_directed(row):
    """Line numbers of the row's original text in its file."""
    path = ROOT / row["file"]
    if not path.exists():
        return []
    return [n for n, text in enumerate(path.read_text().splitlines(), 1)
            if text.strip() == row["original"].strip()]


def plant_directed(row, number):
    copy = copy_tree(row["id"])
    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    original = lines[number - 1]
    indent = original[:len(original) - len(original.lstrip())]
    lines[number - 1] = indent + row["replacement"].strip() + "\n"
    path.write_text("".join(lines))
    return copy


def run_check(copy, check, timeout):
    start = time.time()
    try:
        result = subprocess.run(["make", "-C", str(copy), check], capture_output=True,
                                text=True, timeout=timeout)
        code = result.returncode
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        code, output = None, "timed out"
    return code, output, time.time() - start


def try_drawn(row, timeout):
    """Outcome of one drawn row: True caught, False missed, None not run."""
    if row["status"] == "equivalent":
        return None, f"{row['id']} listed as equivalent, not run"
    if line_state(row) == "gone":
        return False, f"{row['id']} FAILED: line {row['file']}:{row['line']} is gone, redraw"
    copy = plant(row)
    code, _, seconds = run_check(copy, row["check"], timeout)
    if code is None:
        return False, f"{row['id']} FAILED: check {row['check']} timed out after {seconds:.0f} s"
    if code != 0:
        shutil.rmtree(copy)
        return True, f"{row['id']} caught by {row['check']} in {seconds:.0f} s"
    return False, (f"{row['id']} FAILED: survived {row['check']} "
                   f"({row['file']}:{row['line']} {row['operator']})")


def try_directed(row, timeout):
    hits = locate_directed(row)
    if len(hits) != 1:
        return False, f"{row['id']} FAILED: original line found {len(hits)} times in {row['file']}"
    copy = plant_directed(row, hits[0])
    code, output, seconds = run_check(copy, row["check"], timeout)
    if code is None:
        return False, f"{row['id']} FAILED: check {row['check']} timed out after {seconds:.0f} s"
    if code == 0:
        return False, f"{row['id']} FAILED: survived {row['check']} ({row['file']}:{hits[0]})"
    if row["message"] not in output:
        return False, (f"{row['id']} FAILED: {row['check']} failed without '{row['message']}', "
                       f"see {copy.relative_to(ROOT)}")
    shutil.rmtree(copy)
    return True, f"{row['id']} caught by {row['check']} in {seconds:.0f} s: {row['message']}"


def run_rows(jobs, timeout, workers):
    """Run (kind, row) jobs side by side and print each outcome in table order.

    Rows whose check is a top-level testbench build a model of their own and
    take ten times longer than the rest, so they are started first."""
    order = sorted(range(len(jobs)), key=lambda i: not jobs[i][1]["check"].startswith("tb-"))
    outcomes = [None] * len(jobs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {}
        for index in order:
            kind, row = jobs[index]
            attempt = try_drawn if kind == "drawn" else try_directed
            futures[pool.submit(attempt, row, timeout)] = index
        for future in concurrent.futures.as_completed(futures):
            outcomes[futures[future]] = future.result()
    for _, message in outcomes:
        print(message)
    return outcomes


def run(only, timeout, drawn=True, workers=1):
    directed_ids = {r["id"] for r in read_directed()}
    unknown = [name for name in only or [] if name not in directed_ids
               and name not in {r["id"] for r in read_table()}]
    if unknown:
        raise SystemExit(f"unknown row: {' '.join(unknown)}")
    jobs = []
    if drawn:
        jobs += [("drawn", r) for r in read_table() if not only or r["id"] in only]
    jobs += [("directed", r) for r in read_directed() if not only or r["id"] in only]
    outcomes = run_rows(jobs, timeout, workers)

    caught = sum(1 for ok, _ in outcomes if ok is True)
    missed = sum(1 for ok, _ in outcomes if ok is False)
    drawn_caught = sum(1 for (kind, _), (ok, _) in zip(jobs, outcomes)
                       if kind == "drawn" and ok is True)
    if drawn and not only and drawn_caught < 3:
        print(f"only {drawn_caught} drawn faults caught, at least 3 are needed")
        missed += 1
    if caught + missed == 0:
        print("no planted faults run")
        missed = 1
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


def status():
    for row in read_table():
        print(f"{row['id']} {row['status']:<10} {line_state(row):<8} "
              f"{row['file']}:{row['line']} {row['operator']} -> {row['check']}")
    for row in read_directed():
        hits = locate_directed(row)
        state = "present" if len(hits) == 1 else f"found {len(hits)} times"
        print(f"{row['id']} directed   {state:<8} {row['file']}:{','.join(map(str, hits))} "
              f"-> {row['check']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int)
    draw_parser.add_argument("--constraints", action="store_true")
    draw_parser.add_argument("--area")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--jobs", type=int, default=1)
    directed_parser = sub.add_parser("directed")
    directed_parser.add_argument("--only", nargs="*")
    directed_parser.add_argument("--timeout", type=int, default=900)
    directed_parser.add_argument("--jobs", type=int, default=1)
    sub.add_parser("status")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.constraints, args.area)
        return 0
    if args.command == "run":
        return run(args.only, args.timeout, workers=args.jobs)
    if args.command == "directed":
        return run(args.only, args.timeout, drawn=False, workers=args.jobs)
    return status()


if __name__ == "__main__":
    sys.exit(main())
