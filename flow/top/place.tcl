# Buffer-tree nets across the partition cluster are taken apart first (crossings.tcl), and the
# loads that moved are repaired, which may buffer again.
source $::env(TOP_FLOW_DIR)/crossings.tcl
crossing_mend place
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
crossing_mend repair
detailed_placement

# Setup repair before the tree, so that the placed slack counts sized repeaters on the long
# station and lane nets. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/3_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/3_place_hold.rpt

# first to last station of each partition, the longest flat wire of the top
set stations $reports/3_place_stations.rpt
close [open $stations w]
foreach q {0 1 2 3} {
  set first [get_cells -filter "full_name =~ u_bcast.g_part?$q?.first_*" *]
  set last [get_cells -filter "full_name =~ u_bcast.g_part?$q?.last_*" *]
  report_checks -from $first -to $last -fields {slew cap fanout} -digits 3 >> $stations
}

# own cells, and those left when buffers and ties are not counted
set cells 0
set logic 0
set area 0.0
set logic_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {![regexp {^sg13g2_(buf|tiehi|tielo)} [$master getName]]} {
    incr logic
    set logic_area [expr {$logic_area + $cell_area}]
  }
}
puts [format "top cells: %d (%.0f um2), without buffers and ties %d (%.0f um2)" $cells $area $logic $logic_area]

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { utl::error FLW 904 "$net grid is not connected" }
}
