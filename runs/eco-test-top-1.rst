..
   ===========================================================================
   eco-test-top-1.rst  First metal-only ECO test run on the top
   ===========================================================================

===========================================
Run eco-test-top-1: metal-only ECO, top
===========================================

This run tries the metal-only ECO flow (Portolan-TMO flow and technology
set-up, section 8) on the top's layout with spare cells, after run
eco-test-engine-1. The change is a test change of the flow and not a fix
of the design: it is kept in ``tests/cases/metal_eco/`` and never
applied to ``rtl/``.

The start is the final database of ``make top-all`` in a checkout at
commit ``9a3feb7``, which holds the spares stage (101 clusters, 1,414
spare cells and 505 tie cells), with the engine views of the same
checkout's ``make engine-all``. That layout was built for this run and was
not put through a full sign-off of its own here. The ECO stage and
sign-off 1.6d ran with ``make eco-test-top`` (``-j 8``) at commit
``18058e3``. Sign-off took 127 minutes, of which DRC took 126, beside
other sign-off runs on the machine (the release top's DRC took 38). The
top's configuration reads the engine views in ``build/stripe_engine/views``,
as the release does.

1. Change
=========

The grid sequencer's ``input_valid`` takes a centre from the feed only
outside the first cycle of a phase::

   -      input_valid <= column_busy | centre_feeding;
   +      input_valid <= column_busy | (centre_feeding & !phase_start);

The flop ``u_grid_sequencer.input_valid$_DFF_PP0_`` has no enable, and an
OR gate (``_079029_``) drives its D input on net ``_039794_`` in the final
netlist. ``phase_start`` resets to one, and its flop
``u_grid_sequencer.phase_start$_DFF_PP1_``, which has a reset and no set,
holds the complement, so its output net ``_000013_`` carries
``!phase_start``. An AOI gate and an inverter give the new next state,
and the OR gate is left driving nothing::

   cell input_valid_n  a21oi  A1=u_grid_sequencer.centre_feeding  A2=@u_grid_sequencer.phase_start$_DFF_PP1_/Q  B1=u_grid_sequencer.column_busy  Y=eco_input_valid_n
   cell input_valid_d  inv    A=eco_input_valid_n  Y=eco_input_valid_d
   move u_grid_sequencer.input_valid$_DFF_PP0_/D  eco_input_valid_d

2. ECO stage
============

The make of synthesis, the ECO stage and the GDS merge took 63 s; the
stage's incremental and detailed routes took 6 s. The spares used are listed below.

============== ====== ====================== ============== ===================
Cell           Kind   Spare                  Distance (um)  Centroid (um)
============== ====== ====================== ============== ===================
input_valid_n  a21oi  ``spare_c070_a21oi_0`` 61.04          (3620.15, 697.50)
input_valid_d  inv    ``spare_c063_inv_1``   79.46          (3577.76, 587.90)
============== ====== ====================== ============== ===================

The AOI gate's three inputs were cut from tie net ``spare_c070_lo_1`` and
the inverter's from ``spare_c063_lo_0``. The two cells lie in different
clusters: the AOI gate's centroid is pulled north by the
``column_busy`` net, whose nearest tap lies 190 um above the flop, and
the inverter then takes the cluster nearest the middle of the AOI gate
and the flop. Eight nets were routed again, all of them nets whose pins
changed (``_000013_``, ``_039794_``, ``eco_input_valid_n``,
``eco_input_valid_d``, ``u_grid_sequencer.centre_feeding``,
``u_grid_sequencer.column_busy`` and the two tie nets), and the router
moved no other wire. ``_039794_`` is left with its OR gate alone. The
router left no marker and the flow's ``check_antennas`` no violation.

The stage's timing on the flow's own extraction did not move::

   figure                start     result
   setup_slow_ns         0.306      0.306
   setup_fast_ns         2.568      2.568
   hold_slow_ns          0.247      0.247
   hold_fast_ns          0.085      0.085

3. Sign-off
===========

Sign-off ran ``METAL_ECO_CHECKS``, as for the engine. Nineteen checks
passed, ``antenna`` and ``drc`` failed and ``lvs`` ended in an error, so
the verdict is ``SIGNOFF FAIL``. None of the three comes from the change
(sections 4 and 5). The frozen figures are given below.

=============== =======
Figure          Value
=============== =======
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   8
=============== =======

The results by check are listed below, with the main line of each.

============ ====== =============================================================
Check        Result Excerpt
============ ====== =============================================================
frozen       PASS   base_layers, pins, outline: 0 changes
equiv        PASS   10552 of 10552 registers' next states proved equal to the
                    synthesised netlist (the changed RTL's)
rtl          PASS   10552 of 10552 next states and 112 of 112 outputs proved
                    equal to the changed RTL
structure    PASS   6 of 6 items
crossings    PASS   8 of 8 items
placement    PASS   3 of 3 items
macros       PASS   11 of 11 items
grid         PASS   7 of 7 items
routing      PASS   0 opens of 68,023 signal nets, 0 shorts, 0 violations
antenna      FAIL   net11698, ratio 206.77 on Metal5 at a bank's B_ADDR[3], also
                    in the start (section 4)
power        PASS   76.35 mW on the workload run, the engines by their Liberty
ir           PASS   0.44% static drop
drc          FAIL   12,288 markers of metal1_pin_Offgrid, all in the SRAMs
                    inside the engines (section 5)
lvs          ERROR  inside/stripe_engine: nothing shows that this macro is clean
                    (section 5); opens, shorts and ports pass
corners      PASS   12 of 12 items
parasitics   PASS   3 of 3 items
slack        PASS   setup +0.355 ns (func, slow), hold +0.096 ns
clocks       PASS   16 of 16 items
electrical   PASS   19 of 19 items
sdc          PASS   21 of 21 items
constrained  PASS   19 of 19 items
exceptions   PASS   3 of 3 items
============ ====== =============================================================

``make eco-test-top`` recorded the sums of the 38 guarded files before
the run and found them unchanged after it.

4. Antenna violation of the start
=================================

Sign-off's ``antenna`` check fails on one net::

   fail nets: 1 nets break an antenna rule: net11698 on Metal5 at
     u_grid_arbiter.u_bank_rmw3.u_count_bank.u_macro/B_ADDR[3]
     (ratio 206.77, at most 200.00)

``net11698`` is not one of the ECO's nets: its DEF record is the same in
the start and in the result. Sign-off's antenna check on the start itself
(``signoff run signoff/portolan_tmo.toml --only antenna``, in
``build/signoff/portolan_tmo.start_antenna``) fails on the same net with
the same ratio. The layout tool's
``check_antennas``, in the top's detailed route stage and in this ECO
stage, reported no violation on the same wires, so the two checks
disagree on this net. A metal-only ECO may not add the diode that the
flow's repair would use, and this run does not try to mend the start.

5. DRC and LVS of the engines
=============================

At release 1.0 the top's DRC and LVS took the engines as black boxes,
because the engine's own sign-off report
(``build/signoff/stripe_engine/report.json``) had passed on the same GDS.
That report is still release 1.0's, whose engine GDS differs from the
layout with spares, so this run looked inside the engines. DRC then
reached the kit's SRAM layout inside each engine. Every shape and label
off the 5 nm grid on the Metal1 pin layer of the engine's GDS belongs to a
cell inside ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (``RSC_IHPSG13_WLDRVX8``,
``RM_IHPSG13_1P_BLDRV``, ``RSC_IHPSG13_CBUFX8``), such as the label at
(4931.451, 1424.64) um in the top, and the engine's own DRC skips them
with the SRAM as a black box. The start's top GDS and the result's hold
the same 3,072 off-grid polygons on that layer. LVS stopped on the engine
for the same reason. A full sign-off of the engine with spares at
its own level, and then the top's DRC and LVS again, would settle both;
neither was run here.

6. Findings
===========

* The antenna violation of section 4, which belongs to the top's layout
  with spares and not to the change, and which the layout tool's own
  antenna check does not report.
* The top's DRC and LVS of this run do not judge the change, as section 5
  gives; they stay open until the engine with spares is signed off at its
  own level.
* The greedy choice put the two cells of one gate change in two clusters
  110 um apart, where one cluster would have served both.
* Not run: the function group, the mutants and ``gatesim``, which judge
  the function that the change alters, and ``size``, ``levels``,
  ``record``, ``goals`` and ``lock``.
* The start layout is this checkout's own build of the spares commit and
  was not signed off as a whole here.
