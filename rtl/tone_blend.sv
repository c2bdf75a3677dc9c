// ============================================================================
// tone_blend.sv  Tone curve, detail gain and blend
// ============================================================================

module tone_blend
  import portolan_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        advance,

  // Configuration bus, registered at the engine's edge
  input  logic        cfg_write,
  input  logic [7:0]  cfg_address,
  input  logic [15:0] cfg_data,
  input  logic [11:0] detail_gain,

  // Base record
  input  logic        base_valid,
  input  logic        base_first,
  input  logic        base_last,
  input  logic        base_frame_end,
  input  logic [15:0] base_value,
  input  logic [15:0] base_code,
  input  logic [15:0] base_expanded,

  // Blended record
  output logic        blend_valid,
  output logic        blend_first,
  output logic        blend_last,
  output logic        blend_frame_end,
  output logic [14:0] blend_value,
  output logic [15:0] blend_code
);

  localparam int ENTRIES      = TONE_CURVE_ENTRIES;
  localparam int INDEX_WIDTH  = $clog2(ENTRIES);
  localparam int OUTPUT_LIMIT = 24575;

  // ==========================================================================
  // Curve entries
  // ==========================================================================
  logic [ENTRIES-1:0][15:0] curve;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    localparam logic [15:0] RESET_VALUE = 16'((OUTPUT_LIMIT * i) / (ENTRIES - 1));

    logic        entry_clk;
    logic        entry_write;
    logic [15:0] entry;

    assign entry_write = cfg_write && (cfg_address == (CFG_TONE_CURVE + 8'(i)));

    clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (entry_write),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry <= RESET_VALUE;
      end else begin
        entry <= cfg_data;
      end
    end

    assign curve[i] = entry;
  end

  // ==========================================================================
  // Pipeline clock
  // ==========================================================================
  // Every pipeline register of the unit moves only with advance, so its
  // clock is gated by advance instead of a hold multiplexer on each flop.
  logic pipeline_clk;

  clock_gate u_pipeline_clock_gate (
    .clk       (core_clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (pipeline_clk)
  );

  // ==========================================================================
  // Stage 1: curve position, Laplacian, base offset
  // ==========================================================================
  // B * (N - 1) < 2^16 * (N - 1), so the index never exceeds N - 2 and the
  // upper entry is always the next one.
  // verilator lint_off UNUSEDSIGNAL
  logic [22:0]            position;
  // verilator lint_on UNUSEDSIGNAL
  logic [INDEX_WIDTH-1:0] index;
  logic [7:0]             fraction;

  assign position = base_value * 7'(ENTRIES - 1);
  assign index    = position[16 +: INDEX_WIDTH];
  assign fraction = position[15:8];

  logic                   t1_valid;
  logic                   t1_first;
  logic                   t1_last;
  logic                   t1_frame_end;
  logic [15:0]            t1_code;
  logic [INDEX_WIDTH-1:0] t1_index;
  logic [7:0]             t1_fraction;
  logic signed [16:0]     t1_laplacian;
  logic signed [16:0]     t1_offset;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= base_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    t1_first     <= base_first;
    t1_last      <= base_last;
    t1_frame_end <= base_frame_end;
    t1_code      <= base_code;
    t1_index     <= index;
    t1_fraction  <= fraction;
    t1_laplacian <= $signed({1'b0, base_code}) - $signed({1'b0, base_expanded});
    t1_offset    <= $signed({1'b0, base_expanded}) - $signed({1'b0, base_value});
  end

  // ==========================================================================
  // Stage 2: curve lookup, detail product
  // ==========================================================================
  // Entries i and i + 1 lie in different banks of even and odd entries, so
  // each bank needs one selection of half the size.
  localparam int EVEN_ENTRIES = (ENTRIES + 1) / 2;
  localparam int ODD_ENTRIES  = ENTRIES / 2;

  logic [INDEX_WIDTH-1:0] even_index;
  logic [INDEX_WIDTH-1:0] odd_index;
  logic [15:0]            even_entry;
  logic [15:0]            odd_entry;
  logic [15:0]            curve_low;
  logic [15:0]            curve_high;

  assign even_index = (t1_index + 1'b1) >> 1;
  assign odd_index  = t1_index >> 1;

  always_comb begin
    even_entry = curve[0];
    odd_entry  = curve[1];
    for (int e = 0; e < EVEN_ENTRIES; e++) begin
      if (even_index == INDEX_WIDTH'(e)) begin
        even_entry = curve[2 * e];
      end
    end
    for (int o = 0; o < ODD_ENTRIES; o++) begin
      if (odd_index == INDEX_WIDTH'(o)) begin
        odd_entry = curve[2 * o + 1];
      end
    end
  end

  assign curve_low  = t1_index[0] ? odd_entry  : even_entry;
  assign curve_high = t1_index[0] ? even_entry : odd_entry;

  // Detail product in two halves of the gain
  logic                   t2_valid;
  logic                   t2_first;
  logic                   t2_last;
  logic                   t2_frame_end;
  logic [15:0]            t2_code;
  logic [15:0]            t2_low;
  logic signed [16:0]     t2_slope;
  logic [7:0]             t2_fraction;
  logic signed [16:0]     t2_offset;
  logic signed [23:0]     t2_detail_low;
  logic signed [23:0]     t2_detail_high;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    t2_first       <= t1_first;
    t2_last        <= t1_last;
    t2_frame_end   <= t1_frame_end;
    t2_code        <= t1_code;
    t2_low         <= curve_low;
    t2_slope       <= $signed({1'b0, curve_high}) - $signed({1'b0, curve_low});
    t2_fraction    <= t1_fraction;
    t2_offset      <= t1_offset;
    t2_detail_low  <= t1_laplacian * $signed({1'b0, detail_gain[5:0]});
    t2_detail_high <= t1_laplacian * $signed({1'b0, detail_gain[11:6]});
  end

  // ==========================================================================
  // Stage 3: curve slope product, detail rounding
  // ==========================================================================
  logic                   t3_valid;
  logic                   t3_first;
  logic                   t3_last;
  logic                   t3_frame_end;
  logic [15:0]            t3_code;
  logic [15:0]            t3_low;
  logic signed [24:0]     t3_slope;
  logic signed [16:0]     t3_offset;
  logic signed [21:0]     t3_detail;
  logic signed [21:0]     detail_rounded;

  assign detail_rounded = 22'((30'(t2_detail_low) + (30'(t2_detail_high) <<< 6) + 30'sd128) >>> 8);

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    t3_first     <= t2_first;
    t3_last      <= t2_last;
    t3_frame_end <= t2_frame_end;
    t3_code      <= t2_code;
    t3_low       <= t2_low;
    t3_slope     <= 25'(t2_slope) * 25'($signed({1'b0, t2_fraction}));
    t3_offset    <= t2_offset;
    t3_detail    <= detail_rounded;
  end

  // ==========================================================================
  // Stage 4: blend and clamp
  // ==========================================================================
  logic signed [16:0] slope_rounded;
  logic signed [23:0] blended;
  logic [14:0]        clamped;

  assign slope_rounded = 17'((t3_slope + 25'sd128) >>> 8);
  assign blended       = $signed({8'd0, t3_low})
                       + 24'(slope_rounded)
                       + 24'(t3_offset)
                       + 24'(t3_detail);

  always_comb begin
    if (blended < 0) begin
      clamped = '0;
    end else if (blended > 24'sd24575) begin
      clamped = 15'(OUTPUT_LIMIT);
    end else begin
      clamped = blended[14:0];
    end
  end

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= t3_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    blend_first     <= t3_first;
    blend_last      <= t3_last;
    blend_frame_end <= t3_frame_end;
    blend_code      <= t3_code;
    blend_value     <= clamped;
  end

endmodule
