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
interface document. Findings R5 to R16 came from the runs of the
design, and R17 to R21 from a review of the plan for release 1.1, which
adds spare cells and a metal-only ECO flow. Every finding has a test or a run that covers it. The bench runs
named below are those of the Portolan-TMO verification plan.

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
     asynchronously to ``fabric_clk``.            both change on fabric edges. The   crossing check of the netlist.
                                                  core logic enters reset one edge
                                                  after ``tready`` falls.
R4   Bin centres for a new scale are     serious  The bin-centre write moves into    Bench run ``scale_change`` with the
     written at step 3, before the                step 4, after the packet is read,  packet sent after the last pixels.
     packet that changes the scale is             and release waits for it.
     read.
R5   Synthesized cells are about twice   serious  ``TONE_CURVE_ENTRIES`` at 32, the  First synthesis of each level
     the plan's estimates (engine                 bottom of its range. The outlines  (cell report), sign-off size check.
     29,652 for 15,000, top 49,543 for            are derived from the synthesized
     17,000).                                     area. No fix for the count.
R6   The engine's scan outputs left the  serious  Port buffers go in at the scan     Placed engine views (engine-full-2),
     engine as bare wires (0.31 pF), so           stitch and the chains end near     top placement (top-place-3).
     the top missed setup on them.                their south-edge pins.
R7   The scan flop swap dropped every    minor    The scan stage reads the           Top scan stage margin
     constraint on a swapped flop for             constraints again after the swap.  (top-place-1 and later).
     the rest of its session.
R8   A packet accepted and then dropped  serious  The decoder compares with the last Bench run ``frame_skew``.
     with its frame left the next frame           accepted packet and keeps the
     without bin centres for a new                bin-centre write owed until the
     scale.                                       next release.
R9   Two restoring divide steps a stage  serious  One step a stage (16 stages, 8     Routed top (top-route-2), bench
     missed setup after routing by                cycles more within the 2,048 of    runs ``workload`` and
     0.058 ns.                                    the blur).                         ``scale_change``.
R10  Setup repair after the clock tree   minor    Repair keeps the port buffers.     Sign-off electrical check at the
     removed two port buffers, which                                                 top.
     sign-off asks for at every port.
R11  Gate-level runs from a random start minor    The testbench holds assertions off Sign-off gatesim at the engine.
     fired the arbiter's assertions at            until the power-on reset has
     time zero, before reset had acted.           acted.
R12  An SRAM output carried 64.07 fF     minor    Global route repairs slew and load Sign-off electrical check
     against its 64 fF limit at                   with 25% in hand, and again after  (engine-full-5).
     sign-off's capacitance scale.                hold repair.
R13  From some random starts the engines minor    The testbench gives the power-on   Sign-off gatesim at the top.
     kept their start state through the           reset twice and holds assertions
     power-on reset: a simulated                  off until it has ended.
     asynchronous reset acts on its
     falling edge only, and the core
     reset's synchronizer can start
     at 0.
