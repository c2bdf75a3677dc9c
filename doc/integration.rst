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
``LEVEL_slow.spef``,     extracted wires of each corner, the ones that the
``LEVEL_typical.spef``,  corner's timing model was written from (section
``LEVEL_fast.spef``      1.1)
``LEVEL.v``              final netlist without fill cells
``LEVEL_func.sdc``,      the sign-off constraints of the functional and scan
``LEVEL_shift.sdc``      shift modes
======================== =====================================================

The engine's views are those the top was built on; a chip team that only
places the top needs the top's views alone.

1.1 Timing views
----------------

Each corner's timing model is written from the final database in a session
of its own, with the clock tree as built. The session extracts the routed
wires with the platform's OpenRCX rules and gives every via the resistance
of the kit's technology LEF (20 ohm for Via1 to Via4), as sign-off and
every stage of the flow do; the platform's own RC script would put Via1 at
2 ohm. Capacitance is then scaled as in sign-off's corners: by 1.12 at
slow, 1.00 at typical and 0.88 at fast. The corner's SPEF in the hand-off
is the one that its model was timed with. Only the functional mode has
models; the shift SDC is given for the chip's own runs.

The models hold no clock uncertainty. Their setup and hold constraints at
the inputs already carry the SDC's 5% derates, and their clock-to-output
arcs do not, so a chip-level run must apply the same derates to the
block's arcs to time both as the layout is timed.

The model writer leaves out path exceptions given with ``-to`` or
``-through``. In the functional SDC of the top these are the 16 commands
of its clock-crossing section, a ``set_max_delay`` of one fabric period
and a ``set_false_path -hold`` for each of eight groups: the Gray-coded
pointers of the ingress and egress FIFOs into their synchronizers, the
FIFO words into their read registers, and the reset synchronizer stages
that cross between the domains. Every path they touch starts and ends at a
register inside the top, while a model holds only paths that start or end
at a port, so no arc loses anything and the models are neither tighter
nor looser than the layout. The crossing bounds are held by the block's
own sign-off and cannot be checked through the models. The reset ports'
exceptions name only ``-from``, and the models give ``core_rst_n`` and
``fabric_rst_n`` a setup arc to their own clock and no hold arc. The
engine's SDCs hold no exceptions.

1.2 Checks of the views
-----------------------

``make check-views`` checks the hand-off as gathered, where sign-off does
not look: sign-off compares the engine's Liberty and model with its LEF
when it judges the top, but does not judge that Liberty against the
engine's layout, and it never reads the top's own views. Each check
fails when a file is missing or a line cannot be read. Its self-test,
``make check-views-selftest``, gives the checks fourteen bad inputs, most
of them edits of the hand-off's files kept in ``tests/cases/views``, and
each must fail with its own message; all fourteen did in run views-1.

The figures marked "release 1.1" come from ``make check-views`` in the
release 1.1 build, on the views that ``make handoff`` wrote from the final
databases of runs engine-full-11 and top-full-9 (built at commit
``0240efb``). Those marked "release 1.0" come from the same check in the
release 1.0 build, on the views of runs engine-full-9 and top-full-7
(commit ``8fdafe2``). The others come from run views-1, which rebuilt the
views of both levels from the final databases of runs engine-full-8 and
top-full-6, and which also ran the checks on the views that those runs
had made before the views script changed.

The pin check requires the LEF, each Liberty corner and the netlist to
give every signal pin the same direction, bus bits one by one, and the
Liberty's supply pins to be the LEF's. The engine has 175 signal pins (91
inputs, 84 outputs) and the top 250 (126 inputs, 124 outputs), with no
difference in any view. Every view of the release 1.1 build gives the
same counts and directions.

