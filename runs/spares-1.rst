..
   ===========================================================================
   spares-1.rst  First layouts with spare cells and thinned via stacks
   ===========================================================================

=====================================================
Run spares-1: spare cells and thinned via stacks
=====================================================

This run built both levels with the spare stage and the top's thinned via
stacks in the development build, from the flow of commit ``2b5e849``
(``make engine-all``, then ``make top-all``, 4 threads). It settled how
the spare flops are clocked, by sign-off's checks that the flops touch,
and judged the clusters' places and the via stacks at global route. It is
a trial: the full sign-off of these layouts is that of the release 1.1
build.

1. Spare cells
==============

The spare stage follows the chain stitch at the engine and the regions'
release at the top. It places one cluster (section 7.6 of the
Portolan-TMO specification) at each point of a 151.2 um grid that lies on
the rows and at least 15 um from every macro's keep-out ring, legalizes
the whole placement, and fixes the spares and their tie cells (FIRM). Its
report (``reports/spares.rpt``) reads:

=================== ======== ======== ====== ========== ========== =======
Level               Clusters Rejected Spares Tie cells  Area um2   Share
=================== ======== ======== ====== ========== ========== =======
``stripe_engine``   61       20       854    305        17,044.5   2.667%
``portolan_tmo``    101      369      1,414  505        28,221.2   2.337%
=================== ======== ======== ====== ========== ========== =======

Rejected points lie on an SRAM, an engine or a keep-out ring. The
pictures below mark the spares in orange over the placement density at
global route, with each overflowing gcell edge ringed in red
(``flow/scripts/congestion_picture.py --mark 'spare_c*'``):
``runs/pictures/spares-1-engine.png`` and ``runs/pictures/spares-1-top.png``.
At the top the clusters stand in one row along the spine (y = 79 um),
in the read-modify-write channels, in the centre channel and in the
queue band under the bank section. No overflowing edge lies at a cluster
or on one of its tie nets: the read-modify-write channels have none, and
the last track in the spine (section 3) stands about 110 um north of the
nearest cluster (x = 2,650.8 um, y = 79.4 um), on the gcell row under
E1's south edge. The clusters were therefore kept where the grid puts
them, and ``spares(keepout)`` stays empty.

Placed and routed figures of the flow (stage summaries, the flow's own
extraction after detailed routing):

=================== ========= ========== ========= ============ ==========
Level               Spares    Global     Routed    Final setup  Final hold
                    stage WNS route      markers   (ECO stage)  (ECO
                    (ideal)   overflow                          stage)
=================== ========= ========== ========= ============ ==========
``stripe_engine``   +0.304 ns 0 tracks   0         +0.647 ns    +0.076 ns
``portolan_tmo``    +0.413 ns 1 track    0         +0.298 ns    +0.083 ns
=================== ========= ========== ========= ============ ==========

2. Clocking of the spare flops
==============================

The spare flops hang on ``core_clk`` ahead of the tree. With the routed
layouts of this run, sign-off's checks that the flops touch all passed at
both levels (``--only constrained,clocks,crossings,equiv,rtl -j 8``,
folders ``build/signoff/LEVEL.spares``)::

   stripe_engine                                  portolan_tmo
   PASS  equiv        6 of 6 items passed, 31 s    PASS  equiv        6 of 6 items passed, 81 s
   PASS  crossings    2 of 2 items passed, 49 s    PASS  crossings    8 of 8 items passed, 111 s
   PASS  constrained  19 of 19 items passed, 224 s PASS  rtl          6 of 6 items passed, 303 s
   PASS  clocks       10 of 10 items passed, 224 s PASS  constrained  19 of 19 items passed, 569 s
   PASS  rtl          7 of 7 items passed, 526 s   PASS  clocks       16 of 16 items passed, 569 s

Two other choices were tried on the engine's spare stage with sign-off's
early run. With the clock pins tied low (the spare stage with an empty
``spares(clock)``) every early check passed, ``constrained`` included::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 51 s
   PASS  constrained  19 of 19 items passed, 51 s
   PASS  sdc          20 of 20 items passed, 52 s

A tied clock pin is a constant, so the flop is not timed at all and no
check names it. With the clock pins left open
(``make spares-unclocked-selftest``, which opens them with
``tests/cases/spares/open_clocks.tcl``) the constraint check failed in
both modes, which the target expects::

   FAIL  constrained  16 of 19 items passed, 52 s
   expect_check.py: constrained clock/func fail: 122 register clock pins have no clock: spare_c000_sdff_0/CLK, ...
   expect_check.py: constrained clock/shift fail: 122 register clock pins have no clock: spare_c000_sdff_0/CLK, ...

The flops therefore stay clocked (design review R18). The expectation
script (``scripts/expect_check.py``) was seen to fail on a report whose
``constrained`` check passes.

3. Via stacks in the top's spine
================================

Release 1.0 reached detailed routing at the top with 2 tracks of
global-route overflow on horizontal gcell edges at x = 2,649.6 um in the
spine, where a TopMetal1 strap's via stacks down to every rail of its net
took four or five tracks from each edge across them
(``runs/route-congestion-2.rst``). The pdn stage now removes stacks inside
``grid(thin_box)``, the spine under the engines (y up to 196.56 um), so
that a strap keeps its stacks down to one rail of its net in
``grid(thin_keep)``, staggered from one strap of the net to the next. Each
rail then still meets every ``grid(thin_keep)``-th strap of its net. The
via pads that pdngen draws on Metal2 to Metal5 go with their stacks, since
a first trial left them as 2,389 unconnected pieces, which the grid check
refused (PSM-0069).

=================== ================ ========= ===================================
Stacks kept         Stacks removed   Overflow  Edge over (x, y of its west gcell,
                                               capacity)
=================== ================ ========= ===================================
every rail (1.0)    0                2         2,649.6 / 100.8 (24) and 158.4 (23)
one rail in two     4,864            1         2,160.0 / 180.0 (26)
one rail in three   6,582            1         2,649.6 / 194.4 (21)
=================== ================ ========= ===================================

Both thinned grids took the strap edges out of the overflow. The last
track then stands on an edge without a strap (one in two) or on the gcell
row that straddles E1's south edge at its east end (one in three), whose
capacity E1's blockage halves. The flow keeps one rail in three. The top
therefore still starts detailed routing with 1 track over, which stays
open (``tb/pending``, row ``global_route_overflow``); detailed routing
ended with no marker. The static drop at the feed points is judged by the
release 1.1 build's sign-off.

4. Content stamps
=================

The stamp rules now write through ``mktemp``. Two makes of the engine's
floorplan, pdn and scan stamps were started side by side five times in
the development build, and every one ended without an error and left no
temporary file behind.

5. Not run here
===============

No full sign-off ran on these layouts. The engine's full run without
``--record`` (design review R19) and both levels' full runs are those of
the release 1.1 record.
