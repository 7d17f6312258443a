# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(PART_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean of the early and late rising clock arrival at a pin, in ns
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [string match "*(clock prop)*" $tag]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 920 "no clock arrival at $pin"
  }
  return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [$iterm getName]
      }
    }
  }
  return $pins
}

proc report_insertion {label} {
  foreach corner {slow fast} {
    set registers [mean_clock_arrival clk $corner]
    set srams {}
    foreach pin [sram_clock_pins] {
      lappend srams [format %.3f [clock_arrival $pin $corner]]
    }
    puts [format "clock insertion %s, %s: registers %.3f ns (mean), SRAM clock pins %s ns" \
      $label $corner $registers [join [lsort -real -unique $srams] " "]]
  }
}

report_insertion "as built"

# The tree builder pads each SRAM clock with delay buffers until it matches
# the registers. Those buffers are taken out again from the SRAM end until
# the SRAM clock pins lead the register mean by PART_SRAM_CLOCK_LEAD at the
# slow corner, which helps the SRAM read paths and the SRAM input hold.
set target [expr {[mean_clock_arrival clk slow] - $::env(PART_SRAM_CLOCK_LEAD)}]
set block [ord::get_db_block]
set removed 0
foreach pin [sram_clock_pins] {
  while 1 {
    set net [[$block findITerm $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]]} {
      break
    }
    set arrival [clock_arrival $pin slow]
    set stage [expr {$arrival - [clock_arrival [[$buffer findITerm A] getName] slow]}]
    if {$arrival - $target < $stage / 2} {
      break
    }
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    incr removed
  }
}
puts "SRAM clock lead: $removed padding buffers removed, target [format %.3f $target] ns at slow"
report_insertion "after the SRAM lead"

# The tree builder can leave a buffer with more branches than the kit's
# fanout limit of 8. Such a buffer gets a twin at its place, which takes the
# eastern half of its loads.
set twins 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] <= 8} {
      continue
    }
    set located [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[[$iterm getInst] getLocation]}]]
    set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[[$output getNet] getName]_twin"]
    $net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $net
    foreach item [lrange $located [expr {[llength $located] / 2}] end] {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr twins
    set changed 1
  }
}
estimate_parasitics -placement
puts "clock fanout: $twins tree buffers split"

# setup and hold at both corners; the outputs' hold is repaired against the promise plus the
# flow allowance (flow/part/constraints/budget.tcl), then set back to the promise
source $::env(PART_DIR)/constraints/budget.tcl
set outputs [get_ports -filter "direction == output"]
set_output_delay {*}[at_mean_arrival clk] -min \
  [expr {-($part_hold_output_hold + $part_hold_output_flow_allowance)}] $outputs
puts [format "output hold: repaired %.2f ns past the mean clock arrival, %.2f ns more than the budget" \
  [expr {$part_hold_output_hold + $part_hold_output_flow_allowance}] $part_hold_output_flow_allowance]
repair_timing_helper
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$part_hold_output_hold}] $outputs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_cts_summary.rpt w]
foreach corner {slow fast} {
  puts $report [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  puts $report [format "%s: registers %.3f ns (mean), SRAM clock pins %s" $corner [mean_clock_arrival clk $corner] \
    [join [lmap pin [sram_clock_pins] {format "%s %.3f" $pin [clock_arrival $pin $corner]}] ", "]]
}
close $report
set file [open $::env(REPORTS_DIR)/4_cts_summary.rpt]
puts [read $file]
close $file
