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
that the case carries. Each of the two programs runs in a few seconds.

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
follows the interface document, sections 3, 6 and 7. The decoder drops beats
up to a packet's first word and checks the packet, which includes the grid
bound: a packet is rejected when the last splatted column of any stripe or
the last level-1 row would lie beyond grid column 15 or grid row 7. Streams 1
to 3 are held at a first pixel and compared with the packet's frame number.
A first pixel that stream 0 drops while it seeks a packet marks its frame as
dropped on streams 1 to 3. Bin centres are written at release when the
frame's geometry differs from that of the last frame released since the
reset. The engines then take their pixels, the splats of the four engines
are summed, and the blur, clear and parity swap prepare the grid for the
next frame. Output is recorded for every engine that received all the pixels
of a released frame.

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
Stream 0 after a packet      Beats between a packet's last word and its
                             frame's first pixel are dropped and not counted
                             (interface document, section 3). No case sends
                             one.
Bin centres                  Decided at release, by comparing the frame's
                             geometry with that of the last frame released
                             since the reset, and forced for the first frame
                             after a reset (interface document, section
                             7.1). A packet whose frame is rejected or
                             dropped changes nothing. The sequencer writes
                             bin centres only for a frame that it releases,
                             never for a dropped packet.
Frame dropped on stream 0    A first pixel of frame n that stream 0 drops
                             while it seeks a packet (after a rejected
                             packet, after dropping its frame for a newer
                             one, or with no packet sent) marks frame n on
                             streams 1 to 3. Each drops a held first pixel
                             of frame n or n - 1, with the beats up to its
                             next first pixel, until it drops frame n or
                             holds a newer one. The next accepted packet
                             ends the mark. A rejected packet alone marks
                             nothing (interface document, section 7.3). The
                             model reads streams 1 to 3 ahead of stream 0,
                             so it refuses a case whose next accepted packet
                             is of frame n or n - 1, since its outcome would
                             depend on when the first pixels arrive.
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
For the rules on dropped frames, the grid bound and bin centres they
failed on copies of the model as committed, which marks a frame at a first
pixel that stream 0 drops. A copy that marks nothing gave 3 frames a stream
in ``reject_frames`` instead of 6, and ``skew_reject``, ``grid_run`` and
``grid_words`` failed too. A copy whose streams drop only the marked frame
and not the frame before it gave 5 in ``reject_frames``. Without the grid
bound ``grid_run`` stopped on a splat flush beyond its 8-bit count and
``grid_words`` gave no frame. A copy that compares bin centres with the last
accepted packet sliced bin centres after the dropped packet in
``frame_skew`` and ``dropped_packet``. A copy that marks the frame at a
rejected packet and at stream 0's dropped frame, instead of at a dropped
first pixel, refused ``bad_packets`` (a packet of frame 1 accepted while
frame 1 is marked) and gave the same expectations for the other fourteen
cases.
The command line reads the engine cases of section 4.4.1 as well, and
failed on an engine case with one flush sum changed and on one with the z
step of frame 0 changed (16 lines differ). ``--print`` lists the
expectations instead of checking them, and ``--dump`` writes every expected
output beat of one case, for tracing a failing line.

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
                                               The run's plusargs may replace
                                               the reset's timing, and the
                                               next items are then offered
                                               from the first fabric cycle
                                               after the release or from the
                                               reset's fall (section 4.1).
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
pipeline. A packet cut short is read only at step 4 of the frame boundary,
and the bench reaches the barrier only once its words are taken, so the reset
finds the decoder inside the packet. A reset during the blur follows a
complete frame. Its delay of 800 core cycles is an estimate. The last of the
four drain lines of a 96-cycle line ends about 400 cycles after the last input
beat, and the blur then takes up to 2,048 cycles. Every reset that follows a
complete frame therefore has a delay of 800 cycles or more. The model cannot
check where the reset lands.

A segment that ends in a reset expects the frames that end before it and,
of a frame that the reset cuts, the output lines whose input is complete.
Output row r leaves while input row r + 4 is taken and depends on no later
row (Portolan-TMO specification, section 4.8), so with R whole input lines
in, rows 0 to R - 5 are listed. The sink counts such a frame as complete
once its listed lines are out. This assumes that the write streams take
every finished line within the delay. The bench therefore holds ``wrK_axis_tready`` low before a reset only
in two cases: in the last two core cycles of the delay, and on a stream that
has sent its part of the segment and put out every listed line. The second
keeps the output of a frame cut by the reset in the egress FIFO, so that a
write beat is still presented when the reset comes (design review, D7). In
the runs of section 4.1 this happens on stream 0 at the mid-line resets of
``reset_core`` and ``reset_fabric`` and at the first reset of
``frame_skew``.

A reset given a width in picoseconds falls a set time after a rising edge of
``core_clk`` or ``fabric_clk``. After a core edge the bench waits for one
whose next fabric edge follows within a given window, so that a pulse
shorter than a fabric cycle falls and rises between the two edges. The delay
then covers a few more core cycles, while the write DMA already holds
``tready`` low. Such a reset still follows all of its segment's items, so the
read streams are idle when it falls. At a mid-line reset the engines wait
inside a line, and at a mid-packet reset the decoder waits inside a packet.

A core reset alone reaches the stream ports only at rising ``fabric_clk``
edges. Every ``rdK_axis_tready`` falls at the second edge after the fall, or
at the third when the fall meets a flop's setup window, and the core logic
enters reset at the edge after that. Up to that edge a read port may still
take beats, which belong to the aborted traffic and are dropped, and a
write stream may still load beats of the cut frame. The read DMA of the
bench therefore offers the next segment after a core reset only once a
stream has seen its own ``tready`` low at a fabric edge after the fall,
unless the reset was held low across three or more rising fabric edges; such
a reset ends after ``tready`` has fallen, and the next segment is offered
from the first fabric edge after the rise. A fabric reset stops every port
at once, and the next segment is offered at its release as before.

In ``reset_send`` the write DMA holds back the cut frame's output as above
and takes it again from the fabric edge that the reset's fall follows, with
``tready`` high on every stream. Every write stream is then sending the cut
frame, every read port is ready and the read DMA has stopped offering when
``core_rst_n`` falls, 1.5 to 6 ns before the next fabric edge. The cut frame
stops 8 pixels before the end of input line 6, so output line 2 is all but
out and every stream still has beats of it to send. The frame after the
reset must come out whole.

3. Cases
========

3.1 Case list
-------------

Sixteen cases of the whole block are generated, and six cases of the engine
alone, which section 4.4.1 lists. Frames are kept small, except in ``workload``,
``same_cell``, the first frame of ``reset_core``, the two tall frames of
``scale_change``, stripe 0 of ``grid_run`` and the frames of 256 and 258
lines of ``grid_words``, so that a simulation of the whole block runs each
case in a few seconds. The small frames are 192 columns wide (four stripes of 48
output columns, 16 apron columns on inner edges) and 16 lines high. The
cases are listed below.

============== =============================== ===============================
Case           Traffic                         Purpose
============== =============================== ===============================
workload       2 frames, 3840 x 34, stripes of Sustained traffic at full
               992, 1,024, 1,024 and 992       stripe width. Frame 1 slices
               columns, 240-column cells,      the blurred grid of frame 0,
               scene pattern, a curve that     the tone curve compresses
               lifts shadows and compresses    highlights and lifts shadows,
               highlights                      the last level-1 row reaches
                                               grid row 1. The first output
                                               pixel of frame 1 closes the
                                               throughput window.
flat           4 frames, flat at full scale    Blur words with large sums in
               (0xFFFFF) twice, then at mid    one cell (240 x 270 cells, the
               grey twice                      largest allowed).
hdr            2 frames, clipped pattern with  Deep shadows and clipped
               detail gain 2.0 and a curve     highlights. The chroma gain
               below white, then hdr pattern   reaches +511 and -46, curve
               with 0.09 and a curve above     entries above 24,575.
               24,575
same_cell      3 frames, 256 x 16, all four    Every engine updates the same
               stripes at column 0, 32-column  cells in the same cycles.
               cells, hdr pattern with equal   Equal seeds give identical
               seeds, then four seeds, then    flushes from four engines,
               equal seeds                     four seeds give alternating
                                               and nearby updates. Output
                                               beyond the sixth grid column
                                               uses the slice cache clamp.
