# -----------------------------------------------------------------------------
# test_check_run.py : run checker against good and corrupted dumps
# -----------------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

import pytest

from hythe import trace
from hythe.casefile import load_case, write_dump
from hythe.constants import FLAG_LAST, PAGE_COLUMN_RESET, PAGE_DATA, PAGE_DICT, TRACE_INSERT
from hythe.emulate import emulate
from hythe.pages import (Request, append_fcs, check_reply_frame, decode_reply, encode_reply,
                         encode_request, receive_frame, decode_request, reply_frame,
                         request_frame)
from hythe.unifier import Unifier

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
CHECKER = ROOT / "tools" / "check_run.py"


def check(case, dump):
    result = subprocess.run([sys.executable, str(CHECKER), str(case), str(dump)],
                            capture_output=True, text=True, timeout=120)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines


def model_dump(case_folder, dump_folder, first_on_tie=0):
    replies, words, run = emulate(load_case(case_folder), first_on_tie)
    write_dump(dump_folder, replies, words, run)
    return dump_folder


def rewrite_reply(dump, port, number, edit):
    path = dump / f"port{port}.replies"
    lines = path.read_text().split()
    frame = bytes.fromhex(lines[number])
    payload, _ = check_reply_frame(frame, port)
    reply = decode_reply(payload)
    edit(reply)
    lines[number] = reply_frame(encode_reply(reply), port).hex()
    path.write_text("\n".join(lines) + "\n")


# =============================================================================
# Committed cases against their model dumps
# =============================================================================
@pytest.mark.parametrize("name", sorted(p.parent.name for p in CASES.glob("*/meta.json")))
def test_committed_case_passes_on_model_dump(name, tmp_path):
    code, lines = check(CASES / name, model_dump(CASES / name, tmp_path / name))
    assert code == 0, lines
    assert lines[-1].endswith(" 0 failed")


# =============================================================================
# Corrupted dumps
# =============================================================================
@pytest.fixture
def dump(tmp_path):
    return model_dump(CASES / "overlap", tmp_path / "overlap")


def expect_failure(dump, text, case="overlap"):
    code, lines = check(CASES / case, dump)
    assert code != 0
    assert any(text in line for line in lines), lines
    assert lines[-1].endswith("failed") and not lines[-1].endswith(" 0 failed")


def test_changed_code_fails(dump):
    rewrite_reply(dump, 0, 3, lambda r: r.codes.__setitem__(17, r.codes[17] ^ 1))
    expect_failure(dump, "codes differ")


def test_changed_status_fails(dump):
    rewrite_reply(dump, 1, 0, lambda r: setattr(r, "status", 4))
    expect_failure(dump, "status OUT_OF_RANGE (model OK)")


def test_bad_fcs_fails(dump):
    path = dump / "port1.replies"
    lines = path.read_text().split()
    lines[2] = lines[2][:-2] + ("00" if lines[2][-2:] != "00" else "11")
    path.write_text("\n".join(lines) + "\n")
    expect_failure(dump, "bad FCS")


def test_bad_ip_checksum_fails(dump):
    path = dump / "port0.replies"
    lines = path.read_text().split()
    frame = bytearray(bytes.fromhex(lines[0])[:-4])
    frame[24] ^= 0xFF
    lines[0] = append_fcs(frame).hex()
    path.write_text("\n".join(lines) + "\n")
    expect_failure(dump, "bad IPv4 checksum")


def test_missing_and_extra_replies_fail(dump):
    path = dump / "port0.replies"
    lines = path.read_text().split()
    path.write_text("\n".join(lines[:4] + lines[5:]) + "\n")
    expect_failure(dump, "no reply")
    path.write_text("\n".join(lines + lines[-1:]) + "\n")
    expect_failure(dump, "matches no request")


def test_changed_insert_word_fails(dump):
    words = trace.read_words_file(dump / "trace.words")
    index = [i for i, w in enumerate(words) if w >> 32 == TRACE_INSERT][40]
    words[index] ^= 1
    trace.write_words_file(dump / "trace.words", words)
    expect_failure(dump, "INSERT word")


def test_overflow_word_fails(dump):
    words = trace.read_words_file(dump / "trace.words")
    trace.write_words_file(dump / "trace.words", words[:10] + [trace.overflow_word(2)] + words[10:])
    expect_failure(dump, "OVERFLOW")


def test_incomplete_run_fails(dump):
    run = json.loads((dump / "run.json").read_text())
    run["completed"] = False
    (dump / "run.json").write_text(json.dumps(run))
    expect_failure(dump, "did not complete")


