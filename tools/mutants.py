#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutants.py : draws and runs planted faults
# -----------------------------------------------------------------------------
"""Planted-fault checks.

  mutants.py draw --count N [--seed S] [--constraints] [--area FOLDER]
      Draw N new rows into tests/mutants.tsv. Rows already there are kept.
      With --area, lines are drawn from that one unit folder only.
  mutants.py run [--only ID ...] [--timeout S]
      Plant each live row of both tables in its own copy of the tracked tree,
      run the row's check, and fail unless every live row is caught.
  mutants.py directed [--only ID ...] [--timeout S]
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
import random
import re
import shutil
import subprocess
import sys
import time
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

# Lines are drawn from the unit folders, whose own testbenches run in a
# minute or two, so that every planted fault fits the CI time.
AREA_CHECKS = {
    "rtl/port": "test-port",
    "rtl/engine": "test-engine",
    "rtl/core": "test-core",
    "rtl/host": "test-host",
    "rtl/counters": "test-counters",
    "constraints": "flow-pins",
}


def apply_operator(operator, text):
    for name, pattern, replacement in RTL_OPERATORS + CONSTRAINT_OPERATORS:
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
    else:
        pool_files = [f for f in files if f.startswith("rtl/") and f.endswith(".sv")
                      and "/pkg/" not in f and area_check(f)]
        if area is not None:
            if area.rstrip("/") not in AREA_CHECKS:
                raise SystemExit(f"unknown area {area}, known: {', '.join(AREA_CHECKS)}")
            pool_files = [f for f in pool_files if f.startswith(area.rstrip("/") + "/")]
        operators = RTL_OPERATORS

    candidates = []
    for path in pool_files:
        for number, text in enumerate((ROOT / path).read_text().splitlines(), 1):
            if (path, number) in taken or not is_code_line(text):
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


def run_drawn(only, timeout):
    """Caught and missed counts of the drawn rows."""
    rows = [r for r in read_table() if not only or r["id"] in only]
    caught = missed = 0
    for row in rows:
        if row["status"] == "equivalent":
            print(f"{row['id']} listed as equivalent, not run")
            continue
        if line_state(row) == "gone":
            print(f"{row['id']} FAILED: line {row['file']}:{row['line']} is gone, redraw")
            missed += 1
            continue
        copy = plant(row)
        code, _, seconds = run_check(copy, row["check"], timeout)
        if code is None:
            print(f"{row['id']} FAILED: check {row['check']} timed out after {seconds:.0f} s")
            missed += 1
        elif code != 0:
            print(f"{row['id']} caught by {row['check']} in {seconds:.0f} s")
            caught += 1
            shutil.rmtree(copy)
        else:
            print(f"{row['id']} FAILED: survived {row['check']} "
                  f"({row['file']}:{row['line']} {row['operator']})")
            missed += 1
    return caught, missed


def run_directed(only, timeout):
    """Caught and missed counts of the directed rows."""
    rows = [r for r in read_directed() if not only or r["id"] in only]
    caught = missed = 0
    for row in rows:
        hits = locate_directed(row)
        if len(hits) != 1:
            print(f"{row['id']} FAILED: original line found {len(hits)} times in {row['file']}")
            missed += 1
            continue
        copy = plant_directed(row, hits[0])
        code, output, seconds = run_check(copy, row["check"], timeout)
        if code is None:
            print(f"{row['id']} FAILED: check {row['check']} timed out after {seconds:.0f} s")
            missed += 1
        elif code == 0:
            print(f"{row['id']} FAILED: survived {row['check']} ({row['file']}:{hits[0]})")
            missed += 1
        elif row["message"] not in output:
            print(f"{row['id']} FAILED: {row['check']} failed without '{row['message']}', "
                  f"see {copy.relative_to(ROOT)}")
            missed += 1
        else:
            print(f"{row['id']} caught by {row['check']} in {seconds:.0f} s: {row['message']}")
            caught += 1
            shutil.rmtree(copy)
    return caught, missed


def run(only, timeout, drawn=True):
    directed_ids = {r["id"] for r in read_directed()}
    unknown = [name for name in only or [] if name not in directed_ids
               and name not in {r["id"] for r in read_table()}]
    if unknown:
        raise SystemExit(f"unknown row: {' '.join(unknown)}")
    caught = missed = 0
    if drawn:
        drawn_caught, drawn_missed = run_drawn(only, timeout)
        if not only and drawn_caught < 3:
            print(f"only {drawn_caught} drawn faults caught, at least 3 are needed")
            drawn_missed += 1
        caught, missed = drawn_caught, drawn_missed
    directed_caught, directed_missed = run_directed(only, timeout)
    caught += directed_caught
    missed += directed_missed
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
    directed_parser = sub.add_parser("directed")
    directed_parser.add_argument("--only", nargs="*")
    directed_parser.add_argument("--timeout", type=int, default=900)
    sub.add_parser("status")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.constraints, args.area)
        return 0
    if args.command == "run":
        return run(args.only, args.timeout)
    if args.command == "directed":
        return run(args.only, args.timeout, drawn=False)
    return status()


if __name__ == "__main__":
    sys.exit(main())
