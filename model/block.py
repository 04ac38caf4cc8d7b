import bisect

import numpy as np

from model import lane_back
from model import lane_front
from model import top_control
from model import top_data

REG = {
    "ID": 0x0000,
    "CONTROL": 0x0001,
    "DWELLS": 0x0002,
    "TRACES": 0x0003,
    "OVERRUNS": 0x0004,
    "DROPPED": 0x0005,
    "BLOCKED": 0x0006,
    "STEP_LOST": 0x0007,
    "SKIPPED": 0x0008,
}

# idle tokens that stand for a wait of unknown length: more than a 256-point
# frame and the front end's latency
FLUSH_CYCLES = 600

# words that the path from lane k to the top holds while the top takes none, beyond the
# back-end model's own buffer and west receiver: a receiver of three entries for each
# station passed (k of them) and the top's head word register
HELD_BEYOND_MODEL = (1, 4, 7, 10)

FULL = "full"
CUT = "cut"
N_CODE = {64: 0, 128: 1, 256: 2}


class Trace:
    def __init__(self, dwell, words, owner, cut):
        self.dwell = dwell
        self.words = words
        self.owner = owner
        self.cut = cut


class Block:
    def __init__(self, max_points=256):
        self.max_points = max_points
        self.max_code = N_CODE[max_points]
        self.registers = top_control.RegisterFile(max_points)
        self.gate = top_control.DwellGate()
        self.pending = []
        self.fates = {}
        self.accepted_total = 0
        self.core_reset()

        # both resets start the run, so the first starts wait for the replay
        self.in_reset = False

    # register domain
    def snapshot(self):
        return {"control": self.registers.control, "lanes": [list(lane) for lane in self.registers.lanes]}

    def reg_reset(self):
        self.registers.reset()
        self.pending = []
        self.set_core(self.snapshot())
        self.replaying = True

    def set_core(self, config):
        """Lane settings and CONTROL as the core holds them from this token on."""
        self.core = config
        if self.config_changes and self.config_changes[-1][0] == self.token_count:
            self.config_changes.pop()
        self.config_changes.append((self.token_count, config["lanes"]))

    def write(self, addr, data):
        self.pending.append((addr, data))

    def sync(self):
        """Every queued request has been acknowledged, so the replay and the writes are done."""
        for addr, data in self.pending:
            self.registers.write(addr, data)
        self.pending = []
        self.set_core(self.snapshot())
        self.replaying = False

    def read(self, addr):
        result = self.outcome()
        counters = self.gate.counters()
        counters["traces"] = result.count_traces
        counters["overruns"] = result.count_overruns
        counters["dropped"] = result.count_dropped
        counters["skipped"] = result.count_skipped
        return self.registers.read(addr, counters)

    # core domain
    def core_reset(self):
        self.gate.reset()
        self.epoch_dwells = []
        self.epoch_idents = []
        self.emitted = 0
        self.tokens = []
        self.token_count = 0
        self.config_changes = []
        self.in_reset = True
        self.replaying = True
        self.set_core(self.snapshot())
        self.cache = None
        self.back_stats = [{"ends_at_move": 0} for _ in range(4)]
        self.holds = []
        self.held_dwells = set()

    def core_release(self):
        self.in_reset = False

    def step(self, number, last):
        if not self.in_reset:
            self.gate.cycle(False, 0, step_valid=True, step=number, last=last)

    def next_dwell(self):
        """Identity of the next dwell to be accepted."""
        return self.accepted_total

    def fate(self, lane, fate, dwell=None):
        """Declares a drain that the case overruns (CUT) while the top takes words.

        How many bins such a drain gets out depends on the merge's timing, which is
        outside the model, so a cut lane's points are checked by prefix in the testbench.
        """
        if dwell is None:
            dwell = self.accepted_total
        self.fates.setdefault(dwell, {})[lane] = fate

    def samples(self, codes, data):
        """Valid samples with their markers, as they reach the top's input register."""
        if self.in_reset:
            return
        codes = np.array(codes, dtype=np.int64)
        position = 0
        count = len(codes)
        while position < count:
            code = int(codes[position])
            if code == 2:
                end = position
                while end < count and codes[end] == 2:
                    end += 1
                if self.gate.blocking:
                    codes[position:end] = 0
                position = end
                continue
            force, event = self.gate.cycle(True, code, configured=not self.replaying)
            if event is not None:
                self.begin(event)
            if force:
                codes[position] = 0
            position += 1
        self.tokens.append((np.ones(count, dtype=np.int64), codes, [np.asarray(lane) for lane in data]))
        self.token_count += count

    def idle(self, cycles):
        """Cycles without valid samples."""
        if self.in_reset or cycles <= 0:
            return
        zeros = np.zeros(cycles, dtype=np.int64)
        self.tokens.append((zeros, zeros, [np.zeros(cycles, dtype=complex)] * 4))
        self.token_count += cycles

    def barrier(self):
        """A wait of unknown length, long enough to empty every lane's pipeline."""
        self.idle(FLUSH_CYCLES)

    def begin(self, event):
        number, step, last = event
        control = self.core["control"]
        self.epoch_dwells.append(top_data.Dwell(number, step, last, (control >> 8) & 0x3F, control & 0xF))
        self.epoch_idents.append(self.accepted_total)
        if self.holds and self.holds[-1][1] is None:
            self.held_dwells.add(self.accepted_total)
        self.accepted_total += 1

    def hold(self):
        """From here the top takes no word of any lane, and every lane's path to it is empty.

        This is the case while the sequencer waits to start a trace behind a full result
        buffer and copy. Drains of dwells that start inside the hold are exact, overrun or not.
        """
        assert not self.in_reset and not (self.holds and self.holds[-1][1] is None)
        self.holds.append([self.token_count, None])

    def release(self):
        """The top takes words again, at a rate that does not matter to the dwells held."""
        self.holds[-1][1] = self.token_count

    # lanes
    def lane_configuration(self, lane):
        changes = self.config_changes
        positions = [position for position, _ in changes]

        def config(cycle):
            index = np.searchsorted(positions, cycle, side="right") - 1
            registers = changes[index][1][lane]
            return registers[0], registers[1], registers[2], registers[3]
        return config

    def lane_stream(self, lane):
        valid = np.concatenate([chunk[0] for chunk in self.tokens])
        marker = np.concatenate([chunk[1] for chunk in self.tokens])
        data = np.concatenate([chunk[2][lane] for chunk in self.tokens])
        return list(zip(valid.tolist(), marker.tolist(), np.real(data).astype(int).tolist(),
                        np.imag(data).astype(int).tolist()))

    def lane_dwells(self, lane):
        """Words of each dwell that the lane closes, in order: (dwell number, readings, status)."""
        if not self.tokens:
            return []
        stream = self.lane_stream(lane)
        bins, events = lane_front.lane_front(stream, self.lane_configuration(lane), self.max_points)[:2]
        starts = [cycle for cycle, (valid, marker, _, _) in enumerate(stream) if valid and marker == 1]
        schedule, end_cycle = self.lane_schedule(bins, events, lane, starts)
        # a hold can keep a lane busy after its last bin and event
        cycles = max(end_cycle, self.token_count) + FLUSH_CYCLES
        words, back = self.run_lane(schedule, cycles, HELD_BEYOND_MODEL[lane])
        self.back_stats[lane] = {"ends_at_move": back.ends_at_move}
        return group_words(words)

    def lane_back_stats(self, lane):
        """Counts of the back end since the last core reset."""
        self.outcome()
        return self.back_stats[lane]

    def lane_front_stats(self, lane):
        """Frame and dwell-end counts of the lane's front end since the last core reset."""
        return lane_front.lane_front(self.lane_stream(lane), self.lane_configuration(lane), self.max_points)[2]

    def lane_schedule(self, bins, events, lane, starts):
        """Bins and dwell-end events by cycle, with each dwell's start and constants, as the back end takes them.

        The first bin of a dwell's first frame comes N - 1 + front-end latency cycles after the
        start marker when the dwell's samples come one a cycle, and later when they pause. The
        dwell start is the last start marker at or before that cycle, and its constants are the
        registers there.
        """
        registers = self.lane_registers(lane)
        schedule = {}
        first_open = False
        end_cycle = 0
        merged = sorted(list(bins) + list(events), key=lambda item: (item.cycle, isinstance(item, lane_front.Event)))
        for item in merged:
            entry = schedule.setdefault(item.cycle, {})
            if isinstance(item, lane_front.Event):
                entry["end"] = lane_back.DwellEnd(item.number, item.n_code, bool(item.flushed), item.frames)
                first_open = False
            else:
                last = bool(item.last)
                entry["bin"] = lane_back.Bin(item.index, item.magnitude, bool(item.first), last)
                if item.first and not first_open:
                    latest = item.cycle - (lane_back.points(item.n_code) - 1 + lane_back.FRONT_LATENCY[self.max_points])
                    position = bisect.bisect_right(starts, latest) - 1
                    start = starts[position] if position >= 0 else latest
                    values = registers(start)
                    constants = lane_back.Constants(values[4] & 0xFFFF, values[5] & 0xFFFF, values[6] & 0xFFFF,
                                                    values[7] & 0xFFFF, values[8] & 0xF)
                    schedule.setdefault(start, {}).update(dwell_start=True, cfg=constants)
                first_open = bool(item.first) and not last
            end_cycle = max(end_cycle, item.cycle)
        return schedule, end_cycle

    def run_lane(self, schedule, cycles, held_beyond):
        """The back-end model's words, with a west receiver that takes a word in every cycle outside a hold.

        Inside a hold it takes only as many words as the stations and the top hold beyond the model.
        """
        lane = lane_back.LaneBack()
        words = []
        pending = sorted(schedule)
        position = 0
        cycle = 0
        passed = 0
        while cycle < cycles:
            while position < len(pending) and pending[position] < cycle:
                position += 1
            if lane.idle() and cycle not in schedule:
                if position == len(pending):
                    break
                cycle = pending[position]
                continue
            ready = True
            if any(start <= cycle and (end is None or cycle < end) for start, end in self.holds):
                ready = passed < held_beyond
                passed += ready and bool(lane.fifo)
            else:
                passed = 0
            item = schedule.get(cycle, {})
            word = lane.step(cycle, item.get("bin"), item.get("end"), item.get("dwell_start", False),
                             item.get("cfg"), ready)
            if word is not None:
                words.append(word)
            cycle += 1
        return words, lane

    def lane_registers(self, lane):
        changes = self.config_changes
        positions = [position for position, _ in changes]

        def registers(cycle):
            return changes[np.searchsorted(positions, cycle, side="right") - 1][1][lane]
        return registers

    def outcome(self):
        """Runs the data-path model over the dwells of this core reset that have closed."""
        key = (self.token_count, len(self.epoch_dwells), repr(self.fates), repr(self.holds))
        if self.cache is not None and self.cache[0] == key:
            return self.cache[1]
        words = [[] for _ in range(4)]
        self.cut = {}
        self.readings = {}
        for lane in range(4):
            position = 0
            for number, readings, status in self.lane_dwells(lane):
                # the lanes count the same accepted starts, so their dwells line up with the top's
                while self.epoch_dwells[position].number != number:
                    position += 1
                ident = self.epoch_idents[position]
                fate = self.fates.get(ident, {}).get(lane, FULL)
                self.readings[(position, lane)] = readings
                if fate == CUT:
                    if not readings or status is None:
                        raise ValueError(f"lane {lane} has no reading or status to cut in dwell {ident}")
                    status |= 1 << 46

                # outside a hold, an overrun drain gets out at most the bins that the model's
                # link takes, which never stalls, so the design's words are a prefix of these
                if status is not None and (status >> 46) & 1 and readings and ident not in self.held_dwells:
                    self.cut.setdefault(position, set()).add(lane)

                # a dwell whose status word a later one replaced has none
                words[lane] += readings + ([status] if status is not None else [])
                position += 1
        dwells = list(self.epoch_dwells)
        while True:
            try:
                result = top_data.run(dwells, words)
                break
            except top_data.DwellNotClosed:
                if not dwells:
                    raise
                dwells.pop()
        self.cache = (key, result)
        return result

    def take_traces(self):
        result = self.outcome()
        traces = []
        for trace in result.traces[self.emitted:]:
            dwell = self.epoch_dwells[trace.dwell]
            cut = {lane for lane in self.cut.get(trace.dwell, set()) if (dwell.lane_enable >> lane) & 1}
            owners = self.point_owners(trace.dwell, dwell, len(trace.words) - 1)
            for entry, lanes in enumerate(owners):
                if lanes & cut and len(lanes) > 1:
                    raise ValueError("a possibly cut lane shares a point with another lane")
            owner = [next(iter(lanes)) if len(lanes) == 1 else None for lanes in owners]
            traces.append(Trace(self.epoch_idents[trace.dwell], trace.words, owner, cut))
        self.emitted = len(result.traces)
        return traces

    def point_owners(self, position, dwell, points_total):
        """Enabled lanes whose readings reach each point of a trace."""
        owners = [set() for _ in range(points_total)]
        for lane in range(4):
            if not (dwell.lane_enable >> lane) & 1:
                continue
            for word in self.readings.get((position, lane), []):
                entry = top_data.point_index(lane, (word >> 48) & 0xFF, (word >> 61) & 3, dwell.overlap)
                owners[entry].add(lane)
        return owners


def group_words(words):
    """(dwell number, reading words, status word or None) of each dwell that the lane sends, in order."""
    groups = []
    for word in words:
        number = (word >> 56) & 31
        if not groups or groups[-1][0] != number or groups[-1][2] is not None:
            groups.append([number, [], None])
        if word >> 63:
            groups[-1][2] = word
        else:
            groups[-1][1].append(word)
    return [tuple(group) for group in groups]