def test_unparsed_line_fails(dump):
    with open(dump / "trace.words", "a") as handle:
        handle.write("12345678\n")
    expect_failure(dump, "cannot read input")


def test_empty_dump_fails(dump):
    for name in ("port0.replies", "port1.replies", "trace.words"):
        (dump / name).write_text("")
    expect_failure(dump, "dump is empty")


def test_missing_dump_fails(tmp_path):
    expect_failure(tmp_path / "nothing", "cannot read input")
    (tmp_path / "partial").mkdir()
    expect_failure(tmp_path / "partial", "cannot read input")


def test_reply_longer_than_request_fails(tmp_path):
    dump = model_dump(CASES / "short_frames", tmp_path / "short")
    rewrite_reply(dump, 1, 0, lambda r: r.codes.extend([0] * 10))
    expect_failure(dump, "longer than the request", "short_frames")


def test_wrong_argument_count_fails():
    result = subprocess.run([sys.executable, str(CHECKER)], capture_output=True, text=True)
    assert result.returncode != 0


# =============================================================================
# Orders that hardware timing decides
# =============================================================================
def write_case(folder, frames, may_drop=None):
    folder.mkdir(parents=True)
    for port in (0, 1):
        lines = [f"frame {frame.hex()}" for frame in frames[port]]
        (folder / f"port{port}.frames").write_text("\n".join(lines) + "\n")
    meta = {"seed": 0, "description": "timing order", "ppm": {"0": 0, "1": 0},
            "expect_no_reply": {"0": [], "1": []}, "may_drop": may_drop or {}}
    (folder / "meta.json").write_text(json.dumps(meta))
    return folder


def run_steps(folder, frames, steps, dump_name):
    """Apply requests and port resets in a given order into a dump."""
    unifier = Unifier()
    replies = [[], []]
    for step in steps:
        if step[0] == "reset":
            unifier.port_reset(step[1])
            continue
        port, index = step
        request = decode_request(receive_frame(frames[port][index], port).payload)
        replies[port].append(reply_frame(encode_reply(unifier.handle(port, request)), port))
    dump = folder.parent / dump_name
    write_dump(dump, replies, unifier.trace, {"case": folder.name, "completed": True,
                                               "core_cycles": 1})
    return dump, replies


def test_column_reset_race_follows_the_trace(tmp_path):
    values = list(range(1000, 1100))
    frames = [[request_frame(encode_request(Request(PAGE_DICT, 1, 0, 0, 100, 200, 0, 0, values)), 0),
               request_frame(encode_request(Request(PAGE_DATA, 1, 0, 0, 3, 0, 0, 0, [0, 1, 2])), 0)],
              [request_frame(encode_request(Request(PAGE_COLUMN_RESET)), 1)]]
    case = write_case(tmp_path / "race", frames)
    early, replies = run_steps(case, frames, [(0, 0), (0, 1), (1, 0)], "early")
    late, replies_late = run_steps(case, frames, [(0, 0), (1, 0), (0, 1)], "late")
    assert decode_reply(check_reply_frame(replies[0][1], 0)[0]).status == 0x06
    assert decode_reply(check_reply_frame(replies_late[0][1], 0)[0]).status == 0x09
    assert check(case, early)[0] == 0
    assert check(case, late)[0] == 0
    (late / "trace.words").write_text((early / "trace.words").read_text())
    assert check(case, late)[0] != 0


def test_dispatch_order_comes_from_the_replies(tmp_path):
    values = list(range(7000, 7040))
    frames = [[request_frame(encode_request(Request(PAGE_DICT, 1, 0, 0, 40, 40, 0, FLAG_LAST,
                                                    values)), 0)],
              [request_frame(encode_request(Request(PAGE_DICT, 2, 0, 0, 40, 40, 0, FLAG_LAST,
                                                    values[::-1])), 1)]]
    case = write_case(tmp_path / "tie", frames)
    first = model_dump(case, tmp_path / "first", 0)
    second = model_dump(case, tmp_path / "second", 1)
    assert (first / "port1.replies").read_text() != (second / "port1.replies").read_text()
    assert check(case, first)[0] == 0
    assert check(case, second)[0] == 0


