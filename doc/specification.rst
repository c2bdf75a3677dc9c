..
   ===========================================================================
   specification.rst  Portolan-TMO block specification
   ===========================================================================

==============================
Portolan-TMO specification
==============================

Portolan-TMO is the local tone-mapping array of an 8-megapixel camera
processor, built on the IHP SG13G2 standard cells and SRAMs. The frame (up to
3840 x 2160) is cut into four overlapping vertical stripes. Each stripe goes
to a stripe engine (``stripe_engine``, hardened once and placed four times),
which converts 20-bit linear luma to a log code, builds a two-level Gaussian
and Laplacian pyramid, splats level-1 samples into a shared bilateral grid,
slices the previous frame's blurred grid for a smooth base, and blends base
and boosted detail through a tone curve. The top (``portolan_tmo``) holds the
grid in eight two-port SRAM banks, its arbiter and read-modify-write logic,
the blur between frames, the configuration decoder and the clock-crossing
FIFOs. Ports, registers and ordering rules are in the Portolan-TMO interface
document. This specification refines the architecture plan and wins where the
two differ.

1. Parameters and figures
=========================

The main figures of the design are listed below.

=============================== ============== ================================
Item                            Value          Note
=============================== ============== ================================
core clock                      115 MHz        8.695 ns
fabric clock                    133 MHz        7.518 ns, asynchronous to core
scan shift clock                25 MHz         40 ns on both clock ports
``TONE_CURVE_ENTRIES``          32             sizing parameter, 32 to 128
input pixel                     u20            linear luma
log code                        u5.11          0 to 40,960
output luma                     u12            0 to 4,095
chroma gain                     s4.5           -16 to +15.97 stops
stripe input width              at most 1,024  including aprons of up to 32
grid                            16 x 8 x 8     x columns, y rows, z bins
grid banks                      8 x 512 x 32   four pairs, two frame buffers
engine throughput               1 pixel/cycle  at most 16 cycles extra a line
=============================== ============== ================================

``TONE_CURVE_ENTRIES`` is a parameter of the package ``portolan_pkg`` and is
never overridden at instantiation. It sets the engine's size more than any
other figure and leaves throughput unchanged. The first full-size synthesis
of the engine gave 30,897 cells at 64 entries and 29,652 at 32, counting
every mapped standard cell and SRAM of ``files.synth`` (buffers and
inverters included). Both lie far above the estimate of 15,000, so the
parameter is set to 32, the value of its range nearest the estimate.

1.1 Size by unit
----------------

The planned sizes were corrected at RTL freeze (commit ``fd722a1``) to the
synthesis of the frozen RTL, 30,000 cells for the engine (29,649 standard
cells and 3 SRAMs) and 50,000 for the top (49,490 standard cells and 8
SRAMs, with the four engines as blocks), in place of the first estimates
of 15,000 and 17,000. A cell is every mapped standard cell of the
synthesized netlist, buffers and inverters included, and SRAMs are counted
apart.

The flat netlist of the flow keeps no unit in its cell names, except in
those of the flops, so the figures by unit come from a second synthesis of
each level with its units kept as modules (``make unit-sizes``). It runs
the flow's synthesis script with the same libraries, constraints and
settings and differs only in the kept modules. A kept unit is optimized up
to its ports, and only constants and unread outputs cross them, so the
units together lie 1.5% above the flat count at the engine (30,093
against 29,649) and 1.1% above it at the top (50,034 against 49,490). The
flat counts are those of the flow's synthesis in runs engine-full-8 and
top-full-6, whose RTL is that of the freeze. The release build's synthesis
gave 29,649 cells at the engine (run engine-full-9) and 49,485 at the top
(run top-full-7). The current RTL gives 29,649 cells at the engine and
51,103 at the top (run top-rst-1), the decoder's grid-extent product and
the restructured FIFO flush taking most of the top's increase; the tables
below are of that RTL.
Every unit holds exactly the flops that the flat netlist holds under its
instance name, so the difference lies in logic and buffers. A wrapper
counts in the unit that instantiates it. In the tables, flops are all
registers, which the scan stage later replaces with scan flops, buffers
include inverters, and logic includes clock gates and tie cells. Areas are
Liberty areas of the standard cells at the slow corner, and the SRAMs are
named beside their unit and left out of the areas.

The estimates fall short most where the RTL holds storage in flops (the
slice cache, the tone curve, the splat bins, the FIFOs and the arbiter's
queues) and where it builds products and the divider in full, at one pixel
or one grid cell a clock. Flops are about a fifth of the cells of each
level (5,625 of 29,649 at the engine, 10,552 of 49,490 at the top) but 54%
and 59% of their standard-cell area. Each is a 49.0 um2 flop with
asynchronous reset, against 7.3 um2 for a two-input NAND, and becomes a
63.5 um2 scan flop at the scan stage. The engine's units are listed below
in data-flow order.

.. unit-sizes stripe_engine begin

.. Generated by make unit-sizes (flow/scripts/unit_sizes.py) from the synthesis of
   stripe_engine with its units kept, sources of commit 8a7572c.
   Estimates and reasons come from flow/unit_sizes.csv.  Do not edit by hand.

