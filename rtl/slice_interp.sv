// ============================================================================
// slice_interp.sv  Grid position and trilinear interpolation of the base
// ============================================================================

module slice_interp (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,
  input  logic                  advance,
  input  logic                  frame_start,

  // Configuration
  input  logic [11:0]           first_column,
  input  logic [5:0]            apron_left,
  input  logic [19:0]           grid_x_step,
  input  logic [19:0]           grid_y_step,
  input  logic [19:0]           grid_z_step,

  // Pixel record from the front half
  input  logic                  px_valid,
  input  logic [11:0]           px_row,
  input  logic                  px_first,
  input  logic                  px_last,
  input  logic                  px_frame_end,
  input  logic [15:0]           px_code,
  input  logic [15:0]           px_expanded,

  // Column origin, shared with the splat and the cache
  output logic [24:0]           origin_product,
  output logic [3:0]            x_base,
  output logic                  x_base_ready,

  // Grid rows of the records at stages 1 to 3, stage 3 reads the cache
  output logic [2:0]            window_valid,
  output logic [2:0][2:0]       window_row,
  output logic [2:0][2:0]       window_row1,

  // Cache lookup, record at stage 3
  output logic [2:0]            lookup_column,
  output logic [2:0]            lookup_column1,
  output logic [2:0]            lookup_bin,
  output logic [2:0]            lookup_bin1,

  // Lower x tap and its difference to the upper one, index {y tap, z tap}
  input  logic [3:0][15:0]      corner_base,
  input  logic [3:0][16:0]      corner_delta,

  // Base record to the tone curve
  output logic                  base_valid,
  output logic                  base_first,
  output logic                  base_last,
  output logic                  base_frame_end,
  output logic [15:0]           base_value,
  output logic [15:0]           base_code,
  output logic [15:0]           base_expanded
);

  localparam logic [25:0] X_LIMIT      = 26'd15 << 20;
  localparam logic [24:0] Y_LIMIT      = 25'd7 << 20;
  localparam logic [36:0] Z_LIMIT      = 37'd7 << 20;
  localparam logic [24:0] X_SATURATION = 25'h1000000;
  localparam logic [23:0] Y_SATURATION = 24'h800000;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [15:0] lerp(input logic [15:0]        low,
                                       input logic signed [16:0] difference,
                                       input logic [7:0]         weight);
    logic signed [25:0] product;
    logic [15:0]        step;
    product = difference * $signed({1'b0, weight}) + 26'sd128;
    step    = 16'(product >>> 8);
    return low + step;
  endfunction

  function automatic logic signed [16:0] difference(input logic [15:0] low,
                                                    input logic [15:0] high);
    return $signed({1'b0, high}) - $signed({1'b0, low});
  endfunction

  function automatic logic [10:0] y_cell(input logic signed [24:0] position);
    if (position < 0) begin
      return '0;
    end else if (position >= $signed(Y_LIMIT)) begin
      return Y_LIMIT[22:12];
    end
    return position[22:12];
  endfunction

  function automatic logic [2:0] grid_row(input logic signed [24:0] position);
    if (position < 0) begin
      return 3'd0;
    end else if (position >= $signed(Y_LIMIT)) begin
      return 3'd7;
    end
    return position[22:20];
  endfunction

  function automatic logic [2:0] upper_row(input logic [2:0] row);
    return (row == 3'd7) ? row : row + 3'd1;
  endfunction

  function automatic logic [2:0] cache_column(input logic [3:0] tap,
                                              input logic [3:0] base);
    logic [4:0] offset;
    if (tap <= base) begin
      return 3'd0;
    end
    offset = {1'b0, tap} - {1'b0, base};
    if (offset > 5'd5) begin
      return 3'd5;
    end
    return offset[2:0];
  endfunction

  // ==========================================================================
  // Pipeline clock
  // ==========================================================================
  // Every pipeline register of the unit moves only with advance, so its
  // clock is gated by advance instead of a hold multiplexer on each flop.
  logic pipeline_clk;

  clock_gate u_pipeline_clock_gate (
    .clk       (core_clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (pipeline_clk)
  );

  // ==========================================================================
  // Column origin product
  // ==========================================================================
  // The first output column of every line is first_column + apron_left. Its
  // product with the x step is formed once a frame by shift and add, while
  // the line buffers fill, so that later columns need only an increment.
  // Products saturate at 16 cells, where the position is clamped anyway.
  logic [12:0] origin_column;
  logic [12:0] origin_bits;
  logic [24:0] origin_sum;
  logic [25:0] origin_next;
  logic [3:0]  origin_count;
  logic        origin_busy;

  assign origin_column = {1'b0, first_column} + {7'd0, apron_left};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      origin_busy  <= 1'b0;
      origin_count <= '0;
    end else if (frame_start) begin
      origin_busy  <= 1'b1;
      origin_count <= 4'd12;
    end else if (origin_busy) begin
      origin_busy  <= (origin_count != 4'd0);
      origin_count <= origin_count - 4'd1;
    end
  end

  assign origin_next = {origin_sum, 1'b0} + (origin_bits[12] ? {6'd0, grid_x_step} : 26'd0);

  always_ff @(posedge core_clk) begin
    if (frame_start) begin
      origin_bits <= origin_column;
      origin_sum  <= '0;
    end else if (origin_busy) begin
      origin_bits <= {origin_bits[11:0], 1'b0};
      origin_sum  <= (origin_sum[24] || (origin_next[25:24] != 2'b00)) ? X_SATURATION : origin_next[24:0];
    end
  end

  assign origin_product = origin_sum;

  // Step offsets, (step >> 1) - 2^19
  logic signed [20:0] x_offset;
  logic signed [20:0] y_offset;
  logic signed [20:0] z_offset;

  assign x_offset = $signed({2'b00, grid_x_step[19:1]}) - 21'sd524288;
  assign y_offset = $signed({2'b00, grid_y_step[19:1]}) - 21'sd524288;
  assign z_offset = $signed({2'b00, grid_z_step[19:1]}) - 21'sd524288;

  // x_base follows the product and is settled long before the first pixel
  logic signed [25:0] origin_position;
  logic [3:0]         origin_cell;

  assign origin_position = $signed({1'b0, origin_sum}) + 26'(x_offset);

  always_comb begin
    if (origin_position < 0) begin
      origin_cell = 4'd0;
    end else if (origin_position >= $signed(X_LIMIT)) begin
      origin_cell = 4'd15;
    end else begin
      origin_cell = origin_position[23:20];
    end
  end

  always_ff @(posedge core_clk) begin
    x_base <= origin_cell;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      x_base_ready <= 1'b0;
    end else begin
      x_base_ready <= !frame_start && !origin_busy;
    end
  end

  // ==========================================================================
  // Stage 1: x and y positions
  // ==========================================================================
  // The x position advances by one step a column from the origin, and the
  // y position by one step a row from the offset, since the first row of a
  // frame is row 0. Positions saturate above the last cell, where they are
  // clamped anyway.
  logic signed [25:0] origin_start;
  logic               row_known;
  logic [11:0]        row_tag;
  logic signed [25:0] x_running;
  logic signed [24:0] y_running;
  logic               new_row;
  logic signed [25:0] x_step_sum;
  logic signed [24:0] y_step_sum;
  logic signed [25:0] x_position_next;
  logic signed [24:0] y_position_next;

  assign origin_start = origin_sum[24] ? $signed({1'b0, X_SATURATION}) : origin_position;
  assign new_row      = !row_known || (px_row != row_tag);
  assign x_step_sum   = x_running + $signed({6'd0, grid_x_step});
  assign y_step_sum   = y_running + $signed({5'd0, grid_y_step});

  always_comb begin
    if (new_row) begin
      x_position_next = origin_start;
    end else if (x_step_sum[25:24] == 2'b01) begin
      x_position_next = $signed({1'b0, X_SATURATION});
    end else begin
      x_position_next = x_step_sum;
    end
    if (!row_known) begin
      y_position_next = 25'(y_offset);
    end else if (px_row == row_tag) begin
      y_position_next = y_running;
    end else if (y_step_sum[24:23] == 2'b01) begin
      y_position_next = $signed({1'b0, Y_SATURATION});
    end else begin
      y_position_next = y_step_sum;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_known <= 1'b0;
      row_tag   <= '0;
    end else if (frame_start) begin
      row_known <= 1'b0;
      row_tag   <= '0;
    end else if (advance && px_valid) begin
      row_known <= 1'b1;
      row_tag   <= px_row;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (px_valid) begin
      x_running <= x_position_next;
      y_running <= y_position_next;
    end
  end

  logic               s1_valid;
  logic               s1_first;
  logic               s1_last;
  logic               s1_frame_end;
  logic [15:0]        s1_code;
  logic [15:0]        s1_expanded;
  logic signed [25:0] s1_x_position;
  logic signed [24:0] s1_y_position;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s1_valid      <= 1'b0;
      s1_y_position <= '0;
    end else begin
      s1_valid      <= px_valid;
      s1_y_position <= y_position_next;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s1_first      <= px_first;
    s1_last       <= px_last;
    s1_frame_end  <= px_frame_end;
    s1_code       <= px_code;
    s1_expanded   <= px_expanded;
    s1_x_position <= x_position_next;
  end

  // ==========================================================================
  // Stage 2: x and y cells, z product in two halves of the step
  // ==========================================================================
  logic [11:0] gx;
  logic [10:0] gy;
  logic [3:0]  ix;
  logic [3:0]  ix1;
  logic [2:0]  iy;
  logic [2:0]  iy1;

  always_comb begin
    if (s1_x_position < 0) begin
      gx = '0;
    end else if (s1_x_position >= $signed(X_LIMIT)) begin
      gx = X_LIMIT[23:12];
    end else begin
      gx = s1_x_position[23:12];
    end
  end

  assign gy  = y_cell(s1_y_position);
  assign ix  = gx[11:8];
  assign iy  = gy[10:8];
  assign ix1 = (ix == 4'd15) ? ix : ix + 4'd1;
  assign iy1 = upper_row(iy);

  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic        s2_frame_end;
  logic [15:0] s2_code;
  logic [15:0] s2_expanded;
  logic [7:0]  s2_fx;
  logic [7:0]  s2_fy;
  logic [2:0]  s2_row;
  logic [2:0]  s2_row1;
  logic [2:0]  s2_column;
  logic [2:0]  s2_column1;
  logic [25:0] s2_z_low;
  logic [25:0] s2_z_high;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s2_row   <= '0;
      s2_row1  <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_row   <= iy;
      s2_row1  <= iy1;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s2_first     <= s1_first;
    s2_last      <= s1_last;
    s2_frame_end <= s1_frame_end;
    s2_code      <= s1_code;
    s2_expanded  <= s1_expanded;
    s2_fx        <= gx[7:0];
    s2_fy        <= gy[7:0];
    s2_column    <= cache_column(ix, x_base);
    s2_column1   <= cache_column(ix1, x_base);
    s2_z_low     <= s1_expanded * grid_z_step[9:0];
    s2_z_high    <= s1_expanded * grid_z_step[19:10];
  end

  // ==========================================================================
  // Stage 3: z cell, cache read
  // ==========================================================================
  logic [35:0]        z_product;
  logic signed [37:0] z_position;
  logic [10:0]        gz;
  logic [2:0]         iz;

  assign z_product  = {10'd0, s2_z_low} + {s2_z_high, 10'd0};
  assign z_position = $signed({2'b00, z_product}) + 38'(z_offset);

  always_comb begin
    if (z_position < 0) begin
      gz = '0;
    end else if (z_position >= $signed({1'b0, Z_LIMIT})) begin
      gz = Z_LIMIT[22:12];
    end else begin
      gz = z_position[22:12];
    end
  end

  assign iz = gz[10:8];

  logic        s3_valid;
  logic        s3_first;
  logic        s3_last;
  logic        s3_frame_end;
  logic [15:0] s3_code;
  logic [15:0] s3_expanded;
  logic [7:0]  s3_fx;
  logic [7:0]  s3_fy;
  logic [7:0]  s3_fz;
  logic [2:0]  s3_row;
  logic [2:0]  s3_row1;
  logic [2:0]  s3_column;
  logic [2:0]  s3_column1;
  logic [2:0]  s3_bin;
  logic [2:0]  s3_bin1;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
      s3_row   <= '0;
      s3_row1  <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_row   <= s2_row;
      s3_row1  <= s2_row1;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s3_first     <= s2_first;
    s3_last      <= s2_last;
    s3_frame_end <= s2_frame_end;
    s3_code      <= s2_code;
    s3_expanded  <= s2_expanded;
    s3_fx        <= s2_fx;
    s3_fy        <= s2_fy;
    s3_fz        <= gz[7:0];
    s3_column    <= s2_column;
    s3_column1   <= s2_column1;
    s3_bin       <= iz;
    s3_bin1      <= (iz == 3'd7) ? iz : iz + 3'd1;
  end

  assign lookup_column  = s3_column;
  assign lookup_column1 = s3_column1;
  assign lookup_bin     = s3_bin;
  assign lookup_bin1    = s3_bin1;

  // Rows of the records that can reach the read stage within two advances
  logic [2:0] s1_row;

  assign s1_row       = grid_row(s1_y_position);
  assign window_valid = {s3_valid, s2_valid, s1_valid};
  assign window_row   = {s3_row, s2_row, s1_row};
  assign window_row1  = {s3_row1, s2_row1, upper_row(s1_row)};

  // ==========================================================================
  // Stage 4: corner values (registered in the cache)
  // ==========================================================================
  logic        s4_valid;
  logic        s4_first;
  logic        s4_last;
  logic        s4_frame_end;
  logic [15:0] s4_code;
  logic [15:0] s4_expanded;
  logic [7:0]  s4_fx;
  logic [7:0]  s4_fy;
  logic [7:0]  s4_fz;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s4_first     <= s3_first;
    s4_last      <= s3_last;
    s4_frame_end <= s3_frame_end;
    s4_code      <= s3_code;
    s4_expanded  <= s3_expanded;
    s4_fx        <= s3_fx;
    s4_fy        <= s3_fy;
    s4_fz        <= s3_fz;
  end

  // ==========================================================================
  // Stage 5: along x
  // ==========================================================================
  logic              s5_valid;
  logic              s5_first;
  logic              s5_last;
  logic              s5_frame_end;
  logic [15:0]       s5_code;
  logic [15:0]       s5_expanded;
  logic [7:0]        s5_fy;
  logic [7:0]        s5_fz;
  logic [3:0][15:0]  s5_values;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  // Index {y tap, z tap}
  always_ff @(posedge pipeline_clk) begin
    s5_first     <= s4_first;
    s5_last      <= s4_last;
    s5_frame_end <= s4_frame_end;
    s5_code      <= s4_code;
    s5_expanded  <= s4_expanded;
    s5_fy        <= s4_fy;
    s5_fz        <= s4_fz;
    for (int v = 0; v < 4; v++) begin
      s5_values[v] <= lerp(corner_base[v], corner_delta[v], s4_fx);
    end
  end

  // ==========================================================================
  // Stage 6: along y
  // ==========================================================================
  logic             s6_valid;
  logic             s6_first;
  logic             s6_last;
  logic             s6_frame_end;
  logic [15:0]      s6_code;
  logic [15:0]      s6_expanded;
  logic [7:0]       s6_fz;
  logic [1:0][15:0] s6_values;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s6_first     <= s5_first;
    s6_last      <= s5_last;
    s6_frame_end <= s5_frame_end;
    s6_code      <= s5_code;
    s6_expanded  <= s5_expanded;
    s6_fz        <= s5_fz;
    for (int z = 0; z < 2; z++) begin
      s6_values[z] <= lerp(s5_values[z], difference(s5_values[z], s5_values[2 + z]), s5_fy);
    end
  end

  // ==========================================================================
  // Stage 7: along z
  // ==========================================================================
  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      base_valid <= 1'b0;
    end else begin
      base_valid <= s6_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    base_first     <= s6_first;
    base_last      <= s6_last;
    base_frame_end <= s6_frame_end;
    base_code      <= s6_code;
    base_expanded  <= s6_expanded;
    base_value     <= lerp(s6_values[0], difference(s6_values[0], s6_values[1]), s6_fz);
  end

endmodule
