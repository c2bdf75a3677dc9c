..
   ===========================================================================
   top-rc-1.rst  Top trial with layer RC fitted to extraction
   ===========================================================================

=============================================
Run top-rc-1: layer RC fitted to extraction
=============================================

This trial rebuilt the top on the views of engine-rc-1, with the same
uncommitted change: after the platform's layer values, the constraints read
values fitted to extraction on the engine (see engine-rc-1). The stage
figures are listed below against top-full-1, setup at the slow corner and
hold at the fast corner.

=================== ================= ================= =================
Stage               top-full-1        top-rc-1          Note
=================== ================= ================= =================
detail_place WNS    +0.193 ns         +0.446 ns         core, ideal clocks
detail_place area   1,140,378 um2     1,175,332 um2     standard cells
cts WNS / hold      +0.011 / +0.100   +0.438 / +0.101
clock insertion     2.52 ns           2.23 ns           slow, top registers
global_route WNS    +0.147 ns         +0.086 ns
global_route over   4,767 tracks      5,056 tracks      all free
final WNS / hold    +0.042 / +0.078   +0.331 / +0.068   extracted
router markers      0                 0
=================== ================= ================= =================

Extracted setup slack rose from +0.042 to +0.331 ns, since repair now
works on the paths that extraction finds slow, and the clock tree is
0.3 ns shorter. Placement took 3% more area. The RC check on this layout::

   Metal1       4.0% 1.340e-04 1.696e-04    0.790   0.891   0.6860  0.6871    0.998
   Metal4      15.1% 1.140e-04 1.325e-04    0.860   0.716   0.4400  0.4398    1.000
   TopMetal1    1.5% 1.110e-04 1.367e-04    0.812   0.739   0.0128 -0.0037    unfit
   global_route_r_ratio               1.047
   compared_endpoints                 208
   within_bound                       208
   worst_difference_ns                -0.250 u_engine3/core_rst_n
   Error: portolan_tmo fails on Metal1 C factor 0.790, TopMetal1 C factor 0.812, TopMetal1 R factor unfit

All 208 compared endpoints agree within 4% of the period (the platform's
values left 18 of 237 outside, up to 1.17 ns). Resistance fits every layer
within 0.2%. The top's wires see 10 to 20% more capacitance than the
engine's on every layer, so values fitted on the engine alone read low
here, and Metal1 and TopMetal1 fall outside the 15% bound. TopMetal1's
resistance is too small against its vias for the fit to resolve, which
the check counts as a failure. Each level needs its own fitted values, and
the check's treatment of an unresolvable layer should be settled with
them.

Not run on this trial: sign-off and the own checks other than the RC fit.
The picture of this layout is ``runs/pictures/top-rc-1.png``.
