..
   ===========================================================================
   eco-test-engine-1.rst  First metal-only ECO test run on the engine
   ===========================================================================

==============================================
Run eco-test-engine-1: metal-only ECO, engine
==============================================

This run tries the metal-only ECO flow (Portolan-TMO flow and technology
set-up, section 8) on the engine's layout with spare cells. The change is
a test change of the flow and not a fix of the design: it is kept in
``tests/cases/metal_eco/`` and never applied to ``rtl/``.

The start is the final database of ``make engine-all`` in a checkout at
commit ``9a3feb7``, which holds the spares stage (61 clusters, 854 spare
cells and 305 tie cells). That layout was built for this run and was not
put through a full sign-off of its own here. The ECO stage ran with the
script of commit ``0a4de11``, and sign-off 1.6d judged the result with
``make eco-test-engine`` (``-j 8``, the rules of commit ``5acba85``) in
48 minutes, of which DRC took 46.

1. Change
=========

The output stage's ``frame_done`` flag is set for one cycle only. Its
next state gains the term ``!frame_done``::

   -      frame_done <= !frame_start && (frame_done || (pix_out_ready && last_presented));
   +      frame_done <= !frame_start && !frame_done && pix_out_ready && last_presented;

The flop ``u_output_stage.frame_done$_DFF_PN0_`` has no enable, and its
D input is driven by ``_48279_`` (an AOI gate) on net ``_24408_`` in the
final netlist. The new next state is the old one AND NOT ``frame_done``,
which an inverter and a NOR gate give::

   cell frame_done_n  inv   A=@u_output_stage.frame_done$_DFF_PN0_/D  Y=eco_frame_done_n
   cell frame_done_d  nor2  A=eco_frame_done_n  B=u_output_stage.frame_done  Y=eco_frame_done_d
   move u_output_stage.frame_done$_DFF_PN0_/D  eco_frame_done_d

2. ECO stage
============

The stage took 26 s. Both cells were mapped into cluster 5, about
110 um north-west of the flop. The spares used are listed
below.

============== ====== ===================== ============== ==================
Cell           Kind   Spare                 Distance (um)  Centroid (um)
============== ====== ===================== ============== ==================
frame_done_n   inv    ``spare_c005_inv_1``  107.26         (883.43, 24.52)
frame_done_d   nor2   ``spare_c005_nor2_1`` 47.55          (861.63, 39.63)
============== ====== ===================== ============== ==================

The inverter's input was cut from tie net ``spare_c005_lo_0`` and both
NOR inputs from ``spare_c005_lo_1``; both tie cells keep other loads.
Seven nets were routed again: the six whose pins changed (``_24408_``,
``eco_frame_done_n``, ``eco_frame_done_d``, ``u_output_stage.frame_done``
and the two tie nets) and ``net1619``, whose Metal2 jog the router moved
by 0.42 um to make way. The router left no marker and ``check_antennas`` no violation.

The stage's timing on the flow's own extraction did not move, as the
changed nets lie off the critical paths::

   figure                start     result
   setup_slow_ns         0.752      0.752
   setup_fast_ns         2.087      2.087
   hold_slow_ns          0.246      0.246
   hold_fast_ns          0.087      0.087

3. Sign-off
===========

Sign-off ran ``METAL_ECO_CHECKS``: the layout's checks with ``frozen``,
``equiv`` and ``rtl``, and not the function group or the mutants. All
22 checks passed, so the verdict is ``SIGNOFF PARTIAL``, as for any run
with ``--only``. The frozen figures are given below.

=============== =======
Figure          Value
=============== =======
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   7
=============== =======

The results by check are listed below, with the main line of each.

============ ====== =============================================================
Check        Result Excerpt
============ ====== =============================================================
frozen       PASS   base_layers, pins, outline: 0 changes
equiv        PASS   5625 of 5625 registers' next states proved equal to the
                    synthesised netlist (the changed RTL's)
rtl          PASS   5352 of 5625 next states proved, 0 differences in 64 random
                    runs of 20,000 cycles; 273 of 17,809 compare points rest on
                    the random runs, as at release 1.0
structure    PASS   7 of 7 items, 3 listed unread inputs
crossings    PASS   2 of 2 items
placement    PASS   check_placement clean
macros       PASS   7 of 7 items
grid         PASS   7 of 7 items
routing      PASS   0 opens of 36,375 signal nets, 0 shorts, 0 violations
antenna      PASS   0 nets break an antenna rule
power        PASS   44.92 mW on the workload run
ir           PASS   0.038% static drop
drc          PASS   862 KLayout rules, no marker; density not checked, SRAMs
                    as black boxes
lvs          PASS   0 opens, 0 shorts, 0 port faults; SRAMs as black boxes
corners      PASS   12 of 12 items
parasitics   PASS   3 of 3 items
slack        PASS   setup +0.956 ns (func, slow), hold +0.089 ns (fast)
clocks       PASS   10 of 10 items
electrical   PASS   19 of 19 items
sdc          PASS   20 of 20 items
constrained  PASS   19 of 19 items
exceptions   PASS   3 of 3 items
============ ====== =============================================================

``make eco-test-engine`` recorded the sums of 38 guarded files (the
levels' final databases, DEFs and GDS, the engine's views and the
hand-off) before the run and found them unchanged after it.

4. Review cases
===============

On the same start:

* ``make eco-refusal-test`` passed. The stage refused a second mux2 at
  the flop (``no free spare of kind mux2 within 151.2 um of cell
  select_b's pins at (868.50, 38.59) um; the nearest, spare_c006_mux2_0,
  is 160.09 um away``), a cell of kind ``nand4`` and an output folder in
  ``build/stripe_engine``, each with its own message and no database
  written.
* ``make eco-review-tie`` passed: with ``spare_c000_tiehi_0`` taken out
  of the result, sign-off's ``frozen`` failed on ``base_layers`` (``1
  changes: spare_c000_tiehi_0 (sg13g2_tiehi gone from 77.28 75.6 MX)``).
* ``make eco-untouched-selftest`` passed: the untouched check failed on a
  copy of the guarded files whose engine DEF had been changed.
* ``make eco-review-equiv`` passed: the result against the synthesis of
  the unchanged RTL failed ``equiv`` on one register alone (``1 of 5625
  registers' next states differ from the synthesised netlist:
  u_output_stage.frame_done``), so the change reached the layout.
* ``make eco-cells-selftest`` passed: with a route that also moves
  ``spare_c000_tielo_0`` by one site, the stage failed with ``Error: cell
  spare_c000_tielo_0 changed from {sg13g2_tielo {67680 75600} MX FIRM} to
  {sg13g2_tielo {68160 75600} MX FIRM}``.
* ``make eco-access-selftest`` passed: with a first route made to stop on
  DRT-1231 naming ``u_splat_accum.frame_done``, the stage destroyed that
  net's wire, routed again and listed the net in its report
  (``access_retries 1``).

5. Findings
===========

* The stage first counted six nets rerouted against sign-off's seven. Its
  wire comparison used length, shape count and box, which a jog moved by
  one track keeps (``net1619``). It now compares every opcode and value of
  each wire (commit ``18058e3``) and counts seven; the stage ran again and
  wrote a byte-identical DEF and netlist, so the sign-off results above
  stand.
* Not run: the function group, the mutants and ``gatesim``, which judge
  the function that the change alters, and ``size``, ``levels``,
  ``record``, ``goals`` and ``lock``. The changed RTL's own bench was not
  run.
* The start layout is this checkout's own build of the spares commit and
  was not signed off as a whole here.
