..
   ===========================================================================
   engine-full-5.rst  Engine rebuilt from a clean clone, full sign-off
   ===========================================================================

=============================================
Run engine-full-5: clean rebuild and sign-off
=============================================

This run rebuilt the engine from a clean clone of commit ``6a5b101`` with
``make engine-all`` and judged it with
``signoff run signoff/stripe_engine.toml --record``. It carries three flow
changes over engine-full-4, each from a sign-off item of a trial on the way:

* setup repair after the port buffers exist no longer removes buffers
  (``-skip_buffer_removal``), because the top lost two port buffers that way;
* slew and load are repaired a second time after hold repair at global
  route, because hold repair had loaded a net after the only repair;
* the margin kept on slew and load limits at global route is 25% instead of
  15%, because at 15% one inverter still drove 300.9 fF against 300 fF at
  sign-off, whose extraction scales capacitance by 1.12::

     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _24527_/Y 300.9 fF (at most 300)

With 25% the same check passes at both modes::

   PASS  electrical   19 of 19 items passed, 154 s
   PASS  slack        42 of 42 items passed, 159 s

The stage figures are listed below, setup at the slow corner and hold at the
fast corner, on estimated wires up to global route and extracted wires after.

=================== ========== ========== ============ ==========================
Stage               setup, ns  hold, ns   over tracks  Note
=================== ========== ========== ============ ==========================
detail_place        +0.826                             ideal clocks
cts                 +0.659     +0.100                  insertion 1.49 ns slow
global_route        +0.837     +0.100     150          all with free tracks
detail_route        +0.740     +0.088                  0 router markers
final               +0.740     +0.088                  cell area 656,401 um2
=================== ========== ========== ============ ==========================

Sign-off passed every check it ran except mutants, which stays open at 21
of 30 against the bar of 26 (the row in ``tb/pending``). The verdict, after 56 minutes on a loaded machine::

   OPEN  mutants      1 of 2 items passed, 1368 s
   PASS  drc          3 of 3 items passed, 3362 s
   SIGNOFF OPEN stripe_engine (not signed off): 27 passed; open: mutants

The sign-off figures are listed below.

=============================== ===============
Figure                          engine-full-5
=============================== ===============
setup slack, slow, ns           0.756
hold slack, ns                  0.066
static IR drop                  0.04%
power at the workload, mW       45.0
DRC violations                  0
router violations               0
synthesized standard cells      29,649
placed cells                    36,637
=============================== ===============

DRC ran without the density rules and took the SRAMs as black boxes, and
LVS took them as black boxes too, as sign-off's notes say. The run was made
with ``--record``, so the record check had nothing to judge and the run
wrote its figures to ``runs/signoff.csv``.

The picture of this layout is ``runs/pictures/engine-full-5.png``.
