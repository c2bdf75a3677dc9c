..
   ===========================================================================
   protocol_models.rst  Model checking of the grid and frame protocols
   ===========================================================================

===============================
Portolan-TMO protocol models
===============================

Two parts of Portolan-TMO have ordering rules that the RTL must keep: the
read-modify-write pipeline of a grid bank pair, which reads a cell and writes
it back a cycle later while further updates arrive, and the frame sequence
between the engines, the grid arbiter, the grid sequencer and the
configuration decoder, which must survive a reset of either clock domain at
any point. Each is written as a small Murphi model and checked exhaustively
with Rumur before its RTL is written. ``make model`` runs both
(``model/murphi/run.sh``). It is not part of CI.

1. Checking method
==================

Rumur (Debian package ``rumur``, version 2025.02.02) turns each model into a C
verifier, which is compiled with ``cc -O2 -mcx16 -pthread`` and run on four
threads with a limit of five minutes. A model passes only when the verifier
exits with zero, prints ``No error found`` and reports the size of the whole
state space. Every run checks the invariants and assertions in each reachable
state, the liveness properties (from every reachable state a state with the
property can be reached), every cover statement (each must be hit at least
once) and deadlock in Rumur's stuttering sense. Fields that hold no value in
the current state are left undefined, which keeps idle registers from
multiplying the states and makes any read of an idle field an error.

The results of the run of ``model/murphi/run.sh`` on the models as committed
with this document are listed below, at a machine load of 5 to 7. The third
row is a separate run of the frame sequence model with three engines and at
most two resets, made once with the same tools and threads but without the
time limit, and not part of ``make model``.

======================= ========= ======== ============ ========= ============
Model                   Engines   Resets   States       Time      Result
======================= ========= ======== ============ ========= ============
bank read-modify-write  2         none     2,918,160    35 s      no error
frame sequence          2         3        231,890      15 s      no error
frame sequence          3         2        4,675,760    815 s     no error
======================= ========= ======== ============ ========= ============

2. Bank read-modify-write model
===============================

2.1 Scope
---------

The model (``model/murphi/bank_rmw.m``) is one bank pair, cycle by cycle, as
given in the Portolan-TMO specification, section 5.2 and 5.3. Sum and count
share one address and one pipeline, so a single word stands for both. The
model holds every register of the pipeline and only the stall and bypass that
the specification states: slice reads take port B first, engines are served
round robin, and an update to the cell in its write cycle is folded into that
write. Its state is listed below.

======================= =====================================================
State                   Meaning
======================= =====================================================
``memory``              the macro's words, two cells in each of two parities
``reference``           sum of every granted addend per word, modulo the word
``update_request``      each engine's request register (cell, addend)
``slice_request``       one slice fetch, to the slice buffer
``write_stage``         the update read in the previous cycle, whose write is
                        captured from ``A_DIN`` at the end of this cycle
``port_b``              ``B_DOUT`` and whose read it carries (update or slice)
``round_robin``         engine with priority at the next contention
``splat_parity``        parity of the splat buffer
======================= =====================================================

One rule is one core cycle. Arbitration drives ``B_ADDR`` straight from the
request registers, the read and the write of the cycle are both applied at
the clock edge, and ``A_DIN`` is ``B_DOUT`` plus the write stage's addend,
plus the granted addend when that update folds. Engines present updates and
slice fetches between cycles in any combination. A frame boundary is one
event, allowed once every engine has sent its last flush and seen it
acknowledged: the splat buffer passes to the blur (its first read may come in
the next cycle) and the old slice buffer returns as a cleared splat buffer.

2.2 Size
--------

Two engines are the fewest that contend for port B and that can place two
updates to one cell in consecutive cycles from different sources. Two cells
per buffer are the fewest that tell a fold from a read of another cell. Words
are taken modulo 3 with addends of 1 and 2, so a lost, doubled or misrouted
addend always changes the word.

2.3 Properties
--------------

The properties checked are listed below.

======================================= ======================================
Property                                Rule checked
======================================= ======================================
data                                    Every word equals its reference,
                                        except the word in the write stage,
                                        which equals it once the write stage's
                                        addend is added.
macro rule                              No read addresses the word that port A
                                        writes in the same cycle.
order                                   A slice read returns the reference of
                                        its word, that is every update to it
                                        that was committed before the read.
ownership                               No write reaches the slice buffer.
service bound                           Without slice reads in between, an
                                        update is passed over at most once.
