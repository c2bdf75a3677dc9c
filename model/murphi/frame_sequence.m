-- ============================================================================
-- frame_sequence.m    Frame sequence between engines, grid and decoder
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ENGINES : 2;
  RESETS  : 3;

type
  engine_t   : 0..ENGINES-1;
  frame_t    : 0..3;
  scale_t    : 0..1;
  parity_t   : 0..1;

  position_t : enum { AT_HEADER, IN_PACKET, AT_FIRST, IN_PIXELS };

  input_t    : enum { INPUT_DROP, INPUT_WAIT, INPUT_RUN };
  splat_t    : enum { SPLAT_IDLE, SPLAT_ACTIVE, SPLAT_DRAIN, SPLAT_DONE };
  output_t   : enum { OUTPUT_IDLE, OUTPUT_FIRST, OUTPUT_ACTIVE, OUTPUT_DONE };
  beat_t     : enum { NO_BEAT, FIRST_BEAT, PIXEL_BEAT };
  engine_message_t : enum { NO_ENGINE_MESSAGE, SPLAT_DONE_MESSAGE, LAST_PIXEL_MESSAGE };

  sequencer_t : enum { S_INIT, S_WAIT_CONFIG, S_BINS, S_WAIT_RELEASE,
                       S_FRAME, S_BLUR, S_WAIT_LAST, S_CLEAR };
  buffer_t    : enum { B_GARBAGE, B_ZERO, B_SPLAT, B_BLURRING, B_READY,
                       B_BINS, B_CLEARING };
  sequencer_message_t : enum { NO_SEQUENCER_MESSAGE, CONFIG_REQUEST, GRID_READY };

  decoder_t   : enum { D_DROP, D_HOLD, D_READ, D_CHECK, D_WAIT_GRID, D_RELEASE,
                       D_RUN, D_DROP_FRAME };
  decoder_message_t : enum { NO_DECODER_MESSAGE, CONFIG_DONE };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- read streams, seen at the core side of the FIFOs
  position     : array [engine_t] of position_t;
  stream_frame : array [engine_t] of frame_t;
  resets_left  : 0..RESETS;

  -- frame of a first pixel that stream 0 dropped while seeking a packet,
  -- marked on streams 1 and up
  marked      : array [engine_t] of boolean;
  mark_number : frame_t;

  -- engines
  input_phase     : array [engine_t] of input_t;
  held_frame      : array [engine_t] of frame_t;
  splat_phase     : array [engine_t] of splat_t;
  output_phase    : array [engine_t] of output_t;
  flush_in_flight : array [engine_t] of boolean;
  write_beat      : array [engine_t] of beat_t;
  config : array [engine_t] of record
    valid  : boolean;
    number : frame_t;
    scale  : scale_t;
  end;
  to_sequencer : array [engine_t] of engine_message_t;

  -- grid sequencer and buffers
  sequencer       : sequencer_t;
  splat_parity    : parity_t;
  splat_done_seen : array [engine_t] of boolean;
  last_pixel_seen : array [engine_t] of boolean;
  frame_scale     : scale_t;
  buffer          : array [parity_t] of buffer_t;
  buffer_scale    : array [parity_t] of scale_t;
  to_decoder      : sequencer_message_t;

  -- configuration decoder
  decoder          : decoder_t;
  packet_number    : frame_t;
  packet_scale     : scale_t;
  config_requested : boolean;
  current : record
    valid : boolean;
    scale : scale_t;
  end;
  from_decoder : record
    kind        : decoder_message_t;
    bins_needed : boolean;
    scale       : scale_t;
  end;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

-- stream 0 seeks a packet with a first pixel still ahead of it, which it
-- will drop
function first_pixel_ahead() : boolean;
begin
  return (decoder = D_DROP | decoder = D_DROP_FRAME)
       & (position[0] = IN_PACKET | position[0] = AT_FIRST);
end;

-- frame number that a stream will show at its next frame start, past the
-- frames that a mark drops, the mark of that first pixel included
function candidate(s : engine_t) : frame_t;
var next : frame_t;
    mark : frame_t;
