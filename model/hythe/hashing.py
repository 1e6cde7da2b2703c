# -----------------------------------------------------------------------------
# hashing.py : H3 bucket hash and Hsiao SECDED codes
# -----------------------------------------------------------------------------

import random

from .tables import (ENTRY_CHECK_BITS, ENTRY_COLUMN, ENTRY_DATA_BITS,
                     H3_ROW, HEAD_CHECK_BITS, HEAD_COLUMN, HEAD_DATA_BITS, VALUE_BITS)

VALUE_MASK = (1 << VALUE_BITS) - 1
DECODED_LIMIT = 1 << 18


def _byte_tables(columns):
    tables = []
    for base in range(0, len(columns), 8):
        table = []
        for byte in range(256):
            acc = 0
            for bit in range(8):
                if (byte >> bit) & 1 and base + bit < len(columns):
                    acc ^= columns[base + bit]
            table.append(acc)
        tables.append(table)
    return tables


def _xor_columns(tables, word):
    acc = 0
    for table in tables:
        acc ^= table[word & 0xFF]
        word >>= 8
    return acc


# =============================================================================
# H3 hash
# =============================================================================
_H3_TABLES = _byte_tables(H3_ROW)


_H3_KNOWN = {}


def h3_hash(value):
    bucket = _H3_KNOWN.get(value)
    if bucket is None:
        bucket = _xor_columns(_H3_TABLES, value & VALUE_MASK)
        if len(_H3_KNOWN) >= DECODED_LIMIT:
            _H3_KNOWN.clear()
        _H3_KNOWN[value] = bucket
    return bucket


def h3_hash_direct(value):
    bucket = 0
    for bit in range(VALUE_BITS):
        if (value >> bit) & 1:
            bucket ^= H3_ROW[bit]
    return bucket


def bucket_values(bucket, count, seed=0, avoid=()):
    """Return count distinct values that all hash to bucket.

    The H3 map is linear over GF(2), so the values are one particular solution
    plus random members of the null space of the 64 x 13 matrix.
    """
    rows = []
    pivots = []
    for bit in range(VALUE_BITS):
        row, tag = H3_ROW[bit], 1 << bit
        for pivot_row, pivot_tag, pivot_bit in pivots:
            if (row >> pivot_bit) & 1:
                row ^= pivot_row
                tag ^= pivot_tag
        if row:
            pivots.append((row, tag, row.bit_length() - 1))
        else:
            rows.append(tag)

    # back substitution, so each pivot bit is left in its own row only
    for index in range(len(pivots) - 1, -1, -1):
        pivot_row, pivot_tag, pivot_bit = pivots[index]
        for other in range(index):
            row, tag, bit = pivots[other]
            if (row >> pivot_bit) & 1:
                pivots[other] = (row ^ pivot_row, tag ^ pivot_tag, bit)

    particular, target = 0, bucket
    for pivot_row, pivot_tag, pivot_bit in pivots:
        if (target >> pivot_bit) & 1:
            target ^= pivot_row
            particular ^= pivot_tag
    if target:
        raise ValueError(f"bucket {bucket:#x} is not reachable")

    rng = random.Random(seed)
    seen = set(avoid)
    values = []
    while len(values) < count:
        value = particular
        for null_vector in rows:
            if rng.getrandbits(1):
                value ^= null_vector
        if value not in seen:
            seen.add(value)
            values.append(value)
    return values


# =============================================================================
# SECDED
# =============================================================================
class Secded:
    """Hsiao code with the check bits above the data bits in the codeword."""

    GOOD = 0
    CORRECTED = 1
    UNCORRECTABLE = 2

    def __init__(self, columns, data_bits, check_bits):
        self.columns = tuple(columns)
        self.data_bits = data_bits
        self.check_bits = check_bits
        self.data_mask = (1 << data_bits) - 1
        self.tables = _byte_tables(self.columns)
        self.syndrome_bit = {column: bit for bit, column in enumerate(self.columns)}
        for check in range(check_bits):
            self.syndrome_bit[1 << check] = data_bits + check

        # A table holds few distinct codewords, so a chain walk mostly decodes
        # words it has decoded before.
        self.decoded = {}

    @property
    def codeword_bits(self):
        return self.data_bits + self.check_bits

    def check(self, data):
        return _xor_columns(self.tables, data & self.data_mask)

    def check_direct(self, data):
        acc = 0
        for bit in range(self.data_bits):
            if (data >> bit) & 1:
                acc ^= self.columns[bit]
        return acc

    def encode(self, data):
        data &= self.data_mask
        return (self.check(data) << self.data_bits) | data

    def decode(self, codeword):
        """Return (data, state) where state is GOOD, CORRECTED or UNCORRECTABLE."""
        known = self.decoded.get(codeword)
        if known is None:
            known = self.decode_word(codeword)
            if len(self.decoded) >= DECODED_LIMIT:
                self.decoded.clear()
            self.decoded[codeword] = known
        return known

    def decode_word(self, codeword):
        data = codeword & self.data_mask
        stored = codeword >> self.data_bits
        syndrome = stored ^ self.check(data)
        if syndrome == 0:
            return data, self.GOOD
        bit = self.syndrome_bit.get(syndrome)
        if bit is None:
            return data, self.UNCORRECTABLE
        if bit < self.data_bits:
            data ^= 1 << bit
        return data, self.CORRECTED


ENTRY_CODE = Secded(ENTRY_COLUMN, ENTRY_DATA_BITS, ENTRY_CHECK_BITS)
HEAD_CODE = Secded(HEAD_COLUMN, HEAD_DATA_BITS, HEAD_CHECK_BITS)
