..
   ===========================================================================
   top-route-1.rst  First routed top with four engines
   ===========================================================================

====================================================
Run top-route-1: first routed top with four engines
====================================================

The top of top-place-3 was taken through the clock tree, global and
detailed routing, fill and the GDS merge, with the same stage scripts as
the engine. The run finished with no router marker and no antenna
violation, and setup and hold met on extracted wires::

   [INFO GRT-9010] 1799 gcell edges exceed the adjusted capacity by 3207 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

1. Engine views
===============

The first clock tree stage, on the placed engine views of top-place-3,
failed at -0.222 ns on ``scan_in[6]`` to ``u_engine3/scan_in[0]``. The
placed views carry no clock tree, so they gave that pin a setup time of
1.99 ns and each engine clock pin 5.64 pF, which the leaf buffers of the
top's tree drove with a 2.28 ns slew. The views of the routed engine (its
final database of 18:08, views written at 18:10) give 0.34 ns and
0.027 pF. They were copied with the engine's GDS into
``build/top-engine-routed`` and the whole top was run again from
synthesis on them (``ENGINE_VIEWS`` and ``ENGINE_GDS``).

The tree builder balanced each engine's clock pin against its internal
insertion, so the pins are reached at about 0.9 ns and the top's own
registers at about 2.4 ns::

   2.40 source latency u_config_decoder.pix_data[49]$_DFFE_PP_/CLK ^
  -0.90 target latency u_engine2/core_clk ^

2. Result
=========

Each stage's figures are listed below. Setup is at the slow corner and
hold at the fast one, with propagated clocks from the clock tree on.

=================== ========== ========== ========== ==============================
Stage               setup, ns  hold, ns   fabric, ns Note
=================== ========== ========== ========== ==============================
detail_place        +0.236     (ideal)    +0.665     slow corner, ideal clocks
cts                 +0.211     +0.101     +0.519     80 hold cells, 0.07% of area
global_route        +0.370     +0.102     +0.722     overflow 3,207, all with free tracks
detail_route        +0.076     +0.040     +0.692     extracted, 0 markers
final               +0.076     +0.040     +0.692     plain fill
=================== ========== ========== ========== ==============================

The setup column is the worst of both clocks and the fabric column
``fabric_clk`` alone. The insertion of ``core_clk`` is 2.62 ns at the
slow corner (limit 3.10 ns, the top's share of 5.1 ns) and 1.16 ns at the
fast one. The read-modify-write pairs placed with +0.236 to +0.321 ns and
``A_DIN`` received no delay cell.

Global routing left 3,207 tracks over the adjusted capacity, 2,591 of them
on Metal2, and its tightest spot was in the band under the east column::

   Metal2          216096        105218           48.69%             0 /  7 / 2591
   [INFO GRT-9011] Tightest area (4233.6, 388.8) (4262.4, 417.6) um: 123% of what detailed routing can fill; 0.1% of the die is above 100%.

Detailed routing took 50 s on 4 threads and cleared all 16,848 first-pass
violations. In the final database no delay cell drives any of the 256
``A_DIN`` pins (13 are driven by buffers). The final netlist has 62,716 standard cells without fill,
among them 10,917 buffers and 910 delay cells (718 on the write legs),
and 1,110,609 um2 of cell area. The picture is
``runs/pictures/top-route-1.png``.

3. Sign-off timing
==================

Sign-off's timing groups were run on the final DEF with the same engine
views (``signoff run signoff/portolan_tmo.toml --only
slack,electrical,clocks -D engine_views=build/top-engine-routed``, 9 min
27 s). All three passed, in both modes and at every corner, with the
engine timed by its Liberty views::

   PASS  electrical   19 of 19 items passed, 328 s
   PASS  slack        45 of 45 items passed, 329 s
   PASS  clocks       16 of 16 items passed, 565 s
   figures: period_ns=8.695 setup_slack_ns=0.063612 hold_slack_ns=0.059045

4. Not checked
==============

Every stage of this run, synthesis included, read the routed engine views,
while the placed targets of top-place-3 were met on the placed views. The
stitch came from a copy of the shared stitch script with the out-and-back
order added, which the shared script has taken over since (``scan(shape)
loop``, top-place-4). The GDS was merged, but DRC, LVS, IR drop and the
other sign-off checks were not run on it here.
