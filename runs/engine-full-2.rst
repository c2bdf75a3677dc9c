..
   ===========================================================================
   engine-full-2.rst  Engine with port buffers at the stitch, first sign-off
   ===========================================================================

==========================================
Run engine-full-2: first full sign-off
==========================================

The placed views of engine-full-1 gave the top a scan output that was a bare
wire across the engine. Two changes to the placement stages cured that, and
the layout that came out was the first to go through the engine's full
sign-off.

Port buffers now go in at the scan stitch, where the engine's settings ask
for them (``place(port_buffers) stitch``), instead of at the clock tree. The
stitch, detailed placement and the placed views then see the same port
buffers as the routed layout::

   [INFO RSZ-0027] Inserted 86 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 84 sg13g2_buf_1 output buffers.

The chains were also walked from north to south, and the south band towards
the scan output pin, so that each chain ends near its pin on the south edge
(``scan(end_edge) south``). In the placed slow view the scan outputs came
close to the other outputs of the engine, whose slowest clock-to-output is
0.99 ns.

The table gives the placed view's arcs at the smallest load and slew.

=============================== =============== ===============
Figure                          engine-full-1   engine-full-2
=============================== =============== ===============
scan_out pin capacitance, pF    0.306           0.001
clock to scan_out[0], ns        1.40            0.95
clock to scan_out[1], ns        1.46            0.44
scan_out slew, ns               1.28            0.05
=============================== =============== ===============

Two runs in between tried each change alone. Setup on extracted wires moved
between 0.33 and 0.75 ns over these four layouts, while the placed slack
stayed within 0.11 ns, so the spread comes from the repair after the tree
and not from either change. The next table compares the runs at the slow
corner for setup and the fast corner for hold.

============================= ========= ========= ========= =========
Figure                        full-1    buffers   reversed  full-2
============================= ========= ========= ========= =========
placed setup WNS, ns          0.765     0.847     0.877     0.840
setup WNS at global route, ns 0.780     0.857     0.613     0.765
tracks over capacity          4         6         9         11
setup WNS, extracted, ns      0.333     0.749     0.395     0.608
hold WNS, extracted, ns       0.071     0.075     0.083     0.079
router markers                0         0         0         0
cell area, um2                648880.2  649404.6  648709.7  651698.0
============================= ========= ========= ========= =========

The full sign-off (``signoff run signoff/stripe_engine.toml``) ran for
47 minutes. Of its checks 26 passed, five had nothing to judge, and three
failed::

   FAIL  gatesim      0 of 24 items passed, 543 s
   FAIL  mutants      1 of 2 items passed, 1289 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for stripe_engine: run once with --record, and commit it
   figures: ... power_mw=44.892 period_ns=8.695 setup_slack_ns=0.5652 hold_slack_ns=0.097214 ...

Every failing gate-level run stopped on an assertion in the top's RTL, at
time 0 or at the first clock edge, while reset had not yet acted::

   [4000] %Error: grid_sequencer.sv:392: Assertion failed in portolan_tmo_tb.dut.u_grid_sequencer.g_pair[0]
   [0] %Error: grid_arbiter.sv:214: Assertion failed in portolan_tmo_tb.dut.u_grid_arbiter.g_engine[1].fetch_queue_overflow

These runs start from two random states and from all ones. The runs from
the third random state passed in all 12 cases on both engine netlists, so
the engine's gates were not the cause. The testbench now drives both resets
low at time 0, and the sequencer's assertions wait for reset. The surviving
mutants lie in the engine's RTL and need better tests, and the record row
is written by the next run (engine-full-3).

Timing (setup 0.565 ns, hold 0.097 ns), electrical, clocks, routing,
antenna, DRC, LVS, power, IR drop, rtl and equiv passed. The DRC run did not
check density, and DRC and LVS took the SRAMs as black boxes. The picture
of this layout was overwritten by the next run and is not kept.
