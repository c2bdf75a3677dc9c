// ============================================================================
// stripe_engine.sv  Stripe engine partition
// ============================================================================

module stripe_engine
  import portolan_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,
  input  logic [1:0]             stripe_id,

  // Input pixels
  input  logic                   pix_in_valid,
  output logic                   pix_in_ready,
  input  logic [PIXEL_WIDTH-1:0] pix_in_data,
  input  logic                   pix_in_first,
  input  logic                   pix_in_last,

  // Output pixels
  output logic                   pix_out_valid,
  input  logic                   pix_out_ready,
  output logic [LUMA_WIDTH-1:0]  pix_out_luma,
  output logic [GAIN_WIDTH-1:0]  pix_out_gain,
  output logic                   pix_out_first,
  output logic                   pix_out_last,

  // Configuration
  input  logic                   cfg_valid,
  input  logic [7:0]             cfg_addr,
  input  logic [CFG_WIDTH-1:0]   cfg_data,

  // Frame handshake
  input  logic                   frame_release,
  output logic                   frame_splat_done,
  output logic                   frame_out_done,

  // Grid updates
  output logic                   splat_valid,
  output logic [CELL_WIDTH-1:0]  splat_cell,
  output logic [SUM_WIDTH-1:0]   splat_sum,
  output logic [COUNT_WIDTH-1:0] splat_count,
  input  logic                   splat_credit,

  // Slice fetches
  output logic                   slice_valid,
  output logic [CELL_WIDTH-1:0]  slice_cell,
  input  logic                   slice_credit,
  input  logic                   slice_resp_valid,
  input  logic [CELL_WIDTH-1:0]  slice_resp_cell,
  input  logic [CODE_WIDTH-1:0]  slice_resp_value
);

  // Scan chains are stitched after placement. The stripe number and the
  // last-pixel flag are not needed inside the engine.
  assign scan_out = 2'b00;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = scan_en ^ (^scan_in) ^ (^stripe_id) ^ pix_in_last;
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  // The bus is registered at the edge, so that cfg_ inputs reach flops
  // directly, and each register has its own clock gate.
  logic                 cfg_write;
  logic [7:0]           cfg_address;
  logic [CFG_WIDTH-1:0] cfg_value;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_address <= cfg_addr;
    cfg_value   <= cfg_data;
  end

  logic [11:0] cfg_height;
  logic [10:0] cfg_in_width;
  logic [5:0]  cfg_apron_left;
  logic [5:0]  cfg_apron_right;
  logic [11:0] cfg_first_column;
  logic [19:0] cfg_grid_x_step;
  logic [19:0] cfg_grid_y_step;
  logic [19:0] cfg_grid_z_step;
  logic [11:0] cfg_detail_gain;

  localparam int REGISTERS = 9;

  logic [REGISTERS-1:0] register_clk;
  logic [REGISTERS-1:0] register_write;

  always_comb begin
    for (int r = 0; r < REGISTERS; r++) begin
      register_write[r] = cfg_write && (cfg_address == 8'(r));
    end
  end

  for (genvar r = 0; r < REGISTERS; r++) begin : g_register_gate
    clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (register_write[r]),
      .test_mode (test_mode),
      .gated_clk (register_clk[r])
    );
  end

  always_ff @(posedge register_clk[4'(CFG_HEIGHT)] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_height <= RESET_HEIGHT;
    end else begin
      cfg_height <= cfg_value[11:0];
    end
  end

  always_ff @(posedge register_clk[4'(CFG_IN_WIDTH)] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_in_width <= RESET_IN_WIDTH;
    end else begin
      cfg_in_width <= cfg_value[10:0];
    end
  end

  always_ff @(posedge register_clk[4'(CFG_APRON_LEFT)] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_apron_left <= '0;
    end else begin
      cfg_apron_left <= cfg_value[5:0];
    end
  end

  always_ff @(posedge register_clk[4'(CFG_APRON_RIGHT)] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_apron_right <= '0;
    end else begin
      cfg_apron_right <= cfg_value[5:0];
    end
  end

  always_ff @(posedge register_clk[4'(CFG_FIRST_COLUMN)] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_first_column <= '0;
    end else begin
      cfg_first_column <= cfg_value[11:0];
    end
  end

  always_ff @(posedge register_clk[4'(CFG_GRID_X_STEP)] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_grid_x_step <= RESET_GRID_STEP;
    end else begin
      cfg_grid_x_step <= cfg_value;
    end
  end

  always_ff @(posedge register_clk[4'(CFG_GRID_Y_STEP)] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_grid_y_step <= RESET_GRID_STEP;
    end else begin
      cfg_grid_y_step <= cfg_value;
    end
  end

  always_ff @(posedge register_clk[4'(CFG_GRID_Z_STEP)] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_grid_z_step <= RESET_GRID_Z_STEP;
    end else begin
      cfg_grid_z_step <= cfg_value;
    end
  end

  always_ff @(posedge register_clk[4'(CFG_DETAIL_GAIN)] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_detail_gain <= RESET_DETAIL_GAIN;
    end else begin
      cfg_detail_gain <= cfg_value[11:0];
    end
  end

  // ==========================================================================
  // Frame control
  // ==========================================================================
  logic frame_start;
  logic advance;
  logic hold;
  logic splat_hold;
  logic cache_hold;
  logic output_hold;
  logic splat_done;
  logic output_done;

  // verilator lint_off UNUSEDSIGNAL
  logic frame_active;
  logic frame_input_done;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_start <= 1'b0;
      hold        <= 1'b0;
    end else begin
      frame_start <= frame_release;
      hold        <= splat_hold || cache_hold || output_hold;
    end
  end

  // Both flags fall in the cycle after frame_release and stay low until
  // the units have seen the new frame start.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_splat_done <= 1'b0;
      frame_out_done   <= 1'b0;
    end else begin
      frame_splat_done <= splat_done && !frame_release && !frame_start;
      frame_out_done   <= output_done && !frame_release && !frame_start;
    end
  end

  // ==========================================================================
  // Front half
  // ==========================================================================
  logic        step_valid;
  logic        step_pad;
  logic        step_drain;
  logic [11:0] step_row;
  logic [10:0] step_col;
  logic [19:0] step_pixel;
  logic        step_out;
  logic        step_out_first;
  logic        step_out_last;
  logic        step_out_end;
  logic        step_l1;
  logic        step_l1_row_end;
  logic        step_l1_frame_end;

  input_stage u_input_stage (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .pix_in_valid      (pix_in_valid),
    .pix_in_ready      (pix_in_ready),
    .pix_in_data       (pix_in_data),
    .pix_in_first      (pix_in_first),
    .frame_release     (frame_release),
    .hold              (hold),
    .frame_active      (frame_active),
    .frame_input_done  (frame_input_done),
    .advance           (advance),
    .cfg_height        (cfg_height),
    .cfg_in_width      (cfg_in_width),
    .cfg_apron_left    (cfg_apron_left),
    .cfg_apron_right   (cfg_apron_right),
    .step_valid        (step_valid),
    .step_pad          (step_pad),
    .step_drain        (step_drain),
    .step_row          (step_row),
    .step_col          (step_col),
    .step_pixel        (step_pixel),
    .step_out          (step_out),
    .step_out_first    (step_out_first),
    .step_out_last     (step_out_last),
    .step_out_end      (step_out_end),
    .step_l1           (step_l1),
    .step_l1_row_end   (step_l1_row_end),
    .step_l1_frame_end (step_l1_frame_end)
  );

  logic [15:0] code;

  log_convert u_log_convert (
    .clk     (core_clk),
    .advance (advance),
    .pixel   (step_pixel),
    .code    (code)
  );

  logic             stage3_valid;
  logic             stage3_pad;
  logic [11:0]      stage3_row;
  logic [10:0]      stage3_col;
  logic             stage3_out;
  logic             stage3_out_first;
  logic             stage3_out_last;
  logic             stage3_out_end;
  logic             stage3_l1;
  logic             stage3_l1_row_end;
  logic             stage3_l1_frame_end;
  logic [4:0][15:0] column;
  logic [15:0]      code_oldest;

  line_buffer_l0 u_line_buffer_l0 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .advance             (advance),
    .step_valid          (step_valid),
    .step_pad            (step_pad),
    .step_drain          (step_drain),
    .step_row            (step_row),
    .step_col            (step_col),
    .step_out            (step_out),
    .step_out_first      (step_out_first),
    .step_out_last       (step_out_last),
    .step_out_end        (step_out_end),
    .step_l1             (step_l1),
    .step_l1_row_end     (step_l1_row_end),
    .step_l1_frame_end   (step_l1_frame_end),
    .code                (code),
    .stage3_valid        (stage3_valid),
    .stage3_pad          (stage3_pad),
    .stage3_row          (stage3_row),
    .stage3_col          (stage3_col),
    .stage3_out          (stage3_out),
    .stage3_out_first    (stage3_out_first),
    .stage3_out_last     (stage3_out_last),
    .stage3_out_end      (stage3_out_end),
    .stage3_l1           (stage3_l1),
    .stage3_l1_row_end   (stage3_l1_row_end),
    .stage3_l1_frame_end (stage3_l1_frame_end),
    .column              (column),
    .code_oldest         (code_oldest)
  );

  logic        stage6_valid;
  logic [11:0] stage6_row;
  logic [10:0] stage6_col;
  logic        l1_valid;
  logic [10:0] l1_row;
  logic [15:0] l1_value;
  logic        l1_row_end;
  logic        l1_frame_end;

  // verilator lint_off UNUSEDSIGNAL
  logic [9:0]  l1_col;
  logic [10:0] px_col;
  // verilator lint_on UNUSEDSIGNAL

  gauss_l0 u_gauss_l0 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .advance             (advance),
    .stage3_valid        (stage3_valid),
    .stage3_pad          (stage3_pad),
    .stage3_row          (stage3_row),
    .stage3_col          (stage3_col),
    .stage3_l1           (stage3_l1),
    .stage3_l1_row_end   (stage3_l1_row_end),
    .stage3_l1_frame_end (stage3_l1_frame_end),
    .column              (column),
    .stage6_valid        (stage6_valid),
    .stage6_row          (stage6_row),
    .stage6_col          (stage6_col),
    .l1_valid            (l1_valid),
    .l1_row              (l1_row),
    .l1_col              (l1_col),
    .l1_value            (l1_value),
    .l1_row_end          (l1_row_end),
    .l1_frame_end        (l1_frame_end)
  );

  logic [15:0] line_newer;
  logic [15:0] line_older;

  line_buffer_l1 u_line_buffer_l1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .advance      (advance),
    .cfg_in_width (cfg_in_width),
    .stage3_valid (stage3_valid),
    .stage3_row   (stage3_row),
    .stage3_col   (stage3_col),
    .stage6_valid (stage6_valid),
    .stage6_row   (stage6_row),
    .stage6_col   (stage6_col),
    .l1_value     (l1_value),
    .line_newer   (line_newer),
    .line_older   (line_older)
  );

  logic        px_valid;
  logic [11:0] px_row;
  logic        px_first;
  logic        px_last;
  logic        px_frame_end;
  logic [15:0] px_code;
  logic [15:0] px_expanded;

  expand_l1 u_expand_l1 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .advance          (advance),
    .cfg_height       (cfg_height),
    .cfg_in_width     (cfg_in_width),
    .stage3_out       (stage3_out),
    .stage3_out_first (stage3_out_first),
    .stage3_out_last  (stage3_out_last),
    .stage3_out_end   (stage3_out_end),
    .code_oldest      (code_oldest),
    .stage6_valid     (stage6_valid),
    .stage6_row       (stage6_row),
    .stage6_col       (stage6_col),
    .l1_value         (l1_value),
    .line_newer       (line_newer),
    .line_older       (line_older),
    .px_valid         (px_valid),
    .px_row           (px_row),
    .px_col           (px_col),
    .px_first         (px_first),
    .px_last          (px_last),
    .px_frame_end     (px_frame_end),
    .px_code          (px_code),
    .px_expanded      (px_expanded)
  );

  // ==========================================================================
  // Splat
  // ==========================================================================
  logic [24:0] origin_product;

  splat_accum u_splat_accum (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .advance        (advance),
    .hold           (hold),
    .frame_start    (frame_start),
    .grid_x_step    (cfg_grid_x_step),
    .grid_y_step    (cfg_grid_y_step),
    .grid_z_step    (cfg_grid_z_step),
    .origin_product (origin_product),
    .l1_valid       (l1_valid),
    .l1_row         (l1_row),
    .l1_value       (l1_value),
    .l1_row_end     (l1_row_end),
    .l1_frame_end   (l1_frame_end),
    .hold_request   (splat_hold),
    .frame_done     (splat_done),
    .splat_valid    (splat_valid),
    .splat_cell     (splat_cell),
    .splat_sum      (splat_sum),
    .splat_count    (splat_count),
    .splat_credit   (splat_credit)
  );

  // ==========================================================================
  // Slice
  // ==========================================================================
  logic [3:0]       x_base;
  logic             x_base_ready;
  logic [2:0]       window_valid;
  logic [2:0][2:0]  window_row;
  logic [2:0][2:0]  window_row1;
  logic [2:0]       lookup_column;
  logic [2:0]       lookup_column1;
  logic [2:0]       lookup_bin;
  logic [2:0]       lookup_bin1;
  logic [3:0][15:0] corner_base;
  logic [3:0][16:0] corner_delta;
  logic             base_valid;
  logic             base_first;
  logic             base_last;
  logic             base_frame_end;
  logic [15:0]      base_value;
  logic [15:0]      base_code;
  logic [15:0]      base_expanded;

  slice_interp u_slice_interp (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .advance        (advance),
    .frame_start    (frame_start),
    .first_column   (cfg_first_column),
    .apron_left     (cfg_apron_left),
    .grid_x_step    (cfg_grid_x_step),
    .grid_y_step    (cfg_grid_y_step),
    .grid_z_step    (cfg_grid_z_step),
    .px_valid       (px_valid),
    .px_row         (px_row),
    .px_first       (px_first),
    .px_last        (px_last),
    .px_frame_end   (px_frame_end),
    .px_code        (px_code),
    .px_expanded    (px_expanded),
    .origin_product (origin_product),
    .x_base         (x_base),
    .x_base_ready   (x_base_ready),
    .window_valid   (window_valid),
    .window_row     (window_row),
    .window_row1    (window_row1),
    .lookup_column  (lookup_column),
    .lookup_column1 (lookup_column1),
    .lookup_bin     (lookup_bin),
    .lookup_bin1    (lookup_bin1),
    .corner_base    (corner_base),
    .corner_delta   (corner_delta),
    .base_valid     (base_valid),
    .base_first     (base_first),
    .base_last      (base_last),
    .base_frame_end (base_frame_end),
    .base_value     (base_value),
    .base_code      (base_code),
    .base_expanded  (base_expanded)
  );

  slice_cache u_slice_cache (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .advance          (advance),
    .hold             (hold),
    .frame_start      (frame_start),
    .x_base           (x_base),
    .x_base_ready     (x_base_ready),
    .window_valid     (window_valid),
    .window_row       (window_row),
    .window_row1      (window_row1),
    .lookup_column    (lookup_column),
    .lookup_column1   (lookup_column1),
    .lookup_bin       (lookup_bin),
    .lookup_bin1      (lookup_bin1),
    .corner_base      (corner_base),
    .corner_delta     (corner_delta),
    .hold_request     (cache_hold),
    .slice_valid      (slice_valid),
    .slice_cell       (slice_cell),
    .slice_credit     (slice_credit),
    .slice_resp_valid (slice_resp_valid),
    .slice_resp_cell  (slice_resp_cell),
    .slice_resp_value (slice_resp_value)
  );

  // ==========================================================================
  // Tone curve and output
  // ==========================================================================
  logic        blend_valid;
  logic        blend_first;
  logic        blend_last;
  logic        blend_frame_end;
  logic [14:0] blend_value;
  logic [15:0] blend_code;

  tone_blend u_tone_blend (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .advance         (advance),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_value[15:0]),
    .detail_gain     (cfg_detail_gain),
    .base_valid      (base_valid),
    .base_first      (base_first),
    .base_last       (base_last),
    .base_frame_end  (base_frame_end),
    .base_value      (base_value),
    .base_code       (base_code),
    .base_expanded   (base_expanded),
    .blend_valid     (blend_valid),
    .blend_first     (blend_first),
    .blend_last      (blend_last),
    .blend_frame_end (blend_frame_end),
    .blend_value     (blend_value),
    .blend_code      (blend_code)
  );

  output_stage u_output_stage (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .advance         (advance),
    .frame_start     (frame_start),
    .blend_valid     (blend_valid),
    .blend_first     (blend_first),
    .blend_last      (blend_last),
    .blend_frame_end (blend_frame_end),
    .blend_value     (blend_value),
    .blend_code      (blend_code),
    .hold_request    (output_hold),
    .frame_done      (output_done),
    .pix_out_valid   (pix_out_valid),
    .pix_out_ready   (pix_out_ready),
    .pix_out_luma    (pix_out_luma),
    .pix_out_gain    (pix_out_gain),
    .pix_out_first   (pix_out_first),
    .pix_out_last    (pix_out_last)
  );

endmodule
