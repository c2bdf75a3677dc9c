..
   ===========================================================================
   release-1.0.rst  Release 1.0 of Portolan-TMO
   ===========================================================================

=====================================================
Release 1.0
=====================================================

Release 1.0 hands Portolan-TMO to chip integration: both levels at GDS
with their hand-off views, and the flow and technology set-up that built
them (Portolan-TMO flow and technology set-up). **Neither level is signed
off**: sign-off's verdict is SIGNOFF OPEN at both levels in a normal run
and SIGNOFF FAIL at ``--release``, for one cause, the engine's mutant bar
(section 3).

1. Build
========

The release build ran on a clean clone of commit ``8fdafe2`` with its
``build/`` folder empty, 4 threads for every layout step and ``-j 8``
for sign-off unless given below. The engine's layout had been built in
the same clone at commit ``24b6375``, and the clone was then moved to
``8fdafe2``, which changes only the wording of one row of
``tb/pending``; make found every stage of the engine up to date.

=============================================== ============== ==========
Step                                            start (UTC)    time
=============================================== ============== ==========
``make engine-all`` (engine-full-9: synthesis   11:40          5 min
to GDS, ECO stage, picture, views)
``make signoff SIGNOFF_FLAGS="--record -j 8"``  11:46          see below
  engine sign-off, default folder               11:46          42 min
  ``make top-all`` beside it (top-full-7)       11:47          10 min
  top sign-off, default folder                  12:28          38 min
  own checks (``make checks``)                  13:06          70 min
``make handoff``                                11:58          4 min
``make check-views``                            13:11          5 min
engine ``--release`` run (engine-rel-1)         12:29          25 min
top ``--release`` run (top-rel-1)               13:11          45 min
=============================================== ============== ==========

The release runs were ``signoff run signoff/LEVEL.toml --release`` with
``-j 6`` (engine) and ``-j 8`` (top), each with its own ``--out``
(``build/signoff/engine-rel-1`` and ``build/signoff/top-rel-1``), the
top's after its normal run had ended.

``make top-all`` ran beside the engine's sign-off in the same clone, so
that ``make signoff`` found the top's stages up to date when it reached
them; an earlier ``make checks`` of this build was stopped when
``make signoff`` reached its own checks, so that the two would not write
the same reports.

2. Verdicts
===========

=============== =========================== ===========================
Level           normal run (``--record``)   ``--release``
=============== =========================== ===========================
stripe_engine   SIGNOFF OPEN: 28 passed,    SIGNOFF FAIL: 29 passed,
                open: mutants               failed: mutants
                (engine-full-9)             (engine-rel-1)
portolan_tmo    SIGNOFF OPEN: 29 passed,    SIGNOFF FAIL: 30 passed,
                open: levels (top-full-7)   failed: levels (top-rel-1)
=============== =========================== ===========================

