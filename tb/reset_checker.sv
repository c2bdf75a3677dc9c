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
  input logic        check_errors,
  input logic [7:0]  status_cfg_errors,
  input logic        read_tready,
  input logic        write_tvalid,
  input logic        write_tready,
  input logic [21:0] write_tdata,
  input logic        write_tuser,
  input logic        write_tlast
);

  // A fabric reset acts on the ports without waiting for a clock edge. The
  // bench is zero-delay, so they are sampled 10 ps after its fall.
  localparam realtime AT_ONCE_NS = 0.01;

  // Rising fabric edges after a core reset's fall: tready falls at the
  // second, or at the third when the fall meets a flop's setup window, and
  // the core logic enters reset at the edge after that
  localparam int STOP_EDGE_FIRST = 2;
  localparam int STOP_EDGE_LAST  = 3;
  localparam int ERRORS_EDGE     = 4;

  // Rising fabric edges after a core reset's rise before the core logic's
  // synchronizer may start its release
  localparam int RELEASE_EDGES = 3;

  int      start_edges;
  bit      in_window;
  bit      core_alone;
  bit      released;
  bit      rising;
  bit      core_running;
  int      core_edges;
  int      fabric_edges;
  int      fall_edges;
  int      rise_edges;
  int      stop_edge;
  logic    ready_after_first;
  realtime fall_time;
  realtime rise_time;
  realtime release_time;
  realtime running_time;
  realtime last_fabric_edge;
  bit      write_held;
  bit      write_handshake;
  bit      errors_held;

  // The power-on reset counts as a fabric reset from time zero
  initial begin
    start_edges       = 0;
    in_window         = 1;
    core_alone        = 0;
    released          = 0;
    rising            = 0;
    core_running      = 0;
    core_edges        = 0;
    fabric_edges      = 0;
    fall_edges        = 0;
    rise_edges        = 0;
    stop_edge         = 0;
    ready_after_first = 1'bx;
    fall_time         = 0.0;
    rise_time         = 0.0;
    release_time      = 0.0;
    running_time      = 0.0;
    last_fabric_edge  = 0.0;
    write_held        = 0;
    write_handshake   = 0;
    errors_held       = 0;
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

  // A core reset alone may still load write beats up to the edge at which
  // tready falls; until that edge is known, the last allowed one counts
  function automatic bit write_loading();
    return core_alone && fall_edges < ((stop_edge != 0) ? stop_edge : STOP_EDGE_LAST);
  endfunction

  always @(fabric_clk)
    if (start_edges < 4)
      start_edges++;

  // ==========================================================================
  // Reset window
  // ==========================================================================

  // A fabric reset puts all core logic in reset at its fall, and the core
  // logic leaves reset no earlier than the second core edge after both ports
  // are high. A core reset alone reaches the ports only at fabric edges, and
  // the core logic leaves reset no earlier than the second core edge after
  // the third fabric edge after core_rst_n rises.
  task automatic open_window(bit by_core);
    in_window         = 1;
    core_alone        = by_core;
    released          = 0;
    rising            = 0;
    core_running      = 0;
    core_edges        = 0;
    fabric_edges      = 0;
    fall_edges        = 0;
    rise_edges        = 0;
    stop_edge         = 0;
    ready_after_first = 1'bx;
    fall_time         = $realtime;
    write_held        = 0;
    errors_held       = 0;
  endtask

  always @(posedge core_rst_n or posedge fabric_rst_n) begin
    if (core_rst_n === 1'b1 && fabric_rst_n === 1'b1 && in_window && !released) begin
      if (core_alone) begin
        rising     = 1;
        rise_edges = 0;
        rise_time  = $realtime;
      end else begin
        released     = 1;
        core_edges   = 0;
        release_time = $realtime;
      end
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
    if (in_window && core_alone && fall_edges < 1000 && $realtime > fall_time)
      fall_edges++;
    if (rising && $realtime > rise_time) begin
      rise_edges++;
      if (rise_edges == RELEASE_EDGES) begin
        rising       = 0;
        released     = 1;
        core_edges   = 0;
        release_time = $realtime;
      end
    end
    if (in_window && core_running && $realtime > running_time) begin
      fabric_edges++;
      if (fabric_edges >= 16)
        in_window = 0;
    end
  end

  // ==========================================================================
  // Reset falls
  // ==========================================================================

  // A core fall while fabric_rst_n is low belongs to the fabric reset
  always @(negedge core_rst_n)
    open_window(fabric_rst_n === 1'b1);

  always @(negedge fabric_rst_n) begin
    open_window(0);
    #(AT_ONCE_NS);
    if (checking() && (read_tready !== 1'b0 || write_tvalid !== 1'b0))
      report_error($sformatf("stream %0d: tready or tvalid high just after fabric_rst_n fell", STREAM));
    if (check_errors && checking() && status_cfg_errors !== 8'd0)
      report_error($sformatf("status_cfg_errors %0d just after fabric_rst_n fell, expected 0",
                             status_cfg_errors));
  end

  // ==========================================================================
  // Error count in a core reset
  // ==========================================================================

  // Cleared once the core logic is in reset, and 0 until the restart
  always @(negedge core_rst_n) begin
    if (fabric_rst_n === 1'b1) begin
      repeat (ERRORS_EDGE) @(posedge fabric_clk);
      #(AT_ONCE_NS);
      if (core_alone && in_window) begin
        errors_held = 1;
        if (check_errors && checking() && status_cfg_errors !== 8'd0)
          report_error($sformatf("status_cfg_errors %0d at the fourth fabric edge after core_rst_n fell, expected 0",
                                 status_cfg_errors));
      end
    end
  end

  always @(status_cfg_errors)
    if (errors_held && in_window && !restart_allowed() && check_errors && checking() &&
        status_cfg_errors !== 8'd0)
      report_error($sformatf("status_cfg_errors changed to %0d in a core reset before the restart",
                             status_cfg_errors));

  // ==========================================================================
  // Read and write ports until the restart
  // ==========================================================================

  // A handshake seen mid-cycle completes at the next rising edge
  always @(posedge fabric_clk)
    if (write_held && write_handshake && $realtime > fall_time)
      write_held = 0;

  // Mid-cycle sample, after the edges counted above. After a fabric reset
  // tready and tvalid are low at once. After a core reset alone a read port
  // may take beats and a write port may load them up to the edge at which
  // tready falls; the beat on show then is the held one.
  always @(negedge fabric_clk) begin
    if (in_window && checking()) begin
      if (core_alone && fall_edges == 1)
        ready_after_first = read_tready;
      if (core_alone && fall_edges == STOP_EDGE_FIRST)
        stop_edge = (read_tready === 1'b0 && ready_after_first === 1'b1) ? STOP_EDGE_FIRST : STOP_EDGE_LAST;

      if (!restart_allowed() && read_tready !== 1'b0) begin
        if (!core_alone)
          report_error($sformatf("read stream %0d: tready high before the second fabric edge after the core left reset",
                                 STREAM));
        else if (fall_edges >= STOP_EDGE_LAST)
          report_error($sformatf("read stream %0d: tready high at fabric edge %0d after core_rst_n fell, before the restart",
                                 STREAM, fall_edges));
      end

      if (core_alone && stop_edge != 0 && fall_edges == stop_edge)
        write_held = (write_tvalid === 1'b1);
      else if (!write_loading() && !write_held && !restart_allowed() && write_tvalid !== 1'b0)
        report_error($sformatf("write stream %0d: beat presented after the ports stopped, before the restart",
                               STREAM));
    end
    write_handshake = (write_tvalid === 1'b1 && write_tready === 1'b1);
  end

  // ==========================================================================
  // Fabric edges
  // ==========================================================================

  // Inside the window the ports change only at fabric_clk edges, also at a
  // core reset's fall. A fabric reset may change them while it is low.
  always @(read_tready) begin
    if (in_window && checking() && fabric_rst_n === 1'b1 && $realtime != last_fabric_edge)
      report_error($sformatf("read stream %0d: tready changed between fabric_clk edges in a reset", STREAM));
  end

  always @(write_tvalid or write_tdata or write_tuser or write_tlast) begin
    if (in_window && checking() && fabric_rst_n === 1'b1 && $realtime != last_fabric_edge)
      report_error($sformatf("write stream %0d: tvalid or a beat bit changed between fabric_clk edges in a reset",
                             STREAM));
  end

endmodule
