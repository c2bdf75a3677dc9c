..
   ===========================================================================
   corner-rc-1.rst  Stages at sign-off's corner parasitics
   ===========================================================================

====================================================================
Runs corner-rc-1: the flow at sign-off's corner parasitics
====================================================================

Sign-off times the slow corner at 1.12 and the fast corner at 0.88 times
the capacitance of its nominal OpenRCX extraction, while the flow's stages
had timed both corners on nominal parasitics. These runs moved every stage
onto the corner parasitics, traced the RC fit misses that followed and
changed the flow where the cause lay. All builds ran both levels from
scratch with 4 threads, about 20 minutes for both, in folders of their own.

1. Builds
=========

The builds are listed below. The crc-1 and crc-2 names are those under
which their layer fits and stage rows are kept.

================== =========================================================
Run                Flow
================== =========================================================
engine-crc-1,      commit ``ac78b26`` with the corner values of every stage
top-crc-1          (each corner's own ``set_layer_rc -corner``), release
                   1.1's layer values; the top ran with its global-route,
                   routed and ECO setup margins eased to -0.70 ns and its
                   insertion limit to 3.60 ns so that it reached the end,
                   for this trace only
engine-crc-2,      commit ``b39c0a7``: common values for global-route
top-crc-2          estimates, the clock factor, the layer values refitted
                   with the crc-1 fits, and the hold sessions by mode;
                   built from that commit's working tree
engine-crc-2d      ``b39c0a7`` with the engine's placement density at 0.62
                   for 0.60, the second layout of section 4, and the same
                   change built with release 1.1's flow (tag ``v1.1``)
================== =========================================================

2. Per-corner values and the global-route estimate
==================================================

With every corner's values set apart (crc-1), the engine went through all
stages but read far worse at global route than routed (+0.210 against
+0.493 ns), and the top stopped at global route with a slow clock insertion
of 3.181 ns against its 3.10 ns share and setup at -0.515 ns against its
-0.10 ns margin, while its routed layout read +0.179 ns.

Two sessions on the same engine database, with the same layer values,
gave different estimates. The global-route estimate of a session with the
values of each corner's own prices every guide at its full extent, and
with values common to all corners it prices the routes as extraction sees
them. Totals over the engine's 36,767 nets, slow corner (pF):

====================================== ==========
Source                                 Total C
====================================== ==========
estimate, values common to all corners 323.7
estimate, values of each corner's own  395.3
OpenRCX extraction, times 1.12         328.6
====================================== ==========

Net ``net8420`` read 0.316 and 0.360 pF and was extracted at 0.267 pF.
Values common to all corners set after those of each corner restore the
first estimate. The placement estimate does not differ between the two.
The flow therefore estimates global routes once per corner with common
values and reads each result back to its corner as SPEF
(``estimate_global_routes`` in ``flow/scripts/corner_rc.tcl``).

The RC fit check had run in a one-corner session, so it had judged the
common-value estimate and never the one that the stages timed. It now
loads both corners and calls the same procedure.

3. Clock nets
=============

The clock nets carry less capacitance a micron than the layer values give,
because the trunk has the tree's wider spacing and the tree is routed ahead
of the logic. On top-crc-1 the slow insertion read as follows (ns):

================================================ ===========
Estimate                                         Insertion
================================================ ===========
placement, at the tree stage                     2.782
global route, values of each corner's own        3.181
global route, common values                      3.268
global route, common values, clock factor 0.70   2.752
extraction of the routed layout                  2.798
================================================ ===========

The trunk nets' capacitance read 35 to 70% above extraction at global
route (``clknet_5_2_0_core_clk`` 0.137 against 0.080 pF, both with pins).
The check now fits a clock factor, the clock nets' extracted capacitance
over their estimate at the layer values: 0.957 at the engine and 0.825 at
the top on crc-1, which ``fit_layer_rc.py`` writes into ``layer_rc.tcl``
and the global-route estimate applies to clock nets. On crc-2 the fit read
0.973 and 0.837 against those factors.

4. RC fit
=========

The crc-1 fits joined the layer means (``engine-rc-1, engine-rc-2,
engine-crc-1`` and ``top-rc-1, top-rc-2, top-crc-1``). ``make
check-rc-fit`` on crc-2 gave::

   check-rc-fit: stripe_engine global_route_c_ratio=0.964 compared_endpoints=208 within_bound=208 worst_difference_ns=-0.175 result=pass
   check-rc-fit: portolan_tmo global_route_c_ratio=1.102 compared_endpoints=235 within_bound=200 worst_difference_ns=-2.139 result=FAIL

Every judged layer is within 15% at both levels (engine factors 0.954 to
1.049, top 0.853 to 1.068), and no compared endpoint lies between 3% and
4% of the period at either level. The release 1.1 engine's worst miss
(section 7) was not traced again on crc-2, where no engine endpoint
misses.

A second engine layout, the same but for a placement density of 0.62
(crc-2d), passed as well, 219 of 219 with the worst at -0.108 ns and
1 track of overflow. The same change built with release 1.1's flow and
judged by that flow's own check (one corner, nominal parasitics) passed
209 of 209 (worst -0.096 ns), with no overflow; the current check was not
run on it, because that flow's layer file has no clock factor.

The top's 35 misses all read worse in the estimate than extracted, by up
to 2.139 ns. They are the long repeated nets of the spine along the south
edge, to the engines' inputs (``cfg_data``, ``pix_in_data``, ``scan_in``),
from the engines to the egress FIFOs, and to ``status_cfg_errors``. Their
global and detailed lengths agree within 5%, but their capacitance does
not. Examples on the path to ``u_engine3/pix_in_data[0]`` (top-crc-1)::

   net        global route (um)      detailed (um)           est C   ext C (pF)
   net15816   M3 475, M5 180         M5 628                  0.164   0.098
   net6857    M3 108, M5 547         M5 609                  0.128   0.089
   net6037    M3 468, M5 713         M5 1,054, M3 79         0.235   0.160

Global routing puts these nets on Metal3, whose value (1.96e-4 pF/um) is
fitted on the dense logic, and the router moves them to Metal5 in the
spine, where even Metal5 extracts at about 1.2e-4 against its 1.47e-4.
Over all top nets the ratio of extraction to estimate is 0.93 for short
and long nets alike and 0.875 for the long spine nets, so the misses come
from a few buses, not from a layer's value. Two changes were tried at
global route and dropped:

========================================== ================ ===========================
Change                                     Overflow         Result
========================================== ================ ===========================
Metal3 capacity cut 0.55 over the spine    245 tracks       dropped
Metal3 capacity cut 0.70 over the spine    932 tracks       dropped
Nets over 300 um kept on Metal4-Metal5     1 track          routed -0.033 ns, RC fit
                                                            196 of 285, misses both ways
Nets over 600 um kept on Metal4-Metal5     1 track          routed -0.149 ns
Engine SRAM column one halo off the edge   29 tracks        global route -0.008 ns
========================================== ================ ===========================

The top's RC fit stays open (row ``rc_fit`` of ``tb/pending``).

5. Overflow
===========

Every first global route of crc-2 ended with no overflow. The repairs
after it route their nets incrementally, which left 1 track at the engine
(x 792 um, at the SRAM column's south-east halo) and 2 at the top (the
spine at x 2,650 um, by E1's south-east corner), all with free tracks;
detailed routing ends with no marker at both levels. Release 1.1 had 0
and 1 (a vertical edge of the bank section's centre channel at x 3,772.8
um, which crc-2 does not have). A full route of the repaired netlist
after the repairs cleared all of them (its table read 0 at both levels;
where the new route has no marker, the router still writes the earlier
route's markers into the report, GRT-1279), but nothing repaired the
paths that it moved: top setup at global route went from -0.020 to
-0.099 ns and routed from +0.202 to +0.094 ns, and on crc-2d the engine
went from +0.682 to -0.374 ns at global route, on a reset input's
recovery path, against the -0.10 ns margin. A setup repair after the full
route brought the overflow back (engine 1, top 2). The full route was
dropped (commit ``b39c0a7``), and the overflow stays open.

6. Hold by mode and stage figures
=================================

Each stage from the tree on now times hold in each sign-off mode at both
corners on its saved database. On crc-2 the two modes gave the same worst
hold at every stage, as the worst hold paths are port and register paths
that both modes time alike, while setup differs (engine final: +0.691 ns
in func, +13.35 ns in shift). Figures (ns):

============= ============ ============ ============ ============
Stage         engine slow  engine fast  top slow     top fast
============= ============ ============ ============ ============
cts           0.292        0.100        0.295        0.083
global_route  0.349        0.126        0.370        0.112
detail_route  0.346        0.120        0.369        0.118
eco           0.346        0.120        0.369        0.118
============= ============ ============ ============ ============

The check fails on a missing mode file, a stage with no known parasitics
and a raised margin (``hold_margin 0.20``: "eco hold slack 0.120 ns in
mode func at corner fast misses the stage margin 0.20 ns").

The CI floorplan check of commit ``bd9005f`` failed on the stitched top: scan chain 10 ended
on ``u_ingress_fifo1.u_read_pointer_sync.stage1[4]``. The stitch swapped
the last two flops while the last was a synchronizer stage, which flips
two stages back and forth and leaves one at the end. It now moves the last
flop that is no stage to the end. The check's build reads the engine's
placed views, and the stitch of the full build, on the final views, did not end on a
stage: with the fix both levels' stitched databases came out unchanged.

7. Trace of the release 1.1 misses
==================================

On the release 1.1 engine the worst miss came from one net,
``u_gauss_l0.taps[61]``, whose global route ran 2,304 um east past the
SRAM column and back while the router drew 872 um up Metal4 in the 5.22 um
strip between the die edge and the column; the gcell grid held that
strip's Metal4 full. ``runs/pictures/rc-trace-engine-net.png`` shows the
wire (green) and the guides' centre lines (cyan). Only two engine nets
exceeded their drawn length by more than 200 um. The trace scripts
(``scripts/rc_trace.tcl``, ``scripts/rc_trace.py``,
``make -f Makefile -f flow/rc_trace.mk rc-trace-engine``) give each traced
net's global and detailed length by layer and both capacitances, with a
one-corner estimate and no clock factor; they stop on an endpoint that is
not in the design.

8. Sign-off of crc-2
====================

Both levels of crc-2 were judged by the full sign-off run (``make
signoff-engine`` and ``make signoff-top``, no ``--record``, no
``--release``), and both passed::

   SIGNOFF PASS stripe_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS portolan_tmo: 31 passed; not applicable: frozen, rebuilt, faults

============================ ============ ============
Figure                       engine       top
============================ ============ ============
setup slack, both modes      +0.895 ns    +0.285 ns
hold slack, both modes       +0.131 ns    +0.139 ns
mutants, all / control       26 / 20      26 / 17
power, typical corner        45.0 mW      257.1 mW
============================ ============ ============

The engine's mutant item passed with survivor 25 set aside (section 6.1 of
the verification plan, and run engine-mut-4 for the run that did not). The
top's full DRC with the extra rules was not run on these layouts.

9. Routed setup against sign-off
================================

``make liberty-share`` times each final layout in the flow's own
session, functional mode and slow corner, on the flow's slow SPEF, once
with the kit's standard-cell Liberty (revision 0.1.4, which the flow
reads) and once with sign-off's copy (revision 0.1.3), and joins both
with the endpoint table of sign-off's run of section 8. The worst setup
slack of each (ns):

============================ ============ ============
Timing                       engine       top
============================ ============ ============
flow, kit Liberty            +0.691       +0.202
flow, sign-off's Liberty     +0.901       +0.264
sign-off                     +0.895       +0.285
Liberty share at the worst   -0.210       -0.063
rest at the worst            +0.006       -0.020
============================ ============ ============

Both sides time the same endpoints (12,991 and 23,066). Over all of them
the Liberty share averages -0.066 ns at the engine (-0.004 to -0.416) and
the rest -0.013 ns (-0.111 to +0.034): the kit's tables are slower at
every endpoint, most on long logic paths such as the engine's
``u_gauss_l0.vertical`` and ``u_slice_cache.corner_delta`` paths. On the
engine layout of run engine-full-11 the rest was split further: sign-off's
own SPEF, put into the flow's session with sign-off's Liberty, reproduced
sign-off's slack within 5 ps at 12,800 of 12,991 endpoints. The flow's
extraction holds 2.9% more capacitance than sign-off's of the same layout
(more of it as coupling), which gives most of the rest on register paths,
and the flow's timer reads the 84 output ports 0.09 to 0.11 ns worse (it
takes the output delay's reference pin at its early arrival) and 107 SRAM
capture paths 5 to 14 ps worse (the macro's 30/70% slew thresholds are
converted differently). The rest was not split on crc-2. The joined table
lists one SRAM capture endpoint twice, which was not traced.
