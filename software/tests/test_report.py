# -----------------------------------------------------------------------------
# test_report.py : report arithmetic on a prepared run folder
# -----------------------------------------------------------------------------

import csv
import json
import random
import re
import shutil

import pytest

import runfolder
from conftest import hythe
from hythe import counters, trace
from hythe.constants import (BANKS, CHAIN_BINS, COUNTER_CHAIN_LONGEST, COUNTER_CHAIN_READS,
                             COUNTER_CONFLICTS, COUNTER_LOCK_WAITS, COUNTER_READS_SERVED, LANES,
                             TRACE_INSERT, TRACE_SNAPSHOT)
from hythe_host import checks

UNITS = [f"lane {lane}" for lane in range(LANES)] + [f"bank {bank}" for bank in range(BANKS)]
QUIET_LANE = 3          # no walks in interval 2
ALIASES = {"walks": "walks", "meanchainlength": "mean", "meanchain": "mean", "mean": "mean",
           "longestchain": "longest", "chainlongest": "longest", "longest": "longest",
           "conflicts": "conflicts", "readsserved": "served", "lockwaits": "waits"}
ALIASES.update({f"chainbin{n}": f"bin{n}" for n in range(CHAIN_BINS)})


def unit_of(counter_code):
    unit, number = divmod(counter_code, 16)
    return UNITS[unit], number


# =============================================================================
# Prepared folder
# =============================================================================
def crafted_snapshots(seed=3):
    """Counts at four snapshots. Snapshot 0 still holds the counts of an earlier
    run, and snapshot 1 is the first after the clear at the start."""
    rng = random.Random(seed)
    snapshots = [{code: rng.randint(500, 900) for code in counters.CODES}]
    for index in range(1, 4):
        counts = {}
        for code in counters.CODES:
            unit, number = unit_of(code)
            previous = snapshots[-1][code] if index > 1 else 0
            if number == COUNTER_CHAIN_LONGEST:
                counts[code] = previous + rng.randint(1, 6)
            elif unit == f"lane {QUIET_LANE}" and index == 2 and number <= COUNTER_CHAIN_READS:
                counts[code] = previous
            else:
                counts[code] = previous + rng.randint(0, 400)
        snapshots.append(counts)
    return snapshots


class Prepared:
    def __init__(self, folder, snapshots, cleared, lost, totals, model, marks):
        self.marks = marks
        self.folder = folder
        self.snapshots = snapshots
        self.cleared = cleared
        self.lost = lost
        self.totals = totals
        self.model = model


def prepared(model_run, tmp_path, mid_clear=False, bias=None, lost_from=None):
    run = model_run("short")
    copy = tmp_path / "run"
    shutil.copytree(run.folder, copy)
    checks.check_run(copy, run.settings, None, lambda line: None)

    snapshots = crafted_snapshots()
    cleared = [False, True, mid_clear, False]
    requested = [True, False, False, True]
    lost = [set(), set(), set(), set()]
    events = [item for item in runfolder.read_raw(run.folder / "trace.raw")
              if trace.split(item)[0] < TRACE_SNAPSHOT]
    third = len(events) // 3
    words = []
    for index, counts in enumerate(snapshots):
        block = trace.snapshot_words(index, 0, requested[index], cleared[index], counts)
        if index == 2 and lost_from is not None:
            lost[2] = set(counters.CODES[lost_from:])
            block = block[:1 + 2 * lost_from] + [trace.overflow_word(2 * len(lost[2]))]
        words += block
        words += events[index * third:(index + 1) * third] if index < 3 else []
    runfolder.write_raw(copy / "trace.raw", words)

    # totals differ from the last snapshot, and the bank chain counters are the model's
    totals = {code: value + 3 for code, value in snapshots[-1].items()}
    model = run.reads
    for bank in range(BANKS):
        for number in counters.CHAIN_COUNTERS:
            totals[counters.bank_code(bank, number)] = model[counters.bank_code(bank, number)]
    for code, delta in (bias or {}).items():
        totals[code] += delta
    listed = [{"code": code, "unit": unit_of(code)[0], "name": counters.NAMES[code % 16],
               "value": totals[code]} for code in counters.CODES]
    (copy / "counters.json").write_text(json.dumps({"counters": listed}, indent=1))
    marks = [sum(1 for item in events[:index * third] if trace.split(item)[0] == TRACE_INSERT)
             for index in range(4)]
    return Prepared(copy, snapshots, cleared, lost, totals, model, marks)


