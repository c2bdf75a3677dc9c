..
   ===========================================================================
   core-reset-1.rst  The core reset's port timing mended and laid out
   ===========================================================================

===================================================================
Run top-rst-1: the core reset reaches the ports on fabric_clk edges
===================================================================

The mend of commit ``3c3d72a`` let both reset ports clear the fabric
side's flush synchronizer directly, so that ``core_rst_n`` reached fabric
logic that was not in reset without a synchronizer. The synchronizer's
output gates every ingress FIFO's ``write_ready`` and drives the flush of
every FIFO's fabric side, so a core reset alone lowered every
``rdK_axis_tready`` at the instant of its fall, between ``fabric_clk``
edges, and changed the write streams' flush inputs there as well. The
AXI4-Stream ports must change only after a clock edge, except at their
own domain's reset (design review, R3).

Commit ``91cd42f`` carries the core reset into the fabric domain first.
``reset_request`` holds a flop that ``core_rst_n`` clears at once and two
stages of ``fabric_clk`` behind it. At the second fabric edge after the
fall (the third when the fall meets a flop's setup time) the request ends
the fabric side's ``core_running``, which lowers ``tready`` and stops the
write streams' loads. At the next edge the register ``core_hold_n`` clears
the core logic's reset synchronizer, and holds it until the request has
ended and the fabric side has seen the core in reset through
``u_core_reset_to_fabric``, whose clear is now the fabric side's own reset.
A fabric reset still clears both domains at once. The constraints bound
``core_rst_n`` to the fabric period and the crossing from ``core_hold_n``
into the core logic's synchronizer to the fabric period, and sign-off's
crossing entries name ``core_hold_n`` as a reset source. The interface
document, section 6, gives the edges, what a write stream presents, when
``status_cfg_errors`` clears and the least pulse width (three fabric
edges, 22.6 ns) for which the beat after the pulse is new traffic.

1. Tests
========

The bench's reset checker now holds a core reset to the edge rules
(verification plan, sections 2.3 and 4.2), and the case ``reset_send``
(seeds 27 to 30) drops ``core_rst_n`` 1.5 to 6 ns before a fabric edge
while every read port is ready and idle and every write stream is sending
a cut frame, with pulses of 1, 5, 15 and 40 ns. On the RTL of commit
``8983415`` (that of ``3c3d72a``) all four fail at the fall:

.. code-block:: text

   FAIL  case=reset_send,seed=27,...  ERROR 45709.8 ns read stream 1: tready changed between fabric_clk edges in a reset
   FAIL  case=reset_send,seed=28,...  ERROR 46539.3 ns read stream 1: tready changed between fabric_clk edges in a reset
   FAIL  case=reset_send,seed=29,...  ERROR 46332.5 ns read stream 1: tready changed between fabric_clk edges in a reset
   FAIL  case=reset_send,seed=30,...  ERROR 44945.0 ns read stream 1: tready changed between fabric_clk edges in a reset

On the mended RTL ``tb/run_bench.sh all`` passes its 30 top runs and 10
engine runs, the earlier reset-timing runs with their plusargs unchanged.
The read DMA of runs 13 to 17 now waits until it has seen ``tready`` low
after a core pulse shorter than three fabric edges. With the DMA idle at
the fall, that is the edge after which the interface document, section
6.1, lets a DMA offer new traffic.

2. Layout
=========

Only the top's RTL changed. The engine was rebuilt on this machine from
the same files and gave the stage figures of engine-prt-1 (setup +0.562 ns
at global route, +0.691 ns routed, 1 track of overflow); its run on this
build is engine-rst-1. The top's synthesis grew from 50,617 to 51,115
cells with its SRAMs and the engines as blocks: four flops for the
request and the hold, and about 490 buffers, inverters and gates that
synthesis restructured around the flush, which now ends three registers'
AND on every FIFO's ready and pointer logic.

The first build of the top stopped at global route at -0.160 ns against
the stage's -0.10 ns margin, on one path: the core logic reset's release
from ``u_core_reset_sync.stage2`` to ``u_engine3/core_rst_n``, about 7 mm
of buffered net across the spine. The stage's steps were timed in turn in
a scratch session:

====================================== ==============================
Step of the global-route stage         Slack at ``u_engine3/core_rst_n``
====================================== ==============================
before repair                          +0.293 ns (worst -0.201 ns)
after setup repair                     +0.015 ns
after hold repair and legalization     -0.072 ns
after antenna diodes, new estimate     -0.160 ns
after a second setup repair            -0.001 ns
====================================== ==============================

Hold buffers and diodes load the nets after the setup repair has judged
them, so the top now sets ``route(final_setup)`` and repairs setup once
more on its final global routes (commit ``8a7572c``; the engine does not
set it and its layout is unchanged). The stage figures are compared below
with top-prt-1.

============================ ================ ================
Stage (top), figure          top-prt-1        top-rst-1
============================ ================ ================
floorplan, register setup    +0.671 ns        +0.650 ns
detail_place, setup          +0.358 ns        +0.467 ns
cts, setup / hold            +0.331 / +0.100  +0.392 / +0.101
global_route, setup / hold   +0.073 / +0.132  -0.001 / +0.133
global_route, overflow       1 track          4 tracks
detail_route, setup / hold   +0.141 / +0.102  +0.209 / +0.116
router markers, antennas     0, 0             0, 0
cell area without fill       1,233,302 um2    1,232,515 um2
============================ ================ ================

The four tracks of overflow lie on four gcell edges, one track each: two
horizontal edges in the spine (x 1,209.6 um, y 172.8 um under E0 and E1,
and x 4,478.4 um, y 180.0 um under E2) and two vertical edges side by side
in the bank section's centre channel (x 3,765.6 and 3,772.8 um, y 748.8
um), all with free tracks. Detailed routing ends with no marker, and the
ECO stage found no miss and left the layout unchanged.

