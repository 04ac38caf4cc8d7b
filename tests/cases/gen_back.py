#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import lane_back  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
MASK32 = 0xFFFFFFFF

# a stimulus record is 128 bits, the cycle in 127:96, the kind in 95:92 and its fields below
FRAME, END, START, RESET, READY, FINISH = 1, 2, 3, 4, 5, 15
MIXED, FULL_SCALE, QUIET = 0, 1, 2


def mix(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def magnitude(seed, index, mode):
    if mode == FULL_SCALE:
        return 0xFFFF
    if mode == QUIET:
        return 0
    level = 64 + (mix((seed & 0xFFFF0000) | index) & 0x3FFF)
    noise = mix(seed ^ (index << 24))
    frame = seed & 0xFFFF
    kind = index & 3
    if kind == 0:
        return level
    if kind == 1:
        return min(3 * level, 46340) if ((frame + index) & 7) == 0 else noise & 0xF
    if kind == 2:
        return noise & 0x1FFF
    return level if frame < 48 else 0


def ready_at(mode, cycle):
    if mode == 0:
        return True
    if mode == 2:
        return False
    spread = mix(cycle ^ 0x5BD1E995) & 3
    return spread != 0 if mode == 1 else spread == 0


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


class Case:
    def __init__(self, name):
        self.name = name
        self.records = []
        self.cycle = 0

    def record(self, cycle, kind, fields):
        self.records.append((cycle, kind, fields))

    def frame(self, n_code, first, key, frame, spacing=1, mode=MIXED, length=None, count=1):
        # count frames back to back, seeds counting up, only the first one marked first
        points = 64 << n_code
        length = points if length is None else length
        seed = (key << 16) | frame
        fields = (seed | spacing << 32 | int(first) << 36 | n_code << 37 | mode << 39 | length << 42
                  | (count - 1) << 51)
        self.record(self.cycle, FRAME, fields)
        self.cycle += length * spacing * count

    def dwell(self, n_code, frames, key, spacing=1, mode=MIXED):
        self.frame(n_code, True, key, 0, spacing, mode)
        if frames > 1:
            self.frame(n_code, False, key, 1, spacing, mode, count=frames - 1)

    def end(self, number, n_code, frames, flushed=False, wait=1):
        self.record(self.cycle, END, number | n_code << 5 | int(flushed) << 7 | frames << 8)
        self.cycle += wait

    def start(self, constants):
        c = constants
        self.record(self.cycle, START, c.charge | c.discharge << 16 | c.meter << 32 | c.average << 48
                    | c.slow_shift << 64)

    def reset(self, length):
        self.record(self.cycle, RESET, length)
        self.cycle += length

    def ready(self, mode):
        self.record(self.cycle, READY, mode)

    def idle(self, cycles):
        self.cycle += cycles

    # model run
    def expected(self):
        schedule = {}
        ready_changes = []
        for cycle, kind, fields in self.records:
            if kind == FRAME:
                seed = fields & MASK32
                spacing = (fields >> 32) & 15
                first = bool((fields >> 36) & 1)
                n_code = (fields >> 37) & 3
                mode = (fields >> 39) & 3
                length = (fields >> 42) & 511
                count = ((fields >> 51) & 0xFFFF) + 1
                points = 64 << n_code
                for repeat in range(count):
                    start = cycle + repeat * length * spacing
                    frame_seed = (seed + repeat) & MASK32
                    for position in range(length):
                        index = bit_reverse(position, points.bit_length() - 1)
                        bin = lane_back.Bin(index, magnitude(frame_seed, index, mode), first and repeat == 0,
                                            position == points - 1)
                        item = schedule.setdefault(start + position * spacing, {})
                        assert "bin" not in item, f"{self.name}: two bins in cycle {start + position * spacing}"
                        item["bin"] = bin
            elif kind == END:
                schedule.setdefault(cycle, {})["end"] = lane_back.DwellEnd(
                    fields & 31, (fields >> 5) & 3, bool((fields >> 7) & 1), (fields >> 8) & 0xFFFF)
            elif kind == START:
                item = schedule.setdefault(cycle, {})
                item["dwell_start"] = True
                item["cfg"] = lane_back.Constants(fields & 0xFFFF, (fields >> 16) & 0xFFFF, (fields >> 32) & 0xFFFF,
                                                  (fields >> 48) & 0xFFFF, (fields >> 64) & 15)
            elif kind == RESET:
                for offset in range(fields):
                    schedule.setdefault(cycle + offset, {})["reset"] = True
            elif kind == READY:
                ready_changes.append((cycle, fields))

        def ready(cycle):
            mode = 0
            for change, value in ready_changes:
                if change <= cycle:
                    mode = value
            return ready_at(mode, cycle)

        finish = max(max(schedule) if schedule else 0, self.cycle) + 2000
        return lane_back.run_cycles(schedule, finish, ready), finish

    def write(self, check):
        words, finish = self.expected()
        records = sorted(self.records, key=lambda r: r[0]) + [(finish, FINISH, len(words))]
        stimulus = "".join(f"{cycle << 96 | kind << 92 | fields:032x}\n" for cycle, kind, fields in records)
        expected = "".join(f"{word:016x}\n" for word in words)
        header = "// generated by tests/cases/gen_back.py from model/lane_back.py, do not edit\n"
        outputs = {f"back_{self.name}_stimulus.hex": header + stimulus,
                   f"back_{self.name}_expected.hex": header + expected}
        ok = True
        for name, text in outputs.items():
            path = os.path.join(HERE, name)
            if check:
                with open(path) as handle:
                    if handle.read() != text:
                        print(f"{name} differs from the model")
                        ok = False
            else:
                with open(path, "w") as handle:
                    handle.write(text)
        statuses = [w for w in words if w >> 63]
        print(f"case {self.name}: {len(self.records)} records, {len(words)} words, {len(statuses)} status words, "
              f"{finish} cycles")
        return ok


def scaled(charge, discharge, meter, average):
    # constants for time constants given in frames
    return lane_back.constants_for_times(1.0, charge, discharge, meter, average)


def case_band_b():
    # band B scaled in time: charge 7 frames, discharge and meter 1100, average 320 (p = 3)
    case = Case("band_b")
    constants = scaled(7, 1100, 1100, 320)
    case.start(constants)
    case.idle(40)
    case.dwell(0, 960, key=0x1B01)
    case.end(0, 0, 960, wait=80)
    case.start(constants)
    case.idle(40)
    case.dwell(0, 300, key=0x1B02)
    case.end(1, 0, 300, wait=80)
    return case


def case_band_cd():
    # bands C and D scaled in time: charge 3 frames, discharge 3300, meter and average 600 (p = 2)
    case = Case("band_cd")
    constants = scaled(3, 3300, 600, 600)
    case.start(constants)
    case.idle(40)
    case.dwell(1, 640, key=0xCD01, spacing=1)
    case.end(0, 1, 640, wait=160)
    return case


def case_drain():
    case = Case("drain")
    fast = scaled(2, 40, 40, 300)
    slow_zero = lane_back.Constants(30000, 3000, 3000, 60000, 0)
    slow_most = lane_back.Constants(20000, 65535, 65535, 65535, 15)
    number = 0
    for n_code in (0, 1, 2):
        points = 64 << n_code
        # the shortest gap that loses nothing, then one cycle less
        shortest = points + lane_back.PIPELINE_WRITE + 1
        for gap in (shortest, shortest - 1):
            case.start(fast)
            case.dwell(n_code, 3, key=0xD000 + number)
            case.end(number, n_code, 3, wait=gap - 1)
            number += 1
    case.start(fast)
    case.dwell(0, 1, key=0xD0FF)
    case.end(number, 0, 1, wait=400)
    number += 1
    # a dwell without a whole frame ends while the drain runs
    case.start(slow_zero)
    case.dwell(0, 4, key=0xD100)
    case.end(number, 0, 4, wait=20)
    case.end(number + 1, 0, 0, wait=3)
    case.end(number + 2, 1, 0, flushed=True, wait=200)
    number += 3
    # a flushed dwell, then a cut frame without its last bin
    case.start(slow_most)
    case.dwell(1, 2, key=0xD200)
    case.frame(1, False, 0xD200, 2, length=50)
    case.end(number, 1, 2, flushed=True, wait=300)
    number += 1
    # first frame cut, then the next dwell
    case.start(fast)
    case.frame(0, True, 0xD300, 0, length=20)
    case.end(number, 0, 0, flushed=True, wait=30)
    number += 1
    case.start(fast)
    case.dwell(0, 2, key=0xD301, spacing=3)
    case.end(number, 0, 2, wait=300)
    number += 1
    # west side slow, then stalled across two dwells, then free
    case.ready(1)
    case.start(fast)
    case.dwell(2, 2, key=0xD400)
    case.end(number, 2, 2, wait=600)
    number += 1
    case.ready(2)
    case.start(fast)
    case.dwell(0, 2, key=0xD401)
    case.end(number, 0, 2, wait=100)
    number += 1
    case.end(number, 0, 0, wait=5)
    number += 1
    case.start(fast)
    case.dwell(0, 2, key=0xD402)
    case.end(number, 0, 2, wait=100)
    number += 1
    case.ready(3)
    case.idle(300)
    case.start(fast)
    case.dwell(1, 2, key=0xD403, mode=FULL_SCALE)
    case.end(number, 1, 2, wait=20)
    number += 1
    case.ready(2)
    case.idle(10)
    case.end(number, 1, 0, wait=10)
    number += 1
    case.ready(0)
    case.idle(400)
    # dwell numbers wrap at 32
    for _ in range(3):
        case.start(fast)
        case.dwell(0, 1, key=0xD500 + number, mode=QUIET if number & 1 else MIXED)
        case.end(number & 31, 0, 1, wait=100)
        number += 1
    return case


def case_reset():
    case = Case("reset")
    fast = scaled(2, 40, 40, 300)
    case.start(fast)
    case.dwell(0, 6, key=0xE000)
    case.end(0, 0, 6, wait=30)
    # reset in the middle of the drain
    case.reset(3)
    # a bin of a new dwell in the first cycle after the reset
    case.dwell(0, 3, key=0xE001)
    case.end(0, 0, 3, wait=200)
    case.start(fast)
    case.dwell(0, 5, key=0xE002)
    # reset in the middle of a dwell, with writes still in the pipeline
    case.frame(0, False, 0xE002, 5, length=40)
    case.reset(2)
    case.end(0, 0, 0, wait=1)
    case.start(fast)
    case.dwell(0, 4, key=0xE003)
    case.end(1, 0, 4, wait=200)
    case.ready(2)
    case.start(fast)
    case.dwell(0, 1, key=0xE004)
    case.end(2, 0, 1, wait=150)
    # reset while the link holds words
    case.reset(4)
    case.ready(0)
    case.end(0, 2, 0, wait=50)
    return case


def case_band_b_real():
    # the reset constants (band B at N = 256) at N = 64 over 40,000 frames: small average steps, p = 9
    case = Case("band_b_real")
    case.idle(20)
    case.dwell(0, 40000, key=0xB0B0)
    case.end(0, 0, 40000, wait=100)
    return case


CASES = (case_band_b, case_band_cd, case_drain, case_reset, case_band_b_real)

if __name__ == "__main__":
    # --check rebuilds the cases in memory and compares them with the files
    check = "--check" in sys.argv[1:]
    results = [make().write(check) for make in CASES]
    if not all(results):
        sys.exit(1)
