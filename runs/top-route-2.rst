..
   ===========================================================================
   top-route-2.rst  Routed top with the deeper divider and taller spine
   ===========================================================================

========================================================
Run top-route-2: routed top, divider and spine height
========================================================

This run is the routed top as it now stands: the shared scripts alone,
the engine's routed views and layout of 19:04 (copied to
``build/top-engine-routed``), the sequencer's divider at one bit a stage,
and the engines against the north core edge. Every stage met its margin,
with no router marker and no antenna violation::

   [INFO GRT-9010] 2403 gcell edges exceed the adjusted capacity by 5438 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   clock            wns_ns       tns_ns  endpoints  margin_ns
   core_clk          0.317        0.000      26661     -0.430
   fabric_clk        0.911        0.000       3880     -0.380

1. Divider
==========

On the engine views of 19:04 the top first reached detailed routing with
the sequencer's divider at two restoring steps a stage and failed there
at -0.058 ns (TNS -0.105 ns, four endpoints, all ``divide_stage[3]`` to
``divide_stage[4]``). The path held 38 cells, 6.5 ns of logic for two
33-bit trial subtractions in series, and 1.1 ns of delay cells that the
fast corner had asked for at its end, where adjacent stages were 0.26 ns
apart::

   u_grid_sequencer.divide_stage[3][12]$_DFF_P_/Q   2.66
   _066332_/X (sg13g2_a21o_1)                       9.13
   hold29603/X (sg13g2_dlygate4sd3_1)               9.77
   u_grid_sequencer.divide_stage[4][62]$_DFF_P_/D  10.25
                                                    -0.06   slack (VIOLATED)

The previous routed top (top-route-1) had met the same path by +0.076 ns.
A tighter skew target for the tree (0.30 ns in place of 0.50 ns) gave the
same -0.058 ns and was dropped. The divider now takes one step a stage
(16 stages), which adds 8 cycles to each normalized cell, within the
2,048 cycles of blur and normalization. Synthesis gives 744 more flops
and 49,374 standard cells, under sign-off's size bar of 51,000.

2. Spine height
===============

With the new divider the global route broke down at the spine under the
south-west corner of E2, and its timing with it::

   [WARNING GRT-9016] 4280 gcell edges exceed the adjusted capacity by 11162 tracks, and 41 have more wires than free tracks; the tightest area is near (4492.8, 144.0) um.
   Error: global_route worst setup slack -3.161 ns misses the stage margin -0.10 ns

Every bus between E2 and E3 and the bank section, and the pixel streams of
E0 and E1 to the east edge, pass that corner in a spine of 147 um. The
outline is set by area, so the engines stood 41.6 um below the north core
edge, on a strip that was closed to cells. The engines now stand against
the north edge, and the spine takes every row below them (193 um, the
150 um of the settings being the least).

=============================== =============== ===============
Figure                          spine 147 um    spine 193 um
=============================== =============== ===============
tracks over adjusted capacity   11,162          5,438
edges short of real tracks      41              0
tightest area                   134%            105%
global route setup, ns          -3.161          +0.342
=============================== =============== ===============

3. Result
=========

The figures of each stage are listed below. Placed stages are timed at
the slow corner with ideal clocks, the later ones with propagated clocks,
setup at the slow corner and hold at the fast one.

=================== ========== ========== ========== ==============================
Stage               setup, ns  hold, ns   fabric, ns Note
=================== ========== ========== ========== ==============================
global_place        +0.207     (ideal)    +0.911
detail_place        +0.212     +0.161     +0.880     hold at the slow corner
cts                 +0.216     +0.100     +0.799     94 hold cells, 0.08% of area
global_route        +0.342     +0.095     +0.954     5,438 over, all with free tracks
detail_route        +0.317     +0.107     +0.911     extracted, 0 markers, 0 antennas
final               +0.317     +0.107     +0.911     plain fill
=================== ========== ========== ========== ==============================

From the clock tree on, the setup and hold columns are the worst of both
clocks. The insertion of ``core_clk`` is 2.58 ns at the slow corner and
1.18 ns at the fast one (limit 3.10 ns). The read-modify-write pairs
placed with +0.212 to +0.267 ns, and in the final database no delay cell
drives any of the 256 ``A_DIN`` pins. The final netlist has 63,987
standard cells without fill (10,894 buffers, 914 delay cells) and
1,170,578 um2 of cell area. The die is 7144.32 x 1587.60 um at 52.2%
utilization. Detailed routing took 48 s on 4 threads. The picture is
``runs/pictures/top-route-2.png``.

4. Sign-off checks
==================

Three partial sign-off runs were made on this layout, with the same engine
views (``-D engine_views=build/top-engine-routed``). Timing met in every
mode and corner, with 0.278 ns of setup and 0.108 ns of hold slack, but
the electrical check found two ports whose buffer the setup repair of the
clock tree stage had removed::

   FAIL  electrical   18 of 19 items passed, 382 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: rd2_axis_tdata[10], wr0_axis_tready
   PASS  slack        45 of 45 items passed, 384 s
   PASS  clocks       16 of 16 items passed, 597 s

The table below lists each run and its checks.

================================ ======================================= ==========
Run (``--out``)                  Checks                                  Verdict
================================ ======================================= ==========
``build/so-top-fn2``             lock, design, bench                     all pass
``build/so-top-early2``          early: lock, sdc, constrained,          all pass
                                 exceptions (stitch DEF)
``build/so-top-slack2``          slack, electrical, clocks               electrical
                                                                         fails
``build/so-top-layout``          size, structure, crossings, placement,  all pass
                                 macros, grid, routing, antenna
================================ ======================================= ==========

5. Not checked
==============

The full sign-off was not run, so DRC, LVS, IR drop, power, gatesim,
mutants, equivalence and the RTL check were not judged on this layout.
``tb/run_bench.sh all`` passed all 12 runs on the new divider
(``pixels_per_clock`` 3.367).
