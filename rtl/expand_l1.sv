// ============================================================================
// expand_l1.sv  Level-1 expansion and output pixel record
// ============================================================================

module expand_l1 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  // Configuration
  input  logic [11:0] cfg_height,
  input  logic [10:0] cfg_in_width,

  // Step record, stage 3
  input  logic        stage3_out,
  input  logic        stage3_out_first,
  input  logic        stage3_out_last,
  input  logic        stage3_out_end,
  input  logic [15:0] code_oldest,

  // Step record, stage 6
  input  logic        stage6_valid,
  input  logic [11:0] stage6_row,
  input  logic [10:0] stage6_col,

  // Level-1 lines, stage 6
  input  logic [15:0] l1_value,
  input  logic [15:0] line_newer,
  input  logic [15:0] line_older,

  // Pixel record
  output logic        px_valid,
  output logic [11:0] px_row,
  output logic [10:0] px_col,
  output logic        px_first,
  output logic        px_last,
  output logic        px_frame_end,
  output logic [15:0] px_code,
  output logic [15:0] px_expanded
);

  // Pixel (r, c) of output row r = R - 4 leaves on step c + 4 of input row R,
  // once level-1 column c / 2 + 1 is expanded vertically. Its code and marks
  // wait from stage 3 to stage 9 of that later step.
  localparam int CODE_DELAY = 10;

  // ==========================================================================
  // Limits
  // ==========================================================================
  // Registered from the configuration, which is static during a frame. Both
  // are compared with the step before, so pad_col is one column early.
  logic [11:0] bottom_row;
  logic [11:0] pad_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bottom_row <= 12'd0;
      pad_col    <= 12'd0;
    end else begin
      bottom_row <= cfg_height + {11'd0, cfg_height[0]} + 12'd2;
      pad_col    <= {1'b0, cfg_in_width} + 12'd1;
    end
  end

  // ==========================================================================
  // Vertical expansion, stage 6 to 7
  // ==========================================================================
  // Even R: lines k - 1 and k are buffered and k + 1 is being formed.
  // Odd R: lines k and k + 1 are buffered. Line k + 1 past the last level-1
  // row is replaced by line k (bottom clamp), which happens from R = 2 H1 + 2.
  //
  // The row and column flags are registered from the step before. Level-1
  // steps have c >= 2, so that step lies in the same line, and the flags stay
  // off the adder path.
  logic        odd_row;
  logic        bottom;
  logic        level1_first;
  logic        level1_pad;
  logic [15:0] upper;
  logic [15:0] middle;
  logic [15:0] lower;
  logic [18:0] vertical;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_row      <= 1'b0;
      bottom       <= 1'b0;
      level1_first <= 1'b0;
      level1_pad   <= 1'b0;
    end else if (advance) begin
      odd_row      <= stage6_row[0];
      bottom       <= {stage6_row[11:1], 1'b0} >= bottom_row;
      level1_first <= stage6_col == 11'd1;
      level1_pad   <= {1'b0, stage6_col} >= pad_col;
    end
  end

  always_comb begin
    if (odd_row) begin
      upper  = line_older;
      middle = line_older;
      lower  = bottom ? line_older : line_newer;
    end else begin
      upper  = line_older;
      middle = line_newer;
      lower  = bottom ? line_newer : l1_value;
    end
  end

  always_comb begin
    if (odd_row) begin
      vertical = {1'b0, middle, 2'd0} + {1'b0, lower, 2'd0};
    end else begin
      vertical = {3'd0, upper}
               + {1'b0, middle, 2'd0}
               + {2'd0, middle, 1'd0}
               + {3'd0, lower};
    end
  end

  // Level-1 columns j - 2 to j. The first column of a line fills all three
  // (left clamp) and the column past the last repeats it (right clamp).
  logic             level1_step;
  logic [2:0][18:0] window;

  assign level1_step = stage6_valid & ~stage6_col[0] & (stage6_col[10:1] != 10'd0);

  always_ff @(posedge clk) begin
    if (advance & level1_step) begin
      if (level1_first) begin
        window <= {3{vertical}};
      end else begin
        window[0] <= level1_pad ? window[0] : vertical;
        window[1] <= window[0];
        window[2] <= window[1];
      end
    end
  end

  // ==========================================================================
  // Horizontal expansion, stage 7 to 9
  // ==========================================================================
  // Even c takes V(m - 1) + 6 V(m) + V(m + 1), odd c takes 4 V(m) + 4 V(m + 1)
  logic [11:0] row_7;
  logic [10:0] col_7;
  logic [11:0] row_8;
  logic [10:0] col_8;
  logic [21:0] sum;
  logic [21:0] sum_8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_7 <= 12'd0;
      col_7 <= 11'd0;
      row_8 <= 12'd0;
      col_8 <= 11'd0;
    end else if (advance) begin
      row_7 <= stage6_row;
      col_7 <= stage6_col;
      row_8 <= row_7;
      col_8 <= col_7;
    end
  end

  always_comb begin
    if (col_7[0]) begin
      sum = {1'b0, window[1], 2'd0} + {1'b0, window[0], 2'd0};
    end else begin
      sum = {3'd0, window[2]}
          + {1'b0, window[1], 2'd0}
          + {2'd0, window[1], 1'd0}
          + {3'd0, window[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_8       <= sum;
      px_expanded <= 16'((sum_8 + 22'd32) >> 6);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_row <= 12'd0;
      px_col <= 11'd0;
    end else if (advance) begin
      px_row <= row_8 - 12'd4;
      px_col <= col_8 - 11'd4;
    end
  end

  // ==========================================================================
  // Code and mark alignment
  // ==========================================================================
  logic [CODE_DELAY-1:0][15:0] code_line;
  logic [CODE_DELAY-1:0][3:0]  mark_line;

  always_ff @(posedge clk) begin
    if (advance) begin
      code_line <= {code_line[CODE_DELAY-2:0], code_oldest};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_line <= '0;
    end else if (advance) begin
      mark_line <= {mark_line[CODE_DELAY-2:0],
                    {stage3_out_end, stage3_out_last, stage3_out_first, stage3_out}};
    end
  end

  assign px_code                                     = code_line[CODE_DELAY-1];
  assign {px_frame_end, px_last, px_first, px_valid} = mark_line[CODE_DELAY-1];

endmodule
