// ============================================================================
// input_stage.sv  Pixel intake, frame steps and pipeline enable
// ============================================================================

module input_stage (
  input  logic        clk,
  input  logic        rst_n,

  // Pixel stream
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [19:0] pix_in_data,
  input  logic        pix_in_first,

  // Frame control
  input  logic        frame_release,
  input  logic        hold,
  output logic        frame_active,
  output logic        frame_input_done,
  output logic        advance,

  // Configuration
  input  logic [11:0] cfg_height,
  input  logic [10:0] cfg_in_width,
  input  logic [5:0]  cfg_apron_left,
  input  logic [5:0]  cfg_apron_right,

  // Step record, stage 0
  output logic        step_valid,
  output logic        step_pad,
  output logic        step_drain,
  output logic [11:0] step_row,
  output logic [10:0] step_col,
  output logic [19:0] step_pixel,
  output logic        step_out,
  output logic        step_out_first,
  output logic        step_out_last,
  output logic        step_out_end,
  output logic        step_l1,
  output logic        step_l1_row_end,
  output logic        step_l1_frame_end
);

  // Padding steps at the end of every line and drain lines after the frame
  localparam int PAD_STEPS   = 4;
  localparam int DRAIN_LINES = 4;

  // ==========================================================================
  // Frame geometry
  // ==========================================================================
  logic [12:0] height;
  logic [11:0] in_width;
  logic [11:0] apron_left;
  logic [11:0] content_end;
  logic [12:0] level1_last_row;
  logic [11:0] level1_last_col;

  assign height          = {1'b0, cfg_height};
  assign in_width        = {1'b0, cfg_in_width};
  assign apron_left      = {6'd0, cfg_apron_left};
  assign content_end     = in_width - {6'd0, cfg_apron_right};
  assign level1_last_row = height + {12'd0, cfg_height[0]};
  assign level1_last_col = content_end + {11'd0, content_end[0]};

  // Limits on the step and acceptance paths follow the configuration one
  // cycle late. The configuration is written before frame_release and no
  // step is issued in the first three cycles after it.
  logic [12:0] last_row;
  logic [11:0] last_col;
  logic [12:0] height_less_one;
  logic [11:0] width_less_one;
  logic [11:0] width_less_two;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row        <= 13'd0;
      last_col        <= 12'd0;
      height_less_one <= 13'd0;
      width_less_one  <= 12'd0;
      width_less_two  <= 12'd0;
    end else begin
      last_row        <= height + 13'(DRAIN_LINES - 1);
      last_col        <= in_width + 12'(PAD_STEPS - 1);
      height_less_one <= height - 13'd1;
      width_less_one  <= in_width - 12'd1;
      width_less_two  <= in_width - 12'd2;
    end
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // Engine inputs reach a flop through at most one gate
  logic        frame_start;
  logic        intake_valid;
  logic [19:0] intake_data;
  logic        intake_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start  <= 1'b0;
      intake_valid <= 1'b0;
    end else begin
      frame_start  <= frame_release;
      intake_valid <= pix_in_valid & pix_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    intake_data  <= pix_in_data;
    intake_first <= pix_in_first;
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  logic        waiting_first;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic [19:0] skid_head;
  logic [19:0] skid_tail;
  logic        pixel_step;
  logic        push;
  logic        pop;
  logic        advance_local;
  logic        advance_next;

  // Beats ahead of the frame's first pixel are dropped
  assign push = intake_valid & (intake_first | ~waiting_first);
  assign pop  = advance_local & pixel_step;

  always_comb begin
    if (frame_start) begin
      skid_count_next = 2'd0;
    end else begin
      skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count    <= 2'd0;
      waiting_first <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (frame_start) begin
        waiting_first <= 1'b1;
      end else if (intake_valid & intake_first) begin
        waiting_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    case ({push, pop})
      2'b10: begin
        if (skid_count == 2'd0) begin
          skid_head <= intake_data;
        end else begin
          skid_tail <= intake_data;
        end
      end
      2'b01: begin
        skid_head <= skid_tail;
      end
      2'b11: begin
        if (skid_count == 2'd1) begin
          skid_head <= intake_data;
        end else begin
          skid_head <= skid_tail;
          skid_tail <= intake_data;
        end
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Step counters
  // ==========================================================================
  logic        running;
  logic [11:0] row_count;
  logic [10:0] col_count;
  logic        running_next;
  logic [11:0] row_next;
  logic [10:0] col_next;
  logic        pixel_next;
  logic        line_end;
  logic        frame_end;
  logic        issue;

  assign issue     = advance_local & running;
  assign line_end  = {1'b0, col_count} == last_col;
  assign frame_end = {1'b0, row_count} == last_row;

  always_comb begin
    running_next = running;
    row_next     = row_count;
    col_next     = col_count;
    if (frame_start) begin
      running_next = 1'b1;
      row_next     = 12'd0;
      col_next     = 11'd0;
    end else if (issue) begin
      if (line_end) begin
        col_next = 11'd0;
        row_next = row_count + 12'd1;
        if (frame_end) begin
          running_next = 1'b0;
        end
      end else begin
        col_next = col_count + 11'd1;
      end
    end
  end

  // Whether the step after the current one takes a pixel
  logic following_pixel;

  always_comb begin
    if (line_end) begin
      following_pixel = {1'b0, row_count} < height_less_one;
    end else begin
      following_pixel = ({1'b0, row_count} < height) & ({1'b0, col_count} < width_less_one);
    end
  end

  always_comb begin
    if (frame_start) begin
      pixel_next = 1'b1;
    end else if (issue) begin
      pixel_next = following_pixel;
    end else begin
      pixel_next = pixel_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      row_count        <= 12'd0;
      col_count        <= 11'd0;
      pixel_step       <= 1'b0;
      frame_input_done <= 1'b0;
    end else begin
      running    <= running_next;
      row_count  <= row_next;
      col_count  <= col_next;
      pixel_step <= pixel_next;
      if (frame_start) begin
        frame_input_done <= 1'b0;
      end else if (issue & line_end & frame_end) begin
        frame_input_done <= 1'b1;
      end
    end
  end

  assign frame_active = running;

  // ==========================================================================
  // Pipeline enable
  // ==========================================================================
  // A pixel step needs a pixel in the skid buffer when it is issued. Padding,
  // drain and idle steps are always available, so the pipeline keeps flushing
  // between frames. The intake logic has its own copy of the enable, so that
  // its counters do not wait for the engine-wide buffer tree.
  assign advance_next = ~hold & (~pixel_next | (skid_count_next != 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance       <= 1'b0;
      advance_local <= 1'b0;
    end else begin
      advance       <= advance_next;
      advance_local <= advance_next;
    end
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================
  // pix_in_ready is raised only when the skid buffer can take every beat that
  // may still arrive, counting the one in the input register and the one
  // offered in this cycle, and never for a beat beyond the frame's last.
  logic [11:0] accept_row;
  logic [10:0] accept_col;
  logic        accept_done;
  logic        accept_last_row;
  logic        remaining_one;
  logic        remaining_two;
  logic        remaining_ok;
  logic [2:0]  skid_bound;
  logic        room_ok;
  logic        ready_next;

  assign accept_last_row = {1'b0, accept_row} == height_less_one;
  assign remaining_one   = accept_last_row & ({1'b0, accept_col} == width_less_one);
  assign remaining_two   = accept_last_row & ({1'b0, accept_col} == width_less_two);
  assign remaining_ok    = (~remaining_one & ~remaining_two)
                         | (remaining_two & ~(intake_valid & pix_in_ready))
                         | (remaining_one & ~intake_valid & ~pix_in_ready);

  assign skid_bound = {1'b0, skid_count_next}
                    + {2'b00, pix_in_ready}
                    - {2'b00, advance_next & pixel_next};
  assign room_ok    = skid_bound <= 3'd1;
  assign ready_next = running & ~frame_start & ~accept_done & room_ok & remaining_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_row   <= 12'd0;
      accept_col   <= 11'd0;
      accept_done  <= 1'b0;
      pix_in_ready <= 1'b0;
    end else begin
      pix_in_ready <= ready_next;
      if (frame_start) begin
        accept_row  <= 12'd0;
        accept_col  <= 11'd0;
        accept_done <= 1'b0;
      end else if (push & ~accept_done) begin
        if ({1'b0, accept_col} == width_less_one) begin
          accept_col <= 11'd0;
          accept_row <= accept_row + 12'd1;
          if (accept_last_row) begin
            accept_done <= 1'b1;
          end
        end else begin
          accept_col <= accept_col + 11'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Step marks
  // ==========================================================================
  logic [12:0] row;
  logic [11:0] col;
  logic        out_row;
  logic        out_col;
  logic        level1_row;
  logic        level1_col;
  logic        mark_out;
  logic        mark_out_first;
  logic        mark_out_last;
  logic        mark_out_end;
  logic        mark_l1;
  logic        mark_l1_row_end;
  logic        mark_l1_frame_end;

  assign row = {1'b0, row_count};
  assign col = {1'b0, col_count};

  // Output pixel: row r = R - 4 of the frame, non-apron column
  assign out_row        = row >= 13'd4;
  assign out_col        = (col >= apron_left) & (col < content_end);
  assign mark_out       = running & out_row & out_col;
  assign mark_out_first = running & (row == 13'd4) & (col == apron_left);
  assign mark_out_last  = running & out_row & (col == content_end - 12'd1);
  assign mark_out_end   = running & (row == last_row) & (col == content_end - 12'd1);

  // Level-1 sample (i, j) = ((R - 2) / 2, (c - 2) / 2), non-apron column 2j
  assign level1_row        = ~row[0] & (row >= 13'd2) & (row <= height + 13'd1);
  assign level1_col        = ~col[0] & (col >= apron_left + 12'd2) & (col < content_end + 12'd2);
  assign mark_l1           = running & level1_row & level1_col;
  assign mark_l1_row_end   = mark_l1 & (col == level1_last_col);
  assign mark_l1_frame_end = mark_l1_row_end & (row == level1_last_row);

  // ==========================================================================
  // Step record
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid        <= 1'b0;
      step_pad          <= 1'b0;
      step_drain        <= 1'b0;
      step_row          <= 12'd0;
      step_col          <= 11'd0;
      step_out          <= 1'b0;
      step_out_first    <= 1'b0;
      step_out_last     <= 1'b0;
      step_out_end      <= 1'b0;
      step_l1           <= 1'b0;
      step_l1_row_end   <= 1'b0;
      step_l1_frame_end <= 1'b0;
    end else if (advance_local) begin
      step_valid        <= running;
      step_pad          <= col >= in_width;
      step_drain        <= row >= height;
      step_row          <= row_count;
      step_col          <= col_count;
      step_out          <= mark_out;
      step_out_first    <= mark_out_first;
      step_out_last     <= mark_out_last;
      step_out_end      <= mark_out_end;
      step_l1           <= mark_l1;
      step_l1_row_end   <= mark_l1_row_end;
      step_l1_frame_end <= mark_l1_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_local) begin
      step_pixel <= skid_head;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      pop_from_empty : assert (!(pop && skid_count == 2'd0));
      push_into_full : assert (!(push && !pop && skid_count == 2'd2));
      beyond_frame   : assert (!(push && accept_done));
    end
  end

endmodule
