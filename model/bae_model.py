# Bangor-BAE reference model

from collections import deque
from dataclasses import dataclass, field

# package sizes and latencies
INTERP_ORDER = 2
NUM_CHANNELS = 4
CHANNEL_BEAMS = 8
NUM_BEAMS = NUM_CHANNELS * CHANNEL_BEAMS
FIFO_DEPTH = 128
LANDING_DEPTH = 8
PHASE_BITS = 24
MU_BITS = 12
WINDOW_BITS = 16
ACC_BITS = 17
CORR_BITS = 16
RESIDUE_BITS = 8
TOD_BITS = 48
TOD_FRAC_BITS = 24
STAMP_BITS = 32
PERIOD_BITS = 20
TARGET_BITS = 24
ERROR_BITS = 21
GAIN_BITS = 16
GAIN_SHIFT = 16
DWELL_LEAD = 32
TOD_LATENCY = 2
SAMPLE_LATENCY = 14
OUTPUT_LATENCY = 1
LOOP_LATENCY = 7

# derived values
PHASE_MASK = (1 << PHASE_BITS) - 1
STAMP_MASK = (1 << STAMP_BITS) - 1
TOD_MASK = (1 << TOD_BITS) - 1
COUNT_MASK = (1 << (TOD_BITS + TOD_FRAC_BITS)) - 1
TIME_BITS = 36
TOD16_SHIFT = TOD_FRAC_BITS - 4
TOD_STEP_RESET = 0x0855_5555
GRID_SPAN = 100 << TOD_FRAC_BITS
ADJUST_MIN = -65536
ADJUST_MAX = 65535
LOCK_LIMIT = 2 * 256
LOCK_COUNT = 16
CORR_LIMIT_RESET = 0x7FFF
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
COUNTER_MAX = 0xFFFF
PLAN_ENTRIES = 512
ISSUE_SPACING = 64
ZERO_SYMBOL = (0, 0)

# cycles from the stamp register to corr_* at the partition, stages 1 to 5
CORRECTION_DELAY = 5