begin
  if s = 0 then
    if decoder = D_RUN
       | ((decoder = D_DROP | decoder = D_DROP_FRAME) & position[0] != AT_HEADER) then
      return (stream_frame[0] + 1) % 4;
    end;
    return stream_frame[0];
  end;
  next := stream_frame[s];
  if position[s] = IN_PIXELS then
    next := (stream_frame[s] + 1) % 4;
  end;
  if first_pixel_ahead() then
    mark := stream_frame[0];
  elsif marked[s] then
    mark := mark_number;
  else
    return next;
  end;
  if (next + 4 - mark) % 4 = 0 | (next + 4 - mark) % 4 = 3 then
    return (mark + 1) % 4;
  end;
  return next;
end;

-- next frame starts at most one frame apart, the DMA assumption
function streams_within_one_frame() : boolean;
begin
  return forall s : engine_t do
           forall t : engine_t do
             (candidate(s) + 4 - candidate(t)) % 4 != 2
           end
         end;
end;

-- next frame start that the DMA presents on a stream, before any drop
function presented(s : engine_t) : frame_t;
begin
  if position[s] = IN_PIXELS then
    return (stream_frame[s] + 1) % 4;
  end;
  return stream_frame[s];
end;

-- The DMA assumption on the frame starts as presented. A mark can end at an
-- accepted packet before a slower stream reaches the marked frame, so after
-- a reset the starts must be within one frame before any drop as well.
function presented_within_one_frame() : boolean;
begin
  return forall s : engine_t do
           forall t : engine_t do
             (presented(s) + 4 - presented(t)) % 4 != 2
           end
         end;
end;

-- A stream acts on a first pixel at its head within a few cycles, while the
-- decoder takes a whole packet to accept or reject the next one.
function mark_pending() : boolean;
begin
  return exists e : engine_t do marked[e] & position[e] = AT_FIRST end;
end;

function newer(b : frame_t; a : frame_t) : boolean;
begin
  return (b + 4 - a) % 4 = 1 | (b + 4 - a) % 4 = 2;
end;

function bins_needed() : boolean;
begin
  return !current.valid | current.scale != packet_scale;
end;

function engine_idle(e : engine_t) : boolean;
begin
  return (splat_phase[e] = SPLAT_IDLE | splat_phase[e] = SPLAT_DONE)
       & (output_phase[e] = OUTPUT_IDLE | output_phase[e] = OUTPUT_DONE)
       & !flush_in_flight[e];
end;

-- ----------------------------------------------------------------------------
-- Reset of the core
-- ----------------------------------------------------------------------------

procedure reset_core();
begin
  for e : engine_t do
    input_phase[e] := INPUT_DROP;
    undefine held_frame[e];
    splat_phase[e] := SPLAT_IDLE;
    output_phase[e] := OUTPUT_IDLE;
    flush_in_flight[e] := false;
    undefine config[e];
    config[e].valid := false;
    to_sequencer[e] := NO_ENGINE_MESSAGE;
    undefine splat_done_seen[e];
    undefine last_pixel_seen[e];
  end;

  sequencer := S_INIT;
  splat_parity := 0;
  undefine frame_scale;
  for p : parity_t do
    buffer[p] := B_GARBAGE;
    undefine buffer_scale[p];
  end;
  to_decoder := NO_SEQUENCER_MESSAGE;

  decoder := D_DROP;
  undefine packet_number;
  undefine packet_scale;
  config_requested := false;
  undefine current;
  current.valid := false;
  for e : engine_t do
    marked[e] := false;
  end;
  undefine mark_number;
  undefine from_decoder;
  from_decoder.kind := NO_DECODER_MESSAGE;
end;

-- A flush loses what the FIFO holds. A stream at a frame start may lose that
-- start, and a stream near the end of a frame may lose the next start with
-- the tail. The rest of a cut packet is dropped by the decoder anyway.
procedure flush_stream(s : engine_t; lose : boolean);
begin
  if lose then
    if s = 0 then
      if position[s] = IN_PIXELS then
        stream_frame[s] := (stream_frame[s] + 1) % 4;
        position[s] := IN_PACKET;
      elsif position[s] = AT_HEADER then
        position[s] := IN_PACKET;
      end;
    else
      if position[s] = IN_PIXELS then
        stream_frame[s] := (stream_frame[s] + 1) % 4;
      end;
      position[s] := IN_PIXELS;
    end;
  end;
end;

