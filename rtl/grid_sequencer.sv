// ============================================================================
// grid_sequencer.sv  Frame boundary, grid blur, normalization and fills
// ============================================================================

module grid_sequencer
  import portolan_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Engines
  input  logic [3:0]          frame_splat_done,
  input  logic [3:0]          frame_out_done,
  output logic                frame_release,

  // Configuration decoder
  output logic                config_enable,
  input  logic                config_done,
  input  logic                centres_needed,
  input  logic [19:0]         grid_z_step,

  // Grid arbiter
  output logic                splat_parity,
  output logic [3:0]          seq_read_valid,
  input  logic [3:0]          seq_read_ready,
  output logic [3:0][8:0]     seq_read_addr,
  input  logic [3:0]          seq_read_data_valid,
  input  logic [3:0][31:0]    seq_read_sum,
  input  logic [3:0][31:0]    seq_read_count,
  output logic [3:0]          seq_write_valid,
  output logic [3:0][8:0]     seq_write_addr,
  output logic [3:0][31:0]    seq_write_sum,
  output logic [3:0][31:0]    seq_write_count
);

  // Cycles between the last write of a pass and the first read of the next
  localparam int PASS_GAP    = 4;
  localparam int GUARD       = 2;
  localparam int DIV_STAGES  = 16;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  typedef enum logic [3:0] {
    INIT_CENTRES,
    INIT_SPLAT,
    INIT_SLICE,
    CONFIG,
    NEW_CENTRES,
    WRITE_CENTRES,
    RELEASE,
    WAIT_SPLAT,
    BLUR_X,
    BLUR_Y,
    BLUR_Z,
    WAIT_OUT,
    CLEAR
  } state_t;

  typedef enum logic [1:0] {
    PASS_X,
    PASS_Y,
    PASS_Z
  } pass_t;

  state_t     state;
  logic       phase_start;
  logic [2:0] wait_count;
  logic       waiting;
  logic       draining;

  logic       fill_done;
  logic       centres_done;
  logic       pass_done;

  assign waiting = wait_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= INIT_CENTRES;
      phase_start   <= 1'b1;
      wait_count    <= '0;
      draining      <= 1'b0;
      splat_parity  <= 1'b0;
      frame_release <= 1'b0;
      config_enable <= 1'b0;
    end else begin
      phase_start   <= 1'b0;
      frame_release <= 1'b0;
      if (waiting) begin
        wait_count <= wait_count - 3'd1;
      end
      case (state)
        INIT_CENTRES: begin
          if (centres_done) begin
            state       <= INIT_SPLAT;
            phase_start <= 1'b1;
          end
        end
        INIT_SPLAT: begin
          if (fill_done) begin
            state       <= INIT_SLICE;
            phase_start <= 1'b1;
          end
        end
        INIT_SLICE: begin
          if (fill_done) begin
            state         <= CONFIG;
            config_enable <= 1'b1;
          end
        end
        CONFIG: begin
          if (config_done) begin
            config_enable <= 1'b0;
            phase_start   <= 1'b1;
            if (centres_needed) begin
              state <= NEW_CENTRES;
            end else begin
              state         <= RELEASE;
              frame_release <= 1'b1;
            end
          end
        end
        NEW_CENTRES: begin
          if (centres_done) begin
            state       <= WRITE_CENTRES;
            phase_start <= 1'b1;
          end
        end
        WRITE_CENTRES: begin
          if (fill_done) begin
            state         <= RELEASE;
            frame_release <= 1'b1;
          end
        end
        RELEASE: begin
          // Done flags fall only after the engines see the release
          state      <= WAIT_SPLAT;
          wait_count <= 3'(GUARD);
        end
        WAIT_SPLAT: begin
          if (!waiting & (&frame_splat_done)) begin
            state       <= BLUR_X;
            phase_start <= 1'b1;
          end
        end
        BLUR_X: begin
          if (pass_done & !draining) begin
            draining   <= 1'b1;
            wait_count <= 3'(PASS_GAP);
          end else if (draining & !waiting) begin
            draining    <= 1'b0;
            state       <= BLUR_Y;
            phase_start <= 1'b1;
          end
        end
        BLUR_Y: begin
          if (pass_done & !draining) begin
            draining   <= 1'b1;
            wait_count <= 3'(PASS_GAP);
          end else if (draining & !waiting) begin
            draining    <= 1'b0;
            state       <= BLUR_Z;
            phase_start <= 1'b1;
          end
        end
        BLUR_Z: begin
          if (pass_done) begin
            state <= WAIT_OUT;
          end
        end
        WAIT_OUT: begin
          if (&frame_out_done) begin
            state       <= CLEAR;
            phase_start <= 1'b1;
          end
        end
        CLEAR: begin
          if (fill_done) begin
            state         <= CONFIG;
            splat_parity  <= !splat_parity;
            config_enable <= 1'b1;
          end
        end
        default: begin
          state       <= INIT_CENTRES;
          phase_start <= 1'b1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Fills: clear, initialization and bin centres
  // ==========================================================================

  logic       filling;
  logic       fill_active;
  logic [7:0] fill_index;
  logic       fill_parity;
  logic       fill_centres;

  assign filling      = state == INIT_SPLAT || state == INIT_SLICE
                     || state == WRITE_CENTRES || state == CLEAR;
  assign fill_parity  = (state == INIT_SPLAT) ? splat_parity : !splat_parity;
  assign fill_centres = state == INIT_SLICE || state == WRITE_CENTRES;
  assign fill_done    = fill_active & fill_index == 8'hFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_index  <= '0;
    end else if (filling & phase_start) begin
      fill_active <= 1'b1;
      fill_index  <= '0;
    end else if (fill_active) begin
      fill_index <= fill_index + 8'd1;
      if (fill_index == 8'hFF) begin
        fill_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Blur passes along x and y, one unit per pair
  // ==========================================================================

  pass_t pass;
  logic  blurring;

  assign blurring = state == BLUR_X || state == BLUR_Y || state == BLUR_Z;

  always_comb begin
    case (state)
      BLUR_Y:  pass = PASS_Y;
      BLUR_Z:  pass = PASS_Z;
      default: pass = PASS_X;
    endcase
  end

  // Cell order of a pass: along x, along y, or whole z columns
  function automatic logic [8:0] pass_address(input pass_t order, input logic parity,
                                              input logic [7:0] index);
    case (order)
      PASS_X:  return {parity, index[3:0], index[6:4], index[7]};
      PASS_Y:  return {parity, index[6:3], index[2:0], index[7]};
      default: return {parity, index};
    endcase
  endfunction

  function automatic logic [33:0] weighted_sum(input logic [31:0] left, input logic [31:0] middle,
                                               input logic [31:0] right);
    return {2'b00, left} + {1'b0, middle, 1'b0} + {2'b00, right};
  endfunction

  function automatic logic [31:0] rounded_sum(input logic [31:0] left, input logic [31:0] middle,
                                              input logic [31:0] right);
    return 32'((weighted_sum(left, middle, right) + 34'd2) >> 2);
  endfunction

  logic [3:0]        issuing;
  logic [3:0]        column_pause;
  logic [3:0][7:0]   issue_index;
  logic [3:0][8:0]   arrival_count;
  logic [3:0]        column_ready;
  logic              column_take;

  logic [3:0][31:0]  left_sum;
  logic [3:0][31:0]  left_count;
  logic [3:0][31:0]  middle_sum;
  logic [3:0][31:0]  middle_count;
  logic [3:0][8:0]   middle_addr;
  logic [3:0]        middle_held;

  logic [3:0]        line_write;
  logic [3:0][8:0]   line_addr;
  logic [3:0][31:0]  line_sum;
  logic [3:0][31:0]  line_count;
  logic [3:0]        pair_idle;

  for (genvar p = 0; p < 4; p++) begin : g_pair

    logic        arrival;
    logic [7:0]  arrival_index;
    logic        line_start;
    logic        flush;
    logic [31:0] right_sum;
    logic [31:0] right_count;
    logic [33:0] count_total;

    assign arrival       = seq_read_data_valid[p];
    assign arrival_index = arrival_count[p][7:0];
    assign line_start    = (pass == PASS_X) ? arrival_index[3:0] == 4'd0
                                            : arrival_index[2:0] == 3'd0;
    assign flush         = !arrival & arrival_count[p][8] & middle_held[p];

    // Read issue
    assign seq_read_valid[p] = issuing[p] & !column_pause[p];
    assign seq_read_addr[p]  = pass_address(pass, splat_parity, issue_index[p]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issuing[p]      <= 1'b0;
        column_pause[p] <= 1'b0;
        issue_index[p]  <= '0;
      end else if (blurring & phase_start) begin
        issuing[p]      <= 1'b1;
        column_pause[p] <= 1'b0;
        issue_index[p]  <= '0;
      end else begin
        if (seq_read_valid[p] & seq_read_ready[p]) begin
          issue_index[p] <= issue_index[p] + 8'd1;
          if (issue_index[p] == 8'hFF) begin
            issuing[p] <= 1'b0;
          end
          if (pass == PASS_Z & issue_index[p][0]) begin
            column_pause[p] <= 1'b1;
          end
        end
        if (column_take) begin
          column_pause[p] <= 1'b0;
        end
      end
    end

    // Arrivals
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        arrival_count[p] <= '0;
        middle_held[p]   <= 1'b0;
        column_ready[p]  <= 1'b0;
      end else if (blurring & phase_start) begin
        arrival_count[p] <= '0;
        middle_held[p]   <= 1'b0;
        column_ready[p]  <= 1'b0;
      end else begin
        if (arrival) begin
          arrival_count[p] <= arrival_count[p] + 9'd1;
        end
        if (pass == PASS_Z) begin
          if (arrival & arrival_index[0]) begin
            column_ready[p] <= 1'b1;
          end else if (column_take) begin
            column_ready[p] <= 1'b0;
          end
        end else if (arrival) begin
          middle_held[p] <= 1'b1;
        end else if (flush) begin
          middle_held[p] <= 1'b0;
        end
      end
    end

    // Window. In the z pass the two registers hold the pair's two cells of
    // the column (z[2] = 0 in left, z[2] = 1 in middle).
    always_ff @(posedge clk) begin
      if (arrival) begin
        if (pass == PASS_Z) begin
          if (arrival_index[0]) begin
            middle_sum[p]   <= seq_read_sum[p];
            middle_count[p] <= seq_read_count[p];
          end else begin
            left_sum[p]   <= seq_read_sum[p];
            left_count[p] <= seq_read_count[p];
          end
        end else begin
          left_sum[p]     <= line_start ? '0 : middle_sum[p];
          left_count[p]   <= line_start ? '0 : middle_count[p];
          middle_sum[p]   <= seq_read_sum[p];
          middle_count[p] <= seq_read_count[p];
          middle_addr[p]  <= pass_address(pass, splat_parity, arrival_index);
        end
      end
    end

    // Filter of the middle cell
    assign right_sum   = (arrival & !line_start) ? seq_read_sum[p]   : '0;
    assign right_count = (arrival & !line_start) ? seq_read_count[p] : '0;
    assign count_total = weighted_sum(left_count[p], middle_count[p], right_count);

    assign line_write[p] = pass != PASS_Z & middle_held[p] & (arrival | flush);
    assign line_addr[p]  = middle_addr[p];
    assign line_sum[p]   = rounded_sum(left_sum[p], middle_sum[p], right_sum);
    assign line_count[p] = count_total[31:0];

    assign pair_idle[p] = !issuing[p] & arrival_count[p][8] & !middle_held[p];

    // Sums keep their scale, so only a count can outgrow its word
    always_ff @(posedge clk) begin
      if (rst_n && line_write[p]) begin
        assert (count_total[33:32] == 2'b00);
      end
    end

  end

  // ==========================================================================
  // Blur pass along z
  // ==========================================================================

  logic [7:0][31:0] column_sum;
  logic [7:0][31:0] column_count;
  logic [31:0]      below_sum;
  logic [31:0]      below_count;
  logic             column_busy;
  logic [2:0]       column_z;
  logic [6:0]       column_xy;
  logic [7:0]       columns_taken;
  logic             column_last;
  logic [31:0]      z_sum;
  logic [33:0]      z_count_total;

  assign column_last = column_z == 3'd7;
  assign column_take = state == BLUR_Z & (&column_ready) & (!column_busy | column_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_busy   <= 1'b0;
      column_z      <= '0;
      columns_taken <= '0;
    end else if (blurring & phase_start) begin
      column_busy   <= 1'b0;
      column_z      <= '0;
      columns_taken <= '0;
    end else if (column_take) begin
      column_busy   <= 1'b1;
      column_z      <= '0;
      columns_taken <= columns_taken + 8'd1;
    end else if (column_busy) begin
      column_z <= column_z + 3'd1;
      if (column_last) begin
        column_busy <= 1'b0;
      end
    end
  end

  // Cells shift down one bin a cycle, bin 0 at position 0
  always_ff @(posedge clk) begin
    if (column_take) begin
      for (int p = 0; p < 4; p++) begin
        column_sum[p]       <= left_sum[p];
        column_count[p]     <= left_count[p];
        column_sum[p + 4]   <= middle_sum[p];
        column_count[p + 4] <= middle_count[p];
      end
      below_sum   <= '0;
      below_count <= '0;
      column_xy   <= columns_taken[6:0];
    end else if (column_busy) begin
      for (int z = 0; z < 7; z++) begin
        column_sum[z]   <= column_sum[z + 1];
        column_count[z] <= column_count[z + 1];
      end
      column_sum[7]   <= '0;
      column_count[7] <= '0;
      below_sum       <= column_sum[0];
      below_count     <= column_count[0];
    end
  end

  assign z_sum         = rounded_sum(below_sum, column_sum[0], column_sum[1]);
  assign z_count_total = weighted_sum(below_count, column_count[0], column_count[1]);

  always_ff @(posedge clk) begin
    if (rst_n && column_busy) begin
      assert (z_count_total[33:32] == 2'b00);
    end
  end

  // ==========================================================================
  // Divider: min(65535, floor(dividend * 64 / divisor)), one bit a stage
  // ==========================================================================

  typedef struct packed {
    logic [31:0] remainder;
    logic [15:0] bits;
    logic [31:0] divisor;
    logic        saturate;
    logic        empty;
    logic [2:0]  z;
    logic [6:0]  xy;
  } divide_t;

  logic        centre_feeding;
  logic [3:0]  centre_feed;
  logic [3:0]  centre_results;
  logic        computing_centres;

  logic        input_valid;
  logic [31:0] input_dividend;
  logic [31:0] input_divisor;
  logic [2:0]  input_z;
  logic [6:0]  input_xy;

  logic [DIV_STAGES-1:0] stage_valid;
  divide_t     divide_first;
  divide_t     divide_stage [DIV_STAGES];
  divide_t     divide_next  [DIV_STAGES];
  logic        divider_busy;

  assign computing_centres = state == INIT_CENTRES || state == NEW_CENTRES;
  assign centres_done      = centre_results == 4'd8 & !phase_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_feeding <= 1'b0;
      centre_feed    <= '0;
    end else if (computing_centres & phase_start) begin
      centre_feeding <= 1'b1;
      centre_feed    <= '0;
    end else if (centre_feeding) begin
      centre_feed <= centre_feed + 4'd1;
      if (centre_feed == 4'd7) begin
        centre_feeding <= 1'b0;
      end
    end
  end

  // Input: a filtered z cell, or (2z + 1) << 13 over the bin step for a centre
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= column_busy | centre_feeding;
    end
  end

  always_ff @(posedge clk) begin
    if (centre_feeding) begin
      input_dividend <= {15'b0, centre_feed[2:0], 1'b1, 13'b0};
      input_divisor  <= {12'b0, grid_z_step};
      input_z        <= centre_feed[2:0];
      input_xy       <= '0;
    end else begin
      input_dividend <= z_sum;
      input_divisor  <= z_count_total[31:0];
      input_z        <= column_z;
      input_xy       <= column_xy;
    end
  end

  // The dividend's top 22 bits start the remainder, and its low 10 bits
  // with six zeros are shifted in. The quotient reaches 65536 exactly when
  // that starting remainder is not below the divisor.
  always_comb begin
    divide_first.remainder = {10'b0, input_dividend[31:10]};
    divide_first.bits      = {input_dividend[9:0], 6'b0};
    divide_first.divisor   = input_divisor;
    divide_first.saturate  = {10'b0, input_dividend[31:10]} >= input_divisor;
    divide_first.empty     = input_divisor == '0;
    divide_first.z         = input_z;
    divide_first.xy        = input_xy;
  end

  // Restoring steps. Unless saturated the remainder stays below the
  // divisor, so bit 32 of the 33-bit trial is its sign.
  function automatic divide_t divide_step(input divide_t current);
    divide_t     result;
    logic [32:0] trial;
    result = current;
    trial  = {current.remainder, current.bits[15]} - {1'b0, current.divisor};
    if (!trial[32]) begin
      result.remainder = trial[31:0];
      result.bits      = {current.bits[14:0], 1'b1};
    end else begin
      result.remainder = {current.remainder[30:0], current.bits[15]};
      result.bits      = {current.bits[14:0], 1'b0};
    end
    return result;
  endfunction

  always_comb begin
    divide_next[0] = divide_step(divide_first);
    for (int stage = 1; stage < DIV_STAGES; stage++) begin
      divide_next[stage] = divide_step(divide_stage[stage - 1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DIV_STAGES-2:0], input_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < DIV_STAGES; stage++) begin
      divide_stage[stage] <= divide_next[stage];
    end
  end

  assign divider_busy = input_valid | (|stage_valid);

  // ==========================================================================
  // Bin centres and normalized cells
  // ==========================================================================

  logic             quotient_valid;
  logic [15:0]      quotient_value;
  logic [2:0]       quotient_z;
  logic [7:0][15:0] centre;
  logic             norm_write;
  logic [15:0]      norm_value;
  logic [8:0]       norm_addr;

  assign quotient_valid = stage_valid[DIV_STAGES-1];
  assign quotient_z     = divide_stage[DIV_STAGES-1].z;
  assign quotient_value = divide_stage[DIV_STAGES-1].saturate ? 16'hFFFF
                                                              : divide_stage[DIV_STAGES-1].bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_results <= '0;
    end else if (computing_centres & phase_start) begin
      centre_results <= '0;
    end else if (computing_centres & quotient_valid) begin
      centre_results <= centre_results + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (computing_centres & quotient_valid) begin
      centre[quotient_z] <= quotient_value;
    end
  end

  assign norm_write = state == BLUR_Z & quotient_valid;
  assign norm_value = divide_stage[DIV_STAGES-1].empty ? centre[quotient_z] : quotient_value;
  assign norm_addr  = {splat_parity, divide_stage[DIV_STAGES-1].xy, quotient_z[2]};

  assign pass_done = !phase_start & ((state == BLUR_Z) ? columns_taken[7] & !column_busy & !divider_busy
                                                       : &pair_idle);

  // ==========================================================================
  // Write port
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_write_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        seq_write_valid[p] <= fill_active | line_write[p]
                            | (norm_write & quotient_z[1:0] == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (fill_active) begin
        seq_write_addr[p]  <= {fill_parity, fill_index};
        seq_write_sum[p]   <= fill_centres ? {16'b0, centre[{fill_index[0], 2'(p)}]} : '0;
        seq_write_count[p] <= '0;
      end else if (state == BLUR_Z) begin
        seq_write_addr[p]  <= norm_addr;
        seq_write_sum[p]   <= {16'b0, norm_value};
        seq_write_count[p] <= '0;
      end else begin
        seq_write_addr[p]  <= line_addr[p];
        seq_write_sum[p]   <= line_sum[p];
        seq_write_count[p] <= line_count[p];
      end
    end
  end

endmodule
