..
   ===========================================================================
   engine-full-9.rst  Engine of the release 1.0 build, recorded sign-off
   ===========================================================================

=====================================================
Run engine-full-9: engine of the release 1.0 build
=====================================================

This run is the engine half of the release 1.0 build (``runs/release-1.0.rst``).
A clean clone of commit ``24b6375`` built the engine with
``make engine-all`` (synthesis to GDS through the ECO stage, picture and
views) in 5 minutes on 4 threads. The clone was then moved to commit
``8fdafe2``, which changes only the wording of the engine's mutant row in
``tb/pending``, and ``make signoff SIGNOFF_FLAGS="--record -j 8"`` found
every engine stage up to date and ran
``signoff run signoff/stripe_engine.toml --record -j 8`` in the default
folder in 42 minutes.

Verdict::

   OPEN  mutants      1 of 2 items passed, 728 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2468 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN stripe_engine (not signed off): 28 passed; open: mutants;
     not applicable: frozen, rebuilt, levels, faults, record

Every check passes but the mutant bar, which stands on its pending row
(``tool:``, sign-off's 20 s proof limit; retried in engine-mut-retry).
Control mutants are 20 of 20. The engine's own bench is its sign-off bench.

1. Stages
=========

The flow's figures at each checkpoint (``runs/runs.csv``, run
engine-full-9), against engine-full-8:

=================== ================= =================
Stage               engine-full-8     engine-full-9
=================== ================= =================
detail_place WNS    +0.883 ns         +0.934 ns
cts WNS / hold      +0.783 / +0.100   +0.606 / +0.100
global_route WNS    +0.661 ns         +0.559 ns
global_route over   3 tracks          0 tracks
detail_route WNS    +0.748 / +0.066   +0.633 / +0.061
  / hold
router markers      0                 0
ECO stage           none              no miss, layout unchanged
cell area           646,171 um2       644,756 um2
=================== ================= =================

The ECO stage timed the filled layout on sign-off's own extraction
(``signoff run --only parasitics -D layout=fill``) and found nothing to
repair (``build/stripe_engine/reports/eco.rpt``)::

   misses         none
   repairs        none
   layout         unchanged
   setup_slow_ns               0.324      0.324      0.324
   hold_fast_ns                0.060      0.060      0.060

The stage reads the kit's Liberty, sign-off a copy one revision older,
which is why the stage's setup reads 0.19 ns below sign-off's on the
same extraction (specification, section 8, and the open items of the
README).

2. Worst paths at sign-off
==========================

From ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the run::

   setup/func/slow   0.50915 ns, u_line_buffer_l0.flags_3[7]$_DFFE_PN0P_/Q to u_gauss_l0.vertical[19]$_DFFE_PP_/D
   hold/func/slow    0.20824 ns, u_gauss_l0.l1_value[1]$_DFFE_PP_/Q to u_line_buffer_l1.u_sram.u_macro/A_DIN[1]
   setup/func/fast   2.3903 ns,  pix_out_ready to u_output_stage.buffer_count[0]$_DFFE_PN0P_/D
   hold/func/fast    0.079266 ns, u_line_buffer_l1.old_word[41]$_DFFE_PP_/Q to u_line_buffer_l1.u_sram.u_macro/A_DIN[57]
   setup/shift/slow  13.648 ns,  pix_out_ready to u_output_stage.pix_out_luma[6]$_DFFE_PP_/D
   hold/shift/fast   0.079292 ns, u_line_buffer_l1.old_word[41]$_DFFE_PP_/Q to u_line_buffer_l1.u_sram.u_macro/A_DIN[57]

The worst setup path carries the level-0 line buffer's row flag into
the vertical filter's select. Two stages of it drive long wires::

   4  273.1593  0.7157  0.5902  3.2692 v _24604_/X (sg13g2_and2_2)
   1  110.5732  1.4547  1.6912  4.9603 ^ _24635_/Y (sg13g2_a21oi_1)

Those two cells take 2.3 ns of the 7.5 ns of data path. Sign-off's setup
slack is 0.33 ns below engine-full-8's (+0.834 ns). The report of
engine-full-8's worst path was not kept, so this run cannot tell how much
of that comes from the corridor east of the SRAM column, which moved the
logic beside the column, and how much from the kit's cut resistances that
the flow now prices. The slack holds with 5.9% of the period to spare.

3. Figures
==========

======================== ================= =================
Figure                   engine-full-8     engine-full-9
======================== ================= =================
Setup slack, slow        +0.834 ns         +0.509 ns
Hold slack, fast         +0.038 ns         +0.079 ns
Mutants, all / control   25 / 19 (top      25 / 20 (engine
                         bench)            bench)
Coverage, lines          98.9%             99.4%
Coverage, branches       97.8%             99.1%
Bench (10 engine runs)   not run           26 s for the check
Power                    44.8 mW           43.9 mW (engine
                                           bench's workload)
Static IR drop           0.04% (every      0.047% (972 VDD and
                         strap fed)        1,008 VSS feed points)
DRC markers              0                 0 (main and extra rules)
Die area                 1,826,520 um2     1,826,520 um2 (goal
                                           at most 1,835,000)
======================== ================= =================

The IR feed points are where the top's TopMetal2 straps meet the
engine's TopMetal1 pins (``signoff/stripe_engine.sources.toml``,
generated by ``make ir-sources``). DRC ran the kit's main and extra rules,
without the density rules, with the SRAMs as black boxes. LVS passed with
the SRAMs as black boxes. The rtl check rests 274 of 17,809 compare
points on 20,000 random cycles.

The project's own checks on this layout (``make checks`` in the same
build) pass: floorplan, scan shift (2 chains), reset X on the RTL and
final netlist, hold share, and the RC fit check with 216 of 216 compared
endpoints within 4% of the period (worst -0.113 ns).

The picture is ``runs/pictures/engine-full-9.png``.