deadlock freedom                        From every state, a state with no
                                        request and an empty pipeline can be
                                        reached.
======================================= ======================================

Covers show that the fold, a read of the cell written in the previous cycle
(the n + 2 case) and a slice read of a non-zero word after a frame boundary
all occur.

2.4 Findings
------------

The pipeline keeps its data with the fold as specified. A second update to
the cell in cycle n + 1 must not read, and an update in cycle n + 2 reads the
folded result. No further bypass is needed.

An update is committed at the end of its write cycle: cycle n + 1 for an
update that reads in cycle n, and the same cycle for one that folds. Its
acknowledgement to the engine must not be given earlier. A read issued in
cycle m then returns every update committed by the end of cycle m - 1, and
splat-done may be followed by the blur's first read in the next cycle.

Two arbitration details are not stated in the specification and were
decided for the model. In a cycle with a slice read no update is granted,
even one that could fold without using port B. Only the round robin's winner
is checked for a fold, so a fold never overtakes the round robin.

The pipeline has no stall for a slice read of the cell being written, and
none is needed, because slice reads and updates carry different parities.
The rule that keeps them apart is the frame sequence's: updates address only
the splat buffer, and the buffers change roles only after splat-done.

With two engines an update is passed over at most once (bound checked, and a
bound of zero fails). Each slice read at the pair adds one cycle, and slice
reads are never delayed. Slice reads alone can therefore hold updates off for
as long as they keep port B busy, so the update wait at a pair is one cycle
per other engine contending plus one per slice read in between. The bound for
four engines (three cycles) follows from the round robin and is not model
checked.

3. Frame sequence model
=======================

3.1 Scope
---------

The model (``model/murphi/frame_sequence.m``) holds the frame sequence of the
Portolan-TMO interface, section 6 and 7, with each unit as a state machine and
each signal between them as a one-place channel. A receiver takes a message
in any state, and a message that its state does not expect is an error. The
units and what they exchange are listed below.

=================== ==========================================================
Unit                States and messages
=================== ==========================================================
engine              input (dropping, holding a first pixel, running), splat
                    (active, draining, done), output (first beat, active,
                    done), one splat flush in flight, configuration register,
                    and on engines 1 and up whether a dropped frame is
                    marked. Sends splat-done and last pixel to the sequencer.
grid sequencer      initialization, waiting for configuration, bin centres,
                    waiting for release, frame, blur, waiting for last pixels,
                    clear. Sends configuration request and grid ready to the
                    decoder.
decoder             dropping to a header after a reset, holding a header,
                    reading a packet, checking frame numbers, waiting for the
                    grid, releasing, running, dropping stream 0's frame after
                    a rejected or dropped packet. Marks the frame of a first
                    pixel that it drops on stream 0 (its number is held with
                    the mark). Sends configuration done (with scale and
                    whether bin centres are needed) to the sequencer, writes
                    every engine's configuration and releases the engines.
grid buffers        for each parity: initializing, zero, splat, blurring,
                    ready (with its grid scale), bin centres, clearing
read streams        for each stream, its frame number and whether the next
                    beat is a header (stream 0), a packet beat, a first pixel
                    or a pixel. After a rejected packet stream 0 sends its
                    frame or the packet again with the same number.
write streams       the beat each stream presents
=================== ==========================================================

A core reset and a fabric reset each reset all core logic and flush every
FIFO. A flush may lose the frame start at a stream's head, or the next frame
start with the tail of a frame. A core reset leaves a presented write beat in
place until the write DMA takes it. A fabric reset withdraws it, together with
the write DMA. The grid scale stands for every field whose change requires
bin centres (height, widths, aprons, first column, grid steps).

3.2 Size
--------

Two engines are the fewest at which the frame numbers of stream 0 and
another stream can disagree and at which splat-done and last pixel from
different engines interleave. Stream 1 stands for streams 1 to 3. Frame
numbers are two bits as in the interface, and the grid scale is one bit. At
most three resets are taken in one run: two are needed for a reset during the
recovery from another, and the third gives margin at little cost. The
three-engine run in section 1 adds the cases where two engines other than
engine 0 disagree with each other. It showed that the DMA assumption must
hold for the frame starts as presented as well (section 3.3).

3.3 DMA assumption
------------------

