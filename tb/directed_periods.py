# -----------------------------------------------------------------------------
# directed_periods.py : directed PAUSE and TIMESTAMP short-period cases
# -----------------------------------------------------------------------------
"""Cases for tb/gen_directed.py. cases() receives that module, so the cases
use its Builder and traffic helpers."""

CHAIN_VALUES   = 60
SINGLE_VALUES  = 40
STAMP_SIZE     = 724
STAMP_OVERLAP  = 0.3
STAMP_DICTS    = 4
STAMP_CASES    = [([0, 1], 902), ([2, 4], 907)]     # periods also in tb_scenarios_periods.svh


def hold(b, number):
    for port in (0, 1):
        b.mark(port, "hold", number)


# =============================================================================
# PAUSE refresh at quanta 1 and 2
# =============================================================================
def case_pause_short(g, seed=901):
    b = g.Builder("top_pause_short", seed,
                  "PAUSE_QUANTA 1 on port 0 and 2 on port 1. Each port builds a dictionary of "
                  "60 values of one bucket, then sends 40 one-value fragments of new values in "
                  "that bucket back to back, so the receive buffer passes 16 frames while every "
                  "value walks the chain. No reply may wait behind more than two PAUSE frames, "
                  "and every request must be answered.",
                  "pause_short", (200, 200))
    hold(b, 1)
    for port, bucket in ((0, 0x0999), (1, 0x1666)):
        chain = g.bucket_values(bucket, CHAIN_VALUES + SINGLE_VALUES, seed=seed + port)
        b.used |= set(chain)
        b.dictionary(port, 50 + port, chain[:CHAIN_VALUES])
        b.wait(port)
        for index, value in enumerate(chain[CHAIN_VALUES:]):
            flags = g.FLAG_LAST if index == SINGLE_VALUES - 1 else 0
            b.request(port, g.Request(g.PAGE_DICT, 60 + port, index, index, 1, SINGLE_VALUES,
                                      0, flags, [value]))
    hold(b, 2)
    return b


# =============================================================================
# TIMESTAMP periods 0 to 4 under line-rate dictionaries
# =============================================================================
def overlapping(b, size, pool):
    """A dictionary with 30 % of its values from pool, and its new values."""
    shared = b.rng.sample(pool, round(size * STAMP_OVERLAP))
    fresh = b.values(size - len(shared))
    values = shared + fresh
    b.rng.shuffle(values)
    return values, fresh


def case_stamp_periods(g, periods, seed):
    name = "top_stamp_period_" + "_".join(str(period) for period in periods)
    b = g.Builder(name, seed,
                  f"TIMESTAMP periods {' and '.join(str(period) for period in periods)} with "
                  "every source on and no periodic snapshot. At each period both ports send "
                  f"four dictionaries of {STAMP_SIZE} values, 30 % of them found in earlier "
                  "dictionaries, in fragments of 181 values back to back. No trace word may be "
                  "lost.", "stamp_period_" + "_".join(str(period) for period in periods),
                  (150, -150))
    pool = []
    for port in (0, 1):
        values = b.values(200)
        pool += values
        b.dictionary(port, 10 + port, values)
        b.wait(port)
    hold(b, 1)

    for phase in range(len(periods)):
        for number in range(STAMP_DICTS):
            made = [overlapping(b, STAMP_SIZE, pool) for _ in (0, 1)]
            for port, (values, fresh) in enumerate(made):
                b.dictionary(port, 100 * (phase + 1) + 10 * number + port, values)
                pool += fresh
        for port in (0, 1):
            b.wait(port)
        hold(b, phase + 2)
    return b


def cases(g):
    return [case_pause_short(g)] + [case_stamp_periods(g, periods, seed)
                                    for periods, seed in STAMP_CASES]
