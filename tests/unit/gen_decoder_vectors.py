#!/usr/bin/env python3
"""Write tests/cases/unit_decoder/vectors.hex, the generated vectors of the BCH decoder unit testbench.

The expected masks and results come from the reference model (model/bch.py).
"""

import argparse
import os
import random
import sys

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")
sys.path.insert(0, MODEL)

import bch  # noqa: E402
import gf  # noqa: E402

CODE_BITS = bch.LENGTH
WORD_BITS = bch.WORD_BITS
CODEWORD_WORDS = bch.WORDS
CASE_LINES = 30
MAX_CASES = 2000

# Control word of a case
ENABLE_BIT = 0
GAP_SHIFT = 4
FLUSH_BIT = 8
FLUSH_POSITION_SHIFT = 12
INCONSISTENT_BIT = 16

M1 = bch.M1
M3 = bch.M3
GENERATOR = bch.GENERATOR
alpha = gf.alpha
binary_multiply = gf.binary_poly_mul


def decode(received):
    """The model's decoding rule on a 448-bit word: (success, marked bits, count)."""
    result = bch.decode(to_words(received))
    errors = 0
    for degree in result.roots:
        errors |= 1 << degree
    return result.success, errors, result.count


def inconsistent(received):
    """D = 0 with S5 not S1^5, where the solver fails and hands on the locator 1."""
    case, locator = bch.locator_of(*bch.split_syndrome(bch.syndrome(to_words(received))))
    return case in (3, 4) and locator is None


def to_words(bits):
    """Word w holds degrees 32 (13 - w) to 32 (13 - w) + 31."""
    mask = (1 << WORD_BITS) - 1
    return [(bits >> (WORD_BITS * (CODEWORD_WORDS - 1 - word))) & mask
            for word in range(CODEWORD_WORDS)]


def random_codeword(generator):
    message = generator.getrandbits(CODE_BITS - 27)
    codeword = binary_multiply(message, GENERATOR)
    assert codeword >> CODE_BITS == 0
    return codeword


def error_pattern(generator, count):
    pattern = 0
    for bit in generator.sample(range(CODE_BITS), count):
        pattern |= 1 << bit
    return pattern


def directed_words(generator):
    """Edge cases: errors at the ends, and each failing branch of the rule."""
    m1_m3 = binary_multiply(M1, M3)
    words = [
        ("zero", 0),
        ("one error at degree 0", 1),
        ("one error at degree 447", 1 << 447),
        ("three errors at the ends", 1 | 1 << 1 | 1 << 447),
        ("parity bits 27 to 31", 0xF8000000),
        ("all ones", (1 << CODE_BITS) - 1),
        ("S1 = S3 = 0, S5 not 0", m1_m3 << 100),
        ("S1 = S3 = 0, S5 not 0, high", m1_m3 << (CODE_BITS - 19)),
        ("D = 0, S5 not S1^5", 1 << 37 ^ m1_m3 << 200),
        ("D = 0, S5 not S1^5, word 0", 1 << 440 ^ m1_m3),
    ]
    for word in range(CODEWORD_WORDS):
        words.append(("three errors in one word",
                      error_pattern_in_word(generator, word, 3)))
    return words


def error_pattern_in_word(generator, word, count):
    base = WORD_BITS * (CODEWORD_WORDS - 1 - word)
    pattern = 0
    for bit in generator.sample(range(WORD_BITS), count):
        pattern |= 1 << (base + bit)
    return pattern


def inconsistent_word(generator):
    """A codeword with one error, or none, plus a multiple of M1 M3, which moves S5 alone."""
    m1_m3 = binary_multiply(M1, M3)
    while True:
        multiple = binary_multiply(m1_m3, generator.getrandbits(CODE_BITS - m1_m3.bit_length() + 1))
        received = random_codeword(generator) ^ multiple
        if generator.random() < 0.75:
            received ^= error_pattern(generator, 1)
        if inconsistent(received):
            return received


def make_case(generator, received, enable, flush_share):
    control = 0
    if enable:
        control |= 1 << ENABLE_BIT
    if inconsistent(received):
        control |= 1 << INCONSISTENT_BIT
    share = generator.random()
    if share < 0.6:
        gap = 0
    elif share < 0.9:
        gap = generator.randint(1, 3)
    else:
        gap = generator.randint(4, 15)
    control |= gap << GAP_SHIFT
    if generator.random() < flush_share:
        control |= 1 << FLUSH_BIT
        control |= generator.randint(0, CODEWORD_WORDS - 1) << FLUSH_POSITION_SHIFT
    success, errors, count = decode(received)
    marked = 0
    for word, mask in enumerate(to_words(errors)):
        if mask:
            marked |= 1 << word
    result = marked << 3 | count << 1 | int(success)
    lines = [control] + to_words(received) + to_words(errors) + [result]
    assert len(lines) == CASE_LINES
    return lines, success, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=1000)
    parser.add_argument("--output", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)),
        "..", "cases", "unit_decoder", "vectors.hex"))
    arguments = parser.parse_args()
    if arguments.cases > MAX_CASES:
        sys.exit(f"at most {MAX_CASES} cases fit the testbench memory")

    generator = random.Random(arguments.seed)

    # Self-check of the rule: three errors or fewer are always corrected
    for count in range(4):
        for _ in range(20):
            pattern = error_pattern(generator, count)
            success, errors, flipped = decode(random_codeword(generator) ^ pattern)
            assert success and errors == pattern and flipped == count

    received_words = directed_words(generator)
    while len(received_words) < arguments.cases:
        kind = generator.randrange(8)
        if kind == 7:
            received_words.append(("D = 0, S5 not S1^5, random", inconsistent_word(generator)))
        elif kind == 6:
            received_words.append(("random word", generator.getrandbits(CODE_BITS)))
        else:
            codeword = random_codeword(generator)
            name = f"{kind} error" if kind == 1 else f"{kind} errors"
            received_words.append((name, codeword ^ error_pattern(generator, kind)))

    lines = []
    tally = {}
    for name, received in received_words[:arguments.cases]:
        enable = generator.random() >= 0.05
        case_lines, success, count = make_case(generator, received, enable, 0.02)
        lines.extend(case_lines)
        key = (name, "success" if success else "failure")
        tally[key] = tally.get(key, 0) + 1

    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, "w", encoding="ascii") as file:
        file.write(f"// generated by tests/unit/gen_decoder_vectors.py "
                   f"--seed {arguments.seed} --cases {arguments.cases}\n")
        file.write(f"{arguments.cases:08x}\n")
        for line in lines:
            file.write(f"{line:08x}\n")

    for (name, outcome), number in sorted(tally.items()):
        print(f"{name:40s} {outcome:8s} {number:5d}")


if __name__ == "__main__":
    main()
