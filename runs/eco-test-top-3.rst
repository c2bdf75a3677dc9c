..
   ===========================================================================
   eco-test-top-3.rst  Metal-only ECO test run on the release 1.1 top
   ===========================================================================

=====================================================
Run eco-test-top-3: metal-only ECO, release 1.1 top
=====================================================

This run repeats the top's metal-only ECO test change of runs
eco-test-top-1 and eco-test-top-2 on the top of the release 1.1 build
(``runs/release-1.1.rst``, run top-full-9, with the outline held at the
freeze's 418 rows). The change is a test change of the flow and not a
fix of the design: it is kept in ``tests/cases/metal_eco/`` and never
applied to ``rtl/``. It never reached the release build's final
database, engine views or hand-off: the ECO stage and sign-off worked on
copies in ``build/metal_eco/portolan_tmo`` with the configuration
``portolan_tmo-eco_test`` and ``--out build/signoff/portolan_tmo.eco_test``.

``make eco-test-top METAL_ECO_JOBS=4`` ran in the release build's clone at
commit ``0240efb``, beside that build's other runs and before its ``make
handoff``. The start database is the release top that sign-off judged in
top-full-9 (SIGNOFF OPEN on ``levels`` alone).

A first attempt at 00:59 UTC ran while the engine's own sign-off of the
same build was in progress. Sign-off empties a run's folder when it
starts, so the engine's report, which the top's power, IR, DRC and LVS
read for the hardened engines, did not exist yet: those four checks
ended in an error (``macro.report: there is no file
build/signoff/stripe_engine/report.json``) and the other 18 passed. The
run below was started again once the engine's report was written; the
ECO stage's outputs were those of the first attempt, which make found up
to date. The release build's first full DRC stopped on the same error
(``runs/release-1.1.rst``, section 6).

1. Change and spares
====================

The change is that of eco-test-top-1: ``input_valid`` of the grid
sequencer takes a centre from the feed only outside the first cycle of a
phase, by an AOI gate and an inverter on spares. The ECO stage's report
(``reports/metal_eco.rpt``)::

   Spares used
     cell                 kind   spare                         distance_um  centroid_um
     input_valid_n        a21oi  spare_c069_a21oi_0                  67.01  (3593.05, 636.89)
     input_valid_d        inv    spare_c062_inv_1                   105.50  (3603.20, 580.35)

   Tie connections cut
     spare_c069_a21oi_0/A1                spare_c069_lo_1
     spare_c069_a21oi_0/A2                spare_c069_lo_1
     spare_c069_a21oi_0/B1                spare_c069_lo_1
     spare_c062_inv_1/A                   spare_c062_lo_0

   Pins moved
     u_grid_sequencer.input_valid$_DFF_PP0_/D         _039794_ -> eco_input_valid_d

   spares_used          2
   pins_moved           1
   nets_changed         8
   nets_rerouted        10
   nets_router_moved    2
   cells_changed        0
   router_markers       0
   antenna_violations   0

The eight changed nets are ``_000013_``, ``_039794_``,
``eco_input_valid_n``, ``eco_input_valid_d``,
``u_grid_sequencer.centre_feeding``, ``u_grid_sequencer.column_busy``
and the tie nets ``spare_c062_lo_0`` and ``spare_c069_lo_1``; the router
also moved the wires of two neighbouring nets,
``u_egress_fifo3.memory[1][19]`` and ``u_ingress_fifo2.memory[11][8]``.
Both spares lie within the reach of 151.2 um (Portolan-TMO specification,
section 7.6). The flow's timing did not move (setup +0.340 ns slow, hold
+0.072 ns fast, on the flow's extraction with the test ports free).

2. Sign-off
===========

Sign-off judged the layout's checks (``--only`` with frozen, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions, ``-j 4``). The bench, coverage, mutants and
gatesim were left out, because they judge the function that the test
change alters. All 22 checks passed::

   PASS  frozen       3 of 3 items passed, 920 s
   PASS  equiv        6 of 6 items passed, 549 s
   PASS  rtl          6 of 6 items passed, 1198 s
   PASS  antenna      1 of 1 items passed, 318 s
   PASS  ir           2 of 2 items passed, 2548 s
   PASS  drc          3 of 3 items passed, 3097 s
   PASS  lvs          11 of 11 items passed, 3218 s
   SIGNOFF PARTIAL portolan_tmo-eco_test (not signed off): 22 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rebuilt, levels, goals, faults, record

=============== =========================================================
Figure          Value
=============== =========================================================
frozen          base_layers, pins, outline: 0 changes each
cells           0 added, 0 removed, 0 resized, 0 moved
nets_rerouted   10 (8 changed, 2 moved by the router)
equiv           112 of 112 outputs and 10,552 registers equal to the
                synthesis of the changed RTL
rtl             112 of 112 outputs and 10,552 registers equal to the
                changed RTL
slack           setup +0.414 ns, hold +0.094 ns (as the start)
ir              0.61% static drop on VDD, 0.57% on VSS (as the start)
drc, lvs        pass, the engines taken as black boxes on their own
                sign-off report of the same GDS
=============== =========================================================

3. The untouched check
======================

The target's check of the files that a test run must not change passed:
the 14 guarded files (both levels' final database, DEF and GDS and the
engine's views) kept their sums, and no hand-off existed yet in the
build. This is the first top run whose untouched check passed; in
eco-test-top-2 it failed on hand-off files that ``make handoff`` wrote
during the run.
