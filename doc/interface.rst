..
   ===========================================================================
   interface.rst  Ports, registers and ordering rules of Portolan-TMO
   ===========================================================================

==========================
Portolan-TMO interface
==========================

Portolan-TMO takes four 20-bit linear luma streams from the frame-store read
DMA and returns four streams of 12-bit tone-mapped luma with a 10-bit chroma
gain to the write DMA. Configuration arrives in-band on read stream 0 ahead of
each frame. This document gives everything that is seen at the ports and in
the configuration registers, at both levels, fully enough to verify from. The
arithmetic of the pixel path is in the specification, section 4.

1. Clocks and resets
====================

The block has two clocks and two resets. They are listed below.

============== ===== =========================================================
Port           Dir   Function
============== ===== =========================================================
core_clk       in    engines, grid, core side of every FIFO, 115 MHz
fabric_clk     in    stream ports, fabric side of every FIFO, 133 MHz
core_rst_n     in    core domain reset, active low, asynchronous assertion
fabric_rst_n   in    fabric domain reset, active low, asynchronous assertion
============== ===== =========================================================

A fabric reset puts all core logic and the fabric side of every FIFO into
reset at once. A core reset reaches the fabric side first, through a
synchronizer of ``fabric_clk``, which stops the stream ports on a
``fabric_clk`` edge and then puts the core logic into reset (section 6.1).
Each domain's logic is released through a two-flop synchronizer of its own
clock. A reset of either domain aborts the frame in the core, as section 6
describes. The two clocks are asynchronous to each other. In the shift mode
both clock ports are driven at 25 MHz.

2. Top-level ports
==================

2.1 Read streams
----------------

Four AXI4-Stream slave ports, ``rd0_axis_*`` to ``rd3_axis_*``, clocked by
``fabric_clk``, enter on the west edge. Stream k feeds stripe engine k.

=================== ===== ====== =============================================
Port                Dir   Width  Function
=================== ===== ====== =============================================
rdK_axis_tdata      in    20     linear luma, or a configuration word
rdK_axis_tuser      in    4      [0] first pixel of a frame or first word of a
                                 packet, [1] configuration packet beat,
                                 [3:2] frame number
rdK_axis_tlast      in    1      last beat of a line or of a packet
rdK_axis_tvalid     in    1      beat valid
rdK_axis_tready     out   1      beat accepted
=================== ===== ====== =============================================

A beat with ``tuser[1:0]`` = 2'b01 is the first pixel of a frame and carries
the frame number in ``tuser[3:2]`` (modulo 4). A beat with ``tuser[1:0]`` =
2'b11 is the first word of a configuration packet, and also carries the frame
number that the packet configures. Later packet words have ``tuser[1:0]`` =
2'b10. ``tuser[3:2]`` is read only on a first pixel and on a packet's first
word. Packets are valid on stream 0 only; on streams 1 to 3 a beat with
``tuser[1]`` set is dropped. ``tlast`` on pixel beats is not used, since line
lengths come from the configuration.

2.2 Write streams
-----------------

Four AXI4-Stream master ports, ``wr0_axis_*`` to ``wr3_axis_*``, clocked by
``fabric_clk``, leave on the east edge.

=================== ===== ====== =============================================
Port                Dir   Width  Function
=================== ===== ====== =============================================
wrK_axis_tdata      out   22     [21:12] chroma gain (s4.5), [11:0] luma
wrK_axis_tuser      out   1      first pixel of a frame
wrK_axis_tlast      out   1      last pixel of a line
wrK_axis_tvalid     out   1      beat valid
wrK_axis_tready     in    1      beat accepted
=================== ===== ====== =============================================

Stream k carries only the output columns of stripe k (apron columns are
cropped), in raster order, ``out_width`` beats a line and ``height`` lines a
frame.

2.3 Control, status and test
----------------------------

The remaining ports are on the west edge, except the clocks, which enter at
the middle of the south edge.

=================== ===== ====== =============================================
Port                Dir   Width  Function
=================== ===== ====== =============================================
scan_en             in    1      scan shift enable
test_mode           in    1      holds every reset inactive, except the
                                 clears of the reset synchronizers' own
                                 flops, and opens every clock gate
scan_in             in    12     scan chain inputs
scan_out            out   12     scan chain outputs
status_cfg_errors   out   8      count of rejected configuration packets and
                                 stray packet beats, saturating, core_clk
=================== ===== ====== =============================================

Chains 0 to 7 run through the engines (two each, engine k holding chains 2k
and 2k+1), chains 8 and 9 through the top's core_clk registers and chains 10
and 11 through its fabric_clk registers. In the RTL the engines' scan outputs
reach ``scan_out[7:0]`` and the engine ties its own outputs low. Every chain
is stitched after placement.

3. Configuration packet
=======================

