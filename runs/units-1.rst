units-1: the lane's unit testbenches on two one-line edits
===========================================================

Run units-1 was made on commit e07018b's RTL on 2026-12-23. Two one-line
edits of the lane pass the ten runs of the top-level testbench: sign-off's
bench check (``signoff run signoff/emi_lane_150.toml --only bench``), run on a
copy of the checkout with each edit, passed 13 of 13 items both times.

``merge_plain_or_code`` (``lane_frame_output``)
   A dwell end merges into the last queue entry when the dwell is plain or
   when its N code is the entry's, instead of when both hold.

``average_upper_complement`` (``lane_detector``)
   The +1 of a complemented row of the average product's upper digits is
   dropped.

The lane's unit testbenches, run on the same copies with their case files and
their make rules, fail on both:

.. list-table::
   :header-rows: 1

   * - Edit
     - Bench, size
     - Cases that fail
     - Cases that pass
   * - ``merge_plain_or_code``
     - front end, ``MAX_POINTS`` = 256
     - ``front_event_queue`` (84 errors; the run stops at the first failing
       case)
     - none run
   * - ``merge_plain_or_code``
     - front end, ``MAX_POINTS`` = 128
     - ``front128_stress``: dwell end 28 with N code 1 instead of 0, cycle
       5,525, one error
     - ``front128_resolution``
   * - ``average_upper_complement``
     - back end
     - ``band_b`` (2 of 130 words), ``band_cd`` (2 of 129), ``band_b_real``
       (25 of 65)
     - ``drain``, ``reset``

On the unedited RTL ``front-test``, ``front-bad``, ``back-test`` and ``back-bad`` all passed
through the project's make, in 81 s together (Verilator 5.046, the simulator
of 2026-12-14). ``front-bad`` and ``back-bad`` were each seen to fail once
when given a case that the edit leaves passing (``front128_resolution`` and
``drain``): the run printed ``passed`` and the target exited with status 2.

``front-lint`` fails on this RTL, with Verilator's warning that ``rst_n`` of
``lane_fft_delay_flops`` is unused; it is outside the landing checks.
