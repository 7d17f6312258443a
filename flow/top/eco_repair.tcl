# Setup ECO, first session: extract the routed top, repair setup at slow by sizing where it
# falls under the margin, and write the resized cells to an edit list. No database is
# written here (see eco_common.tcl).
source [file join [file dirname [info script]] eco_common.tcl]

eco_extract before
lassign [eco_worst_slacks] setup hold
set kit_setup [eco_kit_setup]
puts [format "eco before: setup slow %.3f ns, hold fast %.3f ns, setup with the kit's Liberty %.3f ns, hold at fast with it %.3f ns" \
  $setup $hold $kit_setup [eco_kit_hold]]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::eco_reports/5_4_eco_before${::eco_suffix}.rpt
if {[eco_has_kit]} {
  report_checks -path_delay max -corner kit -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::eco_reports/5_4_eco_before_kit${::eco_suffix}.rpt
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
puts "eco: round $::eco_round on $::eco_design"

# Sizing only, with the routed wires' extracted load: buffering would need global routes,
# which a session that starts from the routed database does not have (RSZ-0074), and pin
# swaps would change the connections that the next session replays.
# Sizing calls back into the global router, which crashes in swapMaster unless its
# incremental mode has been started.
if {min($setup, $kit_setup) < $::eco_setup_margin} {
  global_route -start_incremental
  set ::eco_incremental 1
  repair_timing -setup -setup_margin $::eco_setup_margin -sequence "sizeup" -verbose
}

# Sizing can stop where upsizing a path's slowest gate alone loads its weak driver more than it
# gains: on the build of 31891d7 it stopped at -0.022 ns with the kit's Liberty on u_regs register
# reads (RSZ-0062), where a sg13g2_nand2b_1 drove 0.14 pF with 1.3 ns of slew. Given its next drive
# strength by hand (-0.038 ns), a second sizing pass then reached +0.124 ns. So, up to six times,
# the slowest gate on the worst path, at whichever of slow and kit is worse, gets its next drive
# strength and sizing runs again; a round is kept only where the worse of the two slacks rose,
# and otherwise every cell is set back and that gate is not tried again.
proc eco_min_setup {} {
  return [expr {min([lindex [eco_worst_slacks] 0], [eco_kit_setup])}]
}

proc eco_stronger {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive]} { return "" }
  set best ""
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {[regexp "^${base}_(\[0-9\]+)\$" $name -> strength] && $strength > $drive
        && ($best eq "" || $strength < [lindex $best 1])} {
      set best [list $name $strength]
    }
  }
  return [lindex $best 0]
}

proc eco_slowest_gate {tried} {
  set corner [expr {[eco_kit_setup] < [lindex [eco_worst_slacks] 0] ? "kit" : "slow"}]
  set path [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} { return "" }
  set best ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      set db_inst [sta::sta_to_db_inst $inst]
      if {$name ni $tried && ![$db_inst isDoNotTouch]
          && ![regexp {df|dll|dlh|lgcp|dlygate|antenna|tie} $master]
          && [eco_stronger $master] ne ""} {
        set delay [expr {$arrival - $previous}]
        if {$best eq "" || $delay > [lindex $best 1]} {
          set best [list $name $delay $master]
        }
      }
    }
    set previous $arrival
  }
  return $best
}

set tried {}
for {set kick 1} {$kick <= 6 && [eco_min_setup] < $::eco_setup_margin} {incr kick} {
  set gate [eco_slowest_gate $tried]
  if {$gate eq ""} {
    puts "eco: kick $kick: no gate on the worst path can be made stronger"
    break
  }
  lassign $gate name delay master
  lappend tried $name
  set start [eco_min_setup]
  set checkpoint {}
  foreach inst [$block getInsts] {
    dict set checkpoint [$inst getName] [[$inst getMaster] getName]
  }
  if {![info exists ::eco_incremental]} {
    global_route -start_incremental
    set ::eco_incremental 1
  }
  set stronger [eco_stronger $master]
  replace_cell [get_cells $name] $stronger
  repair_timing -setup -setup_margin $::eco_setup_margin -sequence "sizeup" -verbose
  set end [eco_min_setup]
  if {$end > $start + 0.001} {
    puts [format "eco: kick %d: %s %s -> %s (%.3f ns on the worst path), worse setup %.3f -> %.3f ns, kept" \
      $kick $name $master $stronger $delay $start $end]
  } else {
    set restored 0
    foreach inst [$block getInsts] {
      set was [dict get $checkpoint [$inst getName]]
      if {[[$inst getMaster] getName] ne $was} {
        replace_cell [get_cells [$inst getName]] $was
        incr restored
      }
    }
    puts [format "eco: kick %d: %s %s -> %s, worse setup %.3f -> %.3f ns, set back (%d cells)" \
      $kick $name $master $stronger $start $end $restored]
  }
}

set file [open $::eco_edits.new w]
set edits 0

# Hold at fast under the floor: a delay cell ahead of each such endpoint. The routed database
# can have a few (a scan_in port path read +0.004 ns at fast on one build), and sizing cannot
# add delay. The floor holds at the fast corner with the kit's Liberty too (eco_hold_corners),
# and an endpoint under it at both gets one cell, named with its worse slack.
set hold_cell sg13g2_dlygate4sd1_1
set hold_pins {}
foreach corner [eco_hold_corners] {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::eco_hold_floor \
      -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      error "eco: hold under the floor at output port [get_full_name $pin] at $corner, which the stage cannot mend"
    }
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $hold_pins $name] || $slack < [lindex [dict get $hold_pins $name] 0]} {
      dict set hold_pins $name [list $slack $corner]
    }
  }
}
dict for {pin worst} $hold_pins {
  lassign $worst slack corner
  puts $file [list hold $pin $hold_cell]
  puts [format "eco: hold %.3f ns at %s at %s, a %s ahead of it" $slack $pin $corner $hold_cell]
  incr edits
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: the repair added $name, which the edit list cannot carry"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters $name]} {
    puts $file [list resize $name $master]
    incr edits
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: the repair removed cells, which the edit list cannot carry"
}
close $file
file rename -force $::eco_edits.new $::eco_edits
lassign [eco_worst_slacks] setup hold
puts [format "eco repaired: %d edits; setup slow %.3f ns, hold fast %.3f ns, setup with the kit's Liberty %.3f ns, hold at fast with it %.3f ns on the old wires" \
  $edits $setup $hold [eco_kit_setup] [eco_kit_hold]]
