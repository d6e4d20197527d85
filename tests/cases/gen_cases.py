#!/usr/bin/env python3
import argparse
import os
import sys

from channel import EV_SPI_WRITE, MAGIC_EXPECT, Scene, ppm_period, sample_delay, write_tables

FOLDER = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(FOLDER))

# roll-off of the transmit pulse, as the front end's filter
BETA = 0.35

CTRL = 0x01
CAPTURE = 0x02
LOST_A = 0x0C
LOST_B = 0x0D

FULL_LOAD = 0x01FF
IDLE = 0x0110
PARTIAL = 0x013D
ANTENNAS_ONLY = 0x01F0

# marks read by tb/cdm_tb.sv
MARK_EXCUSE = 1
MARK_RESTART = 3

BLOCKED = (0, 0)
CARRIER_STREAMS = (range(0, 4), range(4, 8))


def excuse(scene, carrier, first, last, gap=False, rotation=False):
    """Decisions of transmitted symbols first to last may be wrong; gap allows skipped symbols."""
    scene.mark(first, MARK_EXCUSE, (carrier << 31) | (int(gap) << 30) | (int(rotation) << 29) | (last - first))


def block(scene, streams, first, last, ramp=2):
    for stream in streams:
        scene.set_gain(first, stream, BLOCKED, ramp)
        scene.set_gain(last, stream, scene.gain[stream], ramp)


def restart(scene, slot, hold):
    """Capture restart written in slot; the writer starts again with slot + 3."""
    scene.mark(slot, MARK_RESTART, hold)
    scene.segments.append(slot + 3)


def workload():
    scene = Scene("workload", 660, BETA)
    scene.spi_write(0, CTRL, FULL_LOAD)

    # a short block whose commit point falls just after the checkpoint of slot 255, so that the
    # lag at the rewind is about 80 slots and both replays end near slot 585 at LANES = 5
    block(scene, range(8), 280, 296)
    for carrier in range(2):
        excuse(scene, carrier, 270, 316)
    return scene


def idle():
    scene = Scene("idle", 100, BETA)
    scene.spi_write(0, CTRL, IDLE)
    return scene


def partial():
    scene = Scene("partial", 400, BETA)
    scene.spi_write(0, CTRL, PARTIAL)
    return scene


def spi():
    scene = Scene("spi", 300, BETA)
    scene.spi_write(0, CTRL, PARTIAL)
    return scene


def resets():
    scene = Scene("resets", 800, BETA)
    scene.spi_write(0, CTRL, FULL_LOAD)
    for carrier in range(2):
        excuse(scene, carrier, 280, 800, gap=True, rotation=True)
    return scene


def outage():
    scene = Scene("outage", 1800, BETA)
    scene.spi_write(0, CTRL, FULL_LOAD)

    # carrier A: the outage is seen a few symbols after the signal starts to fall, 32 symbols
    # after and over 40 symbols after, so that the start lies after, at and before the commit
    # point; then one beyond the lag limit that begins during the last one's replay
    block(scene, CARRIER_STREAMS[0], 200, 215)
    block(scene, CARRIER_STREAMS[0], OUTAGE_AT[0], OUTAGE_AT[0] + 90, ramp=OUTAGE_AT[1])
    block(scene, CARRIER_STREAMS[0], 520, 620, ramp=70)
    block(scene, CARRIER_STREAMS[0], 720, 1680)
    excuse(scene, 0, 190, 225)
    excuse(scene, 0, OUTAGE_AT[0] - 10, OUTAGE_AT[0] + 90 + OUTAGE_AT[1] + 10)
    excuse(scene, 0, 510, 700)
    excuse(scene, 0, 710, 1760, gap=True, rotation=True)

    # carrier B: a lag just inside the limit; the protected replay commits the symbols in which
    # the timing loops find the signal again after the blocked stretch
    block(scene, CARRIER_STREAMS[1], 300, OUTAGE_LIMIT_END)
    excuse(scene, 1, 290, OUTAGE_LIMIT_END + 140)
    return scene


# start and ramp of carrier A's second outage, and the end of carrier B's, tuned on the model
OUTAGE_AT = (330, 58)
OUTAGE_LIMIT_END = 1100


def offset():
    scene = Scene("offset", 1000, BETA)
    scene.spi_write(0, CTRL, FULL_LOAD)
    scene.period = [ppm_period(100), ppm_period(-100)]
    scene.position = [0, 0]

    # symbol centres 0.12 to 0.18 samples from a slot edge, after it for A and before it for
    # B, so that each antenna's timing crosses the edge (a slot with two or no strobes) after
    # about 600 to 900 symbols, each in a different slot
    for antenna in range(4):
        distance = 0.12 + 0.02 * antenna
        scene.delay[antenna] = sample_delay(distance)
        scene.delay[4 + antenna] = sample_delay(2.0 - distance)
    scene.set_freq(0, 0, 1500.0)
    scene.set_freq(0, 1, -2200.0)
    return scene


