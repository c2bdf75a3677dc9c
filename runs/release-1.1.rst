..
   ===========================================================================
   release-1.1.rst  Release 1.1 of Portolan-TMO
   ===========================================================================

=====================================================
Release 1.1
=====================================================

Release 1.1 adds spare cells to both levels and a metal-only ECO flow
that uses them, and takes the fixes from the review of release 1.0: a run
table whose TNS comes from the margin's own paths, thinned via stacks in
the top's spine, a full DRC of the top, and content stamps that two makes
can share. The RTL is that of the freeze (``fd722a1``), and the function,
clocks, modes, outline and targets are those of release 1.0. **Neither
level is signed off**: sign-off's verdict is SIGNOFF OPEN at both levels
in a normal run and SIGNOFF FAIL at ``--release``, for release 1.0's one
cause, the engine's mutant bar (section 3).

The first candidate build (``runs/release-1.1-rc1.rst``) came out with a
top one row taller than the freeze's outline; commit ``8531109`` holds the
top's core at 418 rows, and this build is the first clean build with it.

1. Build
========

The release build ran on a clean clone of commit ``0240efb`` with its
``build/`` folder empty, 4 threads for every layout step and ``-j 8`` for
sign-off unless given below. Times are UTC on 2026-12-22.

=============================================== ============== ==========
Step                                            start          time
=============================================== ============== ==========
``make signoff SIGNOFF_FLAGS="--record -j 8"``: 00:38          6 min
engine synthesis to GDS, views (engine-full-11)
  engine sign-off, default folder               00:44          43 min
``make top-all`` beside it (top-full-9)         00:45          11 min
top full DRC, first attempt (section 6)         00:58          error
                                                               at 604 s
``make eco-test-top``, first attempt            00:59          error in
(section 7)                                                    4 checks
engine ``--release`` run (engine-rel-3,         01:35          25 min
``-j 6``)
``make eco-test-top`` again (eco-test-top-3,    01:35          54 min
``METAL_ECO_JOBS=4``)
  top sign-off, default folder                  01:28          41 min
top full DRC (``portolan_tmo.drc_full``,        02:01          3 h 15 min
``-j 4``)
  ``make checks``                               02:10          79 min
top ``--release`` run (top-rel-3, ``-j 6``)     02:15          51 min
``make handoff``, ``make check-views``          02:30          5 min
=============================================== ============== ==========

