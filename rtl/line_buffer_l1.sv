// ============================================================================
// line_buffer_l1.sv  Four level-1 lines in one column-major SRAM
// ============================================================================

module line_buffer_l1 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  // Configuration
  input  logic [10:0] cfg_in_width,

  // Step record, stage 3
  input  logic        stage3_valid,
  input  logic [11:0] stage3_row,
  input  logic [10:0] stage3_col,

  // Step record, stage 6
  input  logic        stage6_valid,
  input  logic [11:0] stage6_row,
  input  logic [10:0] stage6_col,

  // G1 of the level-1 row being formed, stage 6
  input  logic [15:0] l1_value,

  // Two newest buffered level-1 lines, stage 6
  output logic [15:0] line_newer,
  output logic [15:0] line_older
);

  // ==========================================================================
  // Access schedule
  // ==========================================================================
  // Level-1 column j = c / 2 - 1 is handled on even steps c. Its word is read
  // when the step is at stage 3 and written back at stage 6, when G1 of the
  // row being formed arrives. Reads and writes therefore fall on steps of
  // opposite parity. Row R = 2 writes its line into all four places (top
  // clamp). Columns past the last level-1 column make no access.
  logic [11:0] column_limit;
  logic        read_column;
  logic        write_column;
  logic        read_request;
  logic        write_request;
  logic        first_line;

  assign column_limit  = {1'b0, cfg_in_width} + 12'd2;

  assign read_column   = ~stage3_col[0] & (stage3_col[10:1] != 10'd0)
                       & ({1'b0, stage3_col} < column_limit);
  assign write_column  = ~stage6_col[0] & (stage6_col[10:1] != 10'd0)
                       & ({1'b0, stage6_col} < column_limit);
  assign read_request  = stage3_valid & read_column & (stage3_row >= 12'd3);
  assign write_request = stage6_valid & write_column & ~stage6_row[0]
                       & (stage6_row >= 12'd2);
  assign first_line    = stage6_row == 12'd2;

  logic [8:0]  read_address;
  logic [8:0]  write_address;
  logic [63:0] write_word;
  logic [63:0] read_word;
  logic [47:0] old_word;

  assign read_address  = 9'(stage3_col[10:1] - 10'd1);
  assign write_address = 9'(stage6_col[10:1] - 10'd1);
  assign write_word    = first_line ? {4{l1_value}} : {old_word[47:0], l1_value};

  sram_1p_512x64 u_sram (
    .clk    (clk),
    .enable (advance & (read_request | write_request)),
    .write  (write_request),
    .addr   (write_request ? write_address : read_address),
    .wdata  (write_word),
    .rdata  (read_word)
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================
  // The capture register loads in the cycle after a read whatever advance
  // is then. The next read comes two steps later, on the advance that moves
  // this column to stage 6, so the word is still there for that advance.
  // The oldest line is shifted out on write-back and never read, so only
  // the three newer lines are captured.
  logic        captured;
  logic [47:0] capture;
  logic [15:0] unused_oldest;

  assign unused_oldest = read_word[63:48];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= advance & read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (captured) begin
      capture <= read_word[47:0];
    end
    if (advance) begin
      old_word <= capture;
    end
  end

  assign line_newer = old_word[15:0];
  assign line_older = old_word[31:16];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      access_shared : assert (!(advance && read_request && write_request));
    end
  end

endmodule
