# -----------------------------------------------------------------------------
# directed_counters.py : directed top-level lane and bank counter cases
# -----------------------------------------------------------------------------
"""Cases for tb/gen_directed.py. cases() receives that module, so the cases
use its Builder and traffic helpers."""

import json

# also in tb_scenarios_counters.svh
LOOP_BUCKET    = 0x05C3
DAMAGED_BUCKET = 0x0B17


def builder(g, name, seed, description, scenario, ppm, extra=None):
    """A Builder whose meta.json also holds the keys of extra."""

    class CaseBuilder(g.Builder):
        def write(self, folder):
            super().write(folder)
            if extra:
                path = folder / "meta.json"
                meta = json.loads(path.read_text())
                meta.update(extra)
                path.write_text(json.dumps(meta, indent=1) + "\n")

    return CaseBuilder(name, seed, description, scenario, ppm)


def hold(b, number, ports=(0, 1)):
    for port in ports:
        b.mark(port, "hold", number)


def contended(g, b, buckets, per_bucket, random_count, seed):
    """Values of a few shared buckets among random ones, in a fixed shuffle,
    so that the lanes meet on banks and dispatch waits on locked buckets."""
    values = []
    for number, bucket in enumerate(buckets):
        values += [v for v in g.bucket_values(bucket, per_bucket, seed=seed + number)
                   if v not in b.used]
    b.used |= set(values)
    values += b.values(random_count)
    b.rng.shuffle(values)
    return values


def busy_traffic(g, b, seed, rounds=2):
    """Dictionaries on both ports with shared buckets, duplicates across the
    ports and data pages, sent without waiting for replies. The chains of the
    shared buckets grow to 80 entries, so the walks keep the engine busy for
    longer than the frames take on the wire."""
    for number in range(rounds):
        base = contended(g, b, (0x0123 + 0x111 * number, 0x1444 + 0x111 * number), 40, 100,
                         seed + 10 * number)
        shared = base[:60]
        b.dictionary(0, 10 + 2 * number, base)
        b.dictionary(1, 11 + 2 * number, shared + b.values(100))
        b.data(0, 10 + 2 * number, len(base), 2, 400)
        b.data(1, 11 + 2 * number, 160, 2, 400)


# =============================================================================
# Clear and reads during traffic
# =============================================================================
def case_counter_clear(g, seed=701):
    b = builder(g, "top_counter_clear", seed,
                "Counters are read, then cleared, during traffic on shared buckets: a "
                "clear between the low and the high word of one counter, a clear with a "
                "snapshot, a write with both bits clear, and reads of unmapped counter "
                "addresses.", "counter_clear", (150, -150))
    b.mark(0, "marker")
    busy_traffic(g, b, seed, rounds=3)
    return b


# =============================================================================
# Snapshots meeting sends, writes and a disabled trace
# =============================================================================
def case_counter_snapshot(g, seed=702):
    b = builder(g, "top_counter_snapshot", seed,
                "A snapshot period of 256 clocks during traffic, so periods fall due "
                "while snapshots are sent, COUNTER_CONTROL writes during a send, then the "
                "trace disabled while periods fall due and the counters are written, "
                "and enabled again.", "counter_snapshot", (-100, 100))
    b.mark(0, "marker")
    busy_traffic(g, b, seed, rounds=2)
    for port in (0, 1):
        b.wait(port)
    hold(b, 1)
    for port in (0, 1):
        values = b.values(120)
        b.dictionary(port, 30 + port, values)
        b.data(port, 30 + port, len(values), 2, 200)
    return b


# =============================================================================
# Core reset and a counter read in its first clock
# =============================================================================
def case_first_counter(g, seed=703):
    return g.case_domain_reset(
        "top_first_counter", seed, "first_counter",
        "Core reset alone in mid-traffic; a counter read issued in the first core clock "
        "after it must be refused with status 1, and the next read must return the "
        "counts since the reset.", (0, 1), True, (200, -200))


# =============================================================================
# Walk limit and an uncorrectable entry inside chains
# =============================================================================
def case_chain_damage(g, seed=705):
    # The ten chain values are the first new values of the run, so the loop
    # chain takes codes 0 to 5 and the damaged chain codes 6 to 9. The
    # scenario closes the loop and damages slot 7 at the marker, in the idle
    # time before the two walking values are sent in one fragment.
    b = builder(g, "top_chain_damage", seed,
                "The last entry of a six-entry chain is rewritten to point back at the "
                "head, and two bits of the second entry of a four-entry chain are "
                "flipped. One new value of each bucket is then sent in one fragment, so "
                "one walk ends with WALK_LIMIT after 16,384 entry reads and the other "
                "with ECC_ERROR after three, while the transmit side is held in reset. "
                "A core reset follows, and the trace is compared in two halves.",
                "chain_damage", (100, -100))
    loop = g.bucket_values(LOOP_BUCKET, 7, seed=seed)
    damaged = g.bucket_values(DAMAGED_BUCKET, 5, seed=seed + 1)
    b.used |= set(loop) | set(damaged)
    values = loop[:6] + damaged[:4] + b.values(40)
    b.dictionary(0, 10, values)
    b.data(0, 10, len(values), 2, 200)
    b.wait(0)
    b.mark(0, "marker")
    b.idle(0, 5000)
    b.dictionary(0, 12, [loop[6], damaged[4]], may_drop=True)
    other = b.values(40)
    b.dictionary(1, 11, other)
    b.data(1, 11, len(other), 2, 200)
    b.wait(1)
    hold(b, 1)
    g.second_half(b, fresh=True)
    return b


def cases(g):
    return [
        case_counter_clear(g),
        case_counter_snapshot(g),
        case_first_counter(g),
        case_chain_damage(g),
    ]
