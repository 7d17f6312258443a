# Setup ECO, first session: extract the routed top, repair setup at slow by sizing where it
# falls under the margin, and write the resized cells to an edit list. No database is
# written here (see eco_common.tcl).
source [file join [file dirname [info script]] eco_common.tcl]

eco_extract before
lassign [eco_worst_slacks] setup hold
set kit_setup [eco_kit_setup]
puts [format "eco before: setup slow %.3f ns, hold fast %.3f ns, setup with the kit's Liberty %.3f ns" \
  $setup $hold $kit_setup]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::eco_reports/5_4_eco_before.rpt
if {[eco_has_kit]} {
  report_checks -path_delay max -corner kit -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::eco_reports/5_4_eco_before_kit.rpt
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Sizing only, with the routed wires' extracted load: buffering would need global routes,
# which a session that starts from the routed database does not have (RSZ-0074), and pin
# swaps would change the connections that the next session replays.
# Sizing calls back into the global router, which crashes in swapMaster unless its
# incremental mode has been started.
if {min($setup, $kit_setup) < $::eco_setup_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::eco_setup_margin -sequence "sizeup" -verbose
}

set file [open $::eco_edits.new w]
set edits 0

# Hold at fast under the floor: a delay cell ahead of each such endpoint. The routed database
# can have a few (a scan_in port path read +0.004 ns at fast on one build), and sizing cannot
# add delay.
set hold_cell sg13g2_dlygate4sd1_1
set hold_pins {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::eco_hold_floor \
    -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    error "eco: hold under the floor at output port [get_full_name $pin], which the stage cannot mend"
  }
  dict set hold_pins [get_full_name $pin] [get_property $path slack]
}
dict for {pin slack} $hold_pins {
  puts $file [list hold $pin $hold_cell]
  puts [format "eco: hold %.3f ns at %s, a %s ahead of it" $slack $pin $hold_cell]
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
puts [format "eco repaired: %d edits; setup slow %.3f ns, hold fast %.3f ns, setup with the kit's Liberty %.3f ns on the old wires" \
  $edits $setup $hold [eco_kit_setup]]
