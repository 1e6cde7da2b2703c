# -----------------------------------------------------------------------------
# unifier.py : row-group records, dispatch, remap and translation
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

from . import trace
from .constants import (CODE_NONE, DISPATCH_COLUMN_RESET, DISPATCH_FRAGMENT,
                        ERROR_ECC_CORRECTED, ERROR_ECC_UNCORRECTABLE, ERROR_PORT_RESET,
                        OUTCOME_FOUND, OUTCOME_INSERTED, OUTCOME_STATUS, PAGE_COLUMN_RESET,
                        PAGE_DATA, PAGE_DICT, PAGE_REPLY_FLAG, STATUS_BAD_PAGE,
                        STATUS_COLUMN_RESET, STATUS_DICT_INCOMPLETE, STATUS_FRAGMENT_GAP,
                        STATUS_NO_REMAP, STATUS_OK, STATUS_OUT_OF_RANGE, STATUS_PORT_RESET)
from .pages import Reply, Request
from .table import HashTable


@dataclass
class Record:
    row_group: int
    dict_size: int
    status: int = STATUS_OK
    next_index: int = 0
    next_first: int = 0
    received: int = 0
    last_seen: bool = False
    remap: dict = field(default_factory=dict)

    @property
    def complete(self):
        return self.last_seen and self.received == self.dict_size

    def fail(self, status):
        if self.status == STATUS_OK:
            self.status = status


@dataclass
class PortState:
    build: Record = None
    active: Record = None


@dataclass
class Insertion:
    """One retired value, as its INSERT trace word reports it."""
    outcome: int
    port: int
    local_index: int
    code: int
    value: int
    entry_reads: int
    bucket: int


