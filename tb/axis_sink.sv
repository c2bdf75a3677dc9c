// ============================================================================
// axis_sink.sv  Write-stream sink with per-line CRC check
// ============================================================================

`timescale 1ns / 1ps

module axis_sink
  import portolan_tb_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        loaded,
  input  int unsigned seed,
  input  int          stall_percent,
  input  int          end_hold,
  input  logic        hold_ready,
  input  logic        take_all,
  input  int          abort_tail_edges,
  input  int          closed_segments,
  input  int          released_segments,
  input  logic        finish,
  output logic        segment_complete,
  input  logic [21:0] tdata,
  input  logic        tuser,
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready
);

  typedef enum int {
    RUNNING,
    ABORTED,
    WAITING_FIRST
  } state_t;

  state_t      state;
  int          segment;
  int          frame;
  int          line;
  int          beats;
  logic [31:0] crc;
  int          checked_segments;
  int          lines_seen;
  int          abort_edges;
  int          tail_edges;
  bit          previous_handshake;
  bit          previous_valid;
  bit          stale_beat;
  int unsigned random_state;
  line_t       received[longint];
  int          frame_lines[int];
  int          unexpected_lines;
  int          hold_cycles;

  // ==========================================================================
  // Line and segment checks
  // ==========================================================================

  function automatic void finish_line();
    longint key;
    line_t  seen;

    key        = line_key(STREAM, segment, frame, line);
    seen.beats = beats;
    seen.crc   = ~crc;
    received[key] = seen;
    if (!frame_lines.exists(frame))
      frame_lines[frame] = 0;
    frame_lines[frame]++;

    if (expected_lines.exists(key)) begin
      lines_seen++;
      if (expected_lines[key].beats != seen.beats || expected_lines[key].crc != seen.crc)
        report_error($sformatf("write stream %0d segment %0d frame %0d line %0d: %0d beats, CRC %08h, expected %0d beats, CRC %08h",
                               STREAM, segment, frame, line, seen.beats, seen.crc,
                               expected_lines[key].beats, expected_lines[key].crc));
    end else begin
      unexpected_lines++;
    end

    line++;
    beats = 0;
    crc   = 32'hFFFFFFFF;
  endfunction

  // A frame is complete when its lines up to the last listed one have come out
  // and match
  function automatic void close_segment(int closing, bit aborted);
    int    complete;
    int    listed;
    int    missing;
    int    top_line;
    int    lines_out;
    int    last_frame;
    string ending;

    complete   = 0;
    last_frame = -1;
    foreach (frame_lines[index])
      if (index > last_frame)
        last_frame = index;
    foreach (expected_lines[key])
      if (int'(key[63:56]) == STREAM && int'(key[55:40]) == closing && int'(key[39:24]) > last_frame)
        last_frame = int'(key[39:24]);

    for (int index = 0; index <= last_frame; index++) begin
      listed   = 0;
      missing  = 0;
      top_line = -1;
      foreach (expected_lines[key]) begin
        if (int'(key[63:56]) != STREAM || int'(key[55:40]) != closing || int'(key[39:24]) != index)
          continue;
        listed++;
        if (int'(key[23:0]) > top_line)
          top_line = int'(key[23:0]);
        if (!received.exists(key)) begin
          missing++;
          report_error($sformatf("write stream %0d segment %0d frame %0d line %0d never came out",
                                 STREAM, closing, index, int'(key[23:0])));
        end
      end

      lines_out = frame_lines.exists(index) ? frame_lines[index] : 0;
      if (listed > 0 && missing == 0 && lines_out == top_line + 1)
        complete++;

      // Lines beyond the listed ones are allowed only in a frame cut by the reset
      if (lines_out > top_line + 1 && !(aborted && index == last_frame))
        report_error($sformatf("write stream %0d segment %0d frame %0d: %0d lines out, %0d listed",
                               STREAM, closing, index, lines_out, top_line + 1));
    end

    if (expected_frames.exists(stream_key(STREAM, closing)) &&
        expected_frames[stream_key(STREAM, closing)] != complete)
      report_error($sformatf("write stream %0d segment %0d: %0d complete frames, expected %0d",
                             STREAM, closing, complete, expected_frames[stream_key(STREAM, closing)]));
    ending = aborted ? ", cut by a reset" : "";
    $display("INFO write stream %0d segment %0d: %0d complete frames, %0d lines out, %0d not listed%s",
             STREAM, closing, complete, lines_seen + unexpected_lines, unexpected_lines, ending);

    frame_lines.delete();
    lines_seen       = 0;
    unexpected_lines = 0;
  endfunction

  // ==========================================================================
  // Accepted beats
  // ==========================================================================

  function automatic void take_beat();
    if (tuser) begin
      if (beats != 0)
        report_error($sformatf("write stream %0d: first pixel after %0d beats of a line",
                               STREAM, beats));
      frame++;
      line  = 0;
      beats = 0;
      crc   = 32'hFFFFFFFF;
    end else if (frame < 0) begin
      report_error($sformatf("write stream %0d: beat before the first pixel of a frame", STREAM));
      return;
    end

    beats++;
    crc = crc32_beat(crc, {tuser, tlast, tdata});

    // The write DMA stops for END_HOLD cycles after the first beat of a
    // frame's second-to-last listed line. The engine has then sent its last
    // splat, so the blur runs while output is still to come, and the clear
    // and the next packet must wait for that output. Stream k holds in frame
    // k of a segment, so that each engine is once the late one.
    if (beats == 1 && end_hold > 0 && frame == STREAM &&
        expected_lines.exists(line_key(STREAM, segment, frame, line + 1)) &&
        !expected_lines.exists(line_key(STREAM, segment, frame, line + 2)))
      hold_cycles = end_hold;
    if (segment == 0) begin
      if (tuser) begin
        first_output_cycle[STREAM].push_back(core_cycle);
        first_output_time[STREAM].push_back($realtime);
      end
      if (!frame_output_beats.exists(frame))
        frame_output_beats[frame] = 0;
      frame_output_beats[frame]++;
    end
    if (tlast)
      finish_line();
  endfunction

  // ==========================================================================
  // Reset barriers
  // ==========================================================================

  // After a core reset alone the write stream may load beats of the cut
  // frame for a few fabric edges, also after a short reset has ended
  always @(closed_segments) begin
    if (loaded && closed_segments > checked_segments) begin
      while (checked_segments < closed_segments) begin
        close_segment(checked_segments, 1);
        checked_segments++;
      end
      state       = ABORTED;
      abort_edges = 0;
      tail_edges  = abort_tail_edges;
    end
  end

  // A beat still presented at the release belongs to the aborted traffic
  always @(released_segments) begin
    if (loaded && released_segments > segment) begin
      segment     = released_segments;
      frame       = -1;
      line        = 0;
      beats       = 0;
      crc         = 32'hFFFFFFFF;
      state       = WAITING_FIRST;
      stale_beat  = tvalid;
      hold_cycles = 0;
    end
  end

  // At the end nothing may be left half out
  always @(posedge finish) begin
    if (loaded) begin
      if (beats != 0)
        report_error($sformatf("write stream %0d segment %0d frame %0d line %0d: %0d beats out at the end without tlast",
                               STREAM, segment, frame, line, beats));
      close_segment(segment, 0);
      checked_segments = segment + 1;
    end
  end

  // ==========================================================================
  // Handshakes and backpressure
  // ==========================================================================

  initial begin
    tready             = 1'b0;
    segment_complete   = 1'b0;
    state              = WAITING_FIRST;
    segment            = 0;
    frame              = -1;
    line               = 0;
    beats              = 0;
    crc                = 32'hFFFFFFFF;
    checked_segments   = 0;
    lines_seen         = 0;
    unexpected_lines   = 0;
    abort_edges        = 1000;
    tail_edges         = 0;
    hold_cycles        = 0;
    previous_handshake = 0;
    previous_valid     = 0;
    stale_beat         = 0;
    random_state       = 1;
    wait (loaded);
    random_state = seed_state(seed, STREAM + 101);
  end

  // Ports change only at rising edges, so they are sampled mid-cycle and a
  // beat seen with tvalid and tready is taken at the next rising edge
  always @(negedge fabric_clk) begin
    if (!fabric_rst_n) begin
      previous_handshake = 0;
      previous_valid     = 0;
      stale_beat         = 0;
    end else begin
      // After a reset only a first pixel may start a new presentation. A beat
      // that an edge before the fall presented belongs to the cut frame, and
      // so do beats that the stream loads up to the tail's last edge.
      if (tvalid && (!previous_valid || previous_handshake)) begin
        if (abort_edges <= tail_edges) begin
          stale_beat = 1;
        end else begin
          stale_beat = 0;
          if (state == WAITING_FIRST && !tuser)
            report_error($sformatf("write stream %0d: new beat after a reset that is not a first pixel",
                                   STREAM));
          else if (state == ABORTED && abort_edges >= 1)
            report_error($sformatf("write stream %0d: new beat presented while the reset is in progress",
                                   STREAM));
        end
      end

      if (tvalid && tready) begin
        last_progress = core_cycle;
        beats_out[STREAM]++;
        if (stale_beat)
          stale_beat = 0;
        else if (state == WAITING_FIRST && tuser)
          state = RUNNING;
        if (state == RUNNING)
          take_beat();
      end

      previous_valid     = tvalid;
      previous_handshake = tvalid && tready;
    end

    segment_complete <= (state == RUNNING || segment_line_count(STREAM, segment) == 0) &&
                        lines_seen >= segment_line_count(STREAM, segment);
  end

  always @(posedge fabric_clk) begin
    if (abort_edges < 1000)
      abort_edges++;

    if (hold_cycles > 0)
      hold_cycles--;
    held_frame[STREAM] = (hold_cycles > 0) ? frame : -1;

    if (take_all)
      tready <= 1'b1;
    else if (hold_ready || hold_cycles > 0)
      tready <= 1'b0;
    else
      tready <= (stall_percent == 0) || (next_random(random_state) % 100 >= stall_percent);
  end

endmodule
