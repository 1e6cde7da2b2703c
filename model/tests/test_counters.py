# -----------------------------------------------------------------------------
# test_counters.py : counter prediction, snapshot decode and counter checks
# -----------------------------------------------------------------------------

import contextlib
import io
import json
import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

import check_run
import gen_cases
from hythe import counters, trace
from hythe.casefile import load_case, write_dump
from hythe.constants import (COUNTER_CHAIN_LONGEST, COUNTER_CHAIN_READS, COUNTER_CONFLICTS,
                             COUNTER_MAX, COUNTER_READS_SERVED, FLAG_LAST, OUTCOME_ECC_ERROR,
                             PAGE_DATA, PAGE_DICT, TRACE_COUNT_LOW, TRACE_INSERT,
                             TRACE_SNAPSHOT)
from hythe.emulate import emulate
from hythe.hashing import bucket_values
from hythe.pages import (Request, decode_request, encode_reply, encode_request, receive_frame,
                         reply_frame, request_frame)
from hythe.table import HashTable
from hythe.unifier import Unifier

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
CASE = CASES / "top_ecc_inject"
FIXTURE = CASES / "counters" / "top_ecc_inject"
CHECKER = ROOT / "tools" / "check_run.py"

READS_SERVED_BANK0 = counters.bank_code(0, COUNTER_READS_SERVED)


def model_run(name):
    unifier = Unifier()
    emulate(load_case(CASES / name), unifier=unifier)
    return unifier


def check(dump, case=CASE):
    """The checker run in this process, as its command line would end."""
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        results = check_run.check(str(case), str(dump))
    lines = output.getvalue().splitlines()
    lines.append(f"{results.passed} passed, {results.failed} failed")
    return (1 if results.failed or not results.passed else 0), lines


def passes(dump, case=CASE):
    code, lines = check(dump, case)
    assert code == 0 and lines[-1].endswith(" 0 failed"), lines
    return lines


def fails_with(dump, text, case=CASE):
    code, lines = check(dump, case)
    assert code != 0, lines
    assert not lines[-1].endswith(" 0 failed"), lines
    assert any(text in line for line in lines if line.startswith("FAIL")), lines
    return lines


@pytest.fixture
def dump(tmp_path):
    shutil.copytree(FIXTURE, tmp_path / "dump")
    return tmp_path / "dump"


def edited(tmp_path, edit):
    return gen_cases.write_counter_fixture(tmp_path / "edited", edit)


def load_record(dump):
    return json.loads((dump / "counters.json").read_text())


def save_record(dump, record):
    (dump / "counters.json").write_text(json.dumps(record))


def words_of(dump):
    return trace.read_words_file(dump / "trace.words")


def snapshot_positions(words):
    return [index for index, item in enumerate(words) if item >> 32 == TRACE_SNAPSHOT]


# =============================================================================
# Codes and prediction
# =============================================================================
def test_codes_follow_units_and_numbers():
    assert len(counters.CODES) == 148
    assert counters.CODES[:11] == tuple(range(11))
    assert counters.CODES[44] == 64 and counters.CODES[-1] == 11 * 16 + 12
    assert counters.describe(64 + 9) == "bank 0 CHAIN_LONGEST (code 73)"
    assert counters.describe(3 * 16 + 10) == "lane 3 CONFLICTS (code 58)"


def test_chain_bins():
    lengths = [0, 1, 2, 3, 4, 5, 7, 8, 15, 16, 16384]
    assert [counters.chain_bin(n) for n in lengths] == [0, 1, 2, 3, 4, 5, 5, 6, 6, 7, 7]


def test_one_bucket_counts_in_its_bank_only():
    unifier = model_run("one_bucket")
    walks = counters.walks_of(unifier)
    predicted, totals = counters.bank_chain_counters(walks)
    bank = 0x0ABC % 8
    assert {item for item, value in predicted.items() if value} <= {
        counters.bank_code(bank, number) for number in counters.CHAIN_COUNTERS}
    assert predicted[counters.bank_code(bank, COUNTER_CHAIN_READS)] == unifier.table.walk_steps
    assert predicted[counters.bank_code(bank, COUNTER_CHAIN_LONGEST)] == max(n for _, n in walks)
    assert sum(totals[number] for number in range(8)) == len(walks)


