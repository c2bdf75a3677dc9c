..
   ===========================================================================
   eco-1.rst  First runs of the ECO stage on routed layouts
   ===========================================================================

===========================================
Run eco-1: ECO stage on routed layouts
===========================================

The ECO stage (commits ``d6a1a11`` to ``bdbfbfe``) reads the slow and
fast SPEF that sign-off extracts from the filled layout
(``signoff run ... --only parasitics -D layout=fill``), repairs what
misses against zero slack and the Liberty and SDC limits, routes the
touched nets again, places fill and writes the final layout. Each engine
case below started from a copy of the filled engine of engine-full-8, so
only the parasitics run and the ECO stage ran. The parasitics run took
3 minutes on 4 threads, and the ECO stage 10 to 30 s.

1. Clean layout
===============

On the signed layout the stage (commit ``321f6a3``) found nothing and
wrote the layout unchanged: its final DEF and netlist are byte for byte
those of the fill stage. The report (``build/stripe_engine/reports/eco.rpt``)
reads::

   misses         none
   repairs        none
   layout         unchanged
   setup_slow_ns               0.586      0.586      0.586
   hold_fast_ns                0.007      0.007      0.007

This layout is the one that sign-off passed in engine-full-8 (setup
+0.834 ns, hold +0.038 ns), so sign-off was not run on it again.

2. Hold miss
============

The miss was made in a scratch copy of the project, used only for this
run: the hold uncertainty of ``core_clk`` was raised from 0.05 to 0.15 ns
in both modes' constraints, and nothing else changed. On the filled layout
sign-off then failed hold at the fast corner in both modes::

   fail hold/func/fast_1p32V_m40C: -0.062368 ns (at least 0),
     u_log_convert.code[0]$_DFFE_PP_/Q to u_line_buffer_l0.u_sram_odd.u_macro/A_DIN[0];
     4 of 11626 endpoints miss, by 0.1288 ns in all

The stage (commit ``321f6a3``) saw a larger miss than sign-off
(section 4). Its first round of hold repair added 1,720 cells, and its
second, after the changed nets had been timed again, 898 more, after
which nothing missed. In all it added 2,618 cells (2,268 buffers and 350
delay cells), resized 140, moved one tie cell and routed 9,042 nets
again. Only these cells moved in legalization. A comparison of the two
DEFs found the wiring of 196 other nets changed, which the router moved
to make way. The router left no marker and no antenna violation.

The table gives the worst slack before and after the ECO. Sign-off's
figures are over both modes.

============================= ============ ============ ==============
Figure                        Before       After        Judged by
============================= ============ ============ ==============
hold, fast corner             -0.062 ns    +0.055 ns    sign-off
setup, slow corner            +0.834 ns    +0.643 ns    sign-off
hold, fast corner             -0.093 ns    +0.043 ns    ECO stage
setup, slow corner            +0.586 ns    +0.666 ns    ECO stage
hold TNS, fast corner         -1.135 ns    0.000 ns     ECO stage
router markers                0            0            sign-off
antenna violations            0            0            sign-off
standard-cell area            646,171 um2  668,514 um2  ECO stage
============================= ============ ============ ==============

The stage's "before" figures are its own timing on sign-off's SPEF, and
its "after" figures its own extraction of the new layout. After the ECO
sign-off ran the timing, routing and antenna groups
(``--only timing,routing,antenna``), and all ten checks passed::

   PASS  slack        42 of 42 items passed, 292 s
   PASS  electrical   19 of 19 items passed, 291 s
   PASS  routing      6 of 6 items passed, 443 s
   PASS  antenna      1 of 1 items passed, 57 s
   figures: wire_length_um=2.0899e+06 period_ns=8.695 setup_slack_ns=0.64262 hold_slack_ns=0.055126

The first version of the stage repaired in one round, and fell short.
A net that hold repair splits keeps sign-off's parasitics of the whole
old net, so the new delay cell looks slower than it is. On the path into
``A_DIN[22]`` of ``u_line_buffer_l0.u_sram_odd`` the first inserted
buffer read 0.25 ns during the repair and 0.09 ns once the nets were
estimated afresh. The table lists the single-round tries, each of which
but the last stopped on the stage's hold margin and left no final
database. Sign-off judged the DEF that the 0.03 ns try had written.

=============== ============ ================== ======================
Repair          Cells added  Routed hold (ECO)  Sign-off hold after
=============== ============ ================== ======================
1 round, 0.03   1,720        -0.015 ns          -0.0002 ns, 1 endpoint
1 round, 0.05   2,665        -0.020 ns          not run
1 round, 0.08   4,477        +0.083 ns          +0.084 ns
2 rounds, 0.03  2,618        +0.043 ns          +0.055 ns
=============== ============ ================== ======================

The 0.03 ns try ran at commit ``d6a1a11``, the 0.05 and 0.08 ns tries at
``a4aff83``, which added the last repair of slew and load after a hold
cell had loaded a net to its capacitance limit.

