source /opt/signoff/sdc.tcl

# clk as the shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan shift: reset bypassed and every scan flop on its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port 10 ns of the shift period, rst_n included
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
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $inputs

# hold budget as in func; rst_n is held during shift and keeps no lead, since its
# removal at the reset synchronizer is timed in this mode
set data_inputs [lsearch -all -inline -not -exact [get_ports $inputs] [get_ports rst_n]]
set_input_delay {*}$outside -min [expr {-$part_hold_input_lead}] $data_inputs
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min [expr {-$part_hold_output_hold}] [all_outputs]
