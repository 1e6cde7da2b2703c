# -----------------------------------------------------------------------------
# test_trace_mask.py : trace source mask in the decoder and the run checker
# -----------------------------------------------------------------------------

import json
import shutil
from pathlib import Path

import pytest

import check_run
from hythe import trace
from hythe.casefile import load_case, write_dump
from hythe.constants import (TRACE_DATA_PAGE, TRACE_DISPATCH, TRACE_ERROR, TRACE_INSERT,
                             TRACE_TIMESTAMP)
from hythe.emulate import emulate

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"


# =============================================================================
# Decoder
# =============================================================================
def test_mask_bits_follow_trace_control():
    assert [trace.mask_bit(kind) for kind in trace.MASK_SOURCES] == list(range(6))
    assert trace.masked_sources(0x3E) == [TRACE_DISPATCH]
    assert trace.masked_sources(0x10) == [kind for kind in trace.MASK_SOURCES
                                         if kind != TRACE_ERROR]
    assert trace.source_enabled(trace.TRACE_SNAPSHOT, 0)
    assert trace.source_enabled(trace.TRACE_OVERFLOW, 0)
    assert trace.order_decodable(0x3C | 0x3) and not trace.order_decodable(0x3D)


def test_apply_mask_keeps_unmasked_words():
    words = [trace.dispatch_word(0, 0, 1, 2), trace.timestamp_word(5), trace.error_word(3, 0),
             trace.snapshot_word(0, 0, False, True)]
    assert trace.apply_mask(words, 0x10) == words[2:]
    assert trace.apply_mask(words, 0x3F) == words


def test_overflow_stands_for_its_count():
    words = [trace.timestamp_word(1), trace.overflow_word(4), trace.insert_word(1, 0, 0, 0),
             trace.timestamp_word(2)]
    assert trace.produced_positions(words) == [0, 1, 5, 6]


def test_word_after_the_mask_is_found():
    words = [trace.insert_word(1, 0, 0, 0), trace.overflow_word(3), trace.insert_word(1, 0, 1, 1),
             trace.insert_word(1, 0, 2, 2)]
    # mask from produced word 4 on: the loss covers 1 to 3, so the INSERT at 4 is masked
    assert [item[0] for item in trace.mask_violations(words, [(4, 0x3D)])] == [2, 3]
    assert trace.mask_violations(words, [(4, 0x3D), (5, 0x3F)])[0][:2] == (2, 4)
    assert trace.mask_violations(words, [(6, 0x3D)]) == []


def test_subsequence():
    assert trace.is_subsequence([2, 4], [1, 2, 3, 4])
    assert trace.is_subsequence([], [1])
    assert not trace.is_subsequence([4, 2], [1, 2, 3, 4])
    assert not trace.is_subsequence([5], [1, 2])


# =============================================================================
# Checker on a dump laid out as the testbench writes it
# =============================================================================
def copy_case(name, tmp_path, **meta_changes):
    folder = tmp_path / "case" / name
    shutil.copytree(CASES / name, folder)
    meta = json.loads((folder / "meta.json").read_text())
    for key, value in meta_changes.items():
        if value is None:
            meta.pop(key, None)
        else:
            meta[key] = value
    (folder / "meta.json").write_text(json.dumps(meta))
    return folder


def bench_dump(case_folder, dump_folder, changes=None):
    """The model's replies and trace with the records of a testbench run
    whose masks all applied before the first word."""
    case = load_case(case_folder)
    replies, words, run = emulate(case)
    run = {"case": case.name, "completed": True, "core_cycles": run["core_cycles"],
           "error_sources": {}, "scoreboard_reads": 0,
           "registers": {"trace_dropped": 0, "ecc_corrected": 0, "ecc_uncorrectable": 0}}
    write_dump(dump_folder, replies, words, run)
    masks = case.meta.get("trace_mask", [trace.MASK_ALL])[1:]
    if changes is None:
        changes = [{"clock": 10 + number, "produced": 0, "mask": mask}
                   for number, mask in enumerate(masks)]
    produced = {trace.TYPE_NAMES[kind]: sum(1 for item in words if item >> 32 == kind)
                for kind in trace.MASK_SOURCES}
    produced["SNAPSHOT"] = 0
    record = {"events_made": len(words), "produced": produced, "mask_changes": changes}
    (Path(dump_folder) / "trace_count.json").write_text(json.dumps(record))
    return Path(dump_folder)


