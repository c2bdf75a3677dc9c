..
   ===========================================================================
   top-full-2.rst  Top sign-off repeated, stopped in DRC
   ===========================================================================

==============================================
Run top-full-2: top sign-off, stopped in DRC
==============================================

This run judged the top layout of top-full-1 again with
``signoff run signoff/portolan_tmo.toml --record`` at commit ``55596c7``,
whose testbench gives the power-on reset twice. It was started to reach the
DRC verdict that top-full-1 had not, and it was stopped after 2 hours 15
minutes, in DRC, when the machine ran out of memory with top-full-3 (the
same layout with the next testbench) in its own DRC. Two of the six extra
rule decks were still running; the four that ended, and the front-end,
back-end and well decks, left report files with no marker. DRC, levels, goals and
record did not end. Its merged GDS for DRC was 223 MB, against 272 MB
in top-full-1 and top-full-3 on the same layout. Top-drc-4 merged 223 MB
as well, and in both runs sign-off had found the engine's report and
took the engine as a black box, as its LVS note says. These partial DRC
results are not taken as the top's verdict.

Every other check ended and passed but LVS, which failed only on its
pending row::

   PASS  gatesim      24 of 24 items passed, 827 s
   PASS  slack        45 of 45 items passed, 290 s
   PASS  mutants      2 of 2 items passed, 1428 s
   FAIL  lvs          11 of 12 items passed, 2075 s
           fail pending/inside/stripe_engine: nothing fails under the pending row portolan_tmo:lvs:inside/stripe_engine: remove the row
           note: black boxes, not checked inside: stripe_engine (passed in .../signoff/stripe_engine/report.json)

With the engine's own LVS passed (engine-full-5), sign-off now takes the
engine as clean inside the top, so the pending row was removed (commit
``e51db85``). The gate-level runs that failed in top-full-1 pass with the
twice-given power-on reset, from all three random starts and from all
ones. The passing checks were lock, design, size, bench, placement,
structure, antenna, grid, parasitics, electrical, slack, corners,
crossings, macros, coverage, equiv, rtl, exceptions, constrained, clocks,
sdc, gatesim, routing, mutants, power and IR drop.

The picture of this layout is that of top-full-1,
``runs/pictures/top-full-1.png``.