A packet is a run of 20-bit words on read stream 0, all with ``tuser[1]`` set,
the first with ``tuser[0]`` set as well and ``tlast`` on the last. Its layout
is given below, where N is ``TONE_CURVE_ENTRIES`` (32 in this release).

========== ============== ========== =========================================
Word       Field          Format     Range accepted
========== ============== ========== =========================================
0          header         [19:12]    8'hC5 sync code
                          [11:0]     payload length, exactly 21 + N
1          height         u12        16 to 2160 lines
2 + 4k     in_width k     u11        64 to 1024 input columns of stripe k
3 + 4k     apron_left k   u6         even, 0 to 32
4 + 4k     apron_right k  u6         even, 0 to 32
5 + 4k     first_column k u12        even; frame column of input column 0
18         grid_x_step    u0.20      4369 to 32768 (cells per column)
19         grid_y_step    u0.20      3884 to 32768 (cells per row)
20         grid_z_step    u0.20      1 to 1048575 (bins per log code)
21         detail_gain    u4.8       any (bits [19:12] must be zero)
22 to      tone curve     u16        any (bits [19:16] must be zero)
21 + N     entry 0 to N-1
========== ============== ========== =========================================

k runs from 0 to 3, so words 2 to 17 hold the four stripes. Unused high bits
of every word must be zero. The output width of stripe k is ``in_width -
apron_left - apron_right``, which must be at least 16.

A packet is rejected, and ``status_cfg_errors`` counts one, when any of these
hold: the sync code or length is wrong, a word after the first lacks
``tuser[1]`` or has ``tuser[0]``, ``tlast`` is missing on the last word or set
earlier, a field is out of range or has high bits set, or a splatted sample
of any stripe would lie beyond the grid. The last rule rejects the packet
when (X * ``grid_x_step``) >> 20 > 15 for the last splatted column of any
stripe, X = ``first_column`` + ((``in_width`` - ``apron_right`` - 1) & ~1),
or (Y * ``grid_y_step``) >> 20 > 7 for the last level-1 row, Y =
(``height`` - 1) & ~1. A rejected packet has no effect on the next frame,
although its words may already have been written into the engines, because
the next accepted packet rewrites every register before any release. Its
frame is dropped on every stream (section 7.3). Every beat with ``tuser[1]``
set that arrives on stream 0 while engine 0 still expects pixels of a frame
is dropped and counted. Beats on stream 0 between a packet's last word and
its frame's first pixel are dropped and not counted.

The grid steps are fixed-point reciprocals of the cell size, for example
``grid_x_step`` = round(2^20 / 240) = 4369 for 240-column cells. The lower
bounds keep a cell within 241 columns and 270 rows, and the rule above keeps
every sample inside the grid, so that no run of samples overflows its count
and no grid word overflows (specification, sections 4.4 and 5.4).

4. Registers
============

The decoder writes the packet's fields into the engines' configuration
registers over the ``cfg_`` bus. Registers are write-only from the bus and
have the reset values below. Stripe-specific words (2 to 17) go to engine k
only, the rest to all four.

========= ================ ====== ============ ===============================
Address   Register         Width  Reset value  Packet word
========= ================ ====== ============ ===============================
8'h00     height           12     16           1
8'h01     in_width         11     64           2 + 4k
8'h02     apron_left       6      0            3 + 4k
8'h03     apron_right      6      0            4 + 4k
8'h04     first_column     12     0            5 + 4k
8'h05     grid_x_step      20     32768        18
8'h06     grid_y_step      20     32768        19
8'h07     grid_z_step      20     205          20
8'h08     detail_gain      12     256          21
8'h80+i   tone curve i     16     see below    22 + i
========= ================ ====== ============ ===============================

The tone curve resets to the line from 0 to 24,575 (entry i =
floor(24575 * i / (N - 1))). The top keeps no readable register besides
``status_cfg_errors``.

5. Stripe engine ports
======================

The engine ``stripe_engine`` is hardened once and placed four times
(``u_engine0`` to ``u_engine3``). All its ports are synchronous to
``core_clk``. Every output comes from a flop, and every input reaches a flop
through at most one gate. Valid/ready pairs are used only inside the engine's
neighbourhood (ingress FIFO to ``pix_in_``, ``pix_out_`` to egress FIFO);
requests to the grid use credits.

