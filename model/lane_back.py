import math
import random
import sys
from dataclasses import dataclass

# state fields: codes of the short floating-point formats
SHORT_MANTISSA = 6
LONG_MANTISSA = 8
CHARGE_MASK = (1 << 17) - 1
LONG_MASK = (1 << 19) - 1

FRAME_COUNTER_MASK = (1 << 15) - 1
DITHER_MASK = (1 << 24) - 1
DITHER_START = 0x800000
DITHER_STEP = 0x9E3779

PIPELINE_WRITE = 10
LINK_CREDITS = 3
LINK_DEPTH = 3
OWN_BUFFER = 2

SAMPLE_PERIOD = 7.5e-9

BANDS = {
    "A": (45e-3, 500e-3, 160e-3, 160e-3),
    "B": (1e-3, 160e-3, 160e-3, 160e-3),
    "CD": (1e-3, 550e-3, 100e-3, 100e-3),
}


@dataclass(frozen=True)
class Constants:
    charge: int
    discharge: int
    meter: int
    average: int
    slow_shift: int


RESET_CONSTANTS = Constants(charge=0x7E, discharge=0x191, meter=0x191, average=0xC9, slow_shift=9)


@dataclass(frozen=True)
class Bin:
    index: int
    magnitude: int
    first_frame: bool
    last: bool
    dwell: int = 0
    n_code: int = 2
    cycle: int = None


@dataclass(frozen=True)
class DwellEnd:
    number: int
    n_code: int
    flushed: bool
    frames: int
    cycle: int = None


def points(n_code):
    return 64 << n_code


def slow_shift_for(frame_period, discharge_time, meter_time):
    shift = math.ceil(math.log2(min(discharge_time, meter_time) / (256 * frame_period)))
    return min(max(shift, 1), 15)


def band_constants(band="B", n_code=2, sample_period=SAMPLE_PERIOD):
    charge_time, discharge_time, meter_time, average_time = BANDS[band]
    return constants_for_times(points(n_code) * sample_period, charge_time, discharge_time, meter_time, average_time)


def constants_for_times(frame_period, charge_time, discharge_time, meter_time, average_time):
    shift = slow_shift_for(frame_period, discharge_time, meter_time)
    slow_period = (1 << shift) * frame_period

    def coefficient(period, time, scale):
        return min(round(scale * (1 - math.exp(-period / time))), 0xFFFF)

    return Constants(
        charge=coefficient(frame_period, charge_time, 1 << 16),
        discharge=coefficient(slow_period, discharge_time, 1 << 16),
        meter=coefficient(slow_period, meter_time, 1 << 16),
        average=coefficient(frame_period, average_time, 1 << 24),
        slow_shift=shift,
    )


# number formats

def linear(code, mantissa):
    exponent = code >> mantissa
    fraction = code & ((1 << mantissa) - 1)
    if exponent == 0:
        return fraction
    return ((1 << mantissa) | fraction) << (exponent - 1)


def round_dithered(value, guard, mantissa, dither):
    shift = max(value.bit_length() - guard - mantissa - 1, 0)
    kept = value >> (guard + shift)
    fraction = (value >> shift) & ((1 << guard) - 1)
    carry = (fraction + dither) >> guard
    return (shift << mantissa) + kept + carry


def round_nearest(value, mantissa):
    shift = max(value.bit_length() - mantissa - 1, 0)
    kept = value >> shift
    half = (value >> (shift - 1)) & 1 if shift else 0
    return (shift << mantissa) + kept + half


def narrow(code):
    return min((code + 2) >> 2, 1023)


def reading(code):
    return min(linear(code, SHORT_MANTISSA), 0xFFFF)


# detector update of one bin in one frame

def slow_flags(frame, slow_shift):
    mask = (1 << max(slow_shift, 1)) - 1
    discharge = (frame & mask) == mask
    meter = (frame & mask) == (mask >> 1)
    return discharge, meter


