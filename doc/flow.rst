..
   ===========================================================================
   flow.rst  Portolan-TMO flow and technology set-up
   ===========================================================================

=======================================
Portolan-TMO flow and technology set-up
=======================================

The flow takes each level of Portolan-TMO from RTL to GDS under make. The
stripe engine is hardened first, and the top then takes four engines as
blocks through their abstract, timing views and GDS. Every layout stage is
one session of the layout tool, which runs an OpenROAD script from
``flow/scripts/`` with its inputs in ``FLOW_*`` variables, writes a
checkpoint and holds the stage's written margins before the next stage may
start. Everything that a level needs of its own is in its settings, its
floorplan and grid scripts and its constraints, so the next block starts
from a copy of these and keeps the rest.

Release 1.1 of Portolan-TMO (tag ``v1.1``) marks this flow and technology
set-up together with the design, with the spare cells and the metal-only
ECO flow of section 8: the next block starts from that tag. The release
build, its run times and its figures are in the release 1.1 run record
(``runs/release-1.1.rst``), and release 1.0's (tag ``v1.0``) in
``runs/release-1.0.rst``.

1. Stages and checkpoints
=========================

1.1 Stages
----------

The stages of a level are listed below in order. Each writes
``build/LEVEL/STAGE.odb`` and ``STAGE.def``, a timing report and
``reports/STAGE.summary.rpt`` with the worst and total setup slack, the
margin and the cell area. The margins are those of
``flow/LEVEL/settings.tcl`` (``margin(STAGE)`` for setup and
``margin(hold,STAGE)`` for hold), in ns. Scripts are in
``flow/scripts/`` unless a folder is named. The top's guides and release
stages have no counterpart in the engine.

================ ================================ ======== ====== ==================================
Stage            Script                           Setup    Hold   Also held
================ ================================ ======== ====== ==================================
synthesis        ``tools/synth.tcl``              -0.90    -      a timed path in the estimate
floorplan        ``floorplan.tcl``                -0.90    -      macros inside the core, apart,
                                                                  in allowed orientations
pdn              ``pdn.tcl``                      -0.90    -      every supply pin on its net, each
                                                                  grid in one piece
scan             ``scan.tcl``                     -0.90    -      every flop has its scan twin
guides (top)     ``portolan_tmo/guides.tcl``      -0.90    -      write-leg delay cells and regions
global_place     ``global_place.tcl``             -0.43    -      constraints complete
scan_stitch      ``scan_stitch.tcl``              -0.43    -      constraints complete
release (top)    ``portolan_tmo/release.tcl``     -0.43    -      regions dropped, nothing moved
spares           ``spares.tcl``                   -0.43    -      spare clusters legal and fixed,
                                                                  every supply pin on its net
detail_place     ``detail_place.tcl``             -0.43    -      legal placement
cts              ``cts.tcl``                      0.00     0.00   clock insertion at the slow
                                                                  corner at most ``cts(max_insertion)``
global_route     ``global_route.tcl``             -0.10    0.00   antennas repaired, insertion
detail_route     ``detail_route.tcl``             0.00     0.00   no router marker, no antenna
                                                                  violation, extracted wires
fill             ``fill.tcl``                     0.00     0.00   fill, netlist and SPEF of the
                                                                  routed layout
eco              ``eco.tcl``                      0.00     0.00   final database, netlist and SPEF,
                                                                  no slew, load or fanout violation,
                                                                  no router marker, no antenna
                                                                  violation (section 7)
================ ================================ ======== ====== ==================================

The engine's clock insertion limit is 2.00 ns and the top's 3.10 ns, the
two shares of the 5.1 ns of the Portolan-TMO specification, section 8.5.
Up to the clock tree the stages time the slow corner with ideal clocks.
From the clock tree on, each stage loads the slow and the fast corner
(``flow/scripts/corners.tcl``), repairs setup at the slow corner and hold
at the fast one, and times with propagated clocks. Every stage times the
slow corner at maximum and the fast corner at minimum wire capacitance,
derived as sign-off derives them (section 3.4). At global route the setup
repair comes before the hold repair and the antenna diodes, which load the
nets that it has judged. A level that sets ``route(final_setup)`` (the top)
therefore repairs setup once more on the final global routes. The parasitics
that each stage times are listed below.

================================= ============================================
Stages                            Parasitics
================================= ============================================
floorplan to detail_place         placement estimate, slow corner at 1.12
cts                               placement estimate, slow 1.12, fast 0.88
global_route                      global-route estimate, slow 1.12, fast 0.88,
                                  clock nets at the level's clock factor
detail_route, fill, eco           OpenRCX extraction of the stage's layout,
                                  capacitance scaled 1.12 and 0.88