=================== ===== ====== =============================================
Port                Dir   Width  Function
=================== ===== ====== =============================================
core_clk            in    1      core clock
core_rst_n          in    1      core logic reset (already synchronized)
scan_en             in    1      scan shift enable
test_mode           in    1      test mode
scan_in             in    2      scan chain inputs
scan_out            out   2      scan chain outputs
stripe_id           in    2      tied to k at the top
pix_in_valid        in    1      pixel valid
pix_in_ready        out   1      pixel accepted
pix_in_data         in    20     linear luma
pix_in_first        in    1      first pixel of the frame
pix_in_last         in    1      unused by the engine beyond the protocol
pix_out_valid       out   1      output valid
pix_out_ready       in    1      output accepted
pix_out_luma        out   12     tone-mapped luma
pix_out_gain        out   10     chroma gain, s4.5
pix_out_first       out   1      first output pixel of the frame
pix_out_last        out   1      last output pixel of a line
cfg_valid           in    1      register write strobe for this engine
cfg_addr            in    8      register address
cfg_data            in    20     register value
frame_release       in    1      one-cycle pulse, start of a frame
frame_splat_done    out   1      level, every flush of the frame committed
frame_out_done      out   1      level, last pixel of the frame accepted
splat_valid         out   1      one grid update
splat_cell          out   10     cell {x[3:0], y[2:0], z[2:0]}
splat_sum           out   24     sum of log codes
splat_count         out   8      number of samples
splat_credit        in    1      one update credit returned
slice_valid         out   1      one slice fetch
slice_cell          out   10     cell {x, y, z}
slice_credit        in    1      one fetch credit returned
slice_resp_valid    in    1      one fetched value
slice_resp_cell     in    10     the cell it belongs to
slice_resp_value    in    16     normalized log code of the cell
=================== ===== ====== =============================================

An engine starts with 8 splat credits and 8 slice credits after reset. It
sends a request only while it holds a credit, and the top returns one credit
for each request when that request leaves the bank section's queue. The
engine accepts every ``slice_resp_valid`` beat in the cycle it arrives.
``frame_splat_done`` and ``frame_out_done`` fall in the cycle after
``frame_release``.

6. Reset of one domain
======================

A reset of either domain aborts the frame in progress. What each port shows
is given below, for the reset asserted and for the cycles after release.

6.1 Core reset alone
--------------------

The fabric side sees ``core_rst_n`` through a first flop that the port
clears at once, whatever the width of its pulse, and two more stages of
``fabric_clk``. The core reset then takes the steps below, counted in rising
``fabric_clk`` edges after ``core_rst_n`` falls. Every stream port changes
only on a ``fabric_clk`` edge.

======================= =======================================================
Edge                    Ports and core logic
======================= =======================================================
2nd (3rd when the fall  Every ``rdK_axis_tready`` falls and each write stream
lands within a flop's   loads no new beat. Beats that a read port takes up to
setup time of an edge)  this edge belong to the aborted traffic and are
                        dropped.
next edge               All core logic enters reset: engines, arbiter,
                        sequencer, decoder and the core side of every FIFO.
                        ``status_cfg_errors`` reads 0 from just after this
                        edge.
======================= =======================================================

- The fabric side releases the core logic at the fourth ``fabric_clk`` edge
  after ``core_rst_n`` rises, or later if it has not yet seen the core logic
  in reset through its synchronizer, so a pulse of any width resets the whole
  core. The core logic leaves reset at the second ``core_clk`` edge after the
  fabric side releases it.
- Every ``rdK_axis_tready`` stays low, with the fabric side of every FIFO
  held empty, until the second ``fabric_clk`` edge after the core logic
  leaves reset. No read beat is taken while the core logic is in reset.
- Up to the edge at which ``tready`` falls, a write stream may go on
  presenting the next beats of its frame, in order. A beat on show at that
  edge stays, unchanged, until ``tready`` takes it. After that beat, or at
  once when none is on show, the stream presents nothing until the first
  pixel of a new frame. The write DMA therefore sees a truncated frame and
  no protocol violation.
- A ``core_rst_n`` pulse that spans at least three rising ``fabric_clk``
  edges (22.6 ns at 133 MHz) ends after ``tready`` has fallen, so a read beat
  offered from the first fabric cycle after its rise waits for ``tready`` and
  is the first beat of the new traffic. A shorter pulse can end while
  ``tready`` is still high, and the beats taken before ``tready`` falls are
  dropped. After such a pulse the read DMA must offer new traffic only after
  the third rising ``fabric_clk`` edge after the fall, when ``tready`` is low
  whatever the width. A low ``tready`` seen earlier is no sign of the reset,
  because a full ingress FIFO also holds it low.
- After release the sequencer initializes the grid (section 7) and the
  decoder drops every stream-0 beat until a packet's first word, while engines
  1 to 3 drop beats until a first pixel. The frame then starts as in section
  7.3.

6.2 Fabric reset alone
----------------------

- The fabric side of every FIFO and every stream port is reset at once:
  ``rdK_axis_tready`` and ``wrK_axis_tvalid`` are low while ``fabric_rst_n``
  is low and until its synchronized release.