reset_core     4 segments, core resets         A frame cut mid-line, a packet
               mid-line, mid-packet and during cut mid-packet and a reset
               the blur. Segment 0 is a frame  during the blur, each followed
               of 514 lines on stripes of 64   by a frame start. The first
               columns (cells of 270 rows,     frame after each reset uses
               ramp pattern) and the same      bin centres. The cut frame
               frame cut in line 6             slices the grid of 514 lines,
                                               whose level-1 rows from 256
                                               and input rows from 512 on
                                               share grid row 1 with rows
                                               270 to 511, and its first two
                                               lines are compared.
reset_fabric   as reset_core, with the small   The same with a fabric reset.
               frame in segment 0
frame_skew     3 segments                      Stream 0 stopped in frame 1
                                               while streams 1 to 3 have
                                               started frame 2, then a core
                                               reset. After it stream 0 drops
                                               frame 2 and all restart on
                                               frame 3. Then streams 1 and 3
                                               one frame behind, and streams
                                               1 to 3 skipping a frame whose
                                               packet changes the grid scale.
                                               The frame after it slices the
                                               blurred grid.
packet_cut     2 segments                      A core reset with a packet
                                               half sent. The rest, sent
                                               after the reset, is dropped
                                               without an error, and the
                                               next packet starts a frame.
scale_change   10 frames, two of them 136      x and z steps, then the first
               lines high on stripes of 64     columns alone, then height and
               columns                         width, then a z step of 1
                                               change between frames. The
                                               packet follows the previous
                                               frame's last pixels. A change
                                               of curve and gain alone keeps
                                               the blurred grid. The second
                                               tall frame slices grid rows 0
                                               to 4 of a blurred grid and
                                               fetches new grid rows between
                                               lines.
bad_packets    2 segments, 6 frames            22 rejected packets in two
                                               groups, each followed by a
                                               good packet and a frame, and
                                               243 stray packet beats in one
                                               frame, so the count saturates
                                               at 255. After a reset one
                                               more rejected packet counts 1.
reject_frames  10 frames of 192 x 16           Frames 1 and 2 have a detail
                                               gain with bit 12 set and their
                                               pixels on every stream. Both
                                               are rejected and dropped on
                                               every stream, and frames 3, 0,
                                               1 and 2 come out, each from
                                               its own pixels. Then frame 3
                                               on streams 1 to 3 alone and a
                                               rejected frame 0, both
                                               dropped, and frame 1. The
                                               count is 3.
skew_reject    2 segments, 5 frames of 192 x   A core reset while streams 2
               16                              and 3 have taken the first
                                               pixels of frame 1 and stream 1
                                               has not. After it stream 0
                                               drops frame 1, stream 1 drops
                                               it too, frame 2 is rejected
                                               and dropped on every stream,
                                               and frames 3 and 0 come out.
grid_run       4 frames of 16 lines, no        Frames 0 and 1 (stripe 0 of
               aprons, grid steps of 32,768    992 columns from column 0,
                                               stripe 3 of 64 from column
                                               480) put 256 samples of one
                                               level-1 row into grid column
                                               15 and are rejected. Frames 2
                                               and 3 (stripes of 64 columns,
                                               the last from column 448) end
                                               exactly in grid column 15 and
                                               come out, frame 3 slicing it.
grid_words     3 frames, grid steps of 32,768  Frame 0 (four stripes of 510
                                               columns at column 480, 440
                                               lines) would put 4 x 255 x
                                               108 samples into cell (15, 7,
                                               7) and is rejected. Only two
                                               of its lines are sent, because
                                               the block drops a frame at one
                                               beat a cycle. Frame 1 (258
                                               lines of 64 columns) lies
                                               beyond grid row 7 alone and is
                                               rejected. Frame 2 (256 lines)
                                               ends exactly in grid row 7 and
                                               comes out.
dropped_packet 3 frames of 192 x 16            Frame 1, 4 lines taller with
                                               z step 600, is sent on stream
                                               0 alone and dropped for frame
                                               2, which has the geometry of
                                               frame 0 and slices its blurred
                                               grid.
reset_send     2 segments, 3 frames of 192 x   A core reset while every write
               16, the second cut 8 pixels     stream sends the cut frame's
               before the end of line 6        output and every read port is
                                               ready. The frame after the
                                               reset comes out whole, on bin
                                               centres.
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
the detail gain and one curve entry. The seven framing errors form one
group, and the fifteen field errors the other. Every
rejected packet carries a different grid scale, curve and gain from the good
one. A rejected packet that took effect would be released with the group's
frame, because the decoder then drops every later packet word up to the
frame's first pixel, and the output would change.

3.2 What each case must show
----------------------------

``make_cases.py`` fails when a case does not show its purpose in the model.
It checks the number of output frames of every stream in every segment, the
error count of every segment, and which frames slice bin centres. In
addition it requires that frame 1 of ``workload`` slices a grid other than
bin centres and gives output different from bin centres, that the
blurred value of the flat cell lies within 64 codes of the flat frame's log
code, that ``hdr`` reaches a gain of +511 and a negative gain, that
``same_cell`` gives identical output on all streams exactly for the frames
with equal seeds, that the frame cut by the first reset of ``reset_core``
follows the 514-line frame, slices its blurred grid and has two listed lines
on every stream (``reset_fabric`` likewise after its small frame), that
``frame_skew`` restarts on frames 3 and 1 and
releases the frame after a dropped one on the blurred grid, that
``bad_packets`` rejects every bad packet and counts every stray beat, and
that ``reset_send`` has one complete frame in each segment, no error, bin
centres after the reset and two listed lines of the cut frame on every
stream. The check on the cut frame's listed lines failed on a copy of the
generator that cut the frame of ``reset_core`` after five lines.

For the cases of rejected frames, the grid bound and dropped packets it
requires that every stream of every frame that ``reject_frames`` and
``skew_reject`` release takes its pixels from its own frame item of that
frame (seeds 131, 134 to 137 and 140, and 144 and 145),
with frame numbers 0, 3, 0, 1, 2, 1 and 3, 0, and that streams 2 and 3 start
segment 1 of ``skew_reject`` a frame ahead of stream 1. In ``grid_run`` and
``grid_words`` every packet that passes the field checks but lies beyond the
grid must be rejected and counted, and every other one released. The
released frames must reach grid column 15, and in ``grid_words`` grid row 7,
with their last splatted sample. The rejected packets must need the bound:
``grid_run``'s stripe 0 would give a run of 256 samples in one level-1 row,
and ``grid_words``' first frame would sum more than 2^32 - 1 into cell (15,
7, 7), while its second frame lies beyond grid row 7 in y alone. Frame 3 of
``grid_run`` must slice a grid column 15 other than bin centres. In
``dropped_packet`` the dropped packet must differ in geometry from frames 0
and 2, which are equal, and frame 2 must slice the blurred grid.

4. Testbench
============

4.1 Runs
--------

The self-checking testbench (``tb/portolan_tmo_tb.sv``) holds the whole block
as ``dut``, with a source and a sink on every stream. It is built once with
Verilator and runs a case for each set of plusargs. A source leaves a gap of 1
to 4 fabric cycles before a beat with the gap percentage as its chance, and
one in fifty of those gaps grows by up to 95 cycles. A sink drops ``tready`` for a cycle
with the stall percentage as its chance. Both draw from a private generator
seeded by ``+seed``, and the seed also sets the phase of ``fabric_clk``
against ``core_clk``. With ``+end_hold=N`` the sink of stream k holds
``tready`` low for N fabric cycles from the first beat of the second-to-last
line of frame k of every segment. The engine has then sent its last splat,
so the blur runs while that engine alone still has output to send.

Seven plusargs set the timing of every reset of a run and the DMAs'
behaviour around it. ``+reset_edge`` (``core`` or ``fabric``),
``+reset_offset_ps`` and ``+reset_width_ps`` place the fall that many
picoseconds after a rising edge of the named clock and hold the reset for
that width, in place of the case's cycle count. With ``+reset_edge=core``,
``+fabric_lead_min_ps`` and ``+fabric_lead_max_ps`` bound the time from that
core edge to the next fabric edge, and the offset and width together must be
less than the minimum. With ``+offer=fall`` the read DMA presents the next
segment's beats from the reset's fall, after a core reset once the stream
has seen its ``tready`` low (section 2.3). With the default
``+offer=release`` it presents them from the release, and after a core reset
held low across fewer than three rising fabric edges also only once it has
seen ``tready`` low. With ``+write_in_reset=take`` the write DMA takes beats
again from the fall instead of holding ``tready`` low until after the
release. With ``+write_in_reset=send``, which needs ``+reset_edge=fabric``,
it takes every beat from the fabric edge that the fall follows until the
release, and the bench checks the conditions of section 2.3 at the fall. A
run with a setting out of range ends with ``BENCH FAIL``. The runs are
listed below.