================================= ============================================

The functional constraints with the test ports free let the stages repair
the shift paths' hold, but sign-off never times that union. After each
stage from the tree on, ``flow/scripts/mode_hold.tcl`` therefore opens the
saved stage once a mode, reads the stage's parasitics and then the mode's
own constraints (``constraints/LEVEL/func.sdc`` and ``shift.sdc``), and
holds the worst hold slack at both corners to the stage's hold margin. Its
figures are in ``reports/STAGE.hold_MODE.rpt``, and a miss fails the
stage. Rows of the run table from release 1.2 on carry these parasitics,
and earlier rows stay as they were recorded, on nominal parasitics at
both corners.

1.2 Margins
-----------

``check_margin`` in ``flow/scripts/common.tcl`` writes the summary and
stops the stage with an error when the worst setup slack lies below the
stage's margin. Before global placement it judges only paths between
registers of the level's clock, because port, reset and scan-enable nets
are left unbuffered until placement builds their trees. The summary's
WNS and TNS come from the same paths as the margin (``margin_paths``):
``registers`` takes the worst path to each register endpoint from another
register of the level's clock, and ``all`` every endpoint. The run table
carries these figures; in its rows recorded before release 1.1 the
floorplan, pdn, scan and guides stages gave the TNS of every endpoint
beside the registers' WNS, and those TNS figures are corrected to 0.000,
which a positive WNS on the same paths implies, with a note in the row. ``check_hold`` in
``flow/scripts/corners.tcl`` holds the worst hold slack over both corners
to the hold margin. The synthesis margin is held against the synthesis
tool's own layout estimate (``tools/README.rst``, section 3).

The margins loosen before the wires are known and tighten as they are
built. Before placement the netlist has minimum-size gates and no repair,
so -0.90 ns is accepted. Placement holds 5% of the core period. Global
routing accepts -0.10 ns because its estimate reads worse than
extraction. The clock tree and the routed stages accept no negative slack
at all.

At the top every layout stage runs through ``flow/portolan_tmo/clock_margins.tcl``,
which also holds each clock to its own margin once cells are placed
(``clock_margin(core_clk)`` -0.43 ns, ``clock_margin(fabric_clk)``
-0.38 ns, 5% of each period). A stage that misses any margin exits with an
error, and make deletes its checkpoint (``.DELETE_ON_ERROR``), so no later
stage runs on a checkpoint that failed.

1.3 Restarts
------------

Every stage target depends on a stamp, ``build/LEVEL/stamps/STAGE.sha256``,
that holds the SHA-256 sums of the stage's inputs: the previous
checkpoint (the RTL for synthesis), the stage script, the shared scripts, the level's settings and
constraints, and for synthesis and floorplan the technology set-up. The
stamp's rule runs on every make but rewrites the file only when a sum
differs. Make therefore redoes the first stage whose inputs changed in
content and the stages after it, and a file that is only touched redoes
nothing. The level's settings file is an input of every stage, so a change
anywhere in it redoes the level from synthesis. A change of
``flow/scripts/cts.tcl`` alone redoes the clock tree and the stages after
it. At the top, new engine views (abstract or slow Liberty) redo the top
from synthesis.

The technology set-up is written on every make, but a file is rewritten
only when its content changes, so it never restarts a stage by itself.
The top reads the engine's views from ``build/stripe_engine/views``, taken
from the engine's final database once it exists and from the placed one
before, or from a saved set given with ``make ENGINE_VIEWS=FOLDER``, which
is then taken as it stands.

Each stamp rule writes its new sums to a temporary file of a unique name
(``mktemp``) and moves it over the stamp only when the sums differ, so two
makes that reach the same stamp at once no longer collide on a shared
``STAGE.sha256.new``, as a ``make check-antenna-strict`` started beside
``make handoff`` did in the release 1.0 confirming build. Two makes that
both find a stage out of date still both build it, so a second make in a
build folder is safe only for targets that the first one does not
rebuild. A make may run beside a sign-off run, which reads the build but
runs no stamp rule.

2. Technology set-up
====================

2.1 Inputs
----------

``flow/tech/make_tech.py`` writes the technology set-up into
``build/tech/`` from the installed kit under ``$PDK_ROOT/ihp-sg13g2`` and
the platform folder under ``$FLOW_HOME/platforms/ihp-sg13g2``. It reads the
files below, and stops if a pattern matches no file or more than one.

=============================== ==================================================
Input                           Source
=============================== ==================================================
technology LEF                  platform, ``lef/sg13g2_tech.lef``
cell LEF, GDS                   kit, ``libs.ref/sg13g2_stdcell``
cell Liberty                    kit, slow (1.08 V), typical (1.20 V) and fast
                                (1.32 V)
