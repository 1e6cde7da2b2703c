# -----------------------------------------------------------------------------
# faults.py : faults planted to see the host tests fail
# -----------------------------------------------------------------------------

import os

FAULT = os.environ.get("HYTHE_TEST_FAULT", "")

NAMES = ("expectation", "swap", "drop-none", "edit-none", "answer-all", "short-response",
         "deaf-none", "intact-stream")

if FAULT and FAULT not in NAMES:
    raise SystemExit(f"HYTHE_TEST_FAULT={FAULT} is none of {', '.join(NAMES)}")


def planted(name):
    return FAULT == name


def expected(value, wrong):
    """The value a test expects, or a wrong one under the expectation fault."""
    return wrong if planted("expectation") else value