Both levels' final DEF files are byte for byte those of the development
builds that preceded this one: the engine's that of the first candidate
(engine-full-10, run eco-test-engine-1's start) and the top's that of run
top-outline-1. The GDS files differ from those builds' only where a file
carries its date.

2. Verdicts
===========

=============== =========================== ===========================
Level           normal run (``--record``)   ``--release``
=============== =========================== ===========================
stripe_engine   SIGNOFF OPEN: 28 passed,    SIGNOFF FAIL: 29 passed,
                open: mutants               failed: mutants; record 18
                (engine-full-11)            of 18 (engine-rel-3)
portolan_tmo    SIGNOFF OPEN: 29 passed,    SIGNOFF FAIL: 30 passed,
                open: levels (top-full-9)   failed: levels; record 20
                                            of 20 (top-rel-3)
=============== =========================== ===========================

The engine's lines::

   OPEN  mutants      1 of 2 items passed, 717 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2613 s
   SIGNOFF OPEN stripe_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  mutants      1 of 2 items passed, 1451 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL stripe_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The top's lines::

   PASS  bench        16 of 16 items passed, 68 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  ir           2 of 2 items passed, 1976 s
   PASS  lvs          11 of 11 items passed, 2330 s
   PASS  mutants      2 of 2 items passed, 2403 s
   PASS  drc          3 of 3 items passed, 2497 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail stripe_engine: build/signoff/stripe_engine/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN portolan_tmo (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL portolan_tmo (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Main figures of the two normal runs, which their ``--record`` wrote to
``runs/signoff.csv`` (release commit, section 10), against release 1.0's:

=============================== ================== ==================
Figure                          engine 1.0 / 1.1   top 1.0 / 1.1
=============================== ================== ==================
setup slack, ns                 +0.509 / +0.956    +0.537 / +0.414
hold slack, ns                  +0.079 / +0.089    +0.098 / +0.094
cell area, um2                  644,756 / 666,269  1,198,320 /
                                                   1,233,284
power, mW                       43.9 / 44.9        250.5 / 255.4
static drop, %                  0.047 / 0.038      0.55 / 0.61
die area, um2                   1,826,522 (same)   11,342,322 (same)
synthesized cells               29,649 (same)      49,485 / 49,791
mutants caught, all / control   25 / 20 of 30 / 20 26 / 17 of 30 / 20
                                (same)             (same)
coverage, lines / branches      99.4 / 99.1%       98.8 / 97.9%
=============================== ================== ==================

The cell area holds the spare cells (17,045 um2 at the engine, 27,383 um2
at the top). The top's synthesized cells grew by 306 because its
synthesis reads the engine's timing views, which the spare cells changed.

3. The one cause
================

The engine's own bench catches 25 of the 30 drawn mutants, against a bar
of 26, and 20 of 20 in control logic, as in release 1.0. The five
survivors were read on the RTL as changing no output that any input at
the engine's ports can reach (Portolan-TMO verification plan, section
6.1). Sign-off proves a survivor equivalent under a fixed CPU limit of
20 s, which ``patience`` does not lengthen, so the five are never replaced
by new draws. The ``tool:`` row was tried again in this build, since every
full engine run draws and proves them anew: the same limit and the same
five survivors. Neither the design nor the draw was changed. The top's
``levels`` check carries the engine's verdict.

4. Spare cells and the layout
=============================

The spares stage (Portolan-TMO specification, section 7.6) placed the
clusters below.

=================== ======== ====== ========== ========== ======================
Level               Clusters Spares Tie cells  Area um2   Share of cell area
=================== ======== ====== ========== ========== ======================
``stripe_engine``   61       854    305        17,045     2.7%
``portolan_tmo``    98       1,372  490        27,383     2.3%
=================== ======== ====== ========== ========== ======================

The spare flops (122 at the engine, 196 at the top) hang on ``core_clk``
and stand on no scan chain. Stage figures (``runs/runs.csv``, runs
engine-full-11 and top-full-9; ``make record-runs`` wrote the clone's
commit at the time, ``02b229d``, which was set to the build's ``0240efb``
by hand, and the target has since taken ``RUN_COMMIT``):

=============================== ================ ================
Figure                          engine           top
=============================== ================ ================
placed setup (detail_place)     +0.944 ns        +0.422 ns
clock tree setup / hold         +0.896 / +0.100  +0.397 / +0.100
global route setup / hold       +0.717 / +0.100  +0.276 / +0.101
global-route overflow           0 tracks         1 track
routed setup / hold (flow)      +0.752 / +0.087  +0.340 / +0.072
router markers                  0                0
ECO stage                       no miss, layout  no miss, layout
                                unchanged        unchanged but the
                                                 antenna diode of
                                                 sign-off's finding
=============================== ================ ================

The top goes into detailed routing with 1 track of overflow against the
router's adjusted capacity, on one vertical gcell edge in the bank
section's centre channel (x = 3,772.8 um, y = 748.8 um, capacity 19, usage
19, crossed by the grid sequencer's write address and count nets among
others), with free tracks left. The thinned via stacks took release 1.0's
two spine edges out (run spares-1), and with the held outline the last
track moved to the centre channel (run top-outline-1). The review asked
for none, so it stays open in ``tb/pending``; detailed routing ends with
no marker at both levels. The picture below, drawn by
``flow/scripts/congestion_picture.py`` from the top's global-route DEF and
congestion report, marks the grid sequencer's cells in orange and the
edge over capacity in red: it lies on the east side of the sequencer's
column, level with the lower east bank pair's read-modify-write channel,
where the sequencer's write nets turn east into the banks.

.. image:: pictures/top-full-9-global-route.png
   :alt: The top at global route, sequencer cells in orange, one edge over capacity

Sign-off's antenna check of the filled top, which the ECO stage runs,
named one net over its ratio, ``net6844``, at the engine input
``u_engine0/pix_in_data[3]`` (216.22 on Metal4 against 200), and the stage
put one ``sg13g2_antennanp`` beside it (one net rerouted, no marker). The
flow's own check on the filled database reads the same pin at 182.86. It
starts that pin at Metal3, the layer of the engine abstract's gate area,
and adds the abstract's own ratio of 10.12; sign-off's counts the top's
Metal2 wire into the pin instead (43.48), so its cumulative ratios read
higher by about 33 from Metal3 up. The first candidate's net was also at
a block's input (a bank's ``B_ADDR[3]``). Which reading the kit intends
was not settled.

