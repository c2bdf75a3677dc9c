// ============================================================================
// reset_checker.sv  Port behaviour of one stream around resets
// ============================================================================

`timescale 1ns / 1ps

module reset_checker
  import portolan_tb_pkg::*;
#(
  parameter int STREAM = 0
) (
  input logic        fabric_clk,
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        fabric_rst_n,
  input logic        test_mode,
  input logic        read_tready,
  input logic        write_tvalid,
  input logic [21:0] write_tdata,
  input logic        write_tuser,
  input logic        write_tlast
);

  realtime last_fabric_edge;
  int      fall_edges;
  int      release_edges;
  bit      core_window;
  int      start_edges;
  int      fabric_release_edges;

  // The power-on reset counts as a core reset from time zero
  initial begin
    last_fabric_edge     = 0.0;
    fall_edges           = 0;
    release_edges        = 0;
    core_window          = 1;
    start_edges          = 0;
    fabric_release_edges = 1000;
  end

  // The rules below do not apply in test mode, in which the bench holds the
  // reset pins low to check that they have no effect

  // ==========================================================================
  // Fabric reset: both stream ports idle at once and throughout
  // ==========================================================================

  always @(negedge fabric_rst_n) begin
    #0.1;
    if (!test_mode && start_edges >= 4 && (read_tready !== 1'b0 || write_tvalid !== 1'b0))
      report_error($sformatf("stream %0d: tready or tvalid high just after the fabric reset fell",
                             STREAM));
  end

  // From a random start the power-on reset acts only at the first edges
  always @(fabric_clk) begin
    if (start_edges < 4)
      start_edges++;
    else if (!test_mode && fabric_rst_n !== 1'b1 && (read_tready !== 1'b0 || write_tvalid !== 1'b0))
      report_error($sformatf("stream %0d: tready or tvalid high during the fabric reset", STREAM));
  end

  // The release passes a two-flop synchronizer, so both stay low until the
  // second edge after the rise
  always @(posedge fabric_rst_n)
    fabric_release_edges = 0;

  always @(posedge fabric_clk)
    if (fabric_release_edges < 1000)
      fabric_release_edges++;

  always @(negedge fabric_clk)
    if (fabric_rst_n === 1'b1 && fabric_release_edges < 2 &&
        (read_tready !== 1'b0 || write_tvalid !== 1'b0))
      report_error($sformatf("stream %0d: tready or tvalid high before the fabric reset's synchronized release",
                             STREAM));

  // ==========================================================================
  // Core reset: tready low from the second fabric edge after the fall
  // ==========================================================================

  always @(negedge core_rst_n) begin
    fall_edges    = 0;
    release_edges = 0;
    core_window   = 1;
  end

  always @(posedge fabric_clk) begin
    last_fabric_edge = $realtime;
    if (core_window) begin
      if (core_rst_n === 1'b0)
        fall_edges++;
      else
        release_edges++;
    end
  end

  // Sampled mid-cycle, after the edges counted above
  always @(negedge fabric_clk) begin
    if (core_window) begin
      if (!test_mode && fall_edges + release_edges >= 2 && release_edges < 2 && read_tready !== 1'b0)
        report_error($sformatf("read stream %0d: tready high while the core is in reset", STREAM));
      if (release_edges >= 16)
        core_window = 0;
    end
  end

  // Inside the window the fabric-side ports change only at fabric_clk
  // edges, so the core reset must reach them through a synchronizer
  always @(read_tready) begin
    if (core_window && fabric_rst_n === 1'b1 && $realtime != last_fabric_edge)
      report_error($sformatf("read stream %0d: tready changed between fabric_clk edges in a core reset",
                             STREAM));
  end

  always @(write_tvalid or write_tdata or write_tuser or write_tlast) begin
    if (core_window && fabric_rst_n === 1'b1 && $realtime != last_fabric_edge)
      report_error($sformatf("write stream %0d: tvalid or a beat bit changed between fabric_clk edges in a core reset",
                             STREAM));
  end

endmodule
