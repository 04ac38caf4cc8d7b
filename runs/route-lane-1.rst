route-lane-1: clock tree, routing and the first sign-off of the lane
===================================================================

The placed lane was taken through the clock tree, global and detailed routing,
fill cells and GDS, and then through a whole sign-off run. Each stage takes
under a minute on four threads, so the run was repeated as settings changed.

Clock tree
----------

The kit's fanout limit of 8 holds on clock nets, so the leaves drive eight
sinks at most (``-sink_clustering_size 8``). The tree builder trades skew for
slack unless ``-max_skew`` bounds it. Timing is repaired behind the tree only
after the functional constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the register nearest the mean clock
arrival.

.. list-table::
   :header-rows: 1

   * - ``-max_skew``
     - Clock buffers
     - Levels
     - Latency at slow (ns)
     - Tree skew (ps)
   * - none
     - 2,399
     - 11
     - 1.38 to 1.61
     - 227
   * - 0.08
     - 1,297
     - 9
     - 1.46 to 1.59
     - 124
   * - 0.05
     - 1,409
     - 10
     - 1.37 to 1.47
     - 99

The builder balances each memory's clock pin against its own insertion delay,
so the memories' pins arrive up to 0.6 ns before the registers at the tree and
within the registers' range once the memories' internal delay is counted.

First sign-off
--------------

With ``-max_skew 0.08`` the lane routed with no overflow beyond three gcell
edges that still had free tracks, and detailed routing ended with no violation
after six iterations. The sign-off run read that layout:

::

   FAIL  slack        39 of 42 items passed, 168 s
         fail setup/func/slow_1p08V_125C: -0.075612 ns (at least 0), u_front.u_fft.u_stage2.g_memory.u_delay.odd$_DFFE_PN0P_/Q to u_front.u_fft.u_stage2.g_memory.u_delay.held[14]$_DFFE_PP_/D; 1 of 16543 endpoints miss, by 0.07561 ns in all
         fail hold/func/fast_1p32V_m40C: -0.078051 ns (at least 0), smp_in[65] to u_stream.slot_data[1][3]$_DFF_P_/D; 29 of 16543 endpoints miss, by 0.9111 ns in all
   ERROR bench        0 of 1 items passed, 2 s
         error run: the bench does not build: %Error-MODMISSING: rtl/common/sram_sp256x48.sv:10:3: Cannot find file containing module: 'RM_IHPSG13_1P_256x48_c2_bm_bist'
   FAIL  structure    5 of 6 items passed, 41 s
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

The bench error also stopped coverage, mutants, gate simulation, power and IR
drop. LVS, routing, antenna, grid, clocks, electrical and the constraint checks
passed. The front-end, back-end and well rules of DRC found no marker; the run
was stopped after 30 minutes in the extra rules, and its DRC and LVS copies of
the GDS were taken while the layout was being built again, so they are not
counted for either layout.

Causes and fixes
----------------

The setup miss is a mode select of a delay line: one ``sg13g2_buf_1`` drove
201 fF with a 1.27 ns edge into the memory's output multiplexers. The flow's
estimate had given the path 0.47 ns of slack, and sign-off reads the wires with
12% more capacitance at the slow corner, which a slow edge turns into far more
delay. Behind the tree the flow now repairs slew and capacitance with 30% and
20% margins before it repairs timing.

The hold misses are stream inputs whose capture registers sit later than the
mean clock arrival. Hold was repaired to 0.1 ns on the global routes, and the
routed wires took it to -0.05 ns in the flow's own extraction. A repair on the
extracted routes now follows detailed routing, with 0.2 ns of setup and
0.15 ns of hold in hand, and a repair of the routed clock tree against
``-max_skew`` before it.

The top's merge memory was added to the lane's macros for the top testbench,
which tests the lane where it stands. ``test_mode`` is in the lane's fixed port
list for the top's resets and is read by nothing inside the lane; it is listed
as an unread input with that reason. The extra DRC rules are left out, as at a
release of a block of over 10,000 cells.

