#!/usr/bin/env python3
"""Write the generated stream and expectations of the engine unit testbench into tests/cases/unit_engine."""

import argparse
import os
import random

from gen_decoder_vectors import CODE_BITS, alpha, decode

# The reference model, on the path that gen_decoder_vectors sets
import decoder  # noqa: E402

WORDS = 14
WORD_BITS = 32
WORD_MASK = (1 << WORD_BITS) - 1
PARITY_BITS = 27
ROW_CYCLES = 14
ENGINE_DELAY = 32 * ROW_CYCLES

# Codeword outcomes in codewords.hex
COMMITTED = 0
DEADLINE_DROP = 1
FULL_DROP = 2
FLUSHED = 3

# One syndrome triple S1 | S3 << 9 | S5 << 18 for each degree
COLUMNS = [alpha(d) | alpha(3 * d) << 9 | alpha(5 * d) << 18 for d in range(CODE_BITS)]


def degree(word, bit):
    return WORD_BITS * (WORDS - 1 - word) + bit


def word_syndrome(word, value):
    total = 0
    for bit in range(WORD_BITS):
        if value >> bit & 1:
            total ^= COLUMNS[degree(word, bit)]
    return total


def parity_solver(degrees):
    """Inverse of the 27 x 27 system that sets the parity bits at degrees."""
    rows = []
    for equation in range(PARITY_BITS):
        row = 0
        for index, d in enumerate(degrees):
            if COLUMNS[d] >> equation & 1:
                row |= 1 << index
        rows.append((row, 1 << equation))
    for column in range(PARITY_BITS):
        pivot = next(i for i in range(column, PARITY_BITS) if rows[i][0] >> column & 1)
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(PARITY_BITS):
            if i != column and rows[i][0] >> column & 1:
                rows[i] = (rows[i][0] ^ rows[column][0], rows[i][1] ^ rows[column][1])

    def solve(syndrome):
        bits = 0
        for index in range(PARITY_BITS):
            if bin(rows[index][1] & syndrome).count("1") & 1:
                bits |= 1 << index
        return bits
    return solve


INNER_PARITY = parity_solver([degree(0, bit) for bit in range(PARITY_BITS)])
OUTER_PARITY = parity_solver([degree(WORDS - 1, bit) for bit in range(PARITY_BITS)])


def encode(rows, generator):
    """Data rows 0 .. rows - 1; rows before 0 are zero."""
    data = []

    def word_of(row, position):
        return data[row][position] if row >= 0 else 0

    for row in range(rows):
        words = [0] * WORDS
        for position in range(1, WORDS - 1):
            words[position] = generator.getrandbits(WORD_BITS)
        syndrome = 0
        for position in range(1, WORDS):
            value = word_of(row - 2 * position, position)
            syndrome ^= word_syndrome(position, value)
        words[0] = INNER_PARITY(syndrome)
        syndrome = 0
        for position in range(WORDS - 1):
            syndrome ^= word_syndrome(position, words[position])
        words[WORDS - 1] = OUTER_PARITY(syndrome)
        data.append(words)
    return data


def to_bits(words):
    bits = 0
    for word, value in enumerate(words):
        bits |= value << (WORD_BITS * (WORDS - 1 - word))
    return bits


def to_words(bits):
    return [(bits >> (WORD_BITS * (WORDS - 1 - word))) & WORD_MASK for word in range(WORDS)]


def error_bits(generator, count):
    pattern = 0
    for bit in generator.sample(range(CODE_BITS), count):
        pattern |= 1 << bit
    return pattern


def undo_pattern(generator):
    """Four errors that the inner decoder marks in part and then rejects."""
    while True:
        pattern = error_bits(generator, 4)
        success, marks, _ = decode(pattern)
        if not success and marks:
            return pattern


# Heavy bank 0 load: with rows of one parity numbered m = row // 2, channel
# rows with m mod 8 below 6 carry four single-bit errors and data row n takes
# its three at the positions below, so every data row gets three commits in
# bank 0 and three of four channel rows fail with undo writes.
LOAD_FAILING = 6
LOAD_POSITIONS = [(0, 2, 4), (0, 2, 4), (0, 2, 6), (0, 2, 6), (0, 4, 6), (0, 4, 6), (2, 4, 6), (2, 4, 6)]

# The same without position 0, so that the deadlines are long and the queue
# fills up instead
QUEUE_POSITIONS = [(2, 4, 8), (2, 4, 8), (2, 6, 8), (2, 6, 8), (4, 6, 8), (4, 6, 8), (2, 4, 6), (2, 4, 6)]


