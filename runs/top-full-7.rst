..
   ===========================================================================
   top-full-7.rst  Top of the release 1.0 build, recorded sign-off
   ===========================================================================

=====================================================
Run top-full-7: top of the release 1.0 build
=====================================================

This run is the top half of the release 1.0 build (``runs/release-1.0.rst``).
The clean clone of commit ``8fdafe2`` that built engine-full-9 built the
top on that engine's routed views (``make top-all``: synthesis to GDS
through the ECO stage, with picture) in 10 minutes on 4 threads, while
the engine's sign-off ran. ``make signoff`` then found every top stage up
to date and ran ``signoff run signoff/portolan_tmo.toml --record -j 8`` in
the default folder, after engine-full-9 had ended, in about 40 minutes.

Verdict::

   PASS  bench        16 of 16 items passed, 73 s
   PASS  slack        45 of 45 items passed, 395 s
   PASS  gatesim      24 of 24 items passed, 1112 s
   PASS  power        4 of 4 items passed, 1376 s
   PASS  ir           2 of 2 items passed, 1647 s
   PASS  lvs          11 of 11 items passed, 2098 s
   PASS  drc          3 of 3 items passed, 2264 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail stripe_engine: build/signoff/stripe_engine/report.json says OPEN [open: listed at the block's level]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN portolan_tmo (not signed off): 29 passed; open: levels;
     not applicable: frozen, rebuilt, faults, record

Every check of the top itself passes. ``levels`` carries the engine's
verdict of engine-full-9, which is open on the engine's mutant bar.

1. Stages
=========

The flow's figures at each checkpoint (``runs/runs.csv``, run top-full-7),
against top-full-6:

=================== ================= =================
Stage               top-full-6        top-full-7
=================== ================= =================
detail_place WNS    +0.407 (core),    +0.452 (core),
                    +1.523 (fabric)   +1.482 (fabric)
cts WNS / hold      +0.276 / +0.100   +0.408 / +0.100
global_route WNS    +0.178 ns         +0.412 ns
global_route over   5,270 tracks      2 tracks
detail_route WNS    +0.332 / +0.076   +0.460 / +0.084
  / hold
router markers      0                 0
ECO stage           none              no miss, layout unchanged
cell area           1,203,227 um2     1,198,317 um2 (no fill)
=================== ================= =================

The overflow fell with the queue logic's region (run route-congestion-1).
The two tracks left lie in the spine at x = 2,650 um, under the east end
of E1, on edges that a TopMetal1 strap's via stack narrows (run
route-congestion-2, whose four trials did not clear them). Detailed
routing ended with no marker.

The ECO stage timed the filled layout on sign-off's own extraction and
found nothing to repair (``build/portolan_tmo/reports/eco.rpt``)::

   misses         none
   repairs        none
   layout         unchanged
   setup_slow_ns               0.446      0.446      0.446
   hold_fast_ns                0.079      0.079      0.079

2. Worst paths at sign-off
==========================

From ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the run::

   setup/func/slow   0.53683 ns, u_grid_arbiter.u_bank_rmw1.u_sum_bank.u_macro/B_DOUT[9] to u_grid_arbiter.u_bank_rmw1.u_sum_bank.u_macro/A_DIN[31]
   hold/func/slow    0.30628 ns, u_grid_arbiter.u_bank_rmw0.seq_write_count_q[3]$_DFF_P_/Q to u_grid_arbiter.u_bank_rmw0.seq_write_sum_q[9]$_DFF_P_/SCD
   setup/func/fast   2.7124 ns,  rd3_axis_tvalid to u_ingress_fifo3.memory[3][3]$_DFFE_PP_/D
   hold/func/fast    0.097684 ns, u_grid_arbiter.u_bank_rmw2.seq_write_sum_q[15]$_DFF_P_/Q to u_grid_arbiter.u_bank_rmw2.read_sum[11]$_DFF_P_/SCD
   setup/shift/slow  4.2838 ns,  u_ingress_fifo0.memory[12][21]$_DFFE_PP_/Q to u_ingress_fifo0.read_control[1]$_DFFE_PP0P_/D
   hold/shift/fast   0.097694 ns, u_grid_arbiter.u_bank_rmw2.seq_write_sum_q[15]$_DFF_P_/Q to u_grid_arbiter.u_bank_rmw2.read_sum[11]$_DFF_P_/SCD

The worst setup path is the bank's read-modify-write: a sum bank's read
port through the adder back into its write port, the path that the
specification's bank timing budget (section 8) plans for. The worst hold
paths are scan-data inputs of neighbouring registers in the bank
sequencers.

3. Figures
==========

======================== ================= =================
Figure                   top-full-6        top-full-7
======================== ================= =================
Setup slack, slow        +0.456 ns         +0.537 ns
Hold slack, fast         +0.071 ns         +0.098 ns
Mutants, all / control   26 / 17           26 / 17
Coverage, lines          98.8%             98.8%
Coverage, branches       97.9%             97.9%
Bench run time (note)    48 s              40 s
Power                    254.3 mW          250.5 mW
Static IR drop           0.05% (every      0.55% (62 VDD and 64
                         strap fed)        VSS feed points)
DRC markers              0                 0 (main rules)
Die area                 11,342,322 um2    11,342,322 um2 (goal
                                           at most 11,400,000)
Die aspect ratio         4.50              4.50 (goal 4.45 to
                                           4.55)
Wire length              6.03 m            5.60 m
======================== ================= =================

The IR feed points assume that the chip's TopMetal2 ring meets each of
the top's TopMetal2 straps at its west and east ends
(``signoff/portolan_tmo.sources.toml``, Portolan-TMO integration notes,
section 2). The worst VDD drop, 6.61 mV, lies at a fabric clock buffer in
the spine at (2,667.6, 44.9) um, midway along the straps. DRC ran the
kit's main rules, without the extra rules (the configuration's setting
for a design of over 10,000 cells), without the density rules, with the
engines and the SRAMs as black boxes. LVS passed with the SRAMs as black
boxes. The bench's twelve runs took 40 s, at sign-off's note of 40 s.

The project's own checks on this layout (``make checks`` in the same
build) pass: floorplan (utilization 52.25%, plain channels 19.68 and
20.16 um), scan shift (12 chains), reset X on the RTL and the final
netlists, hold share 1.51%, flat timing (setup +0.460 ns, hold +0.061 ns
over both modes, slow and fast), flat clock (insertion 2.583 ns, skew
0.320 ns at slow), and the RC fit check with 208 of 208 compared
endpoints within 4% of the period (worst -0.176 ns).

The picture is ``runs/pictures/top-full-7.png``.