SRAM LEF, GDS, Liberty          kit, ``libs.ref/sg13g2_sram``, for each macro
                                named with ``--macro``, at the same three corners
wire R and C                    platform, ``setRC.tcl``
extraction rules                platform, ``rcx_patterns.rules``
=============================== ==================================================

The set-up's banner holds the SHA-256 of all these files together, so a
changed kit shows in ``build/tech/tech.tcl`` and restarts every stage.

2.2 What it narrows
-------------------

The set-up adds no value of its own to the kit's views. It only chooses
among them, as listed below, and every cell pattern must match a kit
cell.

=============================== ==================================================
Item                            Choice
=============================== ==================================================
barred cells                    ``sg13g2_lgcp_1`` (only the clock gate with test
                                enable is used), ``sg13g2_sighold``, the delay
                                cells (freed for hold repair only) and
                                ``sg13g2_antennanp`` (freed for antenna repair only)
barred in synthesis             also the scan flops, which the scan stage brings in
clock cells                     the kit's buffers, inverters and ``sg13g2_slgcp_1``
tie and fill cells              ``sg13g2_tiehi``, ``sg13g2_tielo``, plain fill
tracks                          Metal1 to Metal5 on the cells' grid (0.48 x
                                0.42 um), the upper layers on the kit's pitch
layers of a level               signal and grid layers, from ``--level`` (the
                                engine Metal1 to Metal5 with its grid on Metal5
                                and TopMetal1, the top up to TopMetal1 with its
                                grid on TopMetal2)
=============================== ==================================================

The make rule in ``flow/flow.mk`` names the macros and the levels. A new
block adds its own ``--level NAME=LOW-HIGH:GRID`` and any new macro there.
The set-up is written as Tcl (``tech.tcl``, ``tracks.tcl``), as make
variables (``tech.mk``) and as plain file lists for the Python and KLayout
scripts.

3. Layer R and C
================

3.1 Values of a level
---------------------

Placement, the clock tree and global routing estimate wires with the
platform's ``setRC.tcl``, over which ``read_constraints`` in
``flow/scripts/common.tcl`` reads the level's own values,
``flow/LEVEL/layer_rc.tcl``. That file is generated by
``flow/tech/fit_layer_rc.py`` from ``runs/layer_rc_fits.csv``, which holds
the least-squares fits of each layer's capacitance and resistance per
micrometre to extraction on routed layouts, one set of rows a run. Each
layer takes the mean of the runs named in ``LAYER_RC_RUNS_LEVEL`` in
``flow/flow.mk``, and only where every one of them fitted it above zero on
at least 1% of the routed length. Other layers and all vias keep the
platform's values. Placement's signal and clock wire values are the means
over the layers, weighted by their share of the length. The clock factor
of global-route estimates (section 3.4) is the mean over the named runs
that fitted one, and at least one of them must have.

A fit moves from one layout to the next. The engine's Metal1 capacitance
ranged from 1.46 to 1.79e-4 pF/um over runs engine-full-5, engine-rc-1 and
engine-rc-2. A level therefore takes the mean of at least three layouts,
each built after the values of the one before.

3.2 Fitting a new block
-----------------------

A new block is fitted in these steps:

1. Start with a ``flow/NEW/layer_rc.tcl`` that sets no layer, so that the
   platform's values stand, and build the block to its final stage.
2. Add the level to the loop of ``check-rc-fit`` in ``checks.mk`` and run
   ``make check-rc-fit``. The report, ``build/rc_fit/NEW.rpt``, gives each
   layer's share, its fitted values and their ratio to the estimate's.
3. Add the run to the table with
   ``python3 flow/tech/fit_layer_rc.py add build/rc_fit/NEW.rpt --run RUN
   --table runs/layer_rc_fits.csv``.
4. Name the run in ``LAYER_RC_RUNS_NEW``, add the level to
   ``LAYER_RC_LEVELS``, and run ``make layer-rc``, which rewrites
   ``flow/NEW/layer_rc.tcl``. Commit the table and the file together.
5. Build the block again with the new values and repeat from step 2 until
   three runs are in the mean and ``make check-rc-fit`` passes.

``make layer-rc-check``, which CI runs, fails when a committed
``layer_rc.tcl`` differs from what the generator writes from the table.

3.3 Check against extraction
----------------------------