def load_pattern(generator, table, row, first, last):
    """Errors of one channel row of the load case, preferring two marks in bank 0."""
    index = row // 2
    if index % 8 >= LOAD_FAILING:
        return 0
    positions = [position for position in range(0, WORDS, 2)
                 if position in table[(index - position) % 8] and first <= row - 2 * position < last]
    best = None
    for _ in range(300):
        pattern = 0
        for position in positions:
            pattern |= 1 << degree(position, generator.randrange(WORD_BITS))
        success, marks, _ = decode(pattern)
        marked = [word for word, mask in enumerate(to_words(marks)) if mask]
        if len(positions) < 4 or (not success and len(marked) == 2 and all(word % 2 == 0 for word in marked)):
            return pattern
        if not success and best is None:
            best = pattern
    return best if best is not None else pattern


def check_with_model(queued, undo_writes, flush_cycle):
    """The port-0 schedule of the reference model must give every codeword the same outcome."""
    names = {"committed": COMMITTED, "flushed": FLUSHED}
    codewords = []
    for codeword in queued:
        positions = [position for position, _ in codeword["corrections"]]
        codewords.append(decoder.Codeword(codeword["row"], codeword["arrival"], positions,
                                          codeword["deadline"], codeword["flips"], []))
    undos = [(queued_cycle, position % 2, row, position) for queued_cycle, row, position in undo_writes]

    # The model starts afresh after a flush, as the engine does
    if flush_cycle is None:
        decoder.commit_schedule(0, undos, codewords, None)
    else:
        decoder.commit_schedule(0, [undo for undo in undos if undo[0] <= flush_cycle],
                                [codeword for codeword in codewords if codeword.arrival <= flush_cycle], flush_cycle)
        decoder.commit_schedule(0, [undo for undo in undos if undo[0] > flush_cycle],
                                [codeword for codeword in codewords if codeword.arrival > flush_cycle], None)
    for ours, model in zip(queued, codewords):
        if model.outcome == "dropped":
            outcome = DEADLINE_DROP if model.drop == "deadline" else FULL_DROP
        else:
            outcome = names[model.outcome]
        assert (outcome, model.first_write) == (ours["outcome"], ours["first_write"]), \
            f"data row {ours['row']}: the model has {model.outcome} at {model.time}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", choices=["basic", "flush", "load", "queue"], default="basic")
    parser.add_argument("--output", default=None)
    arguments = parser.parse_args()
    output = arguments.output or os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "cases", "unit_engine", arguments.case)
    generator = random.Random(arguments.seed)

    # Channel rows fed, valid rows, correction switched off, flush
    rows = 150
    valid = [3 <= row < 110 for row in range(rows)]
    flush_cycle = None
    correct_off = range(40 * ROW_CYCLES, 45 * ROW_CYCLES)
    if arguments.case in ("load", "queue"):
        correct_off = range(0)
    if arguments.case == "flush":
        flush_cycle = 61 * ROW_CYCLES + 6
        valid = [3 <= row <= 61 or 72 <= row < 140 for row in range(rows)]
        correct_off = range(0)

    data = encode(rows, generator)
    sent = [[data[row - 2 * position][position] if row - 2 * position >= 0 else 0
             for position in range(WORDS)] for row in range(rows)]
    for words in data + sent:
        assert decode(to_bits(words)) == (True, 0, 0), "encoder fault"

    # Errors on the line. The load case leaves most rows to the outer decoder,
    # so that commits meet undo writes in one bank and some are dropped.
    received = [list(words) for words in sent]
    kinds = {}
    for row in range(rows):
        share = generator.random()
        if arguments.case in ("load", "queue"):
            table = LOAD_POSITIONS if arguments.case == "load" else QUEUE_POSITIONS
            kind, pattern = arguments.case, load_pattern(generator, table, row, 10, 100) if 10 <= row < 126 else 0
        elif share < 0.45:
            kind, pattern = "none", 0
        elif share < 0.75:
            count = generator.randint(1, 3)
            kind, pattern = f"{count} errors", error_bits(generator, count)
        elif share < 0.85:
            kind, pattern = "undo", undo_pattern(generator)
        else:
            count = generator.randint(4, 6)
            kind, pattern = f"{count} errors", error_bits(generator, count)
        kinds[kind] = kinds.get(kind, 0) + 1
        received[row] = to_words(to_bits(received[row]) ^ pattern)

    def flushed_between(first, last):
        return flush_cycle is not None and first <= flush_cycle <= last

    def cycle(row, position):
        return row * ROW_CYCLES + position

    def correct(cycle_number):
        return cycle_number not in correct_off

    # Inner decode of each valid channel row. A failed row has its tentatively
    # corrected words rewritten from cycle e(j, 13) + 21 on.
    window = [list(words) for words in received]
    inner_flips = 0
    inner_failures = 0
    undo_writes = []
    for row in range(rows):
        if not valid[row] or not correct(cycle(row, 0)) or flushed_between(cycle(row, 0), cycle(row, 13) + 20):
            continue
        success, marks, count = decode(to_bits(received[row]))
        if success:
            window[row] = to_words(to_bits(received[row]) ^ marks)
            inner_flips += count
        else:
            inner_failures += 1
            for position, mask in enumerate(to_words(marks)):
                if mask:
                    undo_writes.append((cycle(row, 13) + 21, row, position))

    # Outer decode of each data row whose 14 channel rows are still valid
    def row_live(row, at_cycle):
        return 0 <= row < rows and valid[row] and not flushed_between(cycle(row, 0), at_cycle)

    def address(row, position):
        return (row % 64) << 3 | position >> 1

    # Port 1: outer reads in the bank of the input position, outgoing reads
    # of the word three positions ahead in the other bank
    cycles = rows * ROW_CYCLES
    port1 = [0] * cycles
    for number in range(cycles):
        row, position = divmod(number + 3, ROW_CYCLES)
        row -= 32
        if row >= 0 and valid[row] and not flushed_between(cycle(row, 0), number - 1):
            port1[number] |= (1 | address(row, position) << 1) << 10

    arrivals = {}
    outer_decodes = 0
    for data_row in range(rows):
        decision = cycle(data_row + 28, 0) - 1
        arrival = cycle(data_row + 28, 13) + 24
        if data_row + 28 >= rows or not correct(decision):
            continue
        if not all(row_live(data_row + 2 * position, decision) for position in range(WORDS)):
            continue
        for position in range(WORDS):
            number = cycle(data_row + 28, position)
            if not flushed_between(decision, number - 1):
                port1[number] |= 1 | address(data_row + 2 * position, position) << 1
        if flushed_between(decision, arrival - 1):
            continue
        words = [window[data_row + 2 * position][position] for position in range(WORDS)]
        success, marks, count = decode(to_bits(words))
        outer_decodes += 1
        corrections = [(position, mask) for position, mask in enumerate(to_words(marks)) if mask]
        if success and corrections:
            deadline = cycle(data_row + 2 * corrections[0][0] + 32, corrections[0][0]) - 3
            arrivals[arrival] = {"row": data_row, "corrections": corrections, "flips": count,
                                 "arrival": arrival, "deadline": deadline, "step": 0, "last_read": None,
                                 "first_write": None, "outcome": None, "time": None}

    # Port 0 of the free bank, cycle by cycle: deadline drops, arrival, then
    # the oldest undo write for the bank or the head codeword's next operation
    undo_queue = []
    held = []
    outer_flips = 0
    dropped = 0
    committed = []
    free_port = [0] * (rows * ROW_CYCLES)
    for now in range(rows * ROW_CYCLES):
        free_bank = 1 - now % ROW_CYCLES % 2
        dropped_before = dropped
        undo_queue += [(row, position) for queued, row, position in undo_writes if queued == now]
        for codeword in list(held):
            if codeword["step"] <= len(codeword["corrections"]) and now == codeword["deadline"]:
                held.remove(codeword)
                dropped += 1
                codeword["outcome"], codeword["time"] = DEADLINE_DROP, now
        if now in arrivals:
            if len(held) == 2:
                dropped += 1
                arrivals[now]["outcome"], arrivals[now]["time"] = FULL_DROP, now
            else:
                held.append(arrivals[now])
        issued = next((write for write in undo_queue if write[1] % 2 == free_bank), None)
        if issued is not None:
            undo_queue.remove(issued)
            free_port[now] = 0b11 | address(*issued) << 4
        elif held:
            head = held[0]
            count = len(head["corrections"])
            step = head["step"]
            position = head["corrections"][step % count][0]
            ready = step < count or now >= head["last_read"] + 2
            if position % 2 == free_bank and ready:
                free_port[now] = (0b10 if step < count else 0b11) | address(head["row"] + 2 * position, position) << 4
                if step < count:
                    head["last_read"] = now
                elif step == count:
                    head["first_write"] = now
                head["step"] += 1
                if head["step"] == 2 * count:
                    held.pop(0)
                    committed.append(head)
                    outer_flips += head["flips"]
                    head["outcome"], head["time"] = COMMITTED, now
        assert dropped - dropped_before <= 1, "two drops in one cycle"
        free_port[now] |= int(dropped > dropped_before) << 2
        if now == flush_cycle:
            for codeword in held:
                codeword["outcome"], codeword["time"] = FLUSHED, now
            undo_queue = []
            held = []

    queued = [arrivals[arrival] for arrival in sorted(arrivals)]
    check_with_model(queued, undo_writes, flush_cycle)

    for codeword in committed:
        for position, mask in codeword["corrections"]:
            window[codeword["row"] + 2 * position][position] ^= mask

    os.makedirs(output, exist_ok=True)
    header = f"// generated by tests/unit/gen_engine_vectors.py --seed {arguments.seed} --case {arguments.case}\n"
    with open(os.path.join(output, "stream.hex"), "w", encoding="ascii") as file:
        file.write(header)
        for number in range(cycles):
            row, position = divmod(number, ROW_CYCLES)
            control = int(valid[row]) | int(correct(number)) << 1 | int(number == flush_cycle) << 2
            value = control << 42 | (row % 64) << 36 | position << 32 | received[row][position]
            file.write(f"{value:012x}\n")

    # Word delivered 448 cycles after it came in, zero unless still valid
    with open(os.path.join(output, "expected.hex"), "w", encoding="ascii") as file:
        file.write(header)
        for number in range(cycles):
            row, position = divmod(number, ROW_CYCLES)
            delivered = number + ENGINE_DELAY
            live = valid[row] and not flushed_between(cycle(row, 0), delivered - 1)
            value = (1 << 32 | window[row][position]) if live else 0
            file.write(f"{value:09x}\n")

    # Inner write of each cycle, issued 20 cycles after the word came in
    reserved_port = [0] * cycles
    for number in range(cycles - 20):
        row, position = divmod(number, ROW_CYCLES)
        if valid[row] and not flushed_between(cycle(row, 0), number + 19):
            reserved_port[number + 20] = 1 | address(row, position) << 1

    # Port 0 in each cycle: the free bank's address, write, enable and dropped
    # commit, then the reserved bank's address and write
    with open(os.path.join(output, "port0.hex"), "w", encoding="ascii") as file:
        file.write(header)
        for free, reserved in zip(free_port, reserved_port):
            file.write(f"{reserved << 13 | free:06x}\n")

    # Port 1 in each cycle: outgoing read address and enable, outer read
    # address and enable
    with open(os.path.join(output, "port1.hex"), "w", encoding="ascii") as file:
        file.write(header)
        for value in port1:
            file.write(f"{value:05x}\n")

    # Outcome of each queued codeword: cycle, outcome, first corrected position,
    # flips and data row
    with open(os.path.join(output, "codewords.hex"), "w", encoding="ascii") as file:
        file.write(header)
        for codeword in queued:
            value = (codeword["time"] << 24 | codeword["outcome"] << 20 | codeword["corrections"][0][0] << 16
                     | codeword["flips"] << 8 | codeword["row"])
            file.write(f"{value:010x}\n")

    with open(os.path.join(output, "counts.hex"), "w", encoding="ascii") as file:
        file.write(header)
        file.write(f"{cycles:08x}\n{inner_flips:08x}\n{outer_flips:08x}\n{dropped:08x}\n{len(queued):08x}\n")

    for kind, number in sorted(kinds.items()):
        print(f"{kind:10s} {number:4d}")
    outcomes = ["committed", "dropped at the deadline", "dropped with the queue full", "flushed"]
    for outcome, name in enumerate(outcomes):
        print(f"codewords {name}: {sum(codeword['outcome'] == outcome for codeword in queued)}")
    late = [codeword for codeword in queued if codeword["corrections"][0][0] >= 1 and codeword["first_write"] is not None]
    if late:
        wait = max(codeword["first_write"] - codeword["arrival"] for codeword in late)
        margin = min(codeword["deadline"] - codeword["first_write"] for codeword in late)
        print(f"first writes at position 1 or later: {len(late)}, longest wait {wait} cycles, "
              f"smallest margin to the deadline {margin} cycles")
    print(f"inner flips {inner_flips}, inner failures {inner_failures}, undo writes {len(undo_writes)}, "
          f"outer decodes {outer_decodes}, commits {len(committed)}, outer flips {outer_flips}, "
          f"dropped {dropped}")


if __name__ == "__main__":
    main()
