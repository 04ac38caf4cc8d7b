"""Bit-exact reference model of the lane front end: window, FFT, magnitude, frames and dwells.

The arithmetic follows the Annecy-TDS specification, section Lane front end. The
data path is modelled a frame at a time. The frame and dwell control is modelled a
cycle at a time, so the cycles of the bins and dwell-end events are exact too.
"""

from collections import namedtuple

import numpy as np

# round(32768 cos(2 pi r / 256)), r = 0 to 64
COSINE_TABLE = (
    32768, 32758, 32729, 32679, 32610, 32522, 32413, 32286, 32138, 31972, 31786, 31581, 31357,
    31114, 30853, 30572, 30274, 29957, 29622, 29269, 28899, 28511, 28106, 27684, 27246, 26791,
    26320, 25833, 25330, 24812, 24279, 23732, 23170, 22595, 22006, 21403, 20788, 20160, 19520,
    18868, 18205, 17531, 16846, 16151, 15447, 14733, 14010, 13279, 12540, 11793, 11039, 10279,
    9512, 8740, 7962, 7180, 6393, 5602, 4808, 4011, 3212, 2411, 1608, 804, 0,
)

# cycles from a sample in first_window_sample to the output registers
LATENCY = {256: 34, 128: 33}

# entries of the dwell-end queue
EVENT_QUEUE_ENTRIES = 4

# twiddle factor index of each quarter of a radix-2^2 block
QUARTER_FACTOR = (0, 2, 1, 3)

Bin = namedtuple("Bin", "cycle index magnitude first last dwell n_code")
Event = namedtuple("Event", "cycle number n_code flushed frames")
Token = namedtuple("Token", "cycle frame_start dwell_start dwell_end frame_done n_code position i q")


def points_of(n_code, max_points=256):
    largest = 2 if max_points == 256 else 1
    return 64 << min(n_code, largest)


def clamp_code(n_code, max_points=256):
    largest = 2 if max_points == 256 else 1
    return min(n_code, largest)


def saturate16(value):
    return max(-32768, min(32767, value))


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# window

def cosine(angle):
    """Signed cosine of 2 pi angle / 256 from the quarter-wave table, scaled by 32768."""
    angle &= 255
    quadrant = angle >> 6
    offset = angle & 63
    index = 64 - offset if quadrant & 1 else offset
    value = COSINE_TABLE[index]
    return -value if quadrant in (1, 2) else value


