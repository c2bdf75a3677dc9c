..
   ===========================================================================
   top-rc-2.rst  Top trial with layer RC fitted on the top itself
   ===========================================================================

====================================================
Run top-rc-2: layer RC fitted on the top itself
====================================================

This trial rebuilt the top on the views of engine-rc-1, as top-rc-1 did,
but with the top's own fitted values: the least-squares values of the RC
fit check on the routed top of top-full-1 (Metal1 to Metal5 and
TopMetal1's capacitance; TopMetal1's resistance could not be fitted and
keeps the platform's value). The engine kept the values of engine-rc-1.
The change was not committed to the flow (uncommitted worktree at commit
``55596c7``, whose flow equals the current one). The whole top, synthesis
to GDS, took 5 minutes with 4 threads.

=================== ================= ================= =================
Stage               top-full-1        top-rc-1          top-rc-2
=================== ================= ================= =================
detail_place WNS    +0.193 ns         +0.446 ns         +0.422 ns
detail_place area   1,140,378 um2     1,175,332 um2     1,177,714 um2
cts WNS / hold      +0.011 / +0.100   +0.438 / +0.101   +0.391 / +0.100
clock insertion     2.52 ns           2.23 ns           2.37 ns
global_route WNS    +0.147 ns         +0.086 ns         +0.390 ns
global_route over   4,767 tracks      5,056 tracks      5,046 tracks
final WNS / hold    +0.042 / +0.078   +0.331 / +0.068   +0.414 / +0.069
=================== ================= ================= =================

Setup no longer drops at global route (+0.391 ns after the tree, +0.390
ns at global route, +0.414 ns extracted), so the estimates and extraction
now agree along the whole flow. The RC check on this layout::

   layer       share   c_pf_um     c_fit factor_c ratio_c r_ohm_um   r_fit factor_r
   Metal1       4.2% 1.460e-04 1.383e-04    1.056   1.126   0.6860  0.6870    0.999
   Metal2      20.3% 1.330e-04 1.392e-04    0.955   0.886   0.4400  0.4388    1.003
   Metal3      35.3% 1.920e-04 1.922e-04    0.999   1.104   0.4400  0.4397    1.001
   Metal4      14.9% 1.380e-04 1.349e-04    1.023   0.853   0.4400  0.4397    1.001
   Metal5      23.8% 1.760e-04 1.476e-04    1.193   1.222   0.4390  0.4391    1.000
   TopMetal1    1.5% 1.260e-04 1.351e-04    0.933   0.821   0.0128 -0.0031    unfit
   compared_endpoints                 209
   within_bound                       209
   worst_difference_ns                -0.162 u_grid_arbiter.u_bank_rmw1.u_count_bank.u_macro/A_DIN[31]
   Error: portolan_tmo fails on Metal5 C factor 1.193, TopMetal1 R factor unfit

Every resistance but TopMetal1's and four of the six capacitances are now
within 6%, and all 209 compared endpoints lie within the bound. Two items
still fail. Metal5's fitted capacitance moved by 16% between the two
layouts (1.764e-4 on top-full-1, 1.476e-4 here) as its share fell from 28%
to 24%, so one fit taken from another layout does not settle it; a value
between the two, or a second round, is the next step. TopMetal1 carries
1.5% of the wire on 40 nets, too few to resolve a resistance of 0.013
ohm/um, and the check counts that as a failure (a weakness of the check,
listed in the README). The picture is ``runs/pictures/top-rc-2.png``.
