..
   ===========================================================================
   engine-full-6.rst  Engine sign-off with the current testbench
   ===========================================================================

==============================================
Run engine-full-6: sign-off, current testbench
==============================================

This run judged the engine layout of engine-full-5 (built from commit
``6a5b101``) with ``signoff run signoff/stripe_engine.toml --record`` at
commit ``53f7f17``. Since engine-full-5 only the testbench has changed: a
514-line frame in ``reset_core``, the engine's own bench given to sign-off
as an extra bench, and shorter cases. The layout, netlists and views are
the same files.

The verdict is unchanged, open on the mutant bar alone, and every other
check passes::

   OPEN  mutants      1 of 2 items passed, 1342 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 1144 s
   PASS  lvs          10 of 10 items passed, 1378 s
   PASS  drc          3 of 3 items passed, 3660 s
   SIGNOFF OPEN stripe_engine (not signed off): 27 passed; open: mutants

The figures of the two runs are listed below.

======================== ================= =================
Figure                   engine-full-5     engine-full-6
======================== ================= =================
Mutants, all             21 of 30          24 of 30
Mutants, control         19 of 20          19 of 20
Coverage, lines          98.6%             98.9%
Coverage, branches       97.0%             97.8%
Bench run time (note)    45 s              46 s
Setup / hold slack       +0.756 / +0.066   +0.756 / +0.066
Power                    45.0 mW           44.7 mW
Static IR drop           0.04%             0.04%
DRC markers              0                 0
======================== ================= =================

Three engine survivors of engine-full-5 are now caught: bit 8 of the splat
row tag by the 514-line frame, and the input stage's end-of-frame guard and
its row bit 9 by the engine bench. Sign-off notes that by the top's bench
alone, which is what a release counts, the engine reaches 22 of 30. The six
survivors left and the reasons that no test catches them are given in the
verification plan, section 6.1, and in ``tb/pending``. Coverage by the
top's bench alone is 98.6% of lines and 97.0% of branches.

The power window moved with the workload's new measurement window, so the
power figure is not a change in the design. DRC ran without the density
rules and took the kit's SRAMs as black boxes, as its notes say. The
picture of this layout is that of engine-full-5,
``runs/pictures/engine-full-5.png``.
