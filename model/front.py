#!/usr/bin/env python3
"""Bit-accurate model of the front end: capture, history banks and matched filter.

The model follows the sample port word by word, keeps the eight banks as the
writer fills them, and computes a filter job from the bank contents exactly
as a lane does.  With --vectors it writes the hex files that the unit
testbench reads.
"""

import argparse
import os
import random

from rrc import folded

STREAMS = 8
BANK_SAMPLES = 2048
FIRST_SLOT = 16
WINDOW = 34
ROUNDING = 32
SHIFT = 6
OUTPUT_MAX = 2047
OUTPUT_MIN = -2048
ACCUMULATOR_BITS = 19

TAPS = folded()


def signed8(value):
    value &= 0xff
    return value - 256 if value & 0x80 else value


def saturate(accumulator):
    shifted = accumulator >> SHIFT
    return max(OUTPUT_MIN, min(OUTPUT_MAX, shifted))


def filter_window(window):
    """The two outputs of a job from its 34 samples, oldest first.

    window[i] is (I, Q) of sample 2j - 32 + i.  Returns (i0, q0, i1, q1).
    """
    assert len(window) == WINDOW
    outputs = []
    for offset in (0, 1):
        sums = []
        for part in (0, 1):
            accumulator = ROUNDING
            for t in range(17):
                low = window[t + offset][part]
                high = window[32 - t + offset][part] if t < 16 else 0
                accumulator += (low + high) * TAPS[t]
            limit = 1 << (ACCUMULATOR_BITS - 1)
            assert -limit <= accumulator < limit
            sums.append(saturate(accumulator))
        outputs.extend(sums)
    return tuple(outputs)


def direct_form(samples, n):
    """Reference: output n from the stream's samples with the full 33-tap table."""
    full = TAPS + TAPS[-2::-1]
    result = []
    for part in (0, 1):
        accumulator = ROUNDING + sum(full[t] * samples[n - t][part] for t in range(33))
        result.append(saturate(accumulator))
    return tuple(result)


class FrontEnd:
    """Capture, bank writer and banks, fed one sample-port word at a time."""

    def __init__(self):
        self.banks = [[None] * BANK_SAMPLES for _ in range(STREAMS)]
        self.restart()
        self.stream_count = 0

    def restart(self):
        self.aligned = False
        self.sample_index = 0
        self.write_slot = 0

    def port_word(self, sync, i, q):
        """One sample as captured: I on the rising edge, Q on the falling edge after it."""
        stream = 0 if sync else (self.stream_count + 1) % STREAMS
        self.stream_count = stream
        if not (self.aligned or sync):
            return
        self.aligned = True
        self.banks[stream][self.sample_index % BANK_SAMPLES] = (signed8(i), signed8(q))
        if stream == STREAMS - 1:
            if self.sample_index & 1:
                self.write_slot = (self.write_slot + 1) & 0xffff
            self.sample_index += 1

    def window(self, stream, slot):
        first = 2 * slot - 32
        return [self.banks[stream][(first + i) % BANK_SAMPLES] for i in range(WINDOW)]

    def job(self, stream, slot):
        window = self.window(stream, slot)
        if any(sample is None for sample in window):
            return None
        return filter_window(window)


def random_port(slots, rng):
    """Port words for a number of slots, full-scale random samples, sync on stream 0."""
    words = []
    for _ in range(slots * 2):
        for stream in range(STREAMS):
            words.append((1 if stream == 0 else 0, rng.randrange(256), rng.randrange(256)))
    return words


def expected_table(words, slots):
    """Every job's result for slots FIRST_SLOT to slots - 1, taken when the slot completes."""
    front = FrontEnd()
    table = {}
    for sync, i, q in words:
        before = front.write_slot
        front.port_word(sync, i, q)
        if front.write_slot != before and before < slots:
            for stream in range(STREAMS):
                if before >= FIRST_SLOT:
                    table[(stream, before)] = front.job(stream, before)
    return table


def self_check(rng):
    samples = [(signed8(rng.randrange(256)), signed8(rng.randrange(256))) for _ in range(200)]
    for n in range(40, 200, 2):
        folded_result = filter_window(samples[n - 32:n + 2])
        assert folded_result[0:2] == direct_form(samples, n)
        assert folded_result[2:4] == direct_form(samples, n + 1)
    worst = [(-128, -128)] * WINDOW
    filter_window(worst)


def write_vectors(directory, slots, gap, seed):
    """Two epochs of port words with a gap between them for a capture restart."""
    rng = random.Random(seed)
    self_check(rng)
    first = random_port(slots, rng)
    # the gap carries no smp_sync, so the writer realigns at the second epoch's first word
    filler = [(0, rng.randrange(256), rng.randrange(256)) for _ in range(gap)]
    second = random_port(slots, rng)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "port.hex"), "w") as handle:
        for sync, i, q in first + filler + second:
            handle.write(f"{sync:01x}{q:02x}{i:02x}\n")
    for epoch, words in enumerate((first, second)):
        table = expected_table(words, slots)
        with open(os.path.join(directory, f"expected{epoch}.hex"), "w") as handle:
            for stream in range(STREAMS):
                for slot in range(slots):
                    result = table.get((stream, slot))
                    if result is None:
                        handle.write("000000000000\n")
                        continue
                    handle.write("".join(f"{value & 0xfff:03x}" for value in result) + "\n")
    with open(os.path.join(directory, "layout.txt"), "w") as handle:
        handle.write(f"slots {slots}\nfirst_epoch_words {len(first)}\ngap_words {gap}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vectors", help="directory for port.hex and expected*.hex")
    parser.add_argument("--slots", type=int, default=1200)
    parser.add_argument("--gap", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.vectors:
        write_vectors(args.vectors, args.slots, args.gap, args.seed)
    else:
        self_check(random.Random(args.seed))
        print("model self-check passed")


if __name__ == "__main__":
    main()
