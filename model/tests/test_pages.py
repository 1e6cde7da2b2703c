# -----------------------------------------------------------------------------
# test_pages.py : framing, page format and reply length tests
# -----------------------------------------------------------------------------

import random

import pytest

from hythe.constants import (FLAG_LAST, MAX_DATA_CODES, MAX_DICT_VALUES, PAGE_COLUMN_RESET,
                             PAGE_DATA, PAGE_DICT, STATUS_BAD_PAGE, default_port_config)
from hythe.pages import (Reply, Request, append_fcs, check_reply_frame, crc32, crc32_bitwise,
                         decode_reply, decode_request, encode_reply, encode_request,
                         receive_frame, reply_frame, request_frame)
from hythe.unifier import Unifier


def test_crc_matches_bitwise_computation():
    rng = random.Random(13)
    for length in (0, 1, 14, 60, 1514):
        data = bytes(rng.getrandbits(8) for _ in range(length))
        assert crc32(data) == crc32_bitwise(data)
    assert crc32(b"123456789") == 0xCBF43926


def test_request_round_trip_and_filter():
    request = Request(PAGE_DICT, 0x01020304, 3, 543, 2, 600, 0xDEADBEEF, FLAG_LAST, [1, 2 ** 64 - 1])
    frame = request_frame(encode_request(request), 1)
    received = receive_frame(frame, 1)
    assert received.accepted
    decoded = decode_request(received.payload)
    assert decoded == request
    assert not receive_frame(frame, 0).accepted
    assert receive_frame(frame[:-1] + bytes([frame[-1] ^ 1]), 1).detail == "FCS"


def test_reply_frame_defaults():
    frame = reply_frame(encode_reply(Reply(0x81, 0, 5, 6, 7, [1, 2, 3])), 0)
    payload, problems = check_reply_frame(frame, 0)
    assert not problems
    config = default_port_config(0)
    assert frame[0:6] == config["host_mac"].to_bytes(6, "big") == bytes.fromhex("024859544880")
    assert frame[6:12] == bytes.fromhex("024859544800")
    assert frame[26:34] == bytes([10, 0, 0, 2, 10, 0, 0, 1])
    assert frame[20:23] == bytes([0x40, 0x00, 64])
    assert decode_reply(payload).codes == [1, 2, 3]
    assert len(frame) == 68

    empty = reply_frame(encode_reply(Reply(0x83, 0, 0, 0, 9)), 1)
    assert len(empty) == 64 and empty[58:60] == bytes(2)
    assert not check_reply_frame(empty, 1)[1]


def test_reply_checker_finds_faults():
    good = reply_frame(encode_reply(Reply(0x82, 0, 1, 0, 0, list(range(30)))), 1)
    assert not check_reply_frame(good, 1)[1]
    broken = bytearray(good[:-4])
    broken[22] = 63
    assert "bad IPv4 checksum" in check_reply_frame(append_fcs(broken), 1)[1]
    assert "bad FCS" in check_reply_frame(good[:-1] + b"\x00", 1)[1]
    assert check_reply_frame(good, 0)[1]


def request_lengths():
    yield Request(PAGE_COLUMN_RESET)
    for count in range(1, MAX_DICT_VALUES + 1):
        yield Request(PAGE_DICT, 1, 0, 0, count, count, 0, FLAG_LAST, list(range(count)))
    for count in range(1, MAX_DATA_CODES + 1):
        yield Request(PAGE_DATA, 1, 0, 0, count, 0, 0, 0, [0] * count)


@pytest.mark.parametrize("port", [0, 1])
def test_reply_never_longer_than_request(port):
    unifier = Unifier()
    for request in request_lengths():
        frame = request_frame(encode_request(request), port)
        assert len(frame) <= 1518
        reply = unifier.handle(port, decode_request(receive_frame(frame, port).payload))
        answer = reply_frame(encode_reply(reply), port)
        assert len(answer) <= len(frame)
        if len(frame) > 64:
            assert len(answer) <= len(frame) - 6

    bad = Request(PAGE_DATA, 1, 0, 0, 0, 0, 0, 0, [])
    frame = request_frame(encode_request(bad), port)
    reply = unifier.handle(port, decode_request(receive_frame(frame, port).payload))
    assert reply.status == STATUS_BAD_PAGE
    assert len(reply_frame(encode_reply(reply), port)) < len(frame)