def update(stored, magnitude, frame, dither, constants):
    peak, charge, meter, meter_max, average, average_max = stored
    discharge_frame, meter_frame = slow_flags(frame, constants.slow_shift)

    v = linear(charge, SHORT_MANTISSA) & CHARGE_MASK
    m = linear(meter, LONG_MANTISSA) & LONG_MASK
    a = linear(average, LONG_MANTISSA) & LONG_MASK

    exact_charge = (v << 16) + constants.charge * max(magnitude - v, 0)
    if discharge_frame:
        exact_charge -= constants.discharge * v
    exact_meter = m << 16
    if meter_frame:
        exact_meter += constants.meter * ((v << 2) - m)
    exact_average = (a << 24) + constants.average * ((magnitude << 2) - a)

    charge = round_dithered(exact_charge, 16, SHORT_MANTISSA, dither >> 8)
    meter = round_dithered(exact_meter, 16, LONG_MANTISSA, dither >> 8)
    average = round_dithered(exact_average, 24, LONG_MANTISSA, dither)

    peak = max(peak, round_nearest(magnitude, SHORT_MANTISSA))
    meter_max = max(meter_max, narrow(meter))
    average_max = max(average_max, narrow(average))
    return (peak, charge, meter, meter_max, average, average_max)


FRESH = (0, 0, 0, 0, 0, 0)


def pack_state(state):
    peak, charge, meter, meter_max, average, average_max = state
    return peak | charge << 10 | meter << 20, meter_max | average_max << 10 | average << 20


def unpack_state(word0, word1):
    return (word0 & 0x3FF, (word0 >> 10) & 0x3FF, word0 >> 20,
            word1 & 0x3FF, word1 >> 20, (word1 >> 10) & 0x3FF)


def frame_dither(frame):
    return (DITHER_START + frame * DITHER_STEP) & DITHER_MASK


def bin_readings(magnitudes, constants, dithers=None):
    state = FRESH
    for frame, magnitude in enumerate(magnitudes):
        dither = frame_dither(frame) if dithers is None else dithers[frame]
        state = update(state, magnitude, frame & FRAME_COUNTER_MASK, dither, constants)
    return reading(state[0]), reading(state[3]), reading(state[5])


# result words

def reading_word(n_code, dwell, frequency, state):
    return (n_code << 61 | (dwell & 31) << 56 | frequency << 48 |
            reading(state[0]) << 32 | reading(state[3]) << 16 | reading(state[5]))


def status_word(n_code, dwell, bins_sent, overrun, skipped):
    return 1 << 63 | n_code << 61 | (dwell & 31) << 56 | bins_sent << 47 | int(overrun) << 46 | skipped << 38


def drain_address(frequency, n_code):
    return frequency ^ (points(n_code) >> 1)


@dataclass
class Status:
    n_code: int
    dwell: int
    bins_sent: int
    overrun: bool
    skipped: int = 0

    def word(self):
        return status_word(self.n_code, self.dwell, self.bins_sent, self.overrun, self.skipped)


def merge(later, earlier):
    later.skipped = min(later.skipped + earlier.skipped + 1, 255)
    return later


