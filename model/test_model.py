"""Self-checks of the reference model. Runs under pytest or as a plain script."""

import argparse
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bch
import config
import decoder
import gen_cases
import gf
from channel import Line, deserialize
from encoder import BraidedEncoder, MARKER, FRAME_WORDS, MARKER_WORD, SCRAMBLE

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def random_codeword(generator, parity_word):
    words = [generator.getrandbits(32) for _ in range(bch.WORDS)]
    words[parity_word] = 0
    if parity_word == bch.OUTER_PARITY_WORD:
        words[parity_word] = bch.outer_parity(words)
    else:
        words[parity_word] = bch.inner_parity(words)
    return words


def flip_degrees(words, degrees):
    received = list(words)
    for d in degrees:
        w, b = bch.position_of(d)
        received[w] ^= 1 << b
    return received


def word_with_syndrome(packed):
    """A received word, zero outside the outer parity word, with a chosen syndrome."""
    parity = 0
    for bit in range(bch.PARITY_BITS):
        if packed >> bit & 1:
            parity ^= bch._OUTER_SOLUTION[bit]
    words = [0] * bch.WORDS
    words[bch.OUTER_PARITY_WORD] = parity
    assert bch.syndrome(words) == packed
    return words


# Field

def test_field():
    assert gf.EXP[gf.ORDER] == 1 and gf.LOG[1] == 0
    assert gf.alpha(9) == gf.alpha(4) ^ 1
    generator = random.Random(1)
    for _ in range(2000):
        a, b, c = (generator.randrange(1, 512) for _ in range(3))
        assert gf.mul(a, gf.mul(b, c)) == gf.mul(gf.mul(a, b), c)
        assert gf.mul(a, b ^ c) == gf.mul(a, b) ^ gf.mul(a, c)
        assert gf.mul(a, gf.inv(a)) == 1
        assert gf.power(a, 511) == 1


def test_generator_polynomial():
    assert bch.M1 == 0b1000010001
    for polynomial in (bch.M1, bch.M3, bch.M5):
        assert polynomial.bit_length() - 1 == 9
    coefficients = [bch.GENERATOR >> i & 1 for i in range(bch.PARITY_BITS + 1)]
    for power in (1, 3, 5):
        assert gf.poly_eval(coefficients, gf.alpha(power)) == 0


# Encoders

def test_outer_parity_is_systematic_remainder():
    generator = random.Random(2)
    for _ in range(50):
        words = random_codeword(generator, bch.OUTER_PARITY_WORD)
        message = 0
        for w in range(bch.WORDS - 1):
            message |= words[w] << (32 * (bch.WORDS - 1 - w))
        remainder = message
        for degree in range(remainder.bit_length() - 1, bch.PARITY_BITS - 1, -1):
            if remainder >> degree & 1:
                remainder ^= bch.GENERATOR << (degree - bch.PARITY_BITS)
        assert remainder == words[bch.OUTER_PARITY_WORD]


def test_encoders_give_codewords():
    generator = random.Random(3)
    for parity_word in (bch.INNER_PARITY_WORD, bch.OUTER_PARITY_WORD):
        for _ in range(100):
            words = random_codeword(generator, parity_word)
            assert bch.syndrome(words) == 0
            assert words[parity_word] >> bch.PARITY_BITS == 0


def test_braided_encoder_checks_every_codeword():
    generator = random.Random(4)
    encoder = BraidedEncoder(lambda row, position: generator.getrandbits(32))
    encoder.encode(80)
    for k, channel in enumerate(encoder.channel_rows):
        assert bch.syndrome(channel) == 0
        for c in range(1, bch.WORDS):
            assert channel[c] == (encoder.data_rows[k - 2 * c][c] if k - 2 * c >= 0 else 0)
    assert encoder.data_rows[16][1] == MARKER

    # A parity bit flipped in the encoder must trip its own check
    original = bch.outer_parity
    bch.outer_parity = lambda words: original(words) ^ 1
    try:
        BraidedEncoder(lambda row, position: 0).encode(1)
    except AssertionError:
        pass
    else:
        raise AssertionError("the encoder accepted a wrong parity bit")
    finally:
        bch.outer_parity = original