======================= ===== ===== ====== ===================================
Case                    Seed  Gaps  Stalls Purpose of the settings
======================= ===== ===== ====== ===================================
``workload``            1     0%    0%     Throughput figure, no waiting on
                                           the DMA side
``flat``                2     10%   10%
``hdr``                 3     10%   10%
``same_cell``           4     10%   10%
``reset_core``          5     10%   10%
``reset_fabric``        6     10%   10%
``frame_skew``          7     10%   10%
``packet_cut``          8     10%   10%
``scale_change``        9     10%   10%    End hold of 2,500 cycles
``bad_packets``         10    10%   10%
``packet_cut``          11    60%   60%    A reset with long gaps and stalls
``hdr``                 12    70%   70%    Deep backpressure on every stream
``reject_frames``       21    10%   10%
``skew_reject``         22    10%   10%
``grid_run``            23    10%   10%
``grid_words``          24    10%   10%
``dropped_packet``      25    10%   10%
``frame_skew``          13    10%   10%    Core resets of 3 ns, 250 ps after
                                           a fabric edge. The next frame is
                                           offered once ``tready`` is seen
                                           low, after the rise.
``packet_cut``          14    10%   10%    The same with 500 ps, 480 ps
                                           after a fabric edge
``packet_cut``          15    10%   10%    The same with 5.5 ns, 20 ps after
                                           a fabric edge
``frame_skew``          16    10%   10%    Core resets of 15 ns, next frame
                                           offered from the fall once
                                           ``tready`` is seen low
``packet_cut``          17    10%   10%    Core reset of 22 ns, the same
``frame_skew``          26    10%   10%    The write DMA takes the held beat
                                           during the reset
``reset_fabric``        18    10%   10%    Fabric pulses of 666 ps, 20 ps
                                           after a core edge whose next
                                           fabric edge follows 700 to 950 ps
                                           later
``reset_fabric``        19    10%   10%    The same with 30 ps, 300 ps after
                                           the core edge, fabric edge 350 to
                                           500 ps later
``reset_fabric``        20    10%   10%    The same with 300 ps, 100 ps
                                           after the core edge, fabric edge
                                           450 to 950 ps later
``reset_send``          27    10%   10%    Core reset of 1 ns while the write
                                           streams send, 3 ns after a fabric
                                           edge. It ends before ``tready``
                                           falls.
``reset_send``          28    10%   10%    The same with 5 ns, 5.5 ns after
                                           a fabric edge, across one edge
``reset_send``          29    10%   10%    The same with 40 ns, 2 ns after a
                                           fabric edge, across five edges.
                                           The next frame is offered from the
                                           first fabric edge after the rise.
``reset_send``          30    10%   10%    The same with 15 ns, 4 ns after a
                                           fabric edge, next frame offered
                                           from the fall once ``tready`` is
                                           seen low
======================= ===== ===== ====== ===================================

``tb/run_bench.sh all`` (``make bench``) builds the bench and runs the
list, then the ten runs of the engine bench (section 4.4). CI runs it as a
step of its own. Sign-off's bench takes twelve runs at most, so the sign-off
bench check of the top runs the first twelve, from
``designs/portolan_tmo.json``, and the other eighteen (the runs of the
defect cases and of the reset timing) run only in ``make bench``. The
engine's sign-off checks run the engine bench alone.

Every run starts with the power-on reset given twice, and the design's
assertions are held off until the second release. A simulated asynchronous
reset acts only on its falling edge, and the core logic reset comes from a
synchronizer, so in a gate-level run from a random start whose synchronizer
starts at 0 the engines would see no reset edge from the first pulse.

4.2 Checks
----------

A run ends with ``BENCH PASS`` only when every check below holds. The first
four errors of each kind are printed.

=============================== ==============================================
Check                           Rule
=============================== ==============================================
Lines                           Every listed line comes out with its number
                                of beats and its CRC. Lines beyond the listed
                                ones are allowed only in a frame that a reset
                                cuts.
Frames and errors               The complete frames of every stream and
                                ``status_cfg_errors`` at the end of every
                                segment match the case.
Handshake                       On all eight stream ports ``tvalid`` and
                                ``tready`` are never unknown, a presented
                                beat has no unknown bit, and a beat waiting
                                for ``tready`` keeps ``tvalid`` and its bits.
                                Only a fabric reset may withdraw it.
Reset window                    A fabric reset puts all core logic in
                                reset at its fall, and the core logic leaves
                                reset no earlier than the second
                                ``core_clk`` edge after both ports are high.
                                After a core reset alone it leaves reset no
                                earlier than the second ``core_clk`` edge
                                after the third rising ``fabric_clk`` edge
                                after ``core_rst_n`` rises. The stream ports
                                may restart from the second ``fabric_clk``
                                edge after that lower bound.
Read ports in a reset           Every ``rdK_axis_tready`` is low 10 ps after
                                ``fabric_rst_n`` falls. After a core reset
                                alone it is low from the third rising
                                fabric edge after the fall at the latest
                                (it falls at the second, or at the third
                                after a fall in a setup window). In both
                                cases it stays low until the restart.
Write ports in a reset          ``wrK_axis_tvalid`` is low 10 ps after
                                ``fabric_rst_n`` falls. After a core reset
                                alone a write stream may load beats up to
                                the edge at which ``rdK_axis_tready`` falls
                                (the second, or the third when that is not
                                known). The beat on show at that edge stays
                                until it is taken. After it, or at once when
                                none was on show, nothing is presented until
                                the restart.
Restart                         After a reset a write stream presents nothing
                                new until a first pixel. After a fabric reset
                                it presents nothing new from the first
                                fabric edge after the fall until the
                                release, after a core reset nothing from the
                                fourth. Beats loaded up to the third edge
                                after a core reset's fall belong to the cut
                                frame, also when the reset has ended.
Fabric edges                    From a reset port's fall until 16
                                ``fabric_clk`` edges after the core logic
                                leaves reset, ``rdK_axis_tready`` and
                                ``wrK_axis_tvalid``, ``tdata``, ``tuser`` and
                                ``tlast`` change only in the time step of a
                                ``fabric_clk`` rising edge, also at a core
                                reset's fall and rise. Only while
                                ``fabric_rst_n`` is low may they change
                                between edges.
Error count at a reset          ``status_cfg_errors`` is 0 10 ps after
                                ``fabric_rst_n`` falls. After a core reset
                                alone it is 0 10 ps after the fourth rising
                                fabric edge after the fall and does not
                                change until the restart.
Core reset while sending        With ``+write_in_reset=send`` a core reset
                                falls 1.5 to 6 ns before a fabric edge, with
                                every read port ready and idle, every write
                                DMA taking and a write beat presented on at
                                least one stream. No stream port differs
                                1 ps before that edge from its value at the
                                fall.
Line rate                       In a run without gaps and stalls, every
                                line after a frame's first is taken at the
                                read port within W + 161 core cycles of the
                                line before, for W input columns. That is the
                                specification's 16 extra cycles a line, 128
                                for a new grid row and 17 beats of FIFO.
Boundary order                  While a write stream holds back the end of
                                frame F, no read stream takes more than 17
                                beats after its last pixel of frame F (16 in
                                the ingress FIFO and one in its output
                                register). The next packet is read only after
                                every engine's last output pixel.
Test mode                       At the end of every run ``test_mode`` is
                                raised and both reset pins are pulled low for
                                8 core cycles. ``rdK_axis_tready`` and
                                ``status_cfg_errors`` must not change.
End                             Nothing is left half a line out, and no
                                output starts in 512 quiet core cycles.
Watchdog                        A run fails after 20,000 core cycles without
                                a transfer or after 3,000,000 core cycles.
RTL assertions                  The write beat is held (top), the slice fetch
                                takes at most 7 cycles without contention
                                (design review, D10), the bank queues never
                                overflow, no blur count outgrows its word,
                                and the engines' own FIFO and buffer
                                assertions hold.
=============================== ==============================================

