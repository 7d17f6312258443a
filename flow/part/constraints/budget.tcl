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
