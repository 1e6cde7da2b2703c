#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# doc_check.py : parses every reStructuredText document
# -----------------------------------------------------------------------------
"""Fail on any docutils warning or error in the project's documents, on a
merge conflict marker, on a numbered heading that docutils did not take as a
section title, and on a simple table whose first column wraps onto a second
line, which docutils reads as a new row."""
import argparse
import io
import re
import sys
from pathlib import Path

import docutils.core
from docutils import nodes

ROOT = Path(__file__).resolve().parent.parent

CONFLICT = re.compile(r"^(<{7}|>{7}|\|{7})( |$)|^={7}$")
NUMBERED = re.compile(r"^\d+(\.\d+)* \S")
RULE = re.compile(r"^([=\-~^\"'`#*+])\1{2,}$")
TABLE_BORDER = re.compile(r"^=+( +=+)+ *$")

# Self-test inputs
GOOD = """\
=====
Title
=====

1 Scope
=======

A paragraph.

1.1 Part
--------

Another paragraph.
"""

# Each bad input, with the words of the finding that must refuse it
BAD = {
    "conflict marker": (GOOD.replace("Another paragraph.\n",
                                     "<<<<<<< ours\nOne.\n=======\nTwo.\n>>>>>>> theirs\n"),
                        "merge conflict marker"),
    "swallowed heading": (GOOD.replace("A paragraph.\n\n1.1 Part",
                                       "A paragraph\nthat ends here.\n1.1 Part"),
                          "is no section title"),
    "wrapped first column": (GOOD.replace("Another paragraph.\n", """\
The ports are listed below.

================  =====  ===============
Port              Dir    Use
================  =====  ===============
clk_rx, clk_tx,   in     clocks
clk_core
reset_n           in     reset
================  =====  ===============
"""), "first column wraps"),
    "wrapped first column after a comma": (GOOD.replace("Another paragraph.\n", """\
The ports are listed below.

================  =====  ===============
Port              Dir    Use
================  =====  ===============
clk_rx, clk_tx,   in     clocks of the
clk_core                 port
================  =====  ===============
"""), "first column wraps"),
    "wrapped first column of a case table": (GOOD.replace("Another paragraph.\n", """\
The cases are given below.

======================  ==========================
Case                    Outcome
======================  ==========================
a read during a core    Refused with status 1, and
reset                   the host must retry.
a write while enabled   Ignored.
======================  ==========================
"""), "first column wraps"),
}


def problems(text, source):
    stream = io.StringIO()
    tree = docutils.core.publish_doctree(
        text, source_path=source,
        settings_overrides={"warning_stream": stream, "report_level": 2,
                            "halt_level": 5})
    found = [stream.getvalue().rstrip()] if stream.getvalue() else []
    titles = {title.astext().strip()
              for title in tree.findall(lambda node: isinstance(node, (nodes.title, nodes.subtitle)))}
    lines = text.splitlines()

    # Conflict markers
    for number, line in enumerate(lines, 1):
        previous = lines[number - 2] if number > 1 else ""
        if CONFLICT.match(line) and not (line == "=" * 7 and 0 < len(previous.strip()) <= 7):
            found.append(f"{source}:{number}: merge conflict marker {line.split()[0]!r}")

    # Numbered headings that docutils took as text
    for number, line in enumerate(lines[:-1], 1):
        underline = lines[number]
        if NUMBERED.match(line) and RULE.match(underline) and len(underline) >= len(line.rstrip()):
            if line.strip() not in titles:
                found.append(f"{source}:{number}: heading {line.strip()!r} is no section title")

    found += wrapped_first_columns(lines, source)
    return found


def wrapped_first_columns(lines, source):
    """Body lines of simple tables that continue the first cell of the row
    above. A line with text in the first column starts a new row, so a line
    is taken as a wrapped first column when it holds nothing but first-column
    text, when it follows a first cell that ends in a comma or hyphen, or, in
    a table whose last cell ends in a full stop, when the last column of the
    line above stops short of a full stop and its own last column goes on in
    lower case. Tables are found from their '=' borders, and only body lines
    between the last two borders are looked at."""
    found = []
    number = 0
    while number < len(lines):
        if not TABLE_BORDER.match(lines[number]):
            number += 1
            continue
        borders = [number]
        scan = number + 1
        while scan < len(lines) and len(borders) < 3 and lines[scan].strip():
            if TABLE_BORDER.match(lines[scan]):
                borders.append(scan)
            scan += 1
        if len(borders) < 2:
            number += 1
            continue
        starts = [match.start() for match in re.finditer(r"=+", lines[borders[0]])]
        first_end = starts[1]
        last_start = starts[-1]
        body = range(borders[-2] + 1, borders[-1])
        sentences = len(body) > 0 and lines[body[-1]][last_start:].strip().endswith(".")
        for index in body:
            line = lines[index]
            above = lines[index - 1]
            if index == body.start or not above.strip() or not line[:first_end].strip():
                continue
            first_above = above[:first_end].strip()
            last_above = above[last_start:].strip()
            last_here = line[last_start:].strip()
            sentence_goes_on = (sentences and last_above and not last_above.endswith(".")
                                and last_here[:1].islower())
            if not line[first_end:].strip() or first_above.endswith((",", "-")) or sentence_goes_on:
                found.append(f"{source}:{index + 1}: first column wraps onto a second line "
                             f"of a table: {line[:first_end].strip()!r}")
        number = borders[-1] + 1
    return found


def self_test():
    passed = failed = 0
    if problems(GOOD, "good.rst"):
        print("self-test: the good document was refused")
        failed += 1
    else:
        passed += 1
    for name, (text, finding) in BAD.items():
        found = [line for line in problems(text, f"{name}.rst") if finding in line]
        if found:
            print(f"self-test: {name} refused: {found[0].splitlines()[0]}")
            passed += 1
        else:
            print(f"self-test: {name} was accepted")
            failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true",
                        help="run the checks on built-in good and bad inputs first")
    args = parser.parse_args()

    passed, failed = self_test() if args.self_test else (0, 0)
    paths = sorted(ROOT.glob("doc/*.rst")) + sorted(ROOT.glob("*.rst")) + \
        sorted(ROOT.glob("model/*.rst"))
    if not paths:
        print("no documents found")
        failed += 1
    for path in paths:
        found = problems(path.read_text(), str(path.relative_to(ROOT)))
        if found:
            failed += 1
            print("\n".join(found))
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