def quantities(counts, unit, previous=None, lost=frozenset(), lost_before=frozenset()):
    """Expected report figures of one unit, from totals, from one snapshot, or
    from two snapshots."""
    base = UNITS.index(unit) * 16

    def value(*numbers):
        gone = lost if previous is None or numbers == (COUNTER_CHAIN_LONGEST,) \
            else lost | lost_before
        if any(base + number in gone for number in numbers):
            return None
        later = [counts[base + number] for number in numbers]
        if previous is None or numbers == (COUNTER_CHAIN_LONGEST,):
            return sum(later)
        return sum(later) - sum(previous[base + number] for number in numbers)

    bins = tuple(range(CHAIN_BINS))
    figures = {f"bin{n}": value(n) for n in bins}
    figures["walks"] = value(*bins)
    reads = value(COUNTER_CHAIN_READS)
    figures["mean"] = reads / figures["walks"] if figures["walks"] and reads is not None else None
    figures["longest"] = value(COUNTER_CHAIN_LONGEST)
    figures["conflicts"] = value(COUNTER_CONFLICTS)
    if unit.startswith("bank"):
        figures["served"] = value(COUNTER_READS_SERVED)
        figures["waits"] = value(COUNTER_LOCK_WAITS)
    return figures


def expected_figures(run):
    figures = {}
    for unit in UNITS:
        figures[("total", unit)] = quantities(run.totals, unit)
        for index in range(1, len(run.snapshots)):
            previous = None if run.cleared[index] else run.snapshots[index - 1]
            figures[(str(index), unit)] = quantities(run.snapshots[index], unit, previous,
                                                     run.lost[index], run.lost[index - 1])
    return figures


# =============================================================================
# Report readers
# =============================================================================
def normal(text):
    return re.sub(r"[^a-z0-9]", "", str(text).lower())


def number_or_none(text):
    text = str(text).strip()
    return None if text in ("", "None", "null", "-") else float(text)


def read_csv(path):
    rows = list(csv.DictReader(open(path, newline="")))
    header = list(rows[0].keys())

    def column(word, position):
        return next((name for name in header if word in name.lower()), header[position])
    interval, unit, quantity = column("interval", 0), column("unit", 1), column("quantity", 2)
    value = column("value", 3)
    figures = {}
    for row in rows:
        name = ALIASES.get(normal(row[quantity]))
        if name is None:
            continue
        where = "total" if normal(row[interval]) == "total" else str(int(float(row[interval])))
        unit_name = re.sub(r"([a-z]+)\s*(\d+)", r"\1 \2", row[unit].strip().lower())
        figures.setdefault((where, unit_name), {})[name] = number_or_none(row[value])
    return figures


def leaves(document, path=()):
    if isinstance(document, dict):
        for key, item in document.items():
            yield from leaves(item, path + (str(key),))
    elif isinstance(document, list):
        for index, item in enumerate(document):
            yield from leaves(item, path + (str(index),))
    else:
        yield path, document


def report(folder, *options):
    result = hythe("report", folder, *options)
    assert result.returncode == 0, result.stdout + result.stderr
    return result


# =============================================================================
# Tests
# =============================================================================
def test_report_files(model_run, tmp_path):
    run = prepared(model_run, tmp_path)
    result = report(run.folder)
    for name in ("report.txt", "report.csv", "report.json"):
        assert (run.folder / name).is_file(), name
    assert (run.folder / "report.txt").read_text().strip() == result.stdout.strip()


def test_report_out_folder(model_run, tmp_path):
    run = prepared(model_run, tmp_path)
    report(run.folder, "--out", tmp_path / "elsewhere")
    assert (tmp_path / "elsewhere" / "report.csv").is_file()
    assert not (run.folder / "report.csv").exists()


def compare(found, wanted):
    wrong = []
    for key, figures in wanted.items():
        for name, value in figures.items():
            got = found.get(key, {}).get(name, "missing")
            if value is None:
                ok = got is None
            else:
                ok = got not in (None, "missing") and abs(got - value) <= 1e-3 * max(1, abs(value))
            if not ok:
                wrong.append(f"interval {key[0]} {key[1]} {name}: {got}, expected {value}")
    return wrong


def test_report_csv_figures(model_run, tmp_path):
    run = prepared(model_run, tmp_path)
    report(run.folder)
    found = read_csv(run.folder / "report.csv")
    wrong = compare(found, expected_figures(run))
    assert wrong == [], "\n".join(wrong[:20])
    assert not any(name in ("served", "waits") for (where, unit), figures in found.items()
                   if unit.startswith("lane") for name in figures)


def test_report_lost_counters(model_run, tmp_path):
    run = prepared(model_run, tmp_path, lost_from=100)
    report(run.folder)
    wrong = compare(read_csv(run.folder / "report.csv"), expected_figures(run))
    assert wrong == [], "\n".join(wrong[:20])


