..
   ===========================================================================
   route-congestion-1.rst  Global-route congestion at both levels
   ===========================================================================

=====================================================
Run route-congestion-1: global-route congestion
=====================================================

Both levels went into detailed routing with global-route overflow: 3
tracks at the engine and 5,270 at the top in engine-full-8 and top-full-6
(commit ``d37d17e``), all over the adjusted capacity and none over the
real tracks. The engine's one RC fit miss came from the same congestion.
This run found the cause at each level from the congestion report and a
picture of it over the placement, judged each change at global route, and
then built each level through detailed routing with the final settings.

1. Engine
=========

All wires between the level-0 pin channel and the logic under the
level-1 SRAM run east of the SRAM column, since the SRAMs block Metal1 to
Metal4, Metal5 runs east to west and the engine routes no signal above
it. They turn at the column's south-east corner, where the cells beside
the keep-out ring used the same vertical tracks for their own wires.
All three overflowing edges were vertical and lay at that corner, and the
tightest area of the route, (820.8, 777.6) to (849.6, 806.4) um, was
beside it. One entry of the congestion report reads::

   comment: capacity:17 usage:18 congestion:1
   bbox = (792.0000, 720.0000) - (799.2000, 727.2000) on Layer -

The net from the XOR gate ``_45288_`` to ``_45289_/A2`` on the path to
``u_expand_l1.sum_8[18]`` runs from under the SRAM (765, 703 um) to beside
it (803, 794 um). Global routing took it east to x = 875 um and back,
273.6 um of guides for 125.7 um between its pins, while detailed routing
made it 125.4 um long. The estimate from global routes thus loaded it
with 0.044 pF against 0.023 pF extracted, 0.26 ns of the RC fit check's
one miss (0.361 ns against a bound of 0.348 ns).

The engine floorplan now puts a placement blockage 28.8 um wide (four
gcells) east of the column's keep-out ring, from the ring under the
level-1 SRAM up to the pin channel. Its tracks carry only through traffic.
The trials below were each built from the floorplan to global route.

=============================== ========== ========== ========== ===============
Trial                           overflow   setup, ns  hold, ns   XOR net guides
=============================== ========== ========== ========== ===============
engine-full-8                   3          +0.661     +0.100     273.6 um
strip 14.4 um                   5          +0.861     +0.100     129.6 um
strip 28.8 um (kept)            1          +0.712     +0.101     100.8 um
strip 36.0 um                   1          +0.516     +0.100     122.4 um
strip 43.2 um                   1          +0.730     +0.100     100.8 um
strip 28.8 um, 7.2 um lower     2          +0.925     +0.100     43.2 um
strip 28.8 um, 14.4 um lower    1          +0.620     +0.100     93.6 um
strip 14.4 um, 28.8 um lower    10         +0.537     +0.100     not measured
strip 28.8 um, Metal4 at 0.10   2          +0.795     +0.100     100.8 um
strip 28.8 um, box under ring   2          +0.698     +0.100     79.2 um
=============================== ========== ========== ========== ===============

Overflow is the flow's figure (``global_route.summary.rpt``). For the
kept strip the router's final congestion report reads 0, and the track
left comes back when the repaired nets are routed again incrementally.
It lies at the same corner gcell (792.0, 720.0 um), inside the keep-out
ring. Strips that reach below the
ring cleared that gcell in one trial and not in another, and cost setup
slack in two of three. A box of 43.2 by 14.4 um under the ring's corner,
west of the strip, cleared the corner too, but a track each then went
over at the pin channel's mouth and east of the strip. A lower Metal4
adjustment gained nothing. Each of these was dropped: the one or two
tracks left move from gcell to gcell with the placement.

2. Top
======

At the top 5,195 of the 5,270 tracks were vertical, in a band from
y = 144 to 237 um across the bank section (x = 2,650 to 4,500 um), on
both sides of the spine's north edge at y = 196.6 um. Above that edge
lies the request queues' region, which held the queue registers alone.
The placer keeps every cell that is not a member out of a region, so the
entries' load multiplexers and the head multiplexers sat in the spine
just below it, and each entry crossed the edge two or three times::

   u_grid_arbiter.g_engine[0].update_entries[24]   register at (2983, 302) um
   _056602_ (inverter into its D)                  at (2983, 158) um
   _056601_ (load multiplexer, also on its Q)      at (2984, 151) um

Every gate between the queue registers and the next registers on either
side (7,897 gates) now joins the queues' group in the top's guides. The
fan-in and fan-out depths below were judged at global route on the views
of engine-full-8.

=============================== ========== ========== ========== ==========
Gates in the queue group        overflow   setup, ns  hold, ns   gates
=============================== ========== ========== ========== ==========
none (top-full-6)               5,270      +0.178     +0.101     0
two levels in, two out          67         +0.139     +0.109     5,741
two levels in, one out          528        +0.343     +0.101     5,105
two levels in, whole cone out   4          +0.328     +0.101     7,844
whole cones (kept)              1          +0.298     +0.102     7,897
=============================== ========== ========== ========== ==========

