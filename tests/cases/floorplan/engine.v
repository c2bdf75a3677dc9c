module stripe_engine(core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out, pix_in_valid, pix_in_first,
    pix_out_ready, frame_release);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input pix_in_valid;
  input pix_in_first;
  input pix_out_ready;
  input frame_release;
  wire valid_q;
  wire ready_q;
  sg13g2_dfrbpq_1 \u_input_stage.valid_q  (
    .Q(valid_q),
    .CLK(core_clk),
    .D(pix_in_valid),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbpq_1 \u_input_stage.first_q  (
    .Q(scan_out[0]),
    .CLK(core_clk),
    .D(pix_in_first),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbpq_1 \u_output_stage.ready_q  (
    .Q(ready_q),
    .CLK(core_clk),
    .D(pix_out_ready),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbpq_1 \u_output_stage.release_q  (
    .Q(scan_out[1]),
    .CLK(core_clk),
    .D(frame_release),
    .RESET_B(core_rst_n)
  );
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_line_buffer_l0.u_sram_even.u_macro  (
    .A_CLK(core_clk)
  );
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_line_buffer_l0.u_sram_odd.u_macro  (
    .A_CLK(core_clk)
  );
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_line_buffer_l1.u_sram.u_macro  (
    .A_CLK(core_clk)
  );
endmodule
