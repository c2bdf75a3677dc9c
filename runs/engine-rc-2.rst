..
   ===========================================================================
   engine-rc-2.rst  Both levels with the first committed layer RC
   ===========================================================================

=====================================================
Runs engine-rc-2 and top-rc-3: first committed values
=====================================================

These runs rebuilt both levels from a clean clone of commit ``41b5059``,
the first whose flow reads each level's own layer values
(``flow/LEVEL/layer_rc.tcl``): for the engine the mean of the fits on
engine-full-5 and engine-rc-1, for the top the mean of those on
top-full-1, top-rc-1 and top-rc-2. Both levels together took about 8
minutes with 4 threads. ``make check-rc-fit`` then judged both.

=================== ================= ================= ================= =================
Stage               engine-full-5     engine-rc-2       top-full-1        top-rc-3
=================== ================= ================= ================= =================
detail_place WNS    +0.826 ns         +1.044 ns         +0.193 ns         +0.359 ns
cts WNS / hold      +0.786 / +0.100   +0.896 / +0.100   +0.011 / +0.100   +0.384 / +0.100
global_route WNS    +0.780 ns         +0.881 ns         +0.147 ns         +0.338 ns
global_route over   4 tracks          3 tracks          4,767 tracks      4,878 tracks
final WNS / hold    +0.740 / +0.088   +0.934 / +0.095   +0.042 / +0.078   +0.399 / +0.091
router markers      0                 0                 0                 0
=================== ================= ================= ================= =================

The RC check passed at the top and failed at the engine on one item::

   check-rc-fit: stripe_engine compared_endpoints=217 within_bound=217 worst_difference_ns=-0.314 result=FAIL
   Error: stripe_engine fails on Metal1 C factor 0.847
   check-rc-fit: portolan_tmo compared_endpoints=214 within_bound=214 worst_difference_ns=0.194 result=pass

   layer       share   c_pf_um     c_fit factor_c ratio_c share_r r_ohm_um   r_fit factor_r
   Metal1       4.1% 1.520e-04 1.794e-04    0.847   1.238   6.30%   0.6850  0.6852    1.000   (engine)
   TopMetal1    1.5% 1.320e-04 1.411e-04    0.936   0.863   0.04%   0.0128 -0.0044    unfit   (top, R not judged)

Every other layer of both levels is within 10% in capacitance and 0.1% in
resistance. The engine's least-squares Metal1 capacitance rose from
1.459e-4 (engine-full-5) to 1.584e-4 (engine-rc-1) and 1.794e-4 pF/um
here, while on the nets that run 80% on Metal1 the estimate already reads
24% above extraction (ratio_c 1.238): Metal1 wires are short pin
connections whose capacitance is not proportional to length, so the fit
for that layer moves with the layout. The engine's values were then set to
the mean of the three fits (commit ``d37d17e``). The top's TopMetal1
holds 0.04% of the estimate's wire resistance, so its resistance, which the
fit cannot resolve, is reported and not judged. These layouts were not
signed off. The engine's picture is like engine-full-5's.