The corner check requires every clock-to-output entry of the fast model to
be at most 0.8 of the slow one, with typical between them. Cells take 2.28
times as long at slow as at fast in the engine and 2.29 times in the top
(sign-off's corners check in engine-full-11 and top-full-9), so a model
written with another corner's libraries loaded, which gives a ratio of 1,
fails. The table gives the largest ratios over all output arcs.

=============== ============== ================= ==================
Level           Views          Fast over slow    Typical over slow
=============== ============== ================= ==================
stripe_engine   release 1.1    0.453             0.655
portolan_tmo    release 1.1    0.484             0.677
stripe_engine   release 1.0    0.456             0.658
portolan_tmo    release 1.0    0.484             0.678
stripe_engine   rebuilt        0.457             0.659
portolan_tmo    rebuilt        0.497             0.684
stripe_engine   before         0.458             0.662
portolan_tmo    before         0.497             0.685
=============== ============== ================= ==================

The flat check compares each level's model with flat timing of the
level's netlist and SPEF, the top's with the four engines' netlists and
SPEF. Both runs of a corner get the same probe constraints: clocks at
their ports without uncertainty, the SDC's derates and held test ports,
zero delay from the clock port's edge on every compared port, 0.1 ns slew
at every input and 10 fF at every output. The top is compared at its 212
stream ports (``rd*_axis_*`` and ``wr*_axis_*``, 424 setup and hold
checks), the engine at its 172 ports other than the clock and the held
test ports (344 checks, of which the six of ``pix_in_last`` and
``stripe_id[1:0]`` have no timed path on either side). Every slack must
agree within 0.05 ns at slow and at fast. The model holds each arc at a
few slews and loads, between which the timer interpolates, and 0.05 ns is
under a quarter of the SDC's setup uncertainty (0.23 ns on ``fabric_clk``,
0.26 ns on ``core_clk``), so a model within it stays well inside the
margin that the chip's own run keeps. The check runs once on the
hand-off's SPEF and once on sign-off's own extraction of each corner
(``make check-view-flat-signoff``), which needs the reports of ``make
signoff`` on the same layouts. The table gives the most negative and the
most positive difference of the model's slack from the flat one, in ns,
and the number of checks outside the bound.

=============== ========= ======= ================= ================= ================= =================
Views           Flat SPEF Corner  Engine            Engine outside    Top               Top outside
=============== ========= ======= ================= ================= ================= =================
release 1.1     hand-off  slow    -0.002 / +0.000   none              -0.002 / +0.013   none
release 1.1     hand-off  fast    -0.001 / +0.000   none              -0.001 / +0.013   none
release 1.1     sign-off  slow    -0.032 / +0.037   none              -0.046 / +0.036   none
release 1.1     sign-off  fast    -0.011 / +0.012   none              -0.016 / +0.025   none
release 1.0     hand-off  slow    -0.001 / +0.000   none              -0.002 / +0.013   none
release 1.0     hand-off  fast    -0.001 / +0.000   none              -0.001 / +0.013   none
release 1.0     sign-off  slow    -0.031 / +0.032   none              -0.051 / +0.041   2, of two ports
release 1.0     sign-off  fast    -0.009 / +0.010   none              -0.017 / +0.021   none
rebuilt         hand-off  slow    -0.001 / +0.000   none              -0.002 / +0.013   none
rebuilt         hand-off  fast    -0.000 / +0.000   none              -0.001 / +0.013   none
rebuilt         sign-off  slow    -0.027 / +0.027   none              -0.128 / +0.103   2, of one port
rebuilt         sign-off  fast    -0.010 / +0.011   none              -0.043 / +0.032   none
before          hand-off  slow    -0.001 / +0.000   none              -0.002 / +0.012   none
before          hand-off  fast    -0.000 / +0.000   none              -0.001 / +0.013   none
before          sign-off  slow    -0.121 / +0.143   262               -0.290 / +0.372   345
before          sign-off  fast    -0.067 / +0.062   4                 -0.092 / +0.107   233
=============== ========= ======= ================= ================= ================= =================

The hand-off made before the change held one nominal SPEF a level, which
stood for both corners. Its models were timed with nominal capacitance
and the platform's via resistance at every corner, so against sign-off's
slow extraction the top's slow model gave ``wr0_axis_tdata[11]`` a
clock-to-output 0.372 ns shorter than the layout's, and the engine's gave
``pix_out_luma[11]`` one 0.143 ns shorter. The top's own layout and
sign-off read those engine models. The rebuilt views of views-1 missed
at one port: ``wr1_axis_tdata[10]`` at slow was 0.128 ns pessimistic in
setup and 0.103 ns optimistic in hold against sign-off's extraction,
because the flow's extraction gave the output net of its driving buffer
0.124 pF of wire at slow against sign-off's 0.104 pF. The release 1.0
views missed at two ports by 0.001 ns and less: at slow,
``wr0_axis_tdata[3]`` and ``wr0_axis_tdata[6]`` were 0.051 and 0.050 ns
pessimistic in setup against sign-off's extraction, with a bound of
0.05 ns, and were not traced net by net. The release 1.1 views (``make
check-views`` in the release 1.1 build, on the layouts of engine-full-11
and top-full-9) agree within the bound at every port of both levels on
both extractions: the largest difference is the top's
``wr0_axis_tdata[7]`` at slow on sign-off's extraction, 0.046 ns
pessimistic in setup and 0.036 ns optimistic in hold, and the engine's
``cfg_valid``, 0.037 ns in setup.

