..
   ===========================================================================
   ports-1.rst  The port defects' mend laid out and signed off
   ===========================================================================

==================================================================
Runs engine-prt-1 and top-prt-1: the port defects' mend laid out
==================================================================

Five defects at the block's ports were found after the RTL freeze: a
rejected packet left its frame on streams 1 to 3, grid steps that put part
of a stripe beyond the grid overflowed the edge cells' run count and grid
words, a core reset took read beats in its first two fabric cycles and lost
them, a fabric reset shorter than a core period reset the fabric side but
not the core, and a packet that stream 0 dropped cost the next frame its
grid. Commit ``3c3d72a`` mends them in ``config_decoder`` and in the top's
reset crossings (the rules are in the interface document, sections 3, 6
and 7), and the constraints, crossing entries and the floorplan's reset
group follow. Neither the engine's RTL nor the flow changed.

Both levels were built from a clean clone of commit ``ec94b20`` (the mend
with its tests) and signed off there in a normal run, without ``--record``
or ``--release``, with ``-j 8``. The build folder started from a copy of a
build of commit ``3c3d72a`` made earlier the same day, whose stamps hold
content sums, so only synthesis, the ECO stage's parasitics run and the
pictures were redone.

1. Layouts
==========

The engine's final DEF is byte-identical to that of a build of commit
``486687e`` made the same day, which reproduced run engine-crc-2, so the
engine's stage figures are those of engine-crc-2. The top's synthesis grew
by 1,060 cells (49,557 to 50,617 with its SRAMs and the four engines as
blocks), nearly all in the decoder's grid-extent check. The top's stage
figures are compared below with the same day's build of ``486687e``, which
gave top-crc-2's figures.

============================ ================ ================
Stage (top), figure          ``486687e``      ``ec94b20``
============================ ================ ================
floorplan, register setup    +0.688 ns        +0.671 ns
detail_place, setup          +0.349 ns        +0.358 ns
cts, setup / hold            +0.356 / +0.100  +0.331 / +0.100
global_route, setup / hold   -0.020 / +0.136  +0.073 / +0.132
global_route, overflow       2 tracks         1 track
detail_route, setup / hold   +0.202 / +0.124  +0.141 / +0.102
router markers, antennas     0, 0             0, 0
cell area without fill       1,213,984 um2    1,233,302 um2
============================ ================ ================

The one track of overflow is on a horizontal gcell edge at x 4,492.8 um,
y 180.0 um, in the spine under E2 (capacity 22, usage 23), and detailed
routing ends with no marker. The ECO stage found no miss and left the
layout unchanged. The top after routing is shown below.

.. image:: pictures/top-prt-1.png
   :alt: Routed top of commit ec94b20, four engines in a row and the bank section between them

2. Tests of the defects
=======================

Each defect has runs of the project's bench that fail on the RTL of the
freeze (commit ``fd722a1``) and pass on the mended RTL (verification plan,
sections 3 and 4): the cases ``reject_frames``, ``skew_reject``,
``grid_run``, ``grid_words`` and ``dropped_packet`` (seeds 21 to 25), and
nine runs of the reset cases with resets placed to the picosecond (seeds
13 to 20 and 26). The first failures on the frozen RTL were a frame with
stripes of another frame (``reject_frames``), the watchdog with nothing
released (``skew_reject``), the engine's ``count_in_range`` assertion and
a changed stripe (``grid_run``), a released frame that should have been
rejected (``grid_words``), a frame that sliced bin centres
(``dropped_packet``), ``tready`` high just after ``core_rst_n`` fell with
the next packet's first word lost (core resets) and ``status_cfg_errors``
counting after a fabric pulse that reset nothing in the core (fabric
pulses). On commit ``ec94b20`` ``tb/run_bench.sh all`` passed all 26 top
runs and 10 engine runs, and CI (``.ci/run`` on a clean clone of commit
``704e274``, empty home) passed its 14 steps in 19 minutes, the bench's
whole run list among them. Sign-off's bench takes twelve runs at most and
keeps the earlier twelve.

3. Sign-off
===========

The normal run gave these verdicts.

=============== ============================================================
Level           Verdict
=============== ============================================================
stripe_engine   SIGNOFF OPEN: 29 passed; open: mutants (25 of 30 against a
                bar of 26, 20 of 20 in control logic; pending row
                ``stripe_engine:mutants:all``, reason ``tool:``)
