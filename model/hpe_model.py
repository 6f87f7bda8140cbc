# =============================================================================
# hpe_model.py  Transaction-level reference model of the engine
# =============================================================================

"""Reference model of what the huge-page engine shows at its ports.

Host writes become visible at once, and a call to step() finishes the
current round of every in-flight entry before it allocates new entries, so
the model gives outcomes, not cycle timing.
"""

from __future__ import annotations

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

CONTEXTS = 8
ENTRIES = 8
MOVERS = 4
SUBPAGES = 512
LINES = 64
QUARTER_LINES = 16
T_VIS = 32
RECOPY_LIMIT = 4
RECOPY_WAIT = 128
FINISHED_MASK = 0x3FF

CODE_OLD = 0
CODE_NEW = 1
CODE_ERROR = 2
CODE_SPARE = 3

STATE_IDLE = 0
STATE_ACTIVE = 1
STATE_STOPPING = 2
STATE_STOPPED = 3
STATE_DONE = 4

CMD_START = 1
CMD_STOP = 2
CMD_RELEASE = 3

MODE_COLLAPSE = 0
MODE_SPLIT = 1

OKAY = "OKAY"
ERROR = "ERROR"

GATHER_VALID = 1 << 31
GATHER_ZERO = 1 << 30
PFN_MASK = (1 << 28) - 1
BASE_MASK = (1 << 19) - 1

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

ADDR_CTRL = 0x0000
ADDR_IRQ_STATUS = 0x0004
ADDR_IRQ_ENABLE = 0x0008
ADDR_ACTIVE = 0x000C
ADDR_CONTEXT = 0x0100
CONTEXT_STRIDE = 0x20
OFFSET_CMD = 0x00
OFFSET_MODE = 0x04
OFFSET_HOST_BASE = 0x08
OFFSET_FRAME_BASE = 0x0C
OFFSET_STATUS = 0x10
ADDR_GATHER = 0x1000
GATHER_STRIDE = 0x800
ADDR_TRACKER = 0x5000
TRACKER_STRIDE = 0x80
TRACKER_WORDS = 32


def context_register(context: int, offset: int) -> int:
    return ADDR_CONTEXT + CONTEXT_STRIDE * context + offset


def gather_address(context: int, index: int) -> int:
    return ADDR_GATHER + GATHER_STRIDE * context + 4 * index


def tracker_address(context: int, word: int) -> int:
    return ADDR_TRACKER + TRACKER_STRIDE * context + 4 * word


def is_write(opcode: int) -> bool:
    return opcode >= 8


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

@dataclass
class Job:
    """One job as offered to a mover."""

    mover: int
    entry: int
    source: int
    destination: int
    mask: int
    zero: bool


@dataclass
class Entry:
    context: int
    subpage: int
    old_page: int
    new_page: int
    lines: set[int]
    zero: bool
    rounds: int = 0
    dirty: set[int] = field(default_factory=set)
    failed: bool = False
    all_zero: bool = True


