..
   ===========================================================================
   top-full-5.rst  First single full sign-off run of the top
   ===========================================================================

=====================================================
Run top-full-5: first single full sign-off of the top
=====================================================

This run judged the top layout of top-full-1 (built from commit
``6a5b101`` on the engine of engine-full-5) with
``signoff run signoff/portolan_tmo.toml -j 8 --record`` in the default
folder at commit ``3b71a5f``, after engine-full-7 had ended, in 39
minutes. The configuration of that commit runs the kit's main rule decks
and leaves out its extra rules, as a release run does for a design of over
10,000 cells: in top-drc-4 two of the six extra decks (the front-end rules
from NW to CntB, and the latch-up rules LU.c and LU.c1) had not ended after
1 hour 45 minutes, while the other four ended with no marker. The only
other work on the machine was the stricter antenna check (4 threads).

Every check passed but ``levels``, which is open on the engine's verdict::

   PASS  bench        16 of 16 items passed, 78 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        45 of 45 items passed, 446 s
   PASS  gatesim      24 of 24 items passed, 1151 s
   PASS  mutants      2 of 2 items passed, 2175 s
   PASS  lvs          11 of 11 items passed, 2300 s
           note: black boxes, not checked inside: stripe_engine (passed in build/signoff/stripe_engine/report.json)
   PASS  drc          3 of 3 items passed, 2331 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   OPEN  levels       0 of 1 items passed, 0 s
           fail stripe_engine: build/signoff/stripe_engine/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN portolan_tmo (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

======================== =====================================
Figure                   top-full-5
======================== =====================================
Setup slack, slow        +0.032 ns (func), +1.796 ns (shift)
Hold slack, fast         +0.097 ns (func and shift)
Mutants, all / control   26 of 30 / 17 of 20
Coverage, lines          98.8%
Coverage, branches       97.9%
Bench run time (note)    46 s
Power                    253.2 mW, each engine at 44.68 mW
Static IR drop           0.05% (0.60 mV)
DRC markers              0 (main decks)
Die                      7,144.32 x 1,587.60 um
Synthesized cells        49,543
======================== =====================================

DRC and LVS took the engines as black boxes, since the engine's own run
(engine-full-7) passed both on the same GDS, and the kit's two-port SRAMs
as black boxes too; the merged GDS was 223 MB and the decks stayed within
a few GB. The top's setup slack at the slow corner (+0.032 ns) is the
extracted figure of the same layout that the flow's final stage gave as
+0.042 ns. The IR figure is static with ideal supplies on the TopMetal2
pin shapes, as sign-off's note says. The picture of this layout is that
of top-full-1, ``runs/pictures/top-full-1.png``.
