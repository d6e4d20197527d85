#!/usr/bin/env python3
import argparse
import math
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
# both carriers, adaptation and replay on four antennas, AGC off as after reset
CLEAN_LOAD = 0x00FF
IDLE = 0x0110
PARTIAL = 0x013D
ANTENNAS_ONLY = 0x01F0

# marks read by tb/cdm_tb.sv
MARK_EXCUSE = 1
MARK_RESTART = 3
MARK_SETUP_RESTART = 4
MARK_REPLAY_LIMIT = 5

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
    # and a short one before writing has started again, which loses lock while the lost symbols are counted
    block(scene, CARRIER_STREAMS[0], 1705, 1717)
    excuse(scene, 0, 190, 225)
    excuse(scene, 0, OUTAGE_AT[0] - 10, OUTAGE_AT[0] + 90 + OUTAGE_AT[1] + 10)
    excuse(scene, 0, 510, 700)
    # the last outage withdraws the tentative symbols from its commit point, about 30 symbols before it is seen
    excuse(scene, 0, 690, 1830, gap=True, rotation=True)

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


def setup_restart(scene, carrier, first, last):
    """Capture restart written as soon as the carrier's lock returns, in a slot from first to last;
    smp_sync stays low from first to two slots after last, so the writer starts again with last + 3."""
    scene.mark(first, MARK_SETUP_RESTART, (carrier << 31) | (last - first))
    scene.setup_restart = (carrier, first, last)
    scene.segments.append(last + 3)


def rewind_restart():
    scene = Scene("rewind_restart", 560, BETA)
    scene.spi_write(0, CTRL, FULL_LOAD)

    # carrier B loses lock for a short block and finds it again in slot 245 of the model, two slots
    # behind the writer; the restart is written while B sets up the replay.  B's symbols from its
    # commit point on (about 30 before the block) are withdrawn and never sent
    block(scene, CARRIER_STREAMS[1], 200, 216)
    setup_restart(scene, 1, SETUP_RESTART[0], SETUP_RESTART[1])
    excuse(scene, 0, SETUP_RESTART[0] - 40, scene.slots, gap=True, rotation=True)
    excuse(scene, 1, 150, 300, gap=True, rotation=True)

    # on the new capture B loses lock again and replays, with the lanes as they were left by the restart
    block(scene, CARRIER_STREAMS[1], SECOND_BLOCK, SECOND_BLOCK + 16)
    excuse(scene, 1, SECOND_BLOCK - 10, SECOND_BLOCK + 60)
    scene.replay_check = (1, SECOND_BLOCK)
    return scene


SECOND_BLOCK = 330

# slots in which the restart may be written, around the writer's slot when carrier B's lock returns
SETUP_RESTART = (243, 251)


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

    # then the other three fade out, so the symbols rest on antenna 2 alone, with lock kept throughout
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


def resized(gain, size):
    angle = math.atan2(gain[1], gain[0])
    return int(round(size * math.cos(angle))), int(round(size * math.sin(angle)))


def clean_carrier(scene, carrier, amplitude, sizes, delays):
    """Gains of antennas 0 to 3 as parts of amplitude, the gain magnitude in sample LSB, and path delays in symbols."""
    for antenna in range(4):
        stream = 4 * carrier + antenna
        scene.gain[stream] = resized(scene.gain[stream], amplitude * sizes[antenna])
        scene.delay[stream] = sample_delay(2 * delays[antenna])


def clean_scene(name, slots):
    scene = Scene(name, slots, BETA)
    scene.spi_write(0, CTRL, CLEAN_LOAD)
    scene.noise = CLEAN_NOISE
    return scene


# a level of 3 adds 0.43 LSB rms, about 0.5 LSB with the rounding of the samples
CLEAN_NOISE = 3

NEAR_PATHS = (35, (1.00, 0.99, 0.74, 0.73))
UNEQUAL_PATHS = (41, (1.00, 0.71, 0.60, 0.67))


