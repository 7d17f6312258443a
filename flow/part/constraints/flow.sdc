source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 8.5 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets: the top side keeps 5 ns of every period for setup; for hold, inputs may change
# part_hold_input_lead before the mean clock arrival and outputs hold part_hold_output_hold after it
# The flow reads a copy of this file from its results folder, so the budget file is looked for
# beside this file, under the partition's flow folder (PART_DIR), and from the project's root.
set budget_file ""
foreach candidate [list [file join [file dirname [info script]] budget.tcl] \
    [expr {[info exists ::env(PART_DIR)] ? "$::env(PART_DIR)/constraints/budget.tcl" : ""}] \
    flow/part/constraints/budget.tcl] {
  if {$candidate ne "" && [file readable $candidate]} { set budget_file $candidate; break }
}
if {$budget_file eq ""} { error "the partition's budget file flow/part/constraints/budget.tcl is not found" }
source $budget_file
set outside [at_mean_arrival clk]
set input_min [expr {-$part_hold_input_lead}]
set output_min [expr {-$part_hold_output_hold}]

# write bus
set write_bus [get_ports {pix_data[*] pix_valid pix_beat[*] pix_slot[*] pix_sof}]
set_input_delay {*}$outside -max 5.0 $write_bus
set_input_delay {*}$outside -min $input_min $write_bus

# row command
set row_command [get_ports {row_start row_index[*] row_sof row_page}]
set_input_delay {*}$outside -max 5.0 $row_command
set_input_delay {*}$outside -min $input_min $row_command

# lane
set lane_inputs [get_ports lane_hold]
set lane_outputs [get_ports {lane_data[*] lane_valid lane_sof lane_eol}]
set_input_delay {*}$outside -max 5.0 $lane_inputs
set_input_delay {*}$outside -min $input_min $lane_inputs
set_output_delay {*}$outside -max 5.0 $lane_outputs
set_output_delay {*}$outside -min $output_min $lane_outputs

# configuration
set config_inputs [get_ports {cfg_addr[*] cfg_wdata[*] cfg_write cfg_read}]
set config_outputs [get_ports {cfg_rdata[*] cfg_done}]
set_input_delay {*}$outside -max 5.0 $config_inputs
set_input_delay {*}$outside -min $input_min $config_inputs
set_output_delay {*}$outside -max 5.0 $config_outputs
set_output_delay {*}$outside -min $output_min $config_outputs

# test
# scan_in feeds only the first flop of a chain, while the top's scan port alone takes 4.25 ns
# of the period, so the top side gets 6.0 ns of it here.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 5.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max 6.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min $test_inputs
set_output_delay {*}$outside -max 5.0 $test_outputs
set_output_delay {*}$outside -min $output_min $test_outputs

# reset
set reset [get_ports rst_n]
set_input_delay {*}$outside -max 5.0 $reset
set_input_delay {*}$outside -min $input_min $reset

# rst_n is asserted asynchronously and released through the partition's own
# synchronizer, so its recovery and removal at the synchronizer carry no timing.
# The bound keeps the wire inside the 3.5 ns left of the period.
set_max_delay 8.5 -ignore_clock_latency -from $reset
set_false_path -hold -from $reset
