# -----------------------------------------------------------------------------
# test_trace.py : trace words, readout groups and insertion order
# -----------------------------------------------------------------------------

import random

from hythe import trace
from hythe.constants import FLAG_LAST, PAGE_COLUMN_RESET, PAGE_DICT, TRACE_INSERT
from hythe.pages import Request
from hythe.unifier import Unifier


def test_word_round_trip():
    word = trace.dispatch_word(1, 1, 0xABC, 0x12345)
    assert word >> 32 == 1
    assert trace.decode_word(word).fields() == {"port": 1, "kind": 1, "fragment_index": 0xABC,
                                               "dispatch": 0x2345}
    word = trace.insert_word(4, 1, 4095, 0x3FFF)
    assert trace.decode_word(word).fields() == {"outcome": 4, "port": 1, "zero": 0,
                                               "local_index": 4095, "code": 0x3FFF}
    assert trace.decode_word(trace.row_group_word(1, 0x0A, 0x1234567)).fields() == {
        "port": 1, "status": 0x0A, "row_group": 0x234567}
    assert trace.decode_word(trace.data_page_word(0, 4, 77)).fields()["page_index"] == 77
    assert trace.decode_word(trace.error_word(4, (1 << 27) | (1 << 26))).fields() == {
        "source": 4, "detail": 0xC00_0000}


def test_groups_round_trip():
    rng = random.Random(14)
    for count in (0, 1, 7, 8, 9, 100):
        words = [trace.word(rng.randrange(1, 8), rng.getrandbits(32)) for _ in range(count)]
        readout = trace.pack_groups(words)
        assert len(readout) == 9 * ((count + 7) // 8)
        assert trace.unpack_groups(readout) == words
    readout = trace.pack_groups([trace.overflow_word(3)])
    assert readout[8] == 0x7 and readout[1:8] == [0] * 7


def test_trace_decodes_to_insertion_order():
    unifier = Unifier()
    rng = random.Random(15)
    values = [rng.getrandbits(64) for _ in range(30)]
    unifier.handle(0, Request(PAGE_DICT, 1, 0, 0, 20, 20, 0, FLAG_LAST, values[:20]))
    unifier.handle(1, Request(PAGE_DICT, 2, 0, 0, 20, 20, 0, FLAG_LAST, values[10:]))
    unifier.handle(1, Request(PAGE_COLUMN_RESET))
    unifier.handle(0, Request(PAGE_DICT, 3, 0, 0, 5, 5, 0, FLAG_LAST, values[25:]))

    words = trace.unpack_groups(trace.pack_groups(unifier.trace))
    inserts = [trace.decode_word(w).fields() for w in words if w >> 32 == TRACE_INSERT]
    decoded = [(f["outcome"], f["port"], f["local_index"], f["code"]) for f in inserts]
    expected = [(i.outcome, i.port, i.local_index, i.code) for i in unifier.insertions]
    assert decoded == expected
    assert [code for _, _, _, code in decoded] == (list(range(20)) + list(range(10, 20))
                                                   + list(range(20, 30)) + list(range(5)))