-- Streams 1 and up drop that frame and the frame before it until they drop
-- it or hold a newer one. A later drop on stream 0 replaces the mark.
procedure mark_frame(number : frame_t);
begin
  for e : engine_t do
    marked[e] := e != 0;
  end;
  mark_number := number;
end;

procedure unmark(e : engine_t);
begin
  marked[e] := false;
  if forall f : engine_t do !marked[f] end then
    undefine mark_number;
  end;
end;

function lost(mask : 0..(1 << ENGINES) - 1; s : engine_t) : boolean;
begin
  return ((mask >> s) & 1) = 1;
end;

startstate "power-on reset"
begin
  for s : engine_t do
    if s = 0 then
      position[s] := AT_HEADER;
    else
      position[s] := AT_FIRST;
    end;
    stream_frame[s] := 0;
    write_beat[s] := NO_BEAT;
  end;
  resets_left := RESETS;
  reset_core();
end;

ruleset mask : 0..(1 << ENGINES) - 1 do
  rule "core reset"
    resets_left > 0
  ==>
  begin
    if input_phase[1] = INPUT_WAIT & decoder = D_RUN then
      cover "core reset with stream 1 at its first pixel and stream 0 in its frame" true;
    end;
    if decoder = D_READ then
      cover "core reset with the packet half read" true;
    end;
    resets_left := resets_left - 1;
    for s : engine_t do
      flush_stream(s, lost(mask, s));
    end;
    reset_core();
    assume streams_within_one_frame() & presented_within_one_frame();
  end;

  -- The fabric side of the write FIFOs is reset with the write DMA, so a
  -- presented beat is withdrawn only here.
  rule "fabric reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    for s : engine_t do
      flush_stream(s, lost(mask, s));
    end;
    for e : engine_t do
      write_beat[e] := NO_BEAT;
    end;
    reset_core();
    assume streams_within_one_frame() & presented_within_one_frame();
  end;
end;

-- ----------------------------------------------------------------------------
-- Engines 1 and up: input side
-- ----------------------------------------------------------------------------

ruleset e : engine_t do
  rule "engine drops beats up to a first pixel"
    e != 0 & input_phase[e] = INPUT_DROP & position[e] = IN_PIXELS
  ==>
  begin
    position[e] := AT_FIRST;
    stream_frame[e] := (stream_frame[e] + 1) % 4;
  end;

  rule "engine holds its first pixel"
    e != 0 & input_phase[e] = INPUT_DROP & position[e] = AT_FIRST
  ==>
  begin
    input_phase[e] := INPUT_WAIT;
    held_frame[e] := stream_frame[e];
  end;

  rule "engine drops a marked frame"
    e != 0 & marked[e] & input_phase[e] = INPUT_WAIT
    & ((held_frame[e] + 4 - mark_number) % 4 = 0 | (held_frame[e] + 4 - mark_number) % 4 = 3)
  ==>
  begin
    cover "stream 1 drops a marked frame" true;
    assert position[e] = AT_FIRST "held first pixel lost";
    if held_frame[e] = mark_number then
      unmark(e);
    else
      cover "stream 1 drops the frame before a marked one" true;
    end;
    position[e] := IN_PIXELS;
    input_phase[e] := INPUT_DROP;
    undefine held_frame[e];
  end;

  rule "engine holds a frame newer than the mark"
    e != 0 & marked[e] & input_phase[e] = INPUT_WAIT & newer(held_frame[e], mark_number)
  ==>
  begin
    unmark(e);
  end;

  rule "engine takes the last input beat"
    e != 0 & input_phase[e] = INPUT_RUN
  ==>
  begin
    assert position[e] = IN_PIXELS "engine input without a frame";
    position[e] := AT_FIRST;
    stream_frame[e] := (stream_frame[e] + 1) % 4;
    input_phase[e] := INPUT_WAIT;
    held_frame[e] := stream_frame[e];
    splat_phase[e] := SPLAT_DRAIN;
  end;
end;

-- ----------------------------------------------------------------------------
-- Engines: splat flushes, slice output and frame handshake
-- ----------------------------------------------------------------------------

