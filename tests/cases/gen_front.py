#!/usr/bin/env python3
"""Generator of the lane front end's bench cases (front_*.hex) from the reference model.

Every line of a case is one 96-bit record, kind in bits 95:88:

  04  settings: MAX_POINTS (47:32), cycles (31:0)
  01  one cycle of input: cfg_n_code (80:79), a0 (78:63), a1 (62:47), a2 (46:31),
      the stream slot (30:0) as it enters first_window_sample
  02  expected bin: cycle (64:33), index (32:25), magnitude (24:9), first frame (8),
      last (7), dwell (6:2), N code (1:0)
  03  expected dwell end: cycle (55:24), number (23:19), N code (18:17), flushed (16),
      frames (15:0)
  05  reset: asserted after the checks of cycle (63:32) for (31:0) cycles
  ff  end

Cycle k is the cycle in which first_window_sample holds input k.
"""

import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import lane_front as model  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
BLACKMAN = (0x6B85, 0x8000, 0x147B)


class Case:
    def __init__(self, name, seed, max_points=256):
        self.name = name
        self.max_points = max_points
        self.rng = np.random.default_rng(seed)
        self.stream = []
        self.config = []
        self.setting = (2, *BLACKMAN)
        self.phase = 0.0
        self.tone = 0.05
        self.amplitude = 3000.0

    def settings(self, n_code=None, a=None):
        code, a0, a1, a2 = self.setting
        if n_code is not None:
            code = n_code
        if a is not None:
            a0, a1, a2 = a
        self.setting = (code, a0, a1, a2)

    def signal(self):
        self.phase += 2 * np.pi * self.tone
        noise = self.rng.normal(0, 40, 2)
        i = int(np.clip(round(self.amplitude * np.cos(self.phase) + noise[0]), -8192, 8191))
        q = int(np.clip(round(self.amplitude * np.sin(self.phase) + noise[1]), -8192, 8191))
        return i, q

    def cycle(self, valid, marker):
        if valid:
            i, q = self.signal()
        else:
            i = int(self.rng.integers(-8192, 8192))
            q = int(self.rng.integers(-8192, 8192))
        self.stream.append((valid, marker, i, q))
        self.config.append(self.setting)

    def idle(self, cycles, marker=0):
        for _ in range(cycles):
            self.cycle(0, marker)

    def dwell(self, length, gap=0.0, last=3, after_start=None):
        """A dwell of length valid samples; gap is the chance of an idle cycle between samples."""
        for k in range(length):
            while gap and self.rng.random() < gap:
                self.cycle(0, int(self.rng.integers(0, 4)))
            if k == 0:
                marker = 1
            elif k == length - 1:
                marker = last
            else:
                marker = 2
            self.cycle(1, marker)
            if after_start is not None and k == 0:
                self.settings(**after_start)

    def write(self, after=None, reset_length=3):
        """Write the case; after is a second case that follows a reset in the cycle after this one's last."""
        bins, events, stats = model.lane_front(self.stream, self.config, self.max_points)
        stream = list(self.stream)
        config = list(self.config)
        extra = []
        if after is not None:
            # outputs due after the reset is asserted are lost
            last = len(stream) - 1
            bins = [b for b in bins if b.cycle <= last]
            events = [e for e in events if e.cycle <= last]
            offset = len(stream) + reset_length
            # valid samples with start markers while the reset is held are ignored
            for _ in range(reset_length):
                stream.append((1, 1, int(self.rng.integers(-8192, 8192)), 0))
                config.append(self.setting)
            more_bins, more_events, more_stats = model.lane_front(after.stream, after.config, self.max_points)
            bins += [b._replace(cycle=b.cycle + offset) for b in more_bins]
            events += [e._replace(cycle=e.cycle + offset) for e in more_events]
            stream += after.stream
            config += after.config
            stats = {k: stats[k] + more_stats[k] for k in stats}
            extra.append(record(5, (last << 32) | reset_length))
        lines = [record(4, (self.max_points << 32) | len(stream))] + extra
        for (code, a0, a1, a2), (valid, marker, i, q) in zip(config, stream):
            word = model.pack_sample(valid, marker, i, q)
            lines.append(record(1, (code << 79) | (a0 << 63) | (a1 << 47) | (a2 << 31) | word))
        for b in bins:
            lines.append(record(2, (b.cycle << 33) | (b.index << 25) | (b.magnitude << 9) | (int(b.first) << 8)
                                | (int(b.last) << 7) | (b.dwell << 2) | b.n_code))
        for e in events:
            lines.append(record(3, (e.cycle << 24) | (e.number << 19) | (e.n_code << 17) | (int(e.flushed) << 16)
                                | e.frames))
        lines.append(record(0xFF, 0))
        path = HERE / f"{self.name}.hex"
        header = f"// generated by tests/cases/gen_front.py from model/lane_front.py, case {self.name}\n"
        path.write_text(header + "\n".join(lines) + "\n")
        print(f"{self.name}: cycles {len(stream)}, bins {len(bins)}, dwell ends {len(events)}, "
              + ", ".join(f"{k} {v}" for k, v in stats.items()))
        return stats


