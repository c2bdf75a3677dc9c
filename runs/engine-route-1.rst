..
   ===========================================================================
   engine-route-1.rst  First routed stripe engine
   ===========================================================================

==========================================
Run engine-route-1: first detailed route
==========================================

With Metal3 held back by 0.35, the global route of the stripe engine left
3 tracks over the adjusted capacity and none over the real tracks, so the
engine was routed in detail. The router finished with no marker in 12 s on
4 threads, and check_antennas found nothing after the diodes that global
route placed::

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Setup held with 0.628 ns on extracted wires, but hold at the fast corner
fell from the 0.100 ns that the repair had left to 0.011 ns. The worst hold
paths started at input ports and ended at flops with no cell between them,
for instance ``scan_in[0]`` straight into the scan input of
``u_slice_cache.g_slot[1].g_column[0].g_bin[6].word[13]``. Such a port has
no buffer, which sign-off also asks for at every switching port. The clock
tree stage now starts with ``buffer_ports -inputs -outputs`` (engine-full-1).

============================= =============== ===============
Figure                        engine-route-1  engine-full-1
============================= =============== ===============
port buffers                  none            86 in, 84 out
setup WNS, extracted, ns      0.628           0.333
hold WNS, fast, extracted, ns 0.011           0.071
router markers                0               0
cell area, um2                648288.7        648880.2
============================= =============== ===============

Setup fell with the port buffers because the longest paths from the SRAM
read ports (``u_gauss_l0.vertical``) lost slack. It still meets the stage
margin of 0.00 ns.