ruleset e : engine_t do
  rule "engine sends a splat flush"
    (splat_phase[e] = SPLAT_ACTIVE | splat_phase[e] = SPLAT_DRAIN)
    & !flush_in_flight[e]
  ==>
  begin
    flush_in_flight[e] := true;
  end;

  rule "splat flush written and acknowledged"
    flush_in_flight[e]
  ==>
  begin
    assert buffer[splat_parity] = B_SPLAT "splat write outside the splat buffer";
    flush_in_flight[e] := false;
  end;

  rule "engine sends splat-done"
    splat_phase[e] = SPLAT_DRAIN & !flush_in_flight[e]
    & to_sequencer[e] = NO_ENGINE_MESSAGE
  ==>
  begin
    splat_phase[e] := SPLAT_DONE;
    to_sequencer[e] := SPLAT_DONE_MESSAGE;
  end;

  rule "engine presents its first output beat"
    output_phase[e] = OUTPUT_FIRST & write_beat[e] = NO_BEAT
  ==>
  begin
    write_beat[e] := FIRST_BEAT;
    output_phase[e] := OUTPUT_ACTIVE;
  end;

  rule "engine presents its last pixel"
    output_phase[e] = OUTPUT_ACTIVE & splat_phase[e] != SPLAT_ACTIVE
    & write_beat[e] = NO_BEAT & to_sequencer[e] = NO_ENGINE_MESSAGE
  ==>
  begin
    write_beat[e] := PIXEL_BEAT;
    output_phase[e] := OUTPUT_DONE;
    to_sequencer[e] := LAST_PIXEL_MESSAGE;
  end;

  rule "write DMA takes a beat"
    write_beat[e] != NO_BEAT
  ==>
  begin
    write_beat[e] := NO_BEAT;
  end;
end;

-- ----------------------------------------------------------------------------
-- Grid sequencer
-- ----------------------------------------------------------------------------

rule "grid initialisation done"
  sequencer = S_INIT & to_decoder = NO_SEQUENCER_MESSAGE
==>
begin
  buffer[splat_parity] := B_ZERO;
  buffer[1 - splat_parity] := B_READY;
  undefine buffer_scale[1 - splat_parity];
  sequencer := S_WAIT_CONFIG;
  to_decoder := CONFIG_REQUEST;
end;

ruleset e : engine_t do
  rule "sequencer receives an engine message"
    to_sequencer[e] != NO_ENGINE_MESSAGE
  ==>
  begin
    if to_sequencer[e] = SPLAT_DONE_MESSAGE then
      assert sequencer = S_FRAME & !splat_done_seen[e] "unexpected splat-done";
      splat_done_seen[e] := true;
      if forall f : engine_t do splat_done_seen[f] end then
        assert buffer[splat_parity] = B_SPLAT "blur of a buffer that is not the splat buffer";
        buffer[splat_parity] := B_BLURRING;
        sequencer := S_BLUR;
      end;
    else
      assert (sequencer = S_FRAME | sequencer = S_BLUR | sequencer = S_WAIT_LAST)
             & !last_pixel_seen[e] "unexpected last pixel";
      last_pixel_seen[e] := true;
    end;
    to_sequencer[e] := NO_ENGINE_MESSAGE;
  end;
end;

rule "blur and normalisation done"
  sequencer = S_BLUR
==>
begin
  buffer[splat_parity] := B_READY;
  buffer_scale[splat_parity] := frame_scale;
  sequencer := S_WAIT_LAST;
end;

rule "sequencer starts the clear"
  sequencer = S_WAIT_LAST & forall e : engine_t do last_pixel_seen[e] end
==>
begin
  buffer[1 - splat_parity] := B_CLEARING;
  undefine buffer_scale[1 - splat_parity];
  sequencer := S_CLEAR;
end;

rule "clear done and parity swap"
  sequencer = S_CLEAR & to_decoder = NO_SEQUENCER_MESSAGE
==>
begin
  buffer[1 - splat_parity] := B_ZERO;
  splat_parity := 1 - splat_parity;
  for e : engine_t do
    undefine splat_done_seen[e];
    undefine last_pixel_seen[e];
  end;
  sequencer := S_WAIT_CONFIG;
  to_decoder := CONFIG_REQUEST;
end;

rule "sequencer receives configuration done"
  from_decoder.kind = CONFIG_DONE & to_decoder = NO_SEQUENCER_MESSAGE
