# ---------------------------------------------------------------------------
# func.sdc
# Portolan-TMO top constraints, functional mode
# ---------------------------------------------------------------------------

set core_period   8.695
set fabric_period 7.518

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ===========================================================================
# Test controls
# ===========================================================================
# Scan enable and test mode are held low in functional operation, so the
# scan multiplexers pass functional data and the reset bypass is off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ===========================================================================
# Port environment
# ===========================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

set read_budget   3.4
set write_budget  3.0
set core_budget   [expr {0.40 * $core_period}]
set fabric_budget [expr {0.40 * $fabric_period}]

# ===========================================================================
# fabric_clk interfaces
# ===========================================================================
# Read streams, west edge
set read_inputs  [get_ports {rd*_axis_tdata* rd*_axis_tuser* rd*_axis_tlast rd*_axis_tvalid}]
set read_outputs [get_ports rd*_axis_tready]
set_input_delay  {*}$fabric_outside -max $read_budget $read_inputs
set_input_delay  {*}$fabric_outside -min 0.0          $read_inputs
set_output_delay {*}$fabric_outside -max $read_budget $read_outputs
set_output_delay {*}$fabric_outside -min 0.0          $read_outputs

# Write streams, east edge
set write_inputs  [get_ports wr*_axis_tready]
set write_outputs [get_ports {wr*_axis_tdata* wr*_axis_tuser wr*_axis_tlast wr*_axis_tvalid}]
set_input_delay  {*}$fabric_outside -max $write_budget $write_inputs
set_input_delay  {*}$fabric_outside -min 0.0           $write_inputs
set_output_delay {*}$fabric_outside -max $write_budget $write_outputs
set_output_delay {*}$fabric_outside -min 0.0           $write_outputs

# Scan chains 10 and 11 run through the fabric registers
set fabric_scan_in  [get_ports {scan_in[10] scan_in[11]}]
set fabric_scan_out [get_ports {scan_out[10] scan_out[11]}]
set_input_delay  {*}$fabric_outside -max $fabric_budget $fabric_scan_in
set_input_delay  {*}$fabric_outside -min 0.0            $fabric_scan_in
set_output_delay {*}$fabric_outside -max $fabric_budget $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0.0            $fabric_scan_out

# ===========================================================================
# core_clk interfaces
# ===========================================================================
# Status
set status_outputs [get_ports status_cfg_errors*]
set_output_delay {*}$core_outside -max $core_budget $status_outputs
set_output_delay {*}$core_outside -min 0.0          $status_outputs

# Scan chains 0 to 7 run through the engines, 8 and 9 through the top
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay  {*}$core_outside -max $core_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0.0          $core_scan_in
set_output_delay {*}$core_outside -max $core_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0          $core_scan_out

# Test controls
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -max $core_budget $test_inputs
set_input_delay  {*}$core_outside -min 0.0          $test_inputs

# ===========================================================================
# Asynchronous resets
# ===========================================================================
# The reset ports drive only the clears of synchronizer stages: the core
# port the first stage of the fabric side's request, the fabric port its own
# domain's synchronizer and the core logic's. Assertion is asynchronous to
# every clock, so each port's paths are bounded to one period of the clock
# of the flops that it clears. Release comes from a synchronizer's last
# stage and is timed from there.
set core_reset   [get_ports core_rst_n]
set fabric_reset [get_ports fabric_rst_n]

# Core reset assertion, asynchronous to every clock
set_max_delay $fabric_period -ignore_clock_latency -from $core_reset
# The stages after the first resolve a release at any time, so no removal check
set_false_path -hold -from $core_reset

# Fabric reset assertion, asynchronous to every clock. Its paths to the core
# logic's synchronizer are bounded by the same fabric period.
set_max_delay $fabric_period -ignore_clock_latency -from $fabric_reset
# The two stages resolve a release at any time, so no removal check
set_false_path -hold -from $fabric_reset

# ===========================================================================
# Clock crossings
# ===========================================================================
# The clocks are asynchronous. The only paths between them are the FIFO
# pointers and words, the fabric side's hold of the core logic reset and the
# core logic reset seen by the fabric side.
# Each is bounded to the fabric period, the shorter one, so that the bits of
# one Gray pointer value arrive within one cycle of either clock and a FIFO
# word is stable before its pointer has passed the synchronizer.
set crossing_bound $fabric_period

# fabric_clk to core_clk
# ---------------------------------------------------------------------------
set from [get_cells {u_ingress_fifo*.write_gray[*}]
set to   [get_cells u_ingress_fifo*.u_write_pointer_sync.stage1*]
# Ingress write pointer, Gray-coded, into its two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
# No hold check between asynchronous clocks
set_false_path -hold -from $from -to $to

set from [get_cells {u_egress_fifo*.read_gray[*}]
set to   [get_cells u_egress_fifo*.u_read_pointer_sync.stage1*]
# Egress read pointer, Gray-coded, into its two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
# No hold check between asynchronous clocks
set_false_path -hold -from $from -to $to

set from [get_cells u_ingress_fifo*.memory*]
set to   [get_cells {u_ingress_fifo*.read_control* u_ingress_fifo*.read_payload*}]
# Ingress words, read only after their write pointer has passed the synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
# No hold check between asynchronous clocks
set_false_path -hold -from $from -to $to

set from [get_cells core_hold_n*]
set to   [get_cells u_core_reset_sync.stage*]
# Hold of the core logic, into the clears of its reset synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
# The two stages resolve a release at any time, so no removal check
set_false_path -hold -from $from -to $to

# core_clk to fabric_clk
# ---------------------------------------------------------------------------
set from [get_cells {u_ingress_fifo*.read_gray[*}]
set to   [get_cells u_ingress_fifo*.u_read_pointer_sync.stage1*]
# Ingress read pointer, Gray-coded, into its two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
# No hold check between asynchronous clocks
set_false_path -hold -from $from -to $to

set from [get_cells {u_egress_fifo*.write_gray[*}]
set to   [get_cells u_egress_fifo*.u_write_pointer_sync.stage1*]
# Egress write pointer, Gray-coded, into its two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
# No hold check between asynchronous clocks
set_false_path -hold -from $from -to $to

set from [get_cells u_egress_fifo*.memory*]
set to   [get_cells {u_egress_fifo*.read_control* u_egress_fifo*.read_payload*}]
# Egress words, read only after their write pointer has passed the synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
# No hold check between asynchronous clocks
set_false_path -hold -from $from -to $to

set from [get_cells u_core_reset_sync.stage2*]
set to   [get_cells u_core_reset_to_fabric.stage1*]
# Core logic reset into the fabric's two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
# No hold check between asynchronous clocks
set_false_path -hold -from $from -to $to