The fabric-edge check was seen to fail on two broken copies of the top, one
with ``wr0_axis_tvalid`` gated by the core logic reset and one with the
ingress FIFO of stream 2 flushed by the unsynchronized core reset. The
boundary-order check failed on a copy whose engine 2 signals the end of its
output after the first pixel (18 beats taken on stream 0 in ``scale_change``),
the test-mode check on a copy whose fabric reset synchronizer ignores
``test_mode`` (``tready`` fell from 1111 to 0000), and the line-rate check on
a copy whose splat accumulator stalls on every flush (1,993 cycles for a line
of 1,024).

Under the earlier reset rules, in which ``tready`` fell at once with either
reset port, the reset checks failed on the RTL of commit ``fd722a1``, before
the reset crossings were mended. There ``tready`` was still high after
``core_rst_n`` fell and stayed high through short core resets, a write
beat was presented while the core was in reset after the held beat had been
taken (``frame_skew``, seed 26), and ``status_cfg_errors`` was not cleared
by a short fabric pulse. The at-once check on ``fabric_rst_n`` failed on a
copy of that RTL whose fabric reset was asserted through a flop, and the
fabric-edge check on ``tready`` on a copy whose ``rd0_axis_tready`` was gated
by ``core_rst_n``. The at-once check on ``core_rst_n`` has since been
replaced by the rules above.

Under the present rules the whole list passes on the RTL of commit
``91cd42f``. On the RTL of commit ``8983415``, whose core reset lowers every
``rdK_axis_tready`` at once, every run with a core reset fails (the sixteen
runs of ``reset_core``, ``frame_skew``, ``packet_cut``, ``bad_packets``,
``skew_reject`` and ``reset_send``), each first with "read stream 1: tready
changed between fabric_clk edges in a reset" at the fall, and the four runs
of ``reset_send`` also with "send: stream 0 ports changed before the first
fabric edge after the fall". The runs with fabric resets alone pass there.
Each of the other new checks failed on a broken copy of the RTL of commit
``91cd42f``:

- a core reset request carried through two more fabric stages, so that
  ``tready`` falls at the fourth edge: "tready high at fabric edge 3 after
  core_rst_n fell" in the four runs of ``reset_send`` and the four core-reset
  runs of ``frame_skew``;
- the egress FIFOs flushed two fabric edges after ``tready`` falls: "beat
  presented after the ports stopped" on every write stream in the runs of
  ``reset_send`` and in ``frame_skew``, seed 26, and in ``reset_send``, seed
  27, "new beat after a reset that is not a first pixel" from the sink at the
  fourth edge;
- the error count shown through a register that only a fabric reset clears:
  "status_cfg_errors 255 at the fourth fabric edge after core_rst_n fell" in
  ``bad_packets``;
- the error count forced to 1 from the fifth fabric edge after the fall until
  the core logic is released: "status_cfg_errors changed to 1 in a core reset
  before the restart" in ``reset_send`` and ``bad_packets``;
- the port flush ended as soon as the request ends, without waiting for the
  core logic: "tready high at fabric edge 4 after core_rst_n fell, before the
  restart" in ``reset_send`` and ``packet_cut``, seed 14.