.. list-table::
   :header-rows: 1

   * - Flow view, routed
     - Setup (ns)
     - Hold at fast (ns)
     - Register latency at slow (ns)
     - Routed tree skew (ps)
   * - first sign-off
     - +0.466
     - -0.047
     - 1.23 to 1.59 (early and late)
     - not measured
   * - after the fixes
     - +0.428
     - +0.146
     - 1.299 to 1.500 (mean of early and late)
     - 200 (was 227 before the routed repair)

Second sign-off
---------------

The second run read the layout after these fixes, and took 18.6 minutes with
eight jobs:

::

   PASS  slack        42 of 42 items passed, 181 s
   PASS  drc          3 of 3 items passed, 1107 s
   FAIL  mutants      1 of 2 items passed, 1011 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for emi_lane: run once with --record, and commit it
   SIGNOFF FAIL emi_lane (not signed off): 27 passed; failed: mutants, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Value
   * - setup slack, slow
     - +0.421 ns
   * - hold slack, fast
     - +0.120 ns
   * - mean clock arrival, slow
     - 1.464 ns
   * - clock skew
     - 0.264 ns
   * - port skew
     - 0.173 ns
   * - clock slew
     - 69 ps
   * - cell area
     - 978,087 um2 (57,361 placed cells)
   * - utilization
     - 66.6%
   * - power
     - 61.1 mW
   * - DRC and router violations
     - 0 and 0

Both failures are listed in ``signoff/pending``. The mutants belong to the
testbench. The record needs a run with ``--record`` once nothing else is open.
Density was not checked, and the extra DRC rules were not run.

Diodes at the inputs
--------------------

The top's first sign-off run found a net into ``u_lane2/smp_in[116]`` at an
antenna ratio of 216 against 200 on Metal4. Nearly all of it is the lane's own
wire behind that pin (23.6 um2 of Metal4 on a gate of 0.109 um2, as the lane's
abstract states), which the lane's own check had passed. The lane now places an
``sg13g2_antennanp`` on each of its 372 input nets at the pin before global
routing (``flow/emi_lane/antenna_ports.tcl``), and its abstract gives every input
a diffusion area. OpenROAD's ``check_antennas`` then finds no violation in
either level.

.. list-table::
   :header-rows: 1

   * - Flow view, routed
     - Setup (ns)
     - Hold at fast (ns)
     - Register latency at slow (ns)
   * - before the diodes
     - +0.428
     - +0.146
     - 1.299 to 1.500
   * - with the diodes
     - +0.295
     - +0.151
     - 1.299 to 1.474

Third sign-off
--------------

The third whole run read the lane with its diodes, took 17.5 minutes, and wrote
the first row of figures to ``runs/signoff.csv`` (``--record``). Every check
passed. The mutants, now with the testbench's new directed cases, reached 86.7%.
What failed were the two rows of ``signoff/pending`` that no longer had anything
to cover, which were then removed:

::

   FAIL  mutants      2 of 3 items passed, 1037 s
         fail pending/all: nothing fails under the pending row emi_lane:mutants:all: remove the row
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row emi_lane:record: remove the row
   SIGNOFF FAIL emi_lane (not signed off): 27 passed; failed: mutants, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Second run
     - Third run, with the diodes
   * - setup slack, slow
     - +0.421 ns
     - +0.209 ns
   * - hold slack, fast
     - +0.120 ns
     - +0.130 ns
   * - mean clock arrival, slow
     - 1.464 ns
     - 1.450 ns
   * - clock skew
     - 0.264 ns
     - 0.184 ns
   * - port skew
     - 0.173 ns
     - 0.109 ns
   * - cell area
     - 978,087 um2
     - 979,077 um2
   * - placed cells
     - 57,361
     - 57,662
   * - power
     - 61.1 mW
     - 61.1 mW
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

A whole run with the pending list empty is still to be made; the top's check of
levels needs the lane's own verdict to be PASS.
