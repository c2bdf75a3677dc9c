// ============================================================================
// splat_accum.sv  Level-1 splat bins and grid update requests
// ============================================================================

module splat_accum
  import portolan_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   test_mode,
  input  logic                   advance,
  input  logic                   hold,
  input  logic                   frame_start,

  // Configuration
  input  logic [19:0]            grid_x_step,
  input  logic [19:0]            grid_y_step,
  input  logic [19:0]            grid_z_step,
  input  logic [24:0]            origin_product,

  // Level-1 record from the front half
  input  logic                   l1_valid,
  input  logic [10:0]            l1_row,
  input  logic [15:0]            l1_value,
  input  logic                   l1_row_end,
  input  logic                   l1_frame_end,

  output logic                   hold_request,
  output logic                   frame_done,

  // Grid updates
  output logic                   splat_valid,
  output logic [CELL_WIDTH-1:0]  splat_cell,
  output logic [SUM_WIDTH-1:0]   splat_sum,
  output logic [COUNT_WIDTH-1:0] splat_count,
  input  logic                   splat_credit
);

  localparam int BINS = 8;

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
  // Stage 1: x and y products
  // ==========================================================================
  // Samples of one level-1 row are two input columns apart, so the x product
  // advances by twice the step. A row starts at the column origin product.
  // Products saturate at 16 columns and 8 rows of cells, where the cell
  // index is limited anyway.
  localparam logic [24:0] X_SATURATION = 25'h1000000;
  localparam logic [23:0] Y_SATURATION = 24'h800000;

  logic        row_known;
  logic [10:0] row_tag;
  logic [24:0] x_running;
  logic [23:0] y_running;
  logic        new_row;
  logic [24:0] x_step_sum;
  logic [23:0] y_step_sum;
  logic [24:0] x_product;
  logic [23:0] y_product;

  assign new_row    = !row_known || (l1_row != row_tag);
  assign x_step_sum = x_running + {4'd0, grid_x_step, 1'b0};
  assign y_step_sum = y_running + {3'd0, grid_y_step, 1'b0};

  always_comb begin
    if (new_row) begin
      x_product = origin_product;
    end else if (x_step_sum[24]) begin
      x_product = X_SATURATION;
    end else begin
      x_product = x_step_sum;
    end
    if (!row_known) begin
      y_product = '0;
    end else if (l1_row == row_tag) begin
      y_product = y_running;
    end else if (y_step_sum[23]) begin
      y_product = Y_SATURATION;
    end else begin
      y_product = y_step_sum;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_known <= 1'b0;
      row_tag   <= '0;
    end else if (frame_start) begin
      row_known <= 1'b0;
      row_tag   <= '0;
    end else if (advance && l1_valid) begin
      row_known <= 1'b1;
      row_tag   <= l1_row;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (l1_valid) begin
      x_running <= x_product;
      y_running <= y_product;
    end
  end

  logic        a1_valid;
  logic        a1_row_end;
  logic        a1_frame_end;
  logic [15:0] a1_value;
  logic [4:0]  a1_x_high;
  logic [3:0]  a1_y_high;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a1_valid     <= 1'b0;
      a1_row_end   <= 1'b0;
      a1_frame_end <= 1'b0;
      a1_x_high    <= '0;
      a1_y_high    <= '0;
    end else begin
      a1_valid     <= l1_valid;
      a1_row_end   <= l1_row_end;
      a1_frame_end <= l1_frame_end;
      a1_x_high    <= x_product[24:20];
      a1_y_high    <= y_product[23:20];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    a1_value <= l1_value;
  end

  // ==========================================================================
  // Stage 2: x and y cells, z product in two halves of the step
  // ==========================================================================
  logic [3:0]  cell_x;
  logic [2:0]  cell_y;

  assign cell_x = a1_x_high[4] ? 4'd15 : a1_x_high[3:0];
  assign cell_y = a1_y_high[3] ? 3'd7  : a1_y_high[2:0];

  logic        a2_valid;
  logic        a2_row_end;
  logic        a2_frame_end;
  logic [15:0] a2_value;
  logic [3:0]  a2_x;
  logic [2:0]  a2_y;
  logic [25:0] a2_z_low;
  logic [25:0] a2_z_high;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a2_valid     <= 1'b0;
      a2_row_end   <= 1'b0;
      a2_frame_end <= 1'b0;
      a2_x         <= '0;
      a2_y         <= '0;
    end else begin
      a2_valid     <= a1_valid;
      a2_row_end   <= a1_row_end;
      a2_frame_end <= a1_frame_end;
      a2_x         <= cell_x;
      a2_y         <= cell_y;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    a2_value  <= a1_value;
    a2_z_low  <= a1_value * grid_z_step[9:0];
    a2_z_high <= a1_value * grid_z_step[19:10];
  end

  // ==========================================================================
  // Stage 3: z cell
  // ==========================================================================
  // verilator lint_off UNUSEDSIGNAL
  logic [35:0] z_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]  cell_z;

  assign z_product = {10'd0, a2_z_low} + {a2_z_high, 10'd0};
  assign cell_z    = (|z_product[35:23]) ? 3'd7 : z_product[22:20];

  logic        a3_valid;
  logic        a3_row_end;
  logic        a3_frame_end;
  logic [15:0] a3_value;
  logic [3:0]  a3_x;
  logic [2:0]  a3_y;
  logic [2:0]  a3_z;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a3_valid     <= 1'b0;
      a3_row_end   <= 1'b0;
      a3_frame_end <= 1'b0;
      a3_x         <= '0;
      a3_y         <= '0;
    end else begin
      a3_valid     <= a2_valid;
      a3_row_end   <= a2_row_end;
      a3_frame_end <= a2_frame_end;
      a3_x         <= a2_x;
      a3_y         <= a2_y;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    a3_value <= a2_value;
    a3_z     <= cell_z;
  end

  // ==========================================================================
  // Run control
  // ==========================================================================
  // The bins hold the current run of samples with one (x, y). A sample of
  // another cell, or any sample after a row end, moves the run into the
  // flush buffer and starts a new one. A row end with no sample behind it
  // moves the run once the flush buffer is free.
  logic [BINS-1:0][SUM_WIDTH-1:0]   bin_sum;
  logic [BINS-1:0][COUNT_WIDTH-1:0] bin_count;
  logic [3:0]                       run_x;
  logic [2:0]                       run_y;
  logic                             run_active;
  logic                             flush_due;
  logic [BINS-1:0]                  pending;

  logic consume;
  logic run_change;
  logic start_run;
  logic flush_on_sample;
  logic flush_idle;
  logic transfer;
  logic buffer_free;

  assign buffer_free     = (pending == '0);
  assign consume         = advance && a3_valid;
  assign run_change      = !run_active || flush_due || (a3_x != run_x) || (a3_y != run_y);
  assign start_run       = consume && run_change;
  assign flush_on_sample = start_run && run_active;
  assign flush_idle      = !consume && flush_due && run_active && buffer_free;
  assign transfer        = flush_on_sample || flush_idle;

  // Next state of the run
  logic       run_active_next;
  logic       flush_due_next;
  logic [3:0] run_x_next;
  logic [2:0] run_y_next;

  always_comb begin
    run_active_next = run_active;
    flush_due_next  = flush_due;
    run_x_next      = run_x;
    run_y_next      = run_y;
    if (consume) begin
      run_active_next = 1'b1;
      run_x_next      = a3_x;
      run_y_next      = a3_y;
      flush_due_next  = 1'b0;
    end else if (flush_idle) begin
      run_active_next = 1'b0;
      flush_due_next  = 1'b0;
    end else if (!run_active) begin
      flush_due_next  = 1'b0;
    end
    if (advance && (a3_row_end || a3_frame_end)) begin
      flush_due_next = 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_active <= 1'b0;
      flush_due  <= 1'b0;
      run_x      <= '0;
      run_y      <= '0;
    end else begin
      run_active <= run_active_next;
      flush_due  <= flush_due_next;
      run_x      <= run_x_next;
      run_y      <= run_y_next;
    end
  end

  // ==========================================================================
  // Bins
  // ==========================================================================
  // A bin holds a value only while its occupied bit is set, so starting a
  // run needs no clearing: the first sample of a bin overwrites it.
  logic [BINS-1:0]        occupied;
  logic [SUM_WIDTH-1:0]   selected_sum;
  logic [COUNT_WIDTH-1:0] selected_count;
  logic                   first_sample;
  logic [SUM_WIDTH-1:0]   sum_next;
  logic [COUNT_WIDTH-1:0] count_next;

  assign selected_sum   = bin_sum[a3_z];
  assign selected_count = bin_count[a3_z];
  assign first_sample   = start_run || !occupied[a3_z];
  assign sum_next       = first_sample ? {8'd0, a3_value} : selected_sum + {8'd0, a3_value};
  assign count_next     = first_sample ? 8'd1 : selected_count + 8'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      occupied <= '0;
    end else if (start_run) begin
      occupied <= BINS'(1) << a3_z;
    end else if (flush_idle) begin
      occupied <= '0;
    end else if (consume) begin
      occupied[a3_z] <= 1'b1;
    end
  end

  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic                   bin_clk;
    logic [COUNT_WIDTH-1:0] count;
    logic [SUM_WIDTH-1:0]   sum;

    clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (consume && (a3_z == 3'(b))),
      .test_mode (test_mode),
      .gated_clk (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      count <= count_next;
      sum   <= sum_next;
    end

    assign bin_count[b] = count;
    assign bin_sum[b]   = sum;
  end

  // ==========================================================================
  // Flush buffer
  // ==========================================================================
  logic [BINS-1:0][SUM_WIDTH-1:0]   flush_sum;
  logic [BINS-1:0][COUNT_WIDTH-1:0] flush_count;
  logic [3:0]                       flush_x;
  logic [2:0]                       flush_y;
  logic                             flush_clk;
  clock_gate u_flush_clock_gate (
    .clk       (core_clk),
    .enable    (transfer),
    .test_mode (test_mode),
    .gated_clk (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    flush_sum   <= bin_sum;
    flush_count <= bin_count;
    flush_x     <= run_x;
    flush_y     <= run_y;
  end

  // Lowest pending bin goes first
  logic [3:0]      credits;
  logic            credit_return;
  logic            send;
  logic [2:0]      send_bin;
  logic [BINS-1:0] pending_next;

  always_comb begin
    send_bin = '0;
    for (int b = BINS - 1; b >= 0; b--) begin
      if (pending[b]) begin
        send_bin = 3'(b);
      end
    end
  end

  assign send = (pending != '0) && (credits != 4'd0);

  always_comb begin
    pending_next = pending;
    if (send) begin
      pending_next[send_bin] = 1'b0;
    end
    if (transfer) begin
      pending_next = occupied;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_return <= 1'b0;
      credits       <= 4'(CREDITS);
    end else begin
      credit_return <= splat_credit;
      credits       <= credits - {3'd0, send} + {3'd0, credit_return};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      splat_valid <= 1'b0;
    end else begin
      splat_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      splat_cell  <= {flush_x, flush_y, send_bin};
      splat_sum   <= flush_sum[send_bin];
      splat_count <= flush_count[send_bin];
    end
  end

  // ==========================================================================
  // Stall
  // ==========================================================================
  // hold stops the engine two cycles after a request, so every record that
  // can reach stage 3 by then is checked. A record starts a run with a flush
  // when the run is active and its cell differs or a row has ended in front
  // of it, and it must then meet a free flush buffer. While the engine runs,
  // one such record passes only if the buffer is free and no second one
  // follows. Once it is stopped, the request is dropped for single cycles,
  // each letting at most one advance through, whenever the record that it
  // would consume needs no flush or finds the buffer free.
  logic [3:0] window_x [3];
  logic [2:0] window_y [3];
  logic [2:0] window_valid;
  logic [2:0] window_end;
  logic [2:0] window_flush;

  assign window_x[2]  = a3_x;
  assign window_y[2]  = a3_y;
  assign window_x[1]  = a2_x;
  assign window_y[1]  = a2_y;
  assign window_x[0]  = cell_x;
  assign window_y[0]  = cell_y;
  assign window_valid = {a3_valid, a2_valid, a1_valid};
  assign window_end   = {a3_row_end || a3_frame_end, a2_row_end || a2_frame_end, a1_row_end || a1_frame_end};

  always_comb begin
    logic       active;
    logic       due;
    logic [3:0] x;
    logic [2:0] y;
    active = run_active;
    due    = flush_due;
    x      = run_x;
    y      = run_y;
    for (int w = 2; w >= 0; w--) begin
      window_flush[w] = window_valid[w] && active && (due || (window_x[w] != x) || (window_y[w] != y));
      if (window_valid[w]) begin
        active = 1'b1;
        due    = 1'b0;
        x      = window_x[w];
        y      = window_y[w];
      end
      due = due || window_end[w];
    end
  end

  logic buffer_busy;
  logic flush_pair;
  logic stepped_flush;

  assign buffer_busy   = (pending != '0) || transfer || flush_due;
  assign flush_pair    = (window_flush[2] && window_flush[1])
                      || (window_flush[2] && window_flush[0])
                      || (window_flush[1] && window_flush[0]);
  assign stepped_flush = advance ? window_flush[1] : window_flush[2];

  always_comb begin
    if (hold) begin
      hold_request = stepped_flush && (pending_next != '0);
    end else begin
      hold_request = ((window_flush != '0) && buffer_busy) || flush_pair;
    end
  end

  // ==========================================================================
  // Frame end
  // ==========================================================================
  logic frame_end_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_end_seen <= 1'b0;
    end else if (frame_start) begin
      frame_end_seen <= 1'b0;
    end else if (advance && a3_frame_end) begin
      frame_end_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= frame_end_seen && !frame_start && !run_active && !flush_due
                 && (pending == '0) && !send && (credits == 4'(CREDITS));
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      flush_into_free_buffer : assert (!flush_on_sample || buffer_free);
      count_in_range         : assert (!(consume && !first_sample) || selected_count != 8'hFF);
    end
  end

endmodule