def test_scrambler():
    # a(0..14) = 1, a(15..28) = 0, a(29) = 1 on x^15 + x^14 + 1
    assert SCRAMBLE[0] == 0 and SCRAMBLE[1] == 0x20007FFF
    assert len(set(SCRAMBLE[1:])) == FRAME_WORDS - 1
    encoder = BraidedEncoder(lambda row, position: 0)
    encoder.encode(32)
    words = encoder.line_words()
    assert words[MARKER_WORD] == MARKER and words[FRAME_WORDS + MARKER_WORD] == MARKER
    assert words[MARKER_WORD + 1] == encoder.channel_rows[2][2] ^ SCRAMBLE[1]


# Decoding rule

def test_decode_up_to_three_errors():
    generator = random.Random(5)
    for parity_word in (bch.INNER_PARITY_WORD, bch.OUTER_PARITY_WORD):
        for count in range(4):
            for _ in range(150):
                words = random_codeword(generator, parity_word)
                degrees = generator.sample(range(bch.LENGTH), count)
                result = bch.decode(flip_degrees(words, degrees))
                assert result.success and result.count == count
                assert sorted(result.roots) == sorted(degrees)
                assert result.corrected(flip_degrees(words, degrees)) == words


def test_decoding_rule_failures():
    # Case 4: S1 = S3 = 0 and S5 not zero
    result = bch.decode(word_with_syndrome(1 << 18))
    assert result.case == 4 and not result.success and result.touched_words == []

    # Case 3 with an inconsistent S5
    s1 = gf.alpha(7)
    packed = s1 | gf.power(s1, 3) << 9 | (gf.power(s1, 5) ^ 1) << 18
    result = bch.decode(word_with_syndrome(packed))
    assert result.case == 3 and not result.success

    # Case 3 with its one root in the shortened part (degree 480)
    packed = gf.alpha(480) | gf.alpha(3 * 480) << 9 | gf.alpha(5 * 480) << 18
    result = bch.decode(word_with_syndrome(packed))
    assert result.case == 3 and result.degree == 1 and result.roots == [] and not result.success

    # Case 2 with two roots in range for a degree-3 locator: two words change before the verdict
    words = [0] * bch.WORDS
    for position, bit in zip(gen_cases.PORT0_POSITIONS, gen_cases.PORT0_BITS):
        words[position] ^= 1 << bit
    result = bch.decode(words)
    assert result.case == 2 and result.degree == 3 and len(result.roots) == 2 and not result.success
    assert len(result.touched_words) == 2 and all(p % 2 == 0 for p in result.touched_words)
    assert result.count == 0 and result.corrected(words) == words


# Port-0 schedule

def test_commit_schedule():
    # Engine input starts at cycle 0, so bank 0 is free in cycle c when (c - 20) is odd.
    def codeword(arrival, positions, deadline):
        return decoder.Codeword(0, arrival, positions, deadline, len(positions), [1] * 14)

    single = codeword(1001, [0, 2, 4], 1001 + 16)
    decoder.commit_schedule(0, [], [single], None)
    assert single.outcome == "committed" and single.first_write == 1007 and single.time == 1011

    # Two undo writes ahead of it in bank 0 push the first write past its deadline
    late = codeword(1001, [0, 2, 4], 1001 + 8)
    undos = [(1001, 0, 0, 0), (1001, 0, 0, 2)]
    decoder.commit_schedule(0, undos, [late], None)
    assert late.outcome == "dropped" and late.time == 1009

    # A third codeword finds the queue full
    first, second, third = codeword(1001, [0, 2, 4], 2000), codeword(1002, [6], 2000), codeword(1003, [8], 2000)
    decoder.commit_schedule(0, [], [first, second, third], None)
    assert [c.outcome for c in (first, second, third)] == ["committed", "committed", "dropped"]

    # In the cycle of a deadline drop the slot is free for an arrival, and the next
    # codeword already issues its first read
    late = codeword(1001, [0, 2, 4], 1001 + 8)
    waiting, arriving = codeword(1002, [6], 2000), codeword(1009, [8], 2000)
    decoder.commit_schedule(0, undos, [late, waiting, arriving], None)
    assert late.outcome == "dropped" and late.drop == "deadline" and late.time == 1009
    assert waiting.last_read == 1009 and waiting.outcome == "committed"
    assert arriving.outcome == "committed"

    # A flush drops what is held without counting it
    flushed = codeword(1001, [0, 2, 4], 2000)
    decoder.commit_schedule(0, [], [flushed], 1005)
    assert flushed.outcome == "flushed"


# Whole decoder