@dataclass
class Context:
    mode: int = MODE_COLLAPSE
    host_base: int = 0
    frame_base: int = 0
    state: int = STATE_IDLE
    error: bool = False
    finished: int = 0
    walk: int = 0
    gather: list = field(default_factory=lambda: [None] * SUBPAGES)
    tracker: list = field(default_factory=lambda: [None] * SUBPAGES)


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:
    """The engine as seen from AHB-Lite, host_req/host_fwd and AXI4."""

    def __init__(self, revision: str = "base"):
        if revision not in ("base", "final"):
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.memory: dict[int, int] = {}
        self.error_lines: set[int] = set()
        self.job_log: list[Job] = []
        self.core_reset()

    # -------------------------------------------------------------------------
    # Reset
    # -------------------------------------------------------------------------

    def core_reset(self) -> None:
        """Every context IDLE, tables and tracker undefined, status cleared."""
        self.zero_enable = False
        self.irq_status = 0
        self.irq_enable = 0
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.entries: list[Entry | None] = [None] * ENTRIES
        self.next_context = 0

    # -------------------------------------------------------------------------
    # AHB-Lite accesses
    # -------------------------------------------------------------------------

    def read(self, address: int, size: int = 2) -> tuple[str, int | None]:
        """Word read. Returns the response and the data (None if undefined)."""
        if size != 2 or address % 4 or not 0 <= address <= 0xFFFF:
            return ERROR, None

        if address == ADDR_CTRL:
            return OKAY, int(self.zero_enable)
        if address == ADDR_IRQ_STATUS:
            return OKAY, self.irq_status
        if address == ADDR_IRQ_ENABLE:
            return OKAY, self.irq_enable
        if address == ADDR_ACTIVE:
            active = 0
            for index, context in enumerate(self.contexts):
                if context.state != STATE_IDLE:
                    active |= 1 << index
            return OKAY, active

        decoded = self._decode_context(address)
        if decoded is not None:
            index, offset = decoded
            context = self.contexts[index]
            if offset == OFFSET_CMD:
                return OKAY, 0
            if offset == OFFSET_MODE:
                return OKAY, context.mode
            if offset == OFFSET_HOST_BASE:
                return OKAY, context.host_base
            if offset == OFFSET_FRAME_BASE:
                return OKAY, context.frame_base
            if offset == OFFSET_STATUS:
                return OKAY, self._status(context)
            return ERROR, None

        decoded = self._decode_gather(address)
        if decoded is not None:
            index, entry = decoded
            context = self.contexts[index]
            if context.state != STATE_IDLE:
                return ERROR, None
            return OKAY, context.gather[entry]

        decoded = self._decode_tracker(address)
        if decoded is not None:
            index, word = decoded
            codes = self.contexts[index].tracker[16 * word:16 * word + 16]
            if any(code is None for code in codes):
                return OKAY, None
            data = 0
            for position, code in enumerate(codes):
                data |= code << (2 * position)
            return OKAY, data

        return ERROR, None

    def write(self, address: int, data: int, size: int = 2) -> str:
        """Word write. A write that ends in ERROR changes nothing."""
        if size != 2 or address % 4 or not 0 <= address <= 0xFFFF:
            return ERROR
        data &= 0xFFFFFFFF

        if address == ADDR_CTRL:
            if self.revision == "final":
                self.zero_enable = bool(data & 1)
            return OKAY
        if address == ADDR_IRQ_STATUS:
            self.irq_status &= ~data & 0xFF
            return OKAY
        if address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & 0xFF
            return OKAY
        if address == ADDR_ACTIVE:
            return ERROR

        decoded = self._decode_context(address)
        if decoded is not None:
            index, offset = decoded
            context = self.contexts[index]
            if offset == OFFSET_CMD:
                return self._command(index, data & 3)
            if offset in (OFFSET_MODE, OFFSET_HOST_BASE, OFFSET_FRAME_BASE):
                if context.state != STATE_IDLE:
                    return ERROR
                if offset == OFFSET_MODE:
                    context.mode = data & 1
                elif offset == OFFSET_HOST_BASE:
                    context.host_base = data & BASE_MASK
                else:
                    context.frame_base = data & BASE_MASK
                return OKAY
            return ERROR

        decoded = self._decode_gather(address)
        if decoded is not None:
            index, entry = decoded
            context = self.contexts[index]
            if context.state != STATE_IDLE:
                return ERROR
            context.gather[entry] = data
            return OKAY

        return ERROR

    def irq(self) -> bool:
        return bool(self.irq_status & self.irq_enable)

    # -------------------------------------------------------------------------
    # Address decode
    # -------------------------------------------------------------------------

    @staticmethod
    def _decode_context(address: int) -> tuple[int, int] | None:
        end = ADDR_CONTEXT + CONTEXT_STRIDE * CONTEXTS
        if ADDR_CONTEXT <= address < end:
            relative = address - ADDR_CONTEXT
            return relative // CONTEXT_STRIDE, relative % CONTEXT_STRIDE
        return None

    @staticmethod
    def _decode_gather(address: int) -> tuple[int, int] | None:
        end = ADDR_GATHER + GATHER_STRIDE * CONTEXTS
        if ADDR_GATHER <= address < end:
            relative = address - ADDR_GATHER
            return relative // GATHER_STRIDE, (relative % GATHER_STRIDE) // 4
        return None

    @staticmethod
    def _decode_tracker(address: int) -> tuple[int, int] | None:
        end = ADDR_TRACKER + TRACKER_STRIDE * CONTEXTS
        if ADDR_TRACKER <= address < end:
            relative = address - ADDR_TRACKER
            return relative // TRACKER_STRIDE, (relative % TRACKER_STRIDE) // 4
        return None

    @staticmethod
    def _status(context: Context) -> int:
        status = context.state
        status |= int(context.error) << 8
        status |= (context.finished & FINISHED_MASK) << 16
        return status

    # -------------------------------------------------------------------------
    # Context commands
    # -------------------------------------------------------------------------

    def _command(self, index: int, command: int) -> str:
        context = self.contexts[index]

        if command == CMD_START and context.state == STATE_IDLE:
            context.tracker = [CODE_OLD] * SUBPAGES
            context.finished = 0
            context.error = False
            context.walk = 0
            context.state = STATE_ACTIVE
            return OKAY

        if command == CMD_START and context.state in (STATE_STOPPED, STATE_DONE):
            context.walk = 0
            context.state = STATE_ACTIVE
            self._update_states()
            return OKAY

        if command == CMD_STOP and context.state == STATE_ACTIVE:
            context.state = STATE_STOPPING
            self._update_states()
            return OKAY

        if command == CMD_RELEASE and context.state in (STATE_STOPPED, STATE_DONE):
            context.state = STATE_IDLE
            return OKAY

        return ERROR

    # -------------------------------------------------------------------------
    # Steering
    # -------------------------------------------------------------------------

    def _hit(self, address: int) -> int | None:
        """Lowest-numbered non-IDLE context whose host base matches."""
        base = (address >> 21) & BASE_MASK
        for index, context in enumerate(self.contexts):
            if context.state != STATE_IDLE and context.host_base == base:
                return index
        return None

    def _pages(self, context: Context, subpage: int) -> tuple[int, int]:
        """Old and new page frame numbers of a subpage."""
        gathered = context.gather[subpage] & PFN_MASK
        framed = context.frame_base * SUBPAGES + subpage
        if context.mode == MODE_COLLAPSE:
            return gathered, framed
        return framed, gathered

    def _in_flight(self, index: int, subpage: int) -> Entry | None:
        for entry in self.entries:
            if entry is not None and entry.context == index and entry.subpage == subpage:
                return entry
        return None

    def steer(self, address: int) -> int:
        """Forwarded address of a host request, without side effects."""
        index = self._hit(address)
        if index is None:
            return address
        context = self.contexts[index]
        subpage = (address >> 12) & (SUBPAGES - 1)
        gathered = context.gather[subpage]
        if gathered is None or not gathered & GATHER_VALID:
            return address

        old_page, new_page = self._pages(context, subpage)
        page = old_page
        if self._in_flight(index, subpage) is None:
            code = context.tracker[subpage]
            if code == CODE_NEW:
                page = new_page
            elif code == CODE_SPARE and context.mode == MODE_SPLIT:
                page = new_page
        return (page << 12) | (address & 0xFFF)

    def host_request(self, address: int, opcode: int, data: int | None = None) -> int:
        """One host request. A write stores data at its forwarded line."""
        forwarded = self.steer(address)
        if not is_write(opcode):
            return forwarded

        index = self._hit(address)
        if index is not None:
            context = self.contexts[index]
            subpage = (address >> 12) & (SUBPAGES - 1)
            line = (address >> 6) & (LINES - 1)
            gathered = context.gather[subpage]
            if gathered is not None and gathered & GATHER_VALID:
                self._mark(index, context, subpage, line, gathered)

        if data is not None:
            self.memory[forwarded >> 6] = data
        return forwarded

    def _mark(self, index: int, context: Context, subpage: int, line: int,
              gathered: int) -> None:
        entry = self._in_flight(index, subpage)
        if entry is not None:
            entry.dirty.add(line)

        code = context.tracker[subpage]
        zero_flagged = self.zero_enable and gathered & GATHER_ZERO
        if context.mode == MODE_COLLAPSE and zero_flagged and code == CODE_OLD:
            context.tracker[subpage] = CODE_SPARE
        if context.mode == MODE_SPLIT and code == CODE_SPARE and entry is None:
            context.tracker[subpage] = CODE_NEW

    def host_view(self, address: int) -> int:
        """Data a host read of the line returns, through the redirect."""
        return self.memory.get(self.steer(address) >> 6, 0)

    # -------------------------------------------------------------------------
    # Copy
    # -------------------------------------------------------------------------

    def step(self) -> None:
        """Finish the current round of every entry, then allocate."""
        for slot, entry in enumerate(self.entries):
            if entry is not None:
                self._copy_round(slot, entry)
        self._allocate()
        self._update_states()

    def run(self, limit: int = 10000) -> int:
        """Step until no entry is in flight and nothing is left to allocate."""
        for count in range(limit):
            if not self._busy():
                return count
            self.step()
        raise RuntimeError("copy did not finish")

    def _busy(self) -> bool:
        if any(entry is not None for entry in self.entries):
            return True
        return any(context.state == STATE_ACTIVE and self._next_subpage(context) is not None
                   for context in self.contexts)

    def _copy_round(self, slot: int, entry: Entry) -> None:
        for line in sorted(entry.lines):
            source = (entry.old_page << 6) | line
            target = (entry.new_page << 6) | line
            if entry.zero:
                data = 0
            else:
                data = self.memory.get(source, 0)
                if source in self.error_lines:
                    entry.failed = True
                if data != 0:
                    entry.all_zero = False
            if target in self.error_lines:
                entry.failed = True
            self.memory[target] = data

        if entry.dirty:
            entry.lines = set(entry.dirty)
            entry.dirty = set()
            entry.zero = False
            entry.rounds += 1
            self._issue_jobs(slot, entry)
            return
        self._commit(slot, entry)

    def _issue_jobs(self, slot: int, entry: Entry) -> None:
        for mover in range(MOVERS):
            mask = 0
            for bit in range(QUARTER_LINES):
                if QUARTER_LINES * mover + bit in entry.lines:
                    mask |= 1 << bit
            if mask == 0:
                continue
            self.job_log.append(Job(
                mover=mover,
                entry=slot,
                source=(entry.old_page << 2) | mover,
                destination=(entry.new_page << 2) | mover,
                mask=mask,
                zero=entry.zero,
            ))

    def _commit(self, slot: int, entry: Entry) -> None:
        context = self.contexts[entry.context]
        if entry.failed:
            code = CODE_ERROR
            context.error = True
        elif context.mode == MODE_SPLIT and self.zero_enable and entry.all_zero:
            code = CODE_SPARE
        else:
            code = CODE_NEW
        context.tracker[entry.subpage] = code
        if code != CODE_ERROR:
            context.finished = (context.finished + 1) & FINISHED_MASK
        self.entries[slot] = None

    def _next_subpage(self, context: Context) -> int | None:
        for subpage in range(context.walk, SUBPAGES):
            gathered = context.gather[subpage]
            if gathered is None or not gathered & GATHER_VALID:
                continue
            if context.tracker[subpage] in (CODE_OLD, CODE_ERROR):
                return subpage
            if context.tracker[subpage] == CODE_SPARE and context.mode == MODE_COLLAPSE:
                return subpage
        return None

    def _allocate(self) -> None:
        while None in self.entries:
            served = False
            for offset in range(CONTEXTS):
                index = (self.next_context + offset) % CONTEXTS
                context = self.contexts[index]
                if context.state != STATE_ACTIVE:
                    continue
                subpage = self._next_subpage(context)
                if subpage is None:
                    context.walk = SUBPAGES
                    continue
                self._start_entry(index, context, subpage)
                context.walk = subpage + 1
                self.next_context = (index + 1) % CONTEXTS
                served = True
                break
            if not served:
                return

    def _start_entry(self, index: int, context: Context, subpage: int) -> None:
        old_page, new_page = self._pages(context, subpage)
        gathered = context.gather[subpage]
        zero = (self.zero_enable
                and context.mode == MODE_COLLAPSE
                and bool(gathered & GATHER_ZERO)
                and context.tracker[subpage] == CODE_OLD)
        slot = self.entries.index(None)
        self.entries[slot] = Entry(
            context=index,
            subpage=subpage,
            old_page=old_page,
            new_page=new_page,
            lines=set(range(LINES)),
            zero=zero,
        )
        self._issue_jobs(slot, self.entries[slot])

    def _update_states(self) -> None:
        for index, context in enumerate(self.contexts):
            drained = all(entry is None or entry.context != index for entry in self.entries)
            if not drained:
                continue
            if context.state == STATE_STOPPING:
                context.state = STATE_STOPPED
                self.irq_status |= 1 << index
            elif context.state == STATE_ACTIVE and self._next_subpage(context) is None:
                context.walk = SUBPAGES
                context.state = STATE_DONE
                self.irq_status |= 1 << index
