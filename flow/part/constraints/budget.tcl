# Hold budget at the partition's ports, read by the partition's constraints in both modes and by
# the cross-level checks (scripts/check_clock_skew.tcl, scripts/budget_report.tcl). The
# derivation is in the specification, section Sizes and margins, Hold budget at the partition ports.
#
# Inputs: the top's launching registers may be clocked up to this long before the partition's
# mean clock arrival, so a partition input may change this long before that arrival
# (set_input_delay -min of minus this value). The partition's own hold repair covers it.
set part_hold_input_lead 0.35
# Outputs: a partition output holds at least this long after the partition's mean clock arrival
# (set_output_delay -min of minus this value), which covers a top register clocked that much later.
set part_hold_output_hold 0.20

# Flow allowance on the output hold (read by flow/part/cts.tcl only, never by the constraints of
# sign-off or by the cross-level checks): the partition's hold repair holds its outputs this much
# longer than part_hold_output_hold. The partition's own sign-off times an output from its clock
# pin, with the constraints' 20 fF load and its driving cell on the clock. In flat timing of the
# release build the same scan_out[0] path changed 0.084 to 0.090 ns earlier against the budget:
# 0.044 ns of early derate on the top's 0.88 ns of tree up to the partition's clock pin at the
# fast corner, 0.010 ns from the real load (13 fF on the nearest receiver), and about 0.03 ns
# that was not split further (the clock's real slew at that pin against the constraints'
# driver, and the constraints' reference register against the budget report's mean of early
# and late arrivals, both bear on it; neither was measured alone). See the specification,
# section Sizes and margins, Hold budget at the partition ports.
set part_hold_output_flow_allowance 0.10
