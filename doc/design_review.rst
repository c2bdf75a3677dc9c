..
   ===========================================================================
   design_review.rst  Review findings on the Portolan-TMO plan
   ===========================================================================

=============================
Portolan-TMO design review
=============================

The architecture plan was reviewed before design work against the
requirements alone. Each finding was worked as a concrete failing case, and
the plan was changed where the case held. A second review of the plan raised
four more cases (R1 to R4), which are settled in the specification and the
interface document. Every finding has a test or a run that covers it. The
bench runs named below are those of the Portolan-TMO verification plan.

1. Findings
===========

The findings, their fixes and the tests that cover them are listed below.

==== =================================== ======== ================================== ===================================
Id   Failing case                        Severity Fix                                Covering test or run
==== =================================== ======== ================================== ===================================
D1   An unscaled [1 2 1] blur of a       serious  Each pass divides sums by 4 with   Bench runs ``flat`` (full scale and
     flat bright frame wraps the 32-bit           rounding, counts stay exact, the   mid grey) against the model, and
     sum words (1.0e10 after two                  division multiplies by 64          the sequencer's overflow assertion
     passes).                                     (specification 5.4).               in every run.
D2   A u2.8 chroma gain cannot carry a   serious  The gain is the log2 ratio of      Bench run ``hdr`` (deep shadows and
     20-bit to 12-bit map (2^-7.1 for a           normalized output and input luma   clipped highlights) against the
     highlight, 2^11.6 for a lifted               in s4.5 (specification 4.7).       model.
     shadow).
D3   A register holding the value being  serious  No flop captures the adder. A      Bank pipeline model (protocol
     written fails setup by 0.6 ns.               same-cell update in the next       models, section 2), bench run
                                                  cycle is folded into the write.    ``same_cell``, placed timing of
                                                                                     B_DOUT to A_DIN.
D4   The grid is never initialized, so   serious  Zeros into the splat buffer and    Four-state simulation after reset,
     frame 1's base adds to power-up              bin centres into the slice buffer  bench runs ``reset_core`` and
     contents.                                    after every reset.                 ``reset_fabric``.
D5   The last level-1 row is splatted    serious  Step 1 waits for splat-done, sent  Frame sequence model, bench
     while the blur rewrites the banks.           once the last row's flushes are    comparison of every line of frames
                                                  committed.                         after the first (``workload``).
D6   A fabric reset alone deadlocks the  serious  A reset of either domain resets    Bench run ``reset_fabric`` (mid-line,
     frame sequence.                              all core logic, engines and        mid-packet, during the blur), each
                                                  decoder drop beats to the next     followed by a frame start.
                                                  frame start.
D7   A core reset drops a presented      serious  The write beat is held until       Bench run ``reset_core`` with
     write beat without a handshake.              taken, then the stream idles to    backpressure, stream protocol
                                                  its next first pixel.              checks on every port in every run.
D8   Three 784 um SRAMs cannot sit side  serious  Level-0 pair face each other       Floorplan check in CI, engine global
     by side on a 1,136 um engine's               across a shared pin channel, the   route without overflow.
     north edge.                                  level-1 macro faces the logic.
D9   Area underestimated, outline        serious  Estimates raised, outline derived  First synthesis area report and the
     ignores the sizing range.                    from synthesized area at freeze.   utilization check at each level.
D10  The slice fetch was counted as 5    minor    B_ADDR is driven straight from     Slice-latency assertion at the top
     cycles with a bank address                   arbitration.                       in every bench run.
     register, which makes it 6.
D11  A grid-scale change slices the old  minor    Bin centres are written for the    Bench run ``scale_change``.
     grid at wrong positions.                     new scale.
R1   A reset near a frame boundary       serious  Frame number in ``tuser[3:2]``;    Bench run ``frame_skew``, frame
     leaves stripe 0 one frame behind             streams are aligned before every   sequence model.
     stripes 1 to 3 for good.                     release (interface 7.3).
R2   After a reset the rest of a cut     serious  Only ``tuser[1:0]`` = 2'b11 starts Bench run ``packet_cut``.
     packet is taken as a new header.             a packet; the decoder drops to it
                                                  after a reset.
R3   A core reset changes ``tready`` and serious  The core reset reaches the fabric  Bench protocol checks during resets
     the write-stream output                      side through a synchronizer, so    (``tready`` only on fabric edges),
     asynchronously to ``fabric_clk``.            both change on fabric edges.       crossing check of the netlist.
R4   Bin centres for a new scale are     serious  The bin-centre write moves into    Bench run ``scale_change`` with the
     written at step 3, before the                step 4, after the packet is read,  packet sent after the last pixels.
     packet that changes the scale is             and release waits for it.
     read.
==== =================================== ======== ================================== ===================================
