..
   ===========================================================================
   top-full-1.rst  Top rebuilt from a clean clone, full sign-off
   ===========================================================================

==========================================
Run top-full-1: clean rebuild and sign-off
==========================================

This run rebuilt the top from a clean clone of commit ``6a5b101`` with
``make top-all`` on the routed views of engine-full-5, and judged it with
``signoff run signoff/portolan_tmo.toml --record``. It is the first full
sign-off of the top. Over top-route-2 it carries the flow changes of
engine-full-5: setup repair keeps the port buffers that the clock tree stage
puts in, and slew and load are repaired again after hold repair.

Placement meets both targets, and the routed top has no router marker and
no antenna violation. The stage figures are listed below, setup at the slow
corner and hold at the fast corner.

=================== ========== ========== ========== ============ ===============
Stage               core, ns   fabric, ns hold, ns   over tracks  Note
=================== ========== ========== ========== ============ ===============
detail_place        +0.193     +0.790                             ideal clocks
cts                 +0.011                +0.100                  propagated
global_route        +0.147                +0.101     4,767        all free
detail_route        +0.042                +0.078                  0 markers
final               +0.042     +0.733     +0.078                  GDS merged
=================== ========== ========== ========== ============ ===============

The port buffers stayed, and the electrical check passed on every item of
the design::

   PASS  slack        45 of 45 items passed, 519 s

Its only failing item was the pending row for the port buffers, which no
longer had a failure under it and was removed afterwards::

   fail pending/port_buffers: nothing fails under the pending row portolan_tmo:electrical:port_buffers: remove the row

The gate-level runs on the final netlist failed from two of three random
starts, 12 of 24 items, on an engine's slice-cache assertion just after
reset::

   [222000] %Error: slice_cache.sv:388: Assertion failed in portolan_tmo_tb.dut.u_u_engine2.u_slice_cache.read_of_ready_rows

The same runs failed on the synthesized netlist and on the RTL bench from
other random seeds, so the layout was not the cause. A simulated
asynchronous reset acts only on its falling edge, and the core logic reset
comes from a synchronizer that can start at 0, so the engines' registers
were never reset in those runs. The testbench now gives the power-on reset
twice and holds assertions off until it has ended (commit ``63e19da``).
With that bench, ``signoff run signoff/portolan_tmo.toml --only gatesim``
on the same netlists passes::

   PASS  gatesim      24 of 24 items passed, 263 s

LVS stopped at the engine, which sign-off checks inside the top only once
the engine's own run has passed. The engine's run (engine-full-5) is open on
its mutant bar, and the kit's two-port SRAM was taken as a black box::

   ERROR lvs          11 of 12 items passed, 2505 s
           error inside/stripe_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Every other check that had ended passed: placement, routing, antenna, grid,
slack (45 items), clocks, corners, parasitics, structure, crossings,
macros, equiv, rtl, power, IR drop, bench, coverage, mutants, sdc,
constrained and exceptions. The DRC run on the merged GDS had been going for
over an hour when this record was written, so the DRC, levels and record
items and the verdict are not in it.

The project's own checks (``make checks``) passed on these layouts:
floorplan at both levels, scan shift through all 12 chains, no unknown
control output after reset on the RTL and the final netlists, hold cells at
0.54% (engine) and 1.44% (top) of cell area, and flat timing across the
hierarchy in both modes at the slow and fast corners::

   check-flat: func slow setup_wns_ns_all=0.042 ... hold_wns_ns_all=0.148 result=pass
   check-flat: func fast setup_wns_ns_all=2.600 ... hold_wns_ns_all=0.078 result=pass

The picture of this layout is ``runs/pictures/top-full-1.png``.
