..
   ===========================================================================
   top-place-1.rst  First top global placement
   ===========================================================================

==============================================
Run top-place-1: first top global placement
==============================================

The top was synthesized and placed through global placement on the placed
engine views of the first engine run (17:50, since replaced). The outline
came out at 7127.04 x 1583.82 um with 52.2% utilization, and every bank in
both columns stood in R0 (sum) and MX (count). Global placement took 19 s
and the whole stage 29 s on 4 threads, but the stage missed its margin of
-0.43 ns::

   Error: global_place worst setup slack -0.505 ns misses the stage margin -0.43 ns
   [INFO LPN-0116] The worst path runs from u_engine3/core_clk to scan_out[7], with slack -0.505.

Two groups of paths fell below zero (46 endpoints, all on ``core_clk``).

1. Run set-up
=============

Two faults had to be cleared before the run could reach global placement.
The swap of the scan stage destroys and re-creates every flop, and the
timer then dropped each exception that named a swapped flop, so the
stage's own check timed the clock crossings as synchronous paths (-2.220
ns from ``u_fabric_reset_sync.stage2`` to ``u_fabric_reset_to_core.stage1``).
The scan stage now reads the constraints again after the swap. The FIFO's
read register had also been split into ``read_control`` and
``read_payload``, so the crossing bounds of the FIFO words now end on both.

2. Engine scan outputs
======================

The worst path left ``u_engine3`` at ``scan_out[1]`` and crossed the die to
the west edge. The engine's own arc took 1.82 ns with a 1.82 ns slew,
because the view gave its ``scan_out`` pins 0.306 pF, the wire inside the
engine from the chain's last flop to its pin, where every other output has
0.009 to 0.066 pF::

   1    0.38    1.82    1.82    1.82 ^ u_engine3/scan_out[1] (stripe_engine)
   ...
                  0.27    0.14    5.46 ^ scan_out[7] (out)
                                 -0.50   slack (VIOLATED)

The engine flow now puts its port buffers in at the stitch and ends its
chains at their pins. Its views of 18:10 give 0.44 and 0.95 ns for the two
arcs.

3. Read-modify-write in the west column
=======================================

``B_DOUT`` to ``A_DIN`` of the sum banks missed setup in every pair, by
far the most in pair 0. The worst slack of each bank is listed below.

============== ============= ============= ===============
Pair           Column        sum bank, ns  count bank, ns
============== ============= ============= ===============
u_bank_rmw0    west, lower   -0.473        -0.002
u_bank_rmw1    west, upper   -0.201        -0.034
u_bank_rmw2    east, lower   -0.168        -0.085
u_bank_rmw3    east, upper   -0.123        +0.034
============== ============= ============= ===============

The macro's bits are interleaved along its 685 um pin edge, bit 0 at the
west end and bit 31 at the east end, so the adder's carry runs west to
east. In the west column that end borders the centre channel, where the
arbiter and its queues pull the pair's registers. The logic of the high
bits was pushed west of its pins, and the last gate of ``A_DIN[31]`` in
pair 0 stood 220 um from the pin::

   _064132_/X   9.560   3132.1  735.4  sg13g2_a21o_2
   u_grid_arbiter.u_bank_rmw0.u_sum_bank.u_macro/A_DIN[31]   9.573   (pin at x = 3350.9)

In the east column bit 31 lies at the outer end, next to E2 and E3, and
the same gates stood by their pins. The west column is now mirrored east
to west (MY sum, R180 count), so that in both columns the end of the
carry lies at the outer end of its channel.

4. Result
=========

The table below compares this run with the next one (top-place-2), which
differs only in the mirrored west column. Both used the engine views of
17:50.

=============================== =============== ===============
Figure                          top-place-1     top-place-2
=============================== =============== ===============
core_clk WNS, ns                -0.505          -0.194
core_clk TNS, ns                -5.167          -0.378
endpoints below zero            46              2
worst read-modify-write, ns     -0.473          +0.053
fabric_clk WNS, ns              +0.58           +0.70
cell area after repair, um2     1070085.9       1076049.9
=============================== =============== ===============

After the change only the two engine scan outputs of E3 missed. The
picture of this run is ``runs/pictures/top-place-1.png``.

5. Not checked
==============

No route was estimated, so congestion was judged from the picture only.
Hold was not looked at, and only the slow corner was loaded.
