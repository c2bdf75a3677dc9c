# ---------------------------------------------------------------------------
# func.sdc
# Stripe engine constraints, functional mode
# ---------------------------------------------------------------------------

set period 8.695

# ===========================================================================
# Clock
# ===========================================================================
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ===========================================================================
# Test controls
# ===========================================================================
# Scan enable and test mode are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ===========================================================================
# Port environment
# ===========================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================
# Every output leaves a flop and every input reaches a flop through at most
# one gate.  Inside the engine such a path needs about 2 ns at the slow
# corner (clock to output 0.5, one gate 0.3, buffers and wire to the edge
# 0.9, setup and uncertainty 0.3), so the engine keeps 40% of the period
# (3.478 ns) and the top gets 60% (5.217 ns) for its wires and register
# slices.  Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget  [expr {0.60 * $period}]

# Reset, synchronized at the top
set_input_delay  {*}$outside -max $budget [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0.0     [get_ports core_rst_n]

# Pixel input stream
set_input_delay  {*}$outside -max $budget [get_ports {pix_in_valid pix_in_data[*] pix_in_first pix_in_last}]
set_input_delay  {*}$outside -min 0.0     [get_ports {pix_in_valid pix_in_data[*] pix_in_first pix_in_last}]
set_output_delay {*}$outside -max $budget [get_ports pix_in_ready]
set_output_delay {*}$outside -min 0.0     [get_ports pix_in_ready]

# Configuration bus
set_input_delay  {*}$outside -max $budget [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]

# Frame handshake
set_input_delay  {*}$outside -max $budget [get_ports frame_release]
set_input_delay  {*}$outside -min 0.0     [get_ports frame_release]
set_output_delay {*}$outside -max $budget [get_ports {frame_splat_done frame_out_done}]
set_output_delay {*}$outside -min 0.0     [get_ports {frame_splat_done frame_out_done}]

# Slice fetch
set_output_delay {*}$outside -max $budget [get_ports {slice_valid slice_cell[*]}]
set_output_delay {*}$outside -min 0.0     [get_ports {slice_valid slice_cell[*]}]
set_input_delay  {*}$outside -max $budget [get_ports {slice_credit slice_resp_valid slice_resp_cell[*] slice_resp_value[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {slice_credit slice_resp_valid slice_resp_cell[*] slice_resp_value[*]}]

# Splat updates
set_output_delay {*}$outside -max $budget [get_ports {splat_valid splat_cell[*] splat_sum[*] splat_count[*]}]
set_output_delay {*}$outside -min 0.0     [get_ports {splat_valid splat_cell[*] splat_sum[*] splat_count[*]}]
set_input_delay  {*}$outside -max $budget [get_ports splat_credit]
set_input_delay  {*}$outside -min 0.0     [get_ports splat_credit]

# Pixel output stream
set_output_delay {*}$outside -max $budget [get_ports {pix_out_valid pix_out_luma[*] pix_out_gain[*] pix_out_first pix_out_last}]
set_output_delay {*}$outside -min 0.0     [get_ports {pix_out_valid pix_out_luma[*] pix_out_gain[*] pix_out_first pix_out_last}]
set_input_delay  {*}$outside -max $budget [get_ports pix_out_ready]
set_input_delay  {*}$outside -min 0.0     [get_ports pix_out_ready]

# Stripe number, tied at the top
set_input_delay  {*}$outside -max $budget [get_ports stripe_id[*]]
set_input_delay  {*}$outside -min 0.0     [get_ports stripe_id[*]]

# Scan and test
set_input_delay  {*}$outside -max $budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0     [get_ports scan_out[*]]