The exceptions check times each flat level with its functional SDC as it
stands and without the exceptions that the models lose (16 at the top,
none at the engine), at slow and at fast. None of the timed port checks
(setup and hold of every port but the clock sources, 490 at the top and
338 at the engine) changes, in views-1 and in the release 1.0 and
release 1.1 builds, which is what section 1.1 relies on.

2. Outline, pins and supplies
=============================

The top's die is 7,144.32 x 1,587.60 um with its long axis east to west
(run top-full-9). Read streams, resets, test and status ports are on the
west edge and write streams on the east edge, on Metal3 and Metal5;
``core_clk`` and ``fabric_clk`` enter at the middle of the south edge on
Metal4 (specification, section 7.3). The top routes signals up to TopMetal1
and keeps TopMetal2 for power: its ``VDD`` and ``VSS`` pins are TopMetal2
straps, 8 um wide at a 50.4 um pitch for each net, running the whole width
of the block (specification, section 7.4). TopMetal2 is the kit's top
metal, so the chip's grid cannot cross the block above it. The pin sides,
layers and straps above are those of the top's LEF in the release 1.1
build (31 ``VDD`` and 32 ``VSS`` straps).

The block assumes that the chip's TopMetal2 ring meets every strap at both
of its ends, on the west and east edges of the die. Sign-off's static drop
of the top is fed at exactly those points (``signoff/portolan_tmo.sources.toml``,
two a strap), and an engine's at the points where the top's straps cross
its TopMetal1 pins (``signoff/stripe_engine.sources.toml``). Both files are
generated from the layouts and checked against them (``make
check-ir-sources``). A chip that feeds the straps at one end only, or at
fewer straps, must measure the drop again.

The static drops that sign-off measured from these points in the release
1.1 build are listed below.

=============== ====================== ============ ============ ==============
Level           Feed points            VDD drop     VSS drop     Run
=============== ====================== ============ ============ ==============
portolan_tmo    62 VDD, 64 VSS         0.60825%     0.56725%     top-full-9
stripe_engine   972 VDD, 1,008 VSS     0.037917%    0.031667%    engine-full-11
=============== ====================== ============ ============ ==============

The top's worst VDD drop, 7.30 mV, lies at a fabric clock buffer in the
spine at (2,224.6, 90.2) um, about a third of the way along the straps
from the west edge.

The specification gives the top 1.0% of the 3% static drop on each rail and
each engine 2.0%. The drop of the chip's own ring and grid up to the
straps' ends comes on top and is the chip team's to budget within the rest
of the 3%. Power at the workload is 255.4 mW at the typical corner
(sign-off's power corner, run top-full-9), each engine counted at its own
run's 44.92 mW (engine-full-11).

3. Clocks, resets and constraints
=================================

``core_clk`` runs at 115 MHz and ``fabric_clk`` at 133 MHz, asynchronous to
each other; in scan shift both ports run at 25 MHz. Each reset is
asynchronous in assertion and is released through a two-flop synchronizer
of each domain. A fabric reset puts all core logic into reset at once, and a
core reset does so one ``fabric_clk`` edge after the stream ports have
stopped (interface document, sections 1 and 6). The stream budgets count from the
mean clock arrival at the top's port registers: 3.4 ns outside the block on
the west edge and 3.0 ns on the east edge (specification, section 8.4).

Clock insertion from the ``core_clk`` pin is 2.49 ns at the slow corner
and 1.25 ns at the fast corner, both to the top's own registers and to
every core register with the engines, with 0.333 ns and 0.188 ns of skew
(flat clock check on the layouts of top-full-9). The timing models carry
the latency as two arcs on each clock pin, the shortest and the longest
path of the tree (``min_clock_tree_path`` and ``max_clock_tree_path``).
The chip's tree should balance the block's clock pins with that latency.
``test_mode`` and ``scan_en`` must be held low in function.

The latency that each view gives is listed below. It was read from the
hand-off's Liberty file of each corner in the release 1.1 build (runs
engine-full-11 and top-full-9) as the rising-edge value of the two arcs at
zero input transition, in ns. The falling edge differs by at most 0.06 ns.
Sign-off's clock arrival figure of the same run is given beside it.