class Unifier:
    """Every accepted request of both ports, applied in dispatch order."""

    def __init__(self, table=None):
        self.table = table or HashTable()
        self.ports = [PortState(), PortState()]
        self.dispatch_count = 0
        self.sequence = 0
        self.trace = []
        self.insertions = []
        self.dispatches = []          # (dispatch number, port, kind, index, value count)

    def drain(self):
        """Trace words and insertions produced since the last drain. A long replay
        takes them as it goes, so the lists never hold a whole run."""
        words, insertions = self.trace, self.insertions
        self.trace, self.insertions, self.dispatches = [], [], []
        return words, insertions

    def _emit(self, trace_word):
        self.trace.append(trace_word)

    def _emit_ecc(self, first_event):
        for state, bank, is_head, row in self.table.ecc_events[first_event:]:
            source = ERROR_ECC_CORRECTED if state == "corrected" else ERROR_ECC_UNCORRECTABLE
            self._emit(trace.error_word(source, (bank << 25) | (int(is_head) << 24)
                                        | ((row & 0xFFF) << 12)))

    # =========================================================================
    # Request entry
    # =========================================================================
    def handle(self, port, request: Request):
        if request.bad:
            return self.bad_page(port, request)
        if request.page_type == PAGE_DICT:
            return self.dictionary(port, request)
        if request.page_type == PAGE_DATA:
            return self.data_page(port, request)
        return self.column_reset(port, request)

    @staticmethod
    def dispatched(request: Request):
        return not request.bad and request.page_type in (PAGE_DICT, PAGE_COLUMN_RESET)

    def bad_page(self, port, request):
        if request.page_type == PAGE_DATA:
            self._emit(trace.data_page_word(port, STATUS_BAD_PAGE, request.index))
        return Reply(request.page_type | PAGE_REPLY_FLAG, STATUS_BAD_PAGE,
                     request.row_group, request.index)

    # =========================================================================
    # Dictionary fragment
    # =========================================================================
    def dictionary(self, port, request):
        number = self.dispatch_count
        self.dispatch_count += 1
        self.dispatches.append((number, port, DISPATCH_FRAGMENT, request.index, request.count))
        self._emit(trace.dispatch_word(port, DISPATCH_FRAGMENT, request.index, number))

        state = self.ports[port]
        record = state.build
        follows = (record is not None and record.row_group == request.row_group
                   and request.index == record.next_index
                   and request.first_local == record.next_first
                   and request.dict_size == record.dict_size
                   and not record.last_seen)
        if request.index == 0:
            record = Record(request.row_group, request.dict_size)
            if request.first_local != 0:
                record.fail(STATUS_FRAGMENT_GAP)
            state.build = record
        elif not follows:
            if record is not None and record.row_group == request.row_group:
                record.fail(STATUS_FRAGMENT_GAP)
            else:
                record = Record(request.row_group, request.dict_size, status=STATUS_FRAGMENT_GAP)
                state.build = record
        record.next_index = request.index + 1
        record.next_first = request.first_local + request.count
        record.received += request.count
        record.last_seen |= request.last

        codes = []
        for offset, value in enumerate(request.values):
            ecc_mark = len(self.table.ecc_events)
            result = self.table.lookup_or_insert(value)
            self._emit_ecc(ecc_mark)
            local_index = request.first_local + offset
            good = result.outcome in (OUTCOME_FOUND, OUTCOME_INSERTED)
            code = result.code if good else CODE_NONE
            record.remap[local_index] = code
            if not good:
                record.fail(OUTCOME_STATUS[result.outcome])
            codes.append(code)
            self.sequence += 1
            self.insertions.append(Insertion(result.outcome, port, local_index,
                                             code if good else 0, value, result.entry_reads,
                                             result.bucket))
            self._emit(trace.insert_word(result.outcome, port, local_index, code if good else 0))

        return Reply(PAGE_DICT | PAGE_REPLY_FLAG, record.status, request.row_group,
                     request.index, number, codes)

    # =========================================================================
    # Column reset
    # =========================================================================
    def column_reset(self, port, request):
        number = self.dispatch_count
        self.dispatch_count += 1
        self.dispatches.append((number, port, DISPATCH_COLUMN_RESET, request.index, 0))
        self._emit(trace.dispatch_word(port, DISPATCH_COLUMN_RESET, request.index, number))
        self.table.clear()
        for state in self.ports:
            if state.build is not None and not state.build.complete:
                state.build.fail(STATUS_COLUMN_RESET)
        return Reply(PAGE_COLUMN_RESET | PAGE_REPLY_FLAG, STATUS_OK, request.row_group,
                     request.index, number)

    # =========================================================================
    # Data page
    # =========================================================================
    def data_page(self, port, request):
        state = self.ports[port]
        if state.build is not None and state.build.row_group == request.row_group:
            record = state.build
            state.active, state.build = record, None
            if not record.complete:
                record.fail(STATUS_DICT_INCOMPLETE)
            self._emit(trace.row_group_word(port, record.status, record.row_group))
        elif state.active is not None and state.active.row_group == request.row_group:
            record = state.active
        else:
            record = None

        info = 0
        if record is None:
            status, codes = STATUS_NO_REMAP, list(request.values)
        elif record.status != STATUS_OK:
            status, codes = record.status, list(request.values)
        else:
            codes = []
            for local in request.values:
                if local < record.dict_size:
                    codes.append(record.remap.get(local, CODE_NONE))
                else:
                    codes.append(CODE_NONE)
                    info += 1
            status = STATUS_OUT_OF_RANGE if info else STATUS_OK
        self._emit(trace.data_page_word(port, status, request.index))
        return Reply(PAGE_DATA | PAGE_REPLY_FLAG, status, request.row_group, request.index,
                     info, codes)

    # =========================================================================
    # Port reset
    # =========================================================================
    def port_reset(self, port):
        self._emit(trace.error_word(ERROR_PORT_RESET, (port << 27) | (1 << 26)))
        build = self.ports[port].build
        if build is not None and not build.complete:
            build.fail(STATUS_PORT_RESET)

    def port_release(self, port):
        self._emit(trace.error_word(ERROR_PORT_RESET, port << 27))