R14  The layer R and C that placement,   minor    Each level reads its own values    Own RC fit check on both levels;
     the tree and global routing use              after the platform's: the mean of  trials engine-rc-1, top-rc-1,
     (the kit platform's) give 2.4 to             the least-squares fits on several  top-rc-2, engine-rc-2, top-rc-3;
     2.6 times the extracted                      routed layouts of that level,      engine-full-8, top-full-6.
     resistance and no Metal1                     generated into
     capacitance, so repair works on              ``flow/LEVEL/layer_rc.tcl``.
     estimates up to 1.17 ns off
     extracted slack at the top.
R15  Five engine mutants survive every   minor    None in the design, which is not   Sign-off mutant check
     run, and none changes an output (a           changed to remove a mutant. The    (engine-full-6 to
     row bit, a skid count, three SRAM            514-line frame and the engine      engine-full-9, eb-mut).
     reads or captures that no output             bench catch four earlier
     sees).                                       survivors, and the engine's own
                                                  sign-off bench three more.
R16  A net that crosses an engine's edge minor    None needed so far. A stricter     Own stricter antenna check on the
     is joined to its driver only at the          antenna check runs on the top's    top's merged GDS.
     top, where the router's antenna              merged GDS: a layer's ratio counts
     check reads the engine's abstract            while no diffusion is joined
     (no gate area), and the kit's deck           through it or a layer below.
     takes a driver joined through a
     higher metal as protection, so an
     engine's gate could be charged
     unseen.
R17  A test change of the metal-only     serious  Sign-off's frozen check keeps      ECO review target that removes one
     ECO that removes a tie cell is               base layers, pins and outline      tie cell from a test change and
     still taken as a metal-only                  against the signed database, and   expects frozen to fail.
     change.                                      the ECO script cuts a used spare's
                                                  pins from its tie net and leaves
                                                  every tie cell in place.
R18  A spare flip-flop with no clock     serious  The spare flops hang on            Trial sign-off of constrained,
     leaves registers unclocked, which            ``core_clk`` ahead of the tree, so clocks, crossings, equiv and rtl
     the constraint checks refuse in one          each is a sink of a nearby leaf.   at both levels; ``make
     mode or both.                                                                   spares-unclocked-selftest``.
R19  The spares move the recorded        minor    The release build runs sign-off    Full sign-off of the first build
     sign-off figures, so the release             with ``--record`` and its          with spares, without ``--record``;
     build fails ``record`` against               ``runs/signoff.csv`` is committed  the release build and its
     release 1.0's figures.                       in the release commit, which a     confirming build.
                                                  second clean build confirms
                                                  without ``--record``.
R20  A test change of the ECO flow       serious  The test changes start from a      ECO review target that sums the
     reaches the final database, the              copy in ``build/metal_eco``, run   final databases, the engine's
     engine's views or the hand-off.              sign-off with their own            views and the hand-off before
                                                  configuration and ``--out``, and   and after a test change.
                                                  the ECO script refuses an output
                                                  folder beside a signed database.
R21  The full DRC at the top judges a    minor    The full-DRC run compares the GDS  ``make drc-full-top`` and its
     layout that is not the release's.            and DEF with the release's         self-test on another run's
                                                  sign-off report before it starts   report.
                                                  and its own inputs after it ends.
R22  A pass of the RC fit check          serious  The check times both sides at      Run corner-rc-1, sections 4 and 9:
     against a nominal extraction is              sign-off's slow-corner parasitics  RC fit at both levels; the flow's
     not agreement with extracted                 and on the estimate that global    routed slack against sign-off's
     sign-off slack, which sign-off               routing times; ``make              report with the Liberty share.
     takes at maximum RC on its own               liberty-share`` gives the share
     Liberty.                                     of the Liberty revision.
R23  The ECO stage's figure moves by     minor    The stage judges every figure on   ECO stage runs of crc-2, which
     about 0.1 ns with the parasitics             the flow's own corner files,       changed nothing; no run in which
     source that it uses.                         changed layout or not (flow        it changes the layout was made on
                                                  description, section 7).           the new source.
R24  Removing setup pessimism from the   serious  Hold in each sign-off mode at both Hold sessions by mode at every
     corners or constraints can stop              corners after every stage from     stage, and sign-off, of crc-2.
     the shift paths' hold repair.                the tree on, on the stage's own
                                                  parasitics; the free test ports
                                                  and hold margins stay.
R25  A second layout that passed before  minor    The second layout is built with    Run corner-rc-1, section 4
     the fix proves nothing, and a check          both flows in clones and build     (crc-2d).
     in the release folder replaces the           folders of their own.
     release's reports.
R26  An idea judged at global route      minor    Each idea is judged through        Run corner-rc-1, sections 4 and 5.
     alone says nothing of agreement              detailed routing with the RC fit
     with extraction and can add                  check, and by the whole level's
     overflow elsewhere.                          overflow.
R27  The full DRC and the ECO test       minor    Tie each to the release build's    Open: no release 1.2 build, full
     changes can judge a layout other             layout with the project's layout   DRC or ECO test run was made.
     than the release's.                          comparison (R21, R20).
==== =================================== ======== ================================== ===================================

2. Results
==========

The result of each finding's test or run on the design as it stands is
listed below. Bench runs are those of ``make ci`` at the commit named in
the README, where all 12 top runs and the engine run pass.

==== ======================================================== ===============
Id   Result                                                   Run
==== ======================================================== ===============
D1   Flat frames match the model, no overflow assertion       bench ``flat``
D2   Shadows and highlights match the model                   bench ``hdr``
D3   Folded updates match the model; placed B_DOUT to A_DIN   bench
     at +0.238 ns or better, routed at +0.317 ns (the worst   ``same_cell``,
     core path)                                               top-place-4,
                                                              top-route-2
D4   No control output unknown after reset (RTL, both         reset-X check,
     levels); first frames after each reset match             bench resets
D5   Every line of frames after the first matches             bench
                                                              ``workload``
D6   Fabric resets mid-line, mid-packet and in the blur       bench
     recover at the next frame                                ``reset_fabric``
D7   Held write beat taken across each core reset, no stream  bench
     protocol error                                           ``reset_core``
D8   Floorplan check passes at both levels; engine global     floorplan check,
     route 150 tracks over adjusted capacity, all with free   engine-full-5
     tracks, no router marker
D9   Outlines derived from the synthesized area; see R5       cell reports
D10  Slice-latency assertion holds in every run               all bench runs
D11  Scale change slices with new bin centres                 bench
                                                              ``scale_change``
R1   Streams restart on one frame after resets near a frame   bench
     boundary                                                 ``frame_skew``
R2   Remainder of a cut packet dropped, no error counted      bench
                                                              ``packet_cut``
R3   In a core reset every stream port changes only on        all bench runs
     fabric_clk edges; tready falls at the second fabric      with resets,
     edge after core_rst_n falls and the core enters reset    crossing check
     at the next; no read beat is taken in a core reset; a
     fabric reset lowers tready and tvalid at once
R4   Packet after the last pixels: bin centres written        bench
     before release                                           ``scale_change``
R5   Open: the top's 49,543 synthesized cells exceed the      top-full-1
     specification's ceiling of 34,000 (sign-off's size bar
     of 51,000 passes)
