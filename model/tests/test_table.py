# -----------------------------------------------------------------------------
# test_table.py : hash table, allocation and walk tests
# -----------------------------------------------------------------------------

import random

from hythe.constants import (OUTCOME_ECC_ERROR, OUTCOME_FOUND, OUTCOME_INSERTED,
                             OUTCOME_TABLE_FULL, OUTCOME_WALK_LIMIT, TABLE_SLOTS)
from hythe.hashing import bucket_values, h3_hash
from hythe.table import HashTable


def test_codes_follow_first_occurrence():
    table = HashTable()
    rng = random.Random(4)
    values = [rng.getrandbits(64) for _ in range(300)]
    stream = values + values[::-1] + values[::3]
    first = {}
    for value in stream:
        result = table.lookup_or_insert(value)
        if value not in first:
            first[value] = len(first)
            assert result.outcome == OUTCOME_INSERTED
        else:
            assert result.outcome == OUTCOME_FOUND
        assert result.code == first[value]
    assert table.codes_used == 300


def test_insert_at_head_and_entry_reads():
    table = HashTable()
    values = bucket_values(0x155, 6, seed=5)
    for count, value in enumerate(values):
        result = table.lookup_or_insert(value)
        assert result.entry_reads == count
    for place, value in enumerate(reversed(values), 1):
        result = table.lookup_or_insert(value)
        assert (result.outcome, result.entry_reads) == (OUTCOME_FOUND, place)
    pointer, valid, _ = table.read_head(0x155)
    assert valid and pointer == 5
    _, next_pointer, last, _ = table.read_entry(0)
    assert last and next_pointer == 0
    _, next_pointer, last, _ = table.read_entry(1)
    assert not last and next_pointer == 0
    assert table.slot_location(13) == (5, 1)
    assert table.head_location(0x155) == (5, 0x2A)


def test_full_table_refuses_new_values_and_finds_old_ones():
    table = HashTable()
    rng = random.Random(6)
    values = set()
    while len(values) < TABLE_SLOTS + 50:
        values.add(rng.getrandbits(64))
    values = list(values)
    outcomes = [table.lookup_or_insert(v).outcome for v in values]
    assert outcomes[:TABLE_SLOTS] == [OUTCOME_INSERTED] * TABLE_SLOTS
    assert outcomes[TABLE_SLOTS:] == [OUTCOME_TABLE_FULL] * 50
    assert table.codes_used == TABLE_SLOTS
    for value in rng.sample(values[:TABLE_SLOTS], 200):
        result = table.lookup_or_insert(value)
        assert result.outcome == OUTCOME_FOUND and result.code == values.index(value)
    assert table.lookup_or_insert(values[-1]).outcome == OUTCOME_TABLE_FULL


def test_single_bit_injection_is_corrected():
    table = HashTable()
    table.lookup_or_insert(11)
    table.arm_injection(40)
    table.lookup_or_insert(12)
    assert table.injection is None
    result = table.lookup_or_insert(12)
    assert result.outcome == OUTCOME_FOUND and result.code == 1 and result.corrected == 1
    assert table.ecc_corrected == 1 and table.ecc_uncorrectable == 0


def test_double_bit_injection_ends_walk_with_ecc_error():
    table = HashTable()
    values = bucket_values(0x77, 3, seed=7)
    table.lookup_or_insert(values[0])
    table.arm_injection(3, 80, double=True)
    table.lookup_or_insert(values[1])
    used = table.codes_used
    result = table.lookup_or_insert(values[2])
    assert result.outcome == OUTCOME_ECC_ERROR and result.code is None
    assert table.codes_used == used
    again = table.lookup_or_insert(values[0])
    assert again.outcome == OUTCOME_ECC_ERROR


def test_corrupt_chain_loop_ends_with_walk_limit():
    table = HashTable()
    values = bucket_values(0x321, 2, seed=8)
    table.lookup_or_insert(values[0])
    table.lookup_or_insert(values[1])
    table.write_entry(0, values[0], 1, False)
    probe = bucket_values(0x321, 3, seed=9, avoid=values)[2]
    result = table.lookup_or_insert(probe)
    assert result.outcome == OUTCOME_WALK_LIMIT
    assert result.entry_reads == table.walk_limit
    assert table.codes_used == 2


def test_clear_empties_heads_and_restarts_codes():
    table = HashTable()
    for value in range(100):
        table.lookup_or_insert(value)
    table.clear()
    assert table.codes_used == 0
    assert table.lookup_or_insert(99).code == 0
    assert h3_hash(99) == table.lookup_or_insert(99).bucket
