from dataclasses import dataclass, field

from .top_control import saturated

DWELL_MODULO = 32
LANES = 4
ENTRIES = 256


def points(overlap):
    return ENTRIES - 3 * overlap


def reading_word(dwell, n_code, bin_index, peak, quasi_peak, average):
    return ((n_code & 3) << 61 | (dwell % DWELL_MODULO) << 56 | (bin_index & 0xFF) << 48
            | (peak & 0xFFFF) << 32 | (quasi_peak & 0xFFFF) << 16 | (average & 0xFFFF))


def status_word(dwell, n_code, bins, overrun=False, skipped=0):
    return (1 << 63 | (n_code & 3) << 61 | (dwell % DWELL_MODULO) << 56 | (bins & 0x1FF) << 47
            | int(bool(overrun)) << 46 | min(skipped, 255) << 38)


def is_status(word):
    return bool(word >> 63 & 1)


def word_dwell(word):
    return word >> 56 & 0x1F


def point_index(lane, bin_index, n_code, overlap):
    return lane * (64 - overlap) + (bin_index >> min(n_code, 2))


def header_word(last, overlap, lane_enable, overrun, step, trace_number):
    return (1 << 63 | int(bool(last)) << 62 | points(overlap) << 53 | overlap << 47
            | (lane_enable & 0xF) << 43 | (overrun & 0xF) << 39 | (step & 0xFFFF) << 16
            | (trace_number & 0xFFFF))


def point_word(index, readings):
    if readings is None:
        return index << 48
    peak, quasi_peak, average = readings
    return 1 << 62 | index << 48 | peak << 32 | quasi_peak << 16 | average


def split_readings(word):
    return (word >> 32 & 0xFFFF, word >> 16 & 0xFFFF, word & 0xFFFF)


@dataclass
class Dwell:
    """One accepted dwell with the CONTROL values latched for its trace."""
    number: int
    step: int
    last: bool = False
    overlap: int = 0
    lane_enable: int = 0xF


@dataclass
class Trace:
    dwell: int
    words: list


@dataclass
class Outcome:
    traces: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    count_traces: int = 0
    count_overruns: int = 0
    count_dropped: int = 0
    count_skipped: int = 0

    def words(self):
        return [word for trace in self.traces for word in trace.words]


class DwellNotClosed(Exception):
    pass


def run(dwells, lane_words):
    """Model a run.

    dwells: the accepted dwells in order (Dwell). lane_words: for each lane the
    list of 64-bit words in the order in which the lane sends them. Every word
    is taken in the end, so the counters are those after the result link and
    the receivers have drained. Raises DwellNotClosed when an enabled lane
    never closes a dwell, which would leave the top level waiting.
    """
    outcome = Outcome()
    position = [0] * LANES
    streams = [list(words) for words in lane_words] + [[]] * (LANES - len(lane_words))

    def take(lane):
        word = streams[lane][position[lane]]
        position[lane] += 1
        if is_status(word):
            outcome.count_overruns = saturated(outcome.count_overruns + (word >> 46 & 1))
            outcome.count_skipped = saturated(outcome.count_skipped + (word >> 38 & 0xFF))
        return word

    for index, dwell in enumerate(dwells):
        number = dwell.number % DWELL_MODULO
        entries = [None] * ENTRIES
        merged = False
        overrun = 0
        for lane in range(LANES):
            enabled = bool(dwell.lane_enable >> lane & 1)
            closed = False
            status_seen = False
            while position[lane] < len(streams[lane]):
                word = streams[lane][position[lane]]
                offset = (word_dwell(word) - number) % DWELL_MODULO
                if 0 < offset < DWELL_MODULO // 2:
                    closed = True
                    break
                word = take(lane)

                # with no lane enabled, a discarded status word closes the dwell too
                if offset == 0 and not enabled and is_status(word) and dwell.lane_enable & 0xF == 0:
                    closed = True
                    break
                if offset != 0 or not enabled:
                    continue
                if is_status(word):
                    closed = True
                    status_seen = True
                    if word >> 46 & 1:
                        overrun |= 1 << lane
                    break
                n_code = word >> 61 & 3
                bin_index = word >> 48 & 0xFF
                entry = point_index(lane, bin_index, n_code, dwell.overlap)
                readings = split_readings(word)
                if entries[entry] is None:
                    entries[entry] = readings
                else:
                    entries[entry] = tuple(max(a, b) for a, b in zip(entries[entry], readings))
                merged = True
            if (enabled or dwell.lane_enable & 0xF == 0) and not closed:
                raise DwellNotClosed(f"lane {lane} never closes dwell {index} (number {number})")
            if enabled and not status_seen:
                overrun |= 1 << lane
        if not merged:
            outcome.dropped.append(index)
            outcome.count_dropped = saturated(outcome.count_dropped + 1)
            continue
        words = [header_word(dwell.last, dwell.overlap, dwell.lane_enable, overrun, dwell.step,
                             outcome.count_traces)]
        words += [point_word(p, entries[p]) for p in range(points(dwell.overlap))]
        outcome.traces.append(Trace(index, words))
        outcome.count_traces = saturated(outcome.count_traces + 1)

    # words left once no dwell is open are discarded
    for lane in range(LANES):
        while position[lane] < len(streams[lane]):
            take(lane)
    return outcome


def decode(word):
    """Fields of a trace word, for messages."""
    if word >> 63:
        return {"kind": "header", "last": word >> 62 & 1, "points": word >> 53 & 0x1FF,
                "overlap": word >> 47 & 0x3F, "lane_enable": word >> 43 & 0xF,
                "overrun": word >> 39 & 0xF, "step": word >> 16 & 0xFFFF,
                "trace": word & 0xFFFF}
    return {"kind": "point", "written": word >> 62 & 1, "index": word >> 48 & 0xFF,
            "readings": split_readings(word)}
