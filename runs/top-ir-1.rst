..
   ===========================================================================
   top-ir-1.rst  Static drop from the real feed points
   ===========================================================================

=====================================================
Runs top-ir-1 and engine-ir-1: drop from feed points
=====================================================

Until these trials sign-off fed every supply pin along its whole length,
which gave 0.05% at the top and 0.04% in an engine (top-full-6,
engine-full-8) and showed little of the grid. The trials ran sign-off's
``power`` and ``ir`` checks alone (``signoff run ... --only power,ir``) on
the signed layouts of top-full-6 and engine-full-8, with each level fed
only where the level above meets it:

- an engine where the top's TopMetal2 straps cross its TopMetal1 pins,
  972 points on ``VDD`` and 1,008 on ``VSS`` in the engine's own
  coordinates (every engine sits at the same height, so the points are the
  same in each);
- the top where the chip's TopMetal2 ring meets the ends of its TopMetal2
  straps on the west and east edges, 62 points on ``VDD`` and 64 on
  ``VSS``.

``flow/scripts/ir_sources.py`` writes both lists from the final DEFs into
``signoff/LEVEL.sources.toml``, which each level's configuration includes,
and ``make check-ir-sources`` compares them with the layouts (it failed, as
it must, on a copy with one point moved by 10 nm).

The engine's drop is unchanged by the feed points, since a point lands on
every strap every 50.4 um. The top's grew eighteen-fold: each strap now
carries its share of the block's current along the die's 7.1 mm from its
ends, 4 um wide at 0.0145 ohm a square. Sign-off's IR log::

   Net              : VDD
   Total power      : 2.54e-01 W
   Worstcase IR drop: 1.09e-02 V
   Percentage drop  : 0.91 %

=============== ============== ============== =============== ============
Level           Share          Pins fed       Feed points     Power
=============== ============== ============== =============== ============
engine          2.0%           0.04%          0.04% / 0.04%   44.8 mW
top             1.0%           0.05%          0.91% / 0.81%   254.3 mW
=============== ============== ============== =============== ============

The top's 0.91% leaves 0.09% of its share, and its 4 um straps covered 16%
of TopMetal2 against the layer's 25% minimum density. The straps are now
8 um wide (``grid(tm2_width)``), which about halves the straps' part of the
drop and brings the layer to 32%; the next full top run measures it. The
checks took 14 to 18 minutes each, most of it the workload's simulation on
the final netlist.