class LaneBack:
    """Cycle model of the detectors, the drain and the own result link up to the west receiver."""

    def __init__(self):
        self.memory = [FRESH] * 256
        self.writes = []
        self.reset(0)

    def reset(self, cycle):
        # writes that left the pipeline before the reset are kept, the SRAM itself is not reset
        self.commit(cycle)
        self.pending = RESET_CONSTANTS
        self.active = RESET_CONSTANTS
        self.first_open = False
        self.frame_counter = 0
        self.dither = DITHER_START
        self.writes = []
        self.drain = None
        self.ahead = None
        self.behind = None
        self.ends_at_move = 0
        self.read_last = None
        self.read_word = None
        self.credits = LINK_CREDITS
        self.buffer = []
        self.link_word = None
        self.fifo = []
        self.ack = False

    def commit(self, cycle):
        for due, address, state in self.writes:
            if due < cycle:
                self.memory[address] = state
        self.writes = [w for w in self.writes if w[0] >= cycle]

    def step(self, cycle, bin=None, end=None, dwell_start=False, cfg=None, ready=True):
        # west receiver: pop, acknowledge next cycle
        popped = None
        pop = bool(self.fifo) and ready
        if pop:
            popped = self.fifo.pop(0)
        ack = self.ack
        if self.link_word is not None:
            self.fifo.append(self.link_word)
            assert len(self.fifo) <= LINK_DEPTH

        # detector writes that completed at the end of the last cycle
        self.commit(cycle)
        busy = bool(self.writes)

        # detector
        if dwell_start:
            self.pending = cfg
        if bin is not None:
            # the constants change with the first bin of a dwell's first frame
            if bin.first_frame and not self.first_open:
                self.active = self.pending
            self.first_open = bin.first_frame and not bin.last
            constants = self.active
            frame = 0 if bin.first_frame else self.frame_counter
            dither = DITHER_START if bin.first_frame else self.dither
            stored = FRESH if bin.first_frame else self.memory[bin.index]
            new_state = update(stored, bin.magnitude, frame, dither, constants)
            self.writes.append((cycle + PIPELINE_WRITE, bin.index, new_state))
            if bin.last:
                self.frame_counter = (frame + 1) & FRAME_COUNTER_MASK
                self.dither = (dither + DITHER_STEP) & DITHER_MASK

        if end is not None:
            self.first_open = False

        # sender, fed from the station's buffer of the lane's own words
        in_ready = self.credits != 0 or ack
        send_word = None
        word_ready = len(self.buffer) < OWN_BUFFER
        if self.buffer and in_ready:
            send_word = self.buffer.pop(0)

        # buffer input
        drain = self.drain
        stop_now = drain is not None and bin is not None and bin.first_frame
        stopping = drain is not None and (drain["stop"] or stop_now)
        word_valid = self.read_word is not None or self.ahead is not None
        accept = word_valid and word_ready
        reject = self.read_word is not None and not word_ready
        ahead_sent = accept and self.read_word is None

        own_word = None
        if accept:
            if self.read_word is not None:
                frequency, state = self.read_word
                own_word = reading_word(drain["n_code"], drain["dwell"], frequency, state)
                drain["sent"] += 1
            else:
                own_word = self.ahead.word()

        # drain read issue
        issue = None
        if (drain is not None and not stopping and bin is None and not busy
                and self.ahead is None and drain["issue"] < points(drain["n_code"])):
            frequency = drain["issue"]
            issue = (frequency, self.memory[drain_address(frequency, drain["n_code"])])
            drain["issue"] += 1
        if reject:
            drain["issue"] = drain["sent"]
            issue = None
            next_read_word = None
        else:
            next_read_word = self.read_last
        next_read_last = issue

        # drain close
        closing = None
        if drain is not None:
            complete = drain["sent"] == points(drain["n_code"])
            idle = next_read_last is None and next_read_word is None
            if complete or (stopping and idle):
                closing = Status(drain["n_code"], drain["dwell"], drain["sent"],
                                 drain["overrun"] or not complete)
            elif stop_now:
                drain["stop"] = True

        # status words
        ahead_free = self.ahead is None or ahead_sent
        ahead = None if ahead_sent else self.ahead
        behind = self.behind
        drain_active = drain is not None
        if closing is not None:
            ahead = closing if ahead_free else merge(closing, ahead)
            self.drain = None
        if end is not None and end.frames == 0:
            closed = Status(end.n_code, end.number, 0, end.flushed)
            if drain_active:
                behind = closed if behind is None else merge(closed, behind)
            elif behind is not None:
                if ahead_free:
                    # a later dwell end in the cycle in which the waiting word moves ahead skips nothing
                    self.ends_at_move += 1
                    ahead, behind = behind, closed
                else:
                    behind = merge(closed, behind)
            else:
                ahead = closed if ahead_free else merge(closed, ahead)
        elif end is not None:
            if behind is not None:
                ahead = behind if ahead_free else merge(behind, ahead)
                behind = None
            self.drain = dict(n_code=end.n_code, dwell=end.number, overrun=end.flushed,
                              issue=0, sent=0, stop=False)
        elif behind is not None and not drain_active and ahead_free:
            ahead, behind = behind, None
        self.ahead = ahead
        self.behind = behind

        # link registers
        self.read_word = next_read_word
        self.read_last = next_read_last
        if own_word is not None:
            self.buffer.append(own_word)
        self.link_word = send_word
        self.credits += (1 if ack else 0) - (1 if send_word is not None else 0)
        self.ack = pop
        return popped


    def idle(self):
        return (not self.writes and self.drain is None and self.ahead is None and self.behind is None
                and self.read_last is None and self.read_word is None and not self.buffer and self.link_word is None
                and not self.fifo and not self.ack and self.credits == LINK_CREDITS)


def run_cycles(schedule, cycles, ready=lambda cycle: True):
    """schedule maps a cycle to a dict with optional keys bin, end, dwell_start, cfg, reset."""
    lane = LaneBack()
    words = []
    pending = sorted(schedule)
    position = 0
    cycle = 0
    while cycle < cycles:
        while position < len(pending) and pending[position] < cycle:
            position += 1
        # an idle lane does nothing until the next scheduled cycle
        if lane.idle() and cycle not in schedule:
            if position == len(pending):
                break
            cycle = pending[position]
            continue
        item = schedule.get(cycle, {})
        if item.get("reset"):
            lane.reset(cycle)
        else:
            word = lane.step(cycle, item.get("bin"), item.get("end"), item.get("dwell_start", False),
                             item.get("cfg"), ready(cycle))
            if word is not None:
                words.append(word)
        cycle += 1
    return words


