# -----------------------------------------------------------------------------
# test_emulate.py : model run of a case with an armed injection
# -----------------------------------------------------------------------------

import pytest

from hythe.casefile import Case, Item
from hythe.constants import CODE_NONE, FLAG_LAST, PAGE_DICT, STATUS_ECC_ERROR, STATUS_OK
from hythe.emulate import emulate
from hythe.hashing import bucket_values
from hythe.pages import (Request, check_reply_frame, decode_reply, encode_request,
                         request_frame)


def dictionary(row_group, values):
    request = Request(PAGE_DICT, row_group, 0, 0, len(values), len(values), 0, FLAG_LAST,
                      list(values))
    return Item("frame", frame=request_frame(encode_request(request), 0))


def run(inject):
    chain = bucket_values(0x2A, 3, seed=5)
    meta = {"seed": 1, "description": "", "expect_no_reply": {}, "ppm": {}}
    if inject is not None:
        meta["inject"] = inject
    case = Case("inject", meta, [[dictionary(1, chain[:1]), dictionary(2, chain[1:2]),
                                  dictionary(3, chain)], []])
    replies, _, _ = emulate(case)
    return [decode_reply(check_reply_frame(frame, 0)[0]) for frame in replies[0]]


@pytest.mark.parametrize("inject,status,codes", [
    (None, STATUS_OK, [0, 1, 2]),
    ([{"dispatch": 1, "bit_a": 3, "double": False}], STATUS_OK, [0, 1, 2]),
    ([{"dispatch": 1, "bit_a": 3, "bit_b": 70, "double": True}], STATUS_ECC_ERROR,
     [CODE_NONE] * 3),
])
def test_injection_is_armed_before_its_dispatch(inject, status, codes):
    last = run(inject)[-1]
    assert (last.status, last.codes) == (status, codes)
