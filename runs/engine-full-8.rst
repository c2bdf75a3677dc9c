..
   ===========================================================================
   engine-full-8.rst  Engine built and signed with its fitted layer RC
   ===========================================================================

=====================================================
Run engine-full-8: engine with its fitted layer RC
=====================================================

This run built the engine from a clone of commit ``d37d17e``, the first
whose flow reads the engine's own layer values (the mean of the RC fit
check's least-squares values on engine-full-5, engine-rc-1 and
engine-rc-2), and judged it with
``signoff run signoff/stripe_engine.toml -j 8 --record`` at commit
``834c4c7`` (later commits changed records only) in 47 minutes, beside
the project's own checks.

=================== ================= =================
Stage               engine-full-5     engine-full-8
=================== ================= =================
detail_place WNS    +0.826 ns         +0.883 ns
cts WNS / hold      +0.659 / +0.100   +0.783 / +0.100
clock insertion     1.49 ns           1.43 ns (slow)
global_route WNS    +0.837 ns         +0.661 ns
global_route over   150 tracks        3 tracks
final WNS / hold    +0.740 / +0.088   +0.748 / +0.066
router markers      0                 0
cell area           656,401 um2       646,171 um2
=================== ================= =================

The verdict is open on the mutant bar alone, and every other check
passes::

   PASS  slack        42 of 42 items passed, 241 s
   PASS  gatesim      24 of 24 items passed, 1212 s
   PASS  lvs          10 of 10 items passed, 885 s
   OPEN  mutants      1 of 2 items passed, 1734 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2736 s
   SIGNOFF OPEN stripe_engine (not signed off): 27 passed; open: mutants

======================== ================= =================
Figure                   engine-full-7     engine-full-8
======================== ================= =================
Setup slack, slow        +0.756 ns         +0.834 ns
Hold slack, fast         +0.066 ns         +0.038 ns
Mutants, all / control   25 / 19           25 / 19
Coverage, lines          98.9%             98.9%
Coverage, branches       97.8%             97.8%
Bench run time (note)    41 s              43 s
Power                    44.7 mW           44.8 mW
Static IR drop           0.04%             0.04%
DRC markers              0                 0
======================== ================= =================

Setup at sign-off is 0.08 ns better than on the layout of engine-full-5,
and hold 0.03 ns smaller, still above the 50 ps of hold uncertainty that
the slack already includes. The RC fit check on this layout fits every
layer within 6% and agrees at 219 of 220 endpoints (section 3 of the
README). DRC ran the kit's main and extra rules, without the density rules,
with the SRAMs as black boxes. The picture is
``runs/pictures/engine-full-8.png``.
