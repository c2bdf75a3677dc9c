// ============================================================================
// axis_source.sv  Read-stream source that plays one stream of a case
// ============================================================================

`timescale 1ns / 1ps

module axis_source
  import portolan_tb_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        loaded,
  input  int          run_segment,
  input  int unsigned seed,
  input  int          gap_percent,
  input  int          stall_percent,
  output int          sent_segments,
  output logic [19:0] tdata,
  output logic [3:0]  tuser,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  typedef struct {
    logic [19:0] data;
    logic [3:0]  user;
    logic        last;
    int          segment;
    int          frame;
    bit          frame_last;
    int          width;
  } beat_t;

  beat_t       pending[$];
  int unsigned random_state;
  int          gap;
  int          presented_segment;
  int          frames_queued;
  int          presented_frame;
  bit          presented_frame_last;
  int          presented_width;
  bit          line_starts;
  int          line_frame;
  int          line_segment;
  int          line_row;
  longint      line_start_cycle;

  // ==========================================================================
  // Gaps
  // ==========================================================================

  function automatic int draw_gap();
    int cycles;
    cycles = 0;
    if (gap_percent > 0 && next_random(random_state) % 100 < gap_percent) begin
      cycles = 1 + next_random(random_state) % 4;
      if (next_random(random_state) % 100 < 2)
        cycles += next_random(random_state) % 96;
    end
    return cycles;
  endfunction

  // ==========================================================================
  // Items to beats
  // ==========================================================================

  // A short queue keeps the item player a few beats ahead of the pins. A
  // beat carries the number of the segment's frame item that it belongs to
  // or comes before, and marks the last pixel of a frame item.
  task automatic queue_beat(logic [19:0] data, logic [3:0] user, logic last, int segment,
                            bit frame_last = 0, int width = 0);
    beat_t beat;
    while (pending.size() >= 4)
      @(negedge fabric_clk);
    beat.data       = data;
    beat.user       = user;
    beat.last       = last;
    beat.segment    = segment;
    beat.frame      = frames_queued;
    beat.frame_last = frame_last;
    beat.width      = width;
    pending.push_back(beat);
  endtask

  task automatic queue_item(item_t item);
    logic [3:0] user;

    case (item.kind)
      ITEM_PACKET: begin
        for (int word = 0; word < item.word_count; word++) begin
          user = {item.frame_number[1:0], 1'b1, word == 0};
          queue_beat(packet_words[item.word_first + word], user, word == item.word_count - 1,
                     item.segment);
        end
      end

      ITEM_FRAME: begin
        for (int row = 0; row < item.height; row++) begin
          for (int column = 0; column < item.in_width; column++) begin
            user = {item.frame_number[1:0], 1'b0, row == 0 && column == 0};
            queue_beat(pattern_pixel(item.pattern, item.param, item.seed,
                                     item.first_column + column, row),
                       user, column == item.in_width - 1, item.segment,
                       row == item.height - 1 && column == item.in_width - 1, item.in_width);
          end
        end
        frames_queued++;
      end

      default: queue_beat(item.tdata, item.tuser, item.tlast, item.segment);
    endcase
  endtask

  // ==========================================================================
  // Segments between reset barriers
  // ==========================================================================

  initial begin
    sent_segments = 0;
    random_state  = 1;
    wait (loaded);
    random_state = seed_state(seed, STREAM + 1);

    for (int segment = 0; segment < segment_count; segment++) begin
      wait (run_segment >= segment);
      frames_queued = 0;
      for (int index = 0; index < stream_items[STREAM].size(); index++)
        if (stream_items[STREAM][index].segment == segment)
          queue_item(stream_items[STREAM][index]);

      // Every beat of the segment taken
      while (pending.size() > 0 || tvalid)
        @(negedge fabric_clk);
      sent_segments = segment + 1;
    end
  end

  // ==========================================================================
  // Line rate
  // ==========================================================================

  // With no gaps and no stalls an engine takes a line of W pixels in at most
  // W + 16 core cycles, plus up to 128 where it fetches a new grid row. The
  // ingress FIFO can move the start of a line at the port by 17 beats. The
  // first line of a frame waits for the release, so it is not timed.
  localparam int LINE_EXTRA = 16 + 128 + 17;

  function automatic void check_line_rate();
    longint cycles;
    if (presented_frame != line_frame || presented_segment != line_segment) begin
      line_frame   = presented_frame;
      line_segment = presented_segment;
      line_row     = 0;
    end else begin
      cycles = core_cycle - line_start_cycle;
      if (line_row >= 1 && gap_percent == 0 && stall_percent == 0 && cycles > presented_width + LINE_EXTRA)
        report_error($sformatf("read stream %0d: line %0d of frame %0d taken in %0d core cycles, more than %0d",
                               STREAM, line_row, line_frame, cycles, presented_width + LINE_EXTRA));
      line_row++;
    end
    line_start_cycle = core_cycle;
  endfunction

  // ==========================================================================
  // Pins
  // ==========================================================================

  // The pins are driven from a clocked block, not from the item player,
  // because the simulator lets a process that resumes at an edge reach flops
  // of that same edge. After a reset the next beat is presented at once and
  // is taken in the first cycle in which tready is high.
  initial begin
    tdata                = '0;
    tuser                = '0;
    tlast                = 1'b0;
    tvalid               = 1'b0;
    gap                  = 0;
    presented_segment    = 0;
    frames_queued        = 0;
    presented_frame      = 0;
    presented_frame_last = 0;
    presented_width      = 0;
    line_starts          = 1;
    line_frame           = -1;
    line_segment         = -1;
    line_row             = 0;
    line_start_cycle     = 0;
  end

  always @(posedge fabric_clk) begin
    if (tvalid && tready) begin
      last_progress = core_cycle;
      beats_taken[STREAM]++;
      if (presented_frame_last)
        frame_end_taken[STREAM][stream_key(presented_frame, presented_segment)] = beats_taken[STREAM];
      if (presented_width > 0 && line_starts)
        check_line_rate();
      line_starts = tlast;
    end

    if (!fabric_rst_n) begin
      tvalid <= 1'b0;
    end else if (!tvalid || tready) begin
      if (gap > 0) begin
        gap--;
        tvalid <= 1'b0;
      end else if (pending.size() > 0 && pending[0].segment <= run_segment) begin
        tdata             <= pending[0].data;
        tuser             <= pending[0].user;
        tlast             <= pending[0].last;
        tvalid            <= 1'b1;
        presented_segment    = pending[0].segment;
        presented_frame      = pending[0].frame;
        presented_frame_last = pending[0].frame_last;
        presented_width      = pending[0].width;
        gap                = draw_gap();
        void'(pending.pop_front());
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
