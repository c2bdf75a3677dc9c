..
   ===========================================================================
   top-place-4.rst  Top placement on the shared stitch script
   ===========================================================================

=================================================
Run top-place-4: placement on the shared scripts
=================================================

The out-and-back chain order of top-place-3 is now part of the shared
stitch script (``scan(shape) loop``), and the engine uses it too. This run
placed the top from an empty build folder with the shared scripts alone and
the engine's third set of placed views (19:04), whose scan inputs now have
a setup time of 1.21 and 0.92 ns in place of 1.99 and 1.40 ns. It is the
reference for the placed figures of the top. Both clocks meet with room::

   clock            wns_ns       tns_ns  endpoints  margin_ns
   core_clk          0.238        0.000      24430     -0.430
   fabric_clk        0.709        0.000       3880     -0.380

1. Result
=========

The figures of each placed stage are listed below, at the slow corner with
ideal clocks, 5% derates and each clock's uncertainty.

=================== =============== =============== ===============
Stage               core_clk, ns    fabric_clk, ns  TNS, ns
=================== =============== =============== ===============
global_place        +0.227          +0.654          0.000
scan_stitch         +0.230          +0.456          0.000
detail_place        +0.238          +0.709          0.000
=================== =============== =============== ===============

The placed timing report gives the figures below for the top's own hops.

=================================== ================================
Figure                              top-place-4
=================================== ================================
read-modify-write, pair 0 to 3, ns  +0.285, +0.238, +0.257, +0.301
``A_DIN`` hold, pair 0 to 3, ns     +0.570, +0.551, +0.537, +0.454
delay cells on ``A_DIN``            0
hold, core_clk and fabric_clk, ns   +0.155, +0.200
engine requests, worst, ns          +4.567
engine responses, worst, ns         +7.181
=================================== ================================

No endpoint of either clock is below zero. Hold is timed at the slow
corner with ideal clocks only.

Synthesis mapped 49,320 standard cells. After detailed placement the top
has 59,541 standard cells, counted as every component of the DEF but the
four engines and eight banks, among them 9,808 scan flops, 10,520 buffers,
2,058 tie cells and 718 delay cells, with 1,087,967 um2 of cell area. The
die is 7127.04 x 1583.82 um (11.29 mm2) and the utilization 52.2%, counted
as synthesized cells and banks over the core without the engines.
Legalization moved cells 2.5 um on average and 107.3 um at most.

``make top-ci`` took this run from an empty ``build/portolan_tmo`` through
synthesis, the stitch and the early sign-off in 2 min 56 s, with the
engine's full sign-off running beside it. The early sign-off passed lock,
exceptions, constrained and sdc (SIGNOFF PARTIAL). The picture is
``runs/pictures/top-place-4.png``.

2. Not checked
==============

No route was estimated in this run, the fast corner was not loaded, and
the clock tree was not built. The routed top is in top-route-2.
