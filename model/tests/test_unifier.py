# -----------------------------------------------------------------------------
# test_unifier.py : row-group records and every status code
# -----------------------------------------------------------------------------

import random

import pytest

from hythe.constants import (CODE_NONE, FLAG_LAST, PAGE_COLUMN_RESET, PAGE_DATA, PAGE_DICT,
                             STATUS_BAD_PAGE, STATUS_COLUMN_RESET, STATUS_DICT_INCOMPLETE,
                             STATUS_ECC_ERROR, STATUS_FRAGMENT_GAP, STATUS_NO_REMAP, STATUS_OK,
                             STATUS_OUT_OF_RANGE, STATUS_PORT_RESET, STATUS_TABLE_FULL,
                             STATUS_WALK_LIMIT, TABLE_SLOTS)
from hythe.hashing import bucket_values
from hythe.pages import Request, decode_request, encode_request
from hythe.unifier import Unifier

RNG = random.Random(10)


def fragment(row_group, index, first, values, size, last=False):
    return Request(PAGE_DICT, row_group, index, first, len(values), size, 0,
                   FLAG_LAST if last else 0, list(values))


def data(row_group, codes, index=0):
    return Request(PAGE_DATA, row_group, index, 0, len(codes), 0, 0, 0, list(codes))


def whole(unifier, port, row_group, values, piece=181):
    replies = []
    for index, base in enumerate(range(0, len(values), piece)):
        part = values[base:base + piece]
        replies.append(unifier.handle(port, fragment(row_group, index, base, part, len(values),
                                                     base + piece >= len(values))))
    return replies


def values(count):
    return [RNG.getrandbits(64) for _ in range(count)]


def test_ok_translation_through_remap():
    unifier = Unifier()
    column = values(400)
    replies = whole(unifier, 0, 1, column)
    codes = [c for reply in replies for c in reply.codes]
    assert codes == list(range(400))
    assert [r.info for r in replies] == [0, 1, 2]
    reply = unifier.handle(0, data(1, [399, 0, 7]))
    assert (reply.status, reply.codes, reply.info) == (STATUS_OK, [399, 0, 7], 0)


def test_codes_shared_between_ports_in_dispatch_order():
    unifier = Unifier()
    column = values(50)
    first = unifier.handle(1, fragment(5, 0, 0, column[25:], 25, True))
    second = unifier.handle(0, fragment(6, 0, 0, column, 50, True))
    assert first.codes == list(range(25))
    assert second.codes == list(range(25, 50)) + list(range(25))
    assert (first.info, second.info) == (0, 1)


def test_table_full_fails_row_group_and_known_values_still_succeed():
    unifier = Unifier()
    column = values(TABLE_SLOTS)
    for group in range(4):
        whole(unifier, 0, group, column[4096 * group:4096 * (group + 1)])
    extra = values(5) + column[:3]
    reply = unifier.handle(0, fragment(9, 0, 0, extra, 8, True))
    assert reply.status == STATUS_TABLE_FULL
    assert reply.codes == [CODE_NONE] * 5 + [0, 1, 2]
    page = unifier.handle(0, data(9, [0, 5]))
    assert (page.status, page.codes) == (STATUS_TABLE_FULL, [0, 5])
    good = unifier.handle(1, fragment(10, 0, 0, column[100:103], 3, True))
    assert (good.status, good.codes) == (STATUS_OK, [100, 101, 102])


@pytest.mark.parametrize("double,status", [(True, STATUS_ECC_ERROR), (False, STATUS_OK)])
def test_ecc_injection(double, status):
    unifier = Unifier()
    chain = bucket_values(0x44, 3, seed=11)
    unifier.handle(0, fragment(1, 0, 0, chain[:1], 1, True))
    unifier.table.arm_injection(7, 30, double=double)
    unifier.handle(0, fragment(2, 0, 0, chain[1:2], 1, True))
    reply = unifier.handle(1, fragment(3, 0, 0, chain, 3, True))
    assert reply.status == status
    if double:
        assert reply.codes == [CODE_NONE] * 3
        assert unifier.table.codes_used == 2
    else:
        assert reply.codes == [0, 1, 2]


def test_walk_limit():
    unifier = Unifier()
    chain = bucket_values(0x99, 3, seed=12)
    unifier.handle(0, fragment(1, 0, 0, chain[:2], 2, True))
    unifier.table.write_entry(0, chain[0], 1, False)
    reply = unifier.handle(0, fragment(2, 0, 0, chain[2:], 1, True))
    assert (reply.status, reply.codes) == (STATUS_WALK_LIMIT, [CODE_NONE])
    assert unifier.insertions[-1].outcome == 4


def test_out_of_range_is_a_page_status():
    unifier = Unifier()
    whole(unifier, 0, 1, values(724))
    codes = list(range(723)) + [724]
    page = unifier.handle(0, data(1, codes))
    assert page.status == STATUS_OUT_OF_RANGE and page.info == 1
    assert page.codes[-1] == CODE_NONE and page.codes[:723] == list(range(723))
    assert unifier.handle(0, data(1, [1], 1)).status == STATUS_OK