def stream(error_rate, seed=6, frames=24, offset=9, cut=None):
    generator = random.Random(seed)
    payload = {}

    def data(row, position):
        return payload.setdefault((row, position), generator.getrandbits(32))

    encoder = BraidedEncoder(data, lambda frame: MARKER if frame < frames - 4 else gen_cases.END_MARKER)
    encoder.encode(frames * 16)
    start = 3 * FRAME_WORDS + 40
    line = Line([0] * 20)
    line.append_words(encoder.line_words()[start:])
    line.append_zeros(32 * 100)
    if error_rate:
        line.random_errors(error_rate, seed, 32 * 20, 32 * (20 + (frames - 12) * FRAME_WORDS))
    if cut:
        line.cut(*cut)
    stimulus = [(0, 1, 0)] * 10 + [(1, 1, w) for w in deserialize(line, offset, len(line) // 32)]
    return stimulus, payload


def delivered(expect):
    return [value & 0xFFFFFFFF for value in expect if value >> 33 & 1]


def payload_in_order(payload, first_value, count):
    order = [payload[(r, c)] for r in range(2000) for c in range(1, 13)
             if (r, c) in payload and not (c == 1 and r % 16 == 0)]
    start = order.index(first_value)
    return order[start:start + count]


def test_clean_stream():
    stimulus, payload = stream(0)
    expect, segments = decoder.Decoder(2).run(stimulus)
    counters = segments[-1].counters
    assert counters.corrected_bits == 0 and counters.failed_codewords == 0
    words = delivered(expect)
    assert len(words) > 191 * 5
    assert words == payload_in_order(payload, words[0], len(words))


def test_noisy_stream_is_corrected():
    stimulus, payload = stream(1e-3)
    expect, segments = decoder.Decoder(2).run(stimulus)
    counters = segments[-1].counters
    assert counters.corrected_bits > 50 and counters.failed_codewords == 0
    words = delivered(expect)
    assert words == payload_in_order(payload, words[0], len(words))


def test_lock_timing():
    stimulus, _ = stream(0, frames=12)
    expect, segments = decoder.Decoder(2).run(stimulus)
    stage = segments[0].stage
    epoch = stage.epochs[0]
    match = epoch.t0 + MARKER_WORD
    slips = [m for m, value in enumerate(expect) if value >> 34 & 1]
    locked = [m for m, value in enumerate(expect) if value >> 35 & 1]
    assert slips == [10 + match + 1]
    assert locked[0] == 10 + match + 2 * FRAME_WORDS + 1


def test_stream_cut_loses_lock():
    stimulus, _ = stream(0, frames=24, cut=(32 * 1500, 32 * 2500))
    stage = decoder.InputStage([rx for rst, clock, rx in stimulus if rst])
    assert stage.counters.lock_losses == 2 and len(stage.epochs) == 2


def test_port0_run_drops_commits():
    stimulus, _ = gen_cases.port0(config.ENGINES)
    _, segments = decoder.Decoder(config.ENGINES).run(stimulus)
    assert segments[-1].counters.dropped[0] > 0


def test_port0_deadline_run_misses_deadlines():
    stimulus, _ = gen_cases.port0_deadline(config.ENGINES)
    _, segments = decoder.Decoder(config.ENGINES).run(stimulus)
    assert segments[-1].engines[0].deadline_drops > 1


def test_port0_engines_run_misses_deadlines_in_every_engine():
    stimulus, _ = gen_cases.port0_engines(config.ENGINES)
    _, segments = decoder.Decoder(config.ENGINES).run(stimulus)
    assert all(engine.deadline_drops > 1 for engine in segments[-1].engines)


# Vectors

def compare_cases(cases):
    """Regenerate every run and compare it with the folder, byte for byte."""
    with tempfile.TemporaryDirectory() as folder:
        differences = []
        for name in gen_cases.RUNS:
            stimulus, expect, registers, correct, _ = gen_cases.generate(name, config.ENGINES)
            gen_cases.write_case(Path(folder) / name, stimulus, expect, registers, correct, config.ENGINES)
            for file in ("stim.hex", "expect.hex", "regs.hex", "config.hex"):
                fresh = (Path(folder) / name / file).read_bytes()
                stored = cases / name / file
                if not stored.exists() or stored.read_bytes() != fresh:
                    differences.append(f"{name}/{file}")
    return differences


def test_vectors_regenerate():
    differences = compare_cases(CASES)
    assert not differences, f"vectors differ from the model: {differences}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, help="only compare this vector folder with the model")
    arguments = parser.parse_args()
    if arguments.cases:
        differences = compare_cases(arguments.cases)
        for difference in differences:
            print(f"FAIL {difference} differs from the model")
        return 1 if differences else 0

    failed = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name}: {error}")
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