def restart_case():
    scene = Scene("restart", 1000, BETA)
    scene.spi_write(0, CTRL, FULL_LOAD)
    for slot, hold in ((250, 0), (500, 4), (750, 12)):
        restart(scene, slot, hold)
        for carrier in range(2):
            excuse(scene, carrier, slot - 40, slot + 240, gap=True, rotation=True)
    return scene


def bist():
    scene = Scene("bist", 450, BETA)
    scene.spi_write(0, CTRL, ANTENNAS_ONLY)
    scene.spi_write(150, CTRL, FULL_LOAD)
    restart(scene, 170, 0)
    return scene


def shadow():
    scene = Scene("shadow", 950, BETA)
    scene.spi_write(0, CTRL, FULL_LOAD)

    # antenna 2 shadowed to a weak path whose delay grows by a whole symbol, then the direct path returns
    for stream in (2, 6):
        weak = tuple(g // 4 for g in scene.gain[stream])
        scene.set_gain(250, stream, weak, 10)
        for step in range(1, 41):
            scene.set_delay(260 + 4 * step, stream, step * 2.0 / 40)
        scene.set_gain(450, stream, scene.gain[stream], 10)
        scene.set_delay(450, stream, 0.0)

    # then the other three fade out, so the symbols rest on antenna 2 alone; lock is lost near the
    # end of the fade and found again on antenna 2 about 140 slots later, and the replay must
    # send every symbol once
    for stream in (0, 1, 3, 4, 5, 7):
        scene.set_gain(500, stream, BLOCKED, 200)
    return scene


def replay():
    scene = Scene("replay", 650, BETA)
    scene.spi_write(0, CTRL, FULL_LOAD)
    scene.set_freq(0, 0, 3000.0)
    scene.set_freq(0, 1, -2500.0)
    block(scene, range(8), 260, 300)
    for carrier in range(2):
        excuse(scene, carrier, 250, 320)
    return scene


def settings(ctrl):
    return {
        "antenna_enable": (ctrl >> 4) & 0xF,
        "adapt_enable": (ctrl >> 2) & 1,
        "replay_enable": (ctrl >> 3) & 1,
    }


def model_output(scene, out_i, out_q):
    """Symbols of each segment and the final lost counts, from the reference model."""
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import cdm_model

    ctrl = [b for (slot, code, a, b) in scene.events if code == EV_SPI_WRITE and a == CTRL]
    first_ctrl = ctrl[0] if scene.name != "bist" else FULL_LOAD
    carriers = [c for c in range(2) if first_ctrl >> c & 1]
    segments = []
    lost = [0, 0]
    for index, first_slot in enumerate(scene.segments):
        if scene.name == "bist" and index == 0:
            segments.append([[], []])
            continue
        samples = [list(zip(out_i[s][2 * first_slot:].tolist(), out_q[s][2 * first_slot:].tolist()))
                   for s in range(8)]
        symbols, segment_lost = cdm_model.run([{"samples": samples, "start": {c: 0 for c in carriers}}],
                                              settings(first_ctrl), carriers=tuple(carriers))
        segments.append([symbols.get(c, []) for c in range(2)])
        for c in carriers:
            lost[c] += segment_lost[c]
    return segments, lost


def write_expect(scene, segments, registers):
    words = [MAGIC_EXPECT, len(registers), len(segments), 0, 0, 0, 0, 0]
    words += [(address << 16) | (value & 0xFFFF) for address, value in registers]
    for symbols in segments:
        words += [len(symbols[0]), len(symbols[1])]
        for carrier in range(2):
            packed = [((i & 0xFF) << 8) | (q & 0xFF) for i, q in symbols[carrier]]
            if len(packed) % 2:
                packed.append(0)
            words += [packed[n] | (packed[n + 1] << 16) for n in range(0, len(packed), 2)]
    with open(f"{FOLDER}/{scene.name}_expect.hex", "w") as out:
        out.write(f"// generated by tests/cases/gen_cases.py from model/cdm_model.py: scene {scene.name}\n")
        for n in range(0, len(words), 8):
            out.write(" ".join(f"{w:08x}" for w in words[n:n + 8]) + "\n")


SCENES = {
    "workload": workload,
    "idle": idle,
    "partial": partial,
    "spi": spi,
    "resets": resets,
    "outage": outage,
    "offset": offset,
    "restart": restart_case,
    "bist": bist,
    "shadow": shadow,
    "replay": replay,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(SCENES))
    args = parser.parse_args()
    write_tables(FOLDER, BETA)
    for name in args.names:
        scene = SCENES[name]()
        out_i, out_q = scene.samples()
        checksum = scene.checksum(out_i, out_q)
        scene.write(FOLDER, checksum)
        segments, lost = model_output(scene, out_i, out_q)
        registers = []
        if name in ("outage", "workload", "replay", "shadow", "offset", "partial"):
            registers = [(LOST_A, lost[0]), (LOST_B, lost[1])]
        write_expect(scene, segments, registers)
        counts = ", ".join(f"{len(a)}/{len(b)}" for a, b in segments)
        print(f"{name}: {scene.slots} slots, checksum {checksum:08x}, model symbols A/B by segment {counts}, lost {lost}")


if __name__ == "__main__":
    sys.exit(main())
