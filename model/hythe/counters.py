# -----------------------------------------------------------------------------
# counters.py : lane and bank counter codes, chain prediction
# -----------------------------------------------------------------------------

from bisect import bisect_right

from .constants import (BANKS, BANK_COUNTERS, CHAIN_BINS, COUNTER_CHAIN_LONGEST,
                        COUNTER_CHAIN_READS, COUNTER_CONFLICTS, COUNTER_MAX, LANE_COUNTERS,
                        LANES, UNIT_CODES)

NAMES = [f"CHAIN_BIN{n}" for n in range(CHAIN_BINS)] + [
    "CHAIN_READS", "CHAIN_LONGEST", "CONFLICTS", "READS_SERVED", "LOCK_WAITS"]

BIN_FIRST = (0, 1, 2, 3, 4, 5, 8, 16)      # shortest chain length of each bin

# counters that the lanes and the banks both keep, and that must add up
SUMMED = tuple(range(CHAIN_BINS)) + (COUNTER_CHAIN_READS, COUNTER_CONFLICTS)
CHAIN_COUNTERS = tuple(range(CHAIN_BINS)) + (COUNTER_CHAIN_READS, COUNTER_CHAIN_LONGEST)


def code(unit, number):
    return UNIT_CODES * unit + number


def lane_code(lane, number):
    return code(lane, number)


def bank_code(bank, number):
    return code(LANES + bank, number)


def all_codes():
    """Every counter code, in the order in which a snapshot sends them."""
    codes = []
    for unit in range(LANES + BANKS):
        count = LANE_COUNTERS if unit < LANES else BANK_COUNTERS
        codes += [code(unit, number) for number in range(count)]
    return tuple(codes)


CODES = all_codes()
CODE_INDEX = {item: index for index, item in enumerate(CODES)}


def describe(counter_code):
    unit, number = divmod(counter_code, UNIT_CODES)
    where = f"lane {unit}" if unit < LANES else f"bank {unit - LANES}"
    name = NAMES[number] if number < len(NAMES) else f"counter {number}"
    return f"{where} {name} (code {counter_code})"


def chain_bin(length):
    return bisect_right(BIN_FIRST, length) - 1


# =============================================================================
# Prediction
# =============================================================================
def walks_of(unifier):
    """Every walk of a model run as (bucket, chain length), in retirement order."""
    return [(item.bucket, item.entry_reads) for item in unifier.insertions]


class ChainTally:
    """Bank chain counters of walks added as they retire."""

    def __init__(self):
        self.counts = {bank_code(bank, number): 0 for bank in range(BANKS)
                       for number in CHAIN_COUNTERS}
        self.walks = 0

    def add(self, bucket, length):
        base = UNIT_CODES * (LANES + bucket % BANKS)
        counts = self.counts
        counts[base + chain_bin(length)] += 1
        counts[base + COUNTER_CHAIN_READS] += length
        if length > counts[base + COUNTER_CHAIN_LONGEST]:
            counts[base + COUNTER_CHAIN_LONGEST] = length
        self.walks += 1

    def add_insertions(self, insertions):
        for item in insertions:
            self.add(item.bucket, item.entry_reads)

    def result(self):
        counts = {key: min(value, COUNTER_MAX) for key, value in self.counts.items()}
        totals = {}
        for number in CHAIN_COUNTERS:
            values = [counts[bank_code(bank, number)] for bank in range(BANKS)]
            totals[number] = max(values) if number == COUNTER_CHAIN_LONGEST else sum(values)
        return counts, totals


def bank_chain_counters(walks):
    """Chain counters of every bank, by code, and their totals over the banks,
    by counter number, for walks given as (bucket, chain length)."""
    tally = ChainTally()
    for bucket, length in walks:
        tally.add(bucket, length)
    return tally.result()


def unit_values(counts, number):
    """Values of one counter number in the four lanes and the eight banks."""
    return ([counts[lane_code(lane, number)] for lane in range(LANES)],
            [counts[bank_code(bank, number)] for bank in range(BANKS)])

