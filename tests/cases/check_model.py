#!/usr/bin/env python3
import argparse
import os
import sys
import time

import numpy as np

from channel import EV_SPI_WRITE, symbols
import gen_cases

# consecutive agreements that fix an alignment, as the bench's data check
WINDOW = 48
SEARCH_LOW = -64
SEARCH_HIGH = 2047
# a new alignment is looked for this far on either side of the old offset
DRIFT = 1024


class Recorder(list):
    """The model's event list; a lock loss is kept only while the carrier sends."""

    def __init__(self, model):
        super().__init__()
        self.model = model
        self.losses = 0

    def append(self, event):
        super().append(event)
        if event[0] == "lock_lost" and (getattr(self.model, "write_on", False) or self.model.committed):
            self.losses += 1


def run_carrier(scene, out_i, out_q, carrier, ctrl):
    """The carrier's committed symbols, lost count and lock losses while it sends."""
    sys.path.insert(0, os.path.join(gen_cases.ROOT, "model"))
    import back
    import cdm_model

    samples = [list(zip(out_i[s].tolist(), out_q[s].tolist())) for s in range(8)]
    model = back.Carrier(carrier, cdm_model.stream_results(samples),
                         dict(cdm_model.DEFAULT_SETTINGS, **gen_cases.settings(ctrl)))
    recorder = Recorder(model)
    model.events = recorder
    model.run(0, scene.slots)

    # lock losses are counted from the model's events, so a model that records them otherwise fails here
    if model.events is not recorder or not any(event[0] == "lock_gained" for event in recorder):
        raise RuntimeError(f"carrier {carrier}: no lock event recorded, so lock losses cannot be counted")
    return list(model.committed), model.lost, recorder.losses


def quadrants(values_i, values_q):
    """Quadrant of each symbol, counted so that a quarter turn adds one."""
    values_i = np.asarray(values_i)
    values_q = np.asarray(values_q)
    return np.where(values_q >= 0, np.where(values_i >= 0, 0, 1), np.where(values_i >= 0, 3, 2)).astype(np.int8)


class Alignment:
    """Agreement of the decisions with the transmitted symbols at an offset, turned by 0 to 3 quarters."""

    def __init__(self, received, sent):
        self.received = received
        self.sent = sent

    def turns(self, first, offsets):
        """Quarter turns from each transmitted symbol to its decision, -1 outside the transmitted data."""
        index = np.arange(first, len(self.received))[None, :] + offsets[:, None]
        inside = (index >= 0) & (index < len(self.sent))
        turn = (self.received[None, first:] - self.sent[np.clip(index, 0, len(self.sent) - 1)]) % 4
        return np.where(inside, turn, -1)

    def agrees(self, rotation, offset, first, last=None):
        return self.turns(first, np.array([offset]))[0, :None if last is None else last - first] == rotation

    def next_run(self, first, low, high):
        """Earliest decision from first on where an alignment with an offset in [low, high] holds for WINDOW."""
        count = len(self.received) - first
        if count < WINDOW:
            return None
        offsets = np.arange(low, high + 1)
        turn = self.turns(first, offsets)
        starts = []
        for rotation in range(4):
            runs = np.zeros((len(offsets), count + 1), dtype=np.int32)
            np.cumsum(turn == rotation, axis=1, out=runs[:, 1:])
            starts.append(runs[:, WINDOW:] - runs[:, :count - WINDOW + 1] == WINDOW)
        starts = np.stack(starts)
        hits = starts.any(axis=(0, 1))
        if not hits.any():
            return None
        position = int(np.argmax(hits))
        rotations, rows = np.nonzero(starts[:, :, position])
        return first + position, [(int(r), int(offsets[o])) for r, o in zip(rotations, rows)]


