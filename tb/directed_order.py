# -----------------------------------------------------------------------------
# directed_order.py : directed record swap and column reset order cases
# -----------------------------------------------------------------------------
"""Cases for tb/gen_directed.py. cases() receives that module, so the cases
use its Builder and traffic helpers."""

# Column reset frame end against the data page frame end, byte times
SWAP_OFFSETS = range(-1, 11)

# Three byte times move both frames by 24 ns, which is 4 ns against the core clock.
SWAP_PHASES = (0, 3)

# Port reset after the column reset frame, ns, as in tb_scenarios_order.svh
RESET_DELAYS = (1000, 2000, 3000, 4000)

# Rounds of the port reset sweep on each port after the first, as in tb_scenarios_order.svh
GRANT_STEPS = 17


def open_fragment(g, b, port, row_group, size, count):
    """Fragment 0 of a dictionary of size values, with count values and no LAST."""
    values = b.values(count)
    b.request(port, g.Request(g.PAGE_DICT, row_group, 0, 0, count, size, 0, 0, values))


def reset_round(g, b, reset_port, row_group, size, count, codes, release):
    """An open dictionary on reset_port, a column reset from the other port at
    release + 1, and a data page of the dictionary at release + 2."""
    column_port = 1 - reset_port
    open_fragment(g, b, reset_port, row_group, size, count)
    for port in (0, 1):
        b.wait(port)
        b.mark(port, "hold", release + 1)
    b.column_reset(column_port)
    b.wait(column_port)
    for port in (0, 1):
        b.mark(port, "hold", release + 2)
    b.data(reset_port, row_group, size, 1, codes)


def final_hold(b, number):
    for port in (0, 1):
        b.wait(port)
        b.mark(port, "marker", 1)
        b.mark(port, "hold", number)


# =============================================================================
# Swap against a column reset grant
# =============================================================================
def case_swap_order(g, seed=701):
    b = g.Builder("top_swap_order", seed,
                  "One port sends a data page that swaps in an incomplete dictionary of "
                  "10 of 12 values while the other port sends a column reset. The column "
                  "reset frame end is swept against the page frame end, so the swap "
                  "falls before, beside and after the grant. The trace must place each "
                  "swap where its reply says it happened.", "swap_order", (0, 0))

    # The data page frame is two bytes longer than the column reset frame.
    page_bytes = len(g.request_frame(g.encode_request(g.Request(g.PAGE_DATA, 0, 0, 0, 1, 0, 0, 0,
                                                                 [0])), 0))
    column_bytes = len(g.request_frame(g.encode_request(g.Request(g.PAGE_COLUMN_RESET)), 0))
    row_group = 200
    release = 0
    for page_port in (0, 1):
        column_port = 1 - page_port
        for phase in SWAP_PHASES:
            for offset in SWAP_OFFSETS:
                open_fragment(g, b, page_port, row_group, 12, 10)
                for port in (0, 1):
                    b.wait(port)
                release += 1
                for port in (0, 1):
                    b.mark(port, "hold", release)

                lead = offset + page_bytes - column_bytes
                b.idle(page_port, phase + max(-lead, 0))
                b.idle(column_port, phase + max(lead, 0))
                b.data(page_port, row_group, 12, 1, 1)
                b.column_reset(column_port)
                row_group += 1
    final_hold(b, release + 1)
    return b


# =============================================================================
# Port reset during the clear of a column reset
# =============================================================================
def case_port_reset_clear(g, seed=702):
    b = g.Builder("top_port_reset_clear", seed,
                  "A port holds 30 of 31 values of a dictionary without LAST when the "
                  "other port sends a column reset. 1 to 4 us after that frame, while the "
                  "heads are cleared, PORTn_CONTROL.reset of the first port is set for "
                  "3 us. Its next data page must be answered COLUMN_RESET.",
                  "port_reset_clear", (0, 0))
    for number, _ in enumerate(RESET_DELAYS):
        reset_round(g, b, number % 2, 300 + number, 31, 30, 4, 2 * number)
    final_hold(b, 2 * len(RESET_DELAYS) + 1)
    return b


# =============================================================================
# Port reset against a column reset grant
# =============================================================================
def case_port_reset_grant(g, seed=703):
    b = g.Builder("top_port_reset_grant", seed,
                  "A port holds 10 of 12 values of a dictionary without LAST when the "
                  "other port sends a column reset, and PORTn_CONTROL.reset of the first "
                  "port is written so that its request is swept in 10 ns steps from "
                  "4 clocks before to 4 clocks after the grant, on each port in turn. "
                  "The trace must order each port reset and grant as the replies show.",
                  "port_reset_grant", (0, 0))
    ports = [0] + [0] * GRANT_STEPS + [1] * GRANT_STEPS
    for number, reset_port in enumerate(ports):
        reset_round(g, b, reset_port, 400 + number, 12, 10, 1, 2 * number)
    final_hold(b, 2 * len(ports) + 1)
    return b


def cases(g):
    return [case_swap_order(g), case_port_reset_clear(g), case_port_reset_grant(g)]