3. Setup miss
=============

A scratch copy with the period of ``core_clk`` cut from 8.695 to
7.600 ns made sign-off fail setup by 0.189 ns on 31 endpoints. The stage
(commit ``d6a1a11``) saw -0.509 ns, resized 269 cells and stopped at
-0.173 ns on a path from the read port of ``u_line_buffer_l0.u_sram_odd``,
whose clock-to-output of 6.81 ns at the slow corner leaves no room for
sizing. It failed its setup
margin and wrote no final database. That cut is beyond what the SRAM
allows, so it is no test of the stage.

At 7.826 ns (10% off the period) the stage saw a miss of -0.283 ns, but
sign-off did not: its setup slack on the same filled layout was
+0.037 ns. The stage (commit ``d6a1a11``) resized 186 cells and routed 430
nets again, and sign-off then read setup +0.080 ns and hold +0.037 ns,
with every check of the timing, routing and antenna groups passing.

4. Liberty of the flow and of sign-off
======================================

The flow reads the kit's standard-cell Liberty, revision 0.1.4, while
sign-off reads the copy of the OpenROAD flow's IHP platform, revision
0.1.3. The two differ in their tables. With the platform's slow Liberty
in place of the kit's, the stage's own session on the 7.826 ns layout
gave setup +0.0371 ns against sign-off's +0.0374 ns, and with the kit's
-0.283 ns. Hold at the fast corner also reads worse in the flow than at
sign-off on the signed layout (+0.007 against +0.038 ns). The fast
Liberty files differ too, but hold was not timed again with sign-off's.
The flow is therefore pessimistic against sign-off, by about 4% of a long
setup path, and the ECO repairs misses that sign-off does not see. The
technology set-up chooses the Liberty and was not changed here.

5. Top layout
=============

On a copy of the filled top of top-full-6, with the engine views of
engine-full-8, the stage (commit ``321f6a3``) read the top's own SPEF from
a parasitics run of 5 minutes and found nothing to repair::

   misses         none
   layout         unchanged
   setup_slow_ns               0.314      0.314      0.314
   hold_fast_ns                0.048      0.048      0.048

The final DEF and netlist equal those of the fill stage, and a second
``make`` of the top's final database ran nothing. Sign-off was not run on
it again.

Both levels were then built from RTL in the clone, the engine with
``make engine-all`` at commit ``ea74f9b`` and the top with ``make
top-all``, which took the diode count of ``bdbfbfe`` and so redid the
engine's ECO stage too. They took 2.5 and 4.2 minutes. Each filled
database came out byte for byte equal to the signed final database of engine-full-8 and
top-full-6, so each ECO stage found nothing and wrote it unchanged. The
parasitics run was not repeated where its input, the filled DEF, had not
changed, which the content stamps decide.

After main's changes of the flow were merged (commit ``3e59223``), both
levels were built from RTL again (``make engine-all``, then ``make
top-all``), in 3.7 and 7.2 minutes with the parasitics runs. These
layouts differ from those of engine-full-8 and top-full-6. The ECO stage
found nothing on either and wrote each unchanged.

=================== ================== ==================
Figure              Engine             Top
=================== ================== ==================
fill setup / hold   +0.633 / +0.061 ns +0.460 / +0.084 ns
ECO setup, slow     +0.324 ns          +0.446 ns
ECO hold, fast      +0.060 ns          +0.079 ns
misses              none               none
=================== ================== ==================

The fill figures are the flow's own extraction, and the ECO figures its
timing on sign-off's SPEF. Sign-off itself was not run on these layouts.

6. Bad parasitics
=================

The stage stops when sign-off's files do not cover the design. With 20
nets taken out of the slow SPEF it stopped on each of them
(``Error: net _00903_ has loads and no parasitics``). With 20 nets taken
out of the fast SPEF it first passed, because the annotation report
covers the first corner only. The stage now also compares the net counts
of the two files, and stopped on that input (``Error: the slow and fast
SPEF hold 36000 and 35980 nets``).

7. Open points
==============

* The stage times both corners in one session with the flow's Liberty,
  and both modes at once with the test ports free, as every stage after
  placement does. The typical corner, clock-pin slew and pulse width are
  not judged by it.
* Between rounds the changed nets are estimated from the placement, and
  sign-off's file is read again for the rest. A changed net that keeps its
  name is in that file without its new pins, and is timed on what the
  reader makes of it. The stage's own extraction after routing is the
  check, and it agreed with the last round within 0.001 ns of hold here.
* After routing, the stage's own check reads one extraction at nominal
  RC for both corners, as the detailed route and fill stages do, while
  sign-off extracts the slow corner at maximum and the fast one at
  minimum RC. Sign-off's figures after the ECO above come from its own
  runs.
* The setup repair was shown only on a miss that sign-off did not see
  (section 3), and on one that no sizing can close.