``make check-rc-fit`` (``scripts/rc_fit.tcl``) extracts each routed level
and fits the layers again. It loads both corners as the stages from the
tree on do, and makes the flow's own global-route estimate (section 3.4),
so that the check compares the estimate that global routing times. A
judged layer's estimate must lie within 15% of the fit, because sign-off's
slow and fast parasitics already stand about 12% from nominal. A layer is
judged for capacitance when it carries at least 1% of the routed length,
and for resistance when it carries at least 1% of the wire resistance.
The clock factor is judged the same way against its own fit, the clock
nets' extracted wire capacitance over their estimate at the layer values.
Every one of the worst 200 setup endpoints of the estimate and of
extraction must agree within 4% of its clock's period. Both sides are
timed at sign-off's slow-corner parasitics, and the layer table gives
nominal values, so that fits stay comparable across runs. The report
also counts the compared endpoints that lie between 3% and 4% of the
period. The check prices every via at the Via1 value in the fit.
``make check-rc-fit-selftest`` runs it on doubled Metal3 capacitance,
doubled Metal3 resistance, a slack bound of a tenth, a halved clock
factor and a missing database, each of which must fail with its own
message.

3.4 Corner parasitics
---------------------

Sign-off extracts each layout once with OpenRCX's nominal rules (the same
rules file as the flow's) and the kit's cut resistances, and times the
slow corner with every capacitance times 1.12 and the fast corner times
0.88, resistance unchanged (its slow SPEF carries ``*C_UNIT 1.12 PF``).
``flow/scripts/corner_rc.tcl`` holds the same derivation for the flow.
Layer and wire values are read for each corner with the capacitance
scaled (``source_corner_rc``), and a session with one corner, as the
stages before the tree, takes the slow corner's 1.12. A routed stage
writes ``STAGE.spef`` at nominal, for the flat checks and the ECO flows,
and ``STAGE_slow.spef`` and ``STAGE_fast.spef`` with the unit line scaled,
which its corners read. The hand-off views use the same code.

The global-route estimate needs two more steps. Once a corner has layer
values of its own, the layout tool prices every global-route guide at its
full extent, and the estimate of the engine's release layout rose from
324 to 395 pF against 329 pF extracted (run corner-rc-1). The placement
estimate is not affected. ``estimate_global_routes`` therefore estimates
each corner with one set of values for all corners and reads the result
back to that corner as SPEF, the slow corner's values staying in force.
Clock nets are estimated at the layer values times the level's clock
factor (``clock_c_factor`` in ``layer_rc.tcl``), which
``flow/tech/fit_layer_rc.py`` takes from the check's fit like the layer
values. The layer values are fitted on signal nets, while extraction gives
the tree's nets less capacitance a micron: the trunk carries the tree's
wider spacing, and the tree is routed ahead of the logic. At the top the
clock factor is 0.825. Without it the global-route estimate put the top's
slow clock insertion at 3.268 ns, and at 3.181 ns with values of each
corner's own, against 2.798 ns extracted on the same layout and the
3.10 ns share (run corner-rc-1).

4. Block files and shared files
===============================

The files of a level fall into those that the next block writes for
itself and those that it takes unchanged. The block's own files are
listed below.

======================================== =========================================
File                                     Contents
======================================== =========================================
``flow/LEVEL/settings.tcl``              design name, clock and period, margins
                                         by stage, outline, grid, scan chains,
                                         placement, clock tree and routing
                                         settings, each with its reason
``flow/LEVEL/floorplan.tcl``             macro and pin placement, sourced by the
                                         shared floorplan stage after the outline
                                         (at the top, the whole stage)
``flow/LEVEL/pdn.tcl``                   supplies and grid, sourced by the shared
                                         grid stage
``flow/LEVEL/layer_rc.tcl``              layer R and C, generated (section 3)
``constraints/LEVEL/``                   functional and shift SDC
top only, ``flow/portolan_tmo/``         ``guides.tcl`` (write-leg delay cells
                                         and placement regions), ``release.tcl``,
                                         ``clock_margins.tcl``, ``flow.sdc``
                                         (layout-only additions to the SDC),
                                         ``timing.tcl`` and ``picture.tcl``
make rules                               the level's RTL list, the set-up's
                                         ``--macro`` and ``--level`` arguments,
                                         ``LAYER_RC_RUNS_LEVEL``
``signoff/LEVEL.toml``,                  sign-off configuration, the settings that
``signoff/LEVEL.common.toml``,           it shares with the ECO test's (section
``designs/LEVEL.json``                   8.5) and the design's description
``flow/unit_sizes.csv``                  the level's units, first estimates and
                                         reasons for the size table
======================================== =========================================

The engine's floorplan shape is a fixed die height with the width from
its area, which the shared ``flow/scripts/floorplan.tcl`` derives. A block
with another shape, like the top at 4.5:1, writes its own floorplan stage.

