..
   ===========================================================================
   engine-full-1.rst  Engine from RTL to GDS with port buffers at the tree
   ===========================================================================

===========================================
Run engine-full-1: port buffers at the tree
===========================================

The build folder was lost in a machine stop, so the stripe engine was built
again from an empty folder, with the back-end scripts as they stood after
engine-route-1. The only change from that run is the clock tree stage, which
now starts with ``buffer_ports -inputs -outputs`` so that every switching
port has a buffer. The run went from synthesis to GDS, picture and routed
views without a stop on any stage margin.

Synthesis gave the same netlist as at commit 6e5285b (29,652 cells, 5,625
registers, 3 SRAMs), and placement the same outline (1316.64 x 1387.26 um,
53.0% by the synthesized cells). The figures of engine-route-1 for the port
buffers were reproduced to the last digit::

   [INFO RSZ-0027] Inserted 86 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 84 sg13g2_buf_1 output buffers.
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Setup held on extracted wires, but with less than half of what global route
had shown. The worst path runs from ``u_line_buffer_l0.flags_3[8]`` into
``u_gauss_l0.vertical[19]`` and has one weak inverter that the repair left
on a long wire::

   1.31    4.68 ^ rebuffer2742/Y (sg13g2_inv_1)
   ...
           0.33   slack (MET)

The scan outputs were the other finding. The placed views of this flow had
no port buffers, since those came only with the tree, and the chains ended
at the north edge while the scan pins lie on the south edge. The placed
Liberty therefore gave ``scan_out[0]`` and ``scan_out[1]`` a pin capacitance
of 0.306 pF and a clock-to-output of 1.40 to 1.46 ns with a 1.3 ns slew,
which the top's global placement showed as its worst path. Both were
changed for engine-full-2.

The table compares the stages of this run. Setup is at the slow corner and
hold at the fast one.

============================= =============== ===============
Figure                        global route    detailed route
============================= =============== ===============
setup WNS, ns                 0.780           0.333
hold WNS, ns                  0.100           0.071
tracks over adjusted capacity 4               n/a
router markers                n/a             0
cell area, um2                648880.2        648880.2
============================= =============== ===============

No sign-off was run on this layout. Its picture was overwritten by the next
run and is not kept.