R6   Engine scan outputs at 0.001 pF and 0.44 to 0.95 ns      engine-full-2
R7   Scan stage times the crossings with their exceptions     top-place-1
R8   Fixed as R1                                              bench
                                                              ``frame_skew``
R9   Divider path met after routing                           top-route-2
R10  Every port buffered; electrical passes at the top        top-full-1
R11  Gate-level runs pass from every start                    engine-full-5
R12  Electrical passes at both modes                          engine-full-5
R13  The top's gate-level check passes 24 of 24 on the        top-full-2,
     netlists of top-full-1 from every start                  top-full-3
R14  Open. Every judged layer fits within 15% (engine         RC fit check on
     factors 0.943 to 1.099, top 0.891 to 1.130). Against     engine-full-9,
     the project's own extraction 216 of 216 compared         top-full-7;
     endpoints at the engine and 208 of 208 at the top        check-rc-signoff
     agreed within 4% of the period (worst -0.113 and -0.176  on engine-rst-1,
     ns), which is not the requirement's measure. Against     top-rst-1
     sign-off's own report both levels miss on the layouts
     of runs engine-rst-1 and top-rst-1: 62 of 262
     endpoints at the engine and 85 of 267 at the top (run
     record core-reset-1, section 4).
R15  26 of 30 engine mutants caught, bar 26, and 20 of 20     engine-rst-1
     in control logic, with survivor 25 set aside by
     sign-off's analysis; 25 of 30 in earlier runs on a
     loaded machine (engine-prt-1)
R16  No marker on the top's merged GDS of top-full-6, whose   stricter
     engines' gates and the top's own are all judged          antenna check
R17  Frozen fails on base_layers for a test change that       ``make
     removes one tie cell; the test changes themselves keep   eco-review-tie``,
     0 changes on base layers, pins and outline, on the       eco-test-engine-1,
     release 1.1 top too                                      eco-test-top-2,
                                                              eco-test-top-3
R18  Clocked spare flops pass constrained, clocks,            spares-1
     crossings, equiv and rtl at both levels; open clock
     pins fail constrained in both modes (122 pins); clock
     pins tied low pass the early constraint check unseen
R19  The engine's full run of the spare layout without        spares-1 (development
     ``--record`` failed ``record`` on cell area, power and   build),
     setup slack; the release build's ``--record`` runs       release-1.1-rc1,
     wrote the new figures, committed in the release commit   release-1.1
     ``02b229d``, and its confirming build passed ``record``
     18 of 18 and 20 of 20 without ``--record``
R20  The ECO test runs work on copies in ``build/metal_eco``  eco-test-engine-1,
     and their own sign-off folders; the guarded layouts and  eco-test-top-2,
     views kept their sums. The guard also failed on          eco-test-top-3
     hand-off files written beside a test run, as it should,
     and passed on the release top, run before the hand-off
R21  The comparison refuses an altered GDS sum and the spare  ``make
     layout against release 1.0's signed report; the          drc-full-top-selftest``,
     candidate's full DRC was started by hand before its      release-1.1-rc1,
     signed report existed. The release's full DRC was also   release-1.1
     started by hand; the top's GDS and DEF match the signed
     run top-full-9 before it, and the GDS it judged after
     it (every deck ended, no marker)
R22  Engine: 208 of 208 within 4% (worst -0.175 ns, none      corner-rc-1
     between 3% and 4%); top: 200 of 235 (open, row
     ``rc_fit``). Against sign-off's report the flow's worst
     setup reads 0.204 ns (engine) and 0.083 ns (top) lower,
     of which the Liberty revision gives 0.210 and 0.063 ns
R23  The stage changed nothing on crc-2 at either level; the   engine-crc-2,
     case where it changes the layout was not run              top-crc-2
R24  Worst hold at every stage in func and shift, both         engine-crc-2,
     corners: engine +0.100 ns or more, top +0.083 ns or       top-crc-2
     more; sign-off hold +0.131 and +0.139 ns
R25  The fixed flow passes the engine's second layout (219 of  engine-crc-2d
     219); the top's second layout was not built
R26  Metal3 cut over the spine overflowed (245, 932 tracks);   corner-rc-1
     a full second route cleared the overflow but cost setup
R27  Open, no release 1.2                                      none
==== ======================================================== ===============