The shared files take every block figure from the settings and carry over
unchanged: the stage scripts and ``common.tcl`` and ``corners.tcl`` in
``flow/scripts/``, the GDS merge (``merge_gds.py``), the cell and unit
reports (``cell_report.py``, ``unit_sizes.py``), the set-up and fit
generators in ``flow/tech/``, the synthesis and simulation scripts in
``tools/``, which take the level as an argument, and the own checks in
``scripts/``, whose limits are set in ``checks.mk`` from the
specification. The equivalence rules (``tools/equivalence.mk``) and the
make rules of the own checks name the two Portolan-TMO levels, so a new
block adds its level to them. The scan stitch reads ``scan(chains)``,
``scan(band)``, ``scan(shape)``, ``scan(end_edge)`` and
``scan(no_chain_end)``, and the clock tree reads ``cts(...)``, so a new
block sets these and edits no script.

5. Tools
========

The make rules reach the synthesis tool, the layout tool, the simulator
and the equivalence checker only through ``tools/``, by the variables of
``tools/tools.mk`` or the scripts beside it, listed below. Their versions,
the step that each runs and their expected messages are in
``tools/README.rst``.

=============================== ================================================
Variable or script              Step
=============================== ================================================
``SYNTHESIZE``                  synthesis of a level (``tools/synth.tcl``)
``SYNTHESIZE_UNITS``            the same synthesis with the units kept, for the
                                size table (``tools/synth_units.tcl``)
``LAYOUT``                      every layout stage, on 4 threads
``EQUIVALENCE``, ``REFERENCE``  the equivalence check of the stitched engine
                                against its RTL (``tools/equivalence.mk``)
``tools/scan_shift.sh``,        the scan shift and four-state reset checks in
``tools/reset_x.sh``            the simulator
=============================== ================================================

Open tools take the steps that these four do not. Verilator runs the
bench (``tb/run_bench.sh``). KLayout merges the GDS
(``flow/scripts/merge_gds.py``) and runs the stricter antenna check, and
sign-off runs the kit's KLayout DRC and LVS decks. OpenROAD's viewer draws
the layout pictures from the DEF. Extraction uses OpenRCX's rules of the
platform. Python 3 writes the technology set-up, the layer values and the
reports.

6. Sign-off and own checks
==========================

The machine's ``signoff`` command judges each level, and only its
verdict SIGNOFF PASS signs a level off. The engine is judged first, and
the top's ``levels`` check carries the engine's verdict. Each item that
is not met stands in ``tb/pending`` with its reason. The project's own
checks judge what sign-off does not, many of them across the hierarchy.
The floorplan, scan shift, flat timing, flat clock, RC fit and stricter
antenna checks have self-tests, which must fail on bad inputs. The flat
timing and flat clock checks read each corner's scaled SPEF of both
levels (``final_slow.spef`` and ``final_fast.spef``); before release 1.2
they read the nominal extraction at both corners. The make targets are
listed below.

=============================== ================================================
Target                          Result
=============================== ================================================
``make ci``                     the test command: the tool check, generated
                                files against their generators, self-tests,
                                the four-state reset check of the RTL,
                                sign-off's function checks (lock, design,
                                bench, coverage) and mutant checks, the
                                engine to its stitch with the early check and
                                the equivalence check, the top to its stitch
                                with the early check, and the floorplan checks
``make early``                  sign-off's early check of each level's
                                constraints and taps on its stitched DEF
``make signoff``                both levels from the committed files to GDS,
                                the full sign-off of each, then ``make checks``
``make checks``                 the own checks on the final layouts: floorplan,
                                scan shift, four-state reset, hold share, flat
                                timing, flat clock insertion and skew, layer RC
                                fit, stricter antennas on the top's GDS
``make check-*-selftest``       an own check on its bad inputs
``make handoff``                GDS, LEF, Liberty, netlist, SPEF and SDC of each
                                level with a manifest (Portolan-TMO
                                integration notes, section 1)
``make unit-sizes``,            the size tables by unit written into, or held
``make unit-sizes-check``       against, the Portolan-TMO specification,
                                section 1.1
``make record-runs``            a row for each stage of a run, with its
                                figures and the margins it enforced, in
                                ``runs/runs.csv`` (``ENGINE_RUN=NAME``,
                                ``TOP_RUN=NAME``, and ``RUN_COMMIT=SHA``
                                for the commit that built the layouts when
                                the clone has moved on since)
=============================== ================================================

Sign-off's partial runs take ``--only CHECKS`` and write to a folder of
their own (``--out``), because every run empties its folder. A top run
reads the engine's report in ``build/signoff/stripe_engine`` for its
power, IR, DRC, LVS and levels checks, so no top run (the full DRC and
the metal-only ECO test included) may start while the engine's normal
run is rewriting that folder: in the release 1.1 build two such runs
ended in ``macro.report: there is no file`` and were started again.

