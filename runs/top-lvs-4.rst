..
   ===========================================================================
   top-lvs-4.rst  Top LVS and levels, engine report named
   ===========================================================================

==============================================
Run top-lvs-4: top LVS and levels
==============================================

This run judged the top layout of top-full-1 with
``signoff run signoff/portolan_tmo.toml --only lvs,levels`` at commit
``3360385``, whose configuration names the engine's own sign-off report.
It repeats the two checks that top-full-3 could not settle, on the same
layout, with the engine's report of engine-full-6.

LVS passed every item, with the engine taken as clean from its own run::

   PASS  lvs          11 of 11 items passed, 1952 s
           note: black boxes, not checked inside: stripe_engine (passed in build/signoff/stripe_engine/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   OPEN  levels       0 of 1 items passed, 0 s
           fail stripe_engine: build/signoff/stripe_engine/report.json says OPEN [open: listed at the block's level]

The levels check is open because the engine's sign-off is open on its
mutant bar, which ``tb/pending`` lists at the engine's level. The top
cannot pass until the engine does. The picture of this layout is that of
top-full-1, ``runs/pictures/top-full-1.png``.
