gating-1: clock gates from registered enables in the top
=======================================================

Clock gating throughout is a requirement, and the top fell short of it at the
freeze: synthesis left 827 enable bits of the top with a multiplexer because
their enables were late or untimed. 784 of them were the FIFO entries of the
four link receivers, written on lane 0's ``res_out_valid``, which arrives too
late in the cycle for a gate's enable. The other 43 read registers at either
end of the register-domain crossing, whose paths the crossing's bound leaves
untimed. The lane had no such bit.

Fix
---

The top's receivers are now a module of their own. A free entry holds nothing,
so the entry that the write pointer names loads the port in every cycle while
the receiver is not full, and its gate reads only the pointer and the count. The
crossing's core side takes a transfer through a core-domain copy of
``acknowledge``, and the dwell gate reads a copy of ``configured``. The lower
halves of ``OVERRUNS`` and ``SKIPPED`` and their increments load only after a
change. Bits that stay without a gate follow the rule now in the Annecy-TDS
specification, section Clock gating: sets of one or two bits, counters built
bit by bit, and the crossing's holding registers. From the reports of
synthesis:

::

   synth-3  [SEQ-011] module emi_scan: 213 clock gates for 1575 bits, of which 483 keep a
            multiplexer; no gate for 84 bits in small sets and 827 with a late or untimed enable
   synth-4  [SEQ-011] module emi_scan: 330 clock gates for 2492 bits, of which 483 keep a
            multiplexer; no gate for 88 bits in small sets and 0 with a late or untimed enable

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, ``emi_scan`` own logic
     - synth-3, signoff-top-4
     - synth-4, signoff-top-5
   * - clock gates
     - 213
     - 330
   * - enable bits gated, of those that synthesis counts
     - 1,575 of 2,486 (63%)
     - 2,492 of 2,580 (97%)
   * - enable bits late or untimed
     - 827
     - 0
   * - registers
     - 3,352
     - 3,417
   * - cells after synthesis
     - 11,466
     - 10,100
   * - clock power, workload, the top's own cells
     - 6.99 mW
     - 5.82 mW
   * - sequential power, the top's own cells
     - 11.16 mW
     - 7.81 mW
   * - power with the four lanes
     - 281.9 mW
     - 277.5 mW

Power is sign-off's, on the bench's workload run with the lanes at their own
run's 65.2 mW. The workload grew from 115,755 ns to 116,355 ns between the two
runs, because the bench now also reads ``SKIPPED``, so the power figures compare
two slightly different runs. The equivalence proof of the synthesized top with
the RTL, the ten bench runs, the unit benches of the data path and the control,
and the mutant runs (mutants-2) pass on the new RTL. The lane, whose 66
ungated bits lie in sets of one or two, was not changed.
