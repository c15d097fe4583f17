"""Cycle-accurate model of the line side of fec_decoder: its outputs and counters."""

from collections import deque
from dataclasses import dataclass, field

import bch
from encoder import MARKER, FRAME_WORDS, MARKER_WORD, ROW_WORDS, FRAME_ROWS, scramble_word

MASK32 = 0xFFFFFFFF

HUNT, VERIFY, LOCK = 0, 1, 2

INPUT_LATENCY = 4
ENGINE_DELAY = 32 * ROW_WORDS
DELAY_LINE_OUTPUT = 3
OUTPUT_REGISTER = 1
WINDOW_ROWS = 64

INNER_WRITE = 20
UNDO_QUEUED = 21
UNDO_DONE = 24
OUTER_READ_ROWS = 28
COMMIT_QUEUED = 24
OUTGOING_ROWS = 32
OUTGOING_LEAD = 3
WRITE_AFTER_READ = 2
COMMIT_SLOTS = 2

# Counted events this close to a flush could fall on the other side of it in a design
# whose counting stages sit a few cycles away from the model's, so runs are kept free
# of them. The same goes for the row that straddles the flush.
INNER_MARGIN = 16
COMMIT_MARGIN = 8
OUTPUT_MARGIN = 16


class Ambiguity(Exception):
    pass