def _fields(event):
    if isinstance(event, dict):
        fields = dict(event)
    elif hasattr(event, "_asdict"):
        fields = event._asdict()
    else:
        fields = dict(vars(event))
    if "first" in fields and "first_frame" not in fields:
        fields["first_frame"] = fields["first"]
    return fields


def run_lane(events, constants_for=lambda dwell, cycle: RESET_CONSTANTS, start_lead=None):
    """Result words of the lane for the front end's bins and dwell-end events, with a link that never stalls.

    Events are Bin and DwellEnd objects, the front-end model's bins and events, or dicts with the same
    fields, in order. Where they carry cycle numbers the drain follows them and can be overrun. Otherwise
    each event takes one cycle and each drain gets the cycles that it needs. constants_for(dwell, cycle)
    gives the detector constants of a dwell, sampled at its start, which is taken start_lead(n_code)
    cycles before the first bin of its first frame."""
    schedule = {}
    cycle = 0
    timed = None
    first_open = False
    end_cycle = 0
    for event in events:
        fields = _fields(event)
        is_bin = "magnitude" in fields
        given = fields.get("cycle")
        if timed is None:
            timed = given is not None
        if timed:
            cycle = given
        item = schedule.setdefault(cycle, {})
        n_code = fields.get("n_code", 2)
        if is_bin:
            last = fields.get("last")
            if last is None:
                last = fields["index"] == points(n_code) - 1
            item["bin"] = Bin(fields["index"], fields["magnitude"], bool(fields["first_frame"]), bool(last))
            if fields["first_frame"] and not first_open:
                start = cycle - (start_lead(n_code) if start_lead else 0)
                entry = schedule.setdefault(start, {}) if timed else item
                entry["dwell_start"] = True
                entry["cfg"] = constants_for(fields.get("dwell", 0), start)
            first_open = bool(fields["first_frame"]) and not last
        else:
            item["end"] = DwellEnd(fields["number"], n_code, bool(fields["flushed"]), fields["frames"])
            first_open = False
        end_cycle = max(end_cycle, cycle)
        if not timed:
            cycle += 1
            if not is_bin:
                cycle += points(n_code) + PIPELINE_WRITE + 8
    return run_cycles(schedule, end_cycle + 600)


def group_by_dwell(words):
    """(dwell number, reading words, status word) for each status word, in order."""
    groups = []
    readings = []
    for word in words:
        if word >> 63:
            groups.append(((word >> 56) & 31, readings, word))
            readings = []
        else:
            readings.append(word)
    return groups


FRONT_LATENCY = {256: 34, 128: 33}


def dwell_words(bins, events, registers, max_points=256):
    """Words of each dwell that the lane closes, from the front-end model's bins and events.

    registers(cycle) gives the lane registers r = 0 to 8 in force in a cycle. The dwell start is placed
    N - 1 + front-end latency cycles before the first bin of the dwell's first frame, which holds when the
    dwell's samples come one a cycle."""
    def constants_for(dwell, cycle):
        values = registers(cycle)
        return Constants(values[4] & 0xFFFF, values[5] & 0xFFFF, values[6] & 0xFFFF, values[7] & 0xFFFF,
                         values[8] & 0xF)

    def start_lead(n_code):
        return points(n_code) - 1 + FRONT_LATENCY[max_points]

    merged = sorted(list(bins) + list(events), key=lambda event: (_fields(event)["cycle"], "magnitude" not in _fields(event)))
    return group_by_dwell(run_lane(merged, constants_for, start_lead))


# ideal detectors and the error of the formats

def ideal_readings(magnitudes, frame_period, charge_time, discharge_time, meter_time, average_time):
    charge_rate = 1 - math.exp(-frame_period / charge_time)
    discharge_rate = 1 - math.exp(-frame_period / discharge_time)
    meter_rate = 1 - math.exp(-frame_period / meter_time)
    average_rate = 1 - math.exp(-frame_period / average_time)
    v = m = a = 0.0
    peak = meter_max = average_max = 0.0
    for magnitude in magnitudes:
        next_v = v + charge_rate * max(magnitude - v, 0.0) - discharge_rate * v
        m += meter_rate * (v - m)
        a += average_rate * (magnitude - a)
        v = next_v
        peak = max(peak, magnitude)
        meter_max = max(meter_max, m)
        average_max = max(average_max, a)
    return peak, meter_max, average_max