def run_check(case, dump, capsys):
    results = check_run.check(case, dump)
    lines = capsys.readouterr().out.splitlines()
    return results, lines


def expect_pass(case, dump, capsys):
    results, lines = run_check(case, dump, capsys)
    assert results.failed == 0, lines
    return lines


def expect_fail(case, dump, text, capsys):
    results, lines = run_check(case, dump, capsys)
    assert results.failed > 0
    assert any(line.startswith("FAIL") and text in line for line in lines), lines
    return lines


@pytest.fixture
def error_only(tmp_path):
    case = CASES / "top_mask_error_only"
    return case, bench_dump(case, tmp_path / "dump")


def test_error_only_dump_passes(error_only, capsys):
    lines = expect_pass(*error_only, capsys)
    assert any("insertion order check not run" in line for line in lines)


def test_word_of_masked_source_fails(error_only, capsys):
    case, dump = error_only
    words = trace.read_words_file(dump / "trace.words")
    trace.write_words_file(dump / "trace.words", words[:3] + [trace.timestamp_word(77)] + words[3:])
    record = json.loads((dump / "trace_count.json").read_text())
    record["events_made"] += 1
    record["produced"]["TIMESTAMP"] += 1
    (dump / "trace_count.json").write_text(json.dumps(record))
    expect_fail(case, dump, "trace mask: 1 words of masked sources, first TIMESTAMP", capsys)


def test_undeclared_mask_fails(error_only, capsys):
    case, dump = error_only
    record = json.loads((dump / "trace_count.json").read_text())
    record["mask_changes"].append({"clock": 500, "produced": 2, "mask": 0x30})
    (dump / "trace_count.json").write_text(json.dumps(record))
    expect_fail(case, dump, "the testbench saw the masks [0x3f, 0x10, 0x30] applied", capsys)


def test_produced_count_of_a_source_fails(error_only, capsys):
    case, dump = error_only
    record = json.loads((dump / "trace_count.json").read_text())
    record["produced"]["ERROR"] += 1
    record["produced"]["INSERT"] -= 1
    (dump / "trace_count.json").write_text(json.dumps(record))
    expect_fail(case, dump, "trace sources: INSERT -1 produced, 0 read; ERROR", capsys)


def test_masked_word_counted_as_produced_fails(error_only, capsys):
    case, dump = error_only
    record = json.loads((dump / "trace_count.json").read_text())
    record["events_made"] += 1
    (dump / "trace_count.json").write_text(json.dumps(record))
    expect_fail(case, dump, "trace loss:", capsys)


def test_masked_loss_stays_exact(error_only, capsys):
    # Three ERROR words lost and counted, with the mask change inside the loss.
    case, dump = error_only
    words = trace.read_words_file(dump / "trace.words")
    words = words[:2] + [trace.overflow_word(3)] + words[5:]
    trace.write_words_file(dump / "trace.words", words)
    run = json.loads((dump / "run.json").read_text())
    run["registers"]["trace_dropped"] = 3
    (dump / "run.json").write_text(json.dumps(run))
    record = json.loads((dump / "trace_count.json").read_text())
    record["mask_changes"] = [{"clock": 10, "produced": 3, "mask": 0x10}]
    (dump / "trace_count.json").write_text(json.dumps(record))
    # The trace itself now misses words, so only the loss and mask checks must hold.
    results, lines = run_check(case, dump, capsys)
    assert not [line for line in lines if line.startswith("FAIL trace ")
                and ("loss" in line or "mask" in line or "sources" in line)], lines
    assert any("NOTE trace sources: words were lost" in line for line in lines)

    record["events_made"] -= 1
    (dump / "trace_count.json").write_text(json.dumps(record))
    expect_fail(case, dump, "trace loss:", capsys)