portolan_tmo    SIGNOFF FAIL: 29 passed; failed: record; open: levels
=============== ============================================================

The top's ``record`` compared the run with ``runs/signoff.csv``, which held
release 1.1's figures. Four of them moved with the mend:

.. code-block:: text

   fail excepted_endpoints: 1146, recorded as 1124 (within 0.02)
   fail exceptions: 38, recorded as 40 (within 0.02)
   fail setup_slack_ns: 0.22448, recorded as 0.41368 (within 0.174)
   fail wire_length_um: 5.5939e+06, recorded as 5.7241e+06 (within 1.14e+05)

The reset crossing into the core and its two exceptions are gone, and the
top's worst setup path is a bank's read-modify-write adder, as before. The
figures were written anew from the same layout with ``--record --only
slack,exceptions,constrained,parasitics,routing`` and ``--record --only
size``, and ``runs/signoff.csv`` was committed with them. A run of the
size, slack, exceptions, constrained, parasitics, routing and record checks
on the same layout, without ``--record``, then passed ``record`` 10 of 10
against the committed file. The engine's ``record`` passed 18 of 18.

======================================= ================ ================
Figure (sign-off)                       stripe_engine    portolan_tmo
======================================= ================ ================
setup slack, slow corner                +0.895 ns        +0.224 ns
hold slack, fast corner                 +0.131 ns        +0.117 ns
mutants caught, all / control           25 / 20          26 / 17
coverage, lines / branches              99.4% / 99.1%    98.8% / 97.9%
bench throughput                        0.833 px/clock   3.310 px/clock
power, typical corner                   45.0 mW          256.1 mW
static drop                             0.039%           0.59%
synthesized / placed cells              29,649 / 37,937  50,605 / 69,732
======================================= ================ ================

Placed cells count standard cells without fill, and the top's count
leaves out the engines and SRAMs. The engine's mutant survivors were the
five of every earlier run (1, 7, 13, 16 and 25); eight threads left
survivor 25 to the proof, as a loaded machine did in run engine-mut-4.
The top's crossings check passed with the new reset structure (7 of 7).

4. RC fit against sign-off's slack
==================================

``make check-rc-signoff`` times the global-route estimate of each level as
the flow's stages do and compares it, endpoint by endpoint, with
sign-off's own timing report of the same layout
(``timing/func/slow_1p08V_125C/sta.tsv``). It takes the worst 200 setup
endpoints of either side and judges 4% of the period. The Liberty share of
each endpoint is the estimate under the kit's Liberty minus the estimate
under sign-off's copy.

======================================= ================ ================
Figure                                  stripe_engine    portolan_tmo
======================================= ================ ================
compared endpoints                      262              229
outside 4% of the period                62               24
between 3% and 4%                       9                8
worst difference                        -0.540 ns        -2.320 ns
                                        (-6.2%)          (-26.7%)
Liberty share of those outside          -0.154 to        -0.077 to
                                        -0.415 ns        -0.334 ns
inside the bound without that share     62 of 62         3 of 24
worst slack: estimate / estimate on     +0.562 / +0.736  +0.073 / +0.131
sign-off's Liberty / sign-off           / +0.895 ns      / +0.224 ns
======================================= ================ ================

The engine's misses are the Liberty revision's. The top's 21 remaining
misses are the spine's long repeated nets (engine inputs such as
``u_engine3/cfg_data[8]``, scan ports, ``status_cfg_errors``), as in run
corner-rc-1, section 4. Beside it, ``make check-rc-fit`` read 208 of 208
at the engine and 208 of 227 at the top (worst -2.166 ns).

5. Own checks
=============

``make checks`` on the same layouts: the floorplan (52.99% and 52.57%,
chains of 2,813 / 2,812 and 4,326 / 954 flops), scan shift (2 and 12
chains), four-state reset (RTL and final netlists), hold share (1.50% and
1.61%), flat timing (setup +0.141 ns, hold +0.006 ns at the
``status_cfg_errors`` port, fast corner), flat clock (2.556 ns, skew 0.262
ns), the stricter antennas (0 failing, 0 standing) and the IR feed points
passed. The RC fit check failed at the top, as above.

6. Not done
===========

No ``--record`` or ``--release`` run of whole levels, no hand-off views or
their check, no full DRC of the top and no metal-only ECO test change were
run on these layouts. The flat hold figure of +0.006 ns against
sign-off's +0.117 ns at the same port was not traced.
