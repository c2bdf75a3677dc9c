..
   ===========================================================================
   top-place-2.rst  Legalization out of the channel regions
   ===========================================================================

=================================================
Run top-place-2: legalization against the regions
=================================================

With the west column mirrored (top-place-1), global placement met the
placed target with -0.194 ns on ``core_clk``, and the chain stitch kept it.
Detailed placement then lost 0.19 ns and the repair that follows
legalization was taken back::

   total displacement     860266.4 u
   average displacement       14.4 u
   max displacement          726.9 u
   [INFO RSZ-9930] The repair is taken back (WNS -1.110, TNS -104.8, area +0.3%): timed in full, it ended worse than it began.

1. Cause
========

The cells that moved farthest were the banks' tie cells and buffers on the
read-modify-write paths, and all of them left a channel for the centre
channel, about 700 um away. A few of them are listed below.

============================================================ ============ ============
Instance                                                     Cell         Moved, um
============================================================ ============ ============
``u_grid_sequencer.seq_write_count[92]``                     sdfrbpq_1    735.7
``rebuffer4939``                                             buf_4        734.7
``u_grid_arbiter.u_bank_rmw3.u_count_bank.u_macro_16892``    tiehi        694.9
``u_grid_arbiter.u_bank_rmw1.u_sum_bank.u_macro_16341``      tielo        694.0
============================================================ ============ ============

The guides stage holds each pair's adders, multiplexers and registers in a
region over its channel. The legalizer keeps every cell that is not a
member out of a region, and the repair after global placement adds such
cells inside the channels: 2,056 tie cells for the banks' tied inputs
and the buffers of the repair. 2,383 cells moved more than 100 um.

2. Fix
======

A new stage after the stitch, ``flow/portolan_tmo/release.tcl``, removes
the regions and their groups (nine of each) before detailed placement. The
regions still steer global placement, and every cell is then legalized
where it stands.

3. Result
=========

The table below compares detailed placement before and after the release
stage, on the same netlist, floorplan and engine views (17:50).

=============================== =============== ===============
Figure                          top-place-2     with release
=============================== =============== ===============
core_clk WNS, ns                -0.382          -0.181
core_clk TNS, ns                -7.270          -0.341
fabric_clk WNS, ns              +0.508          +0.464
average displacement, um        14.4            2.4
largest displacement, um        726.9           230.0
cells moved over 100 um         2,383           137
=============================== =============== ===============

With the release, three endpoints were left below zero, two of them the
E3 scan outputs of top-place-1 and one ``A_DIN`` at -0.004 ns. The 137
cells that still move over 100 um are in the spine, whose density is the
highest of the block. The picture (``runs/pictures/top-place-2.png``)
shows the global placement of this run.

4. Not checked
==============

No route was estimated, and hold was not looked at.
