..
   ===========================================================================
   verification.rst  Verification plan of Portolan-TMO
   ===========================================================================

==================================
Portolan-TMO verification plan
==================================

Portolan-TMO is verified against a bit-accurate reference model, which was
written from the specification and the interface document before the RTL and
without reading it. The model (``model/portolan_model.py``, Python 3.11 with
NumPy) computes every output beat of the block from the beats fed to its four
read streams. A generator (``model/make_cases.py``) writes the test cases in
``tests/cases``, and the self-checking testbench feeds each case to the RTL
and compares the write streams and the error count with the expectations
that the case carries. Each of the two programs runs in about one second.

1. Reference model
==================

1.1 Pixel path and grid
-----------------------

The model has one function for each step of the Portolan-TMO specification,
sections 4 and 5. Each works on whole frames as integer arrays and follows
the text of the specification, including its rounding, clamping and bit
widths. The functions are listed below.

======================= ======================================================
Function                Step (Portolan-TMO specification)
======================= ======================================================
``log_convert``         log conversion, section 4.1
``level1_gaussian``     level-1 Gaussian with clamped coordinates, section 4.2
``expand``              expansion and Laplacian, section 4.3
``splat``               cell sums and counts of one engine, section 4.4
``blur_normalize``      three blur passes and the division, section 5.4
``bin_centres``         centre(z) of every cell, section 5.4
``slice_base``          trilinear slice with the six-column cache, section 4.5
``tone_blend``          tone curve and blend, section 4.6
``output_pixel``        luma and chroma gain, section 4.7
``Grid``                four bank pairs, two frame buffers, parity, clear and
                        initialization, sections 5.1 and 5.5
``Block``               decoder, frame-number alignment and frame sequence,
                        Portolan-TMO interface, sections 3, 6 and 7
======================= ======================================================

The grid is held as the eight bank images. A cell is stored in pair z[1:0]
at address {parity, x, y, z[2]}, so a swap of parity, a missed clear or a
bin-centre write into the wrong buffer changes the values that the next frame
slices. The model stops with an error when a splat flush exceeds its 24-bit
sum or 8-bit count, or when a sum or count word exceeds 32 bits at any pass
of the blur.

1.2 Frame sequence
------------------

The model splits a case at every reset into segments and runs each segment
from the reset state: error count zero, parity zero, splat buffer zero and
bin centres of the reset grid steps in the slice buffer. Within a segment it
follows the interface document, sections 6 and 7. The decoder drops beats up
to a packet's first word and checks the packet. Streams 1 to 3 are held at a
first pixel and compared with the packet's frame number. The engines then
take their pixels, the splats of the four engines are summed, and the blur,
clear and parity swap prepare the grid for the next frame. Output is recorded
for every engine that received all the pixels of a released frame.

1.3 Readings where the documents are silent
-------------------------------------------

The model settles the points below, which the specification and the
interface document leave open. The RTL must agree with them, or the case
that depends on the point fails.

============================ ================================================
Point                        Reading in the model
============================ ================================================
End of a packet              A packet ends at ``tlast``, at its last expected
                             word (22 + N words) or at a beat that is not a
                             continuation word. A word with ``tuser[1:0]`` =
                             2'b11 always starts a new packet and rejects the
                             open one. A beat without ``tuser[1]`` inside a
                             packet rejects it and is dropped.