7. ECO stage
============

7.1 Operation
-------------

The ECO stage repairs the routed layout where the corner parasitics show
a miss. It takes the filled layout of the fill stage and judges every
figure on one source, whether or not it changes the layout: the flow's
own extraction of the filled layout, scaled for each corner as sign-off
scales its own (``fill_slow.spef`` and ``fill_fast.spef``, section 3.4),
and after a change the same extraction of the changed layout. Its other
input is the antenna report of a partial sign-off run on the filled
layout (``signoff run ... --only parasitics,antenna -D layout=fill``, in
``build/signoff/LEVEL.eco``). Each level's sign-off configuration takes
the judged stage from ``[vars]`` (``layout = "final"``), so that run
extracts ``fill.def`` and needs no GDS, and it is redone only when
``fill.def`` changes in content. The stage writes ``final.odb``,
``final.def``, ``final.v``, ``final.spef`` and the corner files, from
which the GDS, the views, the hand-off, the own checks and sign-off read.

The stage times both corners with the flow's constraints and Liberty, and
stops when a net with loads has no parasitics. It counts a miss where setup or hold slack is negative at
either corner, or a pin breaks Liberty's or the SDC's slew, load or
fanout limit. With no miss it writes the filled layout unchanged and
copies the fill stage's SPEF files. With a miss it removes the fill and repairs
in rounds. The rounds and their aims are listed below.

============= ======================== ======================================
Step          Setting                  Purpose
============= ======================== ======================================
slew and load ``eco(drv_margin)`` 10%  repaired only on a limit miss at
                                       first, then after every timing repair
setup         ``eco(setup_margin)``    repaired where setup misses, port
              0.03 ns                  buffers kept
hold          ``eco(hold_margin)``     repaired with delay cells where hold
              0.03 ns                  misses
rounds        ``eco(rounds)`` 3        repair, legalization, and the changed
                                       nets timed again
antennas      ``eco(antenna_rounds)``  diodes and routing again while a
              3                        violation is found
============= ======================== ======================================

A repair that splits a net leaves the parasitics of the whole old net on
it, which makes a new hold cell look far slower than it is. After each
round the cells are therefore estimated from the placement and the corner
files are read again, so only the changed nets stay estimated.
Legalization moves only new, resized and moved cells, the others being
locked for it. The wires of every net on a changed cell are removed, and
the global route is updated incrementally before the router runs. The
stage then places fill, saves the final layout and checks it on its own
extraction against the stage margins, as the fill stage does, and against
the limits.

7.2 Report
----------

``build/LEVEL/reports/eco.rpt`` gives the misses and the repairs that ran,
the slack and violation counts before the repair, after it (on the corner
files with the changed nets estimated) and after routing (on a new
extraction of the changed layout), and the cells added, resized, moved, rewired and removed,
the nets routed again and the diodes added, with the names of each. Its
summary for the run table is ``eco.summary.rpt``. The first runs are
recorded in run eco-1.

7.3 Limits
----------

The stage repairs both modes at once with the test ports free, and only
the slow and fast corners; its hold in each mode is then judged on the
final database (section 1.1). It reads the kit's standard-cell Liberty,
which is slower than the copy that sign-off reads, and its extraction
holds about 3% more capacitance than sign-off's of the same layout, so it
can repair misses that sign-off does not see (run eco-1, section 4, and
run corner-rc-1, section 9). Runs eco-1 and the ECO tests of release 1.1
ran the stage on sign-off's SPEF, before it took the flow's corner files. A miss that no sizing or
buffering can close, such as an SRAM's read path, stops the stage on its
margin.

8. Metal-only ECO
=================

8.1 Operation
-------------

A metal-only ECO puts a small gate-level change into a routed, signed
layout by rewiring spare cells, so that only wires and vias change and the
base layers can be kept. Every level holds spare clusters from its spares
stage. A cluster's cells are named ``spare_cK_KIND_I``, its tie cells
``spare_cK_tielo_J`` and ``spare_cK_tiehi_J``, and its tie nets
``spare_cK_lo_J`` and ``spare_cK_hi_J``. Every spare input is on a tie net
(a spare flop's clock on ``core_clk``), every output is open, and spares
and ties are FIRM and dont_touch. The kinds, their masters and counts are
``spares(kinds)`` in the level's settings.

``flow/scripts/metal_eco.tcl`` runs the change on a copy of the signed
database. Its inputs are listed below.

====================== =====================================================
Variable               Input
====================== =====================================================
``FLOW_IN``            copy of the signed final database
``FLOW_CHANGE``        change file (section 8.2)
``FLOW_OUT``           output folder, never a level's build folder
``FLOW_TECH``,         technology set-up, level settings (``spares(kinds)``,
``FLOW_SETTINGS``      ``spares(reach)``, routing layers and adjustment)
``FLOW_SDC``           the level's layout constraints (at the top also
                       ``FLOW_FUNC_SDC`` and ``FLOW_BLOCK_VIEWS``)