def test_ecc_inject_prediction_is_sensible():
    unifier = model_run("top_ecc_inject")
    walks = counters.walks_of(unifier)
    predicted, totals = counters.bank_chain_counters(walks)

    # one walk for every INSERT word, and every entry read counted once
    assert len(walks) == sum(1 for w in unifier.trace if w >> 32 == TRACE_INSERT) == 351
    assert sum(totals[number] for number in range(8)) == len(walks)
    assert totals[COUNTER_CHAIN_READS] == unifier.table.walk_steps

    # the walks that meet the double-bit error read one entry, and count in
    # the bank of their bucket head, not in the bank of the broken entry
    failed = [item for item in unifier.insertions if item.outcome == OUTCOME_ECC_ERROR]
    assert len(failed) == 4 and {item.entry_reads for item in failed} == {1}
    head_banks = {item.bucket % 8 for item in failed}
    broken_banks = {bank for state, bank, _, _ in unifier.table.ecc_events
                    if state == "uncorrectable"}
    assert head_banks == {3} and broken_banks == {0}
    assert predicted[counters.bank_code(3, 1)] >= 4


def test_walk_limit_counts_the_limit():
    table = HashTable(walk_limit=3)
    values = bucket_values(77, 5, seed=3)
    results = [table.lookup_or_insert(value) for value in values]
    assert [r.entry_reads for r in results] == [0, 1, 2, 3, 3]
    predicted, totals = counters.bank_chain_counters([(r.bucket, r.entry_reads) for r in results])
    assert totals[COUNTER_CHAIN_LONGEST] == 3 and totals[COUNTER_CHAIN_READS] == 9


def test_uncorrectable_head_counts_no_entry():
    table = HashTable()
    value = bucket_values(300, 1, seed=4)[0]
    table.lookup_or_insert(value)
    table.heads[300] ^= 0b11
    result = table.lookup_or_insert(value)
    assert result.outcome == OUTCOME_ECC_ERROR and result.entry_reads == 0


# =============================================================================
# Snapshot decode
# =============================================================================
def sample_counts(seed=1):
    rng = random.Random(seed)
    return {item: rng.getrandbits(rng.choice((8, 30, 48))) for item in counters.CODES}


def test_snapshot_round_trip_between_other_words():
    counts = sample_counts()
    counts[counters.CODES[5]] = COUNTER_MAX
    words = trace.snapshot_words(4095, 70000, True, False, counts)
    assert len(words) == 297
    assert trace.decode_word(words[0]).fields() == {"number": 4095, "skipped": 0xFFFF, "zero": 0,
                                                   "requested": 1, "cleared": 0}
    rng = random.Random(2)
    mixed = []
    for item in words:
        mixed += [trace.insert_word(1, 0, 5, 9)] * rng.randrange(3) + [item]
    stream = trace.decode_snapshots(mixed)
    assert not stream.problems and not stream.stray
    (snapshot,) = stream.snapshots
    assert snapshot.complete and snapshot.counts == counts
    assert (snapshot.number, snapshot.skipped, snapshot.requested) == (4095, 0xFFFF, True)


def test_stopped_send_is_incomplete_without_a_problem():
    words = trace.snapshot_words(0, 0, False, True, sample_counts())
    stream = trace.decode_snapshots(words[:101] + trace.snapshot_words(1, 1, True, False,
                                                                       sample_counts(2)))
    assert not stream.problems
    first, second = stream.snapshots
    assert len(first.counts) == 50 and first.lost_at is None and second.complete


def test_overflow_ends_the_counters_of_a_snapshot():
    words = trace.snapshot_words(0, 0, False, True, sample_counts())
    stream = trace.decode_snapshots(words[:21] + [trace.overflow_word(7)] + words[40:])
    (snapshot,) = stream.snapshots
    assert not stream.problems and snapshot.lost_at == 21 and len(snapshot.counts) == 10
    assert len(stream.stray) == 297 - 40 and stream.stray[0] == (22, 21)


