# -----------------------------------------------------------------------------
# test_trace.py : decoding of raw trace files
# -----------------------------------------------------------------------------

import os
import shutil

import pytest

import expect
import runfolder
from conftest import hythe
from hythe import counters, trace
from hythe.constants import TRACE_DISPATCH, TRACE_INSERT
from hythe.pages import decode_request
from hythe.unifier import Unifier
from hythe_host import checks

SNAPSHOT_NUMBER  = 37
SNAPSHOT_SKIPPED = 5
MARKED_VALUE     = 987_654_321_012


def model_trace(columns):
    column = expect.from_parquet(columns("short"))
    unifier = Unifier()
    unifier.handle(0, decode_request(expect.column_reset()))
    for group in column.row_groups:
        for payload in expect.build_pages(group):
            unifier.handle(group.number % 2, decode_request(payload))
    return unifier.trace


def snapshot(number, skipped, requested, cleared, marked=None):
    counts = {code: 11 * code for code in counters.CODES}
    if marked is not None:
        counts[marked] = MARKED_VALUE
    return trace.snapshot_words(number, skipped, requested, cleared, counts)


@pytest.fixture
def raw_trace(columns, tmp_path):
    events = model_trace(columns)
    middle = len(events) // 2
    words = (snapshot(SNAPSHOT_NUMBER - 1, 0, True, True) + events[:middle]
             + [trace.overflow_word(40), trace.overflow_word(2)] + events[middle:]
             + [trace.timestamp_word(123456)] * 3 + [trace.overflow_word(9)]
             + snapshot(SNAPSHOT_NUMBER, SNAPSHOT_SKIPPED, False, False,
                        counters.bank_code(5, 8)))
    path = tmp_path / "trace.raw"
    runfolder.write_raw(path, words)
    return path, words


def test_word_counts(raw_trace):
    path, words = raw_trace
    result = hythe("trace", "decode", path)
    assert result.returncode == 0, result.stdout + result.stderr
    for name, kind in (("DISPATCH", 0x1), ("INSERT", 0x2), ("ROW_GROUP", 0x3),
                       ("DATA_PAGE", 0x4), ("TIMESTAMP", 0x6), ("SNAPSHOT", 0x9),
                       ("COUNTER_LOW", 0xA), ("COUNTER_HIGH", 0xB)):
        count = len(runfolder.kinds(words, kind))
        assert runfolder.line_with(result.stdout, name, count), f"{name} {count}"


def test_overflow_sum(raw_trace):
    path, words = raw_trace
    result = hythe("trace", "decode", path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert runfolder.line_with(result.stdout, "OVERFLOW", 3)
    assert runfolder.line_with(result.stdout, 51)


def test_snapshots_listed(raw_trace):
    path, words = raw_trace
    result = hythe("trace", "decode", path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert runfolder.line_with(result.stdout, SNAPSHOT_NUMBER, SNAPSHOT_SKIPPED)
    assert runfolder.line_with(result.stdout, SNAPSHOT_NUMBER - 1)
    assert MARKED_VALUE in [int(token) for token in
                            " ".join(result.stdout.split()).replace(",", " ").split()
                            if token.isdigit()] or f"{MARKED_VALUE:#x}" in result.stdout


@pytest.mark.parametrize("kind", [TRACE_DISPATCH, TRACE_INSERT])
def test_masked_trace_decodes(columns, tmp_path, kind):
    words = [item for item in model_trace(columns) if trace.split(item)[0] != kind]
    path = tmp_path / "trace.raw"
    runfolder.write_raw(path, words)
    result = hythe("trace", "decode", path)
    assert result.returncode == 0, result.stdout + result.stderr


def test_partial_group_file(tmp_path):
    path = tmp_path / "trace.raw"
    path.write_bytes(bytes(4 * 9 + 8))
    result = hythe("trace", "decode", path)
    assert result.returncode == 2


def test_capture(board, tmp_path):
    words = [trace.timestamp_word(k) for k in range(700)] + [trace.overflow_word(3)]
    board.trace_queue.extend(words)
    path = tmp_path / "capture.raw"
    result = hythe("trace", "capture", "--out", path, "--seconds", 5,
                   env=dict(os.environ, HYTHE_BOARD=str(board.path)))
    assert result.returncode == 0, result.stdout + result.stderr
    assert path.stat().st_size % 36 == 0
    assert runfolder.read_raw(path) == words
    assert board.entries("trace_read")[-1]["groups"] == 0


# =============================================================================
# Trace decode against a run folder
# =============================================================================
def test_decode_order_of_model_run(model_run):
    run = model_run("short")
    checks.check_run(run.folder, run.settings, None, lambda line: None)
    result = hythe("trace", "decode", run.folder / "trace.raw", "--run", run.folder,
                   "--expect-order")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "order     pass" in result.stdout


def test_decode_order_with_a_missing_insert(model_run, tmp_path):
    run = model_run("short")
    checks.check_run(run.folder, run.settings, None, lambda line: None)
    copy = tmp_path / "run"
    shutil.copytree(run.folder, copy)
    words = runfolder.read_raw(copy / "trace.raw")
    del words[[k for k, item in enumerate(words) if trace.split(item)[0] == TRACE_INSERT][7]]
    runfolder.write_raw(copy / "trace.raw", words)
    result = hythe("trace", "decode", copy / "trace.raw", "--run", copy, "--expect-order")
    assert result.returncode == 1
