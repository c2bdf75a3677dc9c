// ============================================================================
// gauss_l0.sv  5x5 binomial blur of level 0, decimated
// ============================================================================

module gauss_l0 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,

  // Step record, stage 3
  input  logic             stage3_valid,
  input  logic             stage3_pad,
  input  logic [11:0]      stage3_row,
  input  logic [10:0]      stage3_col,
  input  logic             stage3_l1,
  input  logic             stage3_l1_row_end,
  input  logic             stage3_l1_frame_end,

  // Rows r - 4 to r of column c
  input  logic [4:0][15:0] column,

  // Step record, stage 6
  output logic             stage6_valid,
  output logic [11:0]      stage6_row,
  output logic [10:0]      stage6_col,

  // Level-1 record
  output logic             l1_valid,
  output logic [10:0]      l1_row,
  output logic [9:0]       l1_col,
  output logic [15:0]      l1_value,
  output logic             l1_row_end,
  output logic             l1_frame_end
);

  // ==========================================================================
  // Record pipeline
  // ==========================================================================
  logic        valid_4;
  logic        pad_4;
  logic [11:0] row_4;
  logic [10:0] col_4;
  logic        sample_4;
  logic        row_end_4;
  logic        frame_end_4;
  logic        valid_5;
  logic [11:0] row_5;
  logic [10:0] col_5;
  logic        sample_5;
  logic        row_end_5;
  logic        frame_end_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4     <= 1'b0;
      pad_4       <= 1'b0;
      row_4       <= 12'd0;
      col_4       <= 11'd0;
      sample_4    <= 1'b0;
      row_end_4   <= 1'b0;
      frame_end_4 <= 1'b0;
      valid_5     <= 1'b0;
      row_5       <= 12'd0;
      col_5       <= 11'd0;
      sample_5    <= 1'b0;
      row_end_5   <= 1'b0;
      frame_end_5 <= 1'b0;
    end else if (advance) begin
      valid_4     <= stage3_valid;
      pad_4       <= stage3_pad;
      row_4       <= stage3_row;
      col_4       <= stage3_col;
      sample_4    <= stage3_l1;
      row_end_4   <= stage3_l1_row_end;
      frame_end_4 <= stage3_l1_frame_end;
      valid_5     <= valid_4;
      row_5       <= row_4;
      col_5       <= col_4;
      sample_5    <= sample_4;
      row_end_5   <= row_end_4;
      frame_end_5 <= frame_end_4;
    end
  end

  // ==========================================================================
  // Vertical filter, stage 3 to 4
  // ==========================================================================
  logic [19:0] vertical;

  always_ff @(posedge clk) begin
    if (advance) begin
      vertical <= {4'd0, column[0]}
                + {2'd0, column[1], 2'd0}
                + {2'd0, column[2], 2'd0}
                + {3'd0, column[2], 1'd0}
                + {2'd0, column[3], 2'd0}
                + {4'd0, column[4]};
    end
  end

  // ==========================================================================
  // Horizontal taps, stage 4 to 5
  // ==========================================================================
  // Taps hold columns c to c - 4. The first column of a line fills every tap
  // (left clamp) and a padding step repeats the last column (right clamp).
  logic [4:0][19:0] taps;
  logic             line_start;

  assign line_start = valid_4 & (col_4 == 11'd0);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (line_start) begin
        taps <= {5{vertical}};
      end else begin
        taps[0] <= pad_4 ? taps[0] : vertical;
        taps[1] <= taps[0];
        taps[2] <= taps[1];
        taps[3] <= taps[2];
        taps[4] <= taps[3];
      end
    end
  end

  // ==========================================================================
  // Horizontal filter, stage 5 to 6
  // ==========================================================================
  // Centre tap is column c - 2, so the level-1 column is j = c / 2 - 1
  logic [23:0] horizontal;

  assign horizontal = {4'd0, taps[4]}
                    + {2'd0, taps[3], 2'd0}
                    + {2'd0, taps[2], 2'd0}
                    + {3'd0, taps[2], 1'd0}
                    + {2'd0, taps[1], 2'd0}
                    + {4'd0, taps[0]};

  always_ff @(posedge clk) begin
    if (advance) begin
      l1_value <= 16'((horizontal + 24'd128) >> 8);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
      stage6_row   <= 12'd0;
      stage6_col   <= 11'd0;
      l1_valid     <= 1'b0;
      l1_row       <= 11'd0;
      l1_col       <= 10'd0;
      l1_row_end   <= 1'b0;
      l1_frame_end <= 1'b0;
    end else if (advance) begin
      stage6_valid <= valid_5;
      stage6_row   <= row_5;
      stage6_col   <= col_5;
      l1_valid     <= sample_5;
      l1_row       <= row_5[11:1] - 11'd1;
      l1_col       <= col_5[10:1] - 10'd1;
      l1_row_end   <= row_end_5;
      l1_frame_end <= frame_end_5;
    end
  end

endmodule