============================= ======== ====== ===== ====== ======= ======== ========= ========= =========== ====================================
Unit                          Estimate  Cells Flops  Logic Buffers Area um2 Flops um2 Logic um2 Buffers um2 Main reason for the difference
============================= ======== ====== ===== ====== ======= ======== ========= ========= =========== ====================================
input_stage                        800  1,301   233    824     244   21,142    11,414     8,231       1,497 Skid buffer, padding and drain-line
                                                                                                            steps, and the frame geometry's
                                                                                                            limits held in registers.
log_convert                        900    733    59    563     111    8,982     2,890     5,360         731 Within the estimate.
line_buffer_l0 (2 SRAMs)           900  1,415   296    590     529   23,829    14,502     5,799       3,527 Both SRAMs' 64-bit read words are
                                                                                                            captured and written back through
                                                                                                            flops.
gauss_l0                         1,800  1,801   229  1,334     238   25,746    11,218    12,868       1,660 As estimated.
line_buffer_l1 (1 SRAM)            600    549    97    269     183    8,863     4,752     2,897       1,214 Within the estimate.
expand_l1                        1,600  2,059   355  1,192     512   32,760    17,393    12,025       3,342 The log code and marks wait ten
                                                                                                            stages in flops (200) for the
                                                                                                            expansion.
splat_accum                      1,600  3,464   778  2,278     408   64,127    38,115    23,395       2,616 Eight bins of 24-bit sum and 8-bit
                                                                                                            count and a flush copy of all eight
                                                                                                            (512 flops), and the products of the
                                                                                                            cell position.
slice_cache                      2,400  5,838 1,742  3,355     741  126,744    85,338    37,125       4,280 Two grid rows of six columns and
                                                                                                            eight bins held in 1,536 flops, with
                                                                                                            the read multiplexers of four
                                                                                                            corners.
slice_interp                     1,300  7,550   673  6,230     647   99,148    32,982    62,260       3,906 Seven 17 x 9-bit interpolation
                                                                                                            products and the 16 x 20-bit z
                                                                                                            position, each a full multiplier at
                                                                                                            one pixel a clock.
tone_blend                       2,400  3,774   827  2,466     481   68,871    40,516    25,472       2,883 Tone curve of 32 entries in 512
                                                                                                            flops, each entry behind its clock
                                                                                                            gate, and the slope and detail
                                                                                                            products.
output_stage                       700  1,177   184    785     208   17,960     9,014     7,567       1,379 Exponent interpolation product and a
                                                                                                            three-record output buffer.
configuration registers, glue        -    432   152     33     247    9,542     7,459       477       1,606 Configuration registers behind their
                                                                                                            clock gates
----------------------------- -------- ------ ----- ------ ------- -------- --------- --------- ----------- ------------------------------------
units kept                      15,000 30,093 5,625 19,919   4,549  507,714   275,595   203,477      28,642
flat netlist                           29,649 5,625 19,706   4,318  505,082   275,595   202,254      27,234
----------------------------- -------- ------ ----- ------ ------- -------- --------- --------- ----------- ------------------------------------
spare cells (layout)                 -  1,159   122    793     244   17,044     8,412     7,083       1,549 Added at layout in clusters, inputs
                                                                                                            tied, outputs open; tie cells count
                                                                                                            as logic.
============================= ======== ====== ===== ====== ======= ======== ========= ========= =========== ====================================

.. unit-sizes stripe_engine end

The top's units are listed below. The first estimates by unit add up to
16,700; the plan's 17,000 for the level left 300 cells unassigned.

.. unit-sizes portolan_tmo begin

.. Generated by make unit-sizes (flow/scripts/unit_sizes.py) from the synthesis of
   portolan_tmo with its units kept, sources of commit 8a7572c.
   Estimates and reasons come from flow/unit_sizes.csv.  Do not edit by hand.

======================================= ======== ====== ====== ====== ======= ======== ========= ========= =========== ====================================
Unit                                    Estimate  Cells  Flops  Logic Buffers Area um2 Flops um2 Logic um2 Buffers um2 Main reason for the difference
======================================= ======== ====== ====== ====== ======= ======== ========= ========= =========== ====================================
cdc_fifo x 8                               7,000 16,252  3,748  7,199   5,305  296,644   189,182    72,554      34,907 Storage in flops, 16 words of 23 or
                                                                                                                       24 bits a FIFO (3,008 flops), and a
                                                                                                                       16-way read multiplexer on every
                                                                                                                       bit.
config_decoder                               900  4,470    678  2,826     966   68,697    33,220    29,459       6,018 Pending and committed copies of the
                                                                                                                       configuration packet, frame
                                                                                                                       counters, the alignment of four
                                                                                                                       streams and the product of the
                                                                                                                       grid-extent check.
grid_arbiter (8 SRAMs)                     4,000 15,019  2,832  8,212   3,975  249,252   138,831    83,887      26,534 Update and fetch queues of eight
                                                                                                                       entries for each engine in flops
                                                                                                                       (1,664), and the four pairs.
