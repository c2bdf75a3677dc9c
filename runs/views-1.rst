..
   ===========================================================================
   views-1.rst  Hand-off views rebuilt per corner and their checks
   ===========================================================================

===================================================
Run views-1: views per corner and their checks
===================================================

This run rebuilt the views of both levels from the final databases of runs
engine-full-8 and top-full-6 with the views script of commit ``3d9366a``,
the engine's three corners first and then the top's with those engine
views, each corner a session with the variables of the make rule. It then
ran ``make check-views`` and ``make check-views-selftest`` at commit
``ae39c38``, on these views and on the views that engine-full-8 and
top-full-6 had made before, with those runs' sign-off parasitics for
``check-view-flat-signoff``. The old hand-off holds one nominal SPEF a
level, which stood for both corners in its flat check. The view sessions
took about 20 s for the engine's three corners and 60 s for the top's,
and the checks and the self-test 5 minutes together, with 4 threads.

Cause
=====

The views had been timed with nominal wire capacitance at every corner,
and with the via resistance of the platform's RC script, which the layout
keeps for its estimates: 2 ohm for Via1 to Via4 against the 20 ohm of the
technology LEF that sign-off extracts with. On the engine's slow
extraction this changes the total wire resistance fourfold::

   extraction of stripe_engine, slow     nets    wire C      wire R
   views before (platform vias)          36003   326.9 pF    1.448 Mohm
   views rebuilt (LEF vias, C x 1.12)    36003   326.9 pF    6.193 Mohm
   sign-off, slow_1p08V_125C             36000   318.3 pF    6.227 Mohm

Against sign-off's slow extraction, the old slow model of the top gave
``wr0_axis_tdata[11]`` a clock-to-output 0.372 ns shorter than flat timing
of the layout did, and the engine's gave ``pix_out_luma[11]`` one 0.143 ns
shorter. The top's layout and its sign-off read those engine models.

Fix
===

The views script now restores the LEF's via resistance before extraction,
scales capacitance by 1.12, 1.00 and 0.88 at slow, typical and fast
through the SPEF's unit line, and keeps each corner's SPEF beside its
model; ``make handoff`` ships the three. The engine's models change with
it (the clock-to-output of ``frame_out_done`` at its first table entry
went from 1.657 to 1.738 ns at slow and from 0.708 to 0.732 ns at fast),
and the top's layout reads the engine's slow model, so the top's flow
redoes every stage from synthesis on its next build.

======================================== =============== ===============
Check                                    views before    views rebuilt
======================================== =============== ===============
pins, both levels, every view            no difference   no difference
fast over slow, engine / top             0.458 / 0.497   0.457 / 0.497
typical over slow, engine / top          0.662 / 0.685   0.659 / 0.684
engine flat, hand-off's SPEF, slow       -0.001/+0.000   -0.001/+0.000
engine flat, hand-off's SPEF, fast       -0.000/+0.000   -0.000/+0.000
engine flat, sign-off's SPEF, slow       -0.121/+0.143,  -0.027/+0.027
                                         262 outside
engine flat, sign-off's SPEF, fast       -0.067/+0.062,  -0.010/+0.011
                                         4 outside
top flat, hand-off's SPEF, slow          -0.002/+0.012   -0.002/+0.013
top flat, hand-off's SPEF, fast          -0.001/+0.013   -0.001/+0.013
top flat, sign-off's SPEF, slow          -0.290/+0.372,  -0.128/+0.103,
                                         345 outside     2 outside
top flat, sign-off's SPEF, fast          -0.092/+0.107,  -0.043/+0.032
                                         233 outside
port checks changed without the          0 of 338 /      0 of 338 /
exceptions, engine / top                 0 of 490        0 of 490
======================================== =============== ===============

Flat differences are the model's slack less the flat one in ns, over 338
timed checks of the engine's ports and 424 of the top's stream ports,
against a bound of 0.05 ns. The engine's ``pix_in_last`` and
``stripe_id[1:0]`` have no timed path, flat or by the model. All fourteen
self-test cases failed with their own messages.

Also measured
=============

Three steps were run by hand. The top's slow model written from the
functional SDC without its 16 clock-crossing exceptions was identical to
the one written with them, byte for byte, and the layout tool gave no
warning on it. The flat timing check (``make check-flat`` with
``FLAT_TOP_SPEF`` and ``FLAT_BLOCK_SPEF`` set) gave a functional setup WNS
at slow of +0.314 ns on sign-off's slow extraction and +0.293 ns on the
rebuilt views' slow SPEF, against +0.332 ns on the final stage's nominal
SPEF (top-full-6); its other sections were not read, because each level
gave one SPEF to both corners. Before the probe constraints took the SDC's
derates, the old models were timed without them: the inputs' setup and
hold slacks read 0.08 to 0.17 ns below flat, while the clock-to-output
agreed within 0.002 ns, so the models' input constraints carry the
derates and their output arcs do not.

Open
====

At slow, ``wr1_axis_tdata[10]`` misses sign-off's extraction by 0.128 ns
in setup (pessimistic) and 0.103 ns in hold (optimistic): the flow's
extraction gives the output net of its driving buffer 0.124 pF of wire
against sign-off's 0.104 pF; half of it is coupling capacitance in the
flow's extraction and almost none in sign-off's. The flat timing check,
the layer RC fit and the final stage's SPEF still extract with the
platform's via resistance. No shift-mode model is written, and the models
were compared with flat timing at one slew and one load.
