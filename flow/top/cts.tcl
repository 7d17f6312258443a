# Clock gates first go to the nearest leaf of their region's tree, before wires are repaired.
source $::env(TOP_FLOW_DIR)/clock_gates.tcl

# The tree builder leaves the root net from the port to the three region drivers unbuffered,
# 3 mm to the columns.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 400
detailed_placement

# The root buffer of a gated branch can drive up to 16 leaf buffers, over the kit's fanout limit
# of 8. Its loads are split by location among copies of it.
set block [ord::get_db_block]
set copies 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf|clock_)} [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[llength $loads] <= 8} continue
  set located [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[[$iterm getInst] getLocation]}]]
  set count [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($count)))}]
  for {set part 1} {$part < $count} {incr part} {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$part"]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "[$net getName]_part$part"]
    $branch setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $branch
    foreach entry [lrange $located [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $branch
    }
    incr copies
  }
}
puts "clock buffers over the fanout limit: $copies copies added"
detailed_placement

source $::env(TOP_FLOW_DIR)/clock_balance.tcl
detailed_placement

# Port budgets count from the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement

source $::env(TOP_FLOW_DIR)/hold_mend.tcl
set ::hold_mend_parasitics -placement
mend_hold cts
check_placement -verbose
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts [format "cts %s %s: wns %s tns %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::format_time [sta::worst_slack_scene $scene $side] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 3]]
  }
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/4_cts_hold.rpt

# insertion at the top's registers and at the partition clock pins
set lines {}
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set spread {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners { dict lappend spread $corner $time }
  }
  dict for {corner times} $spread {
    lappend lines [format "%s %s registers %d: mean %.3f min %.3f max %.3f ns" $clock $corner [llength $times] \
      [expr {[dict get $means $corner] * 1e9}] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
  }
}
foreach pin [get_pins u_part*/clk] {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $corners {
      lappend lines [format "%s %s %s pin: %.3f ns" [get_full_name $pin] $clock $corner [expr {$time * 1e9}]]
    }
  }
}
set file [open $reports/4_cts_insertion.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
