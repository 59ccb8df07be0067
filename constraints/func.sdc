# clocks
create_clock -name clk_core -period 8.70 [get_ports clk_core]
create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode keeps scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

proc interface_ports {direction patterns} {
  get_ports -filter "direction == $direction" $patterns
}

# vector port
set_input_delay {*}$core_outside -max 3.9 [interface_ports input vec_*]
set_input_delay {*}$core_outside -min 0.0 [interface_ports input vec_*]
set_output_delay {*}$core_outside -max 3.9 [interface_ports output vec_*]
set_output_delay {*}$core_outside -min 0.0 [interface_ports output vec_*]

# reference port
set_input_delay {*}$core_outside -max 4.3 [interface_ports input ref_*]
set_input_delay {*}$core_outside -min 0.0 [interface_ports input ref_*]
set_output_delay {*}$core_outside -max 4.3 [interface_ports output ref_*]
set_output_delay {*}$core_outside -min 0.0 [interface_ports output ref_*]

# pixel write port
set_input_delay {*}$core_outside -max 3.5 [interface_ports input pix_*]
set_input_delay {*}$core_outside -min 0.0 [interface_ports input pix_*]
set_output_delay {*}$core_outside -max 3.5 [interface_ports output pix_*]
set_output_delay {*}$core_outside -min 0.0 [interface_ports output pix_*]

# decoder handshake
set_input_delay {*}$core_outside -max 3.5 [get_ports start]
set_input_delay {*}$core_outside -min 0.0 [get_ports start]
set_output_delay {*}$core_outside -max 3.5 [get_ports done]
set_output_delay {*}$core_outside -min 0.0 [get_ports done]

# ahb-lite
set_input_delay {*}$fabric_outside -max 4.0 [interface_ports input h*]
set_input_delay {*}$fabric_outside -min 0.0 [interface_ports input h*]
set_output_delay {*}$fabric_outside -max 4.0 [interface_ports output h*]
set_output_delay {*}$fabric_outside -min 0.0 [interface_ports output h*]

# scan chains, chain 8 on clk_fabric
set_input_delay {*}$core_outside -max 3.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 3.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$fabric_outside -max 4.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max 4.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[8]}]

# the resets are asynchronous and enter through reset synchronizers, so each is
# bounded by one period of its own clock and has no hold check
set_max_delay -ignore_clock_latency 8.70 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# the clocks are asynchronous: handshakes cross through two-stage synchronizers and
# held words are stable while sampled, so each direction is bounded by one period
# of the capturing clock and has no hold check
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay -ignore_clock_latency 8.70 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
