"""Bit-exact model of the back end: timing, pairing, combiner, adaptation,
carrier loop, lock detector, commit, checkpoints and rewinds.

The rules are those of the back end section of the specification.  One
Carrier object runs one carrier from the filter results of its four
streams, slot by slot, and collects the symbols that it commits.
"""

TIMING_STEP = 131072
CHECKPOINT_GRID = 64
COMMIT_WINDOW = 32
COMPARE_WINDOW = 32
LAG_LIMIT = 1000
START_OFFSET = 16
WEIGHT_INIT = 8192
PAIR_WINDOW = 128
ANCHOR_OFFSET = 64
SYMBOL_TIME = 512
LEAK_BASE = 4096
LEVEL_INIT = 8192
LEVEL_FLOOR = 5120
SHADOW_FLOOR = 3072
LEAK_LEVEL = 5632
AMPLITUDE_INIT = 1023
# each threshold that the strobe amplitude lies below doubles the timing loop's gain
BOOST_LEVELS = (512, 362, 256, 181)
STRENGTH_SHIFT = 2
WEAK_SHIFT = 2
WEAK_BOOST = 2
BLOCKED_SHIFT = 3


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def farrow(samples, mu):
    """Catmull-Rom cubic in Farrow form on s_-1, s0, s1, s2 at mu / 256."""
    sm1, s0, s1, s2 = samples
    c1 = s1 - sm1
    c2 = 2 * sm1 - 5 * s0 + 4 * s1 - s2
    c3 = -sm1 + 3 * s0 - 3 * s1 + s2
    t2 = c2 + ((c3 * mu) >> 8)
    t1 = c1 + ((t2 * mu) >> 8)
    return sat(s0 + ((t1 * mu + 256) >> 9), 12)


def interpolate(window, base, mu):
    on = (farrow([window[base + i][0] for i in range(-1, 3)], mu),
          farrow([window[base + i][1] for i in range(-1, 3)], mu))
    mid = (farrow([window[base + i][0] for i in range(-2, 2)], mu),
           farrow([window[base + i][1] for i in range(-2, 2)], mu))
    return on, mid


class Stream:
    def __init__(self):
        self.start()

    def start(self):
        self.position = -65536
        self.adjust = 0
        self.integ = 0
        self.prev = (0, 0)
        self.prev_valid = False
        self.last_time = 0
        self.amplitude = AMPLITUDE_INIT
        self.history = [(0, 0)] * 4

    def snapshot(self):
        return (self.position, self.adjust, self.integ, self.prev,
                self.prev_valid, self.last_time, self.amplitude)

    def restore(self, saved):
        (self.position, self.adjust, self.integ, self.prev,
         self.prev_valid, self.last_time, self.amplitude) = saved

    def prime(self, x4, x5):
        self.history = self.history[2:] + [x4, x5]

    def loop(self, on, mid, kp, ki):
        magnitude = [part if part >= 0 else -1 - part for part in on]
        size = min(max(magnitude) + (min(magnitude) >> 1), AMPLITUDE_INIT)
        self.amplitude += (size - self.amplitude) >> 4
        boost = sum(self.amplitude < level for level in BOOST_LEVELS)
        if self.prev_valid:
            error = (mid[0] * (self.prev[0] - on[0])
                     + mid[1] * (self.prev[1] - on[1]))
        else:
            error = 0
        normalized = sat(error >> 4, 16)
        self.integ = sat(self.integ + (normalized >> max(ki - boost, 0)), 16)
        self.prev = on
        self.prev_valid = True
        return clamp((normalized >> max(kp - boost, 0)) + (self.integ >> 4), -4096, 4096)

    def process(self, slot, x4, x5, kp, ki):
        """One slot's result; returns the strobes as (time, on-time value)."""
        window = self.history + [x4, x5]
        positions = []
        step_1 = self.position + TIMING_STEP + self.adjust
        if self.position < 0:
            positions.append(self.position)
            if step_1 < 0:
                positions.append(step_1)
        strobes = []
        corrections = []
        for pos in positions:
            base = 4 + (pos >> 16)
            mu = (pos >> 8) & 0xFF
            on, mid = interpolate(window, base, mu)
            corrections.append(self.loop(on, mid, kp, ki))
            time = ((slot << 9) + (pos >> 8)) & 0x1FFF
            self.last_time = time
            strobes.append((time, on))
        if not positions:
            self.position -= TIMING_STEP
        elif len(positions) == 1:
            self.position = step_1 - TIMING_STEP
            self.adjust = corrections[0]
        else:
            self.position = step_1 + corrections[0]
            self.adjust = corrections[1]
        self.history = window[2:]
        return strobes