of which bank_rmw x 4 (8 SRAMs)                -  4,786    736  3,231     819   74,122    36,081    32,365       5,675 Two 32-bit prefix adders, the addend
                                                                                                                       and write registers and the response
                                                                                                                       registers of each pair.
grid_sequencer                             3,000 15,421  3,180 10,068   2,173  272,730   155,881   101,484      15,366 Sixteen restoring divide stages,
                                                                                                                       each a 33-bit subtractor and its
                                                                                                                       remainder register, and the 32-bit
                                                                                                                       windows of four blur units.
spine register slices x 4                  1,500    116    116      0       0    5,683     5,683         0           0 Only the return path has spine
                                                                                                                       slices. The request registers are
                                                                                                                       the arbiter's queues.
reset_sync x 2, reset_request, sync_2ff      300     11      9      2       0      463       441        22           0 The FIFOs' pointer synchronizers
                                                                                                                       count with the FIFOs.
glue                                           -     59      1      6      52      539        51        56         432 Buffers on nets between the units.
--------------------------------------- -------- ------ ------ ------ ------- -------- --------- --------- ----------- ------------------------------------
units kept                                16,700 51,348 10,564 28,313  12,471  894,008   523,287   287,463      83,257
flat netlist                                     51,103 10,564 28,368  12,171  885,365   517,581   288,614      79,170
--------------------------------------- -------- ------ ------ ------ ------- -------- --------- --------- ----------- ------------------------------------
spare cells (layout)                           -  1,862    196  1,274     392   27,383    13,514    11,380       2,489 Added at layout in clusters, inputs
                                                                                                                       tied, outputs open; tie cells count
                                                                                                                       as logic.
======================================= ======== ====== ====== ====== ======= ======== ========= ========= =========== ====================================

.. unit-sizes portolan_tmo end

2. Clocks and resets
====================

``core_clk`` clocks the engines, the grid and the core side of every FIFO.
``fabric_clk`` clocks the stream ports and the fabric side of every FIFO. The
only crossings are the eight FIFOs (Gray-coded pointers through two-flop
synchronizers) and the resets. Each reset asserts asynchronously
and is released through a two-flop synchronizer.

A core reset is first carried into the fabric domain by ``reset_request``,
a flop that ``core_rst_n`` clears at once followed by two stages of
``fabric_clk``, so a pulse of any width is seen and the fabric side acts on
it only at an edge. With the request at its output, the fabric side flushes
every FIFO's fabric side, which lowers ``tready`` and stops the write
streams' loads, and at the next edge its register ``core_hold_n`` clears the
core logic's ``reset_sync``. It holds that clear until the request has ended
and it has seen the core logic in reset through a ``sync_2ff``, which also
ends the flush two fabric edges after the core logic leaves reset. A fabric
reset clears the core logic's ``reset_sync`` and the fabric side at once.
Either reset therefore resets all core logic for at least two ``core_clk``
edges, no read beat is taken while the core logic is in reset, and a write
beat that is presented stays presented until it is taken. Every stream port
changes only on ``fabric_clk`` edges except at a fabric reset's fall. The
behaviour at the ports is in the interface document, section 6.

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1. ``test_mode`` holds
every reset inactive (the reset synchronizers' outputs and the fabric flush
are forced inactive), except the clears of the synchronizers' own flops, which
the reset ports drive directly, and opens every clock gate through the gate's
test enable. Scan is
full. Chains do not mix clocks and never end on a synchronizer's first stage.

With functional clocks and ``test_mode`` at 1, every clock-gated register
loads on each ``core_clk`` edge. A slice-cache word then takes the engine's
slice response register, which captures ``slice_resp_value`` in every cycle,
and a configuration register or tone-curve entry takes the engine's
registered configuration bus.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind the wrapper
``clock_gate`` and are placed on the tone curve, the configuration registers,
the slice cache and the splat bins. The pipeline registers of the back half
of the engine (splat, slice, interpolation, tone and output stages) are also
clock-gated on the engine's stall enable ``advance``, in place of a hold
multiplexer on every flop, which saves about 2,800 cells an engine. Synchronizers are the wrapper
``sync_2ff``. SRAMs sit behind ``sram_1p_512x64`` and ``sram_2p_512x32``,
which tie the BIST inputs off, tie ``A_DLY`` and ``B_DLY`` to 1, write all
bits (bit mask all ones) and keep the macro's pin names visible.

3. Frame and stripes
====================

The frame is up to 3840 x 2160. Stripe k receives ``in_width`` columns per
line starting at frame column ``first_column``, of which the first
``apron_left`` and the last ``apron_right`` are apron columns. Apron columns
feed the filters and are neither splatted nor sent out. A typical 3840-wide
frame gives every stripe 960 output columns, with 32 apron columns on each
inner side (``in_width`` 992 for the outer stripes and 1,024 for the inner).

Within the engine an input pixel has input column c (0 to ``in_width`` - 1)
and row r (0 to ``height`` - 1). Its frame column is X = ``first_column`` + c
and its frame row is Y = r. ``first_column`` and the aprons are even, so
level-1 columns line up across stripes.