5. Own checks
=============

On the release layouts, in the same build (``make checks`` as the last
step of ``make signoff``, and ``make check-views`` after ``make handoff``):

=============================== ===========================================
Check                           Result
=============================== ===========================================
floorplan                       pass at both levels (synthesized
                                utilization 52.99% and 52.39%, channels
                                19.68 and 20.16 um); spares reported
                                beside it (1,159 cells and 17,044 um2,
                                1,862 cells and 27,383 um2), 122 and 196
                                spare flops on no chain
scan shift                      pass: 2 chains (engine), 12 chains (top)
reset X                         pass on the RTL and final netlists of both
                                levels
hold share                      pass: 0.46% (engine), 1.68% (top)
flat timing                     pass: worst setup +0.340 ns, hold +0.056
                                ns over both modes, slow and fast
flat clock                      pass: insertion 2.491 ns, skew 0.333 ns
                                (slow; fast 1.250 and 0.188 ns); fabric
                                window margins 0.388 ns and more (slow),
                                0.110 ns and more (fast)
RC fit                          **fails at both levels**: every judged
                                layer within 15%; engine 220 of 222 and
                                top 214 of 218 compared endpoints within
                                4% of the period, the estimate pessimistic
                                on a few long nets (row ``rc_fit``)
stricter antennas               pass on the top's merged GDS: no gate over
                                the ratio of 200, none standing between
                                200 and 220
IR feed points                  pass: the committed feed points match the
                                layouts (1,980 at the engine, 126 at the
                                top)
hand-off views                  pass at both levels: pins and corners, and
                                every port within 0.05 ns of flat timing
                                on the hand-off's SPEF and on sign-off's
                                extraction (worst 0.046 ns, the top's
                                ``wr0_axis_tdata[7]`` at slow); release
                                1.0's row ``view_flat_signoff`` is closed
=============================== ===========================================

The RC fit check fails on paths where the global-route estimate is the
pessimistic side. At the engine it is the net of
``u_gauss_l0.taps[61]`` (estimated 0.289 pF, extracted 0.137 pF), as in the
first candidate. At the top, whose candidate passed with one row more,
the four endpoints outside the bound are
``u_config_decoder.status_cfg_errors[6]`` (-0.649 ns) and three bits of
``u_grid_sequencer.divide_stage[9]`` (-0.36 to -0.38 ns). The estimate's
worst path to the first starts at ``u_ingress_fifo0.read_payload[0]`` and
crosses three long buffered nets that it loads with 0.324, 0.167 and
0.255 pF, where extraction finds 0.201, 0.103 and 0.177 pF, so that path
reads 0.86 ns slower. It stays a listed miss.

6. Full DRC of the top
======================

Every deck of the kit, the extra rules included, ran on this build's top
GDS (commit ``0240efb``) with the configuration
``signoff/portolan_tmo.drc_full.toml`` (twenty times the time-outs,
``-j 4``, ``--out build/signoff/portolan_tmo.drc_full``), started by hand
before the top's signed report existed.

The first attempt, at 00:58, ended after 604 s with an error
(``macro.report: there is no file build/signoff/stripe_engine/report.json``):
the engine's own sign-off was running in the same build, and a run empties
its folder when it starts, so the engine's report that the top's DRC reads
for the hardened engines did not exist yet. The run was started again at
02:01, once the engine's report was written.

The second attempt started its decks at 02:12, four at a time. The GDS
and DEF that it read are those of the signed run top-full-9
(``scripts/same_layout.py`` against that run's report: the same SHA-256
for both).

=================== ============================== ============== ========
Deck                Rules                          ended (UTC)    markers
=================== ============================== ============== ========
extra1              latch-up, LU.a                 02:30          0
extra2              latch-up, LU.d                 02:51          0
extra3              latch-up, LU.d1                03:04          0
extra5              slots                          03:10          0
wells               NW, nBuLay                     03:16          0
front               the main deck, front end       03:32          0
back                the main deck, back end        03:50          0
extra4              latch-up, LU.c and LU.c1       04:32 (2 h 19  0
                                                   min)
