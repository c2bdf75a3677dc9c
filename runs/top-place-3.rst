..
   ===========================================================================
   top-place-3.rst  Request queues, chain order and engine outputs
   ===========================================================================

=========================================================
Run top-place-3: request queues, chain order, engine pins
=========================================================

This run is the top's placement as it now stands. It holds three changes
over top-place-2 and its release stage, each found on a path of a
trial run: the arbiter's request queues are guided into the band under
the banks, the top's chains run out and back to the west edge, and the
engine views of 18:10 drive their scan outputs through buffers. Detailed
placement meets both placed targets::

   clock            wns_ns       tns_ns  endpoints  margin_ns
   core_clk         -0.107       -0.762      24430     -0.430
   fabric_clk        0.836        0.000       3880     -0.380

1. Request queues
=================

A trial that put the port buffers in at the stitch (as the engine does)
ended detailed placement at -0.424 ns. Besides the scan outputs, its worst
paths ran from the fill counter of engine 2's update queue to ``A_DIN`` of
pair 1 at -0.364 ns. That path passes the queue head, arbitration, the
fold adder and the bank's adder in one cycle. The queue stood in the
spine under E2, at (4273.9, 26.5), and the path crossed about 1.5 mm of
wire to the pair::

   u_grid_arbiter.g_engine[2].update_fill[0]$_DFFE_PP0P_/Q    0.359   4273.9     26.5
   rebuffer10751/X                                            5.248   3510.2    929.9
   _073437_/X                                                 9.479   2865.1   1319.2
   slack -0.364

The specification places the request registers and queues at the bank
section. The guides stage now holds the 1,960 request and queue registers
(``update_input``, ``fetch_input``, ``g_engine*``) in a region over the band
between the spine and the lowest banks, which the release stage drops
before legalization. In this run the same path has +0.381 ns.

2. Chain order
==============

The trial's stitch stage failed on ``scan_out[11]`` at -1.076 ns. All scan
ports are on the west edge, but the fabric registers sit at both ends of
the die, and the vertical strips of the stitch gave chain 11 the egress
FIFOs at the east end, 7 mm from its ports. Reversing a chain only moves
that wire to ``scan_in``, which the layout also times (scan enable is free
there). With ``scan(end_edge)`` set to ``west`` the strips are stacked
south to north, and each is walked east through its lower half and back
west through its upper half, so both ends of every chain lie at the west
edge. On one global placement, without port buffers, the stitch stage's
worst slack went from -0.574 to -0.179 ns (left: the E3 scan outputs).
In this run chains 8, 10 and 11 end in ``u_ingress_fifo1`` and chain 9 in
the sequencer, with lengths of 71, 100, 27 and 28 mm.

The port buffers at the stitch were dropped again for the top, so the
clock tree stage buffers the ports, as before.

3. Result
=========

The table below compares the placement with the release stage alone
(top-place-2, engine views of 17:50) with this run.

=============================== =============== ===============
Figure                          top-place-2     top-place-3
=============================== =============== ===============
core_clk WNS, ns                -0.181          -0.107
core_clk TNS, ns                -0.341          -0.762
endpoints below zero            3               15
worst read-modify-write, ns     -0.004          -0.107
E3 scan outputs, ns             -0.181          +0.183
fabric_clk WNS, ns              +0.464          +0.836
=============================== =============== ===============

The endpoints below zero are 13 ``A_DIN`` pins of the banks (worst -0.107
ns, pair 0) and two inputs of E3, its core reset at -0.091 ns and
``scan_in[0]`` at -0.039 ns. The placed timing report gives these figures.

=================================== ===============
Figure                              top-place-3
=================================== ===============
read-modify-write, pair 0 to 3, ns  -0.107, -0.090, -0.065, -0.023
``A_DIN`` hold, pair 0 to 3, ns     +0.646, +0.237, +0.639, +0.201
delay cells on ``A_DIN``            0
hold, core_clk and fabric_clk, ns   +0.196, +0.199
engine requests, worst, ns          +4.593
engine responses, worst, ns         +7.182
=================================== ===============

Hold is timed at the slow corner with ideal clocks only. The design has
60,842 standard cells after detailed placement (all components of the DEF
but the four engines and eight banks: 9,808 scan flops, 11,824 buffers,
2,058 tie cells and 718 delay cells among them), with 1,090,830 um2 of
cell area. Synthesis mapped 49,260. The die is 7127.04 x 1583.82 um
(11.29 mm2) at 52.2% utilization, counted as synthesized cells and banks
over the core without the engines.

Legalization moved cells 2.8 um on average and 953.5 um at most. Between
the release and the end of detailed placement 252 cells moved more than
100 um, most of them repair buffers that stood over E2 and a sequencer
register over E1. The picture is
``runs/pictures/top-place-3.png``.

4. Not checked
==============

The stitch of this run came from a copy of the shared stitch script with
the ``west`` order added, which the shared script has taken over since
(``scan(shape) loop``, top-place-4). No route was estimated before the
clock tree stage, and the fast corner was not loaded.
