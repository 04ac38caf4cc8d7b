from collections import deque

MASK32 = 0xFFFFFFFF

ID_VALUE = 0x454D5304
ADDRESS_ID = 0x0000
ADDRESS_CONTROL = 0x0001
COUNTERS = {
    0x0002: "dwells",
    0x0003: "traces",
    0x0004: "overruns",
    0x0005: "dropped",
    0x0006: "blocked",
    0x0007: "step_lost",
    0x0008: "skipped",
}
CONTROL_RESET = 0x0000000F

LANES = 4
LANE_REGISTERS = 9
STEP_QUEUE = 4

# reset values of QP_CHARGE to SLOW_SHIFT, as the parameters of top_register_port
DETECTOR_RESET = (0x007E, 0x0191, 0x0191, 0x00C9, 9)

# port to first window register of every lane
SAMPLE_PATH_CYCLES = 5


def saturated(count):
    """A counter of the register map: it stops at 0xFFFFFFFF (revision 0x02)."""
    return min(count, MASK32)


def lane_address(lane, register):
    return 0x0100 + 16 * lane + register


def decode_lane(address):
    """Returns (lane, register) for a lane register address, else None."""
    if address & 0xFFC0 != 0x0100:
        return None
    register = address & 0xF
    if register >= LANE_REGISTERS:
        return None
    return (address >> 4) & 0x3, register


def largest_code(max_points):
    return {64: 0, 128: 1, 256: 2}[max_points]


def lane_reset(max_points=256):
    return (min(2, largest_code(max_points)), 0x6B85, 0x8000, 0x147B) + DETECTOR_RESET


def control_value(data):
    overlap = min((data >> 8) & 0x3F, 32)
    return (data & 0xF) | (overlap << 8)


def lane_value(register, data, max_points=256):
    if register == 0:
        return min(data & 0x3, largest_code(max_points))
    if register == 8:
        return data & 0xF
    return data & 0xFFFF


def deskew_cycles(stream):
    return 3 - stream


def lane0_slot_delay(stream):
    """Clock edges from the port to slot k of lane 0's smp_in."""
    return 1 + deskew_cycles(stream)


class RegisterFile:
    """Register domain: CONTROL, the lane register copy and the read map.

    A write is seen by the core once it is acknowledged; the crossing's timing
    is not modelled.
    """

    def __init__(self, max_points=256):
        self.max_points = max_points
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.lanes = [list(lane_reset(self.max_points)) for _ in range(LANES)]

    def write(self, address, data):
        """Applies a host write. Returns True when it is sent to the core."""
        data &= MASK32
        if address == ADDRESS_CONTROL:
            self.control = control_value(data)
            return True
        lane = decode_lane(address)
        if lane is None:
            return False
        k, r = lane
        self.lanes[k][r] = lane_value(r, data, self.max_points)
        return True

    def read(self, address, counters=None):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CONTROL:
            return self.control
        if address in COUNTERS:
            return (counters or {}).get(COUNTERS[address], 0) & MASK32
        lane = decode_lane(address)
        if lane is None:
            return 0
        k, r = lane
        return self.lanes[k][r]

    def replay(self):
        """The replay's transfers in order: (address, value, first, last)."""
        items = [(ADDRESS_CONTROL, self.control, True, False)]
        for k in range(LANES):
            for r in range(LANE_REGISTERS):
                last = k == LANES - 1 and r == LANE_REGISTERS - 1
                items.append((lane_address(k, r), self.lanes[k][r], False, last))
        return items


class DwellGate:
    """Gate decisions and the step queue, one call per clock cycle.

    A call takes the stream 0 sample and the step control as registered at the
    west edge, with configured and dwell_open_full of that cycle.  The start is
    judged first, then the step number of the same cycle is stored.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.queue = deque()
        self.blocking = False
        self.dwells = 0
        self.blocked = 0
        self.step_lost = 0

    def cycle(self, valid, marker, step_valid=False, step=0, last=False,
              configured=True, open_full=False):
        """Returns (force, event); event is (number, step, last) or None."""
        start = bool(valid) and marker == 1
        event = None
        if start:
            head = self.queue.popleft() if self.queue else None
            accept = head is not None and configured and not open_full
            if accept:
                event = (self.dwells & 0x1F, head[0], head[1])
                self.dwells = saturated(self.dwells + 1)
            else:
                self.blocked = saturated(self.blocked + 1)
            force = not accept
            self.blocking = not accept
        else:
            force = self.blocking
            if valid and marker in (0, 3):
                self.blocking = False
        if step_valid:
            if len(self.queue) == STEP_QUEUE:
                self.step_lost = saturated(self.step_lost + 1)
            else:
                self.queue.append((step & 0xFFFF, bool(last)))
        return force, event

    def counters(self):
        return {"dwells": self.dwells, "blocked": self.blocked, "step_lost": self.step_lost}
