..
   ===========================================================================
   engine-full-7.rst  Engine sign-off with the test-mode frame
   ===========================================================================

====================================================
Run engine-full-7: sign-off with the test-mode frame
====================================================

This run judged the engine layout of engine-full-5 (built from commit
``6a5b101``) with ``signoff run signoff/stripe_engine.toml -j 8 --record``
at commit ``29d384d``, on an otherwise idle machine, in 47 minutes. Since
engine-full-6 only the testbench has changed: the engine's own bench fills
a frame in test mode (commit ``6f61615``). The layout, netlists and views
are the same files; ``make engine-all top-all`` found nothing to rebuild.

The verdict is unchanged, open on the mutant bar alone, and every other
check passes::

   OPEN  mutants      1 of 2 items passed, 1598 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 1118 s
   PASS  lvs          10 of 10 items passed, 986 s
   PASS  drc          3 of 3 items passed, 2769 s
   SIGNOFF OPEN stripe_engine (not signed off): 27 passed; open: mutants

======================== ================= =================
Figure                   engine-full-6     engine-full-7
======================== ================= =================
Mutants, all             24 of 30          25 of 30
Mutants, control         19 of 20          19 of 20
Mutants, top bench alone 22 of 30          22 of 30
Coverage, lines          98.9%             98.9%
Coverage, branches       97.8%             97.8%
Bench run time (note)    46 s              41 s
Setup / hold slack       +0.756 / +0.066   +0.756 / +0.066
Power                    44.7 mW           44.7 mW
Static IR drop           0.04%             0.04%
DRC markers              0                 0
======================== ================= =================

The test-mode frame catches the slice cache's clock gate with its test pin
cut (mutant 12). The five survivors are those of the verification plan,
section 6.1: the line buffer's column limit on reads (1), bit 7 of the
level-1 pixel row (7), the level-0 SRAM's read enable during a write (13),
the level-1 capture on a stall (16) and the skid count's reset (25). Sign-off
proved none of them equivalent and set none aside, so all five count as
survivors. The control draw's survivor is a flush window
bit (95). DRC ran the kit's main and extra rules without the density rules
and took the kit's SRAMs as black boxes, as its notes say. The picture of
this layout is that of engine-full-5, ``runs/pictures/engine-full-5.png``.
