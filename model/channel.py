"""Line channel: bit errors, bit slips, repeats, stream cuts and the deserializer's word offset."""

import random

import numpy as np

from encoder import words_to_bits, bits_to_words


class Line:
    """A line bit stream that the channel operations edit in place."""

    def __init__(self, words=()):
        self.bits = words_to_bits(list(words)) if len(words) else np.zeros(0, dtype=np.uint8)

    def __len__(self):
        return len(self.bits)

    def append_words(self, words):
        self.bits = np.concatenate([self.bits, words_to_bits(list(words))])

    def append_zeros(self, count):
        self.bits = np.concatenate([self.bits, np.zeros(count, dtype=np.uint8)])

    def flip(self, positions):
        for position in positions:
            self.bits[position] ^= 1

    def random_errors(self, rate, seed, start=0, end=None, protect=()):
        """Flip each bit of [start, end) with probability rate; returns the positions."""
        end = len(self.bits) if end is None else end
        positions = _draw(range(start, end), rate, seed)
        protected = set(protect)
        positions = [p for p in positions if p not in protected]
        self.flip(positions)
        return positions

    def burst(self, start, length, density, seed):
        """Flip each bit of a burst with probability density."""
        positions = _draw(range(start, start + length), density, seed)
        self.flip(positions)
        return positions

    def slip(self, position, count):
        """Insert count zero bits (count > 0) or delete -count bits at a bit position."""
        if count > 0:
            self.bits = np.concatenate([self.bits[:position], np.zeros(count, dtype=np.uint8),
                                        self.bits[position:]])
        else:
            self.bits = np.concatenate([self.bits[:position], self.bits[position - count:]])

    def repeat(self, position, count):
        """The count bits before a bit position are delivered a second time."""
        self.bits = np.concatenate([self.bits[:position], self.bits[position - count:]])

    def cut(self, start, end):
        """The signal is lost: the deserializer sees zeros on [start, end)."""
        self.bits[start:end] = 0


def _draw(positions, rate, seed):
    # Integer thresholds only, so that the vectors come out the same on every machine
    generator = random.Random(seed)
    threshold = round(rate * (1 << 32))
    return [p for p in positions if generator.getrandbits(32) < threshold]


def deserialize(line, offset, words):
    """Words as the deserializer delivers them: word m holds line bits 32m + offset onwards."""
    bits = line.bits[offset:offset + 32 * words]
    if len(bits) < 32 * words:
        bits = np.concatenate([bits, np.zeros(32 * words - len(bits), dtype=np.uint8)])
    return bits_to_words(bits)