Two-bit frame numbers can order streams only if they are close. The model
therefore assumes that, after any reset, the frame starts that the streams
will next show are at most one frame apart, and checks that the design's own
drops keep them so. Flush outcomes beyond this are discarded. Both the frame
starts as the DMA presents them and those left after the drops already due
(stream 0's frame after a lost header, and the frames that a mark removes on
the other streams) must be within one frame. The first matters only with
three engines, because a mark can end at an accepted packet before a slower
stream reaches the marked frame, so two streams that a flush left two frames
apart stay apart. The DMA also presents stream 0's next packet only within
one frame of every other stream's next frame start. Without the
assumption, two resets that flush unequal amounts can leave stream 0 two
frames ahead of stream 1. Stream 0 then sees stream 1 as newer, drops frames
until the numbers agree modulo 4, and releases stripes four frames apart. By
the same arithmetic, with four streams and stream 0 between an older and a
newer stream, stream 0 drops every frame and the engines are never released
until the next reset. This case was worked by hand and is not model checked.
Section 5 lists it as open.

3.4 Properties
--------------

The properties checked are listed below.

======================================= ======================================
Property                                Rule checked
======================================= ======================================
splat ownership                         Every splat flush reaches a buffer in
                                        the splat state, never one being
                                        blurred, cleared or sliced.
slice ownership                         While any engine produces output, the
                                        slice buffer is ready (blurred or bin
                                        centres), never being cleared,
                                        blurred or initialized.
blur after every splat-done             Checked through splat ownership, since
                                        a flush that lands after the blur has
                                        started fails it (section 4, F2, F3).
clear after every last pixel            Checked through slice ownership, which
                                        fails when the clear starts early
                                        (section 4, F4).
configuration before release            At release every engine holds the
                                        configuration of the released frame.
configuration only between frames       No configuration write reaches an
                                        engine that is splatting or producing
                                        output.
bin centres before release              At release the slice buffer is ready
                                        at the packet's grid scale and the
                                        splat buffer is zero.
frame alignment                         At release every stream is at the
                                        packet's frame.
stream spread                           The design's own drops, those that
                                        a mark makes included, keep the
                                        streams' next frame starts within one
                                        frame (section 3.3).
messages                                No unit receives a message that its
                                        state does not expect.
deadlock freedom                        From every state, a step 3 clear can
                                        be reached without a further reset.
======================================= ======================================

The number of resets in a run is bounded so that deadlock can be checked at
all, since a reset is always possible. A reset at power-on changes nothing,
so every state reachable with fewer resets is also reachable after the last
allowed one, and from there deadlock freedom and the liveness property are
checked without any further reset.

Covers show a core reset while stream 1 holds its first pixel and stream 0
is still in its frame, a core reset with the packet half read, a new grid
scale after step 3, each of the two drop cases of the frame-number rule, a
rejected packet and one sent again after a rejection, a first pixel that
stream 0 drops after a reset and after a rejected or dropped frame, and
stream 1 dropping a marked frame and the frame before a marked one.

3.5 Decisions
-------------

The model settles the following points, which the interface does not state.

- The sequencer takes the release strobe in the same cycle as the engines. In
  a first draft the release reached the sequencer as a message, and an
  engine's splat-done arrived while the sequencer still waited for the
  release. In the RTL this means that the sequencer must not sample an
  engine's splat-done or output-done level in the release cycle, when those
  levels still show the previous frame.
- The frame-number check waits until every stream holds a first pixel, then
  applies the rule of the interface, section 7.3.
- A first pixel that stream 0 drops while it seeks a packet marks its frame
  on the other streams, and a rejected packet alone marks nothing (interface,
  section 7.3). A stream acts on a marked first pixel at its head before the
  decoder ends the next packet, since the stream needs a few cycles and the
  packet has 54 words. A stream still inside a frame may reach the marked
  frame only after the next accepted packet has ended the mark, and the
  frame-number check then drops it as older.
- Whether bin centres are needed is decided at release by comparing the
  packet with the configuration of the last released frame, and is forced
  for the first frame after a reset. A packet whose frame stream 0 drops is
  never compared, since nothing is written for it, and the next packet is
  compared with the frame released before it.
- The bin centres written during grid initialization are always rewritten at
  step 4 of the first frame before any slice read. A run in which
  initialization writes only the zeros passes, so they serve no check in the
  model. They are kept as specified.

4. Broken variants
==================

Each model was run once against deliberately broken copies, to show that its
checks fail. No broken copy is kept in the repository. Each variant, the
check that failed and the shortest trace are listed below.

==== ============================== ========================= ================================
Id   Variant                        Failing check             Shortest trace
==== ============================== ========================= ================================
B1   Fold disabled, so the second   macro rule                Engine 0 updates cell 1 in two
     update reads                                             consecutive cycles.