==>
begin
  assert sequencer = S_WAIT_CONFIG | sequencer = S_WAIT_RELEASE "unexpected configuration done";
  frame_scale := from_decoder.scale;
  if from_decoder.bins_needed then
    buffer[1 - splat_parity] := B_BINS;
    undefine buffer_scale[1 - splat_parity];
    sequencer := S_BINS;
  else
    sequencer := S_WAIT_RELEASE;
    to_decoder := GRID_READY;
  end;
  undefine from_decoder;
  from_decoder.kind := NO_DECODER_MESSAGE;
end;

rule "bin centres written"
  sequencer = S_BINS & to_decoder = NO_SEQUENCER_MESSAGE
==>
begin
  buffer[1 - splat_parity] := B_READY;
  buffer_scale[1 - splat_parity] := frame_scale;
  sequencer := S_WAIT_RELEASE;
  to_decoder := GRID_READY;
end;

-- ----------------------------------------------------------------------------
-- Configuration decoder
-- ----------------------------------------------------------------------------

-- A first pixel that stream 0 drops while it seeks a packet belongs to a
-- frame that is never released, so it marks that frame on the other streams.
rule "decoder drops stream 0 beats up to a first pixel"
  first_pixel_ahead()
==>
begin
  if decoder = D_DROP then
    cover "stream 0 drops a first pixel after a reset" true;
  else
    cover "stream 0 drops a first pixel after a rejected or dropped frame" true;
  end;
  mark_frame(stream_frame[0]);
  position[0] := IN_PIXELS;
end;

-- The DMA presents stream 0's next packet only within one frame of the
-- other streams (Portolan-TMO protocol models, section 3.3).
rule "decoder drops stream 0 beats up to a header"
  (decoder = D_DROP | decoder = D_DROP_FRAME) & position[0] = IN_PIXELS
  & forall e : engine_t do e = 0 | (stream_frame[0] + 1 + 4 - presented(e)) % 4 != 2 end
==>
begin
  position[0] := AT_HEADER;
  stream_frame[0] := (stream_frame[0] + 1) % 4;
end;

rule "decoder holds a header"
  (decoder = D_DROP | decoder = D_DROP_FRAME) & position[0] = AT_HEADER
==>
begin
  decoder := D_HOLD;
  packet_number := stream_frame[0];
  undefine packet_scale;
end;

rule "decoder receives a sequencer message"
  to_decoder != NO_SEQUENCER_MESSAGE
==>
begin
  if to_decoder = CONFIG_REQUEST then
    assert (decoder = D_DROP | decoder = D_HOLD) & !config_requested "unexpected configuration request";
    config_requested := true;
  else
    assert decoder = D_WAIT_GRID "unexpected grid ready";
    decoder := D_RELEASE;
  end;
  to_decoder := NO_SEQUENCER_MESSAGE;
end;

ruleset scale : scale_t do
  rule "decoder takes the header"
    decoder = D_HOLD & config_requested
  ==>
  begin
    assert position[0] = AT_HEADER "header lost while held";
    position[0] := IN_PACKET;
    packet_scale := scale;
    decoder := D_READ;
  end;
end;

-- Accepting a packet ends every mark, and its alignment drops every older
-- stream as before.
rule "decoder writes the configuration"
  decoder = D_READ & !mark_pending()
==>
begin
  assert position[0] = IN_PACKET "packet body missing";
  position[0] := AT_FIRST;

  for e : engine_t do
    assert engine_idle(e) "configuration written into a running engine";
    config[e].valid := true;
    config[e].number := packet_number;
    config[e].scale := packet_scale;
    marked[e] := false;
  end;
  undefine mark_number;

  input_phase[0] := INPUT_WAIT;
  held_frame[0] := packet_number;
  decoder := D_CHECK;
end;

-- The DMA follows a rejected packet with its frame or sends the packet
-- again with the same number. The rejection itself marks nothing.
ruleset again : boolean do
  rule "decoder rejects the packet"
    decoder = D_READ & !mark_pending()
  ==>
  begin
    cover "packet rejected" true;
    assert position[0] = IN_PACKET "packet body missing";
    if again then
      cover "packet sent again after a rejection" true;
      position[0] := AT_HEADER;
    else
      position[0] := AT_FIRST;
    end;
    undefine packet_scale;
    decoder := D_DROP_FRAME;
  end;
end;

