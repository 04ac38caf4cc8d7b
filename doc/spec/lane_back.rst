Lane back end
-------------

The back end of ``emi_lane`` holds the lane's registers, its three stations, the
detectors (``lane_detector``) and the drain (``lane_drain``). For every bin of
every whole frame the detectors read 64 bits of state from the two 256x32
two-port SRAMs, update a peak, a quasi-peak and an average detector together with
the dwell's maxima, and write the state back. After the dwell's end the drain
reads the three maxima of each bin in frequency order and sends them west as
reading words, followed by the dwell's status word. The Python module
``model.lane_back`` reproduces the detectors bit for bit and the drain and the
result link cycle for cycle. Its ``dwell_words`` takes the bins and dwell-end
events of the front end's model and gives each dwell's words.

Lane registers
~~~~~~~~~~~~~~

A configuration write whose hop count is 0 is written into register r one cycle
after the station has taken it (see `Stations`_). Register addresses 9 to 63 are
ignored, and so are the bits above those listed.

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Reset
     - Use in the lane
   * - 0
     - ``LANE_CONTROL``
     - 2
     - [1:0] N code to the front end. Codes above that of ``MAX_POINTS`` are
       stored as the largest code (2, or 1 with ``MAX_POINTS`` = 128)
   * - 1 to 3
     - ``WINDOW_A0`` to ``WINDOW_A2``
     - 0x6B85, 0x8000, 0x147B
     - window coefficients to the front end
   * - 4
     - ``QP_CHARGE``
     - 0x007E
     - c, charge coefficient per frame, c / 2^16
   * - 5
     - ``QP_DISCHARGE``
     - 0x0191
     - d, discharge coefficient per slow update, d / 2^16
   * - 6
     - ``QP_METER``
     - 0x0191
     - m, meter coefficient per slow update, m / 2^16
   * - 7
     - ``AVERAGE``
     - 0x00C9
     - a, average coefficient per frame, a / 2^24
   * - 8
     - ``SLOW_SHIFT``
     - 9
     - p, slow updates every 2^p frames. p = 0 acts as p = 1