def compare(committed, sent):
    """Walk the decisions along the transmitted symbols; turned decisions count as wrong."""
    received = quadrants([i for i, _ in committed], [q for _, q in committed])
    figures = {"committed": len(received), "transmitted": 0, "wrong": 0, "extra": 0, "missing": 0,
               "turned": 0, "found": False}
    if not len(received):
        return figures
    table = Alignment(received, sent)
    found = table.next_run(0, SEARCH_LOW, SEARCH_HIGH)
    if found is None:
        figures["wrong"] = len(received)
        return figures
    figures["found"] = True
    _, candidates = found
    rotation, offset = min(candidates, key=lambda c: abs(c[1]))
    first_offset = offset
    reference = rotation
    m = 0
    while m < len(received):
        # decisions that follow the present alignment; turned ones are wrong
        agree = table.agrees(rotation, offset, m)
        good = len(agree) if agree.all() else int(np.argmin(agree))
        if rotation != reference:
            figures["wrong"] += good
            figures["turned"] += good
        m += good
        if m == len(received):
            break

        # a disagreement: the stream counts as found again where an alignment holds for WINDOW decisions
        found = table.next_run(m, offset - DRIFT, offset + DRIFT)
        if found is None:
            rest = table.agrees(rotation, offset, m)
            figures["wrong"] += len(rest) if rotation != reference else int(np.count_nonzero(~rest))
            break
        position, candidates = found
        new_rotation, new_offset = min(candidates, key=lambda c: (c != (rotation, offset), c[0] != reference,
                                                                   abs(c[1] - offset)))
        shift = new_offset - offset
        missed = int(np.count_nonzero(~table.agrees(rotation, offset, m, position)))
        figures["extra"] += max(0, -shift)
        figures["missing"] += max(0, shift)
        figures["wrong"] += max(0, missed - max(0, -shift))
        if rotation != reference:
            figures["wrong"] += position - m - missed
            figures["turned"] += position - m - missed
        rotation, offset, m = new_rotation, new_offset, position
    figures["transmitted"] = len(received) + offset - first_offset
    return figures


def check(name):
    scene = gen_cases.SCENES[name]()
    if scene.segments != [0]:
        print(f"{name}: FAIL, the check takes scenes of one capture only")
        return False
    ctrl = [b for (slot, code, a, b) in scene.events if code == EV_SPI_WRITE and a == gen_cases.CTRL]
    if not ctrl:
        print(f"{name}: FAIL, no CTRL write in the scene")
        return False
    started = time.time()
    out_i, out_q = scene.samples()

    # the symbols and lost counts that gen_cases.py writes as the expected output
    segments, expected_lost = gen_cases.model_output(scene, out_i, out_q)
    good = True
    for carrier in range(2):
        if not ctrl[0] >> carrier & 1:
            continue
        committed, lost, losses = run_carrier(scene, out_i, out_q, carrier, ctrl[0])
        if committed != segments[0][carrier] or lost != expected_lost[carrier]:
            print(f"{name} carrier {'AB'[carrier]}: FAIL, the carrier's own run differs from the expected output")
            good = False
            continue
        sent_i, sent_q = symbols(scene.symbol_seed[carrier], scene.symbol_count())
        figures = compare(committed, quadrants(sent_i, sent_q))
        faults = figures["wrong"] + figures["extra"] + figures["missing"] + lost + losses
        verdict = "pass" if figures["found"] and figures["committed"] >= WINDOW and faults == 0 else "FAIL"
        good = good and verdict == "pass"
        print(f"{name} carrier {'AB'[carrier]}: {verdict}, {figures['committed']} committed for "
              f"{figures['transmitted']} transmitted, {figures['wrong']} wrong ({figures['turned']} turned), "
              f"{figures['extra']} extra, {figures['missing']} missing, lost {lost}, lock lost {losses} times"
              + ("" if figures["found"] else ", transmitted data not found"))
    print(f"{name}: {scene.slots} slots, {time.time() - started:.1f} s")
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(gen_cases.CLEAN))
    args = parser.parse_args()
    unknown = [name for name in args.names if name not in gen_cases.SCENES]
    if unknown:
        print(f"unknown scenes: {' '.join(unknown)}")
        return 1
    results = [check(name) for name in args.names]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