def test_report_clear_inside_run(model_run, tmp_path):
    run = prepared(model_run, tmp_path, mid_clear=True)
    result = report(run.folder)
    wrong = compare(read_csv(run.folder / "report.csv"), expected_figures(run))
    assert wrong == [], "\n".join(wrong[:20])
    assert "not comparable" in result.stdout.lower()


def test_report_json_figures(model_run, tmp_path):
    run = prepared(model_run, tmp_path)
    report(run.folder)
    numbers = [value for _, value in leaves(json.loads((run.folder / "report.json").read_text()))
               if isinstance(value, (int, float)) and not isinstance(value, bool)]
    missing = []
    for figures in expected_figures(run).values():
        for value in figures.values():
            if value is not None and not any(abs(item - value) <= 1e-3 * max(1, abs(value))
                                             for item in numbers):
                missing.append(value)
    assert missing == []


def truth(text):
    return {"true": True, "yes": True, "1": True, "false": False, "no": False,
            "0": False}.get(str(text).strip().lower())


def model_rows(folder):
    rows = list(csv.DictReader(open(folder / "report.csv", newline="")))
    return [row for row in rows if str(row.get("model", "")).strip()]


def test_prediction_equal(model_run, tmp_path):
    run = prepared(model_run, tmp_path)
    result = report(run.folder)
    rows = model_rows(run.folder)
    units = {row["unit"].strip().lower() for row in rows}
    assert units == {f"bank {bank}" for bank in range(BANKS)}
    assert {normal(row["interval"]) for row in rows} == {"total"}
    for row in rows:
        figures = quantities(run.model, row["unit"].strip().lower())
        expected = figures[ALIASES[normal(row["quantity"])]]
        assert abs(float(row["model"]) - expected) <= 1e-3 * max(1, expected), row
        assert truth(row["equal"]) is True, row
    assert "not comparable" not in result.stdout.lower()


def test_prediction_unequal(model_run, tmp_path):
    run = prepared(model_run, tmp_path, bias={counters.bank_code(2, 1): 1})
    report(run.folder)
    unequal = [(row["unit"].strip().lower(), normal(row["quantity"]))
               for row in model_rows(run.folder) if truth(row["equal"]) is not True]
    assert ("bank 2", "chainbin1") in unequal
    assert all(unit == "bank 2" for unit, _ in unequal)


def test_report_nulls(model_run, tmp_path):
    run = prepared(model_run, tmp_path)
    result = report(run.folder)
    nulls = {item["row_group"]: item["nulls"]
             for item in runfolder.load(run.folder, "summary.json")["row_groups"]}
    for number, count in nulls.items():
        assert runfolder.line_with(result.stdout, number, count), f"row group {number}"


@pytest.mark.parametrize("name", ["counters.json", "trace.raw"])
def test_report_missing_file(model_run, tmp_path, name):
    run = prepared(model_run, tmp_path)
    (run.folder / name).unlink()
    result = hythe("report", run.folder)
    assert result.returncode == 2


# =============================================================================
# Model reference of each interval
# =============================================================================
def model_walks(folder):
    walks = []
    problems = checks.Problems()
    checks.replay_log(folder / "dictionary.rpl", lambda step: walks.extend(
        (item.bucket, item.entry_reads) for item in step.insertions), problems)
    assert not problems
    return walks


def test_interval_reference(model_run, tmp_path):
    run = prepared(model_run, tmp_path)
    result = report(run.folder)
    assert "reference only" in result.stdout
    walks = model_walks(run.folder)
    rows = list(csv.DictReader(open(run.folder / "report.csv", newline="")))
    found = {(row["interval"], row["unit"], row["quantity"]): row["reference"] for row in rows}
    compared = 0
    for index in range(1, 4):
        now, _ = counters.bank_chain_counters(walks[:run.marks[index]])
        then, _ = counters.bank_chain_counters(walks[:run.marks[index - 1]])
        for bank in range(BANKS):
            for number in range(CHAIN_BINS):
                code = counters.bank_code(bank, number)
                wanted = now[code] - (0 if run.cleared[index] else then[code])
                got = found[(str(index), f"bank {bank}", f"CHAIN_BIN{number}")]
                assert int(got) == wanted, (index, bank, number)
                compared += 1
            longest = now[counters.bank_code(bank, COUNTER_CHAIN_LONGEST)]
            assert int(found[(str(index), f"bank {bank}", "CHAIN_LONGEST")]) == longest
    assert compared == 3 * BANKS * CHAIN_BINS
    assert all(value == "" for (interval, unit, _), value in found.items()
               if interval == "total" or unit.startswith("lane"))


def test_interval_reference_not_compared(model_run, tmp_path):
    """Snapshots unequal to the reference leave every total equal."""
    run = prepared(model_run, tmp_path)
    report(run.folder)
    assert all(truth(row["equal"]) is True for row in model_rows(run.folder))
