// ============================================================================
// grid_arbiter.sv  Grid request queues, arbitration and bank pairs
// ============================================================================

module grid_arbiter
  import portolan_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       splat_valid,
  input  logic [3:0][9:0]  splat_cell,
  input  logic [3:0][23:0] splat_sum,
  input  logic [3:0][7:0]  splat_count,
  output logic [3:0]       splat_credit,

  input  logic [3:0]       slice_valid,
  input  logic [3:0][9:0]  slice_cell,
  output logic [3:0]       slice_credit,

  output logic [3:0]       slice_resp_valid,
  output logic [3:0][9:0]  slice_resp_cell,
  output logic [3:0][15:0] slice_resp_value,

  input  logic             splat_parity,

  input  logic [3:0]       seq_read_valid,
  output logic [3:0]       seq_read_ready,
  input  logic [3:0][8:0]  seq_read_addr,
  output logic [3:0]       seq_read_data_valid,
  output logic [3:0][31:0] seq_read_sum,
  output logic [3:0][31:0] seq_read_count,

  input  logic [3:0]       seq_write_valid,
  input  logic [3:0][8:0]  seq_write_addr,
  input  logic [3:0][31:0] seq_write_sum,
  input  logic [3:0][31:0] seq_write_count
);

  localparam int ENGINES       = 4;
  localparam int PAIRS         = 4;
  localparam int QUEUE_DEPTH   = CREDITS;
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int FILL_WIDTH    = POINTER_WIDTH + 1;
  localparam int UPDATE_WIDTH  = CELL_WIDTH + SUM_WIDTH + COUNT_WIDTH;

  // Slice fetch budget in core cycles, edges outside the arbiter included
  localparam int FETCH_LIMIT      = 7;
  localparam int EDGES_TO_ARBITER = 1;
  localparam int ARBITER_EDGES    = 2;
  localparam int EDGES_TO_ENGINE  = 2;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [3:0] round_robin_grant(
    input logic [3:0] request,
    input logic [1:0] pointer
  );
    logic [3:0] grant;
    logic [1:0] index;

    grant = '0;
    for (int offset = ENGINES - 1; offset >= 0; offset--) begin
      index = pointer + 2'(offset);
      if (request[index]) begin
        grant        = '0;
        grant[index] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] pointer_after(input logic [3:0] grant);
    logic [1:0] pointer;

    pointer = 2'd0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (grant[engine]) begin
        pointer = 2'(engine + 1);
      end
    end
    return pointer;
  endfunction

  // ==========================================================================
  // Request registers and queues
  // ==========================================================================

  logic [3:0]                   update_input_valid;
  logic [3:0][UPDATE_WIDTH-1:0] update_input;
  logic [3:0]                   fetch_input_valid;
  logic [3:0][CELL_WIDTH-1:0]   fetch_input;

  logic [3:0]                   update_queued;
  logic [3:0]                   update_head_valid;
  logic [3:0][UPDATE_WIDTH-1:0] update_head;
  logic [3:0]                   update_head_taken;

  logic [3:0]                   fetch_queued;
  logic [3:0]                   fetch_head_valid;
  logic [3:0][CELL_WIDTH-1:0]   fetch_head;
  logic [3:0]                   fetch_head_taken;

  // Request registers at the bank section
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_input_valid <= '0;
      fetch_input_valid  <= '0;
    end else begin
      update_input_valid <= splat_valid;
      fetch_input_valid  <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      update_input[engine] <= {splat_cell[engine], splat_sum[engine], splat_count[engine]};
      fetch_input[engine]  <= slice_cell[engine];
    end
  end

  // A request that is taken from its request register skips the queue.
  // Credits keep each engine to QUEUE_DEPTH requests in the register and
  // queue together, so a push never meets a full queue.
  for (genvar k = 0; k < ENGINES; k++) begin : g_engine

    // Update queue
    logic [QUEUE_DEPTH-1:0][UPDATE_WIDTH-1:0] update_entries;
    logic [POINTER_WIDTH-1:0]                 update_write_pointer;
    logic [POINTER_WIDTH-1:0]                 update_read_pointer;
    logic [FILL_WIDTH-1:0]                    update_fill;
    logic                                     update_push;
    logic                                     update_pop;

    assign update_queued[k]     = (update_fill != '0);
    assign update_head_valid[k] = update_queued[k] || update_input_valid[k];
    assign update_head[k]       = update_queued[k] ? update_entries[update_read_pointer] : update_input[k];
    assign update_push          = update_input_valid[k] && (update_queued[k] || !update_head_taken[k]);
    assign update_pop           = update_head_taken[k] && update_queued[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update_write_pointer <= '0;
        update_read_pointer  <= '0;
        update_fill          <= '0;
      end else begin
        if (update_push) begin
          update_write_pointer <= update_write_pointer + 1'b1;
        end
        if (update_pop) begin
          update_read_pointer <= update_read_pointer + 1'b1;
        end
        if (update_push && !update_pop) begin
          update_fill <= update_fill + 1'b1;
        end else if (update_pop && !update_push) begin
          update_fill <= update_fill - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (update_push) begin
        update_entries[update_write_pointer] <= update_input[k];
      end
    end

    // Fetch queue
    logic [QUEUE_DEPTH-1:0][CELL_WIDTH-1:0] fetch_entries;
    logic [POINTER_WIDTH-1:0]               fetch_write_pointer;
    logic [POINTER_WIDTH-1:0]               fetch_read_pointer;
    logic [FILL_WIDTH-1:0]                  fetch_fill;
    logic                                   fetch_push;
    logic                                   fetch_pop;

    assign fetch_queued[k]     = (fetch_fill != '0);
    assign fetch_head_valid[k] = fetch_queued[k] || fetch_input_valid[k];
    assign fetch_head[k]       = fetch_queued[k] ? fetch_entries[fetch_read_pointer] : fetch_input[k];
    assign fetch_push          = fetch_input_valid[k] && (fetch_queued[k] || !fetch_head_taken[k]);
    assign fetch_pop           = fetch_head_taken[k] && fetch_queued[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_write_pointer <= '0;
        fetch_read_pointer  <= '0;
        fetch_fill          <= '0;
      end else begin
        if (fetch_push) begin
          fetch_write_pointer <= fetch_write_pointer + 1'b1;
        end
        if (fetch_pop) begin
          fetch_read_pointer <= fetch_read_pointer + 1'b1;
        end
        if (fetch_push && !fetch_pop) begin
          fetch_fill <= fetch_fill + 1'b1;
        end else if (fetch_pop && !fetch_push) begin
          fetch_fill <= fetch_fill - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_push) begin
        fetch_entries[fetch_write_pointer] <= fetch_input[k];
      end
    end

    // Queue bounds
    always_ff @(posedge clk) begin
      if (rst_n) begin
        update_queue_overflow : assert (!(update_push && update_fill == FILL_WIDTH'(QUEUE_DEPTH)));
        fetch_queue_overflow  : assert (!(fetch_push && fetch_fill == FILL_WIDTH'(QUEUE_DEPTH)));
      end
    end

  end

  // ==========================================================================
  // Arbitration and bank pairs
  // ==========================================================================

  localparam int CELL_LSB = SUM_WIDTH + COUNT_WIDTH;

  logic [PAIRS-1:0][ENGINES-1:0]     fetch_request;
  logic [PAIRS-1:0][ENGINES-1:0]     fetch_grant;
  logic [PAIRS-1:0][ENGINES-1:0]     update_request;
  logic [PAIRS-1:0][ENGINES-1:0]     update_choice;
  logic [PAIRS-1:0][ENGINES-1:0]     update_grant;
  logic [PAIRS-1:0]                  update_ready;
  logic [PAIRS-1:0][8:0]             fetch_address;
  logic [PAIRS-1:0][CELL_WIDTH-1:0]  fetch_cell;
  logic [PAIRS-1:0][8:0]             update_address;
  logic [PAIRS-1:0][SUM_WIDTH-1:0]   update_sum;
  logic [PAIRS-1:0][COUNT_WIDTH-1:0] update_count;
  logic [PAIRS-1:0][ENGINES-1:0]     response_engine;
  logic [PAIRS-1:0][CELL_WIDTH-1:0]  response_cell;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair

    logic [1:0]              fetch_pointer;
    logic [1:0]              update_pointer;
    logic [UPDATE_WIDTH-1:0] update_entry;

    // Requests routed by z[1:0]
    for (genvar k = 0; k < ENGINES; k++) begin : g_request
      assign fetch_request[p][k]  = fetch_head_valid[k] && (fetch_head[k][1:0] == 2'(p));
      assign update_request[p][k] = update_head_valid[k] && (update_head[k][CELL_LSB+1:CELL_LSB] == 2'(p));
    end

    // Round robin within each kind, slice reads first
    assign fetch_grant[p]   = round_robin_grant(fetch_request[p], fetch_pointer);
    assign update_choice[p] = round_robin_grant(update_request[p], update_pointer);
    assign update_grant[p]  = update_ready[p] ? update_choice[p] : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_pointer  <= 2'd0;
        update_pointer <= 2'd0;
      end else begin
        if (fetch_request[p] != '0) begin
          fetch_pointer <= pointer_after(fetch_grant[p]);
        end
        if (update_grant[p] != '0) begin
          update_pointer <= pointer_after(update_grant[p]);
        end
      end
    end

    // Winners' requests
    always_comb begin
      fetch_cell[p] = '0;
      update_entry  = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        fetch_cell[p] = fetch_cell[p] | (fetch_head[engine]  & {CELL_WIDTH{fetch_grant[p][engine]}});
        update_entry  = update_entry  | (update_head[engine] & {UPDATE_WIDTH{update_choice[p][engine]}});
      end
    end

    assign update_sum[p]   = update_entry[CELL_LSB-1:COUNT_WIDTH];
    assign update_count[p] = update_entry[COUNT_WIDTH-1:0];

    // Slice reads take the other buffer
    assign fetch_address[p]  = {~splat_parity, fetch_cell[p][9:2]};
    assign update_address[p] = {splat_parity, update_entry[UPDATE_WIDTH-1:CELL_LSB+2]};

    // Requester and cell follow the read to the response register
    logic [ENGINES-1:0]    read_engine;
    logic [CELL_WIDTH-1:0] read_cell;

    always_ff @(posedge clk) begin
      read_engine        <= fetch_grant[p];
      read_cell          <= fetch_cell[p];
      response_engine[p] <= read_engine;
      response_cell[p]   <= read_cell;
    end

  end

  // ==========================================================================
  // Bank pairs
  // ==========================================================================

  logic [PAIRS-1:0]                  update_busy;
  logic [PAIRS-1:0]                  slice_data_valid;
  logic [PAIRS-1:0][31:0]            read_sum;

  assign seq_read_sum = read_sum;

  bank_rmw u_bank_rmw0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_valid         (fetch_request[0] != '0),
    .slice_address       (fetch_address[0]),
    .update_valid        (update_request[0] != '0),
    .update_ready        (update_ready[0]),
    .update_address      (update_address[0]),
    .update_sum          (update_sum[0]),
    .update_count        (update_count[0]),
    .seq_read_valid      (seq_read_valid[0]),
    .seq_read_ready      (seq_read_ready[0]),
    .seq_read_address    (seq_read_addr[0]),
    .seq_write_valid     (seq_write_valid[0]),
    .seq_write_address   (seq_write_addr[0]),
    .seq_write_sum       (seq_write_sum[0]),
    .seq_write_count     (seq_write_count[0]),
    .slice_data_valid    (slice_data_valid[0]),
    .seq_read_data_valid (seq_read_data_valid[0]),
    .read_sum            (read_sum[0]),
    .read_count          (seq_read_count[0]),
    .update_busy         (update_busy[0])
  );

  bank_rmw u_bank_rmw1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_valid         (fetch_request[1] != '0),
    .slice_address       (fetch_address[1]),
    .update_valid        (update_request[1] != '0),
    .update_ready        (update_ready[1]),
    .update_address      (update_address[1]),
    .update_sum          (update_sum[1]),
    .update_count        (update_count[1]),
    .seq_read_valid      (seq_read_valid[1]),
    .seq_read_ready      (seq_read_ready[1]),
    .seq_read_address    (seq_read_addr[1]),
    .seq_write_valid     (seq_write_valid[1]),
    .seq_write_address   (seq_write_addr[1]),
    .seq_write_sum       (seq_write_sum[1]),
    .seq_write_count     (seq_write_count[1]),
    .slice_data_valid    (slice_data_valid[1]),
    .seq_read_data_valid (seq_read_data_valid[1]),
    .read_sum            (read_sum[1]),
    .read_count          (seq_read_count[1]),
    .update_busy         (update_busy[1])
  );

  bank_rmw u_bank_rmw2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_valid         (fetch_request[2] != '0),
    .slice_address       (fetch_address[2]),
    .update_valid        (update_request[2] != '0),
    .update_ready        (update_ready[2]),
    .update_address      (update_address[2]),
    .update_sum          (update_sum[2]),
    .update_count        (update_count[2]),
    .seq_read_valid      (seq_read_valid[2]),
    .seq_read_ready      (seq_read_ready[2]),
    .seq_read_address    (seq_read_addr[2]),
    .seq_write_valid     (seq_write_valid[2]),
    .seq_write_address   (seq_write_addr[2]),
    .seq_write_sum       (seq_write_sum[2]),
    .seq_write_count     (seq_write_count[2]),
    .slice_data_valid    (slice_data_valid[2]),
    .seq_read_data_valid (seq_read_data_valid[2]),
    .read_sum            (read_sum[2]),
    .read_count          (seq_read_count[2]),
    .update_busy         (update_busy[2])
  );

  bank_rmw u_bank_rmw3 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_valid         (fetch_request[3] != '0),
    .slice_address       (fetch_address[3]),
    .update_valid        (update_request[3] != '0),
    .update_ready        (update_ready[3]),
    .update_address      (update_address[3]),
    .update_sum          (update_sum[3]),
    .update_count        (update_count[3]),
    .seq_read_valid      (seq_read_valid[3]),
    .seq_read_ready      (seq_read_ready[3]),
    .seq_read_address    (seq_read_addr[3]),
    .seq_write_valid     (seq_write_valid[3]),
    .seq_write_address   (seq_write_addr[3]),
    .seq_write_sum       (seq_write_sum[3]),
    .seq_write_count     (seq_write_count[3]),
    .slice_data_valid    (slice_data_valid[3]),
    .seq_read_data_valid (seq_read_data_valid[3]),
    .read_sum            (read_sum[3]),
    .read_count          (seq_read_count[3]),
    .update_busy         (update_busy[3])
  );

  // ==========================================================================
  // Credits and responses
  // ==========================================================================

  always_comb begin
    fetch_head_taken  = '0;
    update_head_taken = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      fetch_head_taken  = fetch_head_taken  | fetch_grant[pair];
      update_head_taken = update_head_taken | update_grant[pair];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      splat_credit <= '0;
      slice_credit <= '0;
    end else begin
      splat_credit <= update_head_taken;
      slice_credit <= fetch_head_taken;
    end
  end

  // One pair at most answers each engine in a cycle
  always_comb begin
    slice_resp_valid = '0;
    slice_resp_cell  = '0;
    slice_resp_value = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (slice_data_valid[pair] && response_engine[pair][engine]) begin
          slice_resp_valid[engine] = 1'b1;
          slice_resp_cell[engine]  = slice_resp_cell[engine]  | response_cell[pair];
          slice_resp_value[engine] = slice_resp_value[engine] | read_sum[pair][15:0];
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [3:0] fetch_uncontended;
  logic       update_in_flight;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      fetch_uncontended[engine] = fetch_input_valid[engine]
                                && !fetch_queued[engine]
                                && ((fetch_request[fetch_input[engine][1:0]] & ~(4'b0001 << engine)) == '0);
    end
  end

  assign update_in_flight = (splat_valid != '0)
                         || (update_input_valid != '0)
                         || (update_queued != '0)
                         || (update_busy != '0);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      seq_write_alone : assert (!((seq_write_valid != '0) && update_in_flight));
    end
  end

  // A fetch that meets no other request at its pair and no queue reaches
  // the engine within the limit, counting the fixed edges outside
  for (genvar k = 0; k < ENGINES; k++) begin : g_fetch_latency
    always_ff @(posedge clk) begin
      if (rst_n) begin
        fetch_latency : assert (!$past(fetch_uncontended[k], ARBITER_EDGES)
                                || (slice_resp_valid[k]
                                    && slice_resp_cell[k] == $past(fetch_input[k], ARBITER_EDGES)
                                    && EDGES_TO_ARBITER + ARBITER_EDGES + EDGES_TO_ENGINE <= FETCH_LIMIT));
      end
    end
  end

endmodule