def test_port_reset_follows_the_trace(tmp_path):
    values = list(range(5000, 5300))
    dictionary = [Request(PAGE_DICT, 4, i, 100 * i, 100, 300, 0, FLAG_LAST if i == 2 else 0,
                          values[100 * i:100 * i + 100]) for i in range(3)]
    frames = [[request_frame(encode_request(r), 0) for r in dictionary]
              + [request_frame(encode_request(Request(PAGE_DATA, 4, 0, 0, 2, 0, 0, 0, [0, 1])), 0)],
              [request_frame(encode_request(Request(PAGE_DICT, 9, 0, 0, 50, 50, 0, FLAG_LAST,
                                                    values[:50])), 1)]]
    case = write_case(tmp_path / "reset", frames, {"0": [1, 2]})
    dump, replies = run_steps(case, frames, [(0, 0), (1, 0), ("reset", 0), (0, 3)], "dump")
    assert decode_reply(check_reply_frame(replies[0][1], 0)[0]).status == 0x08
    code, lines = check(case, dump)
    assert code == 0, lines

    words = [w for w in trace.read_words_file(dump / "trace.words") if w >> 32 != 5]
    trace.write_words_file(dump / "trace.words", words)
    assert check(case, dump)[0] != 0


def test_core_reset_epoch_restarts_the_model(tmp_path):
    values = list(range(9000, 9040))
    dictionary = [request_frame(encode_request(Request(PAGE_DICT, rg, 0, 0, 20, 20, 0, FLAG_LAST,
                                                       values[20 * k:20 * k + 20])), 0)
                  for k, rg in enumerate((1, 2))]
    page = request_frame(encode_request(Request(PAGE_DATA, 1, 0, 0, 3, 0, 0, 0, [0, 5, 19])), 0)
    other = request_frame(encode_request(Request(PAGE_DICT, 5, 0, 0, 20, 20, 0, FLAG_LAST,
                                                 values[20:])), 1)
    other_page = request_frame(encode_request(Request(PAGE_DATA, 5, 0, 0, 1, 0, 0, 0, [3])), 1)
    folder = tmp_path / "epoch"
    folder.mkdir()
    port0 = [dictionary[0], page, dictionary[1]]
    lines = [f"frame {f.hex()}" for f in port0] + ["marker 1", "hold 1"]
    lines += [f"frame {f.hex()}" for f in (dictionary[1], dictionary[0], page)]
    (folder / "port0.frames").write_text("\n".join(lines) + "\n")
    (folder / "port1.frames").write_text(f"hold 1\nframe {other.hex()}\nframe {other_page.hex()}\n")
    (folder / "meta.json").write_text(json.dumps({
        "seed": 0, "description": "core reset", "ppm": {"0": 0, "1": 0},
        "expect_no_reply": {"0": [], "1": []}}))

    def answer(unifier, port, frame):
        reply = unifier.handle(port, decode_request(receive_frame(frame, port).payload))
        return reply_frame(encode_reply(reply), port)

    before, after = Unifier(), Unifier()
    replies = [[answer(before, 0, port0[0]), answer(before, 0, port0[1])], []]
    answer(before, 0, port0[2])
    for frame in (dictionary[1], dictionary[0], page):
        replies[0].append(answer(after, 0, frame))
    replies[1] = [answer(after, 1, other), answer(after, 1, other_page)]
    words = before.trace + [trace.overflow_word(5)] + after.trace
    run = {"case": "epoch", "completed": True, "core_cycles": 1,
           "epoch": {"time_ns": 1, "replies": [2, 0], "trace_words": len(before.trace)}}
    dump = tmp_path / "dump"
    write_dump(dump, replies, words, run)
    code, lines = check(folder, dump)
    assert code == 0, lines

    run["epoch"]["trace_words"] = -1
    write_dump(dump, replies, words, run)
    assert check(folder, dump)[0] != 0


def test_port_reset_reaches_fragment_in_flight(tmp_path):
    values = list(range(6000, 6200))
    first = Request(PAGE_DICT, 4, 0, 0, 100, 200, 0, 0, values[:100])
    page = Request(PAGE_DATA, 4, 0, 0, 2, 0, 0, 0, [0, 1])
    frames = [[request_frame(encode_request(first), 0), request_frame(encode_request(page), 0)],
              []]
    case = write_case(tmp_path / "flight", frames)

    unifier = Unifier()
    reply = unifier.handle(0, first)
    unifier.port_reset(0)
    reply.status = unifier.ports[0].build.status
    assert reply.status == 0x08
    replies = [[reply_frame(encode_reply(reply), 0),
                reply_frame(encode_reply(unifier.handle(0, page)), 0)], []]
    dump = tmp_path / "dump"
    write_dump(dump, replies, unifier.trace, {"case": "flight", "completed": True,
                                              "core_cycles": 1})
    code, lines = check(case, dump)
    assert code == 0, lines
