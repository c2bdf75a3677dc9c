..
   ===========================================================================
   engine-full-3.rst  Engine with out-and-back scan chains, second sign-off
   ===========================================================================

==========================================
Run engine-full-3: out-and-back chains
==========================================

In engine-full-2 each chain ended by its scan output, which moved the long
wire to the scan input. The kit's scan flop times its scan data input
whatever scan enable holds, so that wire is timed in the functional mode
too, against the engine's 40% share of the port budget. The placed slow view
gave ``scan_in[0]`` a setup time of 1.99 ns, and the top's clock tree stage
missed by 0.22 ns on the path into it.

The stitch now offers a loop shape (``scan(shape) loop``), which the top
uses on its west edge. The strips are stacked along the edge of the scan
pins, and each strip is walked north through its western half and back
south through its eastern half, so both ends of every chain lie on the
south edge. The chains grew by less than 2%::

   scan_in      scan_out        flops    length_um  last
   scan_in[0]   scan_out[0]      2813        50630  u_slice_cache.slot_received\[4\]$_DFFE_PN0P_
   scan_in[1]   scan_out[1]      2812        51731  u_splat_accum.flush_count\[4\]$_DFF_P_

The table gives the placed slow view's arcs at the smallest load and slew.

=============================== =============== ===============
Figure                          engine-full-2   engine-full-3
=============================== =============== ===============
setup time of scan_in[0], ns    1.99            1.21
setup time of scan_in[1], ns    1.40            0.92
clock to scan_out[0], ns        0.95            0.95
clock to scan_out[1], ns        0.44            0.44
=============================== =============== ===============

The worst functional input setup is 2.17 ns (``core_rst_n``), so the scan
inputs no longer lead. The layout met every stage margin. The next table
compares the two runs at the slow corner for setup and the fast corner for
hold.

============================= =============== ===============
Figure                        engine-full-2   engine-full-3
============================= =============== ===============
placed setup WNS, ns          0.840           0.755
setup WNS at global route, ns 0.765           0.904
tracks over capacity          11              1
setup WNS, extracted, ns      0.608           0.835
hold WNS, extracted, ns       0.079           0.071
router markers                0               0
cell area, um2                651698.0        646962.4
sign-off setup slack, ns      0.565           0.837
sign-off hold slack, ns       0.097           0.084
============================= =============== ===============

The second full sign-off, with ``--record``, ran for 41 minutes. It wrote
the engine's 16 main figures into ``runs/signoff.csv`` and failed three
checks::

   FAIL  electrical   17 of 19 items passed, 181 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line_buffer_l0.u_sram_even.u_macro/A_DOUT[40] 64.07 fF (at most 64)
   FAIL  gatesim      0 of 24 items passed, 743 s
   FAIL  mutants      1 of 2 items passed, 1056 s
           fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

The capacitance miss is a single SRAM output with a 200 um wire to its
load. The flow's repair works on the nominal estimate, in which the net
held 57.5 fF, while sign-off extracts the slow corner with 1.12 times the
capacitance of the rules. The same net had passed in engine-full-2, so the
flow had no margin against it. Global route now keeps 15% of each slew and
load limit in hand (engine-full-4).

The gate-level runs from the first and third random starts now pass in all
12 cases on both netlists. Those from the second start and from all ones
still stop at time 0, on the top RTL's arbiter assertions
(``grid_arbiter.sv`` lines 214 and 469), which are evaluated in the else
branch of an asynchronous reset before reset has acted. This lies outside
the engine and is listed as open in ``tb/pending``. The mutants have to be
caught by better tests of the engine's RTL.

DRC was run without the density rules, and DRC and LVS took the SRAMs as
black boxes. The picture of this layout is ``runs/pictures/engine-full-3.png``.
