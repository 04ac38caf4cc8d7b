equiv-1: first proof of the lane's placed netlist
=================================================

The first equivalence check of the lane's netlist after global placement
against the RTL ended without an answer after four minutes, finding no relation
between the registers.

The reference netlist carries four unknown values, where ``link_receiver``
reads its three-entry FIFO at pointer 3 and the RTL gives x. The job asked the
netlist to match every value of such an x, which no netlist can. The hints of
synthesis also ask for the synthesized clock gates to be read as the enables
that they replace, and the check needed the reset named.

With an x of the reference free to take any value, the clock gates read as
enables and two reset cycles on ``rst_n``, the same netlist was proved equal in
15 s, the proof's certificate checked.

A later run failed after 23 minutes, at the write enable of a detector SRAM, on
a netlist whose RTL was being edited between its synthesis and the reading of
the reference. Synthesis now reads a copy of the sources taken at its start,
the reference is read from that copy, and the next run passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - first job
     - no answer
     - 4 min
   * - x free, clock gates as enables, reset named
     - equal
     - 15 s
   * - RTL edited during the run
     - not equal
     - 23 min
   * - sources copied at synthesis
     - equal
     - under 1 min

The checker's own verdicts are kept with the tools. Not checked: the top's
netlist, which CI does not prove.