``FLOW_ROUTE_OPTIONS`` the router's options that keep it from adding cells,
                       from ``tools/``
====================== =====================================================

The stage reads and checks the whole change and chooses every spare before
it edits anything, so a refused change leaves no database. It then times
the start on the flow's extraction, opens an incremental global route, cuts
the chosen spares' inputs from their tie nets, makes the connections,
destroys the wires of every net whose pins changed and closes the
incremental route, which routes those nets again. Detailed routing follows
with antennas cured by metal alone. Tie cells stay in place even when the
change leaves them without a load, and no fill cell, buffer or diode is
added or removed. The stage writes ``final.odb``, ``final.def``,
``final.v`` and ``final.spef`` to ``FLOW_OUT``, where the GDS is merged
as the flow merges it.

Where detailed routing stops on DRT-1231 (a pin without an access point)
on nets that the change did not touch, the wires of the nets that the
message names are destroyed as well and the route is run once more. The
report lists those nets. Every word of the message that is a net of the
design counts, because the message's exact form has not been seen here.

8.2 Change file
---------------

The change file holds one statement a line, and ``#`` starts a comment.
The two statements are listed below.

=========================================== ====================================
Statement                                   Meaning
=========================================== ====================================
``cell NAME KIND PIN=NET ...``              a new cell of ``KIND`` on a free spare,
                                            with each named pin on ``NET``;
                                            inputs not named stay on their tie net
``move INSTANCE/PIN NET``                   an existing input pin moves to ``NET``
=========================================== ====================================

``NET`` is a net of the database by name, ``@INSTANCE/PIN`` for the net
that a pin of the database is on before the change, or a new net. A new
net must be driven by exactly one new cell's output and must have a load,
and a new cell's output may drive only a new net. ``NAME`` labels the cell
in the report, and the spare keeps its own instance name. The engine's test
change below holds ``u_output_stage.frame_done`` low for a cycle after it
was set, with an inverter and a NOR gate::

   cell frame_done_n  inv   A=@u_output_stage.frame_done$_DFF_PN0_/D  Y=eco_frame_done_n
   cell frame_done_d  nor2  A=eco_frame_done_n  B=u_output_stage.frame_done  Y=eco_frame_done_d
   move u_output_stage.frame_done$_DFF_PN0_/D  eco_frame_done_d

A gate-level change is written by hand from the changed RTL and the final
netlist of the signed layout: the flop and its nets are found there. No
tool computes the patch, and the ``equiv`` check of sign-off proves it.

8.3 Spare choice and reach
--------------------------

Cells are mapped in the order of the file, each onto the free spare of its
kind nearest the centroid of its connections, by Manhattan distance in
um between the centroid and the centre of the spare. A spare is free while
every output is open. A new net counts by the pins moved onto it and the
spares already chosen for other cells on it. A net of the database can be
tapped anywhere, so it counts by its pin nearest to the new nets' points,
or by its driver when the cell has no such point yet. A cell whose nets
have no placed pin yet waits until the other cells are mapped.

The chosen spare must lie within ``spares(reach)`` of the centroid,
151.2 um at both levels, the cluster pitch, so that every cell has a
cluster within reach. The stage refuses, each with a message of its own
(``Error: metal ECO refused: ...``):

* a kind that ``spares(kinds)`` does not hold;
* a cell for which no free spare of its kind lies within reach, naming the
  nearest one and its distance;
* an output folder inside a folder that holds a level's final database
  (``build/stripe_engine``, ``build/portolan_tmo``) or inside
  ``build/handoff``, checked before anything is written;
* a malformed statement, an unknown instance or pin, an output on an
  existing net, a new net with two drivers or no load.

8.4 Report and checks
---------------------

``reports/metal_eco.rpt`` in the output folder gives the spares used with
their distance and centroid, the tie connections cut, the pins moved, the
worst setup and hold slack at the slow and fast corners on the flow's own
extraction of the start and of the result (both modes at once with the
test ports free), and the counts of nets changed, nets rerouted (every net
whose wire differs from the start, including those that the router moved
to make way), nets left without a load, router markers and antenna
violations, with the nets by name.

