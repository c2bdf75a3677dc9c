// ============================================================================
// axis_monitor.sv  AXI4-Stream handshake rules on one port
// ============================================================================

`timescale 1ns / 1ps

module axis_monitor
  import portolan_tb_pkg::*;
#(
  parameter string NAME       = "",
  parameter int    DATA_WIDTH = 20,
  parameter int    USER_WIDTH = 4
) (
  input logic                  fabric_clk,
  input logic                  fabric_rst_n,
  input logic [DATA_WIDTH-1:0] tdata,
  input logic [USER_WIDTH-1:0] tuser,
  input logic                  tlast,
  input logic                  tvalid,
  input logic                  tready
);

  bit                             waiting;
  logic [DATA_WIDTH+USER_WIDTH:0] held;

  initial begin
    waiting = 0;
    held    = '0;
  end

  // Ports change only at rising edges, so they are sampled mid-cycle. A
  // fabric reset is the only way a presented beat may be withdrawn, also by
  // a pulse that ends between two edges.
  always @(negedge fabric_rst_n)
    waiting = 0;

  always @(negedge fabric_clk) begin
    if (!fabric_rst_n) begin
      waiting = 0;
    end else begin
      if ($isunknown(tvalid) || $isunknown(tready))
        report_error($sformatf("%s: tvalid or tready unknown", NAME));
      else if (tvalid && $isunknown({tdata, tuser, tlast}))
        report_error($sformatf("%s: presented beat has unknown bits", NAME));

      if (waiting) begin
        if (!tvalid)
          report_error($sformatf("%s: tvalid fell before the beat was taken", NAME));
        else if ({tdata, tuser, tlast} != held)
          report_error($sformatf("%s: beat changed while waiting for tready", NAME));
      end

      waiting = tvalid && !tready;
      held    = {tdata, tuser, tlast};
    end
  end

endmodule