=============== ============ ========= ================ ================
Level           Clock        Corner    Model, min / max Sign-off arrival
=============== ============ ========= ================ ================
stripe_engine   core_clk     slow      1.070 / 1.379    1.328
stripe_engine   core_clk     typical   0.684 / 0.886    0.849
stripe_engine   core_clk     fast      0.468 / 0.617    0.576
portolan_tmo    core_clk     slow      1.881 / 2.430    2.313
portolan_tmo    core_clk     typical   1.222 / 1.574    1.494
portolan_tmo    core_clk     fast      0.853 / 1.110    1.025
portolan_tmo    fabric_clk   slow      1.212 / 1.420    1.355
portolan_tmo    fabric_clk   typical   0.809 / 0.965    0.905
portolan_tmo    fabric_clk   fast      0.578 / 0.705    0.646
=============== ============ ========= ================ ================

4. Resets and the configuration packet
======================================

Each reset may be asserted at any time and in any order, and its release
is synchronized inside the block. A reset of either
domain aborts the frame in progress and restarts the core from grid
initialization (interface document, section 6). What the ports show is
listed below.

=========================== ================================= ================================
Port                        After ``core_rst_n`` falls        While ``fabric_rst_n`` is low
=========================== ================================= ================================
``rdK_axis_tready``         low from the second               low at once, until the second
                            ``fabric_clk`` edge after the     ``fabric_clk`` edge after the
                            fall (third when the fall lands   core is released
                            in an edge's setup time), until
                            the second ``fabric_clk`` edge
                            after the core is released
``wrK_axis_tvalid``         the frame's next beats up to      low at once
                            that edge; a beat on show then
                            is held until taken, then
                            nothing until a new frame's
                            first pixel
``status_cfg_errors``       0 from the next ``fabric_clk``    0 at once (the core is reset
                            edge, when the core logic         too)
                            enters reset
``scan_out``                don't care                        don't care
=========================== ================================= ================================

Every stream port changes only on ``fabric_clk`` edges, except that a fabric
reset lowers ``tready`` and ``tvalid`` at once. A core reset reaches the
ports through a synchronizer, so the read ports may take beats until
``tready`` falls. Those beats belong to the traffic that the reset aborts
and are dropped. No read beat is taken while the core logic is in reset,
and the first beat offered once ``tready`` is high again is the first of the
new traffic. A ``core_rst_n`` pulse must span at least three rising
``fabric_clk`` edges (22.6 ns) for a beat offered in the first fabric cycle
after it to be new traffic. After a shorter pulse, the read DMA must offer
new traffic only after the third rising ``fabric_clk`` edge after the fall.
A pulse of any width resets the whole core.

After a reset the decoder waits for a configuration packet on read stream 0
(``tuser[1]`` on every word, ``tuser[0]`` on the first, ``tlast`` on the
last; interface document, section 3), and engines 1 to 3 wait for a first
pixel. The read DMA must therefore send each frame's packet on stream 0
ahead of that frame's first pixel, every frame, and keep the four streams'
frame starts within one frame of each other, also across a reset
(interface document, section 7.3). A rejected packet is counted in
``status_cfg_errors`` and its frame is not started on any stream: once
stream 0 drops the frame's first pixel, streams 1 to 3 drop that frame too.
A packet may also be sent again with the same frame number, ahead of the
frame's first pixel on stream 0. A packet is also rejected when a sample of
any stripe would lie beyond the grid (interface document, section 3).

5. Test
=======

Scan is full, with twelve chains (specification, section 7.5; interface
document, section 2.3). The protocol is:

1. Hold ``test_mode`` at 1 and both reset ports high for the whole test.
   Test mode holds both resets inactive and opens every clock gate, but the
   two flops of each reset synchronizer (on chains 8 and 9 for the core and
   10 and 11 for the fabric) are cleared by the reset ports directly, so a
   reset port held low during shift breaks the chain through them.
2. Drive ``core_clk`` and ``fabric_clk`` at 25 MHz (40 ns), the shift
   mode's constraints.
3. With ``scan_en`` at 1, shift the longest chain's length (4,326 cycles)
   on both clocks; with ``scan_en`` at 0, pulse each clock once to capture.
4. Return ``test_mode`` and ``scan_en`` to 0 and assert both resets before
   function.

The chains are listed below. Each was shifted through on the final
netlists by the project's scan shift check.

=========== ====================== ============ ==============================
Chains      Ports                  Flops each   Registers
=========== ====================== ============ ==============================
0 to 7      ``scan_in[7:0]``       2,813 and    engine k on chains 2k and
                                   2,812        2k+1, ``core_clk``
8, 9        ``scan_in[9:8]``       4,326        the top's ``core_clk``
                                                registers
10, 11      ``scan_in[11:10]``     956          the top's ``fabric_clk``
                                                registers
=========== ====================== ============ ==============================

Outputs leave on the matching ``scan_out`` bits. Chains 0 to 9 shift on
``core_clk`` and chains 10 and 11 on ``fabric_clk``; no chain mixes clocks,
so no lock-up latch is needed between them.

The spare flops (122 in each engine, 196 in the top) are scan flops with
their scan inputs tied low, and stand on no chain. They are clocked by
``core_clk`` and hold 0 once the clock runs.

5.1 Spare cells
---------------

Both levels carry clusters of spare gates, scan flops and tie cells on a
151.2 um grid (specification, section 7.6), in the hand-off's GDS,
netlist and DEF. Their inputs are tied and their outputs open, so they
have no function until a metal-only ECO rewires them. The clusters of the
release 1.1 build (runs engine-full-11 and top-full-9) are listed below.
The top's figures leave out the spares inside its four engines.

=============== ======== ====== ========= ====== ==========
Level           Clusters Spares Tie cells Cells  Area (um2)
=============== ======== ====== ========= ====== ==========
stripe_engine   61       854    305       1,159  17,044.5
portolan_tmo    98       1,372  490       1,862  27,382.9
=============== ======== ====== ========= ====== ==========

A fix made after the base layers are frozen follows the flow description,
section 8: the change is mapped onto the nearest free spares, their inputs
are cut from their tie nets in metal, and sign-off judges the result
against the signed database with ``frozen`` keeping base layers, pins and
outline. A fix inside an engine changes the engine's GDS and views, which
the top then takes as a new engine layout.

6. What sign-off covered
========================

Both levels were judged by the machine's ``signoff`` command in full, in
both modes, in the release 1.1 build (runs engine-full-11 and top-full-9).
Neither is signed off. The engine's verdict is SIGNOFF OPEN on its mutant
bar alone: its own bench caught 25 of 30 mutants against a bar of 26, and
20 of 20 in control logic. That item stands on a pending row that starts
with ``tool:``, because sign-off's proof limit leaves the five survivors
undecided. The top's verdict is SIGNOFF OPEN on its ``levels`` check
alone, which carries the engine's verdict. Every other check at both
levels passes or is not applicable. A run with ``--release`` counts no
pending row, so the engine fails there on the same mutant bar (SIGNOFF
FAIL, 29 passed, run engine-rel-3), and the top on its ``levels`` check
(SIGNOFF FAIL, 30 passed, run top-rel-3). Points a chip team should know:

- The top's DRC ran the kit's main rule decks with no marker, and left out
  the kit's extra rules, as a release run does above 10,000 cells; the
  engine's ran every rule. Every deck of the kit, the extra rules
  included, ran to its end once on the release 1.1 top's GDS (the full
  DRC of the release record, section 6) with no marker. No run checked
  the density rules, and the layouts hold fill cells but no metal fill,
  which the chip's fill must add.
