..
   ===========================================================================
   top-outline-1.rst  The top with its outline held at the freeze's
   ===========================================================================

=====================================================
Run top-outline-1: the top's held outline
=====================================================

The first release 1.1 candidate (``runs/release-1.1-rc1.rst``) built a
top of 7,161.12 x 1,591.38 um, one row taller and 16.8 um wider than the
outline of the RTL freeze (7,144.32 x 1,587.60 um). The top's floorplan
derived its core from the synthesized area at 52% utilization, and the
top's synthesis reads the engine's timing views: with the spare cells the
engine's views changed, the top's synthesized standard-cell area grew by
about 0.3% (size table of the specification, section 1.1: 870,105 against
872,890 um2), and the derived core from 418 to 419 rows.
Commit ``8531109`` holds the core at ``floorplan(core_rows)`` = 418 in the
top's settings, and the floorplan stage now reports the derived height
beside the held one::

   floorplan: core held at 418 rows (1580.04 um), derived 1583.82 um

This run built the top with the held outline in the development build,
on the same engine layout as the candidate (``make top-all`` from
synthesis, 4 threads), and judged it with a full sign-off in that build's
default folder (``-j 8``). It is a preview and not a release run: that
build's ``runs/signoff.csv`` holds release 1.0's figures and its engine
report is the development engine's (section 2).

1. Layout
=========

=============================== ================== ==================
Figure                          candidate (rc1)    held outline
=============================== ================== ==================
die, um                         7,161.12 x         7,144.32 x
                                1,591.38           1,587.60
spare clusters / spares / ties  101 / 1,414 / 505  98 / 1,372 / 490
spare area, um2                 28,221             27,383
via stacks thinned in the spine 6,582              6,485
placed setup (all paths)        +0.414 ns          +0.422 ns
global route setup / hold       +0.243 / +0.100    +0.276 / +0.101
global-route overflow           1 track (spine,    1 track (centre
                                E1's south-east    channel, x = 3,772.8,
                                corner)            y = 748.8 um,
                                                   vertical)
routed setup / hold (flow)      +0.306 / +0.085    +0.340 / +0.072
router markers                  0                  0
sign-off antenna diodes (ECO)   1                  1
=============================== ================== ==================

The overflow's last track moved from the spine to a vertical edge in the
centre channel between the bank pairs, where the grid sequencer's write
address nets run; it was not traced further. The committed IR feed points
match this layout at both levels (``make check-ir-sources``: 1,980 points
at the engine, 126 at the top), where the candidate's taller top had
moved them.

2. Sign-off
===========

The full sign-off (``signoff run signoff/portolan_tmo.toml -j 8``,
23:39 to 00:22 UTC) passed every check of the top itself, 29 in all, and
failed only the two that this development build cannot pass::

   PASS  antenna      1 of 1 items passed, 272 s
   PASS  slack        45 of 45 items passed, 589 s
   PASS  ir           2 of 2 items passed, 1623 s
   PASS  lvs          11 of 11 items passed, 2023 s
   PASS  drc          3 of 3 items passed, 2133 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail stripe_engine: build/signoff/stripe_engine/report.json says FAIL
   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 1.2333e+06, recorded as 1.1983e+06 (within 2.4e+04)
           fail wire_length_um: 5.7241e+06, recorded as 5.6032e+06 (within 1.12e+05)
   SIGNOFF FAIL portolan_tmo (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

``levels`` reads this build's engine report, whose own ``record`` check
failed against release 1.0's figures (run spares-1), and ``record``
compares with release 1.0's figures too; the release build records new
ones with ``--record``. Main figures:

=============================== ================== ==================
Figure                          candidate (rc1)    held outline
=============================== ================== ==================
setup / hold slack, ns          +0.355 / +0.096    +0.414 / +0.094
static drop at the feed points  0.59%              0.61%
power, mW                       256.0              255.4
die area, um2                   11,396,063         11,342,322
mutants, all / control          26 / 17 of 30 / 20 26 / 17 of 30 / 20
bench, 12 runs                  48.9 s             41.5 s
=============================== ================== ==================

Both runs ran beside other sign-off runs, so the bench times are not the
bench's own.