.. image:: pictures/top-rst-1.png
   :alt: Routed top of the core reset's mend, four engines in a row and the bank section between them

3. Sign-off
===========

Both levels were signed off on this build in normal runs, without
``--release``: the engine with ``-j 4``, the top with ``-j 8`` once the
new bench was in.

=============== ============================================================
Level           Verdict
=============== ============================================================
stripe_engine   SIGNOFF PASS: 30 passed (engine-rst-1); mutants 26 of 30,
                20 of 20 in control logic, with survivor 25 set aside
portolan_tmo    SIGNOFF FAIL: 29 passed; failed: mutants (25 of 30 against
                26, 17 of 20 in control logic) and record
=============== ============================================================

The engine's mutant row was retried: sign-off set survivor 25 aside in the
full run and again in a run of the check alone, and reported that nothing
failed under the row, so the row was removed. The top's ``levels`` check
passed on the engine's run.

The top's new survivor 24 drops the reset of the request's last stage. It
changes no port at the rated clocks (verification plan, section 6.1), and
sign-off's proof leaves it undecided, so it stands on a ``tool:`` row with
``make check-mutant-ports`` beside it (40 of 40 runs pass on the mutated
copy; the self-test's mutant is caught). The top's ``record`` failed on
the figures that the mend moved:

.. code-block:: text

   fail excepted_endpoints: 1130, recorded as 1146 (within 0.02)
   fail exceptions: 40, recorded as 38 (within 0.02)
   fail max_delays_ns: 7.518, recorded as 16.213 (within 0.324)
   fail wire_length_um: 5.7807e+06, recorded as 5.5939e+06 (within 1.12e+05)

The two new exceptions bound the crossing from ``core_hold_n``, the
largest bound is the fabric period now that ``core_rst_n`` reaches a
fabric flop only, and the wire length follows the new placement. The
figures were written anew with ``--record --only
slack,exceptions,constrained,parasitics,routing`` and committed. A run of
the size, slack, exceptions, constrained, parasitics, routing, record and
mutants checks on the same layout, without ``--record`` and with the new
pending row, then passed ``record`` 10 of 10 and read the mutant bar as
open (the same 25 of 30, 17 of 20).

Both levels were then built again from a clean clone of commit
``5965c10``, in a build folder of its own, and signed off in full normal
runs there. The final DEF of each level is byte-identical to that of the
first build. The engine passed (SIGNOFF PASS, 30 checks) and the top read
SIGNOFF OPEN, with 30 checks passed, ``record`` among them, and the mutant
bar open on its row, at the same figures.

======================================= ================ ================
Figure (sign-off)                       stripe_engine    portolan_tmo
======================================= ================ ================
setup slack, slow corner                +0.895 ns        +0.268 ns
hold slack, fast corner                 +0.131 ns        +0.135 ns
mutants caught, all / control           26 / 20          25 / 17
crossings                               2 of 2           8 of 8
power, typical corner                   45.0 mW          257.1 mW
static drop                             0.039%           0.61%
coverage, lines / branches              99.4% / 99.1%    98.8% / 97.9%
synthesized / placed cells              29,649 / 37,937  51,103 / 69,647
======================================= ================ ================

4. RC fit against sign-off's slack
==================================

``make check-rc-signoff`` on these layouts:

======================================= ================ ================
Figure                                  stripe_engine    portolan_tmo
======================================= ================ ================
compared endpoints                      262              267
outside 4% of the period                62               85
between 3% and 4%                       9                16
worst difference                        -0.540 ns        -2.278 ns
                                        (-6.2%)          (-26.2%)
inside the bound without the Liberty    62 of 62         27 of 85
share
======================================= ================ ================

The engine's figures are those of engine-prt-1. At the top the second
setup repair brought many of the estimate's endpoints to within a few ps
of zero, and 85 now lie outside. 27 of them, most of them the banks'
``A_DIN`` pins, lie inside without the Liberty revision's share. 58 stay
outside without it: the words of ingress FIFO 3 (27 endpoints, its memory
and read register), the
``status_cfg_errors`` counter (8), the scan ports of engines 2 and 3 (9)
and other long spine nets into engine 3 (``cfg_data``, ``core_rst_n``). Beside
it ``make check-rc-fit`` read 208 of 208 at the engine and 208 of 264 at
the top (worst -2.094 ns).

5. Own checks
=============

The floorplan (top utilization 52.71%, chains of 4,326 and 956 flops),
scan shift (12 chains), four-state reset, hold share (top 1.55%), flat
timing (setup +0.209 ns, hold +0.106 ns over both modes and corners), flat
clock (2.847 ns slow insertion, skew 0.283 ns), the stricter antennas (0
failing, 0 standing) and the IR feed points passed. The RC fit check
failed at the top, as above.

6. Not done
===========

No ``--release`` run of either level, no hand-off views or their check, no
full DRC of the top and no metal-only ECO test change were run on these
layouts; their last runs are those of release 1.1 (commit ``0240efb``).
The flat clock insertion rose from 2.556 to 2.847 ns with the new tree,
within the 5.1 ns limit; the cause was not traced.