The reset values of registers 4 to 8 are those of CISPR 25 band B at N = 256 with
one sample a cycle at 133 MHz, a 7.5 ns sample period. At 150 MHz the host
writes band B's values for a 6.666 ns sample period (see `Detector
constants`_). The average coefficient is scaled by 2^-24 rather than 2^-16,
because it applies in every frame and a 160 ms average at a 1.92 us frame needs
a coefficient of 1.2e-5.

The front end samples N and the window coefficients itself at the dwell's start.
The detector constants (registers 4 to 8) are copied into a pending set in the
cycle in which a start marker is held in the first window register, and the
pending set becomes the active set when the first bin of the dwell's first frame
reaches the detectors. Both copies are needed because the previous dwell's last
frames are still being detected when the next dwell starts. A dwell therefore
takes the constants of the latest start marker before its first bin reaches the
detectors. That is its own marker unless the dwell has a single whole frame and
the next dwell's start sample is held in the first window register at most 34
cycles after the last sample of the dwell's first frame was held there (33 with
``MAX_POINTS`` = 128, whose front end is one cycle shorter); the dwell then takes
the next dwell's constants, and from 35 cycles (34) on its own.

Detectors
~~~~~~~~~

Each bin holds six fields. The three state fields follow CISPR detectors in
discrete time. The three maxima are held through the dwell and drained as its
readings.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
     - Format
     - SRAM bits
   * - P
     - peak, maximum of the magnitude over the dwell's frames
     - S6.0
     - word 0, 9:0
   * - V
     - quasi-peak charge (the capacitor voltage)
     - S6.0
     - word 0, 19:10
   * - M
     - quasi-peak meter
     - S8.2
     - word 0, 31:20
   * - Mx
     - maximum of M over the dwell, the quasi-peak reading
     - S6.0
     - word 1, 9:0
   * - Ax
     - maximum of A over the dwell, the average reading
     - S6.0
     - word 1, 19:10
   * - A
     - average, a first-order low-pass of the magnitude
     - S8.2
     - word 1, 31:20

Word 0 is held in SRAM ``u_state0`` and word 1 in ``u_state1``, both at address b,
the natural bin index.

Why the fields are short floating-point numbers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At N = 256 and one sample a cycle at 133 MHz a frame lasts 256 x 7.5 ns = 1.92 us.
A 160 ms discharge or meter constant is then a coefficient of 1.92 us / 160 ms =
1.2e-5 per frame, and the 1 ms charge constant one of 1.92e-3. In a 16-bit linear
field the decay step 1.2e-5 x V stays below half an LSB for every V up to 41,000,
so a rounded discharge never moves and the meter never leaves 0. The charge step
1.92e-3 x (E - V) stays below half an LSB while E - V < 260, so the charge stalls
260 LSB below a constant magnitude E, 26 % low at E = 1000. Following these steps
linearly needs about 17 fraction bits below the magnitude's LSB in every field,
which six fields cannot have in 64 bits.

The fields are therefore short floating-point numbers, which keep the same
relative resolution over the whole range of the magnitude, and three measures keep
their small steps:

* discharge and meter update once every 2^p frames, so that the shorter of their
  constants gets a coefficient of 2^-8 to 2^-7, which its 16-bit register holds
  to 0.2 %;
* charge and average update in every frame, with dithered rounding, so that a
  step smaller than one unit of the field still moves it by the right amount on
  average;
* the dither is a low-discrepancy sequence over the frames, so that the rounding
  errors of a state do not add up as a random walk.

The average updates in every frame because an average updated once every 2^p
frames sees one frame in 2^p. A pulse that fills one frame in 512 has an average
of A / 512, while an average sampled every 512 frames settles at A or at 0.

The readings are the maxima of the meter and of the average held through the
dwell, not their values at the dwell's end. A burst in the first 100 ms of a 1 s
dwell leaves the meter at a few per cent of its peak by the end.

Detector number format
^^^^^^^^^^^^^^^^^^^^^^

A field in format Sm.f holds a code c of 4 + m bits, an exponent e = floor(c /
2^m) and a mantissa u = c mod 2^m. Its linear value is

   L(c) = u                        for e = 0

   L(c) = (2^m + u) x 2^(e - 1)    for e >= 1

in units of 2^-f LSB of the magnitude. Codes compare in the order of their values.
S6.0 is exact below 128 LSB and resolves 2^-6 to 2^-7 of the value above. S8.2
resolves a quarter LSB below 128 LSB and 2^-8 to 2^-9 of the value above. The largest
values that the detectors write are 65,536 in S6.0 (exponent 11) and 2^18 in S8.2
(exponent 11), so the 4-bit exponent never saturates.

Dithered rounding of an exact non-negative value X, given in units of 2^-g of the
target format's unit, to Sm.f with a g-bit dither r:

   s = max(bitlength(X) - g - m - 1, 0)

   q = floor(X / 2^(g + s))

   t = floor(X / 2^s) mod 2^g

   c = s x 2^m + q + (1 if t + r >= 2^g, else 0)

The bits of X below 2^s are dropped. A carry out of the mantissa moves c into
the next exponent with mantissa 0, which is the correct value.

Rounding of the magnitude E to S6.0 for the peak is to nearest, half up:

   s = max(bitlength(E) - 7, 0),  c = 64 s + floor(E / 2^s) + (bit s - 1 of E when s > 0)

Narrowing of an S8.2 code to S6.0 for the maxima is c' = min(floor((c + 2) / 4),
1023), the same value rounded to nearest, half up.

Update
^^^^^^

Frames are counted from k = 0, the dwell's first frame, in a 15-bit counter that
advances with the bin marked last. With p' = max(p, 1) and K = k mod 2^p':

* frame k is a discharge frame when K = 2^p' - 1;
* frame k is a meter frame when K = 2^(p' - 1) - 1.

The two never coincide, so one multiplier serves both. For the bin's magnitude
E and its stored codes (all read as 0 in frame 0, see `First frame`_):

   v = L(V),  w = L(M),  x = L(A)

   XV = v 2^16 + c max(E - v, 0) - [discharge frame] d v

   XM = w 2^16 + [meter frame] m (4v - w)

   XA = x 2^24 + a (4E - x)

   V' = round(XV, g = 16, S6.0, r[23:8])

   M' = round(XM, g = 16, S8.2, r[23:8])

   A' = round(XA, g = 24, S8.2, r[23:0])

   P' = max(P, nearest(E)),  Mx' = max(Mx, narrow(M')),  Ax' = max(Ax, narrow(A'))

The meter follows the charge of the frame before, which takes the charge's
update off the meter's path. All three products come from the stored values, so
the update needs no value computed in the same frame. v is taken to 17 bits and
w and x to 19 bits, and XV, XM and XA fit in 34, 36 and 44 bits. For a constant
magnitude E the charge settles at E / (1 + d / (2^p' c)), which is the continuous
detector's E tau_d / (tau_c + tau_d), 0.054 dB below E for band B.

Dither
^^^^^^

The dither of frame k is the 24-bit value

   r(k) = (0x800000 + k x 0x9E3779) mod 2^24,

which every bin of the frame uses. 0x9E3779 is the odd integer nearest to 2^24
(sqrt(5) - 1) / 2, so r(k) runs through all 2^24 values and any run of frames
covers [0, 2^24) evenly. In hardware r is held in a register that starts at
0x800000 with each first frame and adds 0x9E3779 with each bin marked last. Frame
0 rounds to nearest.

A pseudo-random dither lets the rounding errors of the slow states add up as a
random walk. ``python3 -m model.lane_back dither`` runs 16 bins with a 64-bit
LFSR (x^64 + x^63 + x^61 + x^60 + 1) advanced with each bin update, on pulses
that fill one frame in 512 for 0.5 s at band B. Their quasi-peak readings are up
to 7.3 % off the ideal, against 1.1 % with the sequence above.

First frame
^^^^^^^^^^^

A bin of a dwell's first frame is updated from codes of 0 and the SRAM is not
read, so nothing from an earlier dwell, a reset or power-up reaches a reading. The
first frame is the one that the front end marks with ``bin_first_frame``. Its
first bin also makes the pending constants active (see `Lane registers`_). A
dwell-end event closes a first frame that the front end cut short, so the next
dwell's first frame is always recognized.

Detector constants
^^^^^^^^^^^^^^^^^^

For a frame period T = N t_s (t_s the sample period, at one sample a cycle
6.666 ns at 150 MHz and 7.5 ns at 133 MHz) and the band's charge, discharge,
meter and average time constants tau_c, tau_d, tau_m and tau_a:

   p = min(max(ceil(log2(min(tau_d, tau_m) / (256 T))), 1), 15)

   c = round(2^16 (1 - exp(-T / tau_c)))

   d = round(2^16 (1 - exp(-2^p T / tau_d)))

   m = round(2^16 (1 - exp(-2^p T / tau_m)))

   a = round(2^24 (1 - exp(-T / tau_a)))

Each coefficient is limited to 65535. ``model.lane_back`` computes them with
``band_constants`` and ``constants_for_times``.

.. list-table::
   :header-rows: 1

   * - Band, time constants (ms)
     - N
     - t_s (ns)
     - c
     - d
     - m
     - a
     - p
   * - B, 1, 160, 160, 160
     - 64
     - 7.5
     - 31
     - 401
     - 401
     - 50
     - 11
   * - B
     - 128
     - 7.5
     - 63
     - 401
     - 401
     - 101
     - 10
   * - B (reset values)
     - 256
     - 7.5
     - 126
     - 401
     - 401
     - 201
     - 9
   * - B
     - 64
     - 6.666
     - 28
     - 357
     - 357
     - 45
     - 11
   * - B
     - 128
     - 6.666
     - 56
     - 357
     - 357
     - 89
     - 10
   * - B
     - 256
     - 6.666
     - 112
     - 357
     - 357
     - 179
     - 9
   * - C and D, 1, 550, 100, 100
     - 64
     - 7.5
     - 31
     - 59
     - 321
     - 81
     - 10
   * - C and D
     - 128
     - 7.5
     - 63
     - 59
     - 321
     - 161
     - 9
   * - C and D
     - 256
     - 7.5
     - 126
     - 59
     - 321
     - 322
     - 8
   * - C and D
     - 64
     - 6.666
     - 28
     - 52
     - 286
     - 72
     - 10
   * - C and D
     - 128
     - 6.666
     - 56
     - 52
     - 286
     - 143
     - 9
   * - C and D
     - 256
     - 6.666
     - 112
     - 52
     - 286
     - 286
     - 8

At one sample a cycle the charge coefficient of band B at N = 64 is 31 at
133 MHz and 28 at 150 MHz, so it is held to 1.6 % and 1.8 % (0.5 / c). Band A
(charge 45 ms) gives c < 3 at one sample a cycle and needs a decimated stream,
whose longer frames raise c in proportion. A coefficient below 100 is held to
worse than 0.5 %.

Error against ideal detectors
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ideal detectors of ``model.lane_back.ideal_readings`` run the same equations
in double precision in every frame, with exact coefficients 1 - exp(-T / tau), no
slow updates and no rounding. ``python3 -m model.lane_back error`` compares one
bin over a 1 s dwell at N = 256 and one sample a cycle, with the table's
constants at a 7.5 ns sample period (band B's are the reset values). The
magnitude is 30,000 where the input is on. The errors below are in per cent of
the ideal reading, or in LSB where the ideal reading is below 100.

.. list-table::
   :header-rows: 1

   * - Input
     - Peak, B
     - Quasi-peak, B
     - Average, B
     - Quasi-peak, C and D
     - Average, C and D
   * - sine, full scale
     - -0.16 %
     - +0.66 %
     - +0.03 %
     - +0.88 %
     - -0.16 %
   * - sine, -40 dB
     - 0
     - +0.82 %
     - +0.19 %
     - +0.19 %
     - 0
   * - pulses, one frame in 512
     - -0.16 %
     - +1.08 %
     - +0.34 LSB
     - +0.94 %
     - +0.12 LSB
   * - pulses, 100 Hz
     - -0.16 %
     - +0.58 %
     - +0.07 LSB
     - +0.44 %
     - +0.95 LSB
   * - pulses, 10 Hz
     - -0.16 %
     - -0.07 LSB
     - +0.23 LSB
     - -1.33 %
     - +0.09 LSB
   * - burst, first 100 ms
     - -0.16 %
     - +0.06 %
     - +0.07 %
     - +1.04 %
     - -0.10 %
   * - Rayleigh noise, mean 886
     - +0.31 %
     - +2.65 %
     - +2.26 %
     - +2.34 %
     - +3.58 %

The peak is within the S6.0 rounding of 0.8 %. For sines, pulses and bursts the
quasi-peak and average readings are within 1.5 % (0.13 dB) or 1 LSB. Noise reads
up to 4 % (0.34 dB) high, because its held maxima pick up the rounding noise of
the slow states, which a sine does not excite.

Pipeline
^^^^^^^^

A bin at the detector inputs in cycle t (the front end's output registers) is
written back at the end of cycle t + 10.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - t
     - SRAM read issued, except in a first frame
   * - t + 1
     - SRAM read into the read register, normalizing shift of the peak
   * - t + 2
     - unpacking, frame flags, peak rounding, radix-4 digits of v
   * - t + 3
     - differences and their radix-4 digits, E > v, v (2^16 - [discharge] d) as
       two carry-save rows, peak maximum
   * - t + 4
     - the three products, each summed with its other terms to two carry-save
       rows
   * - t + 5
     - exact sums XV, XM, XA in parts of 11 bits, each upper part for both
       carries
   * - t + 6
     - carries between the parts, normalizing shifts
   * - t + 7
     - shifted values, dither of the frame
   * - t + 8
     - dithered rounding in two parts, codes and narrowed codes for both carries
   * - t + 9
     - codes, maxima, write register
   * - t + 10
     - SRAM write

No stage carries through more than 12 bits, which keeps every stage within the
clock at the slow corner. The products take radix-4 digits of the multiplier, and
a difference is split into an upper part times 2^9 and a lower part of 9 bits
whose borrow is its sign, so each part gets digits of its own and no carry joins
them before the product. XV takes v 2^16 - [discharge frame] d v as v (2^16 -
[discharge frame] d), and the charge product takes a coefficient of 0 unless E >
v, which gives c max(E - v, 0). The codes are those of the formulas above, bit
for bit.

The same bin of the next frame comes at least N >= 64 cycles later, so a read
never meets a write of the same address. The detectors count as busy while any
bin is in cycles t + 1 to t + 10. The dither for the next frame is added up in
two parts over two cycles, which the 64 cycles between the last bins of two
frames allow.

Drain and status words
~~~~~~~~~~~~~~~~~~~~~~

A dwell-end event with at least one whole frame starts a drain. The drain reads
frequency-ordered bins f = 0 to N - 1 at SRAM address f XOR N/2, one a cycle at
most, and each read becomes a reading word two cycles later. Readings are L(c) of
the S6.0 maxima limited to 65535, unsigned on the scale of the magnitude. The
reading word carries the N code and dwell number of the dwell-end event. After
the last reading word the drain closes its dwell with a status word. A dwell-end
event without a whole frame closes its dwell with a status word alone.

The drain reads in a cycle in which all of the following hold:

* no bin is at the detector inputs (the detectors have the read port first);
* the detectors are not busy, so every write of the dwell has been made;
* no status word of an earlier dwell is waiting;
* the first bin of a new dwell's first frame has not reached the detectors since
  the drain started.

The drain's words enter a buffer of two words in the result station, which
feeds the lane's own sender (``link_sender``, west slot 0). The drain does not
wait for room in it before it reads. When the buffer, full at the start of the
cycle, refuses a reading word, that word and the read behind it are dropped and
the drain reads again from that bin, so a stalled link costs cycles but no
reading. The buffer is full only while the link is stalled, and its two words
keep one word a cycle when the link runs.

Overrun
^^^^^^^

When the first bin of a new dwell's first frame reaches the detectors, the drain
stops issuing reads. Words already read are still sent, and the drain closes
when none is left. Its status word then carries the number of bins sent and the
overrun flag. Overrun is also set when the dwell-end event was flushed. The
first frame overwrites the state without reading it, so the stop loses only the
bins that were not yet read.

Shortest gap between dwells
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The time from the last bin of one dwell to the first bin of the next at the
detectors equals the time from the last sample of the dwell's last whole frame
to the next dwell's first sample, because both frames pass the same front-end
latency. The drain reads its first bin 11 cycles after the last bin (the
detector pipeline), provided that the dwell-end event has arrived by then, and
one bin a cycle after that while the link takes one word a cycle. No bin is lost
when

   gap >= N + 11 cycles,

that is 75, 139 and 267 cycles at N = 64, 128 and 256 with one sample a cycle.
The back-end bench runs each N at this gap with no loss and at one cycle less,
where the last bin is lost. A status word of an earlier dwell still waiting, or
a dwell-end event later than 10 cycles after the last bin, adds its delay to the
gap.

Status words
^^^^^^^^^^^^

Status words are built in flip-flops. The lane holds a status word that waits to
be sent (``ahead``) and a deferred one (``behind``). A status word waiting in
``ahead`` goes out before any reading of a later dwell, and before the next
drain's first read.

* A drain that closes puts its status word into ``ahead``.
* A dwell-end event without a frame while a drain runs, or while ``behind`` is
  already waiting, puts its status word into ``behind``, since it must follow
  the drain's readings and status word.
* Any other dwell-end event without a frame puts its status word into
  ``ahead``.
* ``behind`` moves to ``ahead`` when no drain runs and ``ahead`` is free. When
  a new drain starts, ``behind`` moves to ``ahead`` at once.

A status word that enters a register whose word has not been sent replaces it,
and its skipped count becomes the replaced word's skipped count plus one,
saturating at 255. Every dwell is therefore closed by its own status word or
counted in a later one. ``behind`` joins two dwells without a frame that end
during one drain, even while the link runs freely.

Stations
~~~~~~~~

The stream station registers slots 1 to 3 of ``smp_in`` and sends them east as
slots 0 to 2 of ``smp_out``. Only their valid bits are reset. It also registers
the start marker of slot 0 for the detector constants. Slot 0 itself goes to the
front end's first window register unregistered.

The result station has a ``link_receiver`` on each east slot and a
``link_sender`` on each west slot. West slot 0 carries the drain's words through
the station's buffer of two words, and the receiver of east slot s feeds the
sender of west slot s + 1. The receiver gives up a word in the cycle in which the
sender takes it, which is any cycle in which the sender holds a credit or an
acknowledge returns. The buffer's ready comes from its own registers, so an
acknowledge on ``res_out_ack`` reaches only the senders, the receivers and the
buffer in its cycle. East slot s and west slot s lie at the same height, and the
one-slot shift is made inside the station. The lane-level link bench chains four
stations, loads every slot and takes a word every cycle at the west end. It
measures 1.000 word a cycle on each of the four slots, and 0.500 when the west
end takes a word every other cycle.

The configuration station registers ``cfg_in_*``. A write with hop count 0 goes
to the lane registers from that register, and any other write leaves on
``cfg_out_*`` in the next cycle with the hop count decreased by one. The address
and data registers serve both.
