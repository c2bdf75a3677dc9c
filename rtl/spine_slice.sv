// ============================================================================
// spine_slice.sv  Pipeline register on a long spine hop
// ============================================================================

module spine_slice #(
  parameter int VALID_WIDTH = 1,
  parameter int DATA_WIDTH  = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [VALID_WIDTH-1:0] in_valid,
  input  logic [DATA_WIDTH-1:0]  in_data,
  output logic [VALID_WIDTH-1:0] out_valid,
  output logic [DATA_WIDTH-1:0]  out_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