4. Pixel path arithmetic
========================

Every figure below is exact. The reference model (``model/portolan_model.py``)
implements these rules, and the RTL must match them bit for bit. ``>>`` is an
arithmetic (flooring) shift, ``round(v)`` is ``floor(v + 0.5)`` and
``clamp(v, lo, hi)`` limits v to the range.

4.1 Log conversion
------------------

The table ``LOG[i] = round(2048 * log2(1 + i / 64))`` has 65 entries (i = 0 to
64, ``LOG[64]`` = 2048). For an input p:

- p = 0 gives code 0.
- Otherwise e = floor(log2 p) (0 to 19), m = (p << (19 - e)) & 0x7FFFF, i = m
  >> 13, t = (m >> 6) & 127, and the code is Y0 = (e << 11) + LOG[i] +
  (((LOG[i+1] - LOG[i]) * t + 64) >> 7).

The code lies in 0 to 40,960.

4.2 Level-1 Gaussian
--------------------

Level 1 has H1 = ceil(height / 2) rows and W1 = ceil(in_width / 2) columns.
With the binomial weights w = [1, 4, 6, 4, 1] for offsets -2 to +2 and
coordinates clamped to the stripe (rows to 0 to height - 1, columns to 0 to
``in_width`` - 1):

    G1(i, j) = ( sum over a, b of w[a] * w[b] * Y0(2i + a, 2j + b) + 128 ) >> 8

Clamping at the top and left edges is done by the line buffers (row 0 is
written as all four buffered lines), and at the bottom and right edges by
repeating the last line (drain lines) and the last column.

4.3 Expansion and Laplacian
---------------------------

The expanded level-1 Gaussian E(r, c) is separable. Level-1 indices are
clamped to 0 to H1 - 1 and 0 to W1 - 1. First, for each level-1 column j:

- r even, k = r / 2: V(r, j) = G1(k - 1, j) + 6 G1(k, j) + G1(k + 1, j)
- r odd, k = (r - 1) / 2: V(r, j) = 4 G1(k, j) + 4 G1(k + 1, j)

Then along the row:

- c even, m = c / 2: S = V(r, m - 1) + 6 V(r, m) + V(r, m + 1)
- c odd, m = (c - 1) / 2: S = 4 V(r, m) + 4 V(r, m + 1)

and E(r, c) = (S + 32) >> 6. The Laplacian is L(r, c) = Y0(r, c) - E(r, c),
a signed 17-bit value.

4.4 Splat
---------

Every level-1 sample (i, j) whose input column 2j is not an apron column
(``apron_left`` <= 2j < ``in_width`` - ``apron_right``) is splatted into the
cell

    x = min(15, (X * grid_x_step) >> 20), with X = first_column + 2j
    y = min(7,  (Y * grid_y_step) >> 20), with Y = 2i
    z = min(7,  (G1(i, j) * grid_z_step) >> 20)

adding G1(i, j) to the cell's sum and 1 to its count. Since the grid only
sums, the final grid does not depend on how the engine batches updates. The
engine keeps eight bins (sum and count) for the current run of samples with
one (x, y), and flushes every bin with a count above zero when x changes or
the level-1 row ends. Each flush is one update (cell, 24-bit sum, 8-bit
count). The decoder accepts only configurations whose samples all lie inside
the grid (interface document, section 3), so the clamps above never act on x
or y, a cell spans at most 241 columns, and a run holds at most 121 samples.
Neither field overflows.
``frame_splat_done`` rises once the last level-1 row (which needs the drain
lines) is flushed and every update is committed.

4.5 Slice
---------

Each output pixel (non-apron, row r, column c) takes its base from the
previous frame's grid, read at the continuous position

    gx = clamp(X * grid_x_step + (grid_x_step >> 1) - 2^19, 0, 15 * 2^20)
    gy = clamp(Y * grid_y_step + (grid_y_step >> 1) - 2^19, 0,  7 * 2^20)
    gz = clamp(E(r, c) * grid_z_step + (grid_z_step >> 1) - 2^19, 0, 7 * 2^20)

with integer parts ix = gx >> 20 (likewise iy, iz), weights fx = (gx >> 12) &
255 (likewise fy, fz), and upper taps ix1 = min(ix + 1, 15), iy1 = min(iy +
1, 7), iz1 = min(iz + 1, 7). The slice cache holds six grid columns from
x_base, the ix of the stripe's first output column, for two grid rows; the x
taps are clamped to x_base to x_base + 5. With the interpolation

    lerp(a, b, w) = a + (((b - a) * w + 128) >> 8)

the base is formed along x, then y, then z:

    vyz = lerp(G[ix][y][z], G[ix1][y][z], fx)   for y in {iy, iy1}, z in {iz, iz1}
    vz  = lerp(v(iy)z, v(iy1)z, fy)             for z in {iz, iz1}
    B   = lerp(v(iz), v(iz1), fz)

where G is the 16-bit value that a slice fetch returns. When the grid row
pair changes between lines, the engine fetches the new row and may stall its
input for up to 128 cycles.

4.6 Tone curve and blend
------------------------

