..
   ===========================================================================
   engine-rc-1.rst  Engine trial with layer RC fitted to extraction
   ===========================================================================

==================================================
Run engine-rc-1: layer RC fitted to extraction
==================================================

The layer RC check (``make check-rc-fit``) failed on the layouts of
engine-full-5 and top-full-1. The kit platform's layer values, which
placement, the clock tree and global routing use, give 2.4 times the
resistance that OpenRCX extracts on the routed engine (Metal1 12.5 times,
Metal2 5.8, Metal3 3.5, Metal4 and Metal5 1.4 to 1.6). Metal1 has no
capacitance at all, Metal5 about two thirds of the extracted value, and
Metal2 and Metal4 a fifth to half too much. At the top, 18 of the worst
237 setup endpoints differ from extracted slack by more than 4% of the
period, up to 1.17 ns on scan ports and 0.65 ns on the arbiter's update
registers.

This trial rebuilt the engine from commit ``55596c7``'s sources with one
change that is not committed: after the platform's values, the
constraints read a file that sets each layer from the check's fit on the
engine-full-4 and top-route-2 layouts (resistance 0.44 ohm/um on Metal2 to
Metal5 and 0.69 on Metal1, capacitance 0.114 to 0.179 fF/um). The stage
figures are listed below against engine-full-5, setup at the slow corner
and hold at the fast corner.

=================== ================= ================= =================
Stage               engine-full-5     engine-rc-1       Note
=================== ================= ================= =================
detail_place WNS    +0.826 ns         +0.967 ns         ideal clocks
detail_place area   628,042 um2       623,353 um2       standard cells
cts WNS / hold      +0.659 / +0.100   +0.629 / +0.100
global_route WNS    +0.837 ns         +0.672 ns
global_route over   150 tracks        7 tracks          all free
final WNS / hold    +0.740 / +0.088   +0.763 / +0.097   extracted
router markers      0                 0
=================== ================= ================= =================

The estimate at global routing now reads within 0.1 ns of the extracted
result, where the platform's values read 0.1 ns better, and repair used
0.9% less area. The RC check on this layout::

   Metal2      29.2% 1.410e-04 1.385e-04    1.018   0.992   0.4400  0.4393    1.002
   Metal5      13.8% 1.310e-04 1.261e-04    1.039   1.096   0.4400  0.4395    1.001
   global_route_r_ratio               1.080
   compared_endpoints                 226
   within_bound                       226
   worst_difference_ns                -0.132 u_gauss_l0.vertical[18]$_DFFE_PP_/D
   Error: stripe_engine fails on Metal1 C factor 0.846

Every layer but Metal1's capacitance is within 4% of its fit, and all
226 compared endpoints agree within 0.132 ns (the platform's values gave
0.297 ns). Metal1's capacitance, taken as the mean of two layouts' fits,
is 15.4% under this layout's, just outside the 15% bound. Metal1 carries
4% of the wire length, in short runs whose fit moves by about 10% from
one sample of nets to another.

The values were not taken into the flow in this revision, since the
signed-off layouts of engine-full-5 and top-full-1 were built without
them and there was no time left in the run plan for both levels' full
sign-off again. The next full run of both levels should carry them, with
Metal1's capacitance from a fit over both levels' nets. Not run on this
trial: sign-off, the top, and the views.

The picture of this layout is ``runs/pictures/engine-rc-1.png``.