The checks of ``+write_in_reset=send`` failed on bad settings: a fall 500 ps
after a fabric edge ("reset falls 7.018 ns before the next fabric edge"), and
``frame_skew``, whose second reset finds no write beat presented ("no write
beat presented at the fall"). The four runs of ``reset_send`` and runs 13
and 14 also pass with ``TONE_CURVE_ENTRIES`` set to 128 and the top's cases
generated for it. At 128 entries the generator writes the top's cases and
then stops at its check of an engine case ("the ramp reaches only curve
entries [] of 2 to 5"); the engine cases were not run at 128.

The reset checks have these limits. Beats that a read port takes after a
core reset's fall and before ``tready`` falls are dropped by the design and
not counted by the bench; only the whole output of the next frame shows
that no beat of the new traffic was lost. The beats that a write stream
loads in the same edges are not compared with the cut frame's next beats,
only held to the handshake rules. Each checker infers the edge at which
``tready`` falls from its own stream: when ``tready`` was already low at the
first edge after the fall, it allows write beats up to the third edge. The
zero-delay bench never meets a flop's setup window, so a fall of ``tready``
at the third edge is allowed but never seen. The release of the core logic
is checked against a lower bound, and the error count only up to it. The
read DMA's wait for ``tready`` low assumes that a low ``tready`` after the
fall is the reset's stop; a ``tready`` held low by a full ingress FIFO at
the first edge after the fall would let a DMA offer new beats while the port
may still take them. The interface document, section 6.1, therefore asks
a DMA to wait for the third fabric edge after the fall instead. The read
DMA is idle at every reset of the list, where both give the same edge, so
the difference is not exercised. The port comparison of ``+write_in_reset=send`` is
taken at one instant; the fabric-edge check covers the rest of the cycle.

4.3 Results
-----------

The figures below were printed by ``tb/run_bench.sh all`` on the RTL of
commit ``91cd42f`` with the bench of commit ``8ef8a04``. Every run ended with
``BENCH PASS``. Cycles are core cycles from the release of the power-on reset
to the last listed line. The throughput figure ``pixels_per_clock`` is the
number of output pixels of frame 0 over the core cycles between the first
output beats of frames 0 and 1, so it includes the four drain lines and the
boundary of a 34-line frame. Both ends are taken at the write ports, because
the read ports take the first pixels of the next frame into the ingress FIFOs
before the release.

======================= ========= ============================================
Run                     Cycles    Notes
======================= ========= ============================================
workload, seed 1         79,464   3.310 output pixels a core cycle over frame
                                  0 (130,560 pixels in 39,445 cycles)
flat, seed 2             13,492
hdr, seed 3               6,303
same_cell, seed 4        21,116
reset_core, seed 5       60,506   Write beat presented at the mid-line reset
                                  on stream 0
reset_fabric, seed 6     22,772   The same at the mid-line fabric reset
frame_skew, seed 7       29,863   Write beat presented at the first reset on
                                  stream 0
packet_cut, seed 8        7,466
scale_change, seed 9     56,739   With the end hold
bad_packets, seed 10     17,983
packet_cut, seed 11      11,679
hdr, seed 12             10,919
reject_frames, seed 21   26,955
skew_reject, seed 22     15,403   Core reset with frame 1 taken on streams 2
                                  and 3 alone
grid_run, seed 23        43,361   Two rejected frames of 15,872 beats on
                                  stream 0
grid_words, seed 24      42,154
dropped_packet, seed 25   8,135
frame_skew, seed 13      29,454
packet_cut, seed 14       7,528
packet_cut, seed 15       7,598
frame_skew, seed 16      29,600
packet_cut, seed 17       7,421
frame_skew, seed 26      29,511   Write beat presented at the first reset on
                                  stream 0 and taken during it
reset_fabric, seed 18    23,081
reset_fabric, seed 19    22,988
reset_fabric, seed 20    23,038
reset_send, seed 27       8,037   Core pulse of 1 ns, ended before ``tready``
                                  falls
reset_send, seed 28       8,076   Core pulse of 5 ns across one fabric edge
reset_send, seed 29       8,019   Core pulse of 40 ns, next frame offered from
                                  the first edge after it
reset_send, seed 30       7,921   Core pulse of 15 ns, next frame offered from
                                  the fall
======================= ========= ============================================

The twelve runs of sign-off's list take 338,302 core cycles together, against
396,288 for the cases of the previous revision, although the first frame of
``reset_core`` alone adds about 37,000. The workload went from three frames
of 40, 40 and 16 lines to two of 34 lines, ``same_cell`` from 40 lines to
16, ``hdr`` from four frames to two, and ``packet_cut`` and ``bad_packets``
lost the second frame after their reset. Only the frames that
their purpose needs were kept (section 3.1).

Wall and CPU time depend on the load of the machine, which other work kept
at 5 to 8 on 15 cores during these runs. Run one after
another with the bench of this revision, the twelve runs took 32.9 CPU
seconds on the new cases and 39.7 on the previous ones, and ``tb/run_bench.sh
all`` timed them at 33.0 s. The sign-off bench check, which builds with
random start values and runs the twelve runs side by side, reported "the
runs took 46 s in all" at a load of 6 (run ``bm-bench-top``), against 42 s to
51 s for the previous cases at loads of 6 to 19. The full sign-off runs of
this revision reported 46 and 48 s at the top (top-full-5, top-full-6). Its
40 s are therefore not shown at the top on this machine. The engine's
check ran the top's list through ``dut.u_engine0`` until the engine got its
own bench (41 and 43 s in engine-full-7 and engine-full-8), and now runs the
ten engine runs (section 4.4.6). In the release build the top's check
reported 40 s (top-full-7), and the engine's check with its ten runs
took 26 s (engine-full-9). The sign-off figure moves with the load by
more than the cases have saved, and a further cut would have to drop a purpose of a
case, such as the workload's second grid row (frames of 34 lines) or the
514-line frame of ``reset_core`` (about 6 s of the sign-off figure).

In a run on commit ``ec94b20`` the five runs of the defect cases took 12.7 s and the nine
runs of the reset timing 17.7 s, with a model check running beside them
(load about 14). On the RTL before commit ``3c3d72a`` each of the five defect
runs failed: ``reject_frames``, ``grid_run``, ``grid_words`` and
``dropped_packet`` on their output lines, ``skew_reject`` on the watchdog
with no frame released after the reset, and ``grid_run`` also on the
assertion ``count_in_range`` of engine 0.

On the RTL of commit ``fd722a1`` each of the nine runs of the reset timing
failed. The core-reset runs first reported "read stream 3: tready high just
after core_rst_n fell", then the watchdog ("no transfer for 20000 core
cycles") and line CRC errors, because the packet's first word was lost. The
fabric pulses reported "write stream 0: new beat after a reset that is not a
first pixel" and "status_cfg_errors 54, expected 0".

4.4 Engine bench
----------------

The engine is a hardened partition, so it has a bench of its own at its
ports (``tb/stripe_engine_tb.sv``). It is the bench of
``designs/stripe_engine.json``, and sign-off's bench, gate-level, coverage
and mutant checks of the engine run it and nothing else. The top's bench
cannot take its place. It never drives the engine's own guards, because the
top's decoder passes each engine exactly the pixels of one frame, and a
release counts only the design's own bench, which cannot name an instance
inside another design.

The bench holds one ``stripe_engine`` as ``dut`` and plays the part of the
top around it: the ingress FIFO on ``pix_in_``, the egress FIFO on
``pix_out_``, the decoder on ``cfg_``, the frame sequencer on the frame
handshake and the bank section on the splat and slice ports. Its cases
(``tests/cases/engine_*.case``) are written by ``model/make_cases.py`` and
carry the reference model's expectation of every output line and every
splat flush.

4.4.1 Engine cases
^^^^^^^^^^^^^^^^^^

An engine case starts with ``entries N`` and ``level engine``. The bench
runs its items in file order. It keeps a copy of the engine's registers,
which starts from the reset values (Portolan-TMO interface, section 4) and
returns to them at every reset, and takes the geometry of each frame from
that copy. The items are listed below.

================================== ===========================================
Item                               Meaning
================================== ===========================================
``write ADDR VALUE``               One register write on the ``cfg_`` bus
                                   (hex address and value).
``grid V0 ... V1023``              The grid that answers slice fetches from
                                   the next frame on, one 16-bit value (hex)
                                   a cell in the order of the cell index
                                   {x, y, z}.
``fill VALUE``                     The next frame's slice cache is filled
                                   with VALUE in test mode (section 4.4.4).
``frame PATTERN PARAM SEED``       A frame of the registers' geometry with
                                   the pattern of section 2.2. It is
                                   released once both done levels of the
                                   frame before are high.
``cut ROWS COLUMNS LENGTH``        The last frame stops after ROWS lines and
                                   COLUMNS pixels. Once its listed lines are
                                   out, a core reset of LENGTH cycles
                                   follows.
``reset LENGTH``                   A core reset of LENGTH cycles between two
                                   frames, while the next frame's first pixel
                                   waits at ``pix_in``.
``expect FRAME LINE BEATS CRC``    Output line LINE of frame FRAME, counted
                                   over the case, has BEATS beats and the
                                   CRC of section 2.1, with ``pix_out_first``
                                   as ``tuser`` and ``pix_out_last`` as
                                   ``tlast``.
``flush FRAME GROUP``              One splat update of frame FRAME. A group
``CELL SUM COUNT``                 is the run of one grid column in one
                                   level-1 row (Portolan-TMO specification,
                                   section 4.4). Groups come in order, and
                                   the updates of one group in any order.
================================== ===========================================

The model computes the expectations of every frame from its registers, its
pixels and its grid with the functions of section 1.1. A cut frame lists the
output lines whose input is complete (section 2.3) and no updates. A filled
frame is computed with the fill value in every cell. The generator gives each
frame the grid that the top would slice: bin centres of the frame's z step
for the first frame and after a change of geometry, and otherwise the
blurred and normalized grid of the engine's own previous frame
(specification, section 5.4, with this engine's updates alone). Where a case
needs values across the whole range, it gives a random grid. The model's
command line checks the engine cases as it does the others (section 1.4),
and ``make cases-check`` compares them with the generator's output.

The six engine cases are listed below.

================ ======================================== ==============================
Case             Frames                                   Purpose
================ ======================================== ==============================
engine_workload  2 frames of 1,024 x 34 (stripe 1 of the  Sustained traffic at full
                 full frame), scene pattern               width, line rate, power
                                                          window. Frame 1 slices the
                                                          blurred grid of frame 0.
engine_flat      4 flat frames of 80 x 16, full scale     Blurred grids of flat frames
                 twice, then mid grey twice               in one cell.
engine_hdr       clipped, hdr and noise frames of 80 x    Gains of +511 and below -16,
                 16, the last with the largest z step and curve entries above 24,575,
                 detail gain on a random grid             grid values 0 and 65,535.
engine_sizes     7 frames: 64 x 16, 65 x 17 with aprons   Geometry changes, odd sizes,
                 of 2 and 30, 64 x 514, 64 x 18, 96 x 16  row counters past 511, level-1
                 from frame column 4,000, 100 x 20        row 256 in two grid columns,
                 without aprons twice                     grid rows and columns beyond
                                                          the grid, z step 1.
engine_reset     8 frames of 80 x 16 and 64 x 16, with    Resets mid-line, in the drain
                 cuts in line 6, in the drain lines and   lines, between frames and with
                 in line 1, and a reset between frames    fetches out. The frame after
                                                          the first cut runs on reset
                                                          values only.
engine_config    5 frames of 80 x 16 and 64 x 16          Every register written twice,
                                                          single writes, a curve written
                                                          in reverse, a ramp from black
                                                          on curve entries 2 to 5, the
                                                          filled frame.
================ ======================================== ==============================

``make_cases.py`` fails when an engine case does not show its purpose in
the model. It requires that frame 1 of ``engine_workload`` and of
``engine_hdr`` differ from their output on bin centres, that ``engine_hdr``
reaches a gain of +511 and one below -16, that the 514-line frame reaches
grid row 7 and splits its level-1 rows between two grid columns, that a
frame of ``engine_sizes`` lies beyond grid column 15, that the listed lines
of the three cuts are as planned and the frame after the first cut has the
reset registers, that the ramp of ``engine_config`` changes its output when
any of curve entries 2 to 5 is replaced, and that the filled frame's output
depends on the fill.

4.4.2 Stimulus
^^^^^^^^^^^^^^

The source presents every frame's pixels right after the last pixel of the
frame before, so the next frame's first pixel waits at ``pix_in`` from the
end of a frame until its release, also after a reset. With ``+gap_pct=N`` it
leaves a cycle without a pixel with a chance of N% between beats and then
drives noise on ``pix_in_data``, ``cfg_addr`` and ``cfg_data``. The sink
drops ``pix_out_ready`` for a cycle with the stall percentage as its chance
(10% unless ``+stall_pct`` is given), and one in 500 of those cycles starts
a hold of up to 200 cycles. The bank section serves the head of each of its
two queues in a cycle with a chance of 100 - ``grid_pct`` percent and
returns the request's credit as it serves it. It answers a fetch three
cycles after serving it, or up to six cycles later when ``grid_pct`` is set,
so answers may overtake each other, and drives noise on the response bits
between answers. Without contention a fetch then takes at most 5 cycles
from the engine's request register to its response register, within the 7
cycles of the interface document, section 7.5. Registers are written, and a frame is
released, once both done levels of the frame before are high, as at the
top's frame boundary. The power-on reset falls before the first clock edge,
and every reset rises at a falling clock edge, where the later ones also
fall.

4.4.3 Runs and checks
^^^^^^^^^^^^^^^^^^^^^

The ten runs are listed below. ``tb/run_bench.sh all`` runs them after the
top's 26, and the sign-off checks of the engine run them from
``designs/stripe_engine.json``.

=================== ==== ====== ==== ===== =================================
Case                Seed Stalls Gaps Grid  Purpose of the settings
=================== ==== ====== ==== ===== =================================
``engine_workload`` 1    0%     0%   0%    Line rate, throughput and the
                                           power window, no waiting
``engine_flat``     2    10%    0%   0%
``engine_hdr``      3    10%    0%   10%
``engine_sizes``    4    10%    10%  10%
``engine_reset``    5    10%    10%  10%
``engine_config``   6    10%    10%  0%
``engine_hdr``      7    70%    50%  70%   Deep back-pressure on every port
``engine_reset``    8    50%    30%  50%   Resets under back-pressure
``engine_sizes``    9    0%     0%   0%    Line rate with new grid rows
``engine_hdr``      10   0%     0%   98%   Flush buffer busy while a record
                                           waits at the read stage
=================== ==== ====== ==== ===== =================================

A run ends with ``BENCH PASS`` only when every check below holds. The first
twelve errors are printed.

=============================== ==============================================
Check                           Rule
=============================== ==============================================
Lines                           Every output line of a frame that is not cut
                                has the listed beats and CRC, and every
                                listed line of a cut frame is out before its
                                reset. Lines beyond the listed ones are
                                allowed only in a cut frame.
Framing                         ``pix_out_first`` on the first beat of a
                                frame only, ``pix_out_last`` on the last
                                beat of each line only, no unknown bit, no
                                output of a frame before its release.
Flushes                         Every update of a frame that is not cut
                                matches an expected one of the oldest group
                                that is still open, and none comes while no
                                frame runs.
Credits                         The bank section never holds more than 8
                                updates or 8 fetches without credit.
Intake                          No pixel of a frame is taken before that
                                frame's release.
Done levels                     Both levels are low in the cycle after the
                                release. ``frame_out_done`` is high only once
                                every line of the frame is out, and
                                ``frame_splat_done`` only once every update
                                has come and left the queue. Both rise for
                                every frame that is not cut.
Reset                           While ``core_rst_n`` is low after the
                                power-on reset, ``pix_in_ready``,
                                ``pix_out_valid``, ``splat_valid`` and
                                ``slice_valid`` are low.
Line rate                       In a run without stalls, gaps or grid
                                back-pressure, every line after a frame's
                                first is taken within W + 144 cycles of the
                                line before, for W input columns (16 extra
                                cycles a line and 128 for a new grid row,
                                specification, sections 1 and 4.5).
Filled frame                    The engine makes no slice fetch while the
                                fill and the register writes last.
End                             Every frame is taken in and put out, and
                                nothing more in 256 cycles.
Watchdog                        The run fails after 5,000 cycles without a
                                pixel, output beat, update or fetch answer,
                                or after 1,000,000 cycles.
=============================== ==============================================

Each check was seen to fail. In run ``eb-mut`` the mutants failed the
line, flush, framing, intake, line-rate, splat-done, release and watchdog
checks. Copies of the RTL with a fault made by hand failed the others: 9
update credits after reset ("9 flushes held without credit"), 9 fetch
credits, ``pix_in_ready`` set by the reset ("in reset: ready 1") and
``frame_out_done`` kept through the release ("done levels 0 1 in the cycle
after the release", then "out done with line 0 of 16 next"). The filled
frame's rule against fetches during the fill was not seen to fail.

``tb/engine_selftest.sh`` (``make bench-engine-selftest``) builds the bench
and runs ``engine_flat`` on three corrupted copies of its case outside
``tests/cases``, given with ``+cases=FOLDER``. The bench failed on each: on a
changed CRC of frame 1, line 5 ("frame 1 line 5: 48 beats, CRC 67aab88c,
expected 48 beats, CRC f7aab88c"), on a changed flush sum of frame 2 ("frame
2: flush of cell 6, sum 861432, count 24 not expected in group 0") and on a
missing line of frame 3.

4.4.4 Filled frame
^^^^^^^^^^^^^^^^^^

The last frame of ``engine_config`` is filled in test mode with functional
clocks (Portolan-TMO specification, section 2). After its first line is
taken, the bench holds back the second line until the grid side has been
quiet for 32 cycles. It then drives 28,672 on ``slice_resp_value``, raises
``test_mode`` for four cycles and writes every register and curve entry
again, because the open gates have loaded them from the bus. Every
slice-cache word then holds 28,672, and the model computes the frame with
that value in every cell. During the frame the grid side answers fetches
with values that fall by 4,096 a grid column from 65,535, so the output
matches only if the fill reached every cached word that the frame reads.

4.4.5 Simulator setting
^^^^^^^^^^^^^^^^^^^^^^^

The bench's file list starts with ``tb/stripe_engine.vlt``, which keeps
``slice_interp`` as a module of its own in Verilator. With the engine alone
under the bench, Verilator 5.046 inlines it and then computes the product
``difference * $signed({1'b0, weight})`` of its interpolation as if the
weight were a signed 8-bit value, so a weight of 128 or more counts as
negative. Every frame of the first sign-off bench run on the engine's own
bench failed this way (base 35,441 instead of 40,960 for corner values
35,872 and 41,391 at weight 236). A ten-line module with the same function
gives 35,441 in Verilator's default build and 40,960 with ``-O0``, without
function inlining or in Icarus Verilog, so the fault is the simulator's and
not the design's. The top's bench, with four engines, does not show it. The
mutant check simulates its own flattened copy of the engine, where the
setting names no module, and its unmutated runs pass.

4.4.6 Results
^^^^^^^^^^^^^

The figures below were printed by the sign-off bench check of the engine
(run ``eb-fn``). Every run ended with ``BENCH PASS``. Cycles are core cycles
from the start of the run to its end, including the 256 quiet cycles.

====================================== ========= ===============================
Run                                    Cycles    Notes
====================================== ========= ===============================
engine_workload, seed 1                   78,614 0.833 output pixels a core
                                                 cycle over frame 0 (32,640
                                                 pixels in 39,177 cycles), at
                                                 most 8 cycles beyond the width
                                                 between two input lines
engine_flat, seed 2                        9,022
engine_hdr, seed 3                         6,728
engine_sizes, seed 4                      65,688
engine_reset, seed 5                      14,072
engine_config, seed 6                     11,104
engine_hdr, seed 7                        14,868
engine_reset, seed 8                      20,034
engine_sizes, seed 9                      47,878 at most 62 cycles beyond the
                                                 width between two input lines
engine_hdr, seed 10                       19,348
====================================== ========= ===============================

Run ``eb-gate`` ran the ten runs on the synthesized and final netlists of
engine-full-8, from three random starts and from all ones, and every run
passed (20 of 20 items, 149 s). The ten runs take 287,356 core cycles
together. The check reported 4.8 s
of simulation for all of them (``rtl_simulation_s``), and 3.9 s in
engine-full-9, so the runs stay far
below the 40 s that sign-off asks for, also in its slower build.

5. Resets and frame boundaries
==============================

The four findings R1 to R4 of the design review are held by the runs below.

5.1 Reset near a frame boundary (R1)
------------------------------------

In ``frame_skew`` a core reset comes while stream 0 is in frame 1 and streams
1 to 3 have started frame 2. After it stream 0 drops frame 2 and all four
streams restart on frame 3 (segment 1). A second reset is followed by streams
1 and 3 one frame behind, which drop their frame, and by a frame that streams
1 to 3 skip after its packet changed the grid scale. Every line of the three
segments must match the model, which releases the engines only on a frame
number that all four streams share. The frame after the dropped scale
change must slice the blurred grid of the frame released before it, since a
packet whose frame is dropped changes nothing in the bin-centre comparison
(interface document, section 7.1). An earlier reading compared a packet with
the last accepted one, dropped frames included, and the RTL followed it, so
that frame sliced bin centres until the RTL of commit ``3c3d72a``. The case
gave the reset after segment 1 a delay of 300 core cycles, less than the
drain of the last frame, and now gives it 800.

5.2 Rest of a cut packet (R2)
-----------------------------

In ``packet_cut`` a core reset comes with half a packet sent. The second
half is sent after the release, followed by good packets and frames. The
decoder must drop it while it waits for a first word, so segment 1 must give
two frames and an error count of 0. The run with seed 11 repeats this with
60% gaps and stalls.

5.3 Fabric-side ports in a core reset (R3)
------------------------------------------

The fabric-edge check of section 4.2 runs in every run with a core reset:
``reset_core``, ``frame_skew``, ``packet_cut``, ``bad_packets`` and
``skew_reject``, and at the power-on reset of every run. Before a reset a
write stream whose listed lines are all out stops taking beats (section
2.3), so the check also sees a presented write beat held across a core
reset. The RTL of commit ``3c3d72a`` passes it in every run (section 4.3).

5.4 Bin centres for a new scale (R4)
------------------------------------

In ``scale_change`` the packet of each frame is sent after the previous
frame's last pixels, so it is read at step 4 of the frame boundary. Frames 2,
5, 6 and 8 follow a change of x and z step, of the first columns alone, of
height and width, and of z step, and must slice bin centres of the new
scale. Bin centres of the old scale, or a
bin-centre write that ended after the release, would change the CRC of their
lines. Frame 4 follows a change of curve and gain alone and must keep the
blurred grid.

6. Mutants and coverage
=======================

6.1 Mutants
-----------

The sign-off mutant check was run at both levels with
``signoff run signoff/NAME.toml --only mutants`` and in full sign-off runs.
Its bars are 26 of 30 mutants drawn over all modules and 14 of 20 in control
logic. The results of the full runs on the layouts of the core reset's mend
(runs engine-rst-1 and top-rst-1, on a machine loaded with other work) are
listed below.

============== ========== ========== ========== ========== =========
Level          All        Bar        Control    Bar        Wall time
============== ========== ========== ========== ========== =========
portolan_tmo   25 of 30   missed     17 of 20   met        24 min
stripe_engine  26 of 30   met        20 of 20   met        19 min
============== ========== ========== ========== ========== =========

Sign-off's verdict on the engine has depended on how busy the machine is.
Its set-aside analysis, which stops after a fixed time, replaced survivor
25 (the skid count) in run engine-mut-4, the check alone, in the full run
of engine-crc-2 and in engine-rst-1, which then passed at 26 of 30. A full
run of the same draw and bench on a loaded machine (engine-prt-1) left
survivor 25 to the proof under a fixed 20 s of CPU, which stayed
undecided, and missed the bar at 25 of 30. The four other survivors are
1, 7, 13 and 16.
The five survivors are equivalent: no input sequence at the
engine's ports changes an output, so no test can catch them. Sign-off's
proof left each of them undecided, and its analysis did not set aside the
three that change only SRAM reads or their capture.

The top's draw holds one mutant of the core reset's request synchronizer,
survivor 24: its last stage (``u_core_reset_request.stage2``) loses its
reset. After a fabric reset the stage then shows no request for one
``fabric_clk`` cycle, and ``core_hold_n`` rises for that cycle and falls
again at the next edge, when the stage takes the request of the stage
before it. The core logic's reset synchronizer needs two ``core_clk``
edges with its clear released to leave reset, and a fabric cycle (7.518
ns) is shorter than two core periods, so the core logic stays in reset
and every state is as without the mutant from that edge on. No port
changes. Sign-off's proof left it undecided, so the top misses its bar at
25 of 30 on a ``tool:`` row. ``make check-mutant-ports`` stands in: the
bench's whole run list on a copy of the RTL with this mutant
(``tests/cases/mutants/reset_request_stage2.patch``) passes 40 of 40 runs.
Its self-test, a request that never reaches the fabric side, fails
``reset_core``. The mutant stayed hidden in three more runs of
``reset_fabric`` with ``fabric_clk`` slowed to 15 and 20 ns (a scratch
copy of the bench), where one fabric cycle holds two core edges; the
flush then ends at the same edge at which the ingress FIFOs' ready
register is first loaded, so ``tready`` stays low.

The survivors of the top's draw were each read in the RTL and are listed
below. The cycle counts come from runs of a copy of the bench built on the
mutated design, with the cases of the previous revision.

========================================= ====================================
Survivor                                  Why no run fails
========================================= ====================================
Request synchronizer's last stage         Equivalent at the rated clocks, as
never reset (survivor 24)                 above.
Zero flag of the log conversion stuck at  Equivalent. A zero pixel gives code
0                                         0 through the table as well.
Arbiter pointer of pair 1 rotated the     Only the grant order changes, and
other way                                 updates commute. Cycle counts are
                                          unchanged.
Flush buffer busy term inverted, flush    Timing only. ``same_cell`` takes 36
step stuck                                and 111 more cycles, with the same
                                          output.
Input stage frame counters (acceptance    The decoder passes exactly one frame
column held at zero, ready in the         of pixels, so the engine's own
release cycle)                            frame-end guards never act at the
                                          top. The engine bench catches such
                                          mutants of the engine's draw.
Z pass term of ``middle_held``            The flag is cleared at the start of
                                          every pass and not read in the z
                                          pass.
========================================= ====================================

Nine survivors of runs before this revision were answered with a better
test, and each fails a run. Those of the engine are now caught by the
engine bench, those of the top by the top's bench. They are listed below.

========================================= ====================================
Survivor                                  Test that catches it
========================================= ====================================
Fabric reset synchronizer ignores         Test-mode check at the end of every
``test_mode`` (top)                       run
Engine 2 signals the end of its output    Boundary-order check with the end
after its first pixel (top)               hold of ``scale_change``
First columns never enter the decoder's   ``scale_change`` frame 5, whose
comparison copy (top)                     first columns alone move by 64
Slice cache stall on a new grid row       Tall frames of ``scale_change``;
ignored (engine)                          in the engine's draw, the cache
                                          hold stuck at 0 (mutant 5) fails
                                          ``engine_hdr``, seed 10
Flush pair term inverted, which halves    Line-rate check in ``workload``
the engine's rate (engine)                and ``engine_workload``
Level-1 row bit 8 of the splat row tag    ``reset_core``, seed 5, and
stuck at 0 (engine)                       ``engine_sizes`` (mutant 0 above)
End-of-frame guard on ``pix_in_ready``    Intake check of the engine bench,
stuck open (engine)                       ``engine_flat``, seed 2
Input row bit 9 of the acceptance         Intake check of the engine bench,
counter stuck at 0 (engine)               ``engine_sizes``, seed 9, in the
                                          514-line frame
Test pin of one slice-cache clock gate    Filled frame of ``engine_config``,
(slot 0, column 2, bin 7) tied low        seed 6
(engine)
========================================= ====================================

6.2 Coverage
------------

The sign-off coverage check was run at both levels with
``signoff run signoff/NAME.toml --only coverage``. Its bars are 90% of lines
and 90% of branches over all runs together. No exclusion is used. The results
on the RTL and cases of this revision are listed below (run ``bm-cov-top``
at the top, run ``eb-fn`` with the engine bench alone in the engine).

============== ==================== ==================== =========
Level          Lines                Branches             Wall time
============== ==================== ==================== =========
portolan_tmo   1,984 of 2,009       790 of 807           56 s
               (98.8%)              (97.9%)
stripe_engine  1,237 of 1,245       458 of 462           42 s
               (99.4%)              (99.1%)
============== ==================== ==================== =========

In the engine, the top's bench with the earlier engine bench had reached
98.9% of lines and 97.8% of branches. The engine bench now reaches the grid
positions beyond 16 columns and 8 rows and the last grid row as the upper
interpolation row. It leaves four branches. A chroma gain below -512 and
luma above full scale need an output code beyond what the clamp to 24,575
and an input code of at most 40,960 allow (specification, sections 4.6 and
4.7). The slice cache never has to allocate the lower row of a record,
because the first two grid rows are fetched at the frame start and the row
pair moves by at most one grid row between lines (the largest y step is one
32nd of a cell a row). These three were read in the RTL, not proved. The
fourth, the skid buffer's push and pop in one cycle with a count of 2, was
not reached and not analysed further.

7. Coverage of the design review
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
D7      reset_core            A frame cut by a core reset, with its write
                              beat presented across the reset and checked
                              for protocol, then a new frame.
D11     scale_change          Frames after each change of grid scale,
                              first column or height, and the frame after a
                              change of curve and gain only.
R1      frame_skew            Segments 1 and 2, restarting on the frame that
                              all four streams share.
R2      packet_cut            Segment 1, with the rest of the cut packet
                              dropped and no error counted.
R3      reset_core,           The fabric-edge check (section 4.2) at every
        frame_skew,           core reset, with write beats held across the
        packet_cut,           mid-line reset. The model gives only the
        bad_packets           restart.
R4      scale_change,         Bin centres of the new grid scale for packets
        every case            that follow the previous frame's last pixels,
                              and for the first frame of every segment, whose
                              z step is never the reset value of 205.
======= ===================== ================================================

8. Figures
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
workload         9,079        1 2,2,2,2                         0         84,268
flat             9,190        1 4,4,4,4                         0         18,136
hdr              4,732        1 2,2,2,2                         0          9,068
same_cell        7,113        1 3,3,3,3                         0         24,162
reset_core      74,739        4 1,1,1,1/1,1,1,1/2,2,2,2/2,2,2,2 0,0,0,0   72,483
reset_fabric    17,326        4 1,1,1,1/1,1,1,1/2,2,2,2/2,2,2,2 0,0,0,0   33,123
frame_skew      18,491        3 1,2,2,2/2,2,2,2/3,3,3,3         0,0,0     52,442
packet_cut       5,930        2 1,1,1,1/1,1,1,1                 0,0        9,788
scale_change    51,020        1 10,10,10,10                     0         64,668
bad_packets     28,649        2 4,4,4,4/1,1,1,1                 255,1     29,316
reject_frames   15,471        1 6,6,6,6                         3         45,286
skew_reject     47,378        2 1,1,1,1/2,2,2,2                 0,1       28,236
grid_run         5,877        1 2,2,2,2                         2         53,976
grid_words      31,207        1 1,1,1,1                         2         52,758
dropped_packet   5,329        1 2,2,2,2                         0         13,602
============== ======= ======== =============================== ======= ========

The fifteen files hold 331,531 bytes together. The estimate counts a
rejected frame as if it were released, so it overstates ``grid_run`` and
``grid_words``. Output frames count complete
frames only. The frame cut by the first reset of ``reset_core`` and
``reset_fabric``, and stream 0's cut frame in ``frame_skew``, add two listed
lines each to the files. The grid and output figures of
the same run follow. The first CRC is that of line 0 of the first output
frame on stream 0. Flushes are the most of any engine in one frame, and the
flush and blur columns give the largest word of any frame.

============== ========= ======= ========= ========== ====== ============ ==========
Case           First CRC Flushes Flush sum Blur sum   Blur   Luma         Gain
                                                      count
============== ========= ======= ========= ========== ====== ============ ==========
workload       f13ddb37      127 4,746,448 54,421,227 26,822 1 to 4,094   16 to 256
flat           181be1b6        8   983,040 31,457,280  6,144 666 to 3,703 -5 to 32
hdr            a4157c75       51   315,314  1,608,128  1,496 1 to 4,094   -46 to 511
same_cell      32857ea0      208   316,133  7,568,364  6,312 1 to 4,094   0 to 256
reset_core     dcec31cc      536   897,781 91,664,575 65,821 1 to 4,094   0 to 298
reset_fabric   4856f12b       44   897,785  6,007,267  2,892 1 to 4,094   0 to 298
frame_skew     98f03e8b       38   626,558  4,128,247  1,724 1 to 4,094   21 to 224
packet_cut     f398285c       37   626,555  4,127,452  1,720 1 to 4,094   21 to 205
scale_change   909065e5      159   922,004 15,728,640 12,285 1 to 4,094   -74 to 272
bad_packets    55c15fb8       37   626,559  4,127,310  1,724 1 to 4,094   21 to 256
reject_frames  201f2921       38   626,554  4,127,884  1,720 1 to 4,094   21 to 256
skew_reject    713bebc5       37   626,558  4,127,347  1,724 1 to 4,094   21 to 224
grid_run       f00d55ce       39   655,360  4,959,270  1,536 1 to 4,094   0 to 256
grid_words     423c467a      557   655,360 10,485,760  6,144 1 to 4,094   0 to 256
dropped_packet 5e2ce8ee       38   626,555  3,063,358  1,488 1 to 4,094   21 to 256
============== ========= ======= ========= ========== ====== ============ ==========

The same run printed the figures of the engine cases below. Lines and
flushes count the ``expect`` and ``flush`` items. The cycles are the same
estimate with one cycle a register write in place of the frame boundaries.

================ ======= ====== ====== ======= ========
Engine case      Bytes   Frames Lines  Flushes Cycles
================ ======= ====== ====== ======= ========
engine_workload   18,502      2     68     192   79,122
engine_flat       25,513      4     64      32    7,844
engine_hdr        21,390      3     48     112    5,883
engine_sizes      72,448      7    621     666   54,596
engine_reset      50,906      8     94     116   15,327
engine_config     33,401      5     80      86    9,480
================ ======= ====== ====== ======= ========

The six files hold 222,160 bytes together. Most of it is the grids, of
about 5,100 bytes each.

9. Limits of the plan
=====================

The cases leave the following untested or rest on an assumption.

- At the top only the first frame of ``reset_core`` is taller than 136
  lines, with 514 lines in cells of 270 rows, so grid rows 5 to 7 are never
  splatted or sliced there, and rows 2 to 4 only in the two tall frames of
  ``scale_change``. The engine bench's 514-line frame splats into rows up to
  7 and slices rows 0 to 7, but of a random grid, not of one that the blur
  made. The bottom lines of a full 2,160-line frame, which the design review
  names for D5, are not run, and the engine's row counters are run up to 513
  but not beyond. Of the frame cut after the 514-line frame at the top only
  two lines are compared.
- The engine bench answers fetches from a grid that the generator gives, not
  from banks that four engines fill, and its bank section returns each
  credit as it serves the request, never later. It writes registers only
  between frames, at addresses of the register map and with values that a
  packet accepts, and presents ``pix_in_first`` on every frame's first pixel,
  as the top does. A register write during a frame, a frame without a first
  flag and ``test_mode`` together with a low reset pin are not run at the
  engine.
- Four or five engine mutants of the sign-off draw survive, as the machine's
  load decides (section 6.1). Each was read as changing no output, and none
  was proved, so the engine's bar of 26 of 30 is met only where sign-off
  sets survivor 25 aside.
- The engine bench relies on a simulator setting (section 4.4.5) that keeps
  Verilator 5.046 from miscomputing the slice interpolation. Another version
  or simulator may not need it, and one that shows the same fault without
  honouring the setting would fail the bench on correct RTL.
- The placement of the reset during the blur and the drain of the last frame
  before a reset rest on the estimates of section 2.3.
- No case sends a packet beat on streams 1 to 3, and no case puts streams
  two frames apart, which the interface document, section 7.3, excludes from
  the read DMA's behaviour. The reading of ``newer`` for a difference of two
  is therefore not tested.
- The model and the RTL mark a frame at a first pixel that stream 0 drops
  while it seeks a packet (section 1.3). The cases reach the mark after a
  rejected packet (``reject_frames``, ``skew_reject``, ``grid_run``,
  ``grid_words``) and after stream 0 dropped its frame for a newer one
  (``frame_skew``, ``skew_reject``, ``dropped_packet``), but never with no
  packet sent, after a reset or after a released frame. The protocol model
  checks the mark after a reset, and nothing checks a frame sent on stream 0
  without a packet after a released frame. A packet sent again with the
  same number after a rejection keeps its frame in ``bad_packets``. Because
  the model refuses a case whose next accepted packet is of the marked frame
  or the one before, no case runs a packet that races the streams' drops.
- Only two of the 440 lines of the first frame of ``grid_words`` are sent.
  The block drops the frame of a rejected packet at one beat a core cycle,
  so the whole frame would add about 224,000 cycles. A trial case with two
  such frames on stream 0 took 522,719 cycles and 44 s of Verilator time. A
  whole frame after a rejected packet is run in ``reject_frames``,
  ``skew_reject``, ``grid_run`` (15,872 beats on stream 0) and the 258-line
  frame of ``grid_words``.
- The grid bound is run only at x and y steps of 32,768, where a stripe of
  64 columns from column 448 and a frame of 256 lines end exactly in grid
  column 15 and grid row 7.
- No case lets a reset land while read beats are moving. Every reset comes
  at the barrier, after the segment's items are sent (section 2.3).
- The restart rule of section 4.2 is only a lower bound. A design that
  raises ``tready`` late passes, and one that never raises it fails only on
  the watchdog.
- The reset checker samples "at once" 10 ps after a reset port's fall. That
  suits a zero-delay RTL bench but is too tight for a netlist with gate
  delays.
- No reset falls exactly on a clock edge. ``reset_core`` is not among the
  runs with reset timing in picoseconds, and ``+write_in_reset=take`` runs
  only with resets of 10 cycles.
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
