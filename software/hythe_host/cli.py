# -----------------------------------------------------------------------------
# cli.py : hythe command and its subcommands
# -----------------------------------------------------------------------------

import argparse
import json

from hythe import counters
from hythe.constants import BANK_COUNTERS, BANKS, LANE_COUNTERS, LANES, UNIT_CODES

from . import checks
from .board import load_board
from .bridge import Bridge
from .errors import EXIT_CHECK, EXIT_OK, EXIT_REFUSED, EXIT_USAGE, HytheError, report
from .registers import TRACE_SOURCES, resolve, unit_name


def out(line):
    print(line, flush=True)


def open_bridge(args):
    board = load_board(args.board)
    return board, Bridge(board.bridge, args.timeout)


def refusals(info):
    refused = [item for item in info.row_groups if item.get("refused")]
    for item in refused:
        report(f"row group {item['row_group']}: {item['refused']}")
    return refused


# =============================================================================
# Subcommands
# =============================================================================
def command_bringup(args):
    from .bringup import bringup

    board, bridge = open_bridge(args)
    try:
        good = bringup(bridge, board, out)
    finally:
        bridge.close()
    if not good:
        report("bring-up: a value read back differs from the value written")
    return EXIT_OK if good else EXIT_CHECK


def command_pages(args):
    from .stream import convert_input

    info = convert_input(args.input, args.column, args.out, args.format)
    out(f"{info.pages} pages of {len(info.row_groups)} row groups written to {args.out}")
    return EXIT_REFUSED if refusals(info) else EXIT_OK


def command_run(args):
    from .run import convert, run

    if (args.window < 1 or args.window > 4096 or args.trace_queue < 1 or args.trace_queue > 512
            or not 0 <= args.snapshot_period <= 31 or not args.deadline > 0
            or (args.rate is not None and not args.rate > 0)):
        raise HytheError("--window must be from 1 to 4096, --trace-queue from 1 to 512, "
                         "--snapshot-period from 0 to 31, and --deadline and --rate above 0")
    sources = [name.strip().upper() for name in args.trace_mask.split(",") if name.strip()]
    wrong = [name for name in sources if name not in TRACE_SOURCES]
    if wrong:
        raise HytheError(f"--trace-mask: {', '.join(wrong)} is not one of {', '.join(TRACE_SOURCES)}")
    args.trace_mask = [name for name in TRACE_SOURCES if name in sources]

    board = load_board(args.board)
    info = convert(args)
    refused = refusals(info)
    summary, results, limited = run(info, board, args, out)
    failed = summary["failed_row_groups"]
    for item in failed:
        report(f"row group {item['row_group']}: {item['status']}")
    for item in results:
        for problem in item.problems[:checks.SHOWN]:
            report(f"{item.name}: {problem}")
    if limited:
        report("the pump stopped at its time limit before every page was settled")
        return EXIT_USAGE
    if any(item.result == checks.FAIL for item in results):
        return EXIT_CHECK
    return EXIT_REFUSED if refused or failed else EXIT_OK


def command_regs(args):
    _, bridge = open_bridge(args)
    try:
        if args.action == "read":
            if not args.names:
                raise HytheError("regs read needs at least one register")
            targets = [resolve(name) for name in args.names]
            values = bridge.read_many([address for address, _ in targets])
            for (_, name), value in zip(targets, values):
                out(f"{name} 0x{value:08X}")
        else:
            if len(args.names) != 2:
                raise HytheError("regs write needs a register and a value")
            address, _ = resolve(args.names[0])
            try:
                value = int(args.names[1], 0)
            except ValueError:
                raise HytheError(f"'{args.names[1]}' is not a number") from None
            if not 0 <= value <= 0xFFFF_FFFF:
                raise HytheError(f"{args.names[1]} does not fit in 32 bits")
            bridge.write(address, value)
    finally:
        bridge.close()
    return EXIT_OK