extra0              179 rules of the extra set     05:15 (3 h 03  0
                    (Activ, GatPoly, pSD, nSD      min)
                    blocks, contacts, wells, seal
                    ring, pads, resistors, MIM,
                    npn devices)
=================== ============================== ============== ========

Sign-off runs the extra decks flat on one thread each. extra0 and extra4,
which no earlier run had seen end, took 10,963 s and 8,366 s. The run
passed, with every deck of the kit ended and no marker::

   PASS  drc          3 of 3 items passed, 11683 s
           note: black boxes, not checked inside: stripe_engine (passed in build/signoff/stripe_engine/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL portolan_tmo-drc_full (not signed off): 1 passed; not run: ...

It ran 862 rules against the normal run's 590. The engines were taken as
black boxes on their own sign-off, which runs every deck of the kit at
the engine level, and the SRAMs as the kit's black boxes; density was
not checked. After the run, ``scripts/same_layout.py`` found the GDS that
it judged to be the signed run's (``0886824e...``), so the full DRC
judged the release's top at commit ``0240efb``. The row ``drc_full`` of
``tb/pending`` is closed.

7. Metal-only ECO test changes
==============================

The flow was shown at work once at each level (flow description, section
8). Both are test changes of the flow and not fixes of the design.

=============== ================================= ============================
Level           Run, start                        Result
=============== ================================= ============================
stripe_engine   eco-test-engine-1, on the         22 of 22 layout checks
                candidate's engine layout, whose  PASS; 2 spares (NOR,
                DEF is this build's               inverter), 7 nets
                                                  rerouted, 0 cells changed
portolan_tmo    eco-test-top-3, on this build's   22 of 22 layout checks
                signed top                        PASS; 2 spares (AOI,
                                                  inverter), 10 nets
                                                  rerouted, 0 cells changed;
                                                  untouched check passes
=============== ================================= ============================

The first attempt of the top's run started beside the engine's sign-off
and, like the first full DRC, found no engine report: power, IR, DRC and
LVS ended in the same error and the other 18 checks passed. It was run
again once the report existed (``runs/eco-test-top-3.rst``). Neither test
change reached the release database, the engine's views or the hand-off.

8. Hand-off manifest
====================

``make handoff`` wrote ``build/handoff/LEVEL/MANIFEST`` for both levels
in the release build's clone at the release commit ``02b229d`` (with the
run table's rows, not yet committed, as its only change). The SPEF of
each corner comes from the platform's extraction rules with the
technology LEF's via resistance, its capacitance scaled by 1.12 (slow),
1.00 (typical) and 0.88 (fast)::

   level   stripe_engine
   93ccbac09e28641f5eb871ed89690e9f996023b9ff7163ef3a9435ee8fd7725a  stripe_engine.gds
   f6551d6064dfe847f0beb832509706f48eab9d03e0dac9ea28a232b31088cc69  stripe_engine.lef
   4de1086e91934a47091e4967145c1fe60c09a591652485cfcf8921a0abbbc9e9  stripe_engine_slow.lib
   5c070e7b2623e2d3cd92909fdc5962ea85ee37dbddc8b433137d90b024508a9f  stripe_engine_typical.lib
   6c9bab068ef06f4a6acaca658d84bbd4bf1405298b273a15d2347457cc8e0258  stripe_engine_fast.lib
   c27dd896d68b0e7e51e754ffef40d2bc34c23894cd69250076b77621515caad6  stripe_engine_slow.spef
   adfbf24f5abe0b019f006f840ca3bbac33ea1c920464a2c1f854ed16d62e0a5c  stripe_engine_typical.spef
   573e17a0861ebd478268892459d73a0bf80be67246ca2c271b6739304334c31b  stripe_engine_fast.spef
   d21cb2f4174e44ec231caa54fa087746670cdf89169efe631dde81b37a693c42  stripe_engine.v
   4d387871d818739627a4c366b241e67dab38f72374d4b1f93aa89e2fe6305993  stripe_engine_func.sdc
   564cf84b3f813a2b106a4d118e3f5769c4292d9f6a3954c2a07dfcb59f9ae195  stripe_engine_shift.sdc

   level   portolan_tmo
   0886824eb3e11a2c1c1300c32b27091a6bbaf35cffddcd0dfe351fa1fbbb44d8  portolan_tmo.gds
   9b9d462ad33b216e2b0df57c5de57c32b325f7affe23a7cf82c716f6db3e95f8  portolan_tmo.lef
   d09a3f2306dc6da1411afc518d00cde7acda201ce5c35e9a10a3ccc808ab6948  portolan_tmo_slow.lib
   510cb13709c4d049cdb060aaf554bf8c63e151b7279a3cdbd7eaadda1c758979  portolan_tmo_typical.lib
   8ba9a7cde15d9511d12c3c7828277b2d62b9fe07c455514c31668cdc3cc4e19c  portolan_tmo_fast.lib
   55ecac8fd2d3e86574be106f7a7fd13bbbe3eb12e3ef014a2966f87b88edc169  portolan_tmo_slow.spef
   8930416967ac91ac436893cfe2d6370d58b0b5e882adb91dd7a7aa6e57a625e3  portolan_tmo_typical.spef
   fd8ccd3dc42c7aa85eb597995bcd84a36f1a16d4b6e10e37cec3a71d8ce2b781  portolan_tmo_fast.spef
   78698c2ae07e198f52bffe56797c7e8008acbc8d6cfe50124dacf28bcda17771  portolan_tmo.v
   1718af88145424a64d0db7c865b05e936d72cb626eed1fdc57d7923beb315c15  portolan_tmo_func.sdc
   102ec7f566cc787d929850c6035d995f53b10dfdcbfcae2e0ba5cbc06e3d24d2  portolan_tmo_shift.sdc

The top's GDS holds the four engines. The files are build products and
are not committed; the manifest's hashes identify them.

9. Open items
=============

Each stands in ``tb/pending`` with its figure and cause, or in the
README's open items:

* The engine's mutant bar, 25 of 30 against 26 (``tool:`` row), and with
  it the top's ``levels`` check.
* Global-route overflow at the top: 1 track into detailed routing (row
  ``global_route_overflow``); the engine has none. Detailed routing ends
  with no marker at both levels.
* The RC fit check at both levels (row ``rc_fit``).
* The top's bench took 44 s in sign-off's build, beside other runs,
  against the note of 40 s.
* Sign-off's antenna check and the flow's own disagree at blocks' input
  pins (below); the ECO stage follows sign-off's.
* The metal-only ECO flow's limits (flow description, section 8): it
  takes the nearest free spare of each kind without searching for a
  better assignment, maps changes of cell inputs only, and its retry of
  a pin without access point has only run in its self-test.

10. Release commit and its confirming build
===========================================

The release commit is ``02b229d``
(``02b229da14219ba75af307232276b30f2f598d0f``), tagged ``v1.1``. It
changes no input of the build above: the RTL, constraints, flow, sign-off
configurations and test cases are those of ``0240efb``, and only
``runs/signoff.csv`` differs. That file holds the figures that the two
``--record`` runs of the release build wrote, which every later sign-off
run of these layouts compares with.

A second build from a clean clone of the release commit, with ``build/``
empty, ran ``make engine-all`` (02:15, 7 min), the engine's normal
sign-off with ``-j 8`` (02:22, 48 min) with ``make top-all`` beside it
(02:22, 15 min), then the top's normal sign-off (03:10, 49 min), all
without ``--record``, so that each level's ``record`` check compared the
new figures with the recorded ones, and then ``make handoff``. It ran
beside the release build's checks, its top ``--release`` run and the full
DRC.

=============== ===========================================================
Level           normal run
=============== ===========================================================
stripe_engine   SIGNOFF OPEN: 29 passed, open: mutants; record 18 of 18
portolan_tmo    SIGNOFF OPEN: 30 passed, open: levels; record 20 of 20
=============== ===========================================================

Both levels' final DEF files are byte for byte those of the release
build, and every sign-off figure of both reports is equal but the
simulator's wall time (4.5 and 4.3 s at the engine, 43.6 and 43.5 s at the
top). The hand-off manifests give the same SHA-256 for every file but the
GDS, whose files differ only in the date fields of the library and
structure headers (compared with those fields set to zero).

CI (``.ci/run``, with an empty home) passed on a clean clone of the tag
``v1.1``, 13 of 13 steps in 16 minutes, and on a clean clone of commit
``5442f56``, which adds this build's records, 13 of 13 in 21 minutes.
