# -----------------------------------------------------------------------------
# checks.py : replies, insertion order and counters against the model
# -----------------------------------------------------------------------------

from hythe import counters, trace
from hythe.constants import (DISPATCH_COLUMN_RESET, OUTCOME_FOUND, OUTCOME_INSERTED,
                             PAGE_COLUMN_RESET, PAGE_REPLY_FLAG, TRACE_DISPATCH, TRACE_INSERT,
                             TRACE_OVERFLOW)
from hythe.pages import decode_reply, decode_request
from hythe.replay import replay, reply_differences
from hythe.unifier import Unifier

from .stream import KIND_PAGE

PASS, FAIL, NOT_RUN = "pass", "fail", "not run"
SHOWN = 4


class Check:
    def __init__(self, name, result, detail, problems=()):
        self.name = name
        self.result = result
        self.detail = detail
        self.problems = list(problems)

    def record(self):
        return {"result": self.result, "detail": self.detail}


class Entry:
    def __init__(self, page):
        self.page = page
        self.port = page.port
        self.request = decode_request(page.payload)
        self.reply = None

    @property
    def key(self):
        return (KIND_PAGE[self.page.kind] | PAGE_REPLY_FLAG, self.page.row_group, self.page.index)

    @property
    def name(self):
        return f"port {self.port} row group {self.page.row_group} {self.page.kind} {self.page.index}"


# =============================================================================
# Pairing and model
# =============================================================================
def pair(pages, replies):
    """Entries by port in sending order, each with the reply that matches it."""
    entries = [[Entry(page) for page in pages if page.port == port] for port in (0, 1)]
    problems = []
    for port in (0, 1):
        waiting = list(entries[port])
        for number, item in enumerate(record for record in replies if record.port == port):
            try:
                reply = decode_reply(item.payload)
            except ValueError as error:
                problems.append(f"port {port} reply {number}: {error}")
                continue
            key = (reply.page_type, reply.row_group, reply.index)
            match = next((entry for entry in waiting if entry.key == key), None)
            if match is None:
                problems.append(f"port {port} reply {number} (type {reply.page_type:#04x}, row "
                                f"group {reply.row_group}, index {reply.index}) matches no page")
                continue
            waiting.remove(match)
            match.reply = reply
        problems += [f"{entry.name}: no reply" for entry in waiting]
    return entries, problems


def model_run(entries):
    """Model replayed in dispatch order from the column reset of the run."""
    problems = []
    first = next((entry for entry in entries[0]
                  if entry.request.page_type == PAGE_COLUMN_RESET and entry.reply is not None), None)
    unifier = Unifier()
    if first is None:
        problems.append("the run has no column reset with a reply on port 0")
        return unifier, {}, problems

    # Dispatch numbers run on from before the run, so the model starts at the
    # number of the column reset.
    unifier.dispatch_count = first.reply.info
    unifier, expected = replay(entries, [], [[], []], problems.append, unifier=unifier)
    return unifier, expected, problems


def check_replies(entries, expected, problems):
    problems = list(problems)
    compared = 0
    for port in (0, 1):
        for entry in entries[port]:
            model = expected.get(id(entry))
            if model is None:
                continue
            compared += 1
            differences = reply_differences(entry.reply, model)
            if differences:
                problems.append(f"{entry.name}: " + "; ".join(differences))
    if problems:
        return Check("replies", FAIL, f"{len(problems)} problems in {compared} replies compared, "
                                      f"first: {problems[0]}", problems)
    return Check("replies", PASS, f"{compared} replies equal to the model")


# =============================================================================
# Insertion order
# =============================================================================
def insert_key(fields):
    good = fields["outcome"] in (OUTCOME_FOUND, OUTCOME_INSERTED)
    return ("INSERT", fields["outcome"], fields["port"], fields["local_index"],
            fields["code"] if good else None)


def order_words(events):
    out = []
    for event in events:
        if event.kind == TRACE_DISPATCH:
            fields = event.fields()
            out.append(("DISPATCH", fields["port"], fields["kind"], fields["fragment_index"],
                        fields["dispatch"]))
        elif event.kind == TRACE_INSERT:
            out.append(insert_key(event.fields()))
    return out


def check_order(words, unifier, sources):
    masked = [name for name in ("DISPATCH", "INSERT") if name not in sources]
    if masked:
        return Check("order", NOT_RUN, f"the {' and '.join(masked)} source was masked, so the "
                                       f"trace cannot give the insertion order")
    events = [trace.decode_word(item) for item in words]
    lost = sum(event.payload for event in events if event.kind == TRACE_OVERFLOW)
    model = order_words(trace.decode_word(item) for item in unifier.trace)
    got = order_words(events)

    # Words before the column reset of the run belong to an earlier run.
    start = next((index for index, item in enumerate(got)
                  if model and item == model[0] and item[2] == DISPATCH_COLUMN_RESET), None)
    loss = f", and the trace lost {lost} words" if lost else ""
    if start is None:
        return Check("order", FAIL, f"the DISPATCH word of the column reset is not in the "
                                    f"trace{loss}")
    got = got[start:]

    # The DISPATCH word of the next dispatch may fall between the INSERT words
    # of the one before, so the two kinds are compared as separate lists.
    for kind in ("DISPATCH", "INSERT"):
        got_kind = [item for item in got if item[0] == kind]
        model_kind = [item for item in model if item[0] == kind]
        for number, (a, b) in enumerate(zip(got_kind, model_kind)):
            if a != b:
                return Check("order", FAIL, f"{kind} word {number} is {a}, the model has "
                                            f"{b}{loss}")
        if len(got_kind) != len(model_kind):
            return Check("order", FAIL, f"{len(got_kind)} {kind} words, the model has "
                                        f"{len(model_kind)}{loss}")
    dispatches = sum(1 for item in model if item[0] == "DISPATCH")
    return Check("order", PASS, f"{dispatches} DISPATCH and {len(model) - dispatches} INSERT "
                                f"words equal to the model")


# =============================================================================
# Counters
# =============================================================================
def describe_differences(got, want, codes):
    wrong = [item for item in codes if got.get(item) != want[item]]
    text = ", ".join(f"{counters.describe(item)} {got.get(item)} against {want[item]}"
                     for item in wrong[:SHOWN])
    return wrong, text


def check_counters(reads, words, unifier):
    problems = []
    snapshots = trace.decode_snapshots(words).snapshots
    if not snapshots:
        problems.append("the trace holds no snapshot")
    else:
        last = snapshots[-1]
        if not last.complete:
            problems.append(f"last snapshot {last.number} lacks {len(last.missing())} counters")
        wrong, text = describe_differences(reads, last.counts, sorted(last.counts))
        if wrong:
            problems.append(f"{len(wrong)} final reads differ from last snapshot {last.number}: "
                            f"{text}")
    predicted, _ = counters.bank_chain_counters(counters.walks_of(unifier))
    wrong, text = describe_differences(reads, predicted, sorted(predicted))
    if wrong:
        problems.append(f"{len(wrong)} bank chain counters differ from the model's "
                        f"{len(unifier.insertions)} walks: {text}")
    if problems:
        return Check("counters", FAIL, "; ".join(problems), problems)
    return Check("counters", PASS, f"final reads equal to last snapshot {snapshots[-1].number}, "
                                   f"bank chain counters equal to the model's "
                                   f"{len(unifier.insertions)} walks")