def command_counters(args):
    from .run import read_counters
    from .runfolder import counters_record

    _, bridge = open_bridge(args)
    try:
        values = read_counters(bridge)
    finally:
        bridge.close()
    if args.json:
        out(json.dumps(counters_record(values), indent=2))
        return EXIT_OK
    names = [name.replace("CHAIN_", "") for name in counters.NAMES]
    out(f"{'unit':<7} " + " ".join(f"{name:>12}" for name in names))
    for unit in range(LANES + BANKS):
        count = LANE_COUNTERS if unit < LANES else BANK_COUNTERS
        cells = [str(values[UNIT_CODES * unit + n]) if n < count else "-"
                 for n in range(BANK_COUNTERS)]
        out(f"{unit_name(unit):<7} " + " ".join(f"{item:>12}" for item in cells))
    return EXIT_OK


def command_trace(args):
    from .tracefile import capture, decode

    if args.action == "capture":
        _, bridge = open_bridge(args)
        try:
            capture(bridge, args.out, args.seconds, 16, out)
        finally:
            bridge.close()
        return EXIT_OK
    return decode(args.file, args.run, args.expect_order, out)


def command_report(args):
    from .report import write_report

    write_report(args.folder, args.out, out)
    return EXIT_OK


# =============================================================================
# Parser
# =============================================================================
def parser():
    top = argparse.ArgumentParser(prog="hythe", description="Host command of the Hythe "
                                  "dictionary unifier prototype.")
    commands = top.add_subparsers(dest="command", required=True)

    def board_options(item):
        item.add_argument("--board", help="board file, by default $HYTHE_BOARD")
        item.add_argument("--timeout", type=float, default=10.0, help="seconds to wait for a reply")

    item = commands.add_parser("bringup", help="PHY delays and port addresses")
    board_options(item)
    item.set_defaults(handler=command_bringup)

    item = commands.add_parser("pages", help="a column into its page stream")
    item.add_argument("input")
    item.add_argument("--out", required=True)
    item.add_argument("--column")
    item.add_argument("--format", choices=("binary", "jsonl"), default="binary")
    item.set_defaults(handler=command_pages)

    item = commands.add_parser("run", help="send a column and check every reply")
    item.add_argument("input")
    item.add_argument("--out", required=True)
    board_options(item)
    item.add_argument("--column")
    item.add_argument("--assign", default="0,1")
    item.add_argument("--window", type=int, default=128)
    item.add_argument("--rate", type=float, help="cap of each port's rate, Mbit/s")
    item.add_argument("--deadline", type=float, default=0.25)
    item.add_argument("--keep-data-replies", action="store_true")
    item.add_argument("--trace-queue", type=int, default=16)
    item.add_argument("--trace-mask", default=",".join(TRACE_SOURCES))
    item.add_argument("--snapshot-period", type=int, default=16)
    item.set_defaults(handler=command_run)

    item = commands.add_parser("regs", help="register reads and writes")
    item.add_argument("action", choices=("read", "write"))
    item.add_argument("names", nargs="*")
    board_options(item)
    item.set_defaults(handler=command_regs)

    item = commands.add_parser("counters", help="lane and bank counters")
    item.add_argument("--json", action="store_true")
    board_options(item)
    item.set_defaults(handler=command_counters)

    item = commands.add_parser("trace", help="trace capture and decoding")
    actions = item.add_subparsers(dest="action", required=True)
    capture = actions.add_parser("capture")
    capture.add_argument("--out", required=True)
    capture.add_argument("--seconds", type=float)
    board_options(capture)
    decode = actions.add_parser("decode")
    decode.add_argument("file")
    decode.add_argument("--run")
    decode.add_argument("--expect-order", action="store_true")
    item.set_defaults(handler=command_trace)

    item = commands.add_parser("report", help="report of a run folder")
    item.add_argument("folder")
    item.add_argument("--out")
    item.set_defaults(handler=command_report)
    return top


def main(argv=None):
    try:
        args = parser().parse_args(argv)
    except SystemExit as error:
        return EXIT_USAGE if error.code else EXIT_OK
    try:
        return args.handler(args)
    except HytheError as error:
        report(str(error))
        return EXIT_USAGE
    except KeyboardInterrupt:
        report("interrupted")
        return EXIT_USAGE