def record(kind, payload):
    return f"{(kind << 88) | payload:024x}"


def case_n256():
    c = Case("front_n256", 1)
    c.idle(5)
    c.dwell(1030)
    c.idle(40)
    c.tone = 0.3
    c.dwell(512)
    c.tone = -0.2
    c.dwell(256)
    c.idle(300)
    return c


def case_n128_gaps():
    c = Case("front_n128_gaps", 2)
    c.settings(n_code=1, a=(0x8000, 0x8000, 0))
    c.idle(3)
    c.dwell(400, gap=0.3)
    c.dwell(100, gap=0.2)
    c.idle(20)
    c.tone = 0.11
    c.dwell(128, gap=0.5)
    c.dwell(300)
    c.idle(200)
    return c


def case_n64_markers():
    c = Case("front_n64_markers", 3)
    c.settings(n_code=0)
    c.idle(2)
    c.dwell(64)
    c.dwell(64)
    c.dwell(130)
    # a start inside a dwell, a zero inside a dwell, markers 2 and 3 outside
    c.dwell(70, last=2)
    c.dwell(90, last=2)
    c.cycle(1, 0)
    c.cycle(1, 2)
    c.cycle(1, 3)
    c.dwell(1)
    c.dwell(2)
    c.dwell(63)
    c.dwell(65, gap=0.2)
    c.idle(150)
    return c


def case_resolution():
    c = Case("front_resolution", 4)
    c.idle(2)
    # 256 to 64 right away: the last 256-point frame is cut
    c.dwell(512)
    c.settings(n_code=0)
    c.dwell(200)
    # 64 to 256: nothing to cut
    c.settings(n_code=2, a=(0x5000, 0x7000, 0x2000))
    c.dwell(600)
    # 256 to 128 after a gap longer than 128: no cut
    c.idle(140)
    c.settings(n_code=1)
    c.dwell(256)
    # 128 to 64 after 40 cycles: cut
    c.idle(40)
    c.settings(n_code=0, a=BLACKMAN)
    c.dwell(128)
    # 64 to 128 to 256 back to back
    c.settings(n_code=1)
    c.dwell(128)
    c.settings(n_code=2)
    c.dwell(256)
    # 256 to 64 after 190 idle cycles: cut by a few samples
    c.idle(190)
    c.settings(n_code=0)
    c.dwell(64)
    # 256 to 64 after 192 idle cycles: no cut
    c.settings(n_code=2)
    c.dwell(256)
    c.idle(192)
    c.settings(n_code=0)
    c.dwell(64)
    # a register change in the cycle after the start marker waits for the next dwell
    c.dwell(64, after_start=dict(n_code=2))
    c.dwell(256)
    c.idle(300)
    return c


def case_full_scale():
    c = Case("front_full_scale", 5)
    c.amplitude = 11000.0
    c.tone = 0.25
    c.settings(n_code=2, a=(0xFFFF, 0xFFFF, 0xFFFF))
    c.dwell(256)
    c.settings(a=(0x0000, 0xFFFF, 0x0000))
    c.dwell(256)
    c.settings(n_code=1, a=BLACKMAN)
    c.tone = 0.125
    c.dwell(256)
    c.settings(n_code=0)
    c.dwell(128)
    c.idle(200)
    return c