Counting                     A rejected packet counts one. A stray packet
                             beat counts one only while engine 0 expects
                             pixels. Beats dropped while the decoder waits
                             for a first word (the rest of a rejected packet,
                             stream 0's dropped frame, beats after a reset)
                             are not counted.
Packet beats on streams 1    Dropped and not counted. No case sends one.
to 3
Bin centres                  Decided when a packet is accepted, by comparing
                             it with the last accepted packet, including one
                             whose frame stream 0 then drops, and forced for
                             the first accepted packet after a reset. This
                             follows the Portolan-TMO protocol models,
                             section 3.5.
Partly fed frame             An engine that received all its pixels completes
                             its output frame while another engine still
                             waits for pixels when the reset comes.
Mid grey                     0.18 of full scale, 188,743.
============================ ================================================

1.4 Self-checks
---------------

Three checks guard the model itself. First, ``make_cases.py`` recomputes the
pixel path, the splat and the blur of four odd-sized frames pixel by pixel in
plain integer arithmetic and requires the array code to agree at every
intermediate value (expansion, base, tone code and output word). Second,
each case is checked for what it must show (section 3.2). Third, the model's
command line compares the expectations in a case file with its own and fails
on any difference:

::

    python3 model/make_cases.py
    python3 model/portolan_model.py tests/cases/*.case --package rtl/portolan_pkg.sv

Each check was seen to fail on a bad input. The scalar check failed on a
model whose interpolation rounded with 127 instead of 128. The command line
failed on a case with one CRC changed, with an error count changed, with one
``expect_frames`` line removed and with ``entries`` differing from the
package. The per-case checks failed on models without the bin-centre rule,
without the frame-number rule and without saturation of the error count.
``--print`` lists the expectations instead of checking them, and ``--dump``
writes every expected output beat of one case, for tracing a failing line.

2. Case format
==============

2.1 Items
---------

A case is a text file with one item a line, in which ``#`` starts a comment.
The items of each stream are fed in file order and independently of the other
streams, except at a reset line, which is a barrier for all of them. The
items are listed below.

============================================== ===============================
Item                                           Meaning
============================================== ===============================
``entries N``                                  ``TONE_CURVE_ENTRIES`` that the
                                               case was generated for. It is
                                               the first item, and the run
                                               fails when the package
                                               differs.
``packet FN W0 W1 ... Wn``                     A configuration packet on
                                               stream 0 (hex words). The
                                               first word has ``tuser`` =
                                               {FN, 2'b11}, the others {FN,
                                               2'b10}, and the last has
                                               ``tlast``.
``frame K FN IN_WIDTH HEIGHT FIRST_COLUMN``    Stream K sends IN_WIDTH x
``PATTERN PARAM SEED``                         HEIGHT pixel beats in raster
                                               order. The first has ``tuser``
                                               = {FN, 2'b01}, the others {FN,
                                               2'b00}, and the last beat of
                                               each line has ``tlast``.
``beat K TDATA TUSER TLAST``                   One raw beat on stream K (hex,
                                               hex, 0 or 1).
``reset core|fabric DELAY LENGTH``             Barrier. Once every stream has
                                               sent every earlier item, the
                                               bench waits DELAY core cycles,
                                               asserts the reset for LENGTH
                                               cycles of its own clock and
                                               continues with the next items
                                               from the first fabric cycle in
                                               which ``tready`` is high again.
``expect K SEGMENT FRAME LINE BEATS CRC``      On write stream K, in segment
                                               SEGMENT, output frame FRAME
                                               (from 0) has BEATS beats on
                                               line LINE with the given
                                               CRC-32.
``expect_errors SEGMENT VALUE``                ``status_cfg_errors`` at the
                                               end of the segment.
``expect_frames K SEGMENT COUNT``              Complete output frames on
                                               stream K in the segment.
============================================== ===============================

Segments are counted from 0 before the first reset and go up by one at every
reset. Frame numbers are modulo 4. An output frame starts with the first
write beat that has ``tuser`` set after the reset's release, and beats
presented while the reset is asserted are checked for protocol only.

The CRC is the IEEE CRC-32 (reflected, polynomial 0xEDB88320, initial value
and final XOR 0xFFFFFFFF) over three bytes a beat, least significant first,
of the 24-bit value {``tuser``, ``tlast``, ``tdata[21:0]``}.

2.2 Patterns
------------

A pixel depends only on its frame column X = FIRST_COLUMN + c and its row
Y = r, so the apron pixels of a stripe equal the neighbouring stripe's. All
arithmetic is 32-bit unsigned, with

::

    hash(v): v = (v ^ (v >> 16)) * 0x7feb352d
             v = (v ^ (v >> 15)) * 0x846ca68b
             v = v ^ (v >> 16)
    key    = X | (Y << 12) | ((SEED & 255) << 24)

The six patterns are listed below, with h = hash(key).

======= ========= ===========================================================
Pattern Name      Pixel value
======= ========= ===========================================================
0       flat      PARAM & 0xFFFFF
1       ramp      (X * PARAM + Y * 64) & 0xFFFFF
2       noise     h >> 12
3       hdr       (h >> 12) >> ((h >> 8) & 15)
4       scene     min(0xFFFFF, ((X * Y * PARAM) >> 8) + (h >> 22))
5       clipped   0xFFFFF if (h >> 28) >= 12, otherwise h >> 22
======= ========= ===========================================================

2.3 Resets
----------

Because the bench sends nothing between the barrier and the release, the
frame on which the block restarts follows from the items after the reset
alone. The delay places the reset in the intended phase. A reset mid-line or
mid-packet follows a frame or packet cut short in the case itself, so the
block waits for beats that never come and the delay only has to cover the
pipeline. A reset during the blur follows a complete frame. Its delay of 800
core cycles is an estimate. The last of the four drain lines of a 96-cycle
line ends about 400 cycles after the last input beat, and the blur then takes
up to 2,048 cycles. The model cannot check where the reset lands.

A segment that ends in a reset expects only the frames that end before it.
This assumes that the write streams take every finished frame within the
delay. The bench must therefore not hold ``wrK_axis_tready`` low for long in
the delay before a reset. Backpressure for the held write beat (design
review, D7) belongs to the cut frame, whose output is not expected.

3. Cases
========

3.1 Case list
-------------

Ten cases are generated. Frames are kept small, except in ``workload`` and
``same_cell``, so that a simulation of the whole block runs each case in a
few seconds. The small frames are 192 columns wide (four stripes of 48
output columns, 16 apron columns on inner edges) and 16 lines high. The
cases are listed below.

============== =============================== ===============================
Case           Traffic                         Purpose
============== =============================== ===============================
workload       3 frames, 3840 x 40, stripes of Sustained traffic at full
               992, 1,024, 1,024 and 992       stripe width. Frames 1 and 2
               columns, 240-column cells,      slice a blurred grid, the
               scene pattern, a curve that     tone curve compresses
               lifts shadows and compresses    highlights and lifts shadows,
               highlights                      the last level-1 row reaches
                                               grid row 1.
flat           4 frames, flat at full scale    Blur words with large sums in
               (0xFFFFF) twice, then at mid    one cell (240 x 270 cells, the
               grey twice                      largest allowed).
hdr            4 frames, hdr and clipped       Deep shadows and clipped
               patterns, detail gain 2.0 with  highlights. The chroma gain
               a curve below white, then 0.09  reaches +511 and -38, curve
               with a curve above 24,575       entries above 24,575.
same_cell      3 frames, 512 x 48, all four    Every engine updates the same
               stripes at column 0, 32-column  cells in the same cycles.
               cells, hdr pattern with equal   Equal seeds give identical
               seeds, then four seeds, then    flushes from four engines,
               equal seeds                     four seeds give alternating
                                               and nearby updates. Output
                                               beyond the sixth grid column
                                               uses the slice cache clamp.
reset_core     4 segments, core resets         A frame cut mid-line, a packet
               mid-line, mid-packet and during cut mid-packet and a reset
               the blur                        during the blur, each followed
                                               by a frame start. The first
                                               frame after each reset uses
                                               bin centres.
reset_fabric   as reset_core, fabric resets    The same with a fabric reset.
frame_skew     3 segments                      Stream 0 stopped in frame 1
                                               while streams 1 to 3 have
                                               started frame 2, then a core
                                               reset. After it stream 0 drops
                                               frame 2 and all restart on
                                               frame 3. Then streams 1 and 3
                                               one frame behind, and streams
                                               1 to 3 skipping a frame whose
                                               packet changes the grid scale.
packet_cut     2 segments                      A core reset with a packet
                                               half sent. The rest, sent
                                               after the reset, is dropped
                                               without an error.
scale_change   8 frames                        x and z steps, then height,
                                               then a z step of 1 change
                                               between frames. The packet
                                               follows the previous frame's
                                               last pixels. A change of curve
                                               and gain alone keeps the
                                               blurred grid.
bad_packets    2 segments, 26 frames           22 rejected packets, each
                                               followed by a good packet and
                                               a frame, and 243 stray packet
                                               beats in one frame, so the
                                               count saturates at 255. After
                                               a reset one more rejected
                                               packet counts 1.
============== =============================== ===============================

The rejected packets of ``bad_packets`` are of two kinds. Seven break the
framing: a length field one short with the packet one word short, a length
field one long with the packet one word long, a packet cut to three fifths
with ``tlast`` on its last word, ``tlast`` on the middle word as well as the
last, ``tlast`` missing, a word without ``tuser[1]``, and half a packet
without ``tlast`` followed at once by the good packet. Fifteen have correct
framing and a bad field: the sync code, height 15 and 2,161, ``in_width`` 63
and 1,025, an odd ``apron_left``, ``apron_right`` 34, an odd
``first_column``, an output width of 8, ``grid_x_step`` 4,368,
``grid_y_step`` 3,883, ``grid_z_step`` 0, and high bits set in the height,
the detail gain and one curve entry. Every rejected packet carries a
different grid scale, curve and gain from the good one, so a rejected packet
that took effect would change the output.

3.2 What each case must show
----------------------------

``make_cases.py`` fails when a case does not show its purpose in the model.
It checks the number of output frames of every stream in every segment, the
error count of every segment, and which frames slice bin centres. In
addition it requires that frames 1 and 2 of ``workload`` slice a grid other
than bin centres and give output different from bin centres, that the
blurred value of the flat cell lies within 64 codes of the flat frame's log
code, that ``hdr`` reaches a gain of +511 and a negative gain, that
``same_cell`` gives identical output on all streams exactly for the frames
with equal seeds, that ``frame_skew`` restarts on frames 3 and 1 and
releases the frame after a dropped one with bin centres, and that
``bad_packets`` rejects every bad packet and counts every stray beat.

4. Coverage of the design review
================================

Each finding of the Portolan-TMO design review that a case covers is listed
below with what the bench compares. D8 and D9 concern the floorplan and area
and are covered by the flow's checks, and D10 by the slice-latency assertion
of the RTL, which runs in every case.

======= ===================== ================================================
Finding Case                  Compared with the model
======= ===================== ================================================
D1      flat                  Every line of four flat frames, two of them
                              slicing the blurred flat grid. The model's
                              largest blur sum in this case is 31,457,280.
D2      hdr                   Every line, with chroma gains from -38 to +511
                              and luma from 1 to 4,094.
D3      same_cell             Every line of the second and third frames,
                              whose base depends on the summed updates of
                              four engines to the same cells.
D4      reset_core,           The first frame after each reset, which must
        reset_fabric          slice bin centres of its own grid scale.
D5      every case with more  Every line of frames after the first, whose
        than one frame        base includes the flushes of the previous
                              frame's last level-1 row.
D6      reset_fabric          Restart after a fabric reset mid-line,
                              mid-packet and during the blur.
D7      reset_core            A frame cut by a core reset, checked for
                              protocol, then a new frame.
D11     scale_change          Frames after each change of grid scale or
                              height, and the frame after a change of curve
                              and gain only.
R1      frame_skew            Segments 1 and 2, restarting on the frame that
                              all four streams share.
R2      packet_cut            Segment 1, with the rest of the cut packet
                              dropped and no error counted.
R3      reset_core            The bench's protocol checks on ``tready`` and
                              the write streams at three core resets. The
                              model gives only the restart.
R4      scale_change,         Bin centres of the new grid scale for packets
        every case            that follow the previous frame's last pixels,
                              and for the first frame of every segment, whose
                              z step is never the reset value of 205.
======= ===================== ================================================

5. Figures
==========

The figures below were printed by ``python3 model/make_cases.py`` with
``TONE_CURVE_ENTRIES`` at 32. Cycle counts are the generator's estimate of
core cycles of traffic (each line of the widest stripe plus 16 cycles, four
drain lines, 2,560 cycles a frame boundary, and the reset delays), not a
measurement. The sizes, segments, frames and error counts are listed below,
with output frames given per stream, and segments separated by a slash or
a comma.

============== ======= ======== =============================== ======= ========
Case           Bytes   Segments Output frames                   Errors  Cycles
============== ======= ======== =============================== ======= ========
workload        15,537        1 3,3,3,3                         0        145,122
flat             9,190        1 4,4,4,4                         0         18,136
hdr              9,111        1 4,4,4,4                         0         18,136
same_cell       18,249        1 3,3,3,3                         0         90,210
reset_core      17,100        4 1,1,1,1/1,1,1,1/2,2,2,2/2,2,2,2 0,0,0,0   33,123
reset_fabric    17,110        4 1,1,1,1/1,1,1,1/2,2,2,2/2,2,2,2 0,0,0,0   33,123
frame_skew      18,437        3 1,2,2,2/2,2,2,2/3,3,3,3         0,0,0     51,942
packet_cut       8,138        2 1,1,1,1/2,2,2,2                 0,0       14,322
scale_change    19,699        1 8,8,8,8                         0         37,424
bad_packets     75,879        2 24,24,24,24/2,2,2,2             255,1    124,130
============== ======= ======== =============================== ======= ========

The ten files hold 211,000 bytes together. The grid and output figures of
the same run follow. The first CRC is that of line 0 of the first output
frame on stream 0. Flushes are the most of any engine in one frame, and the
flush and blur columns give the largest word of any frame.

============== ========= ======= ========= ========== ====== ============ ==========
Case           First CRC Flushes Flush sum Blur sum   Blur   Luma         Gain
                                                      count
============== ========= ======= ========= ========== ====== ============ ==========
workload       f13ddb37      151 4,807,510 54,421,227 29,696 1 to 4,094   8 to 256
flat           181be1b6        8   983,040 31,457,280  6,144 666 to 3,703 -5 to 32
hdr            324771bd       55   273,629  1,597,360  1,504 1 to 4,094   -38 to 511
same_cell      9954ac27    1,207   377,798 14,205,300 15,652 1 to 4,094   0 to 256
reset_core     7166c189       50   897,781  6,006,738  2,892 1 to 4,094   0 to 298
reset_fabric   4856f12b       44   897,785  6,007,267  2,892 1 to 4,094   0 to 298
frame_skew     98f03e8b       38   626,558  4,128,247  1,724 1 to 4,094   21 to 224
packet_cut     f398285c       37   626,556  4,127,452  1,720 1 to 4,094   21 to 205
scale_change   909065e5       38   922,004  8,391,507  3,880 1 to 4,094   -74 to 276
bad_packets    55c15fb8       39   626,559  4,127,999  1,728 1 to 4,094   21 to 256
============== ========= ======= ========= ========== ====== ============ ==========

6. Limits of the plan
=====================

The cases leave the following untested or rest on an assumption.

- Frames are at most 48 lines high, so only grid rows 0 and 1 are ever
  splatted, and the slice interpolates along y only in ``workload``,
  ``same_cell`` and the 20-line frames of ``scale_change``. The bottom lines
  of a full 2,160-line frame, which the design review names for D5, are not
  run.
- The placement of the reset during the blur and the drain of the last frame
  before a reset rest on the estimates of section 2.3.
- No case sends a packet beat on streams 1 to 3, and no case puts streams
  two frames apart, which the interface document, section 7.3, excludes from
  the read DMA's behaviour. The reading of ``newer`` for a difference of two
  is therefore not tested.
- The readings of section 1.3 are the model's. A decoder that counts the
  beats after a rejected packet's end, or that does not start a new packet on
  a first word, fails ``bad_packets`` without being wrong by the interface
  document.
- The scalar check of section 1.4 comes from the same reading of the
  specification as the model. It finds slips in the array code, not a
  misreading of the text.
- The output depends on the base B through T(B) - B (specification, section
  4.6), so an error of one code in the base is hidden wherever the curve's
  slope is close to one. The cases use curves of other slopes, but a base
  error confined to a few pixels can still go unseen.