With N = ``TONE_CURVE_ENTRIES``, entries C[0] to C[N-1] and the base B:

    q     = B * (N - 1)
    idx   = q >> 16,  frac = (q >> 8) & 255,  idx1 = min(idx + 1, N - 1)
    T     = C[idx] + (((C[idx1] - C[idx]) * frac + 128) >> 8)
    out   = T + (E - B) + ((L * detail_gain + 128) >> 8)
    Yout  = clamp(out, 0, 24575)

The tone curve maps the input log code to the output log code, whose full
scale 24,576 stands for 4,096. The expanded Gaussian minus the base passes at
unit gain and the Laplacian is scaled by ``detail_gain`` (u4.8).

4.7 Output
----------

The table ``EXP[i] = round(4096 * 2^(i / 64))`` has 65 entries (``EXP[64]`` =
8192). With e = Yout >> 11, f = Yout & 2047, i = f >> 5 and t = f & 31:

    m     = EXP[i] + (((EXP[i+1] - EXP[i]) * t + 16) >> 5)
    luma  = min(4095, (m << e) >> 12)
    gain  = clamp((Yout - Y0 + 16384 + 32) >> 6, -512, 511)

The gain is the log2 ratio of output to input luma, each as a fraction of its
full scale, in 1/32 stop. The offset 16,384 is 20 - 12 stops in code units.

4.8 Latency and order
---------------------

Output row r leaves the engine while input row r + 4 (or a drain line) is
taken, so output is four lines and a fixed number of cycles behind input.
After the last input line the engine generates four drain lines itself, which
repeat the last line. Output is in raster order with ``pix_out_first`` on the
first pixel of the frame and ``pix_out_last`` on the last pixel of each line.

5. Grid
=======

5.1 Cells and banks
-------------------

The grid has 1,024 cells a frame: 16 columns, 8 rows and 8 bins. A cell's
index is {x[3:0], y[2:0], z[2:0]}. Its pair is z[1:0] and its address in the
pair is {parity, x, y, z[2]}, so each pair holds 256 cells of each of the two
frame buffers. Each pair is a sum bank and a count bank
(``RM_IHPSG13_2P_512x32_c2_bm_bist``), at the same address. Port B reads and
port A writes.

The splat buffer has parity P and the slice buffer parity P xor 1. P is 0
after a reset and toggles at step 3 of every frame boundary.

5.2 Read-modify-write
---------------------

Each pair accepts one update (cell, sum, count) per cycle. An update's
address reaches ``B_ADDR`` in cycle n and is captured at the end of it,
``B_DOUT`` is valid late in cycle n + 1, and the new value is captured from
``A_DIN`` at the end of cycle n + 1. An update to the same cell in cycle n + 1
issues no read. Its addend is added to the first one from registers while the
macro reads, and ``A_DIN`` takes ``B_DOUT`` plus both. An update to that cell
in cycle n + 2 reads normally and sees the folded write. No flop captures the
adder's output, so the only path after the read access is ``B_DOUT`` through
one 32-bit adder to ``A_DIN``. Register-launched writes (blur, clear,
initialization) get their hold delay before the write-data multiplexer, never
on the shared ``A_DIN`` net.

5.3 Arbitration and slice fetch
-------------------------------

Each pair's port B serves one slice read or one update read per cycle, slice
reads first, and the engines are served round robin within each kind. Each
engine has an 8-entry queue for updates and one for fetches at the bank
section, matched by its 8 credits. A fetch without contention passes these
registers: the engine's request register (edge 0), the request register at
the bank section (1), the macro's capture of ``B_ADDR``, which is driven
straight from arbitration (2), the response register at the pair's pins (3),
the spine return register (4) and the engine's response register (5). One
more register slice each way fits the limit of 7 cycles.

5.4 Blur and normalization
--------------------------

With s and c the sum and count of the splat buffer as arrays over (x, y, z),
the sequencer runs three passes, along x, then y, then z. Each pass takes

    s'(k) = (s(k - 1) + 2 s(k) + s(k + 1) + 2) >> 2
    c'(k) = c(k - 1) + 2 c(k) + c(k + 1)

