# -----------------------------------------------------------------------------
# directed_mask.py : directed trace source mask and snapshot send cases
# -----------------------------------------------------------------------------
"""Cases for tb/gen_directed.py. cases() receives that module, so the cases
use its Builder and traffic helpers. rate_cases() writes the line-rate case
with errors and snapshots only, which runs with the cases of make tb-rate."""

import json
import sys
from pathlib import Path

# Mask values are TRACE_CONTROL[21:16], one bit a source in the order
# DISPATCH, INSERT, ROW_GROUP, DATA_PAGE, ERROR, TIMESTAMP.
MASK_ALL        = 0x3F
MASK_ERROR_ONLY = 0x10
EACH_MASKS      = [0x3B, 0x37, 0x2F, 0x1F, 0x3F]      # also in tb_scenarios_mask.svh
ORDER_MASKS     = [0x3E, 0x3D, 0x3F]
CHANGE_MASKS    = [0x3D, 0x3F] * 4 + [0x37, 0x3F]

RATE_TRAFFIC_CLOCKS = 655360     # ten snapshot periods of 2^16 core clocks
CORE_BYTES          = 2.5        # byte times of 8 ns in one core clock
FRAME_OVERHEAD      = 20         # preamble and gap bytes


def builder(g, name, seed, description, scenario, ppm, masks=None, order_check=True):
    """A Builder with frames that must be dropped and the trace masks of the
    case in its meta.json."""

    class MaskBuilder(g.Builder):
        def __init__(self):
            super().__init__(name, seed, description, scenario, ppm)
            self.no_reply = [[], []]

        def bad_frame(self, port, row_group):
            """A short data page whose FCS is broken, so an ERROR word is written."""
            request = g.Request(g.PAGE_DATA, row_group, 900, 0, 4, 0, 0, 0, [0, 1, 2, 3])
            frame = g.request_frame(g.encode_request(request), port)
            self.no_reply[port].append(self.frames[port])
            self.items[port].append(g.Item("frame", frame=frame[:-1] + bytes([frame[-1] ^ 0x01])))
            self.frames[port] += 1

        def write(self, folder):
            super().write(folder)
            path = folder / "meta.json"
            meta = json.loads(path.read_text())
            meta["expect_no_reply"] = {str(port): self.no_reply[port] for port in (0, 1)}
            if masks is not None:
                meta["trace_mask"] = [MASK_ALL] + masks
            if not order_check:
                meta["order_check"] = False
            path.write_text(json.dumps(meta, indent=1) + "\n")

    return MaskBuilder()


def hold(b, number):
    for port in (0, 1):
        b.mark(port, "hold", number)


