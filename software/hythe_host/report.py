# -----------------------------------------------------------------------------
# report.py : chain-length and conflict report of a run folder
# -----------------------------------------------------------------------------

import csv
import json
from pathlib import Path

from hythe import counters
from hythe.constants import (BANKS, CHAIN_BINS, COUNTER_CHAIN_LONGEST, COUNTER_CHAIN_READS,
                             COUNTER_CONFLICTS, COUNTER_LOCK_WAITS, COUNTER_READS_SERVED, LANES,
                             UNIT_CODES)

from . import checks
from .errors import HytheError
from .registers import unit_name
from .runfolder import read_counters_file, read_json, stream_headers

QUANTITIES = ([f"CHAIN_BIN{n}" for n in range(CHAIN_BINS)]
              + ["WALKS", "MEAN_CHAIN_LENGTH", "CHAIN_LONGEST", "CONFLICTS", "READS_SERVED",
                 "LOCK_WAITS"])
BANK_ONLY = ("READS_SERVED", "LOCK_WAITS")
PREDICTED = [f"CHAIN_BIN{n}" for n in range(CHAIN_BINS)] + ["CHAIN_READS", "CHAIN_LONGEST"]


def quantities(counts, unit):
    """Report figures of one unit from counts by code; None where unknown."""
    def value(number):
        return counts.get(UNIT_CODES * unit + number)

    bins = [value(n) for n in range(CHAIN_BINS)]
    walks = None if None in bins else sum(bins)
    reads = value(COUNTER_CHAIN_READS)
    mean = reads / walks if walks and reads is not None else None
    figures = {f"CHAIN_BIN{n}": bins[n] for n in range(CHAIN_BINS)}
    figures.update(WALKS=walks, MEAN_CHAIN_LENGTH=mean, CHAIN_LONGEST=value(COUNTER_CHAIN_LONGEST),
                   CONFLICTS=value(COUNTER_CONFLICTS))
    if unit >= LANES:
        figures.update(READS_SERVED=value(COUNTER_READS_SERVED),
                       LOCK_WAITS=value(COUNTER_LOCK_WAITS))
    return figures


def interval_counts(before, after):
    """Counts of one interval, by code. A snapshot marked cleared restarts
    the counts, so its own values are taken."""
    out = {}
    for counter_code in counters.CODES:
        now = after.counts.get(counter_code)
        then = before.counts.get(counter_code)
        if counter_code % UNIT_CODES == COUNTER_CHAIN_LONGEST or after.cleared:
            out[counter_code] = now
        elif now is not None and then is not None:
            out[counter_code] = now - then
    return out


class Figures:
    """Counts by code, in the form of a snapshot, for interval arithmetic."""

    def __init__(self, counts, cleared=False):
        self.counts = counts
        self.cleared = cleared


class ReferenceTally(counters.ChainTally):
    """Model bank chain counters taken after given numbers of walks."""

    def __init__(self, marks):
        super().__init__()
        self.marks = sorted(set(marks))
        self.taken = {}

    def take_marks(self):
        while self.marks and self.marks[0] <= self.walks:
            self.taken[self.marks.pop(0)] = self.result()[0]

    def add_insertions(self, insertions):
        for item in insertions:
            self.take_marks()
            self.add(item.bucket, item.entry_reads)

    def close(self):
        self.take_marks()
        final = self.result()[0]
        for mark in self.marks:
            self.taken[mark] = final


def bank_quantities(counts):
    return {unit_name(LANES + bank): {name: value for name, value in
                                      quantities(counts, LANES + bank).items()
                                      if name not in ("CONFLICTS",) + BANK_ONLY}
            for bank in range(BANKS)}