class Adapter:
    """weight_adapt of one carrier."""

    def __init__(self):
        self.weights = [(0, 0)] * 4
        self.freq = 0
        self.level = LEVEL_INIT
        self.strength = [0] * 4
        self.strongest = 0
        self.enable = 0
        self.shadowed = False

    def start(self, antenna_enable):
        self.weights = [(0, 0)] * 4
        for a in range(4):
            if antenna_enable >> a & 1:
                self.weights[a] = (WEIGHT_INIT, 0)
                break
        self.freq = 0
        self.level = LEVEL_INIT
        self.strength = [0] * 4
        self.strongest = 0
        self.enable = antenna_enable
        self.shadowed = False

    def measure(self, z):
        """Each antenna's strength, a short average of |zI| + |zQ| of its strobes, and the largest of the four."""
        for a, (z_i, z_q) in enumerate(z):
            self.strength[a] += (abs(z_i) + abs(z_q) - self.strength[a]) >> STRENGTH_SHIFT
        self.strongest = max(self.strength)

    def combine(self, z):
        acc_i = 0
        acc_q = 0
        for (w_i, w_q), (z_i, z_q) in zip(self.weights, z):
            acc_i += w_i * z_i - w_q * z_q
            acc_q += w_i * z_q + w_q * z_i
        return (sat((acc_i + 8192) >> 14, 10), sat((acc_q + 8192) >> 14, 10))

    def decide(self, y):
        y_i, y_q = y
        d_i = 256 if y_i >= 0 else -256
        d_q = 256 if y_q >= 0 else -256
        e = (d_i - y_i, d_q - y_q)
        quadrant = [[0, 3], [1, 2]][y_i < 0][y_q < 0]
        # the lock metric measures against the tracked amplitude, so a fast loss of one antenna's
        # share is not taken for a loss of the carrier
        reference = self.level >> 5
        metric = min(255, (abs(reference - abs(y_i)) + abs(reference - abs(y_q))) >> 2)
        total = abs(y_i) + abs(y_q)
        floor = SHADOW_FLOOR if self.shadowed else LEVEL_FLOOR
        self.level = clamp(self.level + (((total << 4) - self.level) >> 3), floor, LEVEL_INIT)
        soft = (y_i >> 2, y_q >> 2)
        return e, quadrant, metric, soft

    def update(self, y, e, z, settings, hold, freeze):
        y_i, y_q = y
        phase_error = ((y_q if y_i >= 0 else -y_q)
                       - (y_i if y_q >= 0 else -y_i))
        mu = settings["mu_shift"]
        me_i = (e[0] << 5) >> mu
        me_q = (e[1] << 5) >> mu
        updated = []
        for (w_i, w_q), (z_i, z_q) in zip(self.weights, z):
            if settings["adapt_enable"] and not hold:
                re = me_i * z_i + me_q * z_q
                im = me_q * z_i - me_i * z_q
                updated.append((sat(w_i + ((re + 1024) >> 11), 16),
                                sat(w_q + ((im + 1024) >> 11), 16)))
            else:
                updated.append((w_i, w_q))
        if hold:
            dphi = clamp(self.freq >> 4, -2048, 2048)
        else:
            scaled = phase_error << 5
            if not freeze:
                self.freq = sat(self.freq + (scaled >> settings["carrier_ki_shift"]), 18)
            dphi = clamp((scaled >> settings["carrier_kp_shift"]) + (self.freq >> 4),
                         -2048, 2048)
        r_c = 16384 - ((dphi * dphi) >> 15)
        r_s = -dphi
        # the leak follows the step size, so that the LMS refills it with the same error at any setting.  An
        # antenna whose strobes are weak against the strongest one leaks below the level floor too, so a shadowed
        # antenna gives up its weight while the others grow
        leak = LEAK_BASE >> max(mu, 2)
        weak_leak = LEAK_BASE >> max(mu - WEAK_BOOST, 2)
        weights = []
        for a, (u_i, u_q) in enumerate(updated):
            weak = self.strength[a] << WEAK_SHIFT < self.strongest
            running = settings["adapt_enable"] and not hold
            if running and weak:
                r_a = r_c - weak_leak
            elif running and self.level >= LEAK_LEVEL:
                r_a = r_c - leak
            else:
                r_a = r_c
            weights.append((sat((u_i * r_a - u_q * r_s + 8192) >> 14, 16),
                            sat((u_i * r_s + u_q * r_a + 8192) >> 14, 16)))
        self.weights = weights
        self.shadowed = any(self.enable >> a & 1 and self.strength[a] << WEAK_SHIFT < self.strongest for a in range(4))

    def quarter_turn(self, q):
        turned = []
        for w_i, w_q in self.weights:
            for _ in range(q):
                w_i, w_q = sat(-w_q, 16), w_i
            turned.append((w_i, w_q))
        self.weights = turned


