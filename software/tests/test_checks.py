# -----------------------------------------------------------------------------
# test_checks.py : run folder checks on model-written folders
# -----------------------------------------------------------------------------

import json
import shutil
import struct

import pytest

import modelrun
import runfolder
from hythe import counters, trace
from hythe.constants import COUNTER_CHAIN_READS
from hythe_host import checks
from hythe_host import runfolder as folder_files
from hythe_host.stream import convert_input


def check(run, folder=None):
    """The summary file, the checks by name and the lines printed."""
    lines = []
    folder = folder or run.folder
    returned, results = checks.check_run(folder, run.settings, None, lines.append)
    summary = json.loads((folder / "summary.json").read_text())
    assert returned["failed_row_groups"] == [item for item in summary["row_groups"]
                                             if item["status"] not in ("OK", "REFUSED")]
    assert returned["checks"] == summary["checks"]
    return summary, {item.name: item for item in results}, lines


def faulty(model_run, tmp_path, name="virtual-run", **faults):
    return modelrun.write_run(tmp_path / "run", model_run(name).folder / "pages.hps",
                              modelrun.Faults(**faults))


# =============================================================================
# Good runs
# =============================================================================
@pytest.mark.parametrize("name", ["short", "virtual-run", "paging"])
def test_good_run_passes(model_run, name):
    run = model_run(name)
    summary, results, lines = check(run)
    assert [results[key].result for key in ("replies", "order", "counters")] == ["pass"] * 3
    saved = json.loads((run.folder / "summary.json").read_text())
    assert saved["checks"]["order"]["result"] == "pass"
    assert saved["trace"]["words"] == len(run.words)
    assert saved["check_time"]["dictionary_values"] == run.insertions
    assert len(lines) == 3


def test_table_full_row_group(model_run):
    summary, results, _ = check(model_run("virtual-run"))
    assert [item["status"] for item in summary["row_groups"]] == ["OK"] * 5 + ["TABLE_FULL"]
    assert results["replies"].result == "pass"


def test_row_group_without_pages(tmp_path):
    """An all-null row group has no pages, so the pump writes no line for it."""
    path = tmp_path / "sparse.json"
    path.write_text(json.dumps({"format": "hythe-column", "name": "sparse", "type": "int32",
                                "row_groups": [[1, 2], [None, None], [3]]}))
    stream = tmp_path / "sparse.hps"
    convert_input(path, None, stream)
    run = modelrun.write_run(tmp_path / "run", stream)
    summary, results, _ = check(run)
    assert [item["status"] for item in summary["row_groups"]] == ["OK"] * 3
    assert results["replies"].result == "pass"

    lines = (run.folder / "row_groups.jsonl").read_text().splitlines()
    (run.folder / "row_groups.jsonl").write_text("\n".join(lines[1:]) + "\n")
    summary, results, _ = check(run)
    assert summary["row_groups"][0]["status"] == "MISSING"
    assert results["replies"].result == "fail"


def test_ports_merged_by_dispatch_number(model_run, tmp_path):
    """Port 1 records lag far behind in the log, and the merge still follows
    the dispatch numbers."""
    run = faulty(model_run, tmp_path, settle_lag=40)
    _, results, _ = check(run)
    assert results["replies"].result == "pass", results["replies"].detail


def test_trace_read_in_small_blocks(model_run, monkeypatch):
    monkeypatch.setattr(folder_files, "BLOCK_GROUPS", 3)
    _, results, _ = check(model_run("virtual-run"))
    assert [results[key].result for key in ("replies", "order", "counters")] == ["pass"] * 3


# =============================================================================
# Replies
# =============================================================================
def test_wrong_reply_fails(model_run, tmp_path):
    run = faulty(model_run, tmp_path, wrong_reply=(2, "dictionary", 1))
    _, results, _ = check(run)
    assert results["replies"].result == "fail"
    assert "row group 2 dictionary 1" in results["replies"].detail
    assert results["order"].result == "pass"


def test_data_failures_fail_replies(model_run, tmp_path):
    run = faulty(model_run, tmp_path, data_failed=2)
    _, results, _ = check(run)
    assert results["replies"].result == "fail"
    assert "2 data failed" in results["replies"].detail


def test_lost_pages_listed(model_run, tmp_path):
    run = faulty(model_run, tmp_path, lost={(1, "dictionary", 3), (3, "data", 1)})
    summary, results, _ = check(run)
    assert [results[key].result for key in ("replies", "order", "counters")] == ["pass"] * 3
    assert summary["lost_pages"]["count"] == 2
    assert [item["row_group"] for item in summary["lost_pages"]["row_groups"]] == [1, 3]
    statuses = {item["row_group"]: item["status"] for item in summary["row_groups"]}
    assert statuses[1] == statuses[3] == "LOST"
    assert statuses[0] == "OK"