# =============================================================================
# Build
# =============================================================================
def build(folder):
    folder = Path(folder)
    reads = read_counters_file(folder / "counters.json")
    summary = read_json(folder / "summary.json")
    scan = checks.TraceScan(folder / "trace.raw", keep_snapshots=True)
    snapshots = scan.finish().snapshots
    marks = scan.insert_marks
    units = list(range(LANES + BANKS))

    # Model walks up to each snapshot, and to the end
    tally = ReferenceTally(marks)
    problems = checks.Problems()
    try:
        checks.replay_log(folder / "dictionary.rpl",
                          lambda step: tally.add_insertions(step.insertions), problems)
    except HytheError as error:
        problems.add(str(error))
    tally.close()
    predicted, _ = tally.result()

    totals = {unit_name(unit): quantities(reads, unit) for unit in units}
    intervals = []
    for k in range(1, len(snapshots)):
        counts = interval_counts(snapshots[k - 1], snapshots[k])
        model = interval_counts(Figures(tally.taken[marks[k - 1]]),
                                Figures(tally.taken[marks[k]], snapshots[k].cleared))
        intervals.append({"interval": k, "snapshot": snapshots[k].number,
                          "inserts": marks[k],
                          "units": {unit_name(unit): quantities(counts, unit) for unit in units},
                          "reference": bank_quantities(model)})

    # The start of a run clears the counters, so the snapshot after the first
    # is marked cleared; a later mark means a clear fell inside the run.
    late_clear = any(snapshot.cleared for snapshot in snapshots[2:])
    comparable = "settings" in summary and not late_clear and not problems
    prediction = []
    for bank in range(BANKS):
        for number in counters.CHAIN_COUNTERS:
            counter_code = counters.bank_code(bank, number)
            measured, model = reads[counter_code], predicted[counter_code]
            prediction.append({"unit": f"bank {bank}", "quantity": counters.NAMES[number],
                               "measured": measured, "model": model,
                               "equal": ("yes" if measured == model else "no") if comparable
                               else "not comparable"})

    groups = summary.get("row_groups") or stream_headers(folder / "pages.hps")
    nulls = [{"row_group": item.get("row_group"), "rows": item.get("rows"),
              "nulls": item.get("nulls")} for item in groups]
    return {"folder": str(folder), "row_groups": nulls, "totals": totals,
            "intervals": intervals, "prediction": prediction, "comparable": comparable,
            "model_problems": problems.kept}


# =============================================================================
# Writers
# =============================================================================
def cell(value):
    if value is None:
        return ""
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


def text_report(report):
    lines = [f"Chain-length and conflict report of {report['folder']}", "",
             "Row groups", f"  {'row group':>9} {'rows':>10} {'nulls':>10}"]
    for item in report["row_groups"]:
        lines.append(f"  {cell(item['row_group']):>9} {cell(item['rows']):>10} "
                     f"{cell(item['nulls']):>10}")

    def table(title, figures):
        heads = ["unit"] + [name.replace("CHAIN_BIN", "bin") for name in QUANTITIES]
        widths = [8] + [max(7, len(head)) for head in heads[1:]]
        out = ["", title, "  " + " ".join(f"{h:>{w}}" for h, w in zip(heads, widths))]
        for unit, values in figures.items():
            row = [unit] + [cell(values.get(name)) for name in QUANTITIES]
            out.append("  " + " ".join(f"{v:>{w}}" for v, w in zip(row, widths)))
        return out

    lines += table("Totals", report["totals"])
    lines += ["", "Bank chain counters against the model",
              f"  {'unit':<8} {'counter':<14} {'measured':>12} {'model':>12}  equal"]
    for item in report["prediction"]:
        lines.append(f"  {item['unit']:<8} {item['quantity']:<14} {item['measured']:>12} "
                     f"{item['model']:>12}  {item['equal']}")
    for text in report["model_problems"][:4]:
        lines.append(f"  model replay: {text}")
    if report["intervals"]:
        lines += ["", "Each interval below is followed by the model's bank chain figures after as "
                  "many INSERT", "words as the trace holds before its snapshot. These are a "
                  "reference only. Up to 32", "values are in flight when a snapshot is copied, "
                  "and walks end out of dispatch order,", "so the two need not be equal. Only "
                  "the totals after the engine is idle are compared."]
    for interval in report["intervals"]:
        lines += table(f"Interval {interval['interval']} (to snapshot {interval['snapshot']})",
                       interval["units"])
        lines += table(f"Model reference after {interval['inserts']} INSERT words",
                       interval["reference"])[1:]
    return "\n".join(lines) + "\n"


def csv_rows(report):
    model = {(item["unit"], item["quantity"]): item for item in report["prediction"]}
    reference = {(item["interval"], unit): values for item in report["intervals"]
                 for unit, values in item["reference"].items()}
    rows = []
    for interval, figures in [("total", report["totals"])] + [
            (item["interval"], item["units"]) for item in report["intervals"]]:
        for unit, values in figures.items():
            for name in QUANTITIES:
                if name not in values:
                    continue
                row = [interval, unit, name, cell(values[name]), "", "", ""]
                match = model.get((unit, name)) if interval == "total" else None
                if match:
                    row[4:6] = [match["model"], match["equal"]]
                if name in reference.get((interval, unit), {}):
                    row[6] = cell(reference[(interval, unit)][name])
                rows.append(row)
    return rows


def write_report(folder, out_dir, out):
    report = build(folder)
    target = Path(out_dir) if out_dir else Path(folder)
    try:
        target.mkdir(parents=True, exist_ok=True)
        text = text_report(report)
        (target / "report.txt").write_text(text)
        with open(target / "report.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["interval", "unit", "quantity", "value", "model", "equal",
                             "reference"])
            writer.writerows(csv_rows(report))
        (target / "report.json").write_text(json.dumps(report, indent=2) + "\n")
    except OSError as error:
        raise HytheError(f"{target}: {error.strerror or error}") from None
    out(text.rstrip("\n"))
