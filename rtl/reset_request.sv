// ============================================================================
// reset_request.sv  Reset request caught and synchronized to a clock
// ============================================================================

module reset_request (
  input  logic clk,
  input  logic rst_n,
  input  logic request_n,
  output logic request_sync_n
);

  logic stage0;
  logic stage1;
  logic stage2;

  // A request of any width clears the first stage at once. The stages after
  // it carry the request into the clock's domain, so the output changes only
  // on a clock edge.
  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) begin
      stage0 <= 1'b0;
    end else begin
      stage0 <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= stage0;
      stage2 <= stage1;
    end
  end

  assign request_sync_n = stage2;

endmodule
