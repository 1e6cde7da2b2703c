#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_lost_pages.py : lost pages of a run against the emulator's drops
# -----------------------------------------------------------------------------
"""Check that a hythe run on the line-rate board emulator lost exactly the
requests that the emulator dropped, and nothing else.

Usage: check_lost_pages.py RUN_FOLDER EMULATOR_REPORT [--resets N]

Prints one line for each failed check and ends with 'N passed, N failed'. The
exit status is 1 on a failed check and 2 on a file that cannot be read.
"""
import argparse
import json
import sys
from pathlib import Path

CHECKS = ("replies", "order", "counters")


class Unreadable(Exception):
    pass


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}") from None


def load_lines(path):
    try:
        return [json.loads(line) for line in Path(path).read_text().splitlines() if line.strip()]
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}") from None


def page_key(item):
    return (item["port"], item["row_group"], item["kind"], item["index"])


def run_checks(folder, report, resets):
    pump = load(folder / "pump.json")
    summary = load(folder / "summary.json")
    settled = {item["row_group"]: item for item in load_lines(folder / "row_groups.jsonl")}
    results = []

    def check(name, good, detail=""):
        results.append((name, bool(good), detail))

    # Drops and lost pages
    try:
        dropped = [port["dropped"] for port in sorted(report["ports"], key=lambda p: p["port"])]
        pump_lost = sorted(page_key(item) for item in pump["lost_pages"])
        listed = sorted(page_key(dict(page, row_group=group["row_group"]))
                        for group in summary["lost_pages"]["row_groups"]
                        for page in group["pages"])
    except (KeyError, TypeError) as error:
        raise Unreadable(f"missing key {error}") from None
    per_port = [sum(1 for key in pump_lost if key[0] == port) for port in (0, 1)]
    check("requests dropped", sum(dropped) > 0, f"the emulator dropped {dropped}")
    check("lost pages by port", per_port == dropped,
          f"pump.json lists {per_port}, the emulator dropped {dropped}")
    check("summary lists the lost pages", listed == pump_lost,
          f"{len(listed)} in summary.json, {len(pump_lost)} in pump.json")
    check("summary count", summary["lost_pages"]["count"] == len(pump_lost),
          f"count {summary['lost_pages']['count']}")
    check("pump result", pump["result"] == "complete", f"result {pump['result']}")

    # Row groups
    failed = {key[1] for key in pump_lost}
    statuses = {group["row_group"]: group["status"] for group in summary["row_groups"]}
    wrong = [number for number in failed if statuses.get(number) != "LOST"
             or settled.get(number, {}).get("status") != "LOST"]
    check("row groups of lost pages failed", not wrong, f"row groups {wrong} not LOST")
    others = [number for number, status in statuses.items()
              if number not in failed and status != "OK"]
    check("other row groups OK", not others,
          ", ".join(f"row group {number} {statuses[number]}" for number in others))

    # Checks of the run and the bridge reset
    for name in CHECKS:
        result = summary["checks"].get(name, {}).get("result")
        check(f"{name} check", result == "pass", summary["checks"].get(name, {}).get("detail", ""))
    # A reset that finds no command in flight needs no resynchronization.
    if resets is not None:
        bridge = report.get("bridge", {})
        seen = bridge.get("resets")
        check("bridge resets", seen == resets, f"{seen} in the report, {resets} wanted")
        discarded = bridge.get("responses_discarded", 0)
        resyncs = pump.get("trace", {}).get("resyncs", 0)
        check("resynchronized", resyncs >= 1 if discarded else resyncs == 0,
              f"{resyncs} resynchronizations after {discarded} responses discarded")
        print(f"check_lost_pages: the bridge reset discarded {discarded} responses, "
              f"{resyncs} resynchronizations")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("--resets", type=int)
    options = parser.parse_args()
    try:
        results = run_checks(options.folder, load(options.report), options.resets)
    except Unreadable as error:
        print(f"check_lost_pages: FAIL: cannot read {error}")
        return 2
    for name, good, detail in results:
        if not good:
            print(f"FAIL {name}: {detail}")
    passed = sum(1 for _, good, _ in results if good)
    print(f"check_lost_pages: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
