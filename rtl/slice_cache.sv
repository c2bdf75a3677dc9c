// ============================================================================
// slice_cache.sv  Two grid rows of the slice buffer
// ============================================================================

module slice_cache
  import portolan_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,
  input  logic                  advance,
  input  logic                  hold,
  input  logic                  frame_start,
  input  logic [3:0]            x_base,
  input  logic                  x_base_ready,

  // Grid rows of the records at stages 1 to 3, stage 3 reads the cache
  input  logic [2:0]            window_valid,
  input  logic [2:0][2:0]       window_row,
  input  logic [2:0][2:0]       window_row1,

  // Cache lookup, record at stage 3
  input  logic [2:0]            lookup_column,
  input  logic [2:0]            lookup_column1,
  input  logic [2:0]            lookup_bin,
  input  logic [2:0]            lookup_bin1,

  // Lower x tap and its difference to the upper one, index {y tap, z tap}
  output logic [3:0][15:0]      corner_base,
  output logic [3:0][16:0]      corner_delta,
  output logic                  hold_request,

  // Grid fetches
  output logic                  slice_valid,
  output logic [CELL_WIDTH-1:0] slice_cell,
  input  logic                  slice_credit,
  input  logic                  slice_resp_valid,
  input  logic [CELL_WIDTH-1:0] slice_resp_cell,
  input  logic [15:0]           slice_resp_value
);

  localparam int SLOTS   = 2;
  localparam int COLUMNS = 6;
  localparam int BINS    = 8;

  // ==========================================================================
  // Slot state
  // ==========================================================================
  // Grid row r is kept in slot r[0]. The two rows that a pixel needs are
  // adjacent, so they never compete for a slot, and a new row replaces the
  // one two below it. A slot is filling from its allocation until every
  // fetched cell of its row is back, and ready after that.
  logic [SLOTS-1:0][2:0] slot_row;
  logic [SLOTS-1:0]      slot_filling;
  logic [SLOTS-1:0]      slot_ready;
  logic [SLOTS-1:0][5:0] slot_received;

  // Columns from x_base that exist in the grid
  logic [4:0] columns_present;
  logic [5:0] cells_expected;

  assign columns_present = (x_base > 4'd10) ? (5'd16 - {1'b0, x_base}) : 5'd6;
  assign cells_expected  = {columns_present[2:0], 3'b000};

  function automatic logic row_ready(input logic [SLOTS-1:0][2:0] rows,
                                     input logic [SLOTS-1:0]      ready,
                                     input logic [2:0]            row);
    return ready[row[0]] && (rows[row[0]] == row);
  endfunction

  function automatic logic row_held(input logic [SLOTS-1:0][2:0] rows,
                                    input logic [SLOTS-1:0]      held,
                                    input logic [2:0]            row);
    return held[row[0]] && (rows[row[0]] == row);
  endfunction

  // ==========================================================================
  // Stall
  // ==========================================================================
  // hold stops the engine two cycles after a request: it is registered here
  // and again as advance. A record that needs rows which are not ready must
  // therefore be stopped while it is up to two stages ahead of the read, and
  // the records in front of it must still pass the read before its rows can
  // replace theirs. Once the engine is stopped, the request is dropped for
  // single cycles, each letting at most one advance through, until that
  // record stands at the read stage.
  logic [2:0] blocked;

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      blocked[w] = window_valid[w]
                && !(row_ready(slot_row, slot_ready, window_row[w])
                     && row_ready(slot_row, slot_ready, window_row1[w]));
    end
  end

  always_comb begin
    if (blocked[2]) begin
      hold_request = 1'b1;
    end else if (blocked[1]) begin
      hold_request = !(hold && !advance);
    end else if (blocked[0]) begin
      hold_request = !hold;
    end else begin
      hold_request = 1'b0;
    end
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================
  // The first row of every frame has y taps 0 and 1, whatever the step, so
  // those rows are fetched as soon as x_base is known, while the line
  // buffers fill. Later rows are allocated for the record at the read
  // stage, once every record in front of it has passed.
  logic             prefetch_due;
  logic             prefetch;
  logic [2:0]       read_row;
  logic [2:0]       read_row1;
  logic [SLOTS-1:0] slot_held;
  logic [SLOTS-1:0] allocate_slot;
  logic [SLOTS-1:0][2:0] allocate_row;

  assign prefetch  = prefetch_due && x_base_ready && !window_valid[2];
  assign read_row  = window_row[2];
  assign read_row1 = window_row1[2];
  assign slot_held = slot_ready | slot_filling;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prefetch_due <= 1'b0;
    end else if (frame_start) begin
      prefetch_due <= 1'b1;
    end else if (prefetch || window_valid[2]) begin
      prefetch_due <= 1'b0;
    end
  end

  always_comb begin
    allocate_slot = '0;
    allocate_row  = slot_row;
    if (prefetch) begin
      allocate_slot = 2'b11;
      allocate_row  = {3'd1, 3'd0};
    end else if (x_base_ready && window_valid[2]) begin
      if (!row_held(slot_row, slot_held, read_row)) begin
        allocate_slot[read_row[0]] = 1'b1;
        allocate_row[read_row[0]]  = read_row;
      end
      if (!row_held(slot_row, slot_held, read_row1)) begin
        allocate_slot[read_row1[0]] = 1'b1;
        allocate_row[read_row1[0]]  = read_row1;
      end
    end
  end

  // ==========================================================================
  // Fetch requests
  // ==========================================================================
  logic [SLOTS-1:0] issue_pending;
  logic             issue_slot;
  logic [2:0]       issue_column;
  logic [2:0]       issue_bin;
  logic [3:0]       credits;
  logic             credit_return;
  logic             issue;
  logic             issue_done;

  assign issue_slot = !issue_pending[0];
  assign issue      = (|issue_pending) && (credits != 4'd0);
  assign issue_done = issue && (issue_bin == 3'd7)
                   && ({2'b00, issue_column} == columns_present - 5'd1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_return <= 1'b0;
      credits       <= 4'(CREDITS);
    end else begin
      credit_return <= slice_credit;
      credits       <= credits - {3'd0, issue} + {3'd0, credit_return};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_column <= '0;
      issue_bin    <= '0;
    end else if (frame_start || issue_done) begin
      issue_column <= '0;
      issue_bin    <= '0;
    end else if (issue) begin
      issue_bin <= issue_bin + 3'd1;
      if (issue_bin == 3'd7) begin
        issue_column <= issue_column + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slice_valid <= 1'b0;
      slice_cell  <= '0;
    end else begin
      slice_valid <= issue;
      if (issue) begin
        slice_cell <= {x_base + {1'b0, issue_column}, slot_row[issue_slot], issue_bin};
      end
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================
  logic                  response_valid;
  logic [CELL_WIDTH-1:0] response_cell;
  logic [15:0]           response_value;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= slice_resp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    response_cell  <= slice_resp_cell;
    response_value <= slice_resp_value;
  end

  logic [3:0]       response_column;
  logic [2:0]       response_y;
  logic [2:0]       response_z;
  logic [SLOTS-1:0] response_slot;

  assign response_column = response_cell[9:6] - x_base;
  assign response_y      = response_cell[5:3];
  assign response_z      = response_cell[2:0];

  always_comb begin
    response_slot = '0;
    response_slot[response_y[0]] = response_valid
                                && slot_filling[response_y[0]]
                                && (slot_row[response_y[0]] == response_y);
  end

  // ==========================================================================
  // Slot bookkeeping
  // ==========================================================================
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_row      <= '0;
      slot_filling  <= '0;
      slot_ready    <= '0;
      slot_received <= '0;
      issue_pending <= '0;
    end else if (frame_start) begin
      slot_filling  <= '0;
      slot_ready    <= '0;
      issue_pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate_slot[s]) begin
          slot_row[s]      <= allocate_row[s];
          slot_filling[s]  <= 1'b1;
          slot_ready[s]    <= 1'b0;
          slot_received[s] <= '0;
          issue_pending[s] <= 1'b1;
        end else begin
          if (response_slot[s]) begin
            slot_received[s] <= slot_received[s] + 6'd1;
            if (slot_received[s] + 6'd1 == cells_expected) begin
              slot_filling[s] <= 1'b0;
              slot_ready[s]   <= 1'b1;
            end
          end
          if (issue_done && (issue_slot == 1'(s))) begin
            issue_pending[s] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  // Every 16-bit word has its own clock gate and takes the registered
  // response directly, so the storage needs no write multiplexers.
  logic [SLOTS-1:0][COLUMNS-1:0][BINS-1:0][15:0] storage;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      for (genvar b = 0; b < BINS; b++) begin : g_bin
        logic        write_enable;
        logic        word_clk;
        logic [15:0] word;

        assign write_enable = response_slot[s]
                           && (response_column == 4'(c))
                           && (response_z == 3'(b));

        clock_gate u_clock_gate (
          .clk       (core_clk),
          .enable    (write_enable),
          .test_mode (test_mode),
          .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word <= response_value;
        end

        assign storage[s][c][b] = word;
      end
    end
  end

  // ==========================================================================
  // Pipeline clock
  // ==========================================================================
  // The corner registers move only with advance, so their clock is gated
  // by advance instead of a hold multiplexer on each flop.
  logic pipeline_clk;

  clock_gate u_pipeline_clock_gate (
    .clk       (core_clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (pipeline_clk)
  );

  // ==========================================================================
  // Read
  // ==========================================================================
  // Bins first, for every column of both slots, then columns, then the slot
  // of each y tap
  logic [SLOTS-1:0][1:0][COLUMNS-1:0][15:0] by_bin;
  logic [SLOTS-1:0][1:0][1:0][15:0]         by_column;
  logic [1:0][1:0][1:0][15:0]               corner;
  logic [1:0][2:0]                          read_column;
  logic [1:0][2:0]                          read_bin;
  logic [1:0]                               read_slot;

  assign read_column = {lookup_column1, lookup_column};
  assign read_bin    = {lookup_bin1, lookup_bin};
  assign read_slot   = {read_row1[0], read_row[0]};

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int z = 0; z < 2; z++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          by_bin[s][z][c] = storage[s][c][read_bin[z]];
        end
        for (int x = 0; x < 2; x++) begin
          by_column[s][x][z] = by_bin[s][z][COLUMNS - 1];
          for (int c = 0; c < COLUMNS - 1; c++) begin
            if (read_column[x] == 3'(c)) begin
              by_column[s][x][z] = by_bin[s][z][c];
            end
          end
        end
      end
    end
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 2; x++) begin
        for (int z = 0; z < 2; z++) begin
          corner[y][x][z] = by_column[read_slot[y]][x][z];
        end
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int y = 0; y < 2; y++) begin
      for (int z = 0; z < 2; z++) begin
        corner_base[y * 2 + z]  <= corner[y][0][z];
        corner_delta[y * 2 + z] <= 17'($signed({1'b0, corner[y][1][z]}) - $signed({1'b0, corner[y][0][z]}));
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      read_of_ready_rows       : assert (!(advance && window_valid[2]) || !blocked[2]);
      response_for_filling_row : assert (!response_valid || |response_slot);
      allocation_when_idle     : assert (!(|allocate_slot && !frame_start) || issue_pending == '0);
    end
  end

endmodule
