// ============================================================================
// bank_rmw.sv  Grid bank pair with read-modify-write
// ============================================================================

module bank_rmw (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slice_valid,
  input  logic [8:0]  slice_address,

  input  logic        update_valid,
  output logic        update_ready,
  input  logic [8:0]  update_address,
  input  logic [23:0] update_sum,
  input  logic [7:0]  update_count,

  input  logic        seq_read_valid,
  output logic        seq_read_ready,
  input  logic [8:0]  seq_read_address,

  input  logic        seq_write_valid,
  input  logic [8:0]  seq_write_address,
  input  logic [31:0] seq_write_sum,
  input  logic [31:0] seq_write_count,

  output logic        slice_data_valid,
  output logic        seq_read_data_valid,
  output logic [31:0] read_sum,
  output logic [31:0] read_count,

  output logic        update_busy
);

  // ==========================================================================
  // Prefix adder
  // ==========================================================================

  // Kogge-Stone carry tree, written out so that the late operand passes
  // five prefix levels and two XOR levels and nothing else.
  function automatic logic [31:0] prefix_add(
    input logic [31:0] late,
    input logic [31:0] early
  );
    logic [31:0] half_sum;
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;

    half_sum        = late ^ early;
    carry_generate  = late & early;
    carry_propagate = half_sum;
    for (int span = 1; span < 32; span = span * 2) begin
      carry_generate  = carry_generate | (carry_propagate & (carry_generate << span));
      carry_propagate = carry_propagate & (carry_propagate << span);
    end
    return half_sum ^ {carry_generate[30:0], 1'b0};
  endfunction

  // ==========================================================================
  // Port B arbitration
  // ==========================================================================

  logic        write_valid;
  logic [8:0]  write_address;
  logic [23:0] write_sum_addend;
  logic [7:0]  write_count_addend;

  logic        update_taken;
  logic        fold;
  logic        update_read;
  logic        seq_read_taken;
  logic        read_enable;
  logic [8:0]  read_address;

  // Slice reads first, then updates, then the sequencer
  assign update_ready   = !slice_valid;
  assign seq_read_ready = !slice_valid && !update_valid;

  // An update to the cell being written folds into that write
  assign update_taken   = update_valid && update_ready;
  assign fold           = update_taken && write_valid && (update_address == write_address);
  assign update_read    = update_taken && !fold;
  assign seq_read_taken = seq_read_valid && seq_read_ready;

  assign read_enable = slice_valid || update_read || seq_read_taken;

  always_comb begin
    if (slice_valid) begin
      read_address = slice_address;
    end else if (update_valid) begin
      read_address = update_address;
    end else begin
      read_address = seq_read_address;
    end
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_read;
    end
  end

  always_ff @(posedge clk) begin
    write_address      <= update_address;
    write_sum_addend   <= update_sum;
    write_count_addend <= update_count;
  end

  assign update_busy = write_valid;

  // Addends, ready long before the read data
  logic [24:0] fold_sum;
  logic [8:0]  fold_count;
  logic [24:0] sum_addend;
  logic [8:0]  count_addend;

  assign fold_sum   = {1'b0, write_sum_addend} + {1'b0, update_sum};
  assign fold_count = {1'b0, write_count_addend} + {1'b0, update_count};

  assign sum_addend   = fold ? fold_sum   : {1'b0, write_sum_addend};
  assign count_addend = fold ? fold_count : {1'b0, write_count_addend};

  // ==========================================================================
  // Sequencer write registers
  // ==========================================================================

  // Register-launched writes enter at the last multiplexer, so hold padding
  // on these registers stays off the shared A_DIN nets.
  logic        seq_write_pending;
  logic [8:0]  seq_write_address_q;
  logic [31:0] seq_write_sum_q;
  logic [31:0] seq_write_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_write_pending <= 1'b0;
    end else begin
      seq_write_pending <= seq_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    seq_write_address_q <= seq_write_address;
    seq_write_sum_q     <= seq_write_sum;
    seq_write_count_q   <= seq_write_count;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic        write_enable;
  logic [8:0]  write_port_address;
  logic [31:0] sum_dout;
  logic [31:0] count_dout;
  logic [31:0] sum_result;
  logic [31:0] count_result;
  logic [31:0] sum_din;
  logic [31:0] count_din;

  assign write_enable       = write_valid || seq_write_pending;
  assign write_port_address = seq_write_pending ? seq_write_address_q : write_address;

  // B_DOUT through one adder and one multiplexer to A_DIN
  assign sum_result   = prefix_add(sum_dout, {7'd0, sum_addend});
  assign count_result = prefix_add(count_dout, {23'd0, count_addend});

  assign sum_din   = seq_write_pending ? seq_write_sum_q   : sum_result;
  assign count_din = seq_write_pending ? seq_write_count_q : count_result;

  sram_2p_512x32 u_sum_bank (
    .clk    (clk),
    .A_WEN  (write_enable),
    .A_ADDR (write_port_address),
    .A_DIN  (sum_din),
    .B_REN  (read_enable),
    .B_ADDR (read_address),
    .B_DOUT (sum_dout)
  );

  sram_2p_512x32 u_count_bank (
    .clk    (clk),
    .A_WEN  (write_enable),
    .A_ADDR (write_port_address),
    .A_DIN  (count_din),
    .B_REN  (read_enable),
    .B_ADDR (read_address),
    .B_DOUT (count_dout)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic slice_read_q;
  logic seq_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_read_q        <= 1'b0;
      seq_read_q          <= 1'b0;
      slice_data_valid    <= 1'b0;
      seq_read_data_valid <= 1'b0;
    end else begin
      slice_read_q        <= slice_valid;
      seq_read_q          <= seq_read_taken;
      slice_data_valid    <= slice_read_q;
      seq_read_data_valid <= seq_read_q;
    end
  end

  // Response registers next to the banks, straight from B_DOUT
  always_ff @(posedge clk) begin
    read_sum   <= sum_dout;
    read_count <= count_dout;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_meets_write : assert (!(read_enable && write_enable && read_address == write_port_address));
      write_port_shared : assert (!(write_valid && seq_write_pending));
    end
  end

endmodule
