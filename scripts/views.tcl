foreach name {VIEWS_VIEW VIEWS_LEVEL VIEWS_ODB VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set view $::env(VIEWS_VIEW)
set level $::env(VIEWS_LEVEL)
if {$view ni {liberty lef}} { error "views: VIEWS_VIEW is $view, neither liberty nor lef" }
if {$level ni {lfsu_part lfsu_top}} { error "views: VIEWS_LEVEL is $level, neither lfsu_part nor lfsu_top" }

proc require {path} {
  if {![file readable $path]} { error "views: $path not found" }
  return $path
}

# abstract
if {$view eq "lef"} {
  read_db [require $::env(VIEWS_ODB)]
  set block [ord::get_db_block]
  if {[$block getName] ne $level} { error "views: $::env(VIEWS_ODB) holds [$block getName], not $level" }
  set lef $::env(VIEWS_OUT)/$level.lef
  file delete $lef
  write_abstract_lef -bloat_occupied_layers $lef

  set file [open [require $lef]]
  set text [read $file]
  close $file
  set written [regexp -all -line {^\s*PIN\s} $text]
  set ports [llength [$block getBTerms]]
  if {![regexp -line "^MACRO $level\$" $text] || $written != $ports} {
    error "views: $lef has $written pins of $ports, or no macro $level"
  }
  puts "views: $lef, $written pins"
  exit
}

# liberty: kit cells, the partition's SRAMs or the partition's own view, one corner a session
set corner $::env(VIEWS_CORNER)
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  typ { set cell_corner typ_1p20V_25C; set sram_corner typ_1p20V_25C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "views: corner $corner is none of slow, typ and fast" }
}
define_corners $corner
read_liberty -corner $corner [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
if {$level eq "lfsu_part"} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty -corner $corner [require $kit/${sram}_$sram_corner.lib]
  }
} else {
  read_liberty -corner $corner [require $::env(VIEWS_PART_LIB)]
}
read_db [require $::env(VIEWS_ODB)]
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "views: $::env(VIEWS_ODB) holds [$block getName], not $level" }

# The top's database carries the partition abstract that it was built with. The partition's LEF
# is read into a database of its own and must match it in size and pins.
if {$level eq "lfsu_top"} {
  set placed [[ord::get_db] findMaster lfsu_part]
  if {$placed eq "NULL"} { error "views: $::env(VIEWS_ODB) has no lfsu_part master" }
  set other [odb::dbDatabase_create]
  odb::read_lef $other [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  odb::read_lef $other [require $::env(VIEWS_PART_LEF)]
  set given [$other findMaster lfsu_part]
  if {$given eq "NULL"} { error "views: $::env(VIEWS_PART_LEF) has no lfsu_part macro" }
  set placed_pins [lsort [lmap pin [$placed getMTerms] { $pin getName }]]
  set given_pins [lsort [lmap pin [$given getMTerms] { $pin getName }]]
  if {[$placed getWidth] != [$given getWidth] || [$placed getHeight] != [$given getHeight] || $placed_pins ne $given_pins} {
    error "views: $::env(VIEWS_PART_LEF) differs from the lfsu_part abstract in $::env(VIEWS_ODB)"
  }
  odb::dbDatabase_destroy $other
}

# sign-off's extraction of this corner
read_spef [require $::env(VIEWS_SPEF)]

# A port's driving cell would be counted into every arc of the model, so the constraints are
# read from copies without set_driving_cell. Every file beside the mode's SDC is copied, since
# the partition's modes source the flow's SDC and budget from their own folder.
set sdc [require $::env(VIEWS_SDC)]
set copies $::env(VIEWS_WORK)/constraints
file mkdir $copies
foreach source [glob -directory [file dirname $sdc] *.sdc *.tcl] {
  set file [open $source]
  set lines [split [read $file] "\n"]
  close $file
  set file [open $copies/[file tail $source] w]
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      if {[string match {*\\} $line]} { error "views: set_driving_cell runs on past one line in $source" }
      continue
    }
    puts $file $line
  }
  close $file
}
# the routed tree is built, so the port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $copies/[file tail $sdc]
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency to every arc
set_clock_latency -source 0 [all_clocks]
set liberty $::env(VIEWS_OUT)/${level}_$corner.lib
file delete $liberty
write_timing_model -library_name ${level}_$corner -cell_name $level $liberty

