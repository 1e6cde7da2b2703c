# -----------------------------------------------------------------------------
# chains.py : chain-length and walk-cost statistics
# -----------------------------------------------------------------------------

import random
from collections import Counter

from .constants import BUCKETS, TABLE_SLOTS
from .hashing import h3_hash


def fill_statistics(seed=1, fills=(0.25, 0.50, 0.75, 1.00), probes=20000):
    """Fill the table with random values and measure chains at each fill.

    Entry reads of a walk follow from the chains alone: a found value costs
    its position from the head, and a new value costs the whole chain. Each
    bucket is kept as a list with the newest value first, as insertion at the
    head leaves it in the table.
    """
    rng = random.Random(seed)
    chains = [[] for _ in range(BUCKETS)]
    position_of = {}
    inserted = []
    rows = []
    for fill in fills:
        target = int(round(fill * TABLE_SLOTS))
        while len(inserted) < target:
            value = rng.getrandbits(64)
            if value in position_of:
                continue
            bucket = h3_hash(value)
            chains[bucket].insert(0, value)
            position_of[value] = bucket
            inserted.append(value)

        lengths = Counter(len(chain) for chain in chains)
        depth = {}
        for chain in chains:
            for place, value in enumerate(chain, 1):
                depth[value] = place
        found = sum(depth.values()) / len(depth)
        oldest = inserted[:max(1, len(inserted) // 4)]
        found_oldest = sum(depth[v] for v in oldest) / len(oldest)
        new_reads = 0
        for _ in range(probes):
            value = rng.getrandbits(64)
            new_reads += len(chains[h3_hash(value)])
        rows.append({
            "fill": fill,
            "values": len(inserted),
            "histogram": dict(sorted(lengths.items())),
            "mean_chain": len(inserted) / BUCKETS,
            "longest": max(lengths),
            "found_reads": found,
            "found_oldest_reads": found_oldest,
            "new_reads": new_reads / probes,
        })
    return rows


def contexts_needed(entry_reads, rate=0.59, clocks_per_step=6):
    """Walk contexts for a value rate, counting the head read as one step."""
    walk_clocks = clocks_per_step * (1 + entry_reads)
    return walk_clocks, rate * walk_clocks