The engine's lines::

   OPEN  mutants      1 of 2 items passed, 728 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN stripe_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  mutants      1 of 2 items passed, 1188 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL stripe_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The top's lines::

   OPEN  levels       0 of 1 items passed, 0 s
           fail stripe_engine: build/signoff/stripe_engine/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN portolan_tmo (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

   PASS  mutants      2 of 2 items passed, 2761 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail stripe_engine: build/signoff/stripe_engine/report.json says OPEN [open: listed at the block's level]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL portolan_tmo (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The top's bench note read 47 s in its release run, which ran beside the
own checks and a CI rehearsal, against 40 s in its normal run.

A release run counts no pending row, so the engine's mutant item fails
there, and the top's ``levels`` check follows the engine. At a release
the engine's DRC leaves out the kit's extra rules, as sign-off does for
a design of over 10,000 cells; the normal run kept them and passed. The
``record`` check of each release run compared its figures with those that
the normal run had just written to ``runs/signoff.csv`` and passed.

3. The one cause
================

The engine's own bench (``tb/stripe_engine_tb.sv``, its sign-off bench)
catches 25 of the 30 drawn mutants, against a bar of 26, and 20 of 20 in
control logic. The five survivors were read on the RTL as changing no
output that any input at the engine's ports can reach (Portolan-TMO
verification plan, section 6.1). Sign-off proves a survivor equivalent
under a fixed CPU limit of 20 s, which ``patience`` does not lengthen
(runs engine-mut-p10, engine-mut-p50 and engine-mut-retry under sign-off
1.6d), so the five are never replaced by new draws. The item stands in a
pending row whose reason starts with ``tool:``. Neither the design nor
the draw was changed.

4. Own checks
=============

On the release layouts, in the same build:

=============================== ===========================================
Check                           Result
=============================== ===========================================
floorplan                       pass at both levels (utilization 52.99% and
                                52.25%, channels 19.68 and 20.16 um)
scan shift                      pass: 2 chains (engine), 12 chains (top)
reset X                         pass on the RTL and final netlists of both
                                levels
hold share                      pass: 0.44% (engine), 1.51% (top)
flat timing                     pass: worst setup +0.460 ns, hold +0.061 ns
                                over both modes, slow and fast
flat clock                      pass: insertion 2.583 ns, skew 0.320 ns
                                (slow); fabric window margins 0.516 ns and
                                more
RC fit                          pass: engine 216 of 216, top 208 of 208
                                compared endpoints within 4% of the
                                period; every judged layer within 15%
stricter antennas               pass on the top's merged GDS: no gate over
                                the ratio of 200, none standing between
                                200 and 220
IR feed points                  pass: the committed feed points match the
                                layouts (1,980 at the engine, 126 at the
                                top)
hand-off views                  pins and corners pass at both levels; the
                                models agree with flat timing within
                                0.013 ns on the hand-off's SPEF; on
                                sign-off's extraction the top's slow model
                                is 0.051 and 0.050 ns pessimistic at two
                                output ports, over the 0.05 ns bound (row
                                ``view_flat_signoff`` of ``tb/pending``)
=============================== ===========================================

CI (``.ci/run``, with an empty home) passed on a clean clone of commit
``343c2a0``, 13 of 13 steps in 19 minutes; later commits before the
release commit change documents, run records and rows of ``tb/pending``.

5. Hand-off manifest
====================

``make handoff`` wrote ``build/handoff/LEVEL/MANIFEST`` for both levels at
commit ``8fdafe2``. The SPEF of each corner comes from the platform's
extraction rules with the technology LEF's via resistance, its
capacitance scaled by 1.12 (slow), 1.00 (typical) and 0.88 (fast)::

   level   stripe_engine
   2a6dcaee01b2cf25d5cfd5399d6e7d2462398a795a4b0c3c46bb4a6c54d11a5e  stripe_engine.gds
   763a569edab3d914ed2a163238ab7ff131c76be61b930673fa55bef17b8a8a62  stripe_engine.lef
   1a8fd175f2e4c321916ee607e64258aebe388621ca4f27d2828e9e97b0b37133  stripe_engine_slow.lib
   bb295f0d8eed546d1ea293543b4e8e814ac8d6c100200ebdd402ca8012b5d955  stripe_engine_typical.lib
   54e7a5aac241b96db637bb1529615f57bdc33c3f96885b2cd4ca4db5893a7b1c  stripe_engine_fast.lib
   007e87224b6688f7c51175ca314a96348c194f289da124ff78f4af6929b4144d  stripe_engine_slow.spef
   956a8f6931f22a8d2630963f3123e4cf061e4590c8e6a2f0a3707ad3f6026d2f  stripe_engine_typical.spef
   8e656b0c40689c53034982fa2cbb95f37b72483772adcfe1d166a72425bd4682  stripe_engine_fast.spef
   02cba64b9a6e93540fd97f8e8ecf110b7ff2ea966812ee16f61795641a11ae27  stripe_engine.v
   4d387871d818739627a4c366b241e67dab38f72374d4b1f93aa89e2fe6305993  stripe_engine_func.sdc
   564cf84b3f813a2b106a4d118e3f5769c4292d9f6a3954c2a07dfcb59f9ae195  stripe_engine_shift.sdc

   level   portolan_tmo
   50507d2edb113c689dd33be17ef04ec1272b0694b3d17a37701960af130068bb  portolan_tmo.gds
   3cf1dc2ddfd0f0869cf793f0637ff094725a3dac4b855021cd872534cc1d1e10  portolan_tmo.lef
   338ace5981fd5d7dc9a9c36960889b57cb3f43aefccfc66f90c30c5289574228  portolan_tmo_slow.lib
   24b6169554b37bc08a99fe0069c1d44d0caa3b0fdafa6e2ca58a718fd159daef  portolan_tmo_typical.lib
   615a40dd5996cca40c2ca2c284e07ebfbfe2d7ec3c2b040077bd35ae26c590ae  portolan_tmo_fast.lib
   499cc850a9e1621f4e41559fe8bc6656a3b8de75f9c70ab318036c9f846f8a4d  portolan_tmo_slow.spef
   cc3065c1297543f2766a08378eabdc2c1fb95aa975d57e5916d7bfc586e1cb83  portolan_tmo_typical.spef
   508eacd43ccac743d20a690b0aa224a890161198f9f9b7d8952016301ae04566  portolan_tmo_fast.spef
   91f142a084f514bb8e490fa46acd932c042a1adaac97548afa404931dd1f12a4  portolan_tmo.v
   1718af88145424a64d0db7c865b05e936d72cb626eed1fdc57d7923beb315c15  portolan_tmo_func.sdc
   102ec7f566cc787d929850c6035d995f53b10dfdcbfcae2e0ba5cbc06e3d24d2  portolan_tmo_shift.sdc

The top's GDS holds the four engines. The files are build products and
are not committed; the manifest's hashes identify them.

6. Open items
=============

Each stands in ``tb/pending`` with its figure and cause, or in the
README's open items:

* The engine's mutant bar, 25 of 30 against 26 (``tool:`` row), and with
  it the top's ``levels`` check, at both runs.
* Global-route overflow at the top: 2 tracks into detailed routing, in
  the spine under the east end of E1 (row ``global_route_overflow``, runs
  route-congestion-1 and route-congestion-2); the engine has none.
  Detailed routing ends with no marker at either level.
* The top's slow timing model against flat timing on sign-off's
  extraction: 0.051 ns at two ports, over a bound of 0.05 ns (row
  ``view_flat_signoff``).
* The flow's Liberty is one revision newer than sign-off's, about 4%
  slower on long setup paths.
* What sign-off did not cover: the kit's extra DRC rules at the top and
  at a release, density and fill rules, the insides of the SRAMs (and, at
  the top, of the engines, which the engine's own run covers); 274 of the
  engine's 17,809 equivalence compare points rest on random simulation.
  The integration notes say what chip integration must close.
* The engine bench's simulator setting that keeps the slice interpolation
  a module of its own (verification plan, section 4.4.5).

7. Release commit and its confirming build
==========================================

The release commit is ``1137366`` (``113736659559f4a83d782c0ad80c9d77a913871b``),
tagged ``v1.0``. It changes no input of the build above: the RTL,
constraints, flow, sign-off configurations and test cases are those of
``8fdafe2``, and only documents, run records, the run table, rows of
``tb/pending`` and ``runs/signoff.csv`` differ. The last holds the figures
that the two ``--record`` runs of the release build wrote, which every
later sign-off run of these layouts compares with.

A second build from a clean clone of the release commit, with ``build/``
empty, ran ``make signoff SIGNOFF_FLAGS="-j 8"`` (without ``--record``,
so that each level's ``record`` check compares the new figures with the
recorded ones), ``make top-all`` beside the engine's sign-off, ``make
handoff``, and ``signoff run --release`` at both levels (``-j 6`` for the
engine, ``-j 8`` for the top, in ``build/signoff/engine-rel-2`` and
``build/signoff/top-rel-2``), beside a CI rehearsal of the same commit.

=============== =========================== ===========================
Level           normal run                  ``--release``
=============== =========================== ===========================
stripe_engine   SIGNOFF OPEN: 29 passed,    SIGNOFF FAIL: 29 passed,
                open: mutants; record 18    failed: mutants; record 18
                of 18                       of 18
portolan_tmo    SIGNOFF OPEN: 30 passed,    SIGNOFF FAIL: 30 passed,
                open: levels; record 20     failed: levels; record 20
                of 20                       of 20
=============== =========================== ===========================

Both levels' final DEF files are byte for byte those of the release
build, and every sign-off figure of both reports is equal but the
simulator's wall time (3.9 and 4.5 s at the engine, 40.0 and 42.1 s at
the top). The hand-off manifests give the same SHA-256 for every file but
the GDS, whose files differ only in the date fields of the library and
structure headers (compared with those fields set to zero). The engine's
sign-off took 49 minutes and the top's 41, beside the other runs.

``make signoff`` then ran the project's own checks (68 minutes, most of
it the stricter antenna check). Each gave the figures of section 4:
floorplan, scan shift, reset X, hold share, flat timing, flat clock and
the RC fit check passed with the same lines, the stricter antenna check
passed with no gate failing and none standing, and the IR feed points
matched the layouts. ``make check-views`` after it printed the same lines
as in the release build, inputs' names aside: every check passes but the
top's slow model on sign-off's extraction, 0.051 and 0.050 ns at two
ports against the 0.05 ns bound (row ``view_flat_signoff``).

CI (``.ci/run``, with an empty home) passed on a clean clone of the
release commit, 13 of 13 steps in 19 minutes.