B2   Fold writes ``B_DOUT`` plus    data                      Engines 0 and 1 update cell 1 in
     the second addend only                                   consecutive cycles.
B3   Flush acknowledged at grant    ownership                 One update is granted in the
                                                              last cycle before the frame
                                                              boundary, and its write lands
                                                              in the slice buffer.
B4   Slice reads may address the    macro rule                An update of cell 0, then a
     splat buffer                                             slice read of cell 0 in the
                                                              next cycle.
B5   Service bound of zero          service bound             Both engines request in one
                                                              cycle.
F1   Frame-number check removed     frame alignment           A reset loses stream 1's first
                                                              pixel of frame 0, and the
                                                              engines are released with
                                                              stream 0 at frame 0 and stream
                                                              1 at frame 1.
F2   Blur after the first           splat ownership           Engine 1 ends its frame while
     splat-done                                               engine 0 still has a flush in
                                                              flight.
F3   Splat-done before the last     splat ownership           Engine 1 sends splat-done with
     flush is acknowledged                                    its last flush in flight, the
                                                              blur starts and the flush lands.
F4   Clear after the first last     slice ownership           After a stream-0 drop, engine 0
     pixel                                                    ends first and the clear starts
                                                              while engine 1 still produces
                                                              output.
F5   No bin centres for the first   bin centres before        First release after power-on.
     frame after a reset            release
F6   No bin centres on a grid       bin centres before        The second frame's packet, read
     scale change                   release                   after step 3, changes the grid
                                                              scale.
F7   Any packet beat taken as a     frame alignment           A reset loses stream 0's header
     header                                                   and stream 1's first pixel, and
                                                              the rest of the cut packet is
                                                              taken as frame 1.
F8   Packet read before step 4      messages                  The decoder takes the header
                                                              before the configuration request
                                                              arrives.
F9   Newer and older exchanged      streams within one frame  Stream 0 drops its frame while
                                                              it is the newer stream.
F10  A first pixel dropped on       streams within one frame  Two core resets each lose stream
     stream 0 marks nothing                                   0's header. Stream 0 drops the
                                                              first pixels of frames 0 and 1
                                                              while stream 1 still presents
                                                              frame 0.
F11  Mark set at a rejected packet  streams within one frame  The same as F10, with no packet
     and at stream 0's frame drop                             read.
     instead of at a dropped first
     pixel
F12  Marked streams drop only the   deadlock                  Stream 1 reaches frame 1 only
     marked frame, not the one                                after a rejected packet has moved
     before it                                                the mark to frame 2. It keeps
                                                              frame 1, and the DMA holds back
                                                              stream 0's next packet.
F13  Bin centres compared with the  bin centres before        After a reset a packet is dropped
     last accepted packet, dropped  release                   for stream 1's newer frame, and
     frames included                                          the next packet, of the same
                                                              scale, is released without bin
                                                              centres.
==== ============================== ========================= ================================

5. Open points and omissions
============================

The models leave out the following, each of which is covered elsewhere or
remains open.

- The DMA assumption of section 3.3 is not guaranteed by anything in the
  design. If the read DMA can hold one stream back by a frame time while
  resets occur, two-bit frame numbers are not enough, and the frame-number
  rule of the interface, section 7.3, can release stripes four frames apart
  or stop releasing. This is open.
- The bank model has one request register per engine. The 8-entry queues and
  credits at the bank section, the four engines, the sum and count banks as
  separate words, and the blur, clear and initialization writes through port
  A are not modelled.
- The model checks that marks keep the streams within one frame and the
  sequence live, not which frames are released. That a packet sent again
  after a rejection keeps its frame is shown by the case ``bad_packets``
  (Portolan-TMO verification plan, section 1.4), and the trace of F11 needs
  a reset that loses stream 0's header. A frame sent on stream 0 without a
  packet after a released frame is not modelled.
- The frame sequence model abstracts a frame to its first pixel, its body
  and its end. Line counts, drain lines, tone-curve contents, packet length
  and the error counter are not modelled, nor are the synchronizer delays and
  FIFO pointers of a reset. Those are for the bench and the crossing check.
- A splat flush is one message with its acknowledgement, one at a time per
  engine. A slice fetch is checked as a property of every state in which
  the engine produces output, not as a message.
- Neither model checks timing. The fold's path from ``B_DOUT`` to ``A_DIN``
  is a timing result of the placed and routed block.
