# -----------------------------------------------------------------------------
# report.py : chain-length and conflict report of a run folder
# -----------------------------------------------------------------------------

import csv
import json
from pathlib import Path

from hythe import counters, trace
from hythe.constants import (BANKS, CHAIN_BINS, COUNTER_CHAIN_LONGEST, COUNTER_CHAIN_READS,
                             COUNTER_CONFLICTS, COUNTER_LOCK_WAITS, COUNTER_READS_SERVED, LANES,
                             UNIT_CODES)

from . import checks
from .errors import HytheError
from .registers import unit_name
from .runfolder import load_run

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


# =============================================================================
# Build
# =============================================================================
def build(folder):
    run = load_run(folder)
    words = run.words
    snapshots = trace.decode_snapshots(words).snapshots
    units = list(range(LANES + BANKS))

    totals = {unit_name(unit): quantities(run.counts, unit) for unit in units}
    intervals = []
    for k in range(1, len(snapshots)):
        counts = interval_counts(snapshots[k - 1], snapshots[k])
        intervals.append({"interval": k, "snapshot": snapshots[k].number,
                          "units": {unit_name(unit): quantities(counts, unit) for unit in units}})

    # The start of a run clears the counters, so the snapshot after the first
    # is marked cleared; a later mark means a clear fell inside the run.
    late_clear = any(snapshot.cleared for snapshot in snapshots[2:])
    comparable = run.summary is not None and "settings" in run.summary and not late_clear
    entries, _ = checks.pair(run.pages, run.replies)
    unifier, _, _ = checks.model_run(entries)
    predicted, _ = counters.bank_chain_counters(counters.walks_of(unifier))
    prediction = []
    for bank in range(BANKS):
        for number in counters.CHAIN_COUNTERS:
            counter_code = counters.bank_code(bank, number)
            measured, model = run.counts[counter_code], predicted[counter_code]
            prediction.append({"unit": f"bank {bank}", "quantity": counters.NAMES[number],
                               "measured": measured, "model": model,
                               "equal": ("yes" if measured == model else "no") if comparable
                               else "not comparable"})

    nulls = [{"row_group": item.get("row_group"), "rows": item.get("rows"),
              "nulls": item.get("nulls")} for item in run.summary.get("row_groups", [])]
    return {"folder": str(folder), "row_groups": nulls, "totals": totals,
            "intervals": intervals, "prediction": prediction, "comparable": comparable}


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
    for interval in report["intervals"]:
        lines += table(f"Interval {interval['interval']} (to snapshot {interval['snapshot']})",
                       interval["units"])
    return "\n".join(lines) + "\n"


def csv_rows(report):
    model = {(item["unit"], item["quantity"]): item for item in report["prediction"]}
    rows = []
    for interval, figures in [("total", report["totals"])] + [
            (item["interval"], item["units"]) for item in report["intervals"]]:
        for unit, values in figures.items():
            for name in QUANTITIES:
                if name not in values:
                    continue
                row = [interval, unit, name, cell(values[name]), "", ""]
                match = model.get((unit, name)) if interval == "total" else None
                if match:
                    row[4:] = [match["model"], match["equal"]]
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
            writer.writerow(["interval", "unit", "quantity", "value", "model", "equal"])
            writer.writerows(csv_rows(report))
        (target / "report.json").write_text(json.dumps(report, indent=2) + "\n")
    except OSError as error:
        raise HytheError(f"{target}: {error.strerror or error}") from None
    out(text.rstrip("\n"))
