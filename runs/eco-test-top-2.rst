..
   ===========================================================================
   eco-test-top-2.rst  Metal-only ECO test run on the signed candidate top
   ===========================================================================

=====================================================
Run eco-test-top-2: metal-only ECO, candidate top
=====================================================

This run repeats the top's metal-only ECO test change of run
eco-test-top-1 on the top of the first release 1.1 candidate build
(``runs/release-1.1-rc1.rst``, run top-full-8), whose own sign-off passed
every check of the top (SIGNOFF OPEN on ``levels`` alone), with the engine
signed at its own level in the same build (engine-full-10). The change is
a test change of the flow and not a fix of the design: it is kept in
``tests/cases/metal_eco/`` and never applied to ``rtl/``. It never reached
that build's final database, engine views or hand-off: the ECO stage and
sign-off worked on copies in ``build/metal_eco/portolan_tmo`` with the
configuration ``portolan_tmo-eco_test`` and ``--out
build/signoff/portolan_tmo.eco_test``.

``make eco-test-top`` ran in the candidate's clone at commit ``a3d36d3``
(22:42 to 23:40 UTC, ``-j 8``, beside the candidate's other runs).

1. Change and spares
====================

The change is that of eco-test-top-1: ``input_valid`` of the grid
sequencer takes a centre from the feed only outside the first cycle of a
phase, by an AOI gate and an inverter on spares. The ECO stage's report
(``reports/metal_eco.rpt``)::

   Spares used
     cell                 kind   spare                         distance_um  centroid_um
     input_valid_n        a21oi  spare_c070_a21oi_0                  61.04  (3620.15, 697.50)
     input_valid_d        inv    spare_c063_inv_1                    79.46  (3577.76, 587.90)

   Tie connections cut
     spare_c070_a21oi_0/A1                spare_c070_lo_1
     spare_c070_a21oi_0/A2                spare_c070_lo_1
     spare_c070_a21oi_0/B1                spare_c070_lo_1
     spare_c063_inv_1/A                   spare_c063_lo_0

   Pins moved
     u_grid_sequencer.input_valid$_DFF_PP0_/D         _039794_ -> eco_input_valid_d

   nets_rerouted        8
   cells_changed        0
   router_markers       0
   antenna_violations   0

The eight nets rerouted are those whose pins changed: ``_000013_``,
``_039794_``, ``eco_input_valid_n``, ``eco_input_valid_d``,
``u_grid_sequencer.centre_feeding``, ``u_grid_sequencer.column_busy``
and the tie nets ``spare_c063_lo_0`` and ``spare_c070_lo_1``. The flow's
timing did not move (setup +0.306 ns slow, hold +0.085 ns fast).

2. Sign-off
===========

Sign-off judged the layout's checks (``--only`` with frozen, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions). The bench, coverage, mutants and gatesim
were left out, because they judge the function that the test change
alters. All 22 checks passed::

   PASS  frozen       3 of 3 items passed, 930 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed, 3212 s
   PASS  drc          3 of 3 items passed, 3305 s
   SIGNOFF PARTIAL portolan_tmo-eco_test (not signed off): 22 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rebuilt, levels, goals, faults, record

=============== =========================================================
Figure          Value
=============== =========================================================
frozen          base_layers, pins, outline: 0 changes each
cells           0 added, 0 removed, 0 resized, 0 moved
nets_rerouted   8
equiv           112 of 112 outputs and every register equal to the
                synthesis of the changed RTL
rtl             112 of 112 outputs equal to the changed RTL
slack           setup +0.355 ns, hold +0.096 ns (as the start)
ir              0.59% static drop (as the start)
drc, lvs        pass, the engines taken as black boxes on their own
                sign-off report of the same GDS
=============== =========================================================

Run eco-test-top-1's failures on antenna, DRC and LVS came from its
start, which was not signed off; on this signed start none recurs.

3. The untouched check
======================

The target's own check of the files that a test run must not change
failed: 24 guarded files changed during the run. All 24 are the hand-off
files of both levels, which ``make handoff`` of the candidate build wrote
in the same clone at 23:19, while this run was in its sign-off (each line
reads ``absent -> ...``). The 14 other guarded files (both levels' final
database, DEF and GDS and the engine's views) kept their sums. The check
cannot tell which process wrote a file, so it failed as it should; the
run shows that a test change and a hand-off must not run in one build
folder at the same time.
