// ============================================================================
// stripe_engine_reset_tb.sv  Known control outputs after reset, engine
// ============================================================================

`timescale 1ns / 1ps

module stripe_engine_reset_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam int  RESET_CYCLES   = 10;
  localparam int  SETTLE_CYCLES  = 4;
  localparam int  RUN_CYCLES     = 2000;
  localparam int  MAX_REPORTS    = 10;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  // The engine's reset comes synchronized from the top, so it is released
  // on a falling edge here.

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b1;

  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;

  // ==========================================================================
  // Idle inputs
  // ==========================================================================
  // No pixels, no configuration writes, no release and no credits come in,
  // and the output side is always ready.

  logic        pix_in_ready;
  logic        pix_out_valid;
  logic [11:0] pix_out_luma;
  logic [9:0]  pix_out_gain;
  logic        pix_out_first;
  logic        pix_out_last;
  logic        frame_splat_done;
  logic        frame_out_done;
  logic        splat_valid;
  logic [9:0]  splat_cell;
  logic [23:0] splat_sum;
  logic [7:0]  splat_count;
  logic        slice_valid;
  logic [9:0]  slice_cell;
  logic [1:0]  scan_out;

  stripe_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .stripe_id        (2'd0),
    .pix_in_valid     (1'b0),
    .pix_in_ready     (pix_in_ready),
    .pix_in_data      (20'd0),
    .pix_in_first     (1'b0),
    .pix_in_last      (1'b0),
    .pix_out_valid    (pix_out_valid),
    .pix_out_ready    (1'b1),
    .pix_out_luma     (pix_out_luma),
    .pix_out_gain     (pix_out_gain),
    .pix_out_first    (pix_out_first),
    .pix_out_last     (pix_out_last),
    .cfg_valid        (1'b0),
    .cfg_addr         (8'd0),
    .cfg_data         (20'd0),
    .frame_release    (1'b0),
    .frame_splat_done (frame_splat_done),
    .frame_out_done   (frame_out_done),
    .splat_valid      (splat_valid),
    .splat_cell       (splat_cell),
    .splat_sum        (splat_sum),
    .splat_count      (splat_count),
    .splat_credit     (1'b0),
    .slice_valid      (slice_valid),
    .slice_cell       (slice_cell),
    .slice_credit     (1'b0),
    .slice_resp_valid (1'b0),
    .slice_resp_cell  (10'd0),
    .slice_resp_value (16'd0)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Valid, ready and done outputs; the engine has no credit output, and
  // data, first and last are qualified by their valid.

  logic checking = 1'b0;
  int   unknown  = 0;
  int   samples  = 0;

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < MAX_REPORTS)
        $display("%0.3f ns: %s is %b", $realtime, name, value);
      unknown++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check("pix_in_ready",     pix_in_ready);
      check("pix_out_valid",    pix_out_valid);
      check("splat_valid",      splat_valid);
      check("slice_valid",      slice_valid);
      check("frame_splat_done", frame_splat_done);
      check("frame_out_done",   frame_out_done);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #1 core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    if (unknown != 0)
      $fatal(1, "RESET X FAIL: %0d unknown control outputs in %0d samples", unknown, samples);
    $display("RESET X PASS: %0d samples from %0d cycles after reset", samples, SETTLE_CYCLES);
    $finish;
  end

endmodule