def test_decode_problems():
    words = trace.snapshot_words(0, 0, False, True, sample_counts())
    gap = trace.decode_snapshots(words[:11] + words[13:])
    assert any("where code 5 is next" in text for text in gap.problems)
    missing_high = trace.decode_snapshots(words[:12] + words[13:])
    assert any("without its HIGH word" in text for text in missing_high.problems)
    bad_code = trace.decode_snapshots(words[:1] + [trace.word(TRACE_COUNT_LOW, 11 << 24)])
    assert any("names no counter" in text for text in bad_code.problems)
    reserved = trace.decode_snapshots([words[0] | 0x4] + words[1:])
    assert any("bits 3:2" in text for text in reserved.problems)
    stray = trace.decode_snapshots(words[1:3] + words)
    assert stray.stray == [(0, None), (1, None)] and not stray.problems


# =============================================================================
# Existing trace checks with snapshot words interleaved
# =============================================================================
def interleave(words, rng, snapshots=3):
    """Snapshots started at random points of a trace, their words spread
    over the words that follow, up to three after each."""
    starts = sorted(rng.sample(range(len(words)), snapshots))
    out, queue = [], []
    for index, item in enumerate(words):
        if index in starts:
            number = starts.index(index)
            queue += trace.snapshot_words(number, 0, False, number == 0, sample_counts(number))
        out.append(item)
        for _ in range(rng.randrange(4)):
            if queue:
                out.append(queue.pop(0))
    return out + queue


def test_insert_order_decodes_with_snapshots_anywhere(tmp_path):
    replies, words, run = emulate(load_case(CASES / "overlap"))
    mixed = interleave(words, random.Random(5))
    assert len(mixed) == len(words) + 3 * 297
    write_dump(tmp_path / "good", replies, mixed, run)
    passes(tmp_path / "good", CASES / "overlap")

    index = [i for i, w in enumerate(mixed) if w >> 32 == TRACE_INSERT][30]
    mixed[index] ^= 1 << 14
    write_dump(tmp_path / "bad", replies, mixed, run)
    fails_with(tmp_path / "bad", "INSERT words differ", CASES / "overlap")


def test_split_run_decodes_with_snapshots_anywhere(tmp_path):
    """A core reset splits the run, and both halves carry snapshot words."""
    values = list(range(9000, 9300))
    dictionary = [Request(PAGE_DICT, rg, 0, 0, 100, 100, 0, FLAG_LAST,
                          values[100 * k:100 * k + 100]) for k, rg in enumerate((1, 2, 3))]
    page = Request(PAGE_DATA, 1, 0, 0, 3, 0, 0, 0, [0, 5, 19])
    frames = [request_frame(encode_request(r), 0) for r in dictionary + [page]]
    folder = tmp_path / "epoch"
    folder.mkdir()
    lines = [f"frame {f.hex()}" for f in frames[:2]] + ["marker 1", "hold 1"]
    lines += [f"frame {f.hex()}" for f in (frames[2], frames[0], frames[3])]
    (folder / "port0.frames").write_text("\n".join(lines) + "\n")
    (folder / "port1.frames").write_text("")
    (folder / "meta.json").write_text(json.dumps({
        "seed": 0, "description": "core reset", "ppm": {"0": 0, "1": 0},
        "expect_no_reply": {"0": [], "1": []}}))

    replies = [[], []]
    halves = []
    for part in ((0, 1), (2, 0, 3)):
        unifier = Unifier()
        for index in part:
            reply = unifier.handle(0, decode_request(receive_frame(frames[index], 0).payload))
            replies[0].append(reply_frame(encode_reply(reply), 0))
        halves.append(interleave(unifier.trace, random.Random(len(part)), snapshots=1))
    words = halves[0] + [trace.overflow_word(3)] + halves[1]
    run = {"case": "epoch", "completed": True, "core_cycles": 1,
           "epoch": {"time_ns": 1, "replies": [2, 0], "trace_words": len(halves[0])}}
    write_dump(tmp_path / "dump", replies, words, run)
    passes(tmp_path / "dump", folder)

    wrong = [w ^ 1 if w >> 32 == TRACE_INSERT else w for w in halves[1]]
    write_dump(tmp_path / "bad", replies, halves[0] + [trace.overflow_word(3)] + wrong, run)
    fails_with(tmp_path / "bad", "INSERT words differ", folder)