def segment(b, row_group, size=150, pages=2, codes=200):
    """Every kind of event word on both ports: a dictionary with values found
    on the other port, data pages and a dropped frame."""
    shared = b.values(size // 3)
    for port in (0, 1):
        values = shared + b.values(size - len(shared))
        b.rng.shuffle(values)
        b.dictionary(port, row_group + port, values)
        b.data(port, row_group + port, size, pages, codes)
        b.bad_frame(port, row_group + port)
        b.wait(port)


# =============================================================================
# Each source masked alone
# =============================================================================
def case_mask_each(g, seed=801):
    b = builder(g, "top_mask_each", seed,
                "ROW_GROUP, DATA_PAGE, ERROR and TIMESTAMP masked alone in turn, each over "
                "dictionaries, data pages and a dropped frame on both ports, then no mask.",
                "mask_each", (150, -150), EACH_MASKS)
    hold(b, 1)
    for number in range(len(EACH_MASKS)):
        segment(b, 10 + 2 * number)
        hold(b, number + 2)
    return b


def case_mask_order(g, seed=802):
    b = builder(g, "top_mask_order", seed,
                "DISPATCH, then INSERT masked alone over dictionaries, data pages and a "
                "dropped frame on both ports, then no mask. The insertion order cannot be "
                "decoded, so the case does not expect the order check.",
                "mask_order", (-150, 150), ORDER_MASKS, order_check=False)
    hold(b, 1)
    for number in range(len(ORDER_MASKS)):
        segment(b, 10 + 2 * number)
        hold(b, number + 2)
    return b


# =============================================================================
# Mask writes in mid-traffic
# =============================================================================
def case_mask_change(g, seed=803):
    b = builder(g, "top_mask_change", seed,
                "INSERT masked and enabled again four times during dictionaries at line rate "
                "on both ports, so that writes fall in the clock of an INSERT word, then "
                "DATA_PAGE masked for a few data pages.",
                "mask_change", (200, -200), CHANGE_MASKS, order_check=False)
    g.first_half(b, size=200, pages=1, codes=200)
    b.mark(0, "marker", 1)
    for port in (0, 1):
        values = b.values(2400)
        b.dictionary(port, 20 + port, values)
        b.wait(port)
    b.mark(0, "marker", 2)
    for port in (0, 1):
        b.data(port, 20 + port, 2400, 8, 600)
    return b


# =============================================================================
# Snapshots at a TIMESTAMP every clock and every second clock
# =============================================================================
def case_snapshot_timestamp(g, seed=804):
    b = builder(g, "top_snapshot_timestamp", seed,
                "A snapshot period of 1,024 clocks with a TIMESTAMP every clock, then every "
                "second clock, with the trace otherwise idle, then data pages on both ports "
                "at a TIMESTAMP every second clock.",
                "snapshot_timestamp", (100, -100))
    size = g.first_half(b, size=200, pages=1, codes=200)
    hold(b, 1)
    for port in (0, 1):
        b.data(port, 10 + port, size, 12, 600, first_index=10)
        b.wait(port)
    hold(b, 2)
    return b


# =============================================================================
# Backlog at a TIMESTAMP every clock
# =============================================================================
def case_snapshot_backlog(g, seed=806):
    b = builder(g, "top_snapshot_backlog", seed,
                "Twelve data pages a port at a TIMESTAMP every clock with a snapshot period of "
                "1,024 clocks, then the trace idle at the same periods. The merge queue must "
                "drain after the traffic, lose no word once drained, and send each idle "
                "snapshot in 297 consecutive clocks.",
                "snapshot_backlog", (150, -150))
    size = g.first_half(b, size=200, pages=1, codes=200)
    hold(b, 1)
    for port in (0, 1):
        b.data(port, 10 + port, size, 12, 600, first_index=10)
        b.wait(port)
    hold(b, 2)
    return b


# =============================================================================
# Errors and snapshots only
# =============================================================================
def case_mask_error_only(g, seed=805):
    b = builder(g, "top_mask_error_only", seed,
                "Every source but ERROR masked from the start, with a snapshot period of "
                "1,024 clocks, over dictionaries, data pages and dropped frames on both "
                "ports. The last snapshot must equal the register reads.",
                "mask_error_only", (-200, 200), [MASK_ERROR_ONLY], order_check=False)
    hold(b, 1)
    for number in range(3):
        segment(b, 10 + 2 * number, size=200, pages=3, codes=300)
    hold(b, 2)
    return b


def cases(g):
    return [
        case_mask_each(g),
        case_mask_order(g),
        case_mask_change(g),
        case_snapshot_timestamp(g),
        case_snapshot_backlog(g),
        case_mask_error_only(g),
    ]


# =============================================================================
# Line-rate case with errors and snapshots only
# =============================================================================
def traffic_clocks(items):
    total = sum(FRAME_OVERHEAD + len(item.frame) if item.kind == "frame" else item.idle
                for item in items if item.kind in ("frame", "idle"))
    return total / CORE_BYTES


def rate_cases(root, out, pages=300):
    """The ordinary-overlap column of rate_long_p200_p200 with more data pages,
    so that its traffic lasts ten snapshot periods, and with every source but
    ERROR masked at the default periods."""
    sys.path.insert(0, str(root / "tools"))
    import gen_cases

    b = gen_cases.case_rate_long((200, 200), "rate_error_only", pages=pages)
    b.description = ("The ordinary-overlap column of rate_long_p200_p200 with "
                     f"{pages} data pages a row group, with every source but ERROR masked at "
                     "the default snapshot period.")
    clocks = min(traffic_clocks(b.items[port]) for port in (0, 1))
    if clocks < RATE_TRAFFIC_CLOCKS:
        raise SystemExit(f"rate_error_only: {clocks:.0f} core clocks of traffic, "
                         f"{RATE_TRAFFIC_CLOCKS} needed")
    for port in (0, 1):
        b.items[port].insert(0, gen_cases.Item("hold", idle=1))
        b.items[port] += [gen_cases.Item("wait"), gen_cases.Item("hold", idle=2)]
    folder = b.write(Path(out))
    meta = json.loads((folder / "meta.json").read_text())
    meta.update({"scenario": "mask_error_only_long", "scenario_group": "mask",
                 "trace_mask": [MASK_ALL, MASK_ERROR_ONLY], "order_check": False,
                 "generator": "tb/gen_directed.py", "traffic_clocks": int(clocks)})
    (folder / "meta.json").write_text(json.dumps(meta, indent=1) + "\n")
    return [folder]
