# -----------------------------------------------------------------------------
# directed_regs.py : directed top-level register, reset and trace cases
# -----------------------------------------------------------------------------
"""Cases for tb/gen_directed.py. cases() receives that module, so the cases
use its Builder and traffic helpers."""

import json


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


def hold(b, number):
    for port in (0, 1):
        b.mark(port, "hold", number)


# =============================================================================
# ECC errors through INJECT
# =============================================================================
def case_ecc_inject(g, seed=601):
    # Each injection is armed at a hold, before the dispatch number given, and
    # taken by the first new value dispatched after it.
    injections = [{"dispatch": 2, "bit_a": 5, "double": False},
                  {"dispatch": 4, "bit_a": 10, "bit_b": 75, "double": True}]
    b = builder(g, "top_ecc_inject", seed,
                "A single-bit error placed by INJECT in a stored value is corrected by "
                "the walks that pass it; a double-bit error at the head of a chain fails "
                "every later walk of that bucket with ECC_ERROR and gives no second code.",
                "ecc_inject", (100, -100), {"inject": injections})
    chain = g.bucket_values(0x0123, 4, seed=seed)
    pair = g.bucket_values(0x0456, 2, seed=seed + 1)
    b.used |= set(chain) | set(pair)
    older, old, head, new = chain
    single, behind = pair

    # two chain entries in one dictionary, one dispatch a port
    first = [older] + b.values(60) + [old] + b.values(40)
    b.dictionary(0, 10, first)
    b.data(0, 10, len(first), 2, 200)
    b.wait(0)
    other = b.values(120)
    b.dictionary(1, 11, other)
    b.data(1, 11, len(other), 2, 200)
    b.wait(1)
    hold(b, 1)

    # single-bit error in the first new value, then walks over it
    values = [single] + b.values(40) + [behind] + b.values(20)
    b.dictionary(0, 12, values)
    b.data(0, 12, len(values), 2, 150)
    values = [single, behind] + b.values(20) + first[5:15]
    b.dictionary(0, 13, values)
    b.data(0, 13, len(values), 2, 100)
    b.wait(0)
    hold(b, 2)

    # double-bit error at the head of the chain of older and old
    values = [head] + b.values(10) + [older] + b.values(10)
    b.dictionary(0, 14, values)
    b.data(0, 14, len(values), 2, 100)
    values = [older, new, head] + b.values(10)
    b.dictionary(0, 15, values)
    b.data(0, 15, len(values), 2, 100)
    b.wait(0)
    hold(b, 3)
    b.data(1, 11, len(other), 2, 200, first_index=10)
    return b


# =============================================================================
# An access in the first clock after a domain reset
# =============================================================================
def case_first_tx(g, seed=612):
    b = g.Builder("top_first_tx", seed,
                  "Transmit domain reset with every reply in; pages that arrive during "
                  "it must wait and be answered once the transmit side leaves reset.",
                  "first_tx", (200, -200))
    size = g.first_half(b)
    hold(b, 1)
    g.in_flight(b, (0, 1), size, pages=2, codes=300, may_drop=False)
    hold(b, 2)
    g.second_half(b)
    return b


def case_first_sram(g, seed=613):
    b = g.Builder("top_first_sram", seed,
                  "SRAM domain reset while a timestamp a clock waits in the merge; the "
                  "first SRAM write after it must be an OVERFLOW word. A core reset "
                  "follows, so the trace is compared in two halves.",
                  "first_sram", (-200, 200))
    g.first_half(b)
    hold(b, 1)
    g.second_half(b, fresh=True)
    return b


# =============================================================================
# TRACE_READ group cap
# =============================================================================
def case_trace_read_cap(g, seed=615):
    b = g.Builder("top_trace_read_cap", seed,
                  "The trace reader stops while a TIMESTAMP every clock fills the readout "
                  "FIFO, and a TRACE_READ for 100 groups with more than 512 words visible "
                  "must return 64.",
                  "trace_read_cap", (-150, 150))
    g.first_half(b)
    hold(b, 1)
    g.second_half(b)
    return b


# =============================================================================
# Bridge clock stopped
# =============================================================================
def case_bridge_clock_stop(g, seed=614):
    b = g.Builder("top_bridge_clock_stop", seed,
                  "The bridge clock stops, PLL1 loses lock and RESET_N must go low "
                  "without a clock; pages are answered meanwhile, and commands again "
                  "once the clock returns.",
                  "bridge_clock_stop", (150, -150))
    size = g.first_half(b)
    hold(b, 1)
    for port in (0, 1):
        values = b.values(150)
        b.dictionary(port, 30 + port, values)
        b.data(port, 30 + port, len(values), 2, 200)
        b.data(port, 30 + port, len(values), 1, 200, first_index=5)
        b.wait(port)
    hold(b, 2)
    g.second_half(b)
    return b


def cases(g):
    ppm = (200, -200)
    return [
        case_ecc_inject(g),
        g.case_domain_reset("top_first_core", 611, "first_core",
                            "Core reset alone in mid-traffic; a register write issued in the "
                            "first core clock after it must be refused with status 1 and not "
                            "performed.", (0, 1), True, ppm),
        case_first_tx(g),
        case_first_sram(g),
        case_bridge_clock_stop(g),
        case_trace_read_cap(g),
    ]