@dataclass
class Epoch:
    """One frame alignment, from the HUNT match that took it to the next one."""
    t0: int
    offset: int
    lock_start: int = None
    flush: int = None

    def cycle(self, row, position):
        return self.t0 + ROW_WORDS * row + position

    def valid_rows(self):
        """First and last valid channel row (last is None while still locked), or None."""
        if self.lock_start is None:
            return None
        first = -((self.t0 - self.lock_start) // ROW_WORDS)
        if self.flush is None:
            return first, None
        return first, (self.flush - 1 - self.t0) // ROW_WORDS


@dataclass
class Counters:
    corrected_bits: int = 0
    failed_codewords: int = 0
    lock_losses: int = 0
    marker_errors: int = 0
    state: int = HUNT
    offset: int = 0
    dropped: list = field(default_factory=list)
    # No upset is modelled, so STATUS.UPSET (bit 2) stays 0.
    upset: int = 0

    def registers(self):
        status = self.state | self.upset << 2 | self.offset << 4
        values = [self.corrected_bits, self.failed_codewords, self.lock_losses,
                  self.marker_errors, status] + self.dropped
        return [v & MASK32 for v in values]


# Input stage

class InputStage:
    def __init__(self, rx):
        self.rx = rx
        self.cycles = len(rx)
        self.epochs = []
        self.lock = bytearray(self.cycles + 8)
        self.slip = bytearray(self.cycles + 8)
        self.counters = Counters()
        self._run()

    def window(self, m):
        if m < 0 or m >= self.cycles:
            return 0
        previous = self.rx[m - 1] if m > 0 else 0
        return self.rx[m] << 32 | previous

    def aligned(self, m, offset):
        return (self.window(m) >> offset) & MASK32

    def _run(self):
        state = HUNT
        epoch = None
        hits = misses = 0
        counters = self.counters

        for m in range(self.cycles):
            window = self.window(m)
            delivered = m + INPUT_LATENCY

            if state == HUNT:
                if window == 0:
                    continue
                match = next((s for s in range(32) if (window >> s) & MASK32 == MARKER), None)
                if match is None:
                    continue
                epoch = Epoch(delivered - MARKER_WORD, match)
                self.epochs.append(epoch)
                counters.offset = match
                self.slip[delivered + 1] = 1
                state, hits = VERIFY, 0
                continue

            if (delivered - epoch.t0) % FRAME_WORDS != MARKER_WORD:
                continue
            word = (window >> epoch.offset) & MASK32
            difference = bin(word ^ MARKER).count("1")
            hit = difference <= 2

            if state == VERIFY:
                if not hit:
                    state = HUNT
                    continue
                hits += 1
                if hits == 2:
                    state, misses = LOCK, 0
                    epoch.lock_start = delivered + 1
                continue

            if difference:
                counters.marker_errors += 1
            if hit:
                misses = 0
                continue
            misses += 1
            if misses == 4:
                state = HUNT
                counters.lock_losses += 1
                epoch.flush = delivered + 1

        counters.state = state
        for epoch in self.epochs:
            if epoch.lock_start is None:
                continue
            end = epoch.flush if epoch.flush is not None else self.cycles + 8
            for cycle in range(epoch.lock_start, min(end, len(self.lock))):
                self.lock[cycle] = 1

    def descrambled(self, epoch, row, position):
        cycle = epoch.cycle(row, position)
        raw = self.aligned(cycle - INPUT_LATENCY, epoch.offset)
        frame_word = (cycle - epoch.t0) % FRAME_WORDS
        return raw ^ scramble_word(frame_word)

    def delivery(self, cycle):
        """Epoch, channel row and position of the word delivered in a cycle, or None."""
        for epoch in reversed(self.epochs):
            if cycle >= epoch.t0 + MARKER_WORD:
                row, position = divmod(cycle - epoch.t0, ROW_WORDS)
                return epoch, row, position
        return None


# Port-0 schedule of one engine

@dataclass
class Codeword:
    row: int
    arrival: int
    positions: list
    deadline: int
    count: int
    masks: list
    outcome: str = None
    time: int = None
    next_op: int = 0
    last_read: int = None
    first_write: int = None
    drop: str = None


def _step(codeword, cycle, bank, check):
    """Issue the codeword's next operation if it is for this bank and ready."""
    reads = len(codeword.positions)
    op = codeword.next_op
    position = codeword.positions[op % reads]
    if position % 2 != bank:
        return
    if op >= reads and cycle < codeword.last_read + WRITE_AFTER_READ:
        return
    if op < reads:
        codeword.last_read = cycle
    else:
        if op == reads:
            codeword.first_write = cycle
        if check:
            check(cycle, codeword.row + 2 * position, position)
    codeword.next_op += 1
    if codeword.next_op == 2 * reads:
        codeword.outcome, codeword.time = "committed", cycle


def commit_schedule(engine_t0, undos, codewords, flush, check=None):
    """Run port 0 of one engine. undos: (queued cycle, bank, row, position).

    Sets each codeword's outcome to committed, dropped or flushed, with its cycle, and
    returns the undo writes with the cycles they issued in."""
    for codeword in codewords:
        codeword.outcome = codeword.time = codeword.first_write = codeword.last_read = None
        codeword.drop = None
        codeword.next_op = 0
    pending_undo = deque(sorted(undos))
    pending_codewords = deque(sorted(codewords, key=lambda c: c.arrival))
    undo_queue = {0: deque(), 1: deque()}
    held = []
    undo_issued = []
    if not pending_undo and not pending_codewords:
        return undo_issued
    cycle = min([u[0] for u in pending_undo] + [c.arrival for c in pending_codewords])

    while pending_undo or pending_codewords or held or undo_queue[0] or undo_queue[1]:
        if flush is not None and cycle >= flush:
            for codeword in held + list(pending_codewords):
                codeword.outcome, codeword.time = "flushed", flush
            break

        while pending_undo and pending_undo[0][0] == cycle:
            item = pending_undo.popleft()
            undo_queue[item[1]].append(item)

        # Deadline drops come first, so they free their slot for an arrival and hand
        # the port to the next codeword in the same cycle
        for codeword in held:
            if codeword.first_write is None and cycle >= codeword.deadline:
                codeword.outcome, codeword.time, codeword.drop = "dropped", cycle, "deadline"
        held = [c for c in held if c.outcome is None]

        # A codeword whose last write issues in this cycle still holds its slot for an
        # arrival, because the operation is chosen after the arrival is decided
        if pending_codewords and pending_codewords[0].arrival == cycle:
            arrival = pending_codewords.popleft()
            if len(held) >= COMMIT_SLOTS:
                arrival.outcome, arrival.time, arrival.drop = "dropped", cycle, "full"
            else:
                held.append(arrival)

        # Port 0 of the bank that the inner write leaves free
        inner_position = (cycle - INNER_WRITE - engine_t0) % ROW_WORDS
        bank = 1 - inner_position % 2
        if undo_queue[bank]:
            item = undo_queue[bank].popleft()
            undo_issued.append((cycle, item))
            if check:
                check(cycle, item[2], item[3])
        elif held:
            _step(held[0], cycle, bank, check)
        held = [c for c in held if c.outcome is None]
        cycle += 1

    return undo_issued

# Engines

@dataclass
class EngineResult:
    inner_bits: int = 0
    outer_bits: int = 0
    dropped: int = 0
    deadline_drops: int = 0
    inner_failures: int = 0
    outer_failures: int = 0
    undo_writes: int = 0
    commits: int = 0


class Engine:
    def __init__(self, index, epoch, first_row, last_row, words, correct):
        self.index = index
        self.epoch = epoch
        self.t0 = epoch.t0 + ENGINE_DELAY * index
        self.first = first_row
        self.last = last_row
        self.words = words
        self.correct = correct
        self.result = EngineResult()
        self.boundary_events = []

    def e(self, row, position):
        return self.t0 + ROW_WORDS * row + position

    def run(self):
        if not self.correct:
            return self.words
        flush = self.epoch.flush
        rows = range(self.first, self.last + 1)

        # Inner decodes
        inner_out = {}
        undos = []
        for j in rows:
            decode = bch.decode(self.words[j])
            decided = self.e(j, 13) + UNDO_QUEUED
            near = flush is not None and (abs(decided - flush) <= INNER_MARGIN or j == self.last)
            if near and decode.count:
                self.boundary_events.append(("inner", j, decided))
            if flush is not None and decided >= flush:
                inner_out[j] = self.words[j]
                continue
            if decode.success:
                inner_out[j] = decode.corrected(self.words[j])
                self.result.inner_bits += decode.count
            else:
                inner_out[j] = self.words[j]
                self.result.inner_failures += 1
                for position in decode.touched_words:
                    undos.append((decided, position % 2, j, position))
                    self.result.undo_writes += 1

        # Outer decodes of data rows whose channel rows are all valid
        codewords = []
        for r in range(self.first, self.last - 25):
            data = [inner_out[r + 2 * c][c] for c in range(ROW_WORDS)]
            decode = bch.decode(data)
            queued = self.e(r + OUTER_READ_ROWS, 13) + COMMIT_QUEUED
            if not decode.success:
                if flush is None or queued < flush:
                    self.result.outer_failures += 1
                continue
            if decode.count == 0:
                continue
            positions = decode.touched_words
            first = positions[0]
            deadline = self.e(r + 2 * first + OUTGOING_ROWS, first) - OUTGOING_LEAD
            codewords.append(Codeword(r, queued, positions, deadline, decode.count, decode.masks))

        # Port 0, first as if no flush came, to find commits that end near it
        if flush is not None:
            commit_schedule(self.t0, undos, codewords, None)
            for codeword in codewords:
                if abs(codeword.time - flush) <= COMMIT_MARGIN:
                    self.boundary_events.append(("outer", codeword.row, codeword.time))
        undo_issued = commit_schedule(self.t0, undos, codewords, flush, self._check_port1)
        for cycle, (queued, bank, row, position) in undo_issued:
            assert cycle <= self.e(row, 13) + UNDO_DONE, "undo write missed the outer read"

        out = dict(inner_out)
        for codeword in codewords:
            if codeword.outcome == "committed":
                self.result.outer_bits += codeword.count
                self.result.commits += 1
                for position in codeword.positions:
                    j = codeword.row + 2 * position
                    out[j] = list(out[j])
                    out[j][position] ^= codeword.masks[position]
            elif codeword.outcome == "dropped":
                self.result.dropped += 1
                self.result.deadline_drops += codeword.drop == "deadline"
        return out

    def _check_port1(self, cycle, row, position):
        """A port-0 write must never meet a port-1 read of its address."""
        def input_at(c):
            return divmod(c - self.t0, ROW_WORDS)

        address = (position % 2, row % WINDOW_ROWS, position >> 1)
        current_row, current_position = input_at(cycle)
        outer = current_row - OUTER_READ_ROWS + 2 * current_position
        reads = [(current_position % 2, outer % WINDOW_ROWS, current_position >> 1)]
        ahead_row, ahead_position = input_at(cycle + OUTGOING_LEAD)
        reads.append((ahead_position % 2, (ahead_row - OUTGOING_ROWS) % WINDOW_ROWS, ahead_position >> 1))
        assert address not in reads, f"port-0 write meets a port-1 read in cycle {cycle}"
        outgoing = self.e(row + OUTGOING_ROWS, position) - OUTGOING_LEAD
        assert cycle < outgoing, f"write of word ({row}, {position}) after its outgoing read"


# Whole block

@dataclass
class Segment:
    """Line-domain activity from one release of rst_line_n to the next assertion."""
    rx: list
    outputs: list = None
    counters: Counters = None
    engines: list = None
    stage: InputStage = None


class Decoder:
    def __init__(self, engines, correct=True):
        self.engines = engines
        self.correct = correct

    def run_segment(self, rx):
        stage = InputStage(rx)
        counters = stage.counters
        cycles = len(rx)
        totals = [EngineResult() for _ in range(self.engines)]
        output_delay = ENGINE_DELAY * self.engines + DELAY_LINE_OUTPUT + OUTPUT_REGISTER
        outputs = [0] * cycles
        final_rows = {}

        for epoch in stage.epochs:
            span = epoch.valid_rows()
            if not span:
                continue
            first, last = span
            if last is None:
                last = (cycles - epoch.t0) // ROW_WORDS + 1
            if last < first:
                continue
            words = {j: [stage.descrambled(epoch, j, p) for p in range(ROW_WORDS)]
                     for j in range(first, last + 1)}
            for k in range(self.engines):
                engine = Engine(k, epoch, first, last, words, self.correct)
                words = engine.run()
                if engine.boundary_events:
                    raise Ambiguity(f"engine {k} decodes near the flush: {engine.boundary_events[:4]}")
                for name in totals[k].__dataclass_fields__:
                    setattr(totals[k], name, getattr(totals[k], name) + getattr(engine.result, name))
            final_rows[id(epoch)] = (first, last, words)

            # Output check of every delivered data row
            for r in range(first, last - 25):
                last_word = epoch.cycle(r + 27, 13) + output_delay
                if bch.syndrome([words[r + 2 * c][c] for c in range(ROW_WORDS)]) == 0:
                    continue
                if epoch.flush is not None and abs(last_word - epoch.flush) <= OUTPUT_MARGIN:
                    raise Ambiguity(f"failed data row {r} leaves near the flush")
                if last_word < cycles and (epoch.flush is None or last_word <= epoch.flush):
                    counters.failed_codewords += 1

        # Outputs, cycle by cycle
        for cycle in range(cycles):
            flags = stage.lock[cycle] << 3 | stage.slip[cycle] << 2
            where = stage.delivery(cycle - output_delay)
            data = 0
            if where is not None:
                epoch, row, position = where
                r = row - 27
                rows = final_rows.get(id(epoch))
                if rows and rows[0] <= r and r + 26 <= rows[1] and 1 <= position <= 12 \
                        and (epoch.flush is None or cycle <= epoch.flush) \
                        and not (position == 1 and r % FRAME_ROWS == 0):
                    flags |= 2
                    if position == 2 and r % FRAME_ROWS == 0:
                        flags |= 1
                    data = rows[2][r + 2 * position][position]
            outputs[cycle] = flags << 32 | data

        counters.corrected_bits = sum(t.inner_bits + t.outer_bits for t in totals)
        counters.dropped = [t.dropped for t in totals]
        return Segment(rx, outputs, counters, totals, stage)

    def run(self, stimulus):
        """stimulus: (rst_line_n, clock_runs, rx_data) per line. Returns expect words and segments."""
        expect = []
        segments = []
        index = 0
        lines = len(stimulus)
        while index < lines:
            if not stimulus[index][0]:
                expect.append(0)
                index += 1
                continue
            end = index
            while end < lines and stimulus[end][0]:
                end += 1
            running = [i for i in range(index, end) if stimulus[i][1]]
            segment = self.run_segment([stimulus[i][2] for i in running])
            segments.append(segment)
            value = 0
            position = 0
            for i in range(index, end):
                if stimulus[i][1]:
                    value = segment.outputs[position]
                    position += 1
                expect.append(value)
            index = end
        return expect, segments
