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
  input logic        write_tready,
  input logic [21:0] write_tdata,
  input logic        write_tuser,
  input logic        write_tlast
);

  // The ports answer a reset port's fall without waiting for a clock edge.
  // The bench is zero-delay, so they are sampled 10 ps after it.
  localparam realtime AT_ONCE_NS = 0.01;

  int      start_edges;
  bit      in_window;
  bit      released;
  bit      core_running;
  int      core_edges;
  int      fabric_edges;
  realtime fall_time;
  realtime release_time;
  realtime running_time;
  realtime last_fabric_edge;
  bit      write_held;
  bit      write_handshake;

  // The power-on reset counts as a reset from time zero
  initial begin
    start_edges      = 0;
    in_window        = 1;
    released         = 0;
    core_running     = 0;
    core_edges       = 0;
    fabric_edges     = 0;
    fall_time        = 0.0;
    release_time     = 0.0;
    running_time     = 0.0;
    last_fabric_edge = 0.0;
    write_held       = 0;
    write_handshake  = 0;
  end

  // The rules below do not apply in test mode, in which the bench holds the
  // reset pins low to check that they have no effect. From a random start
  // the power-on reset acts only at the first edges.
  function automatic bit checking();
    return !test_mode && start_edges >= 4;
  endfunction

  // Read and write ports may restart from the second fabric edge after the
  // core logic leaves reset
  function automatic bit restart_allowed();
    return core_running && fabric_edges >= 2;
  endfunction

  always @(fabric_clk)
    if (start_edges < 4)
      start_edges++;

  // ==========================================================================
  // Reset window
  // ==========================================================================

  // Either port puts all core logic in reset at its fall. The core logic
  // leaves reset at the second core edge after both ports are high again.
  task automatic open_window();
    in_window    = 1;
    released     = 0;
    core_running = 0;
    core_edges   = 0;
    fabric_edges = 0;
    fall_time    = $realtime;
  endtask

  always @(posedge core_rst_n or posedge fabric_rst_n) begin
    if (core_rst_n === 1'b1 && fabric_rst_n === 1'b1) begin
      released     = 1;
      core_edges   = 0;
      release_time = $realtime;
    end
  end

  always @(posedge core_clk) begin
    if (in_window && released && !core_running && $realtime > release_time) begin
      core_edges++;
      if (core_edges == 2) begin
        core_running = 1;
        running_time = $realtime;
      end
    end
  end

  always @(posedge fabric_clk) begin
    last_fabric_edge = $realtime;
    if (in_window && core_running && $realtime > running_time) begin
      fabric_edges++;
      if (fabric_edges >= 16)
        in_window = 0;
    end
  end

  // ==========================================================================
  // Reset fall: tready low at once, write beats by reset port
  // ==========================================================================

  // A core reset leaves a presented write beat in place until it is taken. A
  // fabric reset withdraws it, also when both ports fall together.
  always @(negedge core_rst_n) begin
    open_window();
    write_held = (write_tvalid === 1'b1 && fabric_rst_n !== 1'b0);
    #(AT_ONCE_NS);
    if (checking() && read_tready !== 1'b0)
      report_error($sformatf("read stream %0d: tready high just after core_rst_n fell", STREAM));
  end

  always @(negedge fabric_rst_n) begin
    open_window();
    write_held = 0;
    #(AT_ONCE_NS);
    if (checking() && (read_tready !== 1'b0 || write_tvalid !== 1'b0))
      report_error($sformatf("stream %0d: tready or tvalid high just after fabric_rst_n fell", STREAM));
  end

  // ==========================================================================
  // Read ports: tready low until the restart
  // ==========================================================================

  // Mid-cycle sample, after the edges counted above
  always @(negedge fabric_clk)
    if (in_window && checking() && !restart_allowed() && read_tready !== 1'b0)
      report_error($sformatf("read stream %0d: tready high before the second fabric edge after the core left reset",
                             STREAM));

  // ==========================================================================
  // Write ports: the held beat, then nothing until the restart
  // ==========================================================================

  // A handshake seen mid-cycle completes at the next rising edge
  always @(posedge fabric_clk)
    if (write_held && write_handshake && $realtime > fall_time)
      write_held = 0;

  always @(negedge fabric_clk) begin
    if (in_window && checking() && !write_held && !restart_allowed() && write_tvalid !== 1'b0)
      report_error($sformatf("write stream %0d: beat presented before the second fabric edge after the core left reset",
                             STREAM));
    write_handshake = (write_tvalid === 1'b1 && write_tready === 1'b1);
  end

  // ==========================================================================
  // Fabric edges
  // ==========================================================================

  // Inside the window the ports change only at fabric_clk edges, apart from
  // tready and tvalid falling at a reset port's fall
  always @(read_tready) begin
    if (in_window && checking() && fabric_rst_n === 1'b1 && $realtime != last_fabric_edge &&
        !($realtime == fall_time && read_tready === 1'b0))
      report_error($sformatf("read stream %0d: tready changed between fabric_clk edges in a reset", STREAM));
  end

  always @(write_tvalid or write_tdata or write_tuser or write_tlast) begin
    if (in_window && checking() && fabric_rst_n === 1'b1 && $realtime != last_fabric_edge)
      report_error($sformatf("write stream %0d: tvalid or a beat bit changed between fabric_clk edges in a reset",
                             STREAM));
  end

endmodule