OFF, ACQUIRING, LOCKED, OUTAGE = range(4)


class Carrier:
    """One carrier from its streams' filter results to committed symbols.

    results(stream, slot) returns (i0, q0, i1, q1) or None when the slot is
    not written yet.  write_slot_at_return(slot) gives the writer's slot when
    lock returns in that slot; the default assumes live processing, two
    slots behind the writer.
    """

    def __init__(self, carrier, results, settings, write_slot_at_return=None):
        self.carrier = carrier
        self.results = results
        self.settings = settings
        self.write_slot_at_return = write_slot_at_return or (lambda slot: slot + 2)
        self.streams = [Stream() for _ in range(4)]
        self.adapter = Adapter()
        self.committed = []
        self.fifo = {}
        self.lost = 0
        self.events = []
        self.state = OFF
        self.blocked = False
        self.replay_end = False

    def antennas(self):
        enable = self.settings["antenna_enable"]
        return [a for a in range(4) if enable >> a & 1]

    # start and restore

    def start(self, write_slot, keep_fifo=False):
        for stream in self.streams:
            stream.start()
        self.adapter.start(self.settings["antenna_enable"])
        self.queues = [[] for _ in range(4)]
        self.grid = None
        self.checkpoints = [None, None]
        self.state = ACQUIRING
        self.average = 4080
        self.number = 0
        self.write_on = False
        self.gap = False
        self.protected = False
        self.return_slot = 0
        self.commit = 0
        self.reference = 0
        self.counts = [0, 0, 0, 0]
        if not keep_fifo:
            self.fifo_write = 0
            self.fifo_commit = 0
            self.fifo = {}
        else:
            self.fifo_write = self.fifo_commit
        self.offset = 0
        first = (write_slot + START_OFFSET) & 0xFFFF
        self.slot = (first + 2) & 0xFFFF
        self.prime_from = first
        self.save_next = self.cp_enabled()

    def cp_enabled(self):
        return self.state in (ACQUIRING, LOCKED)

    def restore(self, index):
        saved = self.checkpoints[index]
        for a, stream in enumerate(self.streams):
            stream.restore(saved["streams"][a])
        self.queues = [[] for _ in range(4)]
        for a in self.antennas():
            stream = self.streams[a]
            if saved["pending"][a] and stream.prev_valid:
                self.queues[a].append((stream.last_time, stream.prev))
        self.grid = saved["grid"]
        self.number = saved["k"]
        self.slot = (saved["slot"] + 1) & 0xFFFF
        self.prime_from = (saved["slot"] - 1) & 0xFFFF
        self.save_next = self.cp_enabled() and self.checkpoint_slot(self.slot)

    @staticmethod
    def checkpoint_slot(slot):
        return slot % CHECKPOINT_GRID == CHECKPOINT_GRID - 1

    # main loop

    def run(self, start_write_slot, last_slot, keep_fifo=False):
        """Process from a start until slot last_slot is done or results end.

        keep_fifo continues after a capture restart: committed symbols stay.
        """
        self.start(start_write_slot, keep_fifo)
        self.last_slot = last_slot
        while self.prime_and_run():
            pass
        return self.committed

    def prime_and_run(self):
        for offset in range(2):
            slot = (self.prime_from + offset) & 0xFFFF
            for a in self.antennas():
                value = self.results(4 * self.carrier + a, slot)
                if value is None:
                    return False
                self.streams[a].prime(value[0:2], value[2:4])
        while wrap_signed(self.last_slot - self.slot, 16) >= 0:
            outcome = self.run_slot()
            if outcome == "end":
                return False
            if outcome == "rewind":
                return True
        return False

    def run_slot(self):
        slot = self.slot
        saving = self.checkpoint_slot(slot) and self.save_next
        settings = self.settings
        for a in self.antennas():
            value = self.results(4 * self.carrier + a, slot)
            if value is None:
                return "end"
            strobes = self.streams[a].process(
                slot, value[0:2], value[2:4],
                settings["timing_kp_shift"], settings["timing_ki_shift"])
            self.queues[a].extend(strobes)
        if saving:
            snapshot = [stream.snapshot() for stream in self.streams]
        horizon = (slot << 9) & 0x1FFF
        while True:
            outcome = self.pair(horizon)
            if outcome is None:
                break
            if outcome != "symbol":
                continue
            if self.symbol(self.members, slot) == "rewind":
                return "rewind"
        self.slot_end(slot, saving, snapshot if saving else None, horizon)
        self.slot = (slot + 1) & 0xFFFF
        if self.checkpoint_slot(self.slot):
            self.save_next = self.cp_enabled()
        return "next"

    def pair(self, horizon):
        """One action of the pairing rules on the queue heads; None when nothing is due."""
        heads = [(a, wrap_signed(horizon - self.queues[a][0][0], 13))
                 for a in self.antennas() if self.queues[a]]
        if self.grid is None:
            due = [age for _, age in heads if age > 256]
            if not due:
                return None
            self.grid = (horizon - max(due) + ANCHOR_OFFSET) & 0x1FFF
            return "anchor"
        grid_age = wrap_signed(horizon - self.grid, 13)
        deviation = {a: wrap_signed(grid_age - age, 13) for a, age in heads}
        stale = [a for a in deviation if deviation[a] < -PAIR_WINDOW]
        if stale:
            for a in stale:
                self.queues[a].pop(0)
            return "drop"
        if grid_age <= PAIR_WINDOW:
            return None
        members = [a for a in deviation if deviation[a] <= PAIR_WINDOW]
        if not members:
            self.grid = None
            return "lose"
        # the members whose weight is at least half the carrier's largest steer the grid
        magnitude = [((w_i if w_i >= 0 else -1 - w_i) >> 8) + ((w_q if w_q >= 0 else -1 - w_q) >> 8)
                     for w_i, w_q in self.adapter.weights]
        leading = [a for a in members if 2 * magnitude[a] >= max(magnitude)]
        total = sum(deviation[a] for a in (leading or members))
        self.grid = (self.grid + SYMBOL_TIME + (total >> 2)) & 0x1FFF
        self.members = [(0, 0)] * 4
        for a in members:
            self.members[a] = self.queues[a].pop(0)[1]
        return "symbol"

    def slot_end(self, slot, saving, snapshot, horizon):
        if saving:
            index = (slot >> 6) & 1
            if self.cp_enabled():
                pending = [bool(q) and wrap_signed(horizon - q[0][0], 13) > 0
                           for q in self.queues]
                self.checkpoints[index] = {"streams": snapshot, "pending": pending,
                                           "grid": self.grid, "k": self.number, "slot": slot,
                                           "strength": [s >> BLOCKED_SHIFT for s in self.adapter.strength]}
                if self.state == LOCKED and not self.write_on:
                    self.write_on = True
                    self.gap = False
                    self.commit = self.number
                    self.reference = self.number
                    self.offset = (self.number - self.fifo_write) & 0xFFFF
            else:
                self.checkpoints[index] = None
        if self.protected and wrap_signed(slot - self.return_slot, 16) >= 0:
            self.protected = False
            self.replay_end = True
            self.reference = self.number

    # one symbol

    def high(self):
        return (self.average >> 4) > self.settings["outage_level"]

    def low(self):
        return (self.average >> 4) < self.settings["lock_level"]

    def symbol(self, z, slot):
        adapter = self.adapter
        y = adapter.combine(z)
        e, quadrant, metric, soft = adapter.decide(y)
        adapter.measure(z)
        self.average += ((metric << 4) - self.average) >> 3
        n = self.number
        before_commit = wrap_signed(n - self.commit, 16) < 0
        hold = self.protected and self.high() and not before_commit
        # the integrator is also frozen in an outage, so a replay holds at the frequency found in lock
        freeze = (self.state == LOCKED and before_commit) or self.state == OUTAGE
        adapter.update(y, e, z, self.settings, hold, freeze)
        self.number = (n + 1) & 0xFFFF
        outcome = None

        if self.state == ACQUIRING:
            if self.gap:
                self.count_lost(1)
            if self.low():
                self.state = LOCKED
                self.events.append(("lock_gained", n))
        elif self.state == LOCKED and not self.write_on:
            if self.gap:
                self.count_lost(1)
            if self.high():
                self.state = ACQUIRING
                self.events.append(("lock_lost", n))
        elif self.state == LOCKED and before_commit:
            in_window = wrap_signed(n - self.commit, 16) >= -COMPARE_WINDOW
            # only decisions committed in lock since the last start of writing or protected replay
            reference = wrap_signed(n - self.reference, 16) >= 0
            if in_window and reference:
                committed = self.fifo[(n - self.offset) & 0xFF]
                q_committed = [[0, 3], [1, 2]][committed[0] < 0][committed[1] < 0]
                self.counts[(q_committed - quadrant) & 3] += 1
            if self.number == self.commit:
                best = max(range(4), key=lambda q: (self.counts[q], -q))
                adapter.quarter_turn(best)
        elif self.state == LOCKED:
            if not self.protected and self.high():
                self.state = OUTAGE
                self.events.append(("lock_lost", n))
                self.fifo_write = self.fifo_commit
                # a loss in the first symbol after a protected replay belongs to the outage that it replayed
                self.blocked = self.fallen() or (self.replay_end and self.blocked)
            else:
                address = (n - self.offset) & 0x1FF
                self.fifo[address & 0xFF] = soft
                self.fifo_write = (address + 1) & 0x1FF
                if self.protected:
                    self.commit = self.number
                elif wrap_signed(self.number - COMMIT_WINDOW - self.commit, 16) > 0:
                    self.commit = (self.number - COMMIT_WINDOW) & 0xFFFF
                self.advance_commit()
        elif self.state == OUTAGE:
            if self.low():
                self.state = LOCKED
                self.events.append(("lock_gained", n))
                outcome = self.lock_return(n, slot)
            elif self.fallen():
                self.blocked = True
        self.replay_end = False
        return outcome

    def advance_commit(self):
        address = (self.commit - self.offset) & 0x1FF
        while self.fifo_commit != address:
            self.committed.append(self.fifo[self.fifo_commit & 0xFF])
            self.fifo_commit = (self.fifo_commit + 1) & 0x1FF

    def count_lost(self, count):
        self.lost = min(0xFFFF, self.lost + count)
        self.events.append(("symbols_lost", count))

    def restore_point(self):
        """Newest valid checkpoint at or before the commit point, or None."""
        best = None
        for index, saved in enumerate(self.checkpoints):
            if saved is None or wrap_signed(self.commit - saved["k"], 16) < 0:
                continue
            if best is None or wrap_signed(saved["k"] - self.checkpoints[best]["k"], 16) > 0:
                best = index
        return best

    def fallen(self):
        """Some antenna's strength is below an eighth of what the restore point recorded."""
        best = self.restore_point()
        if best is None:
            return False
        return any(now < saved for now, saved in zip(self.adapter.strength, self.checkpoints[best]["strength"]))

    def lock_return(self, n, slot):
        best = self.restore_point()
        write_slot = self.write_slot_at_return(slot)
        # only an outage in which an antenna lost its signal is replayed.  A loss with the signal present on
        # every antenna would form the same symbols again, so what it withdrew is counted as lost
        if (best is not None and self.settings["replay_enable"] and self.blocked
                and wrap_signed(write_slot - (self.checkpoints[best]["slot"] - 1), 16)
                <= LAG_LIMIT):
            self.events.append(("rewind", self.checkpoints[best]["slot"] - 1, n))
            self.protected = True
            self.return_slot = slot
            self.counts = [0, 0, 0, 0]
            self.restore(best)
            return "rewind"
        self.count_lost(wrap_signed(n + 1 - self.commit, 16))
        self.checkpoints = [None, None]
        self.write_on = False
        self.gap = True
        return None
