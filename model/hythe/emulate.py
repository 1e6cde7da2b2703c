# -----------------------------------------------------------------------------
# emulate.py : model run of a case into a dump folder
# -----------------------------------------------------------------------------

from dataclasses import dataclass

from . import trace
from .casefile import Case
from .constants import ERROR_FRAME_DROPPED, PAGE_COLUMN_RESET
from .pages import decode_request, encode_reply, receive_frame, reply_frame
from .unifier import Unifier

PREAMBLE_BYTES = 8
GAP_BYTES      = 12
CORE_BYTES     = 2.5          # byte times of 8 ns in one core clock of 20 ns
CLEAR_CLOCKS   = 1024


@dataclass
class Arrival:
    port: int
    frame_index: int
    commit: float
    frame: bytes


def emulate(case: Case, first_on_tie=0, unifier=None):
    """Run a case through the model with an idealized arrival schedule.

    Frames are committed at the end of their last byte, and requests are
    applied in commit order with first_on_tie first on a tie. The engine is taken
    as one value per core clock, which only matters for wait lines. An
    injection listed in the case's inject key is armed before the dispatch
    number that it names, as the testbench arms it at a hold. A unifier can be
    given to keep the model state of the run. The words of a source that
    every trace_mask value after the first leaves out are left out of the
    trace.
    """
    unifier = Unifier() if unifier is None else unifier
    armed = {item["dispatch"]: item for item in case.meta.get("inject", [])}
    replies = [[], []]
    pending = [list(case.items[0]), list(case.items[1])]
    clock = [0.0, 0.0]
    last_answer = [0.0, 0.0]
    frame_count = [0, 0]
    engine_free = 0.0

    def next_arrival(port):
        while pending[port]:
            item = pending[port][0]
            if item.kind == "idle":
                clock[port] += item.idle
            elif item.kind == "wait":
                clock[port] = max(clock[port], last_answer[port])
            elif item.kind == "frame":
                scale = 1.0 - case.meta["ppm"].get(str(port), 0) * 1e-6
                commit = clock[port] + (PREAMBLE_BYTES + len(item.frame)) * scale
                return Arrival(port, frame_count[port], commit, item.frame)
            pending[port].pop(0)
        return None

    while True:
        heads = [next_arrival(0), next_arrival(1)]
        live = [head for head in heads if head is not None]
        if not live:
            break
        arrival = min(live, key=lambda head: (head.commit, head.port != first_on_tie))
        port = arrival.port
        pending[port].pop(0)
        frame_count[port] += 1
        scale = 1.0 - case.meta["ppm"].get(str(port), 0) * 1e-6
        clock[port] = arrival.commit + GAP_BYTES * scale

        received = receive_frame(arrival.frame, port)
        if not received.accepted:
            unifier.trace.append(trace.error_word(
                ERROR_FRAME_DROPPED, (port << 27) | (received.drop_reason << 24)))
            continue
        request = decode_request(received.payload)
        if unifier.dispatched(request) and unifier.dispatch_count in armed:
            item = armed.pop(unifier.dispatch_count)
            unifier.table.arm_injection(item["bit_a"], item.get("bit_b"), bool(item.get("double")))
        reply = unifier.handle(port, request)

        work = len(request.values) * CORE_BYTES
        if unifier.dispatched(request):
            engine_free = max(engine_free, arrival.commit) + work
            if request.page_type == PAGE_COLUMN_RESET:
                engine_free += CLEAR_CLOCKS * CORE_BYTES
            done = engine_free
        else:
            done = max(arrival.commit, last_answer[port]) + work / 2
        payload = encode_reply(reply)
        frame = reply_frame(payload, port)
        last_answer[port] = done + PREAMBLE_BYTES + len(frame)
        replies[port].append(frame)

    # Only a source that stays masked after the reset value leaves no word.
    enabled = 0
    for mask in case.meta.get("trace_mask", [trace.MASK_ALL])[1:] or [trace.MASK_ALL]:
        enabled |= mask
    words = trace.apply_mask(unifier.trace, enabled)

    cycles = int(max(clock + last_answer + [engine_free]) / CORE_BYTES) + 1
    run = {"case": case.name, "completed": True, "core_cycles": cycles, "source": "model"}
    return replies, words, run