def error_cases(frame_period, dwell_time, level):
    frames = round(dwell_time / frame_period)
    burst = round(0.1 / frame_period)
    noise = random.Random(1)
    return {
        "sine, full scale": [level] * frames,
        "sine, -40 dB": [level // 100] * frames,
        "pulses, 1 frame in 512": [level if k % 512 == 100 else 0 for k in range(frames)],
        "pulses, 100 Hz": [level if k % round(0.01 / frame_period) == 7 else 0 for k in range(frames)],
        "pulses, 10 Hz": [level if k % round(0.1 / frame_period) == 7 else 0 for k in range(frames)],
        "burst, first 100 ms": [level if k < burst else 0 for k in range(frames)],
        "noise, Rayleigh": [min(round(noise.weibullvariate(level / 30, 2)), 0xFFFF) for k in range(frames)],
    }


def reading_error(got, want):
    """Error of a reading: in per cent from 100 LSB up, in LSB below."""
    if want >= 100:
        return 100 * (got / want - 1), "%"
    return got - want, "LSB"


def error_report(band="B", n_code=2, dwell_time=1.0, level=30000, out=sys.stdout):
    frame_period = points(n_code) * SAMPLE_PERIOD
    constants = band_constants(band, n_code)
    times = BANDS[band]
    out.write(f"band {band}, N = {points(n_code)}, dwell {dwell_time} s, {constants}\n")
    out.write(f"{'input':24s} | {'peak':>24s} | {'quasi-peak':>24s} | {'average':>24s}\n")
    worst = {"%": [0.0, 0.0, 0.0], "LSB": [0.0, 0.0, 0.0]}
    for name, magnitudes in error_cases(frame_period, dwell_time, level).items():
        model = bin_readings(magnitudes, constants)
        ideal = ideal_readings(magnitudes, frame_period, *times)
        row = f"{name:24s}"
        for index, (got, want) in enumerate(zip(model, ideal)):
            error, unit = reading_error(got, want)
            worst[unit][index] = max(worst[unit][index], abs(error))
            row += f" | {got:6d} {want:8.1f} {error:+5.2f} {unit:3s}"
        out.write(row + "\n")
    out.write("largest error: " + ", ".join(
        f"{name} {worst['%'][index]:.2f} % or {worst['LSB'][index]:.2f} LSB"
        for index, name in enumerate(("peak", "quasi-peak", "average"))) + "\n")
    return worst


def lfsr_dithers(state=0x9E3779B97F4A7C15):
    """24-bit dithers of a 64-bit LFSR (x^64 + x^63 + x^61 + x^60 + 1) advanced once per bin update."""
    while True:
        yield state & DITHER_MASK
        feedback = (state >> 63 ^ state >> 62 ^ state >> 60 ^ state >> 59) & 1
        state = ((state << 1) | feedback) & ((1 << 64) - 1)


def dither_comparison(bins=16, dwell_time=0.5, level=30000, out=sys.stdout):
    """Largest reading error over identical bins for the frame sequence and for an LFSR dither."""
    frame_period = points(2) * SAMPLE_PERIOD
    constants = band_constants("B", 2)
    magnitudes = error_cases(frame_period, dwell_time, level)["pulses, 1 frame in 512"]
    ideal = ideal_readings(magnitudes, frame_period, *BANDS["B"])
    source = lfsr_dithers()
    states = [FRESH] * bins
    for frame, magnitude in enumerate(magnitudes):
        for index in range(bins):
            states[index] = update(states[index], magnitude, frame & FRAME_COUNTER_MASK, next(source), constants)
    sequence = bin_readings(magnitudes, constants)
    for name, readings in (("frame sequence", [sequence]),
                           ("LFSR", [(reading(s[0]), reading(s[3]), reading(s[5])) for s in states])):
        errors = [max(abs(100 * (r[i] / ideal[i] - 1)) for r in readings) for i in (1, 2)]
        out.write(f"{name:15s} largest error over {len(readings)} bins: quasi-peak {errors[0]:.2f} %, "
                  f"average {errors[1]:.2f} %\n")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments and arguments[0] == "error":
        seconds = float(arguments[1]) if len(arguments) > 1 else 1.0
        for band in ("B", "CD"):
            error_report(band, 2, seconds)
    elif arguments and arguments[0] == "dither":
        dither_comparison()
    elif arguments and arguments[0] == "constants":
        for band in ("B", "CD"):
            for code in (0, 1, 2):
                print(band, points(code), band_constants(band, code))
    else:
        print("usage: python3 -m model.lane_back error [SECONDS] | dither | constants")