def case_stress(name="front_stress", seed=6, max_points=256, cycles=16000):
    """Short dwells, N changes at random, gaps and malformed markers."""
    c = Case(name, seed, max_points)
    rng = random.Random(seed)
    while len(c.stream) < cycles:
        choice = rng.random()
        if choice < 0.3:
            c.settings(n_code=rng.randrange(4))
        if choice < 0.1:
            c.settings(a=(rng.randrange(1 << 16), rng.randrange(1 << 16), rng.randrange(1 << 16)))
        kind = rng.random()
        if kind < 0.45:
            c.dwell(rng.randrange(1, 12), gap=rng.choice([0.0, 0.0, 0.3]), last=rng.choice([3, 3, 2]))
        elif kind < 0.8:
            c.dwell(rng.randrange(60, 600), gap=rng.choice([0.0, 0.05, 0.4]), last=rng.choice([3, 3, 2]))
        elif kind < 0.9:
            c.idle(rng.randrange(1, 260), marker=rng.randrange(4))
        else:
            c.cycle(1, rng.randrange(4))
    c.idle(700)
    return c


def case_event_queue():
    """One-sample dwells pile up behind a frame that is still being sent."""
    c = Case("front_event_queue", 7)
    # behind a 64-point frame, with a new N almost every dwell: the queue overflows
    c.settings(n_code=0)
    c.dwell(64)
    for k in range(60):
        c.settings(n_code=(k // 2) % 3)
        c.dwell(1)
    c.idle(100)
    # behind a 128-point frame, dwells that never lower N
    c.settings(n_code=1)
    c.dwell(128)
    for k in range(100):
        c.settings(n_code=1 + (k // 10) % 2)
        c.dwell(1)
    c.idle(100)
    # behind a 256-point frame, then 64 points: the first frames of the new dwell are dropped
    c.settings(n_code=2)
    c.dwell(256)
    for k in range(230):
        c.dwell(1)
    c.settings(n_code=0)
    c.dwell(400)
    c.idle(300)
    return c


def case_reset():
    """A reset while a frame is being sent, then a start marker in the first cycle after it."""
    c = Case("front_reset", 11)
    c.dwell(256)
    c.dwell(300)
    c.idle(10)
    after = Case("front_reset_after", 12)
    after.settings(n_code=0)
    after.dwell(200)
    after.idle(150)
    return c, after


def case_max128():
    c = Case("front128_resolution", 8, max_points=128)
    c.settings(n_code=2)
    c.dwell(300)
    c.settings(n_code=0)
    c.dwell(100)
    c.settings(n_code=1)
    c.dwell(256)
    c.idle(30)
    c.settings(n_code=0)
    c.dwell(128)
    c.settings(n_code=3)
    c.dwell(128)
    c.idle(300)
    return c


def check_model():
    """The model's FFT against numpy's, scaled by 1/N, and its square root against math.isqrt."""
    import math

    rng = np.random.default_rng(10)
    worst = 0.0
    for n in (64, 128, 256):
        for trial in range(40):
            if trial % 2:
                # half scale, the largest that never saturates a twiddle product
                re = rng.integers(-16384, 16384, n)
                im = rng.integers(-16384, 16384, n)
            else:
                i = np.clip(np.round(8000 * np.cos(2 * np.pi * rng.random() * np.arange(n)) + rng.normal(0, 50, n)),
                            -8192, 8191).astype(int)
                q = np.clip(np.round(8000 * np.sin(2 * np.pi * rng.random() * np.arange(n)) + rng.normal(0, 50, n)),
                            -8192, 8191).astype(int)
                re, im = model.window(i, q, n, *BLACKMAN)
            out_re, out_im = model.fft(re, im, n)
            reference = np.fft.fft(np.asarray(re) + 1j * np.asarray(im)) / n
            error = np.abs(np.asarray(out_re) + 1j * np.asarray(out_im) - reference).max()
            worst = max(worst, error)
            if error > 4.0:
                print(f"FFT of {n} points off by {error:.2f} LSB")
                return False
    print(f"FFT against numpy: largest error {worst:.2f} LSB over 240 transforms")
    for value in list(rng.integers(0, 1 << 31, 20000)) + [0, 1, 2, 3, (1 << 31), (1 << 30), 46340 ** 2, 46341 ** 2 - 1]:
        if model.isqrt(int(value)) != math.isqrt(int(value)):
            print(f"square root of {value} wrong")
            return False
    print("square root: 20008 values exact")
    return True


def main():
    if "--check" in sys.argv[1:]:
        sys.exit(0 if check_model() else 1)
    cases = [case_n256(), case_n128_gaps(), case_n64_markers(), case_resolution(), case_full_scale(),
             case_event_queue(), case_stress(), case_max128(),
             case_stress("front128_stress", 9, max_points=128, cycles=8000)]
    for c in cases:
        c.write()
    first, after = case_reset()
    first.write(after=after)


if __name__ == "__main__":
    main()