with zero outside the grid. Sums keep their scale and counts grow by 4 a
pass. A cell spans at most 241 columns and 270 rows, so one stripe puts at
most 121 x 135 = 16,335 samples into it, and four stripes whose columns
overlap at most 65,340. With samples of at most 40,960, no sum exceeds
2.68e9 and no count 4,181,760, so neither overflows 32 bits. The
normalized value of a cell is

    v = centre(z)                           if c''' = 0
    v = min(65535, (s''' * 64) / c''')      otherwise (quotient floored)

    centre(z) = min(65535, floor((2z + 1) * 2^19 / grid_z_step))

and is written into the sum bank (the count bank is written with zero). A
slice fetch returns bits [15:0] of the sum bank. The division is a
restoring divider of 16 stages, one quotient bit a stage, with a new cell
every cycle. Blur and normalization take at most 2,048 cycles.

5.5 Clear, initialization and bin centres
-----------------------------------------

At step 3 the old slice buffer is written with zeros in both banks of every
pair. Grid initialization after a reset writes zeros into the splat buffer
and bin centres into the slice buffer. Writing bin centres stores centre(z)
in every cell of the current slice buffer, with the grid steps of the new
configuration. Each of these takes 256 cycles, all four pairs in parallel.

6. Verification rules in the RTL
================================

The RTL carries these assertions for simulation: no blur word overflows
(sequencer), a slice fetch without contention takes at most 7 cycles for
every engine and pair (top), and every stream port keeps the AXI4-Stream
rule that a presented beat holds its data until it is taken (top).

7. Floorplan
============

7.1 Outline and utilization
---------------------------

Utilization is the area of the synthesized standard cells and SRAMs over the
core area. Cells added by the flow (buffers, hold cells, taps, fill) are not
counted. At the top the engines' footprints are taken out of both terms.
Each level's outline is derived from its synthesized area with the targets
below, and is derived again whenever ``TONE_CURVE_ENTRIES`` moves.

=================== ============ ==================================================
Level               Utilization  Outline
=================== ============ ==================================================
``stripe_engine``   53%          die height fixed at 1,390 um, width from the area
``portolan_tmo``    52%          4.5:1, long axis east to west
=================== ============ ==================================================

The engine's height is set by the top. With a 150 um spine and a bank
section about 1.55 mm wide, four engines in a row make a 4.5:1 block when
each is about 1.39 mm tall. At 29,652 cells the engine's synthesized area is
955,390 um2, of which 450,307 um2 are its three SRAMs, so its core is
1.80 mm2 and its die 1,316.6 x 1,387.3 um (run engine-full-5). The top's
synthesized cells and SRAMs take 2.08 mm2 outside the engines, which gives
a die of 7,144.3 x 1,587.6 um (run top-full-1). The placed level is held to
its target within one point. The top's synthesis reads the engine's timing
views, so a new engine layout moves its area a little: with the spare
cells the derived core grew by one row and the die by 16.8 um (the first
release 1.1 candidate, ``runs/release-1.1-rc1.rst``). The top's core is therefore
held at the freeze's 418 rows in its settings, which keeps the die at
7,144.3 x 1,587.6 um.

7.2 Engine
----------

All signal pins of the engine are on its south edge, on Metal2, ordered by
data flow from west to east (pixel input, configuration, frame handshake,
slice, splat, pixel output, then clock, reset and test), and keep 20 um from
each corner. The two level-0 SRAMs (784.5 x 191.3 um) stand along the north
edge, flush with the west core edge, and face each other across a 60 um
shared pin channel: the upper one is R0, with its pins facing south, and the
lower one is mirrored (MX), so that its pins face north. The level-1 SRAM stands below them, 20 um from
the lower body, with its pins facing the logic to the south. No SRAM pin edge
faces another macro's body. Every SRAM has a 10 um keep-out ring with no
rows in it. A 28.8 um strip east of the SRAM column's ring, from the
level-1 SRAM up to the level-0 pin channel, takes no cells: every wire from
the pin channel to the logic below turns the column's south-east corner
there, and with cells beside the ring global routing ran out of tracks and
detoured nets around it (run route-congestion-1).

7.3 Top
-------

The engines stand in a row along the north side, E0 and E1 west of the bank
section and E2 and E3 east of it. Engines of one side are 20 um apart, which
leaves a plain channel well under the 40 um limit, and each side keeps 20 um
(two keep-out rings) from the bank section. The bank section holds the four
pairs in two columns of two. A pair's sum and count banks (685.5 x 219.8 um)
face each other across a 140 um read-modify-write channel, which holds the
pair's two 32-bit adders, about 180 registers and the tie cells of the
macro's unused inputs at about 40% density. The upper bank of each pair is
R0 and the lower one MX; the west column is mirrored about its vertical axis,
so that every adder's high-order end lies away from the centre channel. The
centre channel between the columns is at least 150 um wide and holds the
arbiter and the sequencer. The arbiter's request queues stand in a region
along the spine's north edge under the bank section, together with their
logic up to the next registers on either side; with the registers alone
there, their multiplexers sat in the spine and every queue entry crossed
the spine's edge two or three times (run route-congestion-1).

A spine channel of at least 150 um runs along the south edge under the
engines and the bank section. The engines stand against the north core
edge, so the spine takes every row below them (193 um at a 4.5:1 outline),
because at 147 um the buses of E2, E3 and the streams of E0 and E1 left 41
routing edges short of tracks under the south-west corner of E2
(run top-route-2). It carries the streams, the FIFOs and the grid request and
response buses, with register slices where a hop needs them. Read streams,
reset, test and status ports are on the west edge, write streams on the east
edge, on Metal3 and Metal5, at least 10 um from the spine's edges.
``core_clk`` and ``fabric_clk`` enter at the middle of the south edge on
Metal4, 20 um apart.

7.4 Routing layers
------------------

The engine routes signals on Metal1 to Metal5 and carries its power grid on
Metal5 and TopMetal1, with its supply pins on TopMetal1 straps (2.2 um wide,
36.48 um pitch). The top routes signals up to TopMetal1 and uses TopMetal2
for power only (8 um straps at 50.4 um pitch). Metal5 straps at 15.12 um
pitch cross the SRAMs' Metal4 supply pins at both levels.

7.5 Scan chains
---------------

Scan flops replace the functional flops after the floorplan, and chains are
stitched by location after the first global placement. Each chain holds
registers of one clock and never ends on a synchronizer's first stage. A
chain runs out and back in bands, so that both of its ends lie at the edge
of its ports: the south edge in the engine and the west edge at the top.
Port buffers go in at the engine's stitch and at the top's clock tree, and
no later repair removes them.

================= ====== ======================= ==============
Level             Chains Ports                   Clock
================= ====== ======================= ==============
``stripe_engine`` 2      ``scan_in[1:0]``        ``core_clk``
``portolan_tmo``  2      ``scan_in[9:8]``        ``core_clk``
``portolan_tmo``  2      ``scan_in[11:10]``      ``fabric_clk``
================= ====== ======================= ==============

At the top, chains 0 to 7 are the engines' chains, two an engine
(``u_engineK`` on ``scan_in[2k+1:2k]``). ``scan_en`` reaches every scan flop
through a buffer tree.

7.6 Spare cells
---------------

Each level carries spare cells, so that a logic fix after the base layers
are taped out can be made in metal alone. The spares stand in clusters on
a square grid over the standard-cell area, placed after global placement
in the placement's white space, with every input tied and every output
open. A fix takes the spares of the nearest cluster, and its reach is the
distance from the pins that it joins to that cluster.

The reach follows from the delay that an ECO net may add. A spare at
distance d adds about 2d of wire (to the spare and back) on Metal2 and
Metal3, at about 0.145 fF/um with the levels' fitted layer values. At the
slow corner a drive-1 gate gains about 4.5 ps for each fF of load
(``sg13g2_nand2_1``: 0.13 ns at 23 fF against 0.03 ns at 1 fF), so each um
of reach costs about 1.3 ps, and a reach of 151.2 um about 0.2 ns a spare
stage. A fix of two spare stages then costs about 0.6 ns with the gates'
own delay, which fits the slack of any path but the few slowest of either
level. On a square grid of pitch p, no point lies farther than p from the
nearest grid point (p/2 in x and in y), so the pitch equals the reach:
151.2 um, forty rows and 315 sites.

A cluster holds the gates that a logic fix most often needs and two scan
flops, as listed below. Each input is tied low, except the flops' resets,
which are tied high, through the kit's tie cells with at most eight pins a
tie cell (the Liberty fan-out limit), which takes four low and one high
tie cell a cluster. The flops' clock pins are on ``core_clk`` ahead of the
clock tree, so that each flop is a sink of a nearby leaf and a fix can use
it without touching the tree. A trial sign-off run of the checks that the
flops touch (constrained, clocks, crossings, equiv and rtl) passed at both
levels with the flops clocked. With their clock pins left open the same
flops failed the constraint check in both modes. With the clock pins tied
low that check passed in an early run, since a constant clock pin leaves
the flop untimed rather than unclocked, so tying would have hidden the
flops from timing altogether (Portolan-TMO design review, finding R18).

============ ==================== ===== ========
Kind         Cell                 Count Area um2
============ ==================== ===== ========
inverter     ``sg13g2_inv_1``     2     10.9
buffer       ``sg13g2_buf_1``     2     14.5
NAND         ``sg13g2_nand2_1``   2     14.5
NOR          ``sg13g2_nor2_1``    2     14.5
AOI          ``sg13g2_a21oi_1``   1     9.1
OAI          ``sg13g2_o21ai_1``   1     9.1
XOR          ``sg13g2_xor2_1``    1     14.5
multiplexer  ``sg13g2_mux2_1``    1     18.1
scan flop    ``sg13g2_sdfrbp_1``  2     137.9
tie cells    ``sg13g2_tielo``,    5     36.3
             ``sg13g2_tiehi``
total                             19    279.4
============ ==================== ===== ========

A grid point takes a cluster where a row runs under it and no macro's
keep-out ring lies within 15 um. The counts below come from the flow's
spare stage. The spares are fixed in place once legal, kept out of every
repair and resizing, and stand outside the scan chains, which are stitched
before they are placed. The floorplan check still judges the synthesized
cells' utilization of section 7.1 and reports the spares' area beside it.

=================== ======== ====== ========== ========== ==============
Level               Clusters Spares Tie cells  Area um2   Share of cells
=================== ======== ====== ========== ========== ==============
``stripe_engine``   61       854    305        17,045     2.7%
``portolan_tmo``    98       1,372  490        27,383     2.3%
=================== ======== ====== ========== ========== ==============

The share is over the standard-cell area of the spare stage's database.
The top's counts are those of its outline held at the freeze's 418 rows
(section 7.1); the first release 1.1 candidate, one row taller, took 101
clusters (1,414 spares, 505 tie cells).

8. Timing budgets
=================

8.1 Clocks and margins
----------------------

Both levels are timed at the slow corner with 5% on-chip variation on cells
and nets, early and late, and with each clock's uncertainty (``core_clk``
0.26 ns setup and 0.05 ns hold, ``fabric_clk`` 0.23 ns and 0.05 ns). Each
stage's checkpoint enforces the least setup slack that it accepts.

=================================== ============== ===================================
Stage                               Least slack    Note
=================================== ============== ===================================
synthesis, floorplan, power, scan   -0.90 ns       no placed wires yet
global and detailed placement       -0.43 ns       5% of the core period
placement, ``fabric_clk`` (top)     -0.38 ns       5% of the fabric period
clock tree                          0.00 ns        propagated clocks, hold met at fast
global route                        -0.10 ns       routed estimate reads worse than
                                                   extraction
detailed route and final            0.00 ns        extracted, setup slow and hold fast
=================================== ============== ===================================

Placement, the clock tree and global routing estimate wires with each
level's own layer resistance and capacitance, fitted to OpenRCX's
extraction of that level's routed layouts (``flow/LEVEL/layer_rc.tcl``,
the mean of the fits of several layouts). The project's RC fit check holds
a layer's capacitance, where the layer carries at least 1% of the routed
length, and its resistance, where it carries 1% of the wire resistance, to
within 15% of a fit on the current layout, and the worst 200 setup
endpoints of the estimate and of extraction to within 4% of the period of
each other. The requirement's agreement is judged against sign-off's own
timing report of the same layout (``make check-rc-signoff``), which also
gives the share of each endpoint's difference that the Liberty revision
explains.

8.2 SRAM timing
---------------

At the slow corner the grid banks give ``B_DOUT`` 6.45 to 6.86 ns after
``B_CLK`` and take ``A_DIN`` with a setup of -1.08 to -0.34 ns. The
line-buffer SRAMs are alike. Every SRAM output is registered next to its
macro, except on the grid's read-modify-write path.

8.3 Bank read-modify-write
--------------------------

The path from ``B_DOUT`` through the 32-bit adder to ``A_DIN`` starts
about 6.7 ns after the clock edge. With 0.26 ns of uncertainty, 5% late
derate on the access and a setup of -0.34 ns or better, about 1.7 ns remain
for the adder and its wires. The adders are bit-sliced along the pair's pin
edge in the read-modify-write channel. ``A_DIN`` needs up to 1.2 ns of hold
at the slow corner, so register-launched writes take their delay cells
before the write-data multiplexer.

8.4 Ports and engine budgets
----------------------------

Stream ports are timed against the mean clock arrival at the top's
registers: the read streams at the west edge with 3.4 ns outside, the write
streams at the east edge with 3.0 ns. Other functional ports have 40% of
their clock's period outside, and scan shift has 8.0 ns at every port.

Every engine output leaves a flop and every engine input reaches a flop
through at most one gate. Such a path takes about 2.0 ns inside the engine
at the slow corner (0.5 ns clock to output, 0.3 ns for a gate, 0.9 ns of
buffers and wire to the edge, 0.3 ns of setup and uncertainty). The engine
keeps 40% of the period (3.48 ns) and the outside gets 60% (5.22 ns) for the
spine's wires and register slices.

8.5 Clock insertion
-------------------

Core clock insertion through the hierarchy is at most 5.1 ns with at most
0.6 ns of skew over every core register, engines included. The plan gives
1.2 ns to the top's trunk and 2.0 ns to an engine's tree at the slow corner.
The engine's tree is built within 2.0 ns and 0.3 ns of skew, and the top
balances the engines' clock pins with the latency that the engine's timing
view gives. The fabric tree reaches both short edges, and the port
registers stay within the window that the stream budgets leave. The window
is centred on the mean fabric arrival at the top's registers, from which
the stream budgets of section 8.4 count. A port register clocked early
loses setup slack on its input paths and hold slack on its output paths,
and one clocked late loses the reverse, so each side of the window is the
least of those slacks with ideal clocks, at each corner.

9. Power
========

Static IR drop is at most 3% a rail, split as 2.0% inside an engine and
1.0% at the top. The engine's TopMetal1 pitch (36.48 um) is half the kit's
reference pitch for that share, and the top's TopMetal2 straps at 50.4 um
land 27 vias a net on each engine strap.

Each level's drop is measured from the points where the level above feeds
it. An engine is fed where the top's TopMetal2 straps cross its TopMetal1
pins (about 1,000 points a net). The top is fed where the chip's TopMetal2
ring meets the ends of its straps on the west and east edges (two points a
strap); TopMetal2 is the kit's top metal, so the chip's grid cannot cross
the block above it. Fed so, the top's straps carry each rail's current
along the block's 7.1 mm length: at 4 um they dropped 0.91% (trial
top-ir-1, on the layout of top-full-6, 254 mW), so they are 8 um wide,
which also brings the layer to 32% against its 25% minimum density. An
engine dropped 0.04% from its feed points (trial engine-ir-1, 44.8 mW).
In the release build the top dropped 0.55% from its strap ends (run
top-full-7, 250.5 mW) and an engine 0.047% from its feed points (run
engine-full-9, 43.9 mW).