def test_snapshot_words_count_as_produced_words(dump):
    passes(dump)
    made = json.loads((dump / "trace_count.json").read_text())["events_made"]
    snapshot_words = sum(1 for w in words_of(dump) if 0x9 <= w >> 32 <= 0xB)
    (dump / "trace_count.json").write_text(json.dumps({"events_made": made - snapshot_words}))
    fails_with(dump, "trace loss")


# =============================================================================
# counters.json
# =============================================================================
def test_fixture_is_the_generator_output(tmp_path):
    made = gen_cases.write_counter_fixture(tmp_path / "made")
    names = sorted(p.name for p in FIXTURE.iterdir())
    assert names == sorted(p.name for p in made.iterdir())
    for name in names:
        assert (made / name).read_bytes() == (FIXTURE / name).read_bytes(), name


def test_fixture_passes_every_counter_check(dump):
    lines = passes(dump)
    assert not any(line.startswith("NOTE counters") for line in lines), lines
    result = subprocess.run([sys.executable, str(CHECKER), str(CASE), str(dump)],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0 and result.stdout.splitlines()[-1] == lines[-1]
    model_only = dump.parent / "model"
    replies, words, run = emulate(load_case(CASE))
    write_dump(model_only, replies, words, run)
    assert any("counters not checked" in line for line in passes(model_only))


def test_missing_counters_file_fails(dump):
    (dump / "counters.json").unlink()
    fails_with(dump, "counters.json is missing")


def test_build_without_internals_is_noted(dump):
    (dump / "counters.json").unlink()
    run = json.loads((dump / "run.json").read_text())
    run["scoreboard_reads"] = 0
    (dump / "run.json").write_text(json.dumps(run))
    lines = passes(dump)
    assert any("counters not checked: the build has no design internals" in line
               for line in lines), lines


def test_unparsed_counters_file_fails(dump):
    (dump / "counters.json").write_text('{"latency": 5,')
    fails_with(dump, "counters.json cannot be used")


@pytest.mark.parametrize("change, text", [
    (lambda r: r.pop("snapshots"), "has no 'snapshots'"),
    (lambda r: r.pop("model_chain"), "has no 'model_chain'"),
    (lambda r: r["register_reads"].pop("75"), "register_reads lacks 1 counters"),
    (lambda r: r["final_counts"].update({"11": 0}), "'11', which is no counter code"),
    (lambda r: r["register_reads"].update({"3": -1}), "register_reads 3 is -1"),
    (lambda r: r.update(latency=4), "latency is 4"),
    (lambda r: r["snapshots"][1].pop("cleared"), "snapshots[1] has no 'cleared'"),
    (lambda r: r["snapshots"][0]["counts"].pop("0"), "snapshots[0] counts lacks 1"),
    (lambda r: r["snapshots"][0].update(requested=1), "requested is not true or false"),
])
def test_bad_counters_record_fails(dump, change, text):
    record = load_record(dump)
    change(record)
    save_record(dump, record)
    fails_with(dump, text)


# =============================================================================
# (a) Snapshots against the testbench records
# =============================================================================
def test_changed_snapshot_counter_fails(dump):
    words = words_of(dump)
    second = snapshot_positions(words)[1]
    low = next(i for i in range(second, len(words)) if words[i] >> 32 == TRACE_COUNT_LOW)
    words[low] ^= 1
    trace.write_words_file(dump / "trace.words", words)
    fails_with(dump, "snapshot 1 (trace word")
    fails_with(dump, "1 of 148 counters differ from the record")


def test_changed_snapshot_header_fails(dump):
    record = load_record(dump)
    record["snapshots"][1]["skipped"] = 2
    save_record(dump, record)
    fails_with(dump, "header differs from the record of clock")


def test_snapshot_without_record_fails(dump):
    record = load_record(dump)
    del record["snapshots"][1]
    save_record(dump, record)
    fails_with(dump, "snapshot 1 (trace word")
    fails_with(dump, "has no testbench record")


def test_record_without_snapshot_fails(dump):
    record = load_record(dump)
    extra = dict(record["snapshots"][1], number=2, clock=9)
    record["snapshots"].insert(2, extra)
    record["snapshots"][3]["number"] = 3
    save_record(dump, record)
    words = words_of(dump)
    last = snapshot_positions(words)[-1]
    words[last] = trace.snapshot_word(3, 0, True, False)
    trace.write_words_file(dump / "trace.words", words)
    fails_with(dump, "snapshot 2 of clock 9 has no SNAPSHOT word in the trace")


def test_counter_lost_to_overflow_fails(dump):
    words = words_of(dump)
    second = snapshot_positions(words)[1]
    low = [i for i in range(second, len(words)) if words[i] >> 32 == TRACE_COUNT_LOW][60]
    words[low:low + 2] = [trace.overflow_word(2)]
    trace.write_words_file(dump / "trace.words", words)
    lines = fails_with(dump, "counters lost to the OVERFLOW word")
    assert any("counter words belong to no snapshot" in line for line in lines)


def test_silent_gap_in_a_snapshot_fails(dump):
    words = words_of(dump)
    second = snapshot_positions(words)[1]
    low = [i for i in range(second, len(words)) if words[i] >> 32 == TRACE_COUNT_LOW][60]
    del words[low:low + 2]
    trace.write_words_file(dump / "trace.words", words)
    fails_with(dump, "is next")


def unit_check(record, words, split_words=None, halves=None):
    results = check_run.Results()
    events = [trace.decode_word(w) for w in words]
    check_run.check_counters(record, words, events, halves or [Unifier()], split_words, results)
    return results


def parsed_fixture():
    return check_run.parse_counter_record(load_record(FIXTURE)), words_of(FIXTURE)


def test_loss_before_a_core_reset_is_allowed(capsys):
    record, words = parsed_fixture()
    record["model_chain"] = False
    first, second, last = snapshot_positions(words)

    # snapshot 1 loses its header, so its counter words are stray
    lossy = words[:second] + [trace.overflow_word(1)] + words[second + 1:]
    assert unit_check(record, lossy).failed == 2
    out = capsys.readouterr().out
    assert "has no SNAPSHOT word" in out and "belong to no snapshot" in out

    # allowed anywhere before the split
    results = unit_check(record, lossy, split_words=second + 1)
    assert results.failed == 0, capsys.readouterr().out

    # after the split, allowed only ahead of the first DISPATCH word
    assert any(w >> 32 == 0x1 for w in words[first:second])
    assert unit_check(record, lossy, split_words=first).failed == 2
    assert unit_check(record, lossy, split_words=second).failed == 0


# =============================================================================
# (b) Last snapshot and (c) testbench counts
# =============================================================================
def test_last_snapshot_against_register_reads(dump):
    record = load_record(dump)
    for key in ("register_reads", "final_counts"):
        record[key][str(READS_SERVED_BANK0)] += 1
    save_record(dump, record)
    lines = fails_with(dump, "last snapshot 2 differs from the register reads in 1 counters")
    assert sum(line.startswith("FAIL") for line in lines) == 1, lines


def test_last_snapshot_must_be_complete(dump):
    words = words_of(dump)
    trace.write_words_file(dump / "trace.words", words[:-4])
    made = json.loads((dump / "trace_count.json").read_text())["events_made"]
    (dump / "trace_count.json").write_text(json.dumps({"events_made": made - 4}))
    fails_with(dump, "last snapshot 2 lacks 2 counters")


def test_trace_without_snapshots_fails(dump):
    words = [w for w in words_of(dump) if not 0x9 <= w >> 32 <= 0xB]
    trace.write_words_file(dump / "trace.words", words)
    (dump / "trace_count.json").write_text(json.dumps({"events_made": len(words)}))
    lines = fails_with(dump, "the trace holds no snapshot")
    assert sum("has no SNAPSHOT word" in line for line in lines) == 3, lines


def test_register_reads_against_testbench_counts(dump):
    record = load_record(dump)
    record["final_counts"][str(READS_SERVED_BANK0)] += 1
    save_record(dump, record)
    lines = fails_with(dump, "1 register reads differ from the testbench's counts")
    assert sum(line.startswith("FAIL") for line in lines) == 1, lines


# =============================================================================
# (d) Lane and bank sums
# =============================================================================
def lane_conflicts(value=None, step=0):
    def edit(counts):
        item = counters.lane_code(0, COUNTER_CONFLICTS)
        counts[item] = value if value is not None else counts[item] + step
    return edit


def test_lane_sum_differs_fails(tmp_path):
    lines = fails_with(edited(tmp_path, lane_conflicts(step=1)),
                       "CONFLICTS of the lanes adds up to")
    assert any("register reads" in line for line in lines)
    assert any("snapshot 0 (trace word" in line for line in lines)


def test_saturated_sum_is_skipped(tmp_path):
    lines = passes(edited(tmp_path, lane_conflicts(value=COUNTER_MAX)))
    notes = [line for line in lines if "CONFLICTS sums not compared, a value is saturated" in line]
    assert len(notes) == 4, lines


def test_longest_chain_differs_fails(tmp_path):
    def edit(counts):
        counts[counters.lane_code(1, COUNTER_CHAIN_LONGEST)] += 5
    fails_with(edited(tmp_path, edit), "longest chain")


def test_unit_sums_direct(capsys):
    counts = {item: 0 for item in counters.CODES}
    counts[counters.lane_code(2, 3)] = counts[counters.bank_code(7, 3)] = 9
    counts[counters.lane_code(2, COUNTER_CHAIN_LONGEST)] = 3
    counts[counters.bank_code(5, COUNTER_CHAIN_LONGEST)] = 3
    results = check_run.Results()
    check_run.check_unit_sums(counts, "direct", results)
    assert results.failed == 0
    counts[counters.bank_code(5, COUNTER_CHAIN_LONGEST)] = 1 << 15
    results = check_run.Results()
    check_run.check_unit_sums(counts, "direct", results)
    assert results.failed == 2 and "wider than 15 bits" in capsys.readouterr().out


# =============================================================================
# (e) Bank chain counters against the model
# =============================================================================
def moved_walk(counts):
    """One walk moved from bin 0 to bin 1 in lane 0 and bank 3, so every
    sum still agrees."""
    for item in (counters.lane_code(0, 0), counters.bank_code(3, 0)):
        counts[item] -= 1
        counts[item + 1] += 1


def test_bank_chain_counter_differs_from_model(tmp_path):
    lines = fails_with(edited(tmp_path, moved_walk), "bank chain counters differ from the model")
    assert any("bank 3 CHAIN_BIN0 (code 112)" in line for line in lines)
    assert any("lane CHAIN_BIN1 total" in line for line in lines)
    assert not any("adds up" in line for line in lines)


def test_model_comparison_off_by_record(tmp_path):
    dump = edited(tmp_path, moved_walk)
    record = load_record(dump)
    record["model_chain"] = False
    save_record(dump, record)
    lines = passes(dump)
    assert any("model_chain false" in line for line in lines)


def test_model_chain_with_walks_before_a_core_reset_fails(capsys):
    record, words = parsed_fixture()
    before = model_run("short_frames")
    after = model_run("top_ecc_inject")
    results = unit_check(record, words, split_words=0, halves=[before, after])
    assert results.failed == 1
    assert "80 walks came before the core reset" in capsys.readouterr().out
    assert unit_check(record, words, split_words=0, halves=[Unifier(), after]).failed == 0

