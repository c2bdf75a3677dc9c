// ============================================================================
// log_convert.sv  Linear luma to u5.11 log2 code
// ============================================================================

module log_convert (
  input  logic        clk,
  input  logic        advance,
  input  logic [19:0] pixel,
  output logic [15:0] code
);

  localparam logic [11:0] LOG_TABLE [65] = '{
    12'd0,    12'd46,   12'd91,   12'd135,  12'd179,  12'd222,  12'd265,  12'd307,
    12'd348,  12'd389,  12'd429,  12'd469,  12'd508,  12'd546,  12'd585,  12'd622,
    12'd659,  12'd696,  12'd732,  12'd768,  12'd803,  12'd838,  12'd873,  12'd907,
    12'd941,  12'd974,  12'd1007, 12'd1040, 12'd1072, 12'd1104, 12'd1136, 12'd1167,
    12'd1198, 12'd1229, 12'd1259, 12'd1289, 12'd1319, 12'd1348, 12'd1377, 12'd1406,
    12'd1435, 12'd1463, 12'd1491, 12'd1519, 12'd1546, 12'd1573, 12'd1600, 12'd1627,
    12'd1653, 12'd1680, 12'd1706, 12'd1732, 12'd1757, 12'd1783, 12'd1808, 12'd1833,
    12'd1857, 12'd1882, 12'd1906, 12'd1930, 12'd1954, 12'd1978, 12'd2001, 12'd2025,
    12'd2048
  };

  // ==========================================================================
  // Stage 1: leading one and mantissa
  // ==========================================================================
  logic [4:0]  exponent;
  logic [12:0] mantissa;

  always_comb begin
    exponent = 5'd0;
    for (int position = 1; position < 20; position++) begin
      if (pixel[position]) begin
        exponent = 5'(position);
      end
    end
  end

  // Bits 18 to 6 of the pixel shifted up to a leading one at bit 19
  assign mantissa = 13'((pixel << (5'd19 - exponent)) >> 6);

  logic       zero_1;
  logic [4:0] exponent_1;
  logic [5:0] index_1;
  logic [6:0] fraction_1;

  always_ff @(posedge clk) begin
    if (advance) begin
      zero_1     <= pixel == 20'd0;
      exponent_1 <= exponent;
      index_1    <= mantissa[12:7];
      fraction_1 <= mantissa[6:0];
    end
  end

  // ==========================================================================
  // Stage 2: table lookup and slope product
  // ==========================================================================
  logic [11:0] table_low;
  logic [11:0] table_high;
  logic [5:0]  slope;

  assign table_low  = LOG_TABLE[{1'b0, index_1}];
  assign table_high = LOG_TABLE[{1'b0, index_1} + 7'd1];
  assign slope      = 6'(table_high - table_low);

  logic        zero_2;
  logic [15:0] base_2;
  logic [12:0] product_2;

  // LOG_TABLE below index 64 stays under 2048, so the exponent is a prefix
  always_ff @(posedge clk) begin
    if (advance) begin
      zero_2    <= zero_1;
      base_2    <= {exponent_1, table_low[10:0]};
      product_2 <= slope * fraction_1;
    end
  end

  // ==========================================================================
  // Stage 3: interpolation
  // ==========================================================================
  logic [5:0] correction;

  assign correction = 6'((product_2 + 13'd64) >> 7);

  always_ff @(posedge clk) begin
    if (advance) begin
      code <= zero_2 ? 16'd0 : base_2 + {10'd0, correction};
    end
  end

endmodule