def window_weight(position, n, a0, a1, a2):
    """Window value w[position] in units of 2^-16 (signed, at most 19 bits)."""
    angle = (position * (256 // n)) & 255
    total = a0 * 32768 - a1 * cosine(angle) + a2 * cosine(2 * angle)
    return (total + 16384) >> 15


def window_sample(sample, weight):
    return saturate16((sample * weight + 8192) >> 14)


def window(samples_i, samples_q, n, a0, a1, a2):
    """Windowed 16-bit I and Q of the first len(samples_i) positions of a frame of n points."""
    out_i = []
    out_q = []
    for position, (i, q) in enumerate(zip(samples_i, samples_q)):
        weight = window_weight(position, n, a0, a1, a2)
        out_i.append(window_sample(int(i), weight))
        out_q.append(window_sample(int(q), weight))
    return out_i, out_q


# fft

def twiddle(re, im, angle):
    """Multiply by exp(-j 2 pi angle / 256), rounded to 16 bits and saturated."""
    c = cosine(angle)
    s = cosine(angle - 64)
    out_re = saturate16((re * c + im * s + 16384) >> 15)
    out_im = saturate16((im * c - re * s + 16384) >> 15)
    return out_re, out_im


def fft_stream(re, im, n):
    """Transform outputs in the order the pipeline sends them (output position i holds bin bitrev(i))."""
    re = [int(v) for v in re]
    im = [int(v) for v in im]
    assert len(re) == n and len(im) == n and n in (64, 128, 256)
    span = n // 2
    while span >= 1:
        # stages with spans 128, 32, 8, 2 are BF2I, spans 64, 16, 4, 1 are BF2II
        second = span in (64, 16, 4, 1)
        for base in range(0, n, 2 * span):
            for k in range(span):
                top = base + k
                bottom = top + span
                a_re, a_im = re[top], im[top]
                b_re, b_im = re[bottom], im[bottom]
                if second and bottom % (4 * span) >= 3 * span:
                    b_re, b_im = b_im, -b_re
                re[top] = (a_re + b_re) >> 1
                im[top] = (a_im + b_im) >> 1
                re[bottom] = (a_re - b_re) >> 1
                im[bottom] = (a_im - b_im) >> 1
        if span in (64, 16, 4):
            block = 4 * span
            for position in range(n):
                local = position % block
                quarter = local // span
                angle = ((local % span) * QUARTER_FACTOR[quarter] * (256 // block)) & 255
                re[position], im[position] = twiddle(re[position], im[position], angle)
        span //= 2
    return re, im


def fft(re, im, n):
    """Transform outputs in natural bin order, scaled by 1/n."""
    stream_re, stream_im = fft_stream(re, im, n)
    bits = n.bit_length() - 1
    out_re = [0] * n
    out_im = [0] * n
    for position in range(n):
        b = bit_reverse(position, bits)
        out_re[b] = stream_re[position]
        out_im[b] = stream_im[position]
    return out_re, out_im


def isqrt(value):
    root = 0
    remainder = 0
    for t in range(15, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * t)) & 3)
        trial = (root << 2) | 1
        root <<= 1
        if remainder >= trial:
            remainder -= trial
            root |= 1
    return root


def magnitude(re, im):
    """floor(sqrt(re^2 + im^2)) of 16-bit values, elementwise for sequences."""
    if np.ndim(re) == 0:
        return isqrt(int(re) * int(re) + int(im) * int(im))
    return [isqrt(int(r) * int(r) + int(i) * int(i)) for r, i in zip(re, im)]


def transform_frames(samples, registers, points):
    """Magnitudes in natural bin order of consecutive whole frames.

    samples is a complex sequence of 14-bit samples (I real, Q imaginary) whose
    length is a multiple of points; registers holds the lane registers (r = 1 to 3
    are a0, a1, a2). Returns an integer array of shape (frames, points).
    """
    a0, a1, a2 = (int(v) for v in registers[1:4])
    samples = np.asarray(samples)
    frames = len(samples) // points
    result = np.zeros((frames, points), dtype=np.int64)
    for f in range(frames):
        part = samples[f * points:(f + 1) * points]
        wi, wq = window(np.real(part).astype(int), np.imag(part).astype(int), points, a0, a1, a2)
        re, im = fft(wi, wq, points)
        result[f] = magnitude(re, im)
    return result


# frames and dwells

def unpack_sample(word):
    """{valid, dwell[1:0], q[13:0], i[13:0]} as in a stream slot."""
    i = word & 0x3FFF
    q = (word >> 14) & 0x3FFF
    i -= (i & 0x2000) << 1
    q -= (q & 0x2000) << 1
    return (word >> 30) & 1, (word >> 28) & 3, i, q


def pack_sample(valid, marker, i, q):
    return ((valid & 1) << 30) | ((marker & 3) << 28) | ((q & 0x3FFF) << 14) | (i & 0x3FFF)


def _config_at(config, cycle):
    if callable(config):
        return config(cycle)
    if isinstance(config, dict):
        return config["n_code"], config["a0"], config["a1"], config["a2"]
    return config[cycle]


def tokens_of_stream(stream, config, max_points=256):
    """Classify each cycle's sample. Returns the tokens and the window coefficients of each dwell.

    stream[c] is (valid, marker, i, q) as held in first_window_sample in cycle c;
    config[c] is (n_code, a0, a1, a2) as given by the lane registers in cycle c.
    """
    tokens = []
    coefficients = []
    in_dwell = False
    position = 0
    n_code = clamp_code(2, max_points)
    for cycle, (valid, marker, i, q) in enumerate(stream):
        start = bool(valid) and marker == 1
        inside = bool(valid) and in_dwell and marker in (2, 3)
        sample = start or inside
        end = bool(valid) and in_dwell and marker != 2
        if start:
            code, a0, a1, a2 = _config_at(config, cycle)
            n_code = clamp_code(code, max_points)
            coefficients.append((a0, a1, a2))
            position = 0
        if valid or not in_dwell:
            n = points_of(n_code, max_points)
            tokens.append(Token(cycle, sample and position == 0, start, end,
                                sample and position == n - 1, n_code, position if sample else None, i, q))
        if sample:
            position = 0 if position == points_of(n_code, max_points) - 1 else position + 1
        if valid:
            in_dwell = start or (in_dwell and marker == 2)
    return tokens, coefficients


def frames_of_stream(stream, config, max_points=256):
    """Whole frames of the stream: token index of the first and last sample, dwell, N code, windowed data."""
    tokens, coefficients = tokens_of_stream(stream, config, max_points)
    frames = []
    dwell = -1
    first = None
    for index, token in enumerate(tokens):
        if token.dwell_start:
            dwell += 1
        if token.frame_start:
            first = index
        if token.frame_done:
            n = points_of(token.n_code, max_points)
            part = tokens[first:index + 1]
            a0, a1, a2 = coefficients[dwell]
            wi, wq = window([t.i for t in part], [t.q for t in part], n, a0, a1, a2)
            frames.append(dict(first=first, last=index, dwell=dwell, n_code=token.n_code, n=n,
                               re=wi, im=wq))
    return tokens, frames


class _Entry:
    def __init__(self, count, n_code, flushed):
        self.count = count
        self.n_code = n_code
        self.flushed = flushed


def lane_front(stream, config, max_points=256):
    """Bins and dwell-end events of a lane's input, with the cycle each appears at the outputs.

    Returns (bins, events, stats). Cycles count as stream indices: a sample held
    in first_window_sample in cycle c is answered at the earliest in cycle
    c + LATENCY.
    """
    tokens, frames = frames_of_stream(stream, config, max_points)
    latency = LATENCY[max_points]
    by_last = {}
    for frame in frames:
        re, im = fft_stream(frame["re"], frame["im"], frame["n"])
        frame["magnitude"] = magnitude(re, im)
        by_last[frame["last"]] = frame

    token_at = {token.cycle: index for index, token in enumerate(tokens)}
    bins = []
    events = []
    stats = dict(frames=len(frames), sent=0, cut=0, dropped=0, merged=0, overflow=0)

    # output-side state
    active = None
    active_index = 0
    active_open = False
    open_number = None
    open_code = 0
    open_frames = 0
    open_flushed = False
    fresh = False
    starts = 0
    released = 0
    queue = []
    head_frames = 0
    head_waiting = False

    end_cycle = len(stream) + latency
    for cycle in range(latency, end_cycle):
        index = token_at.get(cycle - latency)
        token = tokens[index] if index is not None else None
        queue_busy = len(queue) > 0

        if token is not None:
            # frame done: start sending, or drop while events of earlier dwells wait
            if token.frame_done:
                frame = by_last[index]
                if queue_busy:
                    open_flushed = True
                    stats["dropped"] += 1
                else:
                    active = dict(frame, dwell_number=open_number % 32, first_frame=fresh)
                    active_index = 0
                    active_open = True
                    fresh = False

            # a start that lowers N cuts the frame whose data are still in the bypassed stages
            cut = False
            if token.dwell_start and active is not None:
                n_new = points_of(token.n_code, max_points)
                if n_new < active["n"] and active_index <= active["n"] - n_new:
                    cut = True

            if active is not None and not cut:
                i = active_index
                n = active["n"]
                bins.append(Bin(cycle, bit_reverse(i, n.bit_length() - 1), active["magnitude"][i],
                                active["first_frame"], i == n - 1, active["dwell_number"], active["n_code"]))
                active_index += 1
                if i == n - 1:
                    stats["sent"] += 1
                    if active_open:
                        open_frames += 1
                    else:
                        head_frames += 1
                        head_waiting = False
                    active = None
            if cut:
                stats["cut"] += 1
                if active_open:
                    open_flushed = True
                else:
                    queue[0].flushed = True
                    head_waiting = False
                active = None

            # dwell end: queue its event
            if token.dwell_end:
                waiting = active is not None and active_open
                active_open = False
                plain = open_frames == 0 and not open_flushed and not waiting
                if not queue:
                    queue.append(_Entry(1, open_code, open_flushed))
                    head_frames = open_frames
                    head_waiting = waiting
                elif plain and queue[-1].n_code == open_code:
                    queue[-1].count += 1
                    stats["merged"] += 1
                elif len(queue) == EVENT_QUEUE_ENTRIES:
                    queue[-1].count += 1
                    stats["overflow"] += 1
                else:
                    assert open_frames == 0 and not waiting
                    queue.append(_Entry(1, open_code, open_flushed))
                open_number = None

            if token.dwell_start:
                open_number = starts
                starts += 1
                open_code = token.n_code
                open_frames = 0
                open_flushed = False
                fresh = True

        # release one event a cycle
        if queue and not head_waiting:
            head = queue[0]
            events.append(Event(cycle, released % 32, head.n_code, head.flushed, min(head_frames, 65535)))
            released += 1
            head.count -= 1
            head.flushed = False
            head_frames = 0
            if head.count == 0:
                queue.pop(0)

    return bins, events, stats
