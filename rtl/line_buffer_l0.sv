// ============================================================================
// line_buffer_l0.sv  Four level-0 lines in two column-major SRAMs
// ============================================================================

module line_buffer_l0 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,

  // Step record, stage 0
  input  logic             step_valid,
  input  logic             step_pad,
  input  logic             step_drain,
  input  logic [11:0]      step_row,
  input  logic [10:0]      step_col,
  input  logic             step_out,
  input  logic             step_out_first,
  input  logic             step_out_last,
  input  logic             step_out_end,
  input  logic             step_l1,
  input  logic             step_l1_row_end,
  input  logic             step_l1_frame_end,

  // Log code of the new pixel, stage 3
  input  logic [15:0]      code,

  // Step record, stage 3
  output logic             stage3_valid,
  output logic             stage3_pad,
  output logic [11:0]      stage3_row,
  output logic [10:0]      stage3_col,
  output logic             stage3_out,
  output logic             stage3_out_first,
  output logic             stage3_out_last,
  output logic             stage3_out_end,
  output logic             stage3_l1,
  output logic             stage3_l1_row_end,
  output logic             stage3_l1_frame_end,

  // Rows r - 4 to r of column c, and Y0(r - 4, c)
  output logic [4:0][15:0] column,
  output logic [15:0]      code_oldest
);

  // ==========================================================================
  // Record pipeline
  // ==========================================================================
  // Fields: valid, pad, drain, first row, seven marks
  localparam int FLAGS = 11;

  logic [FLAGS-1:0] flags_0;
  logic [FLAGS-1:0] flags_1;
  logic [FLAGS-1:0] flags_2;
  logic [FLAGS-1:0] flags_3;
  logic [11:0]      row_1;
  logic [10:0]      col_1;
  logic [11:0]      row_2;
  logic [10:0]      col_2;
  logic [11:0]      row_3;
  logic [10:0]      col_3;
  logic             first_row_0;

  assign first_row_0 = step_row == 12'd0;
  assign flags_0     = {step_valid, step_pad, step_drain, first_row_0,
                        step_out, step_out_first, step_out_last, step_out_end,
                        step_l1, step_l1_row_end, step_l1_frame_end};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_1 <= '0;
      flags_2 <= '0;
      flags_3 <= '0;
      row_1   <= 12'd0;
      col_1   <= 11'd0;
      row_2   <= 12'd0;
      col_2   <= 11'd0;
      row_3   <= 12'd0;
      col_3   <= 11'd0;
    end else if (advance) begin
      flags_1 <= flags_0;
      flags_2 <= flags_1;
      flags_3 <= flags_2;
      row_1   <= step_row;
      col_1   <= step_col;
      row_2   <= row_1;
      col_2   <= col_1;
      row_3   <= row_2;
      col_3   <= col_2;
    end
  end

  logic valid_3;
  logic pad_3;
  logic drain_3;
  logic first_row_3;

  assign {valid_3, pad_3, drain_3, first_row_3,
          stage3_out, stage3_out_first, stage3_out_last, stage3_out_end,
          stage3_l1, stage3_l1_row_end, stage3_l1_frame_end} = flags_3;

  assign stage3_valid = valid_3;
  assign stage3_pad   = pad_3;
  assign stage3_row   = row_3;
  assign stage3_col   = col_3;

  // ==========================================================================
  // SRAM access
  // ==========================================================================
  // Column c is read when its step is at stage 0 and written back from stage
  // 3. Even columns sit in one SRAM and odd in the other, so over the three
  // steps between read and write-back each SRAM alternates one read and one
  // write. Padding steps make no access, which keeps the alternation across
  // line ends.
  logic        read_request;
  logic        write_request;
  logic        read_even;
  logic        read_odd;
  logic        write_even;
  logic        write_odd;
  logic [63:0] write_word;
  logic [63:0] rdata_even;
  logic [63:0] rdata_odd;

  assign read_request  = step_valid & ~step_pad & ~first_row_0;
  assign write_request = valid_3 & ~pad_3;
  assign read_even     = read_request & ~step_col[0];
  assign read_odd      = read_request & step_col[0];
  assign write_even    = write_request & ~col_3[0];
  assign write_odd     = write_request & col_3[0];

  sram_1p_512x64 u_sram_even (
    .clk    (clk),
    .enable (advance & (read_even | write_even)),
    .write  (write_even),
    .addr   (write_even ? col_3[9:1] : step_col[9:1]),
    .wdata  (write_word),
    .rdata  (rdata_even)
  );

  sram_1p_512x64 u_sram_odd (
    .clk    (clk),
    .enable (advance & (read_odd | write_odd)),
    .write  (write_odd),
    .addr   (write_odd ? col_3[9:1] : step_col[9:1]),
    .wdata  (write_word),
    .rdata  (rdata_odd)
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================
  // The capture registers load in the cycle after a read whatever advance
  // is then. No read is issued while the pipeline is frozen, so they hold.
  logic        captured_even;
  logic        captured_odd;
  logic [63:0] capture_even;
  logic [63:0] capture_odd;
  logic [63:0] old_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_even <= 1'b0;
      captured_odd  <= 1'b0;
    end else begin
      captured_even <= advance & read_even;
      captured_odd  <= advance & read_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (captured_even) begin
      capture_even <= rdata_even;
    end
    if (captured_odd) begin
      capture_odd <= rdata_odd;
    end
  end

  // The next read of the same SRAM is issued on the advance that moves this
  // column to stage 3, so its capture register still holds the column then.
  always_ff @(posedge clk) begin
    if (advance) begin
      old_word <= col_2[0] ? capture_odd : capture_even;
    end
  end

  // ==========================================================================
  // Column and write-back
  // ==========================================================================
  // Word layout: [63:48] row r - 4 up to [15:0] row r - 1. Row 0 fills all
  // four lines (top clamp) and drain lines repeat the newest line.
  logic [15:0] newest;

  assign newest = drain_3 ? old_word[15:0] : code;

  always_comb begin
    if (first_row_3) begin
      column = {5{code}};
    end else begin
      column[4] = newest;
      column[3] = old_word[15:0];
      column[2] = old_word[31:16];
      column[1] = old_word[47:32];
      column[0] = old_word[63:48];
    end
  end

  assign write_word  = {column[1], column[2], column[3], column[4]};
  assign code_oldest = old_word[63:48];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      even_access_shared : assert (!(advance && read_even && write_even));
      odd_access_shared  : assert (!(advance && read_odd && write_odd));
    end
  end

endmodule
