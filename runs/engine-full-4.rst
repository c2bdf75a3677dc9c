..
   ===========================================================================
   engine-full-4.rst  Engine with a load margin at global route
   ===========================================================================

==========================================
Run engine-full-4: load margin
==========================================

Sign-off of engine-full-3 failed the capacitance limit on one SRAM output,
``u_line_buffer_l0.u_sram_even.u_macro/A_DOUT[40]``, at 64.07 fF against
64 fF. Sign-off extracts the slow corner with 1.12 times the capacitance of
the extraction rules, while the flow repairs on its nominal estimate, so a
net just under the limit in the flow can end just over it at sign-off. The
repair at global route now keeps 15% of each slew and load limit in hand
(``route(drv_margin)`` in the engine's settings, passed as the slew and
capacitance margins of ``repair_design``)::

   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0035] Found 223 fanout violations.
   [INFO RSZ-0036] Found 17 capacitance violations.
   [INFO RSZ-0038] Inserted 153 buffers in 153 nets.

The net of that output held 57.5 fF on the extracted nominal wires before
and 30.0 fF after. The worst pin at sign-off is now another output of the
same SRAM, with 60.92 fF against 64 fF at the slow corner.

The stages before global route gave the same databases as in engine-full-3.
The table compares the two runs. Setup is at the slow corner and hold at the
fast one.

============================= =============== ===============
Figure                        engine-full-3   engine-full-4
============================= =============== ===============
setup WNS at global route, ns 0.904           0.880
tracks over capacity          1               6
setup WNS, extracted, ns      0.835           0.801
hold WNS, extracted, ns       0.071           0.073
router markers                0               0
cell area, um2                646962.4        646808.2
sign-off setup slack, ns      0.837           0.776
sign-off hold slack, ns       0.084           0.076
worst load at slow corner, fF 64.07           60.92
============================= =============== ===============

The sign-off of this layout was a partial run with ``--record``, which
renewed eight figures in ``runs/signoff.csv``::

   signoff run signoff/stripe_engine.toml --only placement,routing,antenna,power,slack,electrical,clocks,corners,parasitics,equiv,rtl,lvs --record
   SIGNOFF PARTIAL stripe_engine (not signed off): 12 passed; ...
   figures: ... cell_area_um2=6.4681e+05 wire_length_um=2.0736e+06 power_mw=44.795 ... setup_slack_ns=0.77577 hold_slack_ns=0.075924

All twelve checks passed. The rtl check rests on random cycles for 390 of
17,809 compare points, and equiv and rtl compare with scan enable low only.
DRC, IR drop, mutants and the remaining checks were not run on this
layout. Their last results are those of engine-full-3, where DRC passed
without the density rules.

Gatesim was run once more on this layout, after the top's arbiter
assertions had been moved into clocked blocks guarded by reset
(``signoff run signoff/stripe_engine.toml --only gatesim``). It still stops
at time 0 in every run from the second random start and from all ones::

   OPEN  gatesim      0 of 24 items passed, 294 s
   [0] %Error: grid_arbiter.sv:213: Assertion failed in portolan_tmo_tb.dut.u_grid_arbiter.g_engine[1].fetch_queue_overflow: 'assert' failed.

The runs from the first and third starts pass. The row stays in
``tb/pending``, which is the project's one list of open items. The picture
of this layout is ``runs/pictures/engine-full-4.png``.
