# -----------------------------------------------------------------------------
# test_hashing.py : H3 hash and SECDED tests
# -----------------------------------------------------------------------------

import random

import pytest

from hythe.hashing import ENTRY_CODE, HEAD_CODE, Secded, bucket_values, h3_hash, h3_hash_direct
from hythe.tables import H3_ROW


def test_hash_matches_direct_computation():
    rng = random.Random(1)
    for _ in range(5000):
        value = rng.getrandbits(64)
        assert h3_hash(value) == h3_hash_direct(value)
    for bit in range(64):
        assert h3_hash(1 << bit) == H3_ROW[bit]
    assert h3_hash(0) == 0


@pytest.mark.parametrize("bucket", [0, 1, 0x0ABC, 0x1FFF])
def test_bucket_values_share_one_bucket(bucket):
    values = bucket_values(bucket, 500, seed=bucket)
    assert len(set(values)) == 500
    assert {h3_hash(v) for v in values} == {bucket}


@pytest.mark.parametrize("code", [ENTRY_CODE, HEAD_CODE], ids=["entry", "head"])
def test_secded_corrects_every_single_bit_error(code):
    rng = random.Random(2)
    for _ in range(40):
        data = rng.getrandbits(code.data_bits)
        codeword = code.encode(data)
        assert code.check(data) == code.check_direct(data)
        assert code.decode(codeword) == (data, Secded.GOOD)
        for bit in range(code.codeword_bits):
            assert code.decode(codeword ^ (1 << bit)) == (data, Secded.CORRECTED)


@pytest.mark.parametrize("code", [ENTRY_CODE, HEAD_CODE], ids=["entry", "head"])
def test_secded_detects_double_bit_errors(code):
    rng = random.Random(3)
    width = code.codeword_bits
    for trial in range(20):
        data = rng.getrandbits(code.data_bits)
        codeword = code.encode(data)
        pairs = ([(a, b) for a in range(width) for b in range(a + 1, width)] if trial < 2
                 else [tuple(rng.sample(range(width), 2)) for _ in range(200)])
        for a, b in pairs:
            _, state = code.decode(codeword ^ (1 << a) ^ (1 << b))
            assert state == Secded.UNCORRECTABLE


def test_check_bits_sit_above_data_bits():
    assert ENTRY_CODE.encode(1) == (ENTRY_CODE.columns[0] << 79) | 1
    assert HEAD_CODE.encode(1 << 14) == (HEAD_CODE.columns[14] << 15) | (1 << 14)