def test_lost_reply_of_a_dispatched_page(model_run, tmp_path):
    """A page dispatched with its reply lost is replayed at its dispatch number."""
    run = faulty(model_run, tmp_path, lost_reply={(1, "dictionary", 3), (4, "dictionary", 0)})
    summary, results, _ = check(run)
    assert [results[key].result for key in ("replies", "order", "counters")] == ["pass"] * 3
    assert "2 lost pages replayed" in results["replies"].detail
    assert summary["lost_pages"]["count"] == 2


def test_record_missing_from_log_fails(model_run, tmp_path):
    run = model_run("virtual-run")
    copy = tmp_path / "run"
    shutil.copytree(run.folder, copy)
    records = list(folder_files.reply_records(copy / "dictionary.rpl"))
    writer = folder_files.ReplyWriter(copy / "dictionary.rpl")
    for number, record in enumerate(records):
        if number != 20:
            writer.write(record.port, record.state, record.request, record.reply)
    writer.close()
    _, results, _ = check(run, copy)
    assert results["replies"].result == "fail"
    assert "is next in neither port" in results["replies"].detail


def test_truncated_reply_log_fails(model_run, tmp_path):
    run = model_run("short")
    copy = tmp_path / "run"
    shutil.copytree(run.folder, copy)
    log = copy / "dictionary.rpl"
    log.write_bytes(log.read_bytes()[:-5])
    _, results, _ = check(run, copy)
    assert results["replies"].result == "fail"
    assert "runs past the end" in results["replies"].detail


def test_missing_pump_file_fails(model_run, tmp_path):
    run = model_run("short")
    copy = tmp_path / "run"
    shutil.copytree(run.folder, copy)
    (copy / "pump.json").unlink()
    _, results, _ = check(run, copy)
    assert results["replies"].result == "fail"


# =============================================================================
# Order
# =============================================================================
def test_missing_insert_word_fails(model_run, tmp_path):
    run = faulty(model_run, tmp_path, drop_insert=500)
    _, results, _ = check(run)
    assert results["order"].result == "fail"
    assert "INSERT word 500" in results["order"].detail


def test_overflow_allows_its_count(model_run, tmp_path):
    run = faulty(model_run, tmp_path, overflow=(500, 40))
    _, results, _ = check(run)
    assert results["order"].result == "pass", results["order"].detail
    assert "OVERFLOW" in results["order"].detail and "40 model words missing" in \
        results["order"].detail


def test_overflow_allows_no_more(model_run, tmp_path):
    """An OVERFLOW word that counts fewer words than were lost."""
    run = faulty(model_run, tmp_path, overflow=(500, 40))
    words = runfolder.read_raw(run.folder / "trace.raw")
    position = words.index(trace.overflow_word(40))
    words[position] = trace.overflow_word(39)
    runfolder.write_raw(run.folder / "trace.raw", words)
    _, results, _ = check(run)
    assert results["order"].result == "fail"


def test_resync_gap_allowed(model_run, tmp_path):
    run = faulty(model_run, tmp_path, resync=(600, 100))
    _, results, _ = check(run)
    assert results["order"].result == "pass", results["order"].detail
    assert "pump resync" in results["order"].detail


def test_resync_gap_elsewhere_fails(model_run, tmp_path):
    run = faulty(model_run, tmp_path, resync=(600, 100))
    pump = json.loads((run.folder / "pump.json").read_text())
    pump["trace"]["gaps"][0]["word_offset"] += 5000
    (run.folder / "pump.json").write_text(json.dumps(pump))
    _, results, _ = check(run)
    assert results["order"].result == "fail"


def test_masked_source_not_run(model_run):
    run = model_run("short")
    settings = dict(run.settings, trace_mask=["DISPATCH", "ROW_GROUP"])
    summary, results = checks.check_run(run.folder, settings, None, lambda line: None)
    assert results[1].result == "not run"
    assert results[2].result == "pass"


def test_trace_of_partial_group_fails(model_run, tmp_path):
    run = model_run("short")
    copy = tmp_path / "run"
    shutil.copytree(run.folder, copy)
    with open(copy / "trace.raw", "ab") as handle:
        handle.write(struct.pack("<I", 7))
    _, results, _ = check(run, copy)
    assert results["order"].result == results["counters"].result == "fail"


# =============================================================================
# Counters
# =============================================================================
def test_wrong_bank_total_fails(model_run, tmp_path):
    run = faulty(model_run, tmp_path, counter_bias={counters.bank_code(3, COUNTER_CHAIN_READS): 1})
    _, results, _ = check(run)
    assert results["counters"].result == "fail"
    assert "bank 3 CHAIN_READS" in results["counters"].detail


def test_reads_unequal_to_last_snapshot_fail(model_run, tmp_path):
    run = model_run("short")
    copy = tmp_path / "run"
    shutil.copytree(run.folder, copy)
    reads = dict(run.reads)
    reads[counters.lane_code(2, 0)] += 1
    (copy / "counters.json").write_text(json.dumps(folder_files.counters_record(reads)))
    _, results, _ = check(run, copy)
    assert results["counters"].result == "fail"
    assert "last snapshot" in results["counters"].detail