# one antenna of a clean carrier fades slowly to a tenth and stays there
def fade():
    scene = clean_scene("fade", FADE_AT + 180 + 400 + 20 + 100)
    clean_carrier(scene, 0, *NEAR_PATHS, (0.030, -0.040, 0.055, -0.065))
    clean_carrier(scene, 1, *NEAR_PATHS, (-0.035, 0.046, -0.050, 0.074))
    scene.position[1] = sample_delay(FADE_POSITION)

    # carrier B: antenna 2 fades over 180 symbols and stays for 400 at (-2, 2), a tenth as near as
    # whole LSB allow.  Its timing loop keeps the integrator of the acquisition and drifts on the
    # weak signal to about one sample ahead of antenna 1 near the end of the stretch
    full = scene.gain[6]
    scene.set_gain(FADE_AT, 6, tuple(int(round(part / 10)) for part in full), 180)
    scene.set_gain(FADE_AT + 580, 6, full, 20)

    # carrier A: antenna 1 shadowed within 6 symbols for 113, then antenna 2 shadowed and back over 190
    block(scene, [1], FADE_AT, FADE_AT + 6 + 113, ramp=6)
    scene.set_gain(FADE_AT + 200, 2, BLOCKED, 6)
    scene.set_gain(FADE_AT + 320, 2, scene.gain[2], 190)
    return scene


# B's sample timing puts its loops about one sample from the symbol at the start, so that they
# lock after about 140 symbols with a large integrator; both carriers send from slot 192
FADE_AT = 200
FADE_POSITION = 0.45


# one antenna after another shadowed to 0 for 800 symbols, while its timing loop runs on noise
def shadow_turns():
    hold = 800
    turn = hold + 12 + TURN_GAP
    scene = clean_scene("shadow_turns", TURNS_AT + 4 * turn + 100)
    clean_carrier(scene, 0, *UNEQUAL_PATHS, (0.020, -0.010, 0.030, -0.040))
    clean_carrier(scene, 1, *NEAR_PATHS, (-0.035, 0.046, -0.050, 0.074))

    # every antenna of each carrier in turn, from antenna 0 on A and from antenna 2 on B
    for step in range(4):
        first = TURNS_AT + step * turn
        block(scene, [step, 4 + (step + 2) % 4], first, first + 6 + hold, ramp=6)
    return scene


# the first shadow comes about 200 symbols after lock
TURNS_AT = 350
TURN_GAP = 60


# the antenna that holds the weight after a start is lost within a few symbols, after a long lock
def fast_shadow():
    scene = clean_scene("fast_shadow", SHADOW_AT + 5 + 197 + 5 + 100)
    clean_carrier(scene, 0, *UNEQUAL_PATHS, (0.010, -0.030, 0.040, -0.020))
    clean_carrier(scene, 1, *UNEQUAL_PATHS, (-0.020, 0.030, -0.040, 0.010))

    # antenna 0 of both carriers falls to 0 over 5 symbols, more than 1000 slots after lock, and
    # stays off for 197
    block(scene, [0, 4], SHADOW_AT, SHADOW_AT + 5 + 197, ramp=5)
    return scene


SHADOW_AT = 1150