- The fabric reset port also resets all core logic at once, whatever the
  width of its pulse, and ``status_cfg_errors`` reads 0 at once. The fabric
  side releases the core logic at the third ``fabric_clk`` edge after its own
  release, and the core logic leaves reset at the second ``core_clk`` edge
  after that. ``tready`` stays low until the second
  ``fabric_clk`` edge after the core logic leaves reset. A reset of either
  domain therefore restarts the core from grid initialization.

6.3 First cycle after a reset
-----------------------------

A read beat presented in the first fabric cycle in which ``tready`` is high
again is accepted and is the first beat of the new traffic. Beats presented
earlier are not accepted, apart from the beats that a core reset's read
ports take before ``tready`` falls, which belong to the aborted traffic
(section 6.1). After a ``core_rst_n`` pulse of at least three
``fabric_clk`` edges, a beat offered in the first fabric cycle after the
pulse is therefore the first of the new traffic. No port accepts a transfer
while the logic behind it is in reset.

7. Frame sequence and shared resources
======================================

7.1 Frame boundary
------------------

A frame boundary runs four steps in order.

1. Every engine has taken its last input line, produced its drain lines and
   seen every splat flush of the frame committed (``frame_splat_done``).
2. The sequencer blurs and normalizes the splat buffer in place (at most
   2,048 cycles). Engines may still be sending the last output lines, which
   read the other buffer.
3. Once every engine shows ``frame_out_done``, the old slice buffer is
   cleared and the parities swap.
4. The decoder reads the packet that waits on stream 0 and writes it into the
   engines. If height, any stripe's width, aprons or first column, or any grid
   step differs from the last frame released since the reset, or this is the
   first frame after a reset, the sequencer writes the bin centres into the
   current slice buffer. A packet whose frame is rejected or dropped changes
   nothing in this comparison.
   The engines are then released together, once the frame numbers agree
   (section 7.3).

7.2 Grid initialization
-----------------------

After every reset, and before the first frame, the sequencer writes zeros into
the splat buffer and bin centres into the slice buffer (256 cycles on every
pair), using the reset values of the grid steps. Because the first frame after
a reset always rewrites the bin centres in step 4, its base is the bin centres
of its own grid scale.

7.3 Frame-number alignment
--------------------------

At step 4 the top holds each of streams 1 to 3 at a first pixel, dropping
every earlier beat, and compares the frame numbers. Number b is newer than a
when (b - a) mod 4 is 1 or 2. If any of streams 1 to 3 is newer than the
packet, stream 0 drops its frame and the decoder waits for the next packet.
Otherwise every stream older than the packet drops beats up to its next first
pixel. The engines are released when all four numbers agree. This keeps the
stripes of one output frame from one input frame after a reset near a frame
boundary.

A first pixel that stream 0 drops while it seeks a packet (after a rejected
packet, after dropping its frame, or with no packet sent) belongs to a frame
that is never released. Streams 1 to 3 then drop that frame too: each drops
a held first pixel of it or of the frame before, with the beats that follow
up to its next first pixel, until it holds a newer first pixel or the next
packet is accepted. A packet sent again with the same number after a
rejection keeps its frame, since stream 0 has not yet dropped that frame's
first pixel.

The rule needs the read DMA to keep the next frame start of every stream
within one frame of the others, also across a reset. A frame that the read
DMA sends on stream 0 alone counts as started on every stream. Two-bit numbers cannot
order streams that are two or more frames apart: with stream 0 two frames
ahead, stripes four frames apart would be released together.

7.4 Requests that meet on one resource
--------------------------------------

The outcome wherever requests can meet on one address or resource is listed
below.

=============================================== =============================
Case                                            Outcome
=============================================== =============================
Two updates to one cell in consecutive cycles   Both are applied. The second
at one pair                                     issues no read and is folded
                                                into the first's write.
Two updates to one cell two cycles apart        Both are applied. The second
                                                reads after the first's write.
Updates to one cell alternating with another    All are applied, in the order
cell                                            granted.
A slice read and an update read at one pair in  The slice read takes port B.
one cycle                                       The update waits. It is not
                                                dropped.
Four engines at one pair in one cycle           One is granted. Engines are
                                                served round robin, slice
                                                reads before updates.
Slice read of a cell with an update in flight   Cannot happen. Slice reads
                                                use the other parity.
Configuration packet during a frame             Held on stream 0 until step
                                                4. Words that arrive while
                                                engine 0 expects pixels are
                                                dropped and counted.
Reset of either domain mid-frame                Section 6.
Access in the first cycle after a reset         Section 6.3.
=============================================== =============================

The order of updates from different engines to one cell is free, since
addition commutes. The order of responses to one engine's slice fetches is
free too, since each response carries its cell.

7.5 Slice fetch latency
-----------------------

Without contention a slice fetch takes at most 7 core cycles from the
engine's request register (``slice_valid``) to the engine's response register
(the register that captures ``slice_resp_value``). The top asserts this for
every engine and pair in simulation.
