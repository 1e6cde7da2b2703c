#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# doc_check.py : parses every reStructuredText document
# -----------------------------------------------------------------------------
"""Fail on any docutils warning or error in the project's documents."""
import io
import sys
from pathlib import Path

import docutils.core

ROOT = Path(__file__).resolve().parent.parent


def main():
    paths = sorted(ROOT.glob("doc/*.rst")) + sorted(ROOT.glob("*.rst")) + \
        sorted(ROOT.glob("model/*.rst"))
    if not paths:
        print("no documents found")
        print("0 passed, 1 failed")
        return 1
    failed = 0
    for path in paths:
        stream = io.StringIO()
        docutils.core.publish_doctree(
            path.read_text(), source_path=str(path.relative_to(ROOT)),
            settings_overrides={"warning_stream": stream, "report_level": 2,
                                "halt_level": 5})
        if stream.getvalue():
            failed += 1
            print(stream.getvalue().rstrip())
    print(f"{len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
