..
   ===========================================================================
   release-1.1-rc1.rst  First candidate build of release 1.1
   ===========================================================================

=====================================================
Release 1.1, first candidate build
=====================================================

Release 1.1 adds spare cells to both levels and a metal-only ECO flow
that uses them, and takes the fixes from the review of release 1.0: a run
table whose TNS comes from the margin's own paths, thinned via stacks in
the top's spine, a full DRC of the top, and content stamps that two makes
can share. The RTL is that of the freeze (``fd722a1``), and the function,
clocks and modes are unchanged.

This record covers the first candidate build of release 1.1, from a clean
clone of commit ``6ac1bb4``. It is **not the release**: its top came out
one row taller and 16.8 um wider than the outline of the freeze, because
the top's synthesis reads the engine's timing views, which the spare
cells changed, and the top's outline was derived from the synthesized
area. Commit ``8531109`` holds the top's core at the freeze's 418 rows, so
the top must be built and judged again. Neither level is signed off: the
engine's mutant bar stays open on its ``tool:`` row (section 3), and the
top's ``levels`` check carries it.

1. Build
========

The build ran on a clean clone of commit ``6ac1bb4`` with its
``build/`` folder empty, 4 threads for every layout step and ``-j 8`` for
sign-off unless given below. The clone was later moved forward to take
commits that change only the own checks (the floorplan and scan shift
checks' handling of spare flops, ``170eea9`` and ``8495073``), the run
table's stage list (``8f47124``) and the ECO test flow's records; no
layout stage was redone.

=============================================== ============== ==========
Step                                            start (UTC)    time
=============================================== ============== ==========
``make signoff SIGNOFF_FLAGS="--record -j 8"``: 21:00          5 min
engine synthesis to GDS, views (engine-full-10)
  engine sign-off, default folder               21:05          44 min
``make top-all`` beside it (top-full-8)         21:11          10 min
engine ``--release`` run (engine-rel-2,         21:53          24 min
``-j 6``)
top full DRC (``portolan_tmo.drc_full``,        21:53          not ended
                                                               at 00:25
``-j 4``)
top sign-off (``make signoff-top`` with the     22:18          48 min
same flags), default folder
``make checks``                                 22:18          89 min
``make handoff``, ``make check-views``          23:16          8 min
``make eco-test-top`` (eco-test-top-2)          22:42          58 min
top ``--release`` run (top-rel-2, ``-j 6``)     23:16          stopped
                                                               at 23:20
=============================================== ============== ==========

The top-level ``make signoff`` was stopped at 21:00 by a command meant for
an abandoned build in another folder (section 7). Its engine step ran on
to the end in its own make, and the top's sign-off and the own checks
were then run as the targets that ``make signoff`` runs after it
(``make signoff-top`` and ``make checks``), the top's layout having been
built beside the engine's sign-off by ``make top-all``.

Both levels' final DEF files are byte for byte those of the development
build in which the spare stage and the ECO stage's antenna step were
written (``runs/spares-1.rst``), so the engine's metal-only ECO test
change (run eco-test-engine-1) started from this build's own engine
layout.

2. Verdicts
===========

=============== =========================== ===========================
Level           normal run (``--record``)   ``--release``
=============== =========================== ===========================
stripe_engine   SIGNOFF OPEN: 28 passed,    SIGNOFF FAIL: 29 passed,
                open: mutants               failed: mutants
                (engine-full-10)            (engine-rel-2)
portolan_tmo    SIGNOFF OPEN: 29 passed,    not judged: stopped when
                open: levels (top-full-8)   the outline was found moved
=============== =========================== ===========================

The engine's lines::

   OPEN  mutants      1 of 2 items passed, 699 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN stripe_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  mutants      1 of 2 items passed, 1143 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL stripe_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The top's lines::

   PASS  antenna      1 of 1 items passed, 260 s
   PASS  ir           2 of 2 items passed, 2353 s
   PASS  lvs          11 of 11 items passed, 2761 s
   PASS  drc          3 of 3 items passed, 2826 s
   PASS  mutants      2 of 2 items passed, 2872 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail stripe_engine: build/signoff/stripe_engine/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN portolan_tmo (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Main figures of the two normal runs, against release 1.0's recorded ones
(``runs/signoff.csv``, which this candidate's ``--record`` runs rewrote in
the build's clone and which is not committed, since the top is built
again):

=============================== ================== ==================
Figure                          engine 1.0 / 1.1   top 1.0 / 1.1
=============================== ================== ==================
setup slack, ns                 +0.509 / +0.956    +0.537 / +0.355
hold slack, ns                  +0.079 / +0.089    +0.098 / +0.096
cell area, um2                  644,756 / 666,269  1,198,320 /
                                                   1,224,375
power, mW                       43.9 / 44.9        250.5 / 256.0
static drop, %                  0.047 / 0.038      0.55 / 0.59
die area, um2                   1,826,522 (same)   11,342,322 /
                                                   11,396,063
synthesized cells               29,649 (same)      49,485 / 49,791
=============================== ================== ==================

The development build's full engine run of the same engine layout,
without ``--record``, failed ``record`` against release 1.0's figures on
exactly these moves, as the review expected (design review R19)::

   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 6.6627e+05, recorded as 6.4476e+05 (within 1.29e+04)
           fail power_mw: 44.92, recorded as 43.931 (within 0.879)
           fail setup_slack_ns: 0.95648, recorded as 0.50915 (within 0.174)

3. The one cause
================

The engine's own bench catches 25 of the 30 drawn mutants, against a bar
of 26, and 20 of 20 in control logic, as in release 1.0. The five
survivors were read on the RTL as changing no output that any input at
the engine's ports can reach (Portolan-TMO verification plan, section
6.1). Sign-off proves a survivor equivalent under a fixed CPU limit of
20 s, which ``patience`` does not lengthen, so the five are never replaced
by new draws. The ``tool:`` row was tried again in this build, as every
full engine run draws and proves them anew: the same limit and the same
five survivors ("25 of 30 caught (0 others proved equivalent)"). Neither
the design nor the draw was changed.

4. Spare cells and the layout
=============================

The spares stage (Portolan-TMO specification, section 7.6) placed the
clusters below, the same in this build as in run spares-1.

=================== ======== ====== ========== ========== ======================
Level               Clusters Spares Tie cells  Area um2   Share of cell area
=================== ======== ====== ========== ========== ======================
``stripe_engine``   61       854    305        17,045     2.7% (2.6% of final)
``portolan_tmo``    101      1,414  505        28,221     2.3% (2.3% of final)
=================== ======== ====== ========== ========== ======================

The spare flops (122 at the engine, 202 at the top) hang on ``core_clk``
and stand on no scan chain. Stage figures of this build
(``runs/runs.csv``, runs engine-full-10 and top-full-8):

=============================== ================ ================
Figure                          engine           top
=============================== ================ ================
placed setup (detail_place)     +0.944 ns        +0.414 ns
clock tree setup / hold         +0.896 / +0.100  +0.328 / +0.101
global route setup / hold       +0.717 / +0.100  +0.243 / +0.100
global-route overflow           0 tracks         1 track
routed setup / hold (flow)      +0.752 / +0.087  +0.306 / +0.085
router markers                  0                0
ECO stage                       no miss, layout  one diode for
                                unchanged        sign-off's antenna
                                                 finding (below)
=============================== ================ ================

The top goes into detailed routing with 1 track of overflow, on the gcell
row that straddles E1's south edge at its east end, after the thinned via
stacks took the two strap edges of release 1.0 out (run spares-1). It
stays open in ``tb/pending``.

Sign-off's antenna check of the filled top named one net over its ratio,
``net11698`` at a bank's ``B_ADDR[3]`` (206.77 against 200 on Metal5),
where the flow's own check on its database reads 112.58. An earlier build
of the same layout (section 7) failed sign-off's antenna check on it. The
ECO stage now reads sign-off's antenna report of the filled layout with
its parasitics and puts a diode beside each pin that the report names: one
``sg13g2_antennanp``, one net rerouted, no router marker. The release
top's sign-off then passes its antenna check.

5. Own checks
=============

On the release layouts, in the same build (``make checks``, then ``make
floorplan-check check-scan`` again once those two checks took the spare
flops apart from the chained ones, commits ``170eea9`` and ``8495073``):

=============================== ===========================================
Check                           Result
=============================== ===========================================
floorplan                       pass at both levels (synthesized
                                utilization 52.99% and 51.69%, channels
                                19.68 and 20.16 um); spares reported
                                beside it (1,159 cells and 17,044 um2,
                                1,919 and 28,221 um2), 122 and 202 spare
                                flops on no chain. In the first run both
                                levels failed ``chains`` on the spare
                                flops, which the check then took apart.
scan shift                      pass: 2 chains (engine), 12 chains (top);
                                122 and 202 spare flops off the chains.
                                The first run stopped on the count of
                                scan flops, 5,747 against 5,625 chained.
reset X                         pass on the RTL and final netlists of both
                                levels
hold share                      pass: 0.46% (engine), 1.49% (top)
flat timing                     pass: worst setup +0.306 ns, hold +0.080
                                ns over both modes, slow and fast
flat clock                      pass: insertion 2.596 ns, skew 0.284 ns
                                (slow; fast 1.291 and 0.180 ns); fabric
                                window margins 0.331 ns and more (slow),
                                0.083 ns and more (fast)
RC fit                          **fails at the engine**: 220 of 222
                                compared endpoints within 4% of the
                                period, two at -0.926 and -0.923 ns, on
                                one net whose global route is about twice
                                its detailed route (row ``rc_fit``); every
                                judged layer within 15% at both levels;
                                the top passes, 210 of 210, worst -0.220 ns
stricter antennas               pass on the top's merged GDS: no gate over
                                the ratio of 200, none standing between
                                200 and 220
IR feed points                  **fails on this build**: both committed
                                source lists differ from the layouts,
                                because the top's straps moved with its
                                taller outline; with the held outline the
                                development build's layouts match them
                                (1,980 points at the engine, 126 at the
                                top)
=============================== ===========================================


6. Full DRC of the top
======================

Every deck of the kit, the extra rules included, ran on this build's top
GDS (commit ``6ac1bb4``) with the configuration
``signoff/portolan_tmo.drc_full.toml`` (twenty times the time-outs,
``-j 4``, ``--out build/signoff/portolan_tmo.drc_full``) from 21:53 UTC,
beside the top's normal run. The run was started by hand, before the top's
signed report existed, so ``make drc-full-top``'s check of the GDS and DEF
against that report did not run ahead of it. From 22:09 to 22:24 the run
was held (SIGSTOP) while the machine's free memory was under 4 GB, and
then resumed.

=================== ============================== ============== ========
Deck                Rules (last in its log)        ended (UTC)    markers
=================== ============================== ============== ========
extra1              latch-up, LU.a                 22:42 (33 min) 0
extra2              latch-up, LU.d                 23:07 (58 min) 0
extra3              latch-up, LU.d1                23:27 (45 min) 0
extra5              slots, Slt.h4                  23:35 (27 min) 0
wells               NW, nBuLay                     23:38          0
extra0, extra4      front-end extras (Activ,       not ended      -
                    GatPoly, nSD, pSD)             (00:25)
front, back         the main decks                 23:53, 00:06   0
=================== ============================== ============== ========

At 00:25 the two front-end decks of the extra rules had run 2 hours
14 minutes since 22:09, 15 minutes of it held, and had not ended; every
other deck had ended with no marker. The run stops with the session, so
the full DRC has no verdict; ``tb/pending`` row ``drc_full`` gives the
times. In run top-drc-4 of release 1.0 the same two decks had not ended
after 1 hour 45 minutes.

A check that the DRC judged the layout of the signed run is ``make
drc-full-top``'s: its self-test refuses a signed report whose GDS sum is
another's, and the same comparison of the development build's spare-cell
top against release 1.0's signed report failed on both the GDS and the
DEF, as it should. Since this build's top is to be built again with the
held outline, the full DRC must run again on the release's own GDS.

7. Builds that were stopped
===========================

A first clean build of commit ``5dd68d5`` (19:38) passed the engine's
sign-off and built the top, whose normal run then failed sign-off's
antenna check on ``net11698`` (above). It was stopped at 21:01, and the
ECO stage's antenna step was written. A second clean build of ``87eb8fe``
(20:50) stopped at the engine's ECO stage, because a passing antenna check
leaves sign-off's report empty, which the first version of that step took
for an unreadable report; ``6ac1bb4`` reads the count from sign-off's log
and built the release.

8. Open items
=============

Each stands in ``tb/pending`` with its figure and cause, or in the
README's open items:

* Release 1.1 itself: the top with the held outline from a clean clone,
  its normal run with ``--record`` and its ``--release`` run, the engine's
  again in the same build, the release commit with ``runs/signoff.csv``,
  the confirming build without ``--record``, the tag ``v1.1``, CI on it,
  and the full DRC on the release's GDS.
* The engine's mutant bar, 25 of 30 against 26 (``tool:`` row), and with
  it the top's ``levels`` check.
* Global-route overflow at the top: 1 track into detailed routing (row
  ``global_route_overflow``); the engine has none. Detailed routing ends
  with no marker at both levels.
* The RC fit check at the engine: 220 of 222 endpoints within 4% of the
  period (row ``rc_fit``).
* The top's bench took 48.9 s in sign-off's build, beside four other
  runs, against the note of 40 s.
* Sign-off's antenna check and the flow's own disagree on at least one
  net; the ECO stage now follows sign-off's, and the cause is not traced.
* The metal-only ECO flow's limits (README, section 3) and its untouched
  check, which failed in eco-test-top-2 on hand-off files that ``make
  handoff`` wrote beside it.