- DRC and LVS took the kit's SRAMs as black boxes, and the top's took each
  engine as a black box on the strength of the engine's own clean run of
  the same GDS.
- The router's antenna check cannot see an engine's gates from the top,
  and sign-off does not look for them; the project's stricter antenna check
  found no marker on the top's merged GDS of top-full-6 and of top-full-9
  (design review, finding R16).
- Hold slack at sign-off is +0.089 ns inside the engine (engine-full-11)
  and +0.094 ns at the top (top-full-9) at the fast corner, after 0.05 ns
  of hold uncertainty.
- The flow and the project's flat timing read the kit's standard-cell
  Liberty (revision 0.1.4), and sign-off its own copy (revision 0.1.3),
  whose tables are faster at every endpoint. The layouts of commit
  ``b39c0a7`` (runs engine-crc-2 and top-crc-2, built after release 1.1
  with the flow timing every stage at sign-off's corner parasitics) meet
  setup and hold with both: flat timing across both levels on the kit's
  revision gives setup +0.202 ns and hold +0.050 ns over both modes and
  corners, and sign-off on its own passes at both levels with setup
  +0.895 and +0.285 ns and hold +0.131 and +0.139 ns (engine, top). The
  revision accounts for 0.210 ns of the engine's and 0.063 ns of the
  top's worst setup path (run corner-rc-1, section 9). These layouts are
  not a release, and no hand-off views were made of them.

The open items are listed in the Portolan-TMO README, section 3.

7. Rebuilding
=============

``make engine-all top-all`` builds both levels to GDS, ``make signoff``
rebuilds them and runs the sign-off and the project's own checks, and
``make handoff`` gathers the views. The flow's settings are in
``flow/LEVEL/settings.tcl``, its layer R and C in
``flow/LEVEL/layer_rc.tcl`` (generated, ``make layer-rc``), and the tools
that run each step in Portolan-TMO tools, section 2.
