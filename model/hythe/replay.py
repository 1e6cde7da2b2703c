# -----------------------------------------------------------------------------
# replay.py : model replay of paired requests and replies
# -----------------------------------------------------------------------------

from .constants import PAGE_DATA, STATUS_NAMES, STATUS_PORT_RESET
from .unifier import Unifier


def status_name(status):
    return STATUS_NAMES.get(status, f"{status:#04x}")


# =============================================================================
# Replay in dispatch order
# =============================================================================
def replay(entries, resets, swaps, fail, injections=(), unifier=None):
    """Apply the paired requests in the order that the replies and trace report.

    Each entry has port, request and reply. Dispatched requests follow the
    dispatch numbers in the info fields of their replies, and every other
    request follows the one before it on its port. A remap swap and a port
    reset are placed by the DISPATCH words before them in the trace, because
    a column reset of the other port or a port reset can fail the build record
    first. Both lists may be empty where neither can happen. A unifier whose
    dispatch_count is set to the first dispatch number expected can be given.
    fail is called with one line for every entry that cannot be placed.
    """
    unifier = Unifier() if unifier is None else unifier
    armed = {item["dispatch"]: item for item in injections}
    queues = [[e for e in entries[port] if e.reply is not None] for port in (0, 1)]
    heads = [0, 0]
    expected = {}

    def apply_resets():
        for reset in resets:
            port, count, applied, position = reset
            if applied or count > unifier.dispatch_count:
                continue
            if swaps[port] and swaps[port][0][1] < position and swaps[port][0][0] <= count:
                continue
            unifier.port_reset(port)
            reset[2] = True

    def swapping(entry):
        build = unifier.ports[entry.port].build
        return (not entry.request.bad and entry.request.page_type == PAGE_DATA
                and build is not None and build.row_group == entry.request.row_group)

    def blocked(entry):
        if not swapping(entry) or not swaps[entry.port]:
            return False
        count, position = swaps[entry.port][0]
        if count > unifier.dispatch_count:
            return True
        return any(not r[2] and r[0] == entry.port and r[3] < position for r in resets)

    def take(port):
        entry = queues[port][heads[port]]
        if swapping(entry) and swaps[port]:
            swaps[port].pop(0)
        number = unifier.dispatch_count
        if unifier.dispatched(entry.request) and number in armed:
            item = armed.pop(number)
            unifier.table.arm_injection(item["bit_a"], item.get("bit_b"), bool(item.get("double")))
        reply = unifier.handle(port, entry.request)

        # a reset requested while this fragment was in flight reaches its reply
        if (unifier.dispatched(entry.request) and entry.reply.status == STATUS_PORT_RESET
                and reply.status != STATUS_PORT_RESET):
            for reset in resets:
                if not reset[2] and reset[0] == port and reset[1] > number:
                    unifier.port_reset(port)
                    reset[2] = True
                    reply.status = unifier.ports[port].build.status
                    break
        expected[id(entry)] = reply
        heads[port] += 1
        apply_resets()

    def ready(port):
        return heads[port] < len(queues[port])

    apply_resets()
    while True:
        moved = True
        while moved:
            moved = False
            for port in (0, 1):
                if (ready(port) and not unifier.dispatched(queues[port][heads[port]].request)
                        and not blocked(queues[port][heads[port]])):
                    take(port)
                    moved = True
        candidates = [port for port in (0, 1) if ready(port)]
        if not candidates:
            break
        wanted = unifier.dispatch_count
        chosen = [port for port in candidates
                  if unifier.dispatched(queues[port][heads[port]].request)
                  and queues[port][heads[port]].reply.info == wanted]
        if chosen:
            take(chosen[0])
            continue
        stuck = [port for port in candidates if blocked(queues[port][heads[port]])]
        if stuck:
            fail(f"replay: port {stuck[0]} swap cannot be placed by the trace")
            swaps[stuck[0]].clear()
            continue
        found = ", ".join(f"port {p} has {queues[p][heads[p]].reply.info}" for p in candidates)
        fail(f"replay: dispatch number {wanted} is next in neither port ({found}); "
             f"later requests are not replayed")
        break
    apply_resets()
    for number in armed:
        fail(f"replay: injection before dispatch {number} was never placed")
    return unifier, expected


# =============================================================================
# Reply comparison
# =============================================================================
def reply_differences(hardware, model):
    """Fields and codes in which a decoded reply differs from the model's."""
    differences = []
    for name in ("page_type", "status", "row_group", "index", "info"):
        got, want = getattr(hardware, name), getattr(model, name)
        if got != want:
            if name == "status":
                got, want = status_name(got), status_name(want)
            differences.append(f"{name} {got} (model {want})")
    if len(hardware.codes) != len(model.codes):
        differences.append(f"count {len(hardware.codes)} (model {len(model.codes)})")
    else:
        wrong = [i for i, (a, b) in enumerate(zip(hardware.codes, model.codes)) if a != b]
        if wrong:
            i = wrong[0]
            differences.append(f"{len(wrong)} codes differ, first at {i}: "
                               f"{hardware.codes[i]:#06x} (model {model.codes[i]:#06x})")
    return differences
