set corner $::env(CORNERS)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(PART_ODB)

# the clock port's driving cell would be counted into every arc of the model,
# so the views are written from the constraints without port drivers
set source [open $::env(PART_SDC)]
set constraints [open $::env(PART_ABSTRACT_DIR)/lfsu_part_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(PART_ABSTRACT_DIR)/lfsu_part_$corner.sdc

# a routed database is extracted with the kit's rules, and its capacitance
# spread over the corners as at timing sign-off
if {[info exists ::env(PART_ROUTED)] && $::env(PART_ROUTED)} {
  set spread [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $spread -gndc_factor $spread
  write_spef $::env(PART_ABSTRACT_DIR)/lfsu_part_$corner.spef
  read_spef $::env(PART_ABSTRACT_DIR)/lfsu_part_$corner.spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  if {[info exists ::env(PART_CLOCK_TREE)] && $::env(PART_CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
  }
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lfsu_part_$corner $::env(PART_ABSTRACT_DIR)/lfsu_part_$corner.lib

# write_timing_model leaves out the drivers' capacitance limits, so the top loaded a partition
# output with 0.35 pF against its buf_1's 0.30. Each output pin of the view gets its driver's limit.
set cell_library ""
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match *sg13g2_stdcell_* [file tail $lib]]} { set cell_library $lib }
}
if {$cell_library eq ""} { utl::error FLW 910 "no standard-cell Liberty among the $corner libraries" }
set file [open $cell_library]
set cell_text [read $file]
close $file
if {![regexp {default_max_capacitance\s*:\s*([0-9.]+)} $cell_text -> default_limit]} {
  utl::error FLW 911 "no default_max_capacitance in $cell_library"
}
proc driver_limit {cell} {
  upvar cell_text text default_limit default_limit
  set start [string first "cell ($cell)" $text]
  if {$start < 0} { utl::error FLW 912 "cell $cell not found in the standard-cell Liberty" }
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  if {$end < 0} { set end [string length $text] }
  if {[regexp {max_capacitance\s*:\s*([0-9.]+)} [string range $text $start $end] -> limit]} { return $limit }
  return $default_limit
}

set view_file $::env(PART_ABSTRACT_DIR)/lfsu_part_$corner.lib
set file [open $view_file]
set view [read $file]
close $file
set patched 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} { utl::error FLW 915 "no net named after the output $name" }
  set drivers [lmap pin [get_pins -quiet -of_objects $net] {
    expr {[get_property $pin direction] eq "output" ? $pin : [continue]}
  }]
  if {[llength $drivers] != 1} { utl::error FLW 913 "output $name has [llength $drivers] drivers" }
  set limit [driver_limit [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]]
  set pattern "pin(\"$name\") \{\n      direction : output;\n"
  set at [string first $pattern $view]
  if {$at < 0} { utl::error FLW 914 "pin $name not found in $view_file" }
  set insert [expr {$at + [string length $pattern]}]
  set view "[string range $view 0 [expr {$insert - 1}]]      max_capacitance : $limit;\n[string range $view $insert end]"
  incr patched
}
set file [open $view_file w]
puts -nonewline $file $view
close $file
puts "abstract: $patched output pins given their driver's capacitance limit"

if {$corner ne "slow"} {
  exit
}
set lef $::env(PART_ABSTRACT_DIR)/lfsu_part.lef
write_abstract_lef -bloat_occupied_layers $lef

# TopMetal1 carries only the supply pins, which the top reaches from
# TopMetal2, so its obstruction over them is dropped
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set file [open $lef w]
set in_obstruction 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq "TopMetal1"}]
  }
  if {!($in_obstruction && $skip)} {
    puts $file $line
  }
}
close $file
