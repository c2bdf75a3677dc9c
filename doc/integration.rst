..
   ===========================================================================
   integration.rst  Integration notes for Portolan-TMO
   ===========================================================================

==============================
Portolan-TMO integration notes
==============================

These notes are for the chip team that places Portolan-TMO in the camera
processor. They say what the hand-off holds, what the block expects at its
edge, and what its sign-off did and did not cover. Figures name the run that
measured them; the runs are recorded in ``runs/``. The ports and their
behaviour are those of the Portolan-TMO interface document, and the
floorplan, clocking and budgets those of the Portolan-TMO specification.

1. Hand-off views
=================

``make handoff`` writes the views of each level under
``build/handoff/LEVEL/`` with a ``MANIFEST`` that gives the commit and the
SHA-256 of every file. None of them is committed; the make command
rebuilds them from the committed files.

======================== =====================================================
File                     Contents
======================== =====================================================
``LEVEL.gds``            layout; the top's holds the four engines and the
                         kit's cells and SRAMs, merged by KLayout
``LEVEL.lef``            abstract, written in the slow corner's session
``LEVEL_slow.lib``,      timing models, each written in a session with only
``LEVEL_typical.lib``,   its own corner loaded, from the functional SDC
``LEVEL_fast.lib``       without its driving-cell lines
``LEVEL.v``              final netlist without fill cells
``LEVEL.spef``           wires extracted with the platform's OpenRCX rules
                         (nominal; sign-off scales them by 1.12 and 0.88)
``LEVEL_func.sdc``,      the sign-off constraints of the functional and scan
``LEVEL_shift.sdc``      shift modes
======================== =====================================================

The top's timing models leave out path exceptions given with ``-through``
or ``-to``, so they can be tighter than the layout. The engine's views are
those the top was built on; a chip team that only places the top needs the
top's views alone.

2. Outline, pins and supplies
=============================

The top's die is 7,144.32 x 1,587.60 um with its long axis east to west
(run top-full-6). Read streams, resets, test and status ports are on the
west edge and write streams on the east edge, on Metal3 and Metal5;
``core_clk`` and ``fabric_clk`` enter at the middle of the south edge on
Metal4 (specification, section 7.3). The top routes signals up to TopMetal1
and keeps TopMetal2 for power: its ``VDD`` and ``VSS`` pins are TopMetal2
straps, 4 um wide at a 50.4 um pitch (specification, section 7.4). The
chip's grid joins them from above.

The specification gives the top 1.0% of the 3% static drop on each rail and
each engine 2.0%. Sign-off measured 0.05% at the top and 0.04% in an engine
(runs top-full-6 and engine-full-8), with ideal supplies on the pin shapes:
the drop of the chip's own grid down to those pins comes on top and is the
chip team's to budget within the rest of the 3%. Power at the workload is
254 mW at the typical corner (sign-off's power corner), each engine
counted at its own run's 44.8 mW.

3. Clocks, resets and constraints
=================================

``core_clk`` runs at 115 MHz and ``fabric_clk`` at 133 MHz, asynchronous to
each other; in scan shift both ports run at 25 MHz. Each reset is
asynchronous in assertion and released through a synchronizer of its own
domain (interface document, section 1). The stream budgets count from the
mean clock arrival at the top's port registers: 3.4 ns outside the block on
the west edge and 3.0 ns on the east edge (specification, section 8.4).

Clock insertion from the ``core_clk`` pin to the top's registers is
2.32 ns at the slow corner, and 2.39 ns to every core register with the
engines (flat clock check on the layouts of top-full-6); the timing models
carry it. The chip's tree should balance the block's clock pins with that
latency. ``test_mode`` and ``scan_en`` must be held low in function.

4. Test
=======

``test_mode`` holds the asynchronous resets inactive and opens every clock
gate; ``scan_en`` selects shift. The twelve chains are listed below
(specification, section 7.5; interface document, section 2.3). Each was
shifted through on the final netlists by the project's scan shift check.

=========== ====================== ============ ==============================
Chains      Ports                  Flops each   Registers
=========== ====================== ============ ==============================
0 to 7      ``scan_in[7:0]``       2,813 and    engine k on chains 2k and
                                   2,812        2k+1, ``core_clk``
8, 9        ``scan_in[9:8]``       4,322        the top's ``core_clk``
                                                registers
10, 11      ``scan_in[11:10]``     954          the top's ``fabric_clk``
                                                registers
=========== ====================== ============ ==============================

Outputs leave on the matching ``scan_out`` bits.

5. What sign-off covered
========================

Both levels were judged by the machine's ``signoff`` command in full, in
both modes (runs engine-full-8 and top-full-6). Neither is signed off: the
engine is open on its mutant bar, and the top on its ``levels`` check,
which carries the engine's verdict; every other check passes at both
levels. The engine's bench, gate-level, coverage, mutant, power and IR
checks were run again on the layout of engine-full-8 once the engine had a
bench of its own (runs eb-fn, eb-gate, eb-mut, eb-power and eb-ir), with
the same verdicts. Points a chip team should know:

- The top's DRC ran the kit's main rule decks with no marker, and left out
  the kit's extra rules, as a release run does above 10,000 cells; the
  engine's ran every rule. Neither ran the density rules, and the layouts
  hold fill cells but no metal fill, which the chip's fill must add.
- DRC and LVS took the kit's SRAMs as black boxes, and the top's took each
  engine as a black box on the strength of the engine's own clean run of
  the same GDS.
- The router's antenna check cannot see an engine's gates from the top,
  and sign-off does not look for them; the project's stricter antenna check
  on the top's merged GDS found no marker (design review, finding R16).
- Hold slack at sign-off is +0.038 ns inside the engine and +0.071 ns at
  the top at the fast corner, after 0.05 ns of hold uncertainty.

The open items are listed in the Portolan-TMO README, section 3.

6. Rebuilding
=============

``make engine-all top-all`` builds both levels to GDS, ``make signoff``
rebuilds them and runs the sign-off and the project's own checks, and
``make handoff`` gathers the views. The flow's settings are in
``flow/LEVEL/settings.tcl``, its layer R and C in
``flow/LEVEL/layer_rc.tcl`` (generated, ``make layer-rc``), and the tools
that run each step in Portolan-TMO tools, section 2.