# a clean carrier on fewer antennas, at a level where the weight leak alone would hold the combiner's output
# at about 100 and the lock metric's reference at its floor
def weak_scene(name, ctrl, levels, slots):
    scene = Scene(name, slots, BETA)
    scene.spi_write(0, CTRL, ctrl)
    scene.noise = CLEAN_NOISE
    for stream in range(8):
        scene.gain[stream] = resized(scene.gain[stream], levels[stream // 4])
    return scene


# carrier A on antenna 2 alone at 22.3 LSB, carrier B there at 36
def weak_one():
    return weak_scene("weak_one", 0x04F, (22.3, 36), 700)


# both carriers on antennas 0 and 3 at 18 LSB each
def weak_pair():
    return weak_scene("weak_pair", 0x09F, (18, 18), 700)


# carrier B on antennas 0 and 1 at 30 LSB: after the start both timing loops lie near the Gardner
# detector's unstable point and part slowly in opposite directions, to strobes about half a symbol apart
def parting():
    scene = weak_scene("parting", 0x03F, (30, 30), 900)
    scene.gain[4] = (29, -8)
    scene.gain[5] = (19, 23)
    scene.delay[4] = sample_delay(2 * -0.076)
    scene.delay[5] = sample_delay(2 * -0.033)
    scene.position[1] = sample_delay(0.0472)
    scene.symbol_seed[1] = 0x7FD3211D
    return scene


# clean carriers held for this many slots after the later of the two locks in the model
HELD = 2000

EQUAL = (1.0, 1.0, 1.0, 1.0)
ALIGNED = (0.0, 0.0, 0.0, 0.0)


def held_scene(name, ctrl, locked, position=(0.37, 0.81)):
    scene = Scene(name, locked + HELD, BETA)
    scene.spi_write(0, CTRL, ctrl)
    scene.noise = CLEAN_NOISE
    scene.position = [sample_delay(part) for part in position]
    return scene


# antenna 0 of both carriers falls to 0 over 5 symbols 220 slots after carrier A locks in slot 502,
# stays off for 150 and comes back over 5, while it still holds most of carrier A's weight
def early_shadow():
    locked = 502
    scene = held_scene("early_shadow", 0x0FF, locked, (0.08, 0.34))
    clean_carrier(scene, 0, 30, (1.00, 0.75, 0.79, 0.81), (-0.052, 0.055, -0.018, -0.003))
    clean_carrier(scene, 1, 45.9, (1.00, 0.99, 0.85, 0.90), ALIGNED)
    scene.symbol_seed = [0x02015E65, 0x7E6D11CB]
    scene.noise_seed = [0x43167642 ^ (s * 0x1000193) for s in range(8)]
    block(scene, [0, 4], locked + 220, locked + 220 + 5 + 150, ramp=5)
    return scene


# both carriers at 10.5 LSB on antennas 1 and 2
def pair_10():
    scene = held_scene("pair_10", 0x06F, 1008, (0.12, 0.55))
    clean_carrier(scene, 0, 10.5, EQUAL, (0.0, -0.037, -0.028, 0.0))
    clean_carrier(scene, 1, 10.5, EQUAL, ALIGNED)
    return scene


# both carriers at 10.0 LSB on antenna 3 alone
def one_10():
    scene = held_scene("one_10", 0x08F, 821)
    clean_carrier(scene, 0, 10.0, EQUAL, (0.0, 0.0, 0.0, -0.050))
    clean_carrier(scene, 1, 10.0, EQUAL, ALIGNED)
    return scene


# carrier A at 20.3 LSB on four antennas of unequal gain, carrier B at 13.5 LSB on each
def four_20():
    scene = held_scene("four_20", 0x0FF, 676, (0.063, 0.81))
    clean_carrier(scene, 0, 20.3, (1.00, 0.79, 0.89, 0.71), (-0.025, 0.050, 0.008, 0.047))
    clean_carrier(scene, 1, 13.5, EQUAL, ALIGNED)
    scene.symbol_seed[0] = 0x05ACBBA3
    return scene


# both carriers at 11.6 LSB on antennas 1 and 2
def pair_12():
    scene = held_scene("pair_12", 0x06F, 544)
    clean_carrier(scene, 0, 11.6, EQUAL, (0.0, -0.059, -0.065, 0.0))
    clean_carrier(scene, 1, 11.6, EQUAL, ALIGNED)
    return scene


# both carriers at 13.8 LSB on antenna 1 alone
def one_14():
    scene = held_scene("one_14", 0x02F, 582, (0.12, 0.55))
    for carrier in range(2):
        clean_carrier(scene, carrier, 13.8, EQUAL, ALIGNED)
    return scene


# carrier A at 14 LSB on four antennas with gains from 0.71 to 1.00.  Carrier B's antenna 1 sits at about a quarter
# of the others' strength, so that its weak bit changes often
def four_14():
    scene = held_scene("four_14", 0x0FF, 726, (0.11, 0.70))
    clean_carrier(scene, 0, 14, (1.00, 0.71, 0.85, 0.78), ALIGNED)
    clean_carrier(scene, 1, 42, (1.00, 0.24, 1.00, 1.00), ALIGNED)
    return scene


# both carriers at 18 LSB on antennas 0 and 2
def pair_18():
    scene = held_scene("pair_18", 0x05F, 629, (0.68, 0.09))
    for carrier in range(2):
        clean_carrier(scene, carrier, 18, EQUAL, ALIGNED)
    scene.symbol_seed = [0x4F149B21, 0x552CE70F]
    return scene


# both carriers at 14 LSB on antennas 0 and 1
def pair_14():
    scene = held_scene("pair_14", 0x03F, 638, (0.12, 0.55))
    for carrier in range(2):
        clean_carrier(scene, carrier, 14, EQUAL, ALIGNED)
    return scene


def settings(ctrl):
    return {
        "antenna_enable": (ctrl >> 4) & 0xF,
        "adapt_enable": (ctrl >> 2) & 1,
        "replay_enable": (ctrl >> 3) & 1,
    }


class LockReturned(Exception):
    pass


def symbols_before_return(samples, carrier, ctrl):
    """Committed symbols and lost count of a carrier when its lock first returns after an outage."""
    import back
    import cdm_model

    model = back.Carrier(carrier, cdm_model.stream_results(samples), dict(cdm_model.DEFAULT_SETTINGS, **settings(ctrl)))

    def stop(n, slot):
        raise LockReturned(slot)

    model.lock_return = stop
    try:
        model.run(0, len(samples[0]) // 2)
    except LockReturned as returned:
        return list(model.committed), model.lost, returned.args[0]
    raise RuntimeError(f"carrier {carrier} never finds lock again in scene")


# the specification's replay gain at LANES = 5, with both carriers replaying; one carrier alone gains more
REPLAY_GAIN = 0.16


def replay_limit(samples, carrier, ctrl):
    """Slots within which the carrier's first replay must end: its lag at the lock return over the gain."""
    import back
    import cdm_model

    model = back.Carrier(carrier, cdm_model.stream_results(samples), dict(cdm_model.DEFAULT_SETTINGS, **settings(ctrl)))
    returns = []
    lock_return = model.lock_return

    def record(n, slot):
        returns.append(slot)
        return lock_return(n, slot)

    model.lock_return = record
    model.run(0, len(samples[0]) // 2)
    rewinds = [event for event in model.events if event[0] == "rewind"]
    if not rewinds:
        raise RuntimeError(f"carrier {carrier} does not replay in the last segment")

    # the lag as the specification's lag test takes it, with the writer two slots ahead
    lag = returns[0] + 2 - rewinds[0][1]
    return int(lag / REPLAY_GAIN) + 1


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

        # a restart during the replay setup: the carrier sends what it had committed when lock returned
        setup = getattr(scene, "setup_restart", None)
        if setup and index + 1 < len(scene.segments) and scene.segments[index + 1] == setup[2] + 3:
            carrier = setup[0]
            symbols[carrier], segment_lost[carrier], slot = symbols_before_return(samples, carrier, first_ctrl)
            print(f"{scene.name}: carrier {carrier} finds lock again in slot {first_slot + slot}, "
                  f"{len(symbols[carrier])} symbols committed")
        check = getattr(scene, "replay_check", None)
        if check and index == len(scene.segments) - 1:
            carrier, block_slot = check
            limit = replay_limit(samples, carrier, first_ctrl)
            scene.mark(block_slot, MARK_REPLAY_LIMIT, (carrier << 31) | limit)
            print(f"{scene.name}: carrier {carrier}'s replay must end within {limit} slots")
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
    "rewind_restart": rewind_restart,
    "fade": fade,
    "shadow_turns": shadow_turns,
    "fast_shadow": fast_shadow,
    "weak_one": weak_one,
    "weak_pair": weak_pair,
    "parting": parting,
    "early_shadow": early_shadow,
    "pair_10": pair_10,
    "one_10": one_10,
    "four_20": four_20,
    "pair_12": pair_12,
    "one_14": one_14,
    "four_14": four_14,
    "pair_18": pair_18,
    "pair_14": pair_14,
}

# scenes without excused stretches, in which the model must lose no symbol, send no wrong decision and keep lock
HELD_SCENES = ("early_shadow", "pair_10", "one_10", "four_20", "pair_12", "one_14", "four_14", "pair_18", "pair_14")
CLEAN = ("shadow", "fade", "shadow_turns", "fast_shadow", "weak_one", "weak_pair", "parting") + HELD_SCENES


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(SCENES))
    args = parser.parse_args()
    write_tables(FOLDER, BETA)
    for name in args.names:
        scene = SCENES[name]()
        out_i, out_q = scene.samples()
        checksum = scene.checksum(out_i, out_q)
        segments, lost = model_output(scene, out_i, out_q)
        scene.write(FOLDER, checksum)
        registers = []
        if name in ("outage", "workload", "replay", "shadow", "offset", "partial", "rewind_restart") + CLEAN:
            registers = [(LOST_A, lost[0]), (LOST_B, lost[1])]
        write_expect(scene, segments, registers)
        counts = ", ".join(f"{len(a)}/{len(b)}" for a, b in segments)
        print(f"{name}: {scene.slots} slots, checksum {checksum:08x}, model symbols A/B by segment {counts}, lost {lost}")


if __name__ == "__main__":
    sys.exit(main())
