// ============================================================================
// portolan_tmo_reset_tb.sv  Known control outputs after reset, top level
// ============================================================================

`timescale 1ns / 1ps

module portolan_tmo_reset_tb;

  localparam real CORE_PERIOD_NS   = 8.695;
  localparam real FABRIC_PERIOD_NS = 7.518;
  localparam int  RESET_CYCLES     = 10;
  localparam int  SETTLE_CYCLES    = 16;
  localparam int  RUN_CYCLES       = 2000;
  localparam int  MAX_REPORTS      = 10;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b1;
  logic fabric_rst_n = 1'b1;

  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;

  // The fabric clock starts a third of a period late, so the domains drift
  initial begin
    #(FABRIC_PERIOD_NS / 3);
    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = !fabric_clk;
  end

  // ==========================================================================
  // Idle inputs
  // ==========================================================================
  // Read streams present nothing and write streams are always ready.

  logic [3:0]       rd_tready;
  logic [3:0][21:0] wr_tdata;
  logic [3:0]       wr_tuser;
  logic [3:0]       wr_tlast;
  logic [3:0]       wr_tvalid;
  logic [11:0]      scan_out;
  logic [7:0]       status_cfg_errors;

  portolan_tmo dut (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .rd0_axis_tdata    ('0),
    .rd0_axis_tuser    ('0),
    .rd0_axis_tlast    (1'b0),
    .rd0_axis_tvalid   (1'b0),
    .rd0_axis_tready   (rd_tready[0]),
    .rd1_axis_tdata    ('0),
    .rd1_axis_tuser    ('0),
    .rd1_axis_tlast    (1'b0),
    .rd1_axis_tvalid   (1'b0),
    .rd1_axis_tready   (rd_tready[1]),
    .rd2_axis_tdata    ('0),
    .rd2_axis_tuser    ('0),
    .rd2_axis_tlast    (1'b0),
    .rd2_axis_tvalid   (1'b0),
    .rd2_axis_tready   (rd_tready[2]),
    .rd3_axis_tdata    ('0),
    .rd3_axis_tuser    ('0),
    .rd3_axis_tlast    (1'b0),
    .rd3_axis_tvalid   (1'b0),
    .rd3_axis_tready   (rd_tready[3]),
    .wr0_axis_tdata    (wr_tdata[0]),
    .wr0_axis_tuser    (wr_tuser[0]),
    .wr0_axis_tlast    (wr_tlast[0]),
    .wr0_axis_tvalid   (wr_tvalid[0]),
    .wr0_axis_tready   (1'b1),
    .wr1_axis_tdata    (wr_tdata[1]),
    .wr1_axis_tuser    (wr_tuser[1]),
    .wr1_axis_tlast    (wr_tlast[1]),
    .wr1_axis_tvalid   (wr_tvalid[1]),
    .wr1_axis_tready   (1'b1),
    .wr2_axis_tdata    (wr_tdata[2]),
    .wr2_axis_tuser    (wr_tuser[2]),
    .wr2_axis_tlast    (wr_tlast[2]),
    .wr2_axis_tvalid   (wr_tvalid[2]),
    .wr2_axis_tready   (1'b1),
    .wr3_axis_tdata    (wr_tdata[3]),
    .wr3_axis_tuser    (wr_tuser[3]),
    .wr3_axis_tlast    (wr_tlast[3]),
    .wr3_axis_tvalid   (wr_tvalid[3]),
    .wr3_axis_tready   (1'b1),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .status_cfg_errors (status_cfg_errors)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Write data is qualified by tvalid and is not checked. Nor is scan_out,
  // which in the functional mode shows the last flop of each chain. That
  // may be a data flop without reset, and scan_out is read only in scan
  // shift, which the scan shift check covers.

  logic checking = 1'b0;
  int   unknown  = 0;
  int   samples  = 0;

  // Narrower outputs are zero-extended, which keeps their X bits
  task automatic check(string name, logic [63:0] value, string clock);
    if ($isunknown(value)) begin
      if (unknown < MAX_REPORTS)
        $display("%0.3f ns: %s is %0b at a %s edge", $realtime, name, value, clock);
      unknown++;
    end
  endtask

  task automatic check_all(string clock);
    samples++;
    check("rd_axis_tready",    64'(rd_tready),         clock);
    check("wr_axis_tvalid",    64'(wr_tvalid),         clock);
    check("wr_axis_tuser",     64'(wr_tuser),          clock);
    check("wr_axis_tlast",     64'(wr_tlast),          clock);
    check("status_cfg_errors", 64'(status_cfg_errors), clock);
  endtask

  // Outputs are sampled mid-cycle, once settled
  always @(negedge core_clk)   if (checking) check_all("core_clk");
  always @(negedge fabric_clk) if (checking) check_all("fabric_clk");

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Resets fall before the first clock edge, so every asynchronous reset sees
  // its edge
  initial begin
    #1;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    if (unknown != 0)
      $fatal(1, "RESET X FAIL: %0d unknown control outputs in %0d samples", unknown, samples);
    $display("RESET X PASS: %0d samples from %0d core cycles after reset", samples, SETTLE_CYCLES);
    $finish;
  end

endmodule