def test_order_check_expected_with_insert_masked_fails(tmp_path, capsys):
    case = copy_case("top_mask_error_only", tmp_path, order_check=None)
    dump = bench_dump(case, tmp_path / "dump")
    expect_fail(case, dump, "insertion order: cannot be checked", capsys)


def test_model_dump_without_order_check_declared_fails(tmp_path, capsys):
    case = copy_case("top_mask_order", tmp_path, order_check=None)
    dump = tmp_path / "dump"
    replies, words, run = emulate(load_case(case))
    write_dump(dump, replies, words, run)
    expect_fail(case, dump, "insertion order: cannot be checked", capsys)


def test_order_check_dropped_without_mask_fails(tmp_path, capsys):
    case = copy_case("overlap", tmp_path, order_check=False)
    dump = bench_dump(case, tmp_path / "dump")
    expect_fail(case, dump, "order_check is false, but no mask", capsys)


def test_declared_mask_without_record_fails(error_only, capsys):
    case, dump = error_only
    record = json.loads((dump / "trace_count.json").read_text())
    del record["mask_changes"]
    (dump / "trace_count.json").write_text(json.dumps(record))
    expect_fail(case, dump, "meta.json declares a mask, but trace_count.json has no", capsys)


@pytest.mark.parametrize("masks, text", [([0x3F, 0x40], "must list masks of 0 to 0x3f"),
                                         ([0x10], "must begin with 0x3f")])
def test_bad_declared_mask_fails(tmp_path, capsys, masks, text):
    case = copy_case("top_mask_error_only", tmp_path, trace_mask=masks)
    dump = bench_dump(case, tmp_path / "dump", changes=[])
    expect_fail(case, dump, text, capsys)


def test_source_masked_in_part_keeps_model_order(tmp_path, capsys):
    case = CASES / "top_mask_each"
    dump = bench_dump(case, tmp_path / "dump", changes=[])
    record = json.loads((dump / "trace_count.json").read_text())
    record["mask_changes"] = [{"clock": 1, "produced": 0, "mask": 0x37},
                              {"clock": 2, "produced": 0, "mask": 0x3F}]
    (dump / "trace_count.json").write_text(json.dumps(record))
    case = copy_case("top_mask_each", tmp_path, trace_mask=[0x3F, 0x37, 0x3F])
    expect_pass(case, dump, capsys)

    words = trace.read_words_file(dump / "trace.words")
    pages = [index for index, item in enumerate(words) if item >> 32 == TRACE_DATA_PAGE
             and (item >> 31) & 1 == 0]
    words[pages[0]], words[pages[1]] = words[pages[1]], words[pages[0]]
    trace.write_words_file(dump / "trace.words", words)
    expect_fail(case, dump, "DATA_PAGE words of a source masked in part of the run", capsys)


def test_insert_masked_in_part_is_a_subsequence(tmp_path, capsys):
    case = copy_case("top_mask_order", tmp_path, trace_mask=[0x3F, 0x3D, 0x3F])
    dump = bench_dump(case, tmp_path / "dump",
                          changes=[{"clock": 1, "produced": 0, "mask": 0x3D},
                                   {"clock": 2, "produced": 0, "mask": 0x3F}])
    words = trace.read_words_file(dump / "trace.words")
    inserts = [index for index, item in enumerate(words) if item >> 32 == TRACE_INSERT]
    kept = [item for index, item in enumerate(words) if index not in inserts[5:9]]
    trace.write_words_file(dump / "trace.words", kept)
    record = json.loads((dump / "trace_count.json").read_text())
    record["events_made"] -= 4
    record["produced"]["INSERT"] -= 4
    (dump / "trace_count.json").write_text(json.dumps(record))
    expect_pass(case, dump, capsys)

    kept[inserts[2]] ^= 1
    trace.write_words_file(dump / "trace.words", kept)
    expect_fail(case, dump, "INSERT words of a source masked in part of the run", capsys)


def test_timestamp_words_only_count_when_produced(error_only, capsys):
    case, dump = error_only
    record = json.loads((dump / "trace_count.json").read_text())
    assert record["produced"]["TIMESTAMP"] == 0
    assert all(item >> 32 != TRACE_TIMESTAMP
               for item in trace.read_words_file(dump / "trace.words"))
