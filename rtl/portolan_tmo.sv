// ============================================================================
// portolan_tmo.sv  Portolan-TMO top level
// ============================================================================

module portolan_tmo
  import portolan_pkg::*;
(
  // Clocks and resets
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  // Read stream 0
  input  logic [19:0] rd0_axis_tdata,
  input  logic [3:0]  rd0_axis_tuser,
  input  logic        rd0_axis_tlast,
  input  logic        rd0_axis_tvalid,
  output logic        rd0_axis_tready,

  // Read stream 1
  input  logic [19:0] rd1_axis_tdata,
  input  logic [3:0]  rd1_axis_tuser,
  input  logic        rd1_axis_tlast,
  input  logic        rd1_axis_tvalid,
  output logic        rd1_axis_tready,

  // Read stream 2
  input  logic [19:0] rd2_axis_tdata,
  input  logic [3:0]  rd2_axis_tuser,
  input  logic        rd2_axis_tlast,
  input  logic        rd2_axis_tvalid,
  output logic        rd2_axis_tready,

  // Read stream 3
  input  logic [19:0] rd3_axis_tdata,
  input  logic [3:0]  rd3_axis_tuser,
  input  logic        rd3_axis_tlast,
  input  logic        rd3_axis_tvalid,
  output logic        rd3_axis_tready,

  // Write stream 0
  output logic [21:0] wr0_axis_tdata,
  output logic        wr0_axis_tuser,
  output logic        wr0_axis_tlast,
  output logic        wr0_axis_tvalid,
  input  logic        wr0_axis_tready,

  // Write stream 1
  output logic [21:0] wr1_axis_tdata,
  output logic        wr1_axis_tuser,
  output logic        wr1_axis_tlast,
  output logic        wr1_axis_tvalid,
  input  logic        wr1_axis_tready,

  // Write stream 2
  output logic [21:0] wr2_axis_tdata,
  output logic        wr2_axis_tuser,
  output logic        wr2_axis_tlast,
  output logic        wr2_axis_tvalid,
  input  logic        wr2_axis_tready,

  // Write stream 3
  output logic [21:0] wr3_axis_tdata,
  output logic        wr3_axis_tuser,
  output logic        wr3_axis_tlast,
  output logic        wr3_axis_tvalid,
  input  logic        wr3_axis_tready,

  // Control, status and test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,
  output logic [7:0]  status_cfg_errors
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A fabric reset clears both domains at once. A core reset is first
  // caught and carried into the fabric domain, where tready falls and the
  // write streams stop on a fabric_clk edge; the core logic enters reset at
  // the next edge and is held there until the request has ended and the
  // fabric side has seen the core in reset. The flush lasts until the
  // fabric side has seen the core leave reset again.
  /* verilator lint_off SYNCASYNCNET */
  logic core_logic_rst_n;
  logic fabric_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_reset_request_n;
  logic core_hold_n;
  logic core_logic_clear_n;
  logic core_running_seen;
  logic core_running;

  reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_rst_sync_n)
  );

  // Core reset request
  reset_request u_core_reset_request (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_sync_n),
    .request_n      (core_rst_n),
    .request_sync_n (core_reset_request_n)
  );

  // Hold of the core logic
  always_ff @(posedge fabric_clk or negedge fabric_rst_sync_n) begin
    if (!fabric_rst_sync_n) begin
      core_hold_n <= 1'b0;
    end else if (!core_reset_request_n) begin
      core_hold_n <= 1'b0;
    end else if (!core_running_seen) begin
      core_hold_n <= 1'b1;
    end
  end

  // Test mode keeps the hold off the synchronizer's clear, so that the
  // clear has only the reset ports in scan
  assign core_logic_clear_n = fabric_rst_n & (core_hold_n | test_mode);

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_logic_clear_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_logic_rst_n)
  );

  sync_2ff u_core_reset_to_fabric (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_sync_n),
    .d     (core_logic_rst_n),
    .q     (core_running_seen)
  );

  // FIFO flush on the fabric side
  assign core_running = (core_reset_request_n & core_hold_n & core_running_seen) | test_mode;

  // ==========================================================================
  // Stream ports
  // ==========================================================================

  localparam int READ_BEAT_WIDTH     = 25;
  localparam int READ_CONTROL_WIDTH  = 5;
  localparam int WRITE_BEAT_WIDTH    = 24;
  localparam int WRITE_CONTROL_WIDTH = 2;

  logic [3:0]                       read_valid;
  logic [3:0]                       read_ready;
  logic [3:0][READ_BEAT_WIDTH-1:0]  read_beat;
  logic [3:0]                       write_valid;
  logic [3:0]                       write_ready;
  logic [3:0][WRITE_BEAT_WIDTH-1:0] write_beat;

  assign read_valid[0]       = rd0_axis_tvalid;
  assign read_beat[0]        = {rd0_axis_tlast, rd0_axis_tuser, rd0_axis_tdata};
  assign rd0_axis_tready      = read_ready[0];
  assign wr0_axis_tvalid      = write_valid[0];
  assign {wr0_axis_tlast, wr0_axis_tuser, wr0_axis_tdata} = write_beat[0];
  assign write_ready[0]      = wr0_axis_tready;

  assign read_valid[1]       = rd1_axis_tvalid;
  assign read_beat[1]        = {rd1_axis_tlast, rd1_axis_tuser, rd1_axis_tdata};
  assign rd1_axis_tready      = read_ready[1];
  assign wr1_axis_tvalid      = write_valid[1];
  assign {wr1_axis_tlast, wr1_axis_tuser, wr1_axis_tdata} = write_beat[1];
  assign write_ready[1]      = wr1_axis_tready;

  assign read_valid[2]       = rd2_axis_tvalid;
  assign read_beat[2]        = {rd2_axis_tlast, rd2_axis_tuser, rd2_axis_tdata};
  assign rd2_axis_tready      = read_ready[2];
  assign wr2_axis_tvalid      = write_valid[2];
  assign {wr2_axis_tlast, wr2_axis_tuser, wr2_axis_tdata} = write_beat[2];
  assign write_ready[2]      = wr2_axis_tready;

  assign read_valid[3]       = rd3_axis_tvalid;
  assign read_beat[3]        = {rd3_axis_tlast, rd3_axis_tuser, rd3_axis_tdata};
  assign rd3_axis_tready      = read_ready[3];
  assign wr3_axis_tvalid      = write_valid[3];
  assign {wr3_axis_tlast, wr3_axis_tuser, wr3_axis_tdata} = write_beat[3];
  assign write_ready[3]      = wr3_axis_tready;

  // Chains 0 to 7 run through the engines. The top's own chains 8 to 11
  // are stitched after placement.
  logic [3:0]      unused_scan_in;
  logic [3:0][1:0] engine_scan_out;

  assign unused_scan_in = scan_in[11:8];
  assign scan_out       = {4'b0000, engine_scan_out};

  // ==========================================================================
  // Clock-crossing FIFOs
  // ==========================================================================

  logic [3:0]                       stream_valid;
  logic [3:0]                       stream_ready;
  logic [3:0][READ_BEAT_WIDTH-1:0]  stream_data;

  logic [3:0]                       pix_out_valid;
  logic [3:0]                       pix_out_ready;
  logic [3:0][LUMA_WIDTH-1:0]       pix_out_luma;
  logic [3:0][GAIN_WIDTH-1:0]       pix_out_gain;
  logic [3:0]                       pix_out_first;
  logic [3:0]                       pix_out_last;

  cdc_fifo #(
    .WIDTH         (READ_BEAT_WIDTH),
    .CONTROL_WIDTH (READ_CONTROL_WIDTH)
  ) u_ingress_fifo0 (
    .write_clk     (fabric_clk),
    .write_rst_n   (fabric_rst_sync_n),
    .write_flush_n (core_running),
    .write_valid   (read_valid[0]),
    .write_ready   (read_ready[0]),
    .write_data    (read_beat[0]),
    .read_clk      (core_clk),
    .read_rst_n    (core_logic_rst_n),
    .read_flush_n  (1'b1),
    .read_valid    (stream_valid[0]),
    .read_ready    (stream_ready[0]),
    .read_data     (stream_data[0])
  );

  cdc_fifo #(
    .WIDTH         (READ_BEAT_WIDTH),
    .CONTROL_WIDTH (READ_CONTROL_WIDTH)
  ) u_ingress_fifo1 (
    .write_clk     (fabric_clk),
    .write_rst_n   (fabric_rst_sync_n),
    .write_flush_n (core_running),
    .write_valid   (read_valid[1]),
    .write_ready   (read_ready[1]),
    .write_data    (read_beat[1]),
    .read_clk      (core_clk),
    .read_rst_n    (core_logic_rst_n),
    .read_flush_n  (1'b1),
    .read_valid    (stream_valid[1]),
    .read_ready    (stream_ready[1]),
    .read_data     (stream_data[1])
  );

  cdc_fifo #(
    .WIDTH         (READ_BEAT_WIDTH),
    .CONTROL_WIDTH (READ_CONTROL_WIDTH)
  ) u_ingress_fifo2 (
    .write_clk     (fabric_clk),
    .write_rst_n   (fabric_rst_sync_n),
    .write_flush_n (core_running),
    .write_valid   (read_valid[2]),
    .write_ready   (read_ready[2]),
    .write_data    (read_beat[2]),
    .read_clk      (core_clk),
    .read_rst_n    (core_logic_rst_n),
    .read_flush_n  (1'b1),
    .read_valid    (stream_valid[2]),
    .read_ready    (stream_ready[2]),
    .read_data     (stream_data[2])
  );

  cdc_fifo #(
    .WIDTH         (READ_BEAT_WIDTH),
    .CONTROL_WIDTH (READ_CONTROL_WIDTH)
  ) u_ingress_fifo3 (
    .write_clk     (fabric_clk),
    .write_rst_n   (fabric_rst_sync_n),
    .write_flush_n (core_running),
    .write_valid   (read_valid[3]),
    .write_ready   (read_ready[3]),
    .write_data    (read_beat[3]),
    .read_clk      (core_clk),
    .read_rst_n    (core_logic_rst_n),
    .read_flush_n  (1'b1),
    .read_valid    (stream_valid[3]),
    .read_ready    (stream_ready[3]),
    .read_data     (stream_data[3])
  );

  cdc_fifo #(
    .WIDTH         (WRITE_BEAT_WIDTH),
    .CONTROL_WIDTH (WRITE_CONTROL_WIDTH)
  ) u_egress_fifo0 (
    .write_clk     (core_clk),
    .write_rst_n   (core_logic_rst_n),
    .write_flush_n (1'b1),
    .write_valid   (pix_out_valid[0]),
    .write_ready   (pix_out_ready[0]),
    .write_data    ({pix_out_last[0], pix_out_first[0], pix_out_gain[0], pix_out_luma[0]}),
    .read_clk      (fabric_clk),
    .read_rst_n    (fabric_rst_sync_n),
    .read_flush_n  (core_running),
    .read_valid    (write_valid[0]),
    .read_ready    (write_ready[0]),
    .read_data     (write_beat[0])
  );

  cdc_fifo #(
    .WIDTH         (WRITE_BEAT_WIDTH),
    .CONTROL_WIDTH (WRITE_CONTROL_WIDTH)
  ) u_egress_fifo1 (
    .write_clk     (core_clk),
    .write_rst_n   (core_logic_rst_n),
    .write_flush_n (1'b1),
    .write_valid   (pix_out_valid[1]),
    .write_ready   (pix_out_ready[1]),
    .write_data    ({pix_out_last[1], pix_out_first[1], pix_out_gain[1], pix_out_luma[1]}),
    .read_clk      (fabric_clk),
    .read_rst_n    (fabric_rst_sync_n),
    .read_flush_n  (core_running),
    .read_valid    (write_valid[1]),
    .read_ready    (write_ready[1]),
    .read_data     (write_beat[1])
  );

  cdc_fifo #(
    .WIDTH         (WRITE_BEAT_WIDTH),
    .CONTROL_WIDTH (WRITE_CONTROL_WIDTH)
  ) u_egress_fifo2 (
    .write_clk     (core_clk),
    .write_rst_n   (core_logic_rst_n),
    .write_flush_n (1'b1),
    .write_valid   (pix_out_valid[2]),
    .write_ready   (pix_out_ready[2]),
    .write_data    ({pix_out_last[2], pix_out_first[2], pix_out_gain[2], pix_out_luma[2]}),
    .read_clk      (fabric_clk),
    .read_rst_n    (fabric_rst_sync_n),
    .read_flush_n  (core_running),
    .read_valid    (write_valid[2]),
    .read_ready    (write_ready[2]),
    .read_data     (write_beat[2])
  );

  cdc_fifo #(
    .WIDTH         (WRITE_BEAT_WIDTH),
    .CONTROL_WIDTH (WRITE_CONTROL_WIDTH)
  ) u_egress_fifo3 (
    .write_clk     (core_clk),
    .write_rst_n   (core_logic_rst_n),
    .write_flush_n (1'b1),
    .write_valid   (pix_out_valid[3]),
    .write_ready   (pix_out_ready[3]),
    .write_data    ({pix_out_last[3], pix_out_first[3], pix_out_gain[3], pix_out_luma[3]}),
    .read_clk      (fabric_clk),
    .read_rst_n    (fabric_rst_sync_n),
    .read_flush_n  (core_running),
    .read_valid    (write_valid[3]),
    .read_ready    (write_ready[3]),
    .read_data     (write_beat[3])
  );

  // ==========================================================================
  // Configuration decoder
  // ==========================================================================

  logic [3:0]                   pix_in_valid;
  logic [3:0]                   pix_in_ready;
  logic [3:0][PIXEL_WIDTH-1:0]  pix_in_data;
  logic [3:0]                   pix_in_first;
  logic [3:0]                   pix_in_last;
  logic [3:0]                   cfg_valid;
  logic [7:0]                   cfg_addr;
  logic [CFG_WIDTH-1:0]         cfg_data;

  logic                         config_enable;
  logic                         config_done;
  logic                         centres_needed;
  logic [19:0]                  grid_z_step;
  logic                         frame_release;

  config_decoder u_config_decoder (
    .clk               (core_clk),
    .rst_n             (core_logic_rst_n),
    .stream_valid      (stream_valid),
    .stream_ready      (stream_ready),
    .stream_data       (stream_data),
    .pix_valid         (pix_in_valid),
    .pix_ready         (pix_in_ready),
    .pix_data          (pix_in_data),
    .pix_first         (pix_in_first),
    .pix_last          (pix_in_last),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .config_enable     (config_enable),
    .frame_release     (frame_release),
    .config_done       (config_done),
    .centres_needed    (centres_needed),
    .grid_z_step       (grid_z_step),
    .status_cfg_errors (status_cfg_errors)
  );

  // ==========================================================================
  // Grid sequencer and arbiter
  // ==========================================================================

  logic [3:0]             frame_splat_done;
  logic [3:0]             frame_out_done;
  logic                   splat_parity;

  logic [3:0]             seq_read_valid;
  logic [3:0]             seq_read_ready;
  logic [3:0][8:0]        seq_read_addr;
  logic [3:0]             seq_read_data_valid;
  logic [3:0][31:0]       seq_read_sum;
  logic [3:0][31:0]       seq_read_count;
  logic [3:0]             seq_write_valid;
  logic [3:0][8:0]        seq_write_addr;
  logic [3:0][31:0]       seq_write_sum;
  logic [3:0][31:0]       seq_write_count;

  grid_sequencer u_grid_sequencer (
    .clk                 (core_clk),
    .rst_n               (core_logic_rst_n),
    .frame_splat_done    (frame_splat_done),
    .frame_out_done      (frame_out_done),
    .frame_release       (frame_release),
    .config_enable       (config_enable),
    .config_done         (config_done),
    .centres_needed      (centres_needed),
    .grid_z_step         (grid_z_step),
    .splat_parity        (splat_parity),
    .seq_read_valid      (seq_read_valid),
    .seq_read_ready      (seq_read_ready),
    .seq_read_addr       (seq_read_addr),
    .seq_read_data_valid (seq_read_data_valid),
    .seq_read_sum        (seq_read_sum),
    .seq_read_count      (seq_read_count),
    .seq_write_valid     (seq_write_valid),
    .seq_write_addr      (seq_write_addr),
    .seq_write_sum       (seq_write_sum),
    .seq_write_count     (seq_write_count)
  );

  logic [3:0]                  splat_valid;
  logic [3:0][CELL_WIDTH-1:0]  splat_cell;
  logic [3:0][SUM_WIDTH-1:0]   splat_sum;
  logic [3:0][COUNT_WIDTH-1:0] splat_count;
  logic [3:0]                  splat_credit;
  logic [3:0]                  slice_valid;
  logic [3:0][CELL_WIDTH-1:0]  slice_cell;
  logic [3:0]                  slice_credit;
  logic [3:0]                  slice_resp_valid;
  logic [3:0][CELL_WIDTH-1:0]  slice_resp_cell;
  logic [3:0][CODE_WIDTH-1:0]  slice_resp_value;

  grid_arbiter u_grid_arbiter (
    .clk                 (core_clk),
    .rst_n               (core_logic_rst_n),
    .splat_valid         (splat_valid),
    .splat_cell          (splat_cell),
    .splat_sum           (splat_sum),
    .splat_count         (splat_count),
    .splat_credit        (splat_credit),
    .slice_valid         (slice_valid),
    .slice_cell          (slice_cell),
    .slice_credit        (slice_credit),
    .slice_resp_valid    (slice_resp_valid),
    .slice_resp_cell     (slice_resp_cell),
    .slice_resp_value    (slice_resp_value),
    .splat_parity        (splat_parity),
    .seq_read_valid      (seq_read_valid),
    .seq_read_ready      (seq_read_ready),
    .seq_read_addr       (seq_read_addr),
    .seq_read_data_valid (seq_read_data_valid),
    .seq_read_sum        (seq_read_sum),
    .seq_read_count      (seq_read_count),
    .seq_write_valid     (seq_write_valid),
    .seq_write_addr      (seq_write_addr),
    .seq_write_sum       (seq_write_sum),
    .seq_write_count     (seq_write_count)
  );

  // ==========================================================================
  // Spine return path
  // ==========================================================================

  logic [3:0]                  engine_splat_credit;
  logic [3:0]                  engine_slice_credit;
  logic [3:0]                  engine_resp_valid;
  logic [3:0][CELL_WIDTH-1:0]  engine_resp_cell;
  logic [3:0][CODE_WIDTH-1:0]  engine_resp_value;

  spine_slice #(
    .VALID_WIDTH (3),
    .DATA_WIDTH  (CELL_WIDTH + CODE_WIDTH)
  ) u_return_slice0 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .in_valid  ({slice_resp_valid[0], slice_credit[0], splat_credit[0]}),
    .in_data   ({slice_resp_cell[0], slice_resp_value[0]}),
    .out_valid ({engine_resp_valid[0], engine_slice_credit[0], engine_splat_credit[0]}),
    .out_data  ({engine_resp_cell[0], engine_resp_value[0]})
  );

  spine_slice #(
    .VALID_WIDTH (3),
    .DATA_WIDTH  (CELL_WIDTH + CODE_WIDTH)
  ) u_return_slice1 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .in_valid  ({slice_resp_valid[1], slice_credit[1], splat_credit[1]}),
    .in_data   ({slice_resp_cell[1], slice_resp_value[1]}),
    .out_valid ({engine_resp_valid[1], engine_slice_credit[1], engine_splat_credit[1]}),
    .out_data  ({engine_resp_cell[1], engine_resp_value[1]})
  );

  spine_slice #(
    .VALID_WIDTH (3),
    .DATA_WIDTH  (CELL_WIDTH + CODE_WIDTH)
  ) u_return_slice2 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .in_valid  ({slice_resp_valid[2], slice_credit[2], splat_credit[2]}),
    .in_data   ({slice_resp_cell[2], slice_resp_value[2]}),
    .out_valid ({engine_resp_valid[2], engine_slice_credit[2], engine_splat_credit[2]}),
    .out_data  ({engine_resp_cell[2], engine_resp_value[2]})
  );

  spine_slice #(
    .VALID_WIDTH (3),
    .DATA_WIDTH  (CELL_WIDTH + CODE_WIDTH)
  ) u_return_slice3 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .in_valid  ({slice_resp_valid[3], slice_credit[3], splat_credit[3]}),
    .in_data   ({slice_resp_cell[3], slice_resp_value[3]}),
    .out_valid ({engine_resp_valid[3], engine_slice_credit[3], engine_splat_credit[3]}),
    .out_data  ({engine_resp_cell[3], engine_resp_value[3]})
  );

  // ==========================================================================
  // Stripe engines
  // ==========================================================================

  stripe_engine u_engine0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_logic_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (engine_scan_out[0]),
    .stripe_id        (2'd0),
    .pix_in_valid     (pix_in_valid[0]),
    .pix_in_ready     (pix_in_ready[0]),
    .pix_in_data      (pix_in_data[0]),
    .pix_in_first     (pix_in_first[0]),
    .pix_in_last      (pix_in_last[0]),
    .pix_out_valid    (pix_out_valid[0]),
    .pix_out_ready    (pix_out_ready[0]),
    .pix_out_luma     (pix_out_luma[0]),
    .pix_out_gain     (pix_out_gain[0]),
    .pix_out_first    (pix_out_first[0]),
    .pix_out_last     (pix_out_last[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .frame_release    (frame_release),
    .frame_splat_done (frame_splat_done[0]),
    .frame_out_done   (frame_out_done[0]),
    .splat_valid      (splat_valid[0]),
    .splat_cell       (splat_cell[0]),
    .splat_sum        (splat_sum[0]),
    .splat_count      (splat_count[0]),
    .splat_credit     (engine_splat_credit[0]),
    .slice_valid      (slice_valid[0]),
    .slice_cell       (slice_cell[0]),
    .slice_credit     (engine_slice_credit[0]),
    .slice_resp_valid (engine_resp_valid[0]),
    .slice_resp_cell  (engine_resp_cell[0]),
    .slice_resp_value (engine_resp_value[0])
  );

  stripe_engine u_engine1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_logic_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (engine_scan_out[1]),
    .stripe_id        (2'd1),
    .pix_in_valid     (pix_in_valid[1]),
    .pix_in_ready     (pix_in_ready[1]),
    .pix_in_data      (pix_in_data[1]),
    .pix_in_first     (pix_in_first[1]),
    .pix_in_last      (pix_in_last[1]),
    .pix_out_valid    (pix_out_valid[1]),
    .pix_out_ready    (pix_out_ready[1]),
    .pix_out_luma     (pix_out_luma[1]),
    .pix_out_gain     (pix_out_gain[1]),
    .pix_out_first    (pix_out_first[1]),
    .pix_out_last     (pix_out_last[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .frame_release    (frame_release),
    .frame_splat_done (frame_splat_done[1]),
    .frame_out_done   (frame_out_done[1]),
    .splat_valid      (splat_valid[1]),
    .splat_cell       (splat_cell[1]),
    .splat_sum        (splat_sum[1]),
    .splat_count      (splat_count[1]),
    .splat_credit     (engine_splat_credit[1]),
    .slice_valid      (slice_valid[1]),
    .slice_cell       (slice_cell[1]),
    .slice_credit     (engine_slice_credit[1]),
    .slice_resp_valid (engine_resp_valid[1]),
    .slice_resp_cell  (engine_resp_cell[1]),
    .slice_resp_value (engine_resp_value[1])
  );

  stripe_engine u_engine2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_logic_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (engine_scan_out[2]),
    .stripe_id        (2'd2),
    .pix_in_valid     (pix_in_valid[2]),
    .pix_in_ready     (pix_in_ready[2]),
    .pix_in_data      (pix_in_data[2]),
    .pix_in_first     (pix_in_first[2]),
    .pix_in_last      (pix_in_last[2]),
    .pix_out_valid    (pix_out_valid[2]),
    .pix_out_ready    (pix_out_ready[2]),
    .pix_out_luma     (pix_out_luma[2]),
    .pix_out_gain     (pix_out_gain[2]),
    .pix_out_first    (pix_out_first[2]),
    .pix_out_last     (pix_out_last[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .frame_release    (frame_release),
    .frame_splat_done (frame_splat_done[2]),
    .frame_out_done   (frame_out_done[2]),
    .splat_valid      (splat_valid[2]),
    .splat_cell       (splat_cell[2]),
    .splat_sum        (splat_sum[2]),
    .splat_count      (splat_count[2]),
    .splat_credit     (engine_splat_credit[2]),
    .slice_valid      (slice_valid[2]),
    .slice_cell       (slice_cell[2]),
    .slice_credit     (engine_slice_credit[2]),
    .slice_resp_valid (engine_resp_valid[2]),
    .slice_resp_cell  (engine_resp_cell[2]),
    .slice_resp_value (engine_resp_value[2])
  );

  stripe_engine u_engine3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_logic_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (engine_scan_out[3]),
    .stripe_id        (2'd3),
    .pix_in_valid     (pix_in_valid[3]),
    .pix_in_ready     (pix_in_ready[3]),
    .pix_in_data      (pix_in_data[3]),
    .pix_in_first     (pix_in_first[3]),
    .pix_in_last      (pix_in_last[3]),
    .pix_out_valid    (pix_out_valid[3]),
    .pix_out_ready    (pix_out_ready[3]),
    .pix_out_luma     (pix_out_luma[3]),
    .pix_out_gain     (pix_out_gain[3]),
    .pix_out_first    (pix_out_first[3]),
    .pix_out_last     (pix_out_last[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .frame_release    (frame_release),
    .frame_splat_done (frame_splat_done[3]),
    .frame_out_done   (frame_out_done[3]),
    .splat_valid      (splat_valid[3]),
    .splat_cell       (splat_cell[3]),
    .splat_sum        (splat_sum[3]),
    .splat_count      (splat_count[3]),
    .splat_credit     (engine_splat_credit[3]),
    .slice_valid      (slice_valid[3]),
    .slice_cell       (slice_cell[3]),
    .slice_credit     (engine_slice_credit[3]),
    .slice_resp_valid (engine_resp_valid[3]),
    .slice_resp_cell  (engine_resp_cell[3]),
    .slice_resp_value (engine_resp_value[3])
  );

  // ==========================================================================
  // Stream rules
  // ==========================================================================

  // A presented write beat keeps tvalid and its data until tready takes it
  for (genvar k = 0; k < 4; k++) begin : g_write_rule
    write_beat_held : assert property (
      @(posedge fabric_clk) disable iff (!fabric_rst_sync_n || test_mode)
      write_valid[k] && !write_ready[k] |=> write_valid[k] && $stable(write_beat[k])
    );
  end

endmodule