def saturate(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# Farrow interpolator

def farrow_cubic(x0, x1, x2, x3, mu):
    k3 = (x3 - x0) + 3 * (x1 - x2)
    k2 = 3 * (x0 + x2) - 6 * x1
    k1 = 6 * x2 - 2 * x0 - 3 * x1 - x3
    g2 = k2 + ((k3 * mu) >> 12)
    g1 = k1 + ((g2 * mu) >> 12)
    g0 = (g1 * mu) >> 12
    return 4 * x1 + ((g0 * 10923) >> 14)


def farrow_parabolic(x0, x1, x2, x3, mu):
    k2 = x0 - x1 - x2 + x3
    k1 = 3 * x2 - x0 - x1 - x3
    g1 = k1 + ((k2 * mu) >> 12)
    g0 = (g1 * mu) >> 12
    return 4 * x1 + 2 * g0


def farrow(x0, x1, x2, x3, mu, order=INTERP_ORDER):
    if order == 3:
        return farrow_cubic(x0, x1, x2, x3, mu)
    if order == 2:
        return farrow_parabolic(x0, x1, x2, x3, mu)
    raise ValueError(f"INTERP_ORDER must be 2 or 3, not {order}")


def interpolate(history, mu, order=INTERP_ORDER):
    i = farrow(*(symbol[0] for symbol in history), mu, order)
    q = farrow(*(symbol[1] for symbol in history), mu, order)
    return i, q


# sample formatter

def round_component(y):
    return saturate((y + 2) >> 2, SAMPLE_MIN, SAMPLE_MAX)


def sample_word(beam, i, q):
    return ((beam & 0x1F) << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def split_sample_word(word):
    return (word >> 32) & 0x1F, to_signed(word >> 16, 16), to_signed(word, 16)


def symbol_word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def split_symbol_word(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


# symbol-clock NCOs

class NcoBank:

    def __init__(self, beams=CHANNEL_BEAMS):
        self.nominal = [0] * beams
        self.accumulated = [0] * beams
        self.phase = [0] * beams
        self.window = 0

    def rate(self, beam):
        return saturate(self.nominal[beam] + self.accumulated[beam], 0, PHASE_MASK)

    def advance(self):
        wraps = []
        for beam in range(len(self.phase)):
            total = self.phase[beam] + self.rate(beam)
            wraps.append(total > PHASE_MASK)
            self.phase[beam] = total & PHASE_MASK
        return wraps

    def correct(self, beam, correction):
        total = self.accumulated[beam] + correction
        self.accumulated[beam] = saturate(total, -self.window, self.window)

    def mu(self, beam):
        return self.phase[beam] >> (PHASE_BITS - MU_BITS)

    def residue(self, beam):
        return self.phase[beam] >> (PHASE_BITS - RESIDUE_BITS)


# channel partition

@dataclass
class Sample:
    valid: bool = False
    word: int = 0
    dwell: bool = False


@dataclass
class Stamp:
    beam: int
    time: int
    phase: int


class Channel:

    def __init__(self, channel_id=0, order=INTERP_ORDER, compute_samples=True):
        self.channel_id = channel_id
        self.order = order
        self.compute_samples = compute_samples
        self.nco = NcoBank()
        self.fifos = [deque() for _ in range(CHANNEL_BEAMS)]
        self.beam_enable = 0xFF
        self.underrun_count = [0] * CHANNEL_BEAMS
        self.discard_count = [0] * CHANNEL_BEAMS
        self.enabled = False
        self.active_beam = None
        self.guard = False
        self.history = [ZERO_SYMBOL] * 4
        self.pending = None
        self.local_tod = 0
        self.correction_register = None
        self.stamp_register = None
        self.pipeline = deque(Sample() for _ in range(SAMPLE_LATENCY))
        self.cycle = 0
        self.wraps = [False] * CHANNEL_BEAMS
        self.sample = Sample()

    # registers

    def set_enable(self, enabled):
        self.enabled = enabled
        if not enabled:
            self.active_beam = None
            self.guard = False
            self.pending = None

    def set_beam_enable(self, mask):
        self.beam_enable = mask & 0xFF
        for beam in range(CHANNEL_BEAMS):
            if not (self.beam_enable >> beam) & 1:
                self.fifos[beam].clear()

    def status(self):
        if self.active_beam is None:
            return 0
        return 0x8 | self.active_beam

    # symbol input

    def write_symbol(self, beam, i, q):
        """Return True when the landing FIFO may remove the entry."""
        if not (self.beam_enable >> beam) & 1:
            self.discard_count[beam] = min(self.discard_count[beam] + 1, COUNTER_MAX)
            return True
        if len(self.fifos[beam]) >= FIFO_DEPTH:
            return False
        self.fifos[beam].append((i, q))
        return True

    def consume(self, beam):
        if self.fifos[beam]:
            return self.fifos[beam].popleft()
        self.underrun_count[beam] = min(self.underrun_count[beam] + 1, COUNTER_MAX)
        return ZERO_SYMBOL

    # dwell control

    def start_dwell(self, beam):
        first = self.consume(beam)
        second = self.consume(beam)
        self.history = [ZERO_SYMBOL, ZERO_SYMBOL, first, second]
        self.active_beam = beam
        self.guard = True

    def shift(self, symbol):
        self.history = self.history[1:] + [symbol]

    def make_sample(self, marker):
        beam = self.active_beam
        if beam is None:
            return Sample()
        global_beam = self.channel_id * CHANNEL_BEAMS + beam
        if self.guard:
            return Sample(True, sample_word(global_beam, 0, 0), False)
        if not self.compute_samples:
            return Sample(True, None, marker)
        i, q = interpolate(self.history, self.nco.mu(beam), self.order)
        word = sample_word(global_beam, round_component(i), round_component(q))
        return Sample(True, word, marker)

    # one core cycle

    def step(self, dwell_beam=None, correction=None, tod_time=0):
        """Run one cycle and return the sample and stamp registers of that cycle.

        dwell_beam, correction (beam, rate) and tod_time are the values at the
        partition's ports in this cycle; tod_time is ToD of the previous cycle.
        """
        stamp = self.stamp_register
        self.stamp_register = None
        local_tod = self.local_tod
        self.local_tod = tod_time

        # advance every NCO on the current rate
        self.wraps = self.nco.advance()

        # add the received correction for the next cycle
        if self.correction_register is not None:
            self.nco.correct(*self.correction_register)
        self.correction_register = correction

        # start a waiting dwell, take a new command
        if self.pending is not None and self.pending[0] == self.cycle:
            self.start_dwell(self.pending[1])
            self.pending = None
        if dwell_beam is not None and self.enabled:
            self.pending = (self.cycle + DWELL_LEAD, dwell_beam)

        # shift at the strobe, mark and stamp the first one
        marker = False
        beam = self.active_beam
        if beam is not None and self.wraps[beam]:
            self.shift(self.consume(beam))
            if self.guard:
                self.guard = False
                marker = True
                self.stamp_register = Stamp(beam, local_tod & STAMP_MASK, self.nco.residue(beam))

        # delay the sample to the output register
        self.sample = self.make_sample(marker)
        self.pipeline.append(self.sample)
        output = self.pipeline.popleft()
        self.cycle += 1
        return output, stamp


class OutputStation:

    def __init__(self):
        self.register = Sample()

    def step(self, sample):
        """Return the ps<n>_* pins of this cycle and take smp_* of this cycle."""
        pins = self.register
        self.register = sample
        return pins


# time of day and DPLL

def grid_phase_error(grid):
    error = grid >> (TOD_FRAC_BITS - 8)
    if error >= 50 * 256:
        error -= 100 * 256
    return error


def reference_detection_cycle(edge_ns, clock_ns):
    """Cycle in which a tod_ref edge arriving at edge_ns is detected."""
    sampling_edge = -(-edge_ns // clock_ns)
    return int(sampling_edge) + 2


class TimeBase:

    def __init__(self):
        self.count = 0
        self.grid = 0
        self.step_size = TOD_STEP_RESET
        self.load_value = None
        self.dpll_enabled = False
        self.kp = 0
        self.ki = 0
        self.adjust = 0
        self.phase_error = 0
        self.previous_error = 0
        self.lock_run = 0
        self.locked = False

    @property
    def tod(self):
        return self.count >> TOD_FRAC_BITS

    @property
    def tod16(self):
        return (self.count >> TOD16_SHIFT) & TOD_MASK

    def increment(self):
        return self.step_size + self.adjust

    def load(self, value):
        """Write of TOD_LO performed in the current cycle."""
        self.load_value = value & TOD_MASK

    def enable_dpll(self, enabled):
        self.dpll_enabled = enabled
        if not enabled:
            self.adjust = 0
            self.lock_run = 0
            self.locked = False

    def detect(self):
        error = grid_phase_error(self.grid)
        if self.dpll_enabled:
            control = self.kp * (error - self.previous_error) + self.ki * error
            self.adjust = saturate(self.adjust - (control >> 16), ADJUST_MIN, ADJUST_MAX)
            if abs(error) < LOCK_LIMIT:
                self.lock_run += 1
            else:
                self.lock_run = 0
            self.locked = self.lock_run >= LOCK_COUNT
        self.previous_error = error
        self.phase_error = error

    def tick(self, detection=False):
        """Run one cycle: the counters take the step with this cycle's ADJ."""
        increment = self.increment()
        if detection:
            self.detect()
        if self.load_value is not None:
            self.count = self.load_value << TOD_FRAC_BITS
            self.grid = 0
            self.load_value = None
        else:
            self.count = (self.count + increment) & COUNT_MASK
            self.grid = (self.grid + increment) % GRID_SPAN

    def first_cycle_at(self, start, now):
        """First cycle at or after now with ToD >= start, for a constant step."""
        needed = (start << TOD_FRAC_BITS) - self.count
        if needed <= 0:
            return now
        return now + -(-needed // self.increment())


# dwell sequencer

@dataclass
class PlanEntry:
    offset: int
    beams: tuple = (None, None, None, None)
    spare: int = 0

    def word(self):
        value = self.offset & 0xFFFF_FFFF
        for channel, beam in enumerate(self.beams):
            if beam is not None:
                value |= ((beam & 7) | 8) << (32 + 4 * channel)
        return value | ((self.spare & 0xFFFF) << 48)

    @classmethod
    def from_word(cls, word):
        beams = []
        for channel in range(NUM_CHANNELS):
            field_value = (word >> (32 + 4 * channel)) & 0xF
            beams.append(field_value & 7 if field_value & 8 else None)
        return cls(word & 0xFFFF_FFFF, tuple(beams), (word >> 48) & 0xFFFF)


def plan_length(value):
    return saturate(value & 0x3FF, 1, PLAN_ENTRIES)


@dataclass
class PlanBank:
    entries: list = field(default_factory=list)
    length: int = 1
    period: int = 0


def schedule_issue(start_cycle, eligible):
    """Issue and dwell-start cycles for an entry whose t_S + 2 is start_cycle."""
    ideal = start_cycle - DWELL_LEAD
    if ideal >= eligible:
        return ideal, start_cycle, False
    return eligible, eligible + DWELL_LEAD, True


class Sequencer:

    def __init__(self):
        self.banks = [PlanBank(), PlanBank()]
        self.active = 0
        self.epoch = 0
        self.running = False
        self.swap_pending = False
        self.pointer = 0
        self.late_count = 0

    @property
    def shadow(self):
        return self.banks[1 - self.active]

    def write_shadow(self, entries=None, length=None, period=None):
        """Return False when refused because a swap is pending."""
        if self.swap_pending:
            return False
        if entries is not None:
            self.shadow.entries = list(entries)
        if length is not None:
            self.shadow.length = plan_length(length)
        if period is not None:
            self.shadow.period = period & 0xFFFF_FFFF
        return True

    def flip(self):
        self.active = 1 - self.active
        self.swap_pending = False

    def arm(self):
        if self.running:
            self.swap_pending = True
        else:
            self.flip()

    def run(self):
        self.running = True
        self.pointer = 0

    def stop(self):
        self.running = False

    def read_ahead(self):
        """Return the absolute start and the entry at the read-ahead pointer."""
        bank = self.banks[self.active]
        entry = bank.entries[self.pointer]
        start = (self.epoch + entry.offset) & TOD_MASK
        self.pointer += 1
        if self.pointer >= bank.length:
            self.pointer = 0
            self.epoch = (self.epoch + bank.period) & TOD_MASK
            if self.swap_pending:
                self.flip()
        return start, entry

    def count_late(self):
        self.late_count = min(self.late_count + 1, COUNTER_MAX)


# loop_compare

def boundary_time(time, residue, period):
    return (16 * time - ((residue * period) >> 8)) % (1 << TIME_BITS)


def reference_time(start, target, period):
    offset = target % period if period else 0
    return (256 * start + offset) % (1 << TIME_BITS)


def deviation(time, residue, start, target, period):
    difference = boundary_time(time, residue, period) - reference_time(start, target, period)
    return to_signed(difference, TIME_BITS)


def wrap_error(d, period):
    half = period >> 1
    for k in (-2, -1, 0, 1, 2):
        error = d + k * period
        if -half <= error < period - half:
            return error
    if d < 0:
        return -half
    return period - half - 1


def pi_correction(error, previous, kp, ki, limit):
    control = kp * (error - previous) + ki * error
    return saturate(control >> GAIN_SHIFT, -limit, limit)


class LoopCompare:

    def __init__(self):
        self.period = [0] * NUM_BEAMS
        self.target = [0] * NUM_BEAMS
        self.start = [0] * NUM_BEAMS
        self.error = [0] * NUM_BEAMS
        self.kp = 0
        self.ki = 0
        self.limit = CORR_LIMIT_RESET
        self.enabled = False

    def compare(self, beam, time, residue):
        """Return the error of a stamp of global beam and its correction or None."""
        period = self.period[beam]
        if period == 0:
            self.error[beam] = 0
            return 0, None
        d = deviation(time, residue, self.start[beam], self.target[beam], period)
        error = wrap_error(d, period)
        correction = pi_correction(error, self.error[beam], self.kp, self.ki, self.limit)
        self.error[beam] = error
        if not self.enabled:
            return error, None
        return error, correction


# one channel closed through the top

@dataclass
class StampRecord:
    cycle: int
    beam: int
    time: int
    residue: int
    start: int
    error: int
    correction: int
    exact_error: float
    accumulated: int


class LoopRig:
    """One channel with the ToD counter, the sequencer and loop_compare."""

    def __init__(self, channel_id=0, order=INTERP_ORDER, compute_samples=False):
        self.channel_id = channel_id
        self.time = TimeBase()
        self.channel = Channel(channel_id, order, compute_samples)
        self.channel.set_enable(True)
        self.sequencer = Sequencer()
        self.loop = LoopCompare()
        self.cycle = 0
        self.previous_tod = 0
        self.counts = deque(maxlen=4)
        self.next_issue = None
        self.last_issue = None
        self.dwell_starts = deque()
        self.corrections = deque()
        self.stamps = []
        self.samples = []
        self.keep_samples = compute_samples
        self.pending_exact_error = 0.0

    def global_beam(self, beam):
        return self.channel_id * CHANNEL_BEAMS + beam

    def prepare_issue(self):
        start, entry = self.sequencer.read_ahead()
        eligible = self.cycle if self.last_issue is None else self.last_issue + ISSUE_SPACING
        start_cycle = self.time.first_cycle_at(start, self.cycle) + TOD_LATENCY
        issue, begin, late = schedule_issue(start_cycle, eligible)
        if late:
            self.sequencer.count_late()
        self.next_issue = (issue, begin, start, entry)

    def exact_error(self, beam):
        """Error in 1/256 ns of the true boundary of the strobe just stamped."""
        global_beam = self.global_beam(beam)
        if self.loop.period[global_beam] == 0:
            return 0.0
        rate = self.channel.nco.rate(beam)
        increment = self.time.increment()
        boundary = self.counts[-1 - TOD_LATENCY] - self.channel.nco.phase[beam] * increment / rate
        scale = 1 << (TOD_FRAC_BITS - 8)
        period = (1 << PHASE_BITS) * increment / rate / scale
        target = 256 * self.loop.start[global_beam] + self.loop.target[global_beam]
        difference = boundary / scale - target
        return (difference + period / 2) % period - period / 2

    def tick(self):
        self.counts.append(self.time.count)

        # read the next entry ahead
        if self.sequencer.running and self.next_issue is None:
            self.prepare_issue()

        # issue the dwell command
        dwell_beam = None
        if self.next_issue is not None and self.next_issue[0] == self.cycle:
            issue, begin, start, entry = self.next_issue
            dwell_beam = entry.beams[self.channel_id]
            if dwell_beam is not None and self.channel.enabled:
                self.dwell_starts.append((begin, self.global_beam(dwell_beam), start))
            self.last_issue = issue
            self.next_issue = None

        # write the start of a dwell that begins
        if self.dwell_starts and self.dwell_starts[0][0] == self.cycle:
            _, beam, start = self.dwell_starts.popleft()
            self.loop.start[beam] = start

        # deliver a due correction
        correction = None
        if self.corrections and self.corrections[0][0] == self.cycle:
            correction = self.corrections.popleft()[1]

        sample, stamp = self.channel.step(dwell_beam, correction, self.previous_tod)
        if self.keep_samples:
            self.samples.append(sample)

        # compare the stamp, send the correction
        if stamp is not None:
            beam = self.global_beam(stamp.beam)
            error, rate = self.loop.compare(beam, stamp.time, stamp.phase)
            record = StampRecord(self.cycle, beam, stamp.time, stamp.phase, self.loop.start[beam],
                                 error, rate or 0, self.pending_exact_error,
                                 self.channel.nco.accumulated[stamp.beam])
            self.stamps.append(record)
            if rate is not None:
                self.corrections.append((self.cycle + CORRECTION_DELAY, (stamp.beam, rate)))

        # measure the true boundary of a strobe being stamped
        if self.channel.stamp_register is not None:
            self.pending_exact_error = self.exact_error(self.channel.stamp_register.beam)

        self.previous_tod = self.time.tod16
        self.time.tick()
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.tick()