rule "decoder drops stream 0 for a newer frame"
  decoder = D_CHECK
  & forall e : engine_t do input_phase[e] = INPUT_WAIT end
  & exists e : engine_t do e != 0 & newer(held_frame[e], packet_number) end
==>
begin
  cover "stream 0 drops its frame" true;
  input_phase[0] := INPUT_DROP;
  undefine held_frame[0];
  undefine packet_scale;
  decoder := D_DROP_FRAME;
end;

ruleset e : engine_t do
  rule "stream with an older frame drops it"
    decoder = D_CHECK
    & forall f : engine_t do input_phase[f] = INPUT_WAIT end
    & !exists f : engine_t do f != 0 & newer(held_frame[f], packet_number) end
    & e != 0 & held_frame[e] != packet_number
  ==>
  begin
    cover "stream 1 drops its frame" true;
    assert position[e] = AT_FIRST "held first pixel lost";
    position[e] := IN_PIXELS;
    input_phase[e] := INPUT_DROP;
    undefine held_frame[e];
  end;
end;

-- Bin centres are needed when the frame differs from the last frame
-- released since the reset, which a dropped or rejected packet leaves alone.
rule "decoder finds the frame numbers equal"
  decoder = D_CHECK & from_decoder.kind = NO_DECODER_MESSAGE
  & forall e : engine_t do input_phase[e] = INPUT_WAIT & held_frame[e] = packet_number end
==>
begin
  from_decoder.kind := CONFIG_DONE;
  from_decoder.scale := packet_scale;
  from_decoder.bins_needed := bins_needed();
  if current.valid & current.scale != packet_scale then
    cover "new grid scale after step 3" true;
  end;
  decoder := D_WAIT_GRID;
end;

rule "decoder releases the engines"
  decoder = D_RELEASE & from_decoder.kind = NO_DECODER_MESSAGE
==>
begin
  assert forall e : engine_t do input_phase[e] = INPUT_WAIT & held_frame[e] = packet_number end
         "held frames changed before the release";
  assert buffer[splat_parity] = B_ZERO "splat buffer not cleared at release";
  assert buffer[1 - splat_parity] = B_READY "slice buffer not ready at release";
  assert !isundefined(buffer_scale[1 - splat_parity])
         & buffer_scale[1 - splat_parity] = packet_scale "slice buffer at the wrong grid scale";
  assert streams_within_one_frame() "streams more than one frame apart";
  assert forall e : engine_t do stream_frame[e] = packet_number end
         "engines released on different frames";

  for e : engine_t do
    assert engine_idle(e) "release of a running engine";
    assert config[e].valid & config[e].number = packet_number
           & config[e].scale = packet_scale "release before configuration";
    input_phase[e] := INPUT_RUN;
    undefine held_frame[e];
    splat_phase[e] := SPLAT_ACTIVE;
    output_phase[e] := OUTPUT_FIRST;
    if e != 0 then
      position[e] := IN_PIXELS;
    end;
  end;
  position[0] := IN_PIXELS;
  buffer[splat_parity] := B_SPLAT;

  -- The sequencer takes the same release strobe as the engines, so an
  -- engine's splat-done can never reach it before the release.
  assert sequencer = S_WAIT_RELEASE "release while the grid is not ready";
  for e : engine_t do
    splat_done_seen[e] := false;
    last_pixel_seen[e] := false;
  end;
  sequencer := S_FRAME;

  current.valid := true;
  current.scale := packet_scale;
  config_requested := false;
  decoder := D_RUN;
end;

rule "engine 0 takes the last input beat"
  decoder = D_RUN & input_phase[0] = INPUT_RUN
==>
begin
  assert position[0] = IN_PIXELS "engine 0 input without a frame";
  position[0] := AT_HEADER;
  stream_frame[0] := (stream_frame[0] + 1) % 4;
  input_phase[0] := INPUT_DROP;
  splat_phase[0] := SPLAT_DRAIN;
  decoder := D_HOLD;
  packet_number := stream_frame[0];
  undefine packet_scale;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "slice reads only from a ready buffer"
  forall e : engine_t do
    (output_phase[e] = OUTPUT_FIRST | output_phase[e] = OUTPUT_ACTIVE)
      -> buffer[1 - splat_parity] = B_READY
  end;

invariant "streams stay within one frame"
  streams_within_one_frame();

liveness "frames keep completing"
  sequencer = S_CLEAR;
