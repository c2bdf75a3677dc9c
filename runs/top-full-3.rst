..
   ===========================================================================
   top-full-3.rst  Top sign-off with the current testbench
   ===========================================================================

===============================================
Run top-full-3: top sign-off, current testbench
===============================================

This run judged the top layout of top-full-1 (built from commit
``6a5b101`` on the engine of engine-full-5) with
``signoff run signoff/portolan_tmo.toml --record --out build/signoff-top3``
at commit ``53f7f17``, which carries the current top testbench. It was
started after the engine's own run engine-full-6 had begun and before it
had ended.

Every check up to DRC passed but LVS::

   PASS  bench        16 of 16 items passed, 77 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        45 of 45 items passed, 426 s
   PASS  gatesim      24 of 24 items passed, 1057 s
   PASS  mutants      2 of 2 items passed, 1507 s
   PASS  ir           2 of 2 items passed, 1789 s
   ERROR lvs          11 of 12 items passed, 2307 s
           error inside/stripe_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

LVS compared the top with the four engines as black boxes and passed every
item but the engine's inside. Sign-off takes the engine as clean only from
the engine's own report, and did not find it: either the engine's run had
not yet written it, or this run, with an output folder of its own, looked
beside that folder. In top-full-2, run in the default folder on the same
layout, LVS took the engine as clean from the same report and failed only
on a pending row. The configuration now names the report's path
(commit ``3360385``).

The passing checks were lock, design, size, bench, placement, structure,
grid, antenna, parasitics, electrical, slack (45 items), corners,
crossings, macros, equiv, coverage, rtl, clocks, constrained, exceptions,
sdc, gatesim, routing, mutants (26 of 30 and 17 of 20), power (74.5 mW
with each engine at its own run's figure) and IR drop.

DRC did not end. Sign-off, not finding the engine's report, merged the
engine's full GDS into the top's (272 MB) and ran four rule decks side by
side. The largest grew to 18 GB, and at 02:56 the kernel ended it for
want of memory (the machine has 47 GB); the run was stopped then. The
same had happened to two decks of top-full-1 in the previous session,
which is why that DRC never ended either. With the engine's report found,
as in top-full-2, sign-off takes the engine as a black box and the merged
GDS is 223 MB. The DRC and LVS of the top were then run again on their
own (runs top-drc-4 and top-lvs-4).

The picture of this layout is that of top-full-1,
``runs/pictures/top-full-1.png``.
