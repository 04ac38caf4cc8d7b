Lane front end
--------------

The front end (``lane_front``, instance ``u_front`` of ``emi_lane``) takes the
lane's stream slot, cuts each dwell into frames of N samples, windows them,
transforms every whole frame with a streaming FFT and sends the magnitude of each
bin to the back end, one bin a cycle at most. It also tells the back end where
each dwell ends. Everything in this section is reproduced bit for bit and cycle
for cycle by the reference model (``model/lane_front.py``).

The parameter ``MAX_POINTS`` (256 or 128) is the largest transform length. With
128 the 128-sample stage and its SRAM are left out. Every register feeding the
ports below is reset by ``rst_n`` except the data fields, which are written only
together with their valid bit.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, reset
   * - ``sample_in``
     - in
     - 31
     - slot 0 of ``smp_in``, {valid, dwell[1:0], q[13:0], i[13:0]}
   * - ``cfg_n_code``
     - in
     - 2
     - N code of ``LANE_CONTROL``
   * - ``cfg_window_a0``, ``cfg_window_a1``, ``cfg_window_a2``
     - in
     - 16 each
     - ``WINDOW_A0`` to ``WINDOW_A2``
   * - ``bin_valid``
     - out
     - 1
     - a bin is sent in this cycle
   * - ``bin_index``
     - out
     - 8
     - natural bin index b, 0 to N - 1
   * - ``bin_magnitude``
     - out
     - 16
     - magnitude of the bin (see `Magnitude`_)
   * - ``bin_first_frame``
     - out
     - 1
     - the bin belongs to the first frame of its dwell that is sent
   * - ``bin_last``
     - out
     - 1
     - the last bin of the frame (output position N - 1, bin N - 1)
   * - ``bin_dwell``
     - out
     - 5
     - dwell number of the frame
   * - ``bin_n_code``
     - out
     - 2
     - N code of the frame
   * - ``dwell_end_valid``
     - out
     - 1
     - a dwell ends, one cycle per dwell
   * - ``dwell_end_number``
     - out
     - 5
     - dwell number
   * - ``dwell_end_n_code``
     - out
     - 2
     - N code of the dwell
   * - ``dwell_end_flushed``
     - out
     - 1
     - a whole frame of the dwell was cut or dropped (see `Changes of N`_)
   * - ``dwell_end_frames``
     - out
     - 16
     - whole frames of the dwell sent complete, saturating at 65535

``sample_in`` is registered straight into ``first_window_sample``, the lane's
first window register. Every cycle count below is taken from the cycle in which
a sample is held in ``first_window_sample``.

Arithmetic is in two's complement. floor(x / 2^k) is an arithmetic shift right.
sat16(x) limits x to -32768 to 32767.

Window
~~~~~~

The window is the three-term cosine window

   w[n] = a0 - a1 cos(2 pi n / N) + a2 cos(4 pi n / N),  n = 0 to N - 1,

where n is the sample's position in its frame and a0, a1, a2 are unsigned 16-bit
values in units of 2^-16. The reset values of the registers give the Blackman
window, whose coefficients add up to exactly 1.

The cosine comes from a quarter-wave table of 65 entries,
T[r] = round(32768 cos(2 pi r / 256)), r = 0 to 64. No entry lies within 0.004
of a rounding tie.

.. list-table::
   :header-rows: 1

   * - r
     - T[r] to T[r + 12]
   * - 0
     - 32768 32758 32729 32679 32610 32522 32413 32286 32138 31972 31786 31581 31357
   * - 13
     - 31114 30853 30572 30274 29957 29622 29269 28899 28511 28106 27684 27246 26791
   * - 26
     - 26320 25833 25330 24812 24279 23732 23170 22595 22006 21403 20788 20160 19520
   * - 39
     - 18868 18205 17531 16846 16151 15447 14733 14010 13279 12540 11793 11039 10279
   * - 52
     - 9512 8740 7962 7180 6393 5602 4808 4011 3212 2411 1608 804 0

For an angle e in units of 2 pi / 256 (e taken modulo 256, quadrant q = floor(e /
64), r = e mod 64) the signed cosine is:

.. list-table::
   :header-rows: 1

   * - q
     - cos256(e)
   * - 0
     - T[r]
   * - 1
     - -T[64 - r]
   * - 2
     - -T[r]
   * - 3
     - T[64 - r]

The window value of position n is computed exactly and then rounded once:

   e = n x 256 / N

   W = 32768 a0 - a1 cos256(e) + a2 cos256(2e)

   w = floor((W + 2^14) / 2^15)

W fits in 34 bits and w in 19 bits, signed, in units of 2^-16. Each 14-bit
sample x (I and Q alike) becomes

   y = sat16(floor((x w + 2^13) / 2^14)),

