..
   ===========================================================================
   route-congestion-2.rst  The top's last two tracks of overflow
   ===========================================================================

=====================================================
Run route-congestion-2: the top's last two tracks
=====================================================

The top built from commit ``8fdafe2``, on the engine views from the same
build, reaches detailed routing with 2 tracks of global-route overflow.
Both tracks are in the spine at x = 2,650 um, below the east end of E1.
This run traced the cause in the router's capacities and in the demand
across the spine. It then judged four changes at global route. None of
them reached zero, so the flow is unchanged. The two entries of the
congestion report read::

   comment: capacity:24 usage:25 congestion:1
   bbox = (2649.6000, 100.8000) - (2656.8000, 108.0000) on Layer -
   comment: capacity:23 usage:24 congestion:1
   bbox = (2649.6000, 158.4000) - (2656.8000, 165.6000) on Layer -

1. Cause
========

1.1 Capacity
------------

In the spine the top's TopMetal1 straps stand 18.24 um apart, VDD and VSS
in turn. Each strap reaches every Metal1 rail of its net through a stack
of vias with pads on Metal2 to Metal5. A horizontal gcell edge runs from
one gcell centre to the next. Where a stack lies inside that span, the
edge loses four or five tracks.

The capacities were read from a route of the clock-tree database with no
congestion rounds, because the router lists the capacity of each edge
that is over. The table below counts the horizontal edges over in the
band from y = 100 to 186 um under E1 (x = 1,400 to 2,640 um), by
capacity in tracks and by whether a strap lies in the span.

=============================== ====== ====== ====== ====== ====== ====== ====== ======
Edges                           21     22     23     24     25     26     27     28
=============================== ====== ====== ====== ====== ====== ====== ====== ======
strap in the span               72     182    63     35     7      0      0      0
no strap                        3      11     2      0      19     135    53     5
=============================== ====== ====== ====== ====== ====== ====== ====== ======

Both overflowing edges cross x = 2,656.8 um. Their span holds the VDD
strap at x = 2,656.74 to 2,658.94 um, which lies under the east edge of
E1 (2,657.76 um). The report names an edge by its west gcell. This
reading follows from the capacities, since it places every low edge on a
strap.

1.2 Demand
----------

E1 blocks every signal layer down to y = 196.56 um, so each wire between
the west half and the bank section, E2 or E3 crosses the spine below
it. The base's route guides on the horizontal layers that cross each
gcell boundary were summed over the spine's 27 rows. The sum averages 401
tracks along E1, 356 under the west bank column and 343 under the centre
channel. Its seven highest values, 471 to 486, all lie between
x = 2,620.8 and 2,671.2 um, at the east end of E1. The eighth is 470 at
x = 4,514.4 um, under the west end of E2.

At x = 2,656.8 um the rows from y = 94 to 187 um each carry 17 to 24
tracks, close to the 22 to 24 of a strap edge. The rows below y = 50 um
carry 1 to 14. The demand follows the pins. E1's pins and the request
queue registers sit on the spine's north edge, and the repeaters of the
long nets stand between y = 100 and 185 um. The 285 tracks that cross
that line between y = 94 and 187 um are counted below by where the pins
of each net lie.

=============================================== ======
Nets crossing x = 2,656.8 um, y = 94 to 187 um  tracks
=============================================== ======
pins west of 2,450 and east of 2,900 um         132
from the west, ending at 2,450 to 2,900 um      58
from 2,450 to 2,900 um, going east              55
all pins between 2,450 and 2,900 um             40
=============================================== ======

Of the 58 from the west, 36 end north of the spine, beside the
south-west corner of the request queues' region at (2,677.5, 196.6) um.
The cells of ``u_ingress_fifo3`` stand at the same place (x = 2,525 to
3,194 um). Its nets cross this line only below y = 94 um, so they do not
load the band.

The band is therefore full at every strap edge along E1, and the peak of
the crossing meets a strap edge at E1's east end. The router ends with
the last track or two on such edges.

2. Trials
=========