With two levels of the head multiplexers inside, the spine's edge
cleared, but the sequencer's writes into the west end of ``u_bank_rmw0``
then crowded the 20 um channel between E1 and the bank section (56
tracks). The 528 tracks of the trial with one level were not located.

Three other changes were tried and dropped. Setting the router's layer
adjustments ahead of routability-driven placement left the engine's
global route unchanged and made the top's scan stitch fail at -0.899 ns.
A region adjustment of 0 on Metal2 in the channel beside E1 lowered its
capacity instead (edges of 15 tracks fell to 10, and 78 tracks over
became 145), since the router takes it on top of the layer's adjustment.
A lower Metal2 adjustment for the whole top gave 63, 80 and 142 tracks at
0.60, 0.55 and 0.50, against 78 at 0.65. These three were plain global
routes of the clock tree database of the trial with two levels in and
two out.

3. Result
=========

The engine was built with ``make engine-all`` from the tree of commit
``f5f90dd``, and the top with ``make build/portolan_tmo/detail_route.odb``
from the tree of commit ``6de8c02`` on that engine's routed views
(``ENGINE_VIEWS``). Detailed routing ran on 4 threads on a busy machine,
so its times are a guide only. The table compares both
levels with engine-full-8 and top-full-6.

=============================== =============== =============== =============== ===============
Figure                          engine-full-8   engine, now     top-full-6      top, now
=============================== =============== =============== =============== ===============
overflow (flow)                 3               1               5,270           2
router's final report           0               0               5,287           2 (Metal2)
tightest area                   80%             84%             103%            100%
global route setup, ns          +0.661          +0.712          +0.178          +0.327
global route hold, ns           +0.100          +0.101          +0.101          +0.100
global route wire, um           2,814,924       2,796,011       7,525,059       7,038,721
router markers                  0               0               0               0
detailed route wall / cpu, s    17.6 / 58.8     16.7 / 52.4     33.6 / 121.3    44.1 / 140.0
detailed route setup, ns        +0.748          +0.758          +0.332          +0.403
detailed route hold, ns         +0.066          +0.088          +0.076          +0.035
routed wire, um                 2,072,729       2,052,034       6,034,191       5,611,233
cell area, um2                  646,171         646,799         1,203,227       1,191,045
=============================== =============== =============== =============== ===============

At global route the top's worst setup paths are the core reset into E3
(+0.327 ns) and the read-modify-write adders of ``u_bank_rmw0``
(+0.38 ns). On the views of engine-full-8 the same top settings gave 1
track and +0.298 ns, and in detailed routing 0 markers in 34.1 s with
+0.288 / +0.093 ns. The engine went on through fill, the GDS merge and
its views, with +0.758 / +0.088 ns in the final database.

The XOR net's guides are now 100.8 um for 105.2 um between its pins, and
detailed routing made it 104.2 um long. The engine half of the RC fit
check, run by hand with the settings of ``make check-rc-fit`` on the new
engine's final database, passes::

   compared_endpoints                 208
   within_bound                       208
   worst_difference_ns                0.097 u_slice_cache.corner_delta[15]$_DFF_P_/D
   result                             pass

Both floorplan checks pass on the new placements (engine 52.99%, top
52.29%, plain channels 19.68 and 20.16 um), and neither die changed.

The pictures show the overflowing gcell edges in red, ringed so that a
single one shows, over the placed cell density (darker is denser), with
macros in blue and placement blockages in green. They were drawn by
``flow/scripts/congestion_picture.py`` from each run's
``global_route.def`` and congestion report, at 1,200 pixels wide:
``runs/pictures/route-congestion-1-engine-before.png`` and
``-engine-after.png``, ``-top-before.png`` and ``-top-after.png``.

4. Open
=======

* One track at the engine and two at the top remain over the adjusted
  capacity at the start of detailed routing, on single gcell edges, each
  with free tracks. The goal of none is not met. They come back when the
  repaired nets are routed incrementally. Routing every net once more
  after repair, in place of the incremental update, left 1 track at the
  engine and 5 at the top, and was dropped.
* The top's detailed-route hold slack fell from +0.076 to +0.035 ns, on a
  write leg into port A of ``u_bank_rmw2``'s sum bank, the same kind of
  path as before. It meets the stage margin of 0 ns. Sign-off was not
  run on these layouts.
* The top stopped at detailed routing. The top's RC fit check, the other
  project checks and sign-off were not run on either level.
* A rebuild of a setting gives the same figures, but slack moved by up to
  0.4 ns between settings whose placements differed, so small
  differences between trials are placement noise rather than effects of
  the setting.