so a window value of 1 gives y = 4x. Saturation acts only when the coefficients
make the window larger than 1.

N code, a0, a1 and a2 are sampled from the ``cfg_*`` inputs in the cycle in which
the dwell's start sample is held in ``first_window_sample``, and hold for every
sample of that dwell. A register change in any later cycle waits for the next
dwell.

FFT
~~~

The transform is a radix-2^2 single-path delay feedback FFT, decimation in
frequency, 16-bit I and Q, with every butterfly dividing by two. It computes

   X[b] = (1/N) sum over n of y[n] exp(-j 2 pi b n / N)

to within a few LSB. Against a floating-point FFT the largest error of the
model's own check (240 transforms of windowed tones and of half-scale random
data) is 3.75 LSB.

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay D
     - Kind
     - Delay line
     - Used for N
   * - 1
     - 128
     - BF2I
     - SRAM, 64 words
     - 256
   * - 2
     - 64
     - BF2II
     - SRAM, 32 words
     - 256, 128
   * - twiddle 1
     -
     - block 256
     -
     - 256, 128
   * - 3, 4
     - 32, 16
     - BF2I, BF2II
     - flip-flops
     - all
   * - twiddle 2
     -
     - block 64
     -
     - all
   * - 5, 6
     - 8, 4
     - BF2I, BF2II
     - flip-flops
     - all
   * - twiddle 3
     -
     - block 16
     -
     - all
   * - 7, 8
     - 2, 1
     - BF2I, BF2II
     - flip-flops
     - all

N = 256 uses every stage, N = 128 starts at stage 2 and N = 64 at stage 3. The
arithmetic on a frame is that of the following sequence of array operations on
its N windowed samples x[0] to x[N - 1], applied for D = N/2, N/4, ..., 1.

Butterfly. For every block of 2D positions starting at s and every k from 0 to
D - 1, with a = x[s + k] and b = x[s + k + D]:

   x[s + k] = floor((a + b) / 2),  x[s + k + D] = floor((a - b) / 2),

real and imaginary parts separately. The results always fit in 16 bits.

Trivial rotation. In the BF2II stages (D = 64, 16, 4, 1), b is first multiplied
by -j, b' = (b_im, -b_re) held in 17 bits, when (s + k + D) mod 4D >= 3D. For
N = 128 the first stage is the BF2II of D = 64, where this never happens.

Twiddle. After the BF2II stages of D = 64, 16 and 4, every position p is
multiplied by exp(-j 2 pi e / 256), with block B = 4D, l = p mod B, quarter
k = floor(l / D), f = (0, 2, 1, 3)[k] and

   e = ((l mod D) x f x 256 / B) mod 256

   C = cos256(e),  S = cos256(e - 64)

   re' = sat16(floor((re C + im S + 2^14) / 2^15))

   im' = sat16(floor((im C - re S + 2^14) / 2^15))

The angle 0 is exact (C = 32768, S = 0). Saturation acts only on a value whose
modulus exceeds 32767, which needs both parts near full scale.

Output order. After the last stage, position i holds bin bitrev(i), the
bit-reversed i over log2 N bits, and the bins are sent in that order.

In the pipeline each stage keeps the phase of its block and restarts it at the
first sample of every frame. Until the new frame's first sum appears D samples
later, the delay line still sends the previous frame, so the position used by the
twiddle after the stage keeps counting through those samples. A stage whose N
code leaves it out passes the sample through its output register unchanged, and
the twiddle after stage 2 uses the angle 0, so the pipeline takes the same number
of cycles at every N.

The delay lines of stages 1 and 2 are single-port SRAMs (``sram_sp64x64``) with two
samples a word, the later sample in bits 63:32, each sample {re[15:0], im[15:0]}.
With W words in use, the delay line counts its shifts. An even shift reads the
word at address A + 1 (modulo W). The odd shift after it writes the two samples
of the pair at address A, takes the read word into the SRAM read register, and
advances A. The read register sends the earlier sample of the word at the next
even shift and the later one at the odd shift, so the delay is 2W samples. The
port reads and writes in different cycles however the shifts are spaced, and the
read data go straight into the read register, which holds them while the SRAM's
outputs stay unchanged until its next read.

Magnitude
~~~~~~~~~

The magnitude of a bin is

   m = floor(sqrt(re^2 + im^2))

of the last stage's 16-bit outputs. It lies between 0 and 46340 and is sent
unsigned in 16 bits. The squares are registered, then their sum (at most 2^31),
then eight stages of the digit-by-digit square root, each finding two result
bits. The magnitude takes 10 cycles.

Frames and dwells
~~~~~~~~~~~~~~~~~

