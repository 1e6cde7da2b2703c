# -----------------------------------------------------------------------------
# table.py : global hash table, chain walk and code allocator
# -----------------------------------------------------------------------------

from collections import Counter
from dataclasses import dataclass

from .constants import (BANKS, BUCKETS, OUTCOME_ECC_ERROR, OUTCOME_FOUND,
                        OUTCOME_INSERTED, OUTCOME_TABLE_FULL, OUTCOME_WALK_LIMIT,
                        TABLE_SLOTS, WALK_LIMIT)
from .hashing import ENTRY_CODE, HEAD_CODE, Secded, h3_hash

POINTER_MASK = (1 << 14) - 1
VALUE_MASK   = (1 << 64) - 1


def entry_word(value, next_pointer, last):
    return (value & VALUE_MASK) | ((next_pointer & POINTER_MASK) << 64) | (int(bool(last)) << 78)


def head_word(pointer, valid):
    return (pointer & POINTER_MASK) | (int(bool(valid)) << 14)


@dataclass
class Lookup:
    value: int
    bucket: int
    outcome: int
    code: int = None            # FOUND and INSERTED only
    entry_reads: int = 0
    chain_length: int = 0       # entries passed before the match or the end
    corrected: int = 0
    head_pointer: int = 0
    head_valid: bool = False


class HashTable:
    """Codewords of every slot and head, held as the banks hold them."""

    def __init__(self, slots=TABLE_SLOTS, buckets=BUCKETS, walk_limit=WALK_LIMIT):
        self.slots = slots
        self.buckets = buckets
        self.walk_limit = walk_limit
        self.entries = [ENTRY_CODE.encode(0)] * slots
        self.heads = [HEAD_CODE.encode(0)] * buckets
        self.codes_used = 0
        self.injection = None
        self.ecc_corrected = 0
        self.ecc_uncorrectable = 0
        self.walk_steps = 0
        self.ecc_events = []

    # =========================================================================
    # Storage
    # =========================================================================
    @staticmethod
    def slot_location(slot):
        return slot % BANKS, slot // BANKS

    @staticmethod
    def head_location(bucket):
        return bucket % BANKS, bucket // BANKS

    def clear(self):
        self.heads = [HEAD_CODE.encode(0)] * self.buckets
        self.codes_used = 0

    def arm_injection(self, bit_a, bit_b=None, double=False):
        self.injection = (bit_a, bit_b if double else None)

    def write_entry(self, slot, value, next_pointer, last):
        codeword = ENTRY_CODE.encode(entry_word(value, next_pointer, last))
        if self.injection is not None:
            bit_a, bit_b = self.injection
            codeword ^= 1 << bit_a
            if bit_b is not None:
                codeword ^= 1 << bit_b
            self.injection = None
        self.entries[slot] = codeword

    def write_head(self, bucket, pointer, valid=True):
        self.heads[bucket] = HEAD_CODE.encode(head_word(pointer, valid))

    def flip_entry_bits(self, slot, *bits):
        for bit in bits:
            self.entries[slot] ^= 1 << bit

    def _read(self, code: Secded, codeword, bank, row, is_head):
        data, state = code.decode(codeword)
        if state == Secded.CORRECTED:
            self.ecc_corrected += 1
            self.ecc_events.append(("corrected", bank, is_head, row))
        elif state == Secded.UNCORRECTABLE:
            self.ecc_uncorrectable += 1
            self.ecc_events.append(("uncorrectable", bank, is_head, row))
        return data, state

    def read_head(self, bucket):
        data, state = HEAD_CODE.decode(self.heads[bucket])
        if state != Secded.GOOD:
            data, state = self._read(HEAD_CODE, self.heads[bucket], *self.head_location(bucket),
                                     True)
        return data & POINTER_MASK, bool((data >> 14) & 1), state

    def read_entry(self, slot):
        data, state = ENTRY_CODE.decode(self.entries[slot])
        if state != Secded.GOOD:
            data, state = self._read(ENTRY_CODE, self.entries[slot], *self.slot_location(slot),
                                     False)
        return data & VALUE_MASK, (data >> 64) & POINTER_MASK, bool((data >> 78) & 1), state

    # =========================================================================
    # Walk and retirement
    # =========================================================================
    def walk(self, value):
        bucket = h3_hash(value)
        result = Lookup(value=value, bucket=bucket, outcome=None)
        pointer, valid, state = self.read_head(bucket)
        if state == Secded.UNCORRECTABLE:
            result.outcome = OUTCOME_ECC_ERROR
            return result
        result.corrected += state == Secded.CORRECTED
        result.head_pointer, result.head_valid = pointer, valid
        while valid:
            if result.entry_reads >= self.walk_limit:
                result.outcome = OUTCOME_WALK_LIMIT
                return result
            stored, next_pointer, last, state = self.read_entry(pointer)
            result.entry_reads += 1
            self.walk_steps += 1
            if state == Secded.UNCORRECTABLE:
                result.outcome = OUTCOME_ECC_ERROR
                return result
            result.corrected += state == Secded.CORRECTED
            if stored == value:
                result.outcome = OUTCOME_FOUND
                result.code = pointer
                result.chain_length = result.entry_reads - 1
                return result
            if last:
                break
            pointer = next_pointer
        result.chain_length = result.entry_reads
        return result

    def retire(self, result):
        """Allocate a code for a value that its walk did not find."""
        if result.outcome is not None:
            return result
        if self.codes_used >= self.slots:
            result.outcome = OUTCOME_TABLE_FULL
            return result

        slot = self.codes_used
        self.codes_used += 1
        self.write_entry(slot, result.value, result.head_pointer, not result.head_valid)
        self.write_head(result.bucket, slot)
        result.outcome = OUTCOME_INSERTED
        result.code = slot
        return result

    def lookup_or_insert(self, value):
        return self.retire(self.walk(value))

    # =========================================================================
    # Statistics
    # =========================================================================
    def chain_lengths(self):
        lengths = []
        for bucket in range(self.buckets):
            data, _ = HEAD_CODE.decode(self.heads[bucket])
            pointer, valid = data & POINTER_MASK, (data >> 14) & 1
            length = 0
            while valid and length <= self.slots:
                data, _ = ENTRY_CODE.decode(self.entries[pointer])
                pointer, last = (data >> 64) & POINTER_MASK, (data >> 78) & 1
                length += 1
                if last:
                    break
            lengths.append(length)
        return lengths

    def chain_histogram(self):
        return Counter(self.chain_lengths())