Each change was judged at global route on 4 threads. Trials 1, 2 and 4
ran the global-route stage on the unchanged clock-tree database. The
layer adjustments are read only by the global-route and ECO stages, so a
rebuild from synthesis gives the same database. Trial 3 ran the flow from
synthesis through global route. The base was rebuilt afterwards and gave
the same DEF. The table gives the overflow of the first route and the
flow's figure after repair (``global_route.summary.rpt``), with setup and
hold slack from the same report. An edge is given by the x and y of its
west gcell in um, with its capacity in tracks.

=============================== ======= ======== ========== ========== ==========================
Trial                           first   overflow setup, ns  hold, ns   edges over after repair
=============================== ======= ======== ========== ========== ==========================
base (``8fdafe2``)              3       2        +0.412     +0.102     2649.6 at y = 100.8 and
                                                                       158.4 (24 and 23)
1 100 congestion rounds         3       2        +0.412     +0.102     the same two
2 Metal5 at 0.10                0       2        +0.412     +0.100     2649.6 / 144.0 (25),
                                                                       1209.6 / 165.6 (22)
3 cell-free corner              5       6        +0.344     +0.102     under E2's west end (4),
                                                                       1317.6 / 144.0 (21),
                                                                       2649.6 / 187.2 (28)
4 Metal3 at 0.30, Metal5 0.10   2       2        +0.412     +0.100     2649.6 / 187.2 (29),
                                                                       4507.2 / 158.4 (25)
=============================== ======= ======== ========== ========== ==========================

The trials acted on the cause as follows.

1. ``global_route -congestion_iterations 100`` turns the early end of the
   congestion rounds off. It tests whether the router stops short. The
   router still ended after round 24 with the same three edges, so the
   number of rounds is not the limit.
2. A Metal5 adjustment of 0.10 in place of 0.15 gives every horizontal
   edge one more track on the layer that carries most of the through
   traffic. The first route came out clean. The repair at global route
   then resized 1,093 cells and added 367 buffers, most of them for hold.
   The routes of the nets that it touched were updated, and two tracks
   came back. One of them is on the same column of strap edges, now at
   25 tracks.
3. A placement blockage from x = 2,628.96 to 2,667.52 um and from
   y = 95.76 um up to the spine's top keeps cells out of the hottest
   columns. Their tracks are then free for through traffic. The cells
   moved to either side, and their nets crossed the line all the same.
   The overflow moved under the west end of E2, to the east end of E0
   and to the row under E1. Setup fell by 0.07 ns.
4. A Metal3 adjustment of 0.30 as well gives one more Metal3 track. The
   router used the added capacity for shorter routes. One track stayed
   in the same gcell column, in the row under E1, and one appeared at
   E2's west end.

3. Result
=========

No change was kept and the flow is as at ``8fdafe2``. The best figure is
still 2 tracks over the adjusted capacity at the start of detailed
routing, with +0.412 ns setup and +0.102 ns hold at global route. All
trials kept setup above +0.25 ns. No trial reached zero, so detailed
routing was not run. In run route-congestion-1 a top with two tracks
over at this stage routed in detail with no marker.

The picture shows the two overflowing edges in red, ringed, over the
placed cell density. It was drawn by
``flow/scripts/congestion_picture.py`` from the base's
``global_route.def`` and congestion report, at 1,200 pixels wide:
``runs/pictures/route-congestion-2-top-before.png``. There is no after
picture, since no change was kept.

4. Open
=======

* Two tracks over the adjusted capacity remain. The goal of none is not
  met.
* Each added track of capacity was taken up by shorter routes. The one
  change of placement moved the last tracks under E2's west end and E0's
  east end, where the spine meets the other ends of the engines. Two
  changes that act more directly on the cause were not tried. One is a
  smaller via stack, or fewer stacks, on the TopMetal1 straps in the
  spine. That is a change to the power grid, and it would first need the
  IR drop checked again. The other is to move through traffic into the spine's
  south rows, which are nearly empty at x = 2,656.8 um.
* The edges named in the report were placed on the router's grid by
  inference from the capacities, as described in section 1.1. The router
  does not give that placement itself.
* Setup slack at global route moved by 0.07 ns in the one trial that
  changed the placement. Differences of that size between placements are
  noise, not an effect of the setting.