The stage fails, after writing its outputs, on any cell added, removed,
moved, resized or changed in status, on a router marker, on an antenna
violation and on negative slack at either corner.

8.5 Sign-off of a change
------------------------

Each level has a configuration of its own for the test change,
``signoff/LEVEL.eco_test.toml``, named ``LEVEL-eco_test``. It includes
the level's limits and feed points and ``signoff/LEVEL.common.toml``, the
modes, port budgets, macros, decks, crossings, scan and power that the
level's own configuration also includes, so both judge with the same
settings. Its ``design`` (``designs/LEVEL.eco_test.json``) names the
changed copy of the RTL, which ``rtl`` compares with the final netlist,
and ``files.synth`` is the synthesis of that copy, which ``equiv``
compares with it. ``[frozen]`` compares the result with the copied start
DEF and keeps ``base_layers``, ``pins`` and ``outline``. The top's
configuration reads the same engine views as the release.

The test runs judge the layout with the checks listed below, in
``METAL_ECO_CHECKS``.

=============== ===============================================================
Group           Checks
=============== ===============================================================
logic           frozen, equiv, rtl, structure, crossings
layout          placement, macros, grid, routing, antenna, power, ir
decks           drc, lvs
timing          corners, parasitics, slack, clocks, electrical, sdc,
                constrained, exceptions (both modes, every corner)
=============== ===============================================================

The function group and the mutants are left out, because the test change
alters the function that they judge. ``size`` judges the synthesis, and
``levels``, ``record`` and ``goals`` judge the release's figures, so a
test run leaves them out too. The top's run does not judge the engine's
own report, but its DRC and LVS take the engines as black boxes only where
that report has passed on the engine's present GDS. The engine is
therefore signed off at its own level before the top's test run, or the
top's DRC reaches the SRAMs inside the engines and LVS stops on them (run
eco-test-top-1).

8.6 Running a change
--------------------

A change of a level is kept as two files in ``tests/cases/metal_eco/``: a
unified diff against ``rtl/`` (``LEVEL.patch``) and the matching change
file (``LEVEL.change``). The patch is applied to a copy of the RTL only.
The make targets are listed below.

================================ ===================================================
Target                           Result
================================ ===================================================
``make eco-test-engine``,        the start copied from the level's final database
``make eco-test-top``            and DEF into ``build/metal_eco/LEVEL/``, the RTL
                                 copied and patched, synthesized as the flow does,
                                 the ECO, the GDS and sign-off into
                                 ``build/signoff/LEVEL.eco_test``; the signed
                                 layouts, the engine's views and the hand-off are
                                 proved unchanged around the run
``make eco-refusal-test``        three engine changes that the stage must refuse:
                                 a kind out of reach, an unknown kind and an output
                                 folder in ``build/stripe_engine``
``make eco-review-tie``          one tie cell taken out of the engine's result, on
                                 which sign-off's ``frozen`` must fail on
                                 ``base_layers``
``make eco-untouched-selftest``  the untouched check on a copy of the guarded
                                 files, one of which is changed, which must fail
``make eco-cells-selftest``      the engine's change with a route that also moves
                                 a tie cell, on which the stage's own check of
                                 cells must fail
``make eco-access-selftest``     the engine's change with a first route that stops
                                 on DRT-1231, which the stage must route again
                                 with the named net's wire destroyed
``make eco-review-equiv``        the engine's result against the synthesis of the
                                 unchanged RTL, on which ``equiv`` must fail on
                                 the registers
================================ ===================================================

``METAL_ECO_SIGNED=FOLDER`` takes the start from another build folder, and
``METAL_ECO_JOBS`` sets sign-off's cores (8). The untouched check
(``scripts/eco_untouched.py``) records the SHA-256 sums of each level's
``final.odb``, ``final.def`` and ``final.gds``, of
``build/stripe_engine/views`` and of ``build/handoff`` before the run and
compares them after it, also when sign-off fails.

For the next block, the level's spares settings and its entries in
``flow/metal_eco.mk`` (RTL list, settings, SDC, layout variables and
blocks whose views the GDS takes) are all that is needed, with a
configuration ``signoff/LEVEL.eco_test.toml`` and a design description
``designs/LEVEL.eco_test.json`` made like those of Portolan-TMO.

8.7 Limits
----------

The mapping is greedy in file order, so a later cell can find the nearest
spare of its kind taken by an earlier one; a cell counts every net once,
however many of its pins share it. Only input pins move. The stage times
only the slow and fast corners on the flow's Liberty and extraction, and
sign-off is the judge. The router may move wires of neighbouring nets,
which the report and sign-off's ``nets_rerouted`` count. A spare flop
takes its clock from the tree, so using one as a flop changes the tree's
load.