set file [open [require $liberty]]
set text [read $file]
close $file
set arcs [regexp -all {timing\s*\(} $text]
if {![regexp "cell\\s*\\(\"?$level\"?\\)" $text] || $arcs == 0} {
  error "views: $liberty has no cell $level or no timing arcs"
}
puts "views: $liberty, $arcs timing groups"

# write_timing_model leaves out the drivers' capacitance limits, so an integrator's repair would
# not see them. Each output pin of the view gets the limit of the cell pin that drives it: a
# standard cell's from the kit's Liberty of this corner (its pin's own limit, else the library's
# default), a partition output's from the partition's view.
proc liberty_text {path} {
  set file [open [require $path]]
  set text [read $file]
  close $file
  return $text
}
set cell_text [liberty_text $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
if {![regexp {default_max_capacitance\s*:\s*([0-9.]+)} $cell_text -> default_limit]} {
  error "views: no default_max_capacitance in the standard-cell Liberty"
}
set part_text [expr {$level eq "lfsu_top" ? [liberty_text $::env(VIEWS_PART_LIB)] : ""}]

# the text of one cell's or one pin's group: from its opening line to the next group of its kind
proc group_text {text opening next} {
  set start [string first $opening $text]
  if {$start < 0} { return "" }
  set end [string first $next $text [expr {$start + [string length $opening]}]]
  if {$end < 0} { set end [string length $text] }
  return [string range $text $start $end]
}

proc driver_limit {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$master eq "lfsu_part"} {
    set group [group_text $::part_text "pin(\"$pin\")" "pin("]
    if {$group eq ""} { error "views: pin $pin not found in $::env(VIEWS_PART_LIB)" }
    if {![regexp {max_capacitance\s*:\s*([0-9.]+)} $group -> limit]} {
      error "views: partition output $pin has no max_capacitance in $::env(VIEWS_PART_LIB)"
    }
    return $limit
  }
  set cell [group_text $::cell_text "cell (\"$master\")" "\n  cell ("]
  if {$cell eq ""} { set cell [group_text $::cell_text "cell ($master)" "\n  cell ("] }
  if {$cell eq ""} { error "views: cell $master not found in the standard-cell Liberty" }
  set group [group_text $cell "pin (\"$pin\")" "pin ("]
  if {$group eq ""} { set group [group_text $cell "pin ($pin)" "pin ("] }
  if {$group eq ""} { error "views: pin $pin of $master not found in the standard-cell Liberty" }
  if {[regexp {max_capacitance\s*:\s*([0-9.]+)} $group -> limit]} { return $limit }
  return $::default_limit
}

set patched 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "views: output $name has no net" }
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1} { error "views: output $name has [llength $drivers] drivers" }
  set limit [driver_limit [lindex $drivers 0]]
  set pattern "pin(\"$name\") \{\n      direction : output;\n"
  set at [string first $pattern $text]
  if {$at < 0} { error "views: output pin $name not found in $liberty" }
  set insert [expr {$at + [string length $pattern]}]
  set text "[string range $text 0 [expr {$insert - 1}]]      max_capacitance : $limit;\n[string range $text $insert end]"
  incr patched
}
set outputs [llength [lmap bterm [$block getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]} }]]
if {$patched != $outputs} { error "views: $patched of $outputs outputs given a capacitance limit" }
set file [open $liberty w]
puts -nonewline $file $text
close $file
puts "views: $liberty, $patched output pins given their driver's capacitance limit"