def test_fragment_gap_same_and_other_row_group():
    unifier = Unifier()
    column = values(300)
    unifier.handle(0, fragment(1, 0, 0, column[:100], 300))
    gap = unifier.handle(0, fragment(1, 2, 200, column[200:], 300, True))
    assert gap.status == STATUS_FRAGMENT_GAP and gap.codes == list(range(100, 200))
    assert unifier.handle(0, data(1, [0])).status == STATUS_FRAGMENT_GAP

    unifier.handle(1, fragment(4, 0, 0, column[:100], 200))
    other = unifier.handle(1, fragment(5, 1, 100, column[100:200], 200, True))
    assert other.status == STATUS_FRAGMENT_GAP
    assert unifier.handle(1, data(4, [0])).status == STATUS_NO_REMAP
    assert unifier.handle(1, data(5, [0])).status == STATUS_FRAGMENT_GAP


def test_dict_incomplete():
    unifier = Unifier()
    column = values(200)
    unifier.handle(0, fragment(1, 0, 0, column[:181], 200))
    assert unifier.handle(0, data(1, [0])).status == STATUS_DICT_INCOMPLETE
    unifier.handle(1, fragment(2, 0, 0, column[:50], 100, last=True))
    assert unifier.handle(1, data(2, [0, 1])).status == STATUS_DICT_INCOMPLETE


def test_no_remap_and_replaced_build():
    unifier = Unifier()
    column = values(20)
    assert unifier.handle(0, data(3, [1, 2])).status == STATUS_NO_REMAP
    unifier.handle(0, fragment(1, 0, 0, column[:10], 10, True))
    unifier.handle(0, fragment(2, 0, 0, column[10:], 10, True))
    page = unifier.handle(0, data(1, [1, 2]))
    assert (page.status, page.codes) == (STATUS_NO_REMAP, [1, 2])
    assert unifier.handle(0, data(2, [1])).codes == [11]


def test_port_reset_fails_open_dictionary_only():
    unifier = Unifier()
    column = values(300)
    unifier.handle(0, fragment(1, 0, 0, column[:100], 300))
    whole(unifier, 1, 2, column[:50])
    unifier.port_reset(0)
    unifier.port_reset(1)
    assert unifier.handle(0, data(1, [0])).status == STATUS_PORT_RESET
    assert unifier.handle(1, data(2, [0])).status == STATUS_OK


def test_column_reset_fails_incomplete_builds_on_both_ports():
    unifier = Unifier()
    column = values(300)
    unifier.handle(0, fragment(1, 0, 0, column[:100], 200))
    whole(unifier, 1, 2, column[100:150])
    reply = unifier.handle(1, Request(PAGE_COLUMN_RESET))
    assert (reply.status, reply.info, reply.codes) == (STATUS_OK, 2, [])
    assert unifier.table.codes_used == 0
    rest = unifier.handle(0, fragment(1, 1, 100, column[100:200], 200, True))
    assert rest.status == STATUS_COLUMN_RESET and rest.codes == list(range(100))
    assert unifier.handle(0, data(1, [0])).status == STATUS_COLUMN_RESET
    kept = unifier.handle(1, data(2, [0, 49]))
    assert (kept.status, kept.codes) == (STATUS_OK, [100, 149])


@pytest.mark.parametrize("request_, reason", [
    (Request(PAGE_DICT, 1, 0, 0, 2, 2, 0, 1, [1, 2], version=3), "version"),
    (Request(7, 1, 0, 0, 0, 0, 0, 0, []), "page type"),
    (Request(PAGE_DICT, 1, 0, 0, 0, 2, 0, 1, []), "count"),
    (Request(PAGE_DICT, 1, 0, 0, 182, 200, 0, 1, []), "count"),
    (Request(PAGE_DICT, 1, 0, 0, 2, 0, 0, 1, [1, 2]), "dictionary size"),
    (Request(PAGE_DICT, 1, 0, 0, 2, 4097, 0, 1, [1, 2]), "dictionary size"),
    (Request(PAGE_DICT, 1, 0, 3, 2, 4, 0, 1, [1, 2]), "first local"),
    (Request(PAGE_DATA, 1, 0, 0, 725, 0, 0, 0, []), "count"),
    (Request(PAGE_DATA, 1, 0, 0, 4, 0, 0, 0, [1, 2, 3]), "payload short"),
    (Request(PAGE_COLUMN_RESET, 0, 0, 0, 1, 0, 0, 0, []), "count"),
])
def test_bad_page(request_, reason):
    decoded = decode_request(encode_request(request_))
    assert reason in decoded.bad
    unifier = Unifier()
    reply = unifier.handle(1, decoded)
    assert (reply.status, reply.codes, reply.info) == (STATUS_BAD_PAGE, [], 0)
    assert reply.page_type == request_.page_type | 0x80
    assert unifier.dispatch_count == 0