Markers are decoded as in the Interface document, section Dwell markers, from the
sample in ``first_window_sample`` and a state bit that tells whether a dwell is
open. Only valid samples count.

.. list-table::
   :header-rows: 1

   * - Valid sample with marker
     - Dwell open
     - Sample is in a dwell
     - Effect
   * - 1
     - either
     - yes, first of a new dwell
     - an open dwell ends before it
   * - 2
     - yes
     - yes
     -
   * - 3
     - yes
     - yes, its last
     - the dwell ends after it
   * - 0
     - yes
     - no
     - the dwell ends before it
   * - 0, 2, 3
     - no
     - no
     -

Dwells are numbered in the order of their start markers from 0 after reset,
modulo 32. The first sample of a dwell is position 0 of its first frame, and
frames follow each other every N samples of the dwell. A frame is whole when all
its N samples lie in the dwell. Only whole frames are sent. The samples of a
partial last frame enter the transform but its bins are never sent.

The pipeline moves by tokens. While a dwell is open, a token is a valid sample.
While no dwell is open, every cycle is a token, valid or not, so the last frame
of a dwell leaves the pipeline without further samples. A token takes a fixed
number of cycles through the pipeline (see `Latency`_), and the delay lines shift
only when a token reaches them. The bins of a whole frame therefore leave with
the N tokens that begin with the token of its last sample. Bin i in output order
leaves with the token that entered i tokens after the frame's last sample. When a
dwell stays open without valid samples, nothing moves, and its earlier frames
wait in the pipeline.

``bin_first_frame`` marks the first frame of its dwell whose bins are sent. A
frame that is dropped (see `Changes of N`_) does not take the mark from the next
one.

Dwell ends
^^^^^^^^^^

Every dwell gives exactly one dwell-end event, in dwell order, at most one a
cycle. The event of a dwell leaves at the earliest in the cycle in which the last
bin of the dwell's last sent frame is sent (and then counts as coming after it),
and always before the first bin of a later dwell's frame. It never leaves before
the token on which the dwell's end was seen has reached the output. In that
order each event leaves in the first cycle allowed.

``dwell_end_frames`` counts the dwell's whole frames whose last bin was sent.
``dwell_end_n_code`` is the N code latched at the dwell's start.

Events that wait are held in a queue of four entries. An entry holds one dwell
and any number of following dwells that had no whole frame and share its N code.
A dwell without a whole frame joins the last entry when the N codes agree, and
otherwise takes a new entry. When all four entries are taken, any further dwell
joins the last entry and is reported with that entry's N code, no frames and
``dwell_end_flushed`` clear. This needs at least four changes of N among dwells
without a whole frame that end while earlier events still wait.

Changes of N
^^^^^^^^^^^^

A dwell start that lowers N cuts the frame whose samples are still in the stages
that the new N bypasses. The frame being sent is cut when the new dwell's start
token comes at most N_old - N_new tokens after the frame's last sample. The bins
of that frame that left before the start token are correct and have been sent,
the remaining bins are not sent, ``bin_last`` is never given for the frame, and
the frame's dwell ends with ``dwell_end_flushed`` set. A start that raises N cuts
nothing.

A whole frame whose last sample reaches the output while events of earlier
dwells still wait in the queue is dropped: none of its bins is sent, and its
dwell ends with ``dwell_end_flushed`` set. This keeps every event ahead of the
bins of later dwells. It happens only when N is lowered after a long run of
dwells without a whole frame, since at equal or rising N the events always leave
in time.

Latency
~~~~~~~

A token held in ``first_window_sample`` in cycle c reaches the output registers
in cycle c + 34 (c + 33 with ``MAX_POINTS`` = 128).

.. list-table::
   :header-rows: 1

   * - Step
     - Registers
   * - marker decoding, frame position
     - 1
   * - window
     - 5
   * - stage 1 (``MAX_POINTS`` = 256 only)
     - 1
   * - stage 2
     - 1
   * - twiddle 1
     - 3
   * - stages 3 and 4
     - 2
   * - twiddle 2
     - 3
   * - stages 5 and 6
     - 2
   * - twiddle 3
     - 3
   * - stages 7 and 8
     - 2
   * - magnitude
     - 10
   * - bin and dwell-end registers
     - 1
   * - total
     - 34

When the samples of a frame come in consecutive cycles, its first bin is sent
N - 1 + 34 cycles after its first sample was held in ``first_window_sample``.

.. list-table::
   :header-rows: 1

   * - N
     - First bin after the first sample (cycles)
     - Last bin after the first sample (cycles)
   * - 64
     - 97
     - 160
   * - 128
     - 161
     - 288
   * - 256
     - 289
     - 544

With ``MAX_POINTS`` = 128 each figure is one cycle less.
