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
# The port delays and loads are left out too, since write_timing_model sets them aside and the
# arcs are timed again below with delays and loads of their own. An input delay with a
# reference pin can't be unset (see the sign-off SDC procedures), and a smaller set_load after
# the constraints' own was not seen by the delay calculation.
set sdc [require $::env(VIEWS_SDC)]
set copies $::env(VIEWS_WORK)/constraints
file mkdir $copies
foreach source [glob -directory [file dirname $sdc] *.sdc *.tcl] {
  set file [open $source]
  set lines [split [read $file] "\n"]
  close $file
  set file [open $copies/[file tail $source] w]
  foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_load)\s} $line -> command]} {
      if {[string match {*\\} $line]} { error "views: $command runs on past one line in $source" }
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
# the view is written in place only once it is complete, so that a failed run leaves none
set liberty $::env(VIEWS_OUT)/${level}_$corner.lib
set raw $::env(VIEWS_WORK)/${level}_$corner.written.lib
file delete $liberty $raw
write_timing_model -library_name ${level}_$corner -cell_name $level $raw

set file [open [require $raw]]
set text [read $file]
close $file
set arcs [regexp -all {timing\s*\(} $text]
if {![regexp "cell\\s*\\(\"?$level\"?\\)" $text] || $arcs == 0} {
  error "views: $liberty has no cell $level or no timing arcs"
}
puts "views: $liberty, $arcs timing groups"

# write_timing_model times the level without derates, with an ideal edge at every input and
# its output delays lumped onto the driver, one late figure a pin. Its arcs are timed again
# here in the same session and its tables replaced, so that the view is no more optimistic
# than the level timed flat with the constraints' derates.
source [file join [file dirname [info script]] views_liberty.tcl]
sta::set_delay_calc_incremental_tolerance 0.0
set arcs [liberty_arcs $text]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]

# slews of the clock and data pins at which every arc is timed
set clock_slews {0.0 0.05 0.1 0.2 0.4 0.8}
set data_slews {0.0 0.05 0.1 0.2 0.4 0.8}

# The slews are made by real drivers, since a ramp at the pin moves the first stage behind it
# more than a driver's waveform of the same slew does (0.093 against 0.080 ns for 0.2 ns at
# the partition's clock pin at slow). Each driver's own delay is taken out again, as the
# arrival at the port's first load less that with an ideal edge. That leaves the driver's
# wire delay to the load uncertain by at most the ideal one, which is added where it would
# otherwise make the view optimistic: the clock pin's for setup and the launch at fast, the
# data pin's for hold.
set drivers {{sg13g2_buf_16 0.0} {sg13g2_buf_4 0.0} {sg13g2_buf_1 0.0} {sg13g2_buf_1 0.02}
  {sg13g2_buf_1 0.05} {sg13g2_buf_1 0.12} {sg13g2_buf_1 0.3}}

# The integrator is expected to time the view with the same 5% derates, which scale its
# delay arcs but never its checks. The delay arcs are left without derates, and each constraint takes
# in the derates of the paths behind it.
set derate_file $::env(VIEWS_WORK)/derates.sdc
write_sdc $derate_file
set file [open $derate_file]
set derates [regexp -all -inline -line {^set_timing_derate .*} [read $file]]
close $file
if {[llength $derates] == 0} { error "views: the constraints set no timing derate" }

# Inputs: one constraint table a check, over the data and the clock pin's slews. Each entry
# is the view's own figure moved by the change in slack from its own conditions (no derate,
# ideal edges) to those of the entry (the constraints' derates, a driver at the pin), less
# the driver's delay. The two slews act on separate paths, so each is swept with the other
# held and their shifts add.
set checks {}
set clock_of_input {}
foreach arc $arcs {
  if {[dict get $arc type] ni {setup_rising hold_rising}} continue
  set pin [dict get $arc pin]
  set clock [clock_of_port [dict get $arc related]]
  if {[dict exists $clock_of_input $pin] && [dict get $clock_of_input $pin] ne $clock} {
    error "views: $pin has constraints to two clocks, which this view does not time apart"
  }
  dict set clock_of_input $pin $clock
  lappend checks $arc
}
dict for {pin clock} $clock_of_input { set_input_delay 0 -clock $clock [get_ports $pin] }
set clock_rise_port [dict create]
set points [list [list nominal {} {}] [list derated {} {}]]
foreach driver $drivers { lappend points [list derated $driver {}] }
foreach driver $drivers { lappend points [list derated [lindex $drivers end] $driver] }
set constrained {}
set clock_reference {}
foreach point $points {
  lassign $point derating data_driver clock_driver
  unset_timing_derate
  if {$derating eq "derated"} { foreach line $derates { eval $line } }
  if {$data_driver ne ""} { drive $data_inputs $data_driver }
  if {$clock_driver ne ""} { drive [get_ports $clock_ports] $clock_driver }
  if {$derating eq "nominal"} {
    foreach port $clock_ports { foreach side {min max} { dict set clock_reference $port $side [load_time $port rise $side] } }
  }
  foreach arc $checks {
    set pin [dict get $arc pin]
    set clock_port [dict get $arc related]
    set setup [string match setup* [dict get $arc type]]
    set side [expr {$setup ? "max" : "min"}]
    set clock_side [expr {$setup ? "min" : "max"}]
    set clock_time [load_time $clock_port rise $clock_side]
    set clock_slew [get_property [get_ports $clock_port] slew_${clock_side}_rise]
    foreach rf {rise fall} {
      if {![dict exists [dict get $arc tables] ${rf}_constraint]} continue
      set slack [get_property [get_ports $pin] slack_${side}_$rf]
      if {![string is double -strict $slack]} { error "views: no $side path from $pin ($rf) to [dict get $clock_of_input $pin]" }
      dict lappend constrained [list $pin [dict get $arc type] $rf] \
        [list $slack [load_time $pin $rf $side] $clock_time [get_property [get_ports $pin] slew_${side}_$rf] $clock_slew]
    }
  }
}
unset_timing_derate
foreach line $derates { eval $line }

# Outputs: one delay and slew table a clock edge, over the clock pin's slew and the load
# at the port, from the clock pin. A table carries the late arrival at slow and typical and
# the early one at fast, where sign-off times hold, since one Liberty arc has a single delay
# for both checks. The clock pin's slew moves only the launch, so the load is swept with the
# strongest clock driver, the clock driver with the first load, and the two shifts add.
set output_side [expr {$corner eq "fast" ? "min" : "max"}]
set output_bound [expr {$output_side eq "max" ? "upper" : "lower"}]
unset_timing_derate
set_load 0 $data_inputs
set outputs {}
foreach arc $arcs {
  if {[dict get $arc type] ni {rising_edge falling_edge}} continue
  if {[dict get $arc type] ne "rising_edge"} { error "views: [dict get $arc pin] is launched on a falling clock edge" }
  set index [lindex [dict get [dict get $arc tables] cell_rise] 0]
  if {[llength $index] < 2} { error "views: output [dict get $arc pin] has a load index of [llength $index] points" }
  dict set outputs [dict get $arc pin] [concat $index [middles $index]]
}
set load_count [llength [lindex [dict values $outputs] 0]]
set points {}
for {set load 0} {$load < $load_count} {incr load} { lappend points [list [lindex $drivers 0] $load] }
foreach driver [lrange $drivers 1 end] { lappend points [list $driver 0] }
set measured {}
foreach point $points {
  lassign $point driver load
  drive [get_ports $clock_ports] $driver
  dict for {pin loads} $outputs {
    if {[llength $loads] != $load_count} { error "views: output $pin has a load index of another length" }
    set_load [lindex $loads $load] [get_ports $pin]
  }
  foreach arc $arcs {
    if {[dict get $arc type] ne "rising_edge"} continue
    set pin [dict get $arc pin]
    set clock_port [dict get $arc related]
    set clock [clock_of_port $clock_port]
    set clock_time [load_time $clock_port rise $output_side]
    if {$output_side eq "max"} { set clock_time [expr {$clock_time - [dict get $clock_reference $clock_port max]}] }
    set clock_slew [get_property [get_ports $clock_port] slew_${output_side}_rise]
    foreach rf {rise fall} {
      set value [port_arrival $pin $rf $clock rise $output_side]
      if {$value eq ""} { error "views: no $output_side arrival at $pin ($rf) from $clock" }
      lassign $value time slew
      dict lappend measured [list $pin $rf] [list [expr {$time - $clock_time}] $slew $clock_slew]
    }
  }
}
set file [open $::env(VIEWS_WORK)/characterization.txt w]
dict for {key values} $constrained { puts $file "input $key $values" }
dict for {key values} $measured { puts $file "output $key $values" }
close $file

# every timing group of the view is rewritten or kept as written, from the end of the text
# Timed in the level's own session, the arcs still read up to 0.008 ns optimistic against flat
# timing of the engine (the slews and loads at a partition's pins inside the top differ from the
# session's drivers), so every constraint and delay carries a guard band toward pessimism.
set views_guard 0.015

set constraint_index [format {index_1("%s");%s          index_2("%s");} \
  [join [lmap value $data_slews { format %.5f $value }] ", "] "\n" [join [lmap value $clock_slews { format %.5f $value }] ", "]]
set rewritten 0
foreach arc [lreverse $arcs] {
  set pin [dict get $arc pin]
  set type [dict get $arc type]
  set related [dict get $arc related]
  set tables [dict get $arc tables]
  set group "timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n"
  switch -glob $type {
    *_clock_tree_path continue
    setup_rising - hold_rising {
      foreach rf {rise fall} {
        if {![dict exists $tables ${rf}_constraint]} continue
        set written [lindex [dict get $tables ${rf}_constraint] 1]
        set entries [dict get $constrained [list $pin $type $rf]]
        set count [llength $drivers]
        lassign [lindex $entries 0] nominal
        lassign [lindex $entries 1] - data_ideal clock_ideal
        set sign [expr {$type eq "setup_rising" ? 1 : -1}]
        set values [lmap entry $entries {
          lassign $entry slack data_time clock_time
          expr {$written + $nominal - $slack + $sign * (($clock_time - $clock_ideal) - ($data_time - $data_ideal))}
        }]
        set values [lreplace $values 0 0 $written]
        set guarded [expr {$sign > 0 ? $count + 2 : 2}]
        set guard [expr {$sign > 0 ? $clock_ideal : $data_ideal}]
        for {set at $guarded} {$at < [llength $values]} {incr at} {
          lset values $at [expr {[lindex $values $at] + $guard}]
        }
        set entries [lmap entry $entries { lrange $entry 2 end }]
        set by_data [lmap entry [lrange $entries 1 [expr {$count + 1}]] value [lrange $values 1 [expr {$count + 1}]] {
          list [lindex $entry 1] $value
        }]
        set by_clock [lmap entry [lrange $entries [expr {$count + 1}] end] value [lrange $values [expr {$count + 1}] end] {
          list [lindex $entry 2] $value
        }]
        set reference [lindex $values [expr {$count + 1}]]
        set rows [lmap data_slew $data_slews {
          set data [interpolate $by_data $data_slew]
          lmap clock_slew $clock_slews { expr {$data + [interpolate $by_clock $clock_slew] - $reference + $views_guard} }
        }]
        append group "        ${rf}_constraint(slew_constraint) \{\n          $constraint_index\n"
        append group "          values([liberty_values $rows]);\n        \}\n"
      }
    }
    rising_edge {
      foreach rf {rise fall} {
        set template ""
        regexp "cell_$rf\\((\\w+)\\)" [string range $text [dict get $arc start] [dict get $arc end]] -> template
        set index [lindex [dict get $tables cell_$rf] 0]
        set entries [dict get $measured [list $pin $rf]]
        set load_count [llength $index]
        set built {}
        foreach column {0 1} {
          set by_load [lmap entry [lrange $entries 0 [expr {2 * $load_count - 2}]] { lindex $entry $column }]
          set by_load [bounded [lrange $by_load 0 [expr {$load_count - 1}]] [lrange $by_load $load_count end] $output_bound]
          set by_clock [lmap entry [concat [list [lindex $entries 0]] [lrange $entries [expr {2 * $load_count - 1}] end]] {
            list [lindex $entry 2] [lindex $entry $column]
          }]
          set origin [lindex $entries 0 $column]
          lappend built [lmap clock_slew $clock_slews {
            set shift [expr {[interpolate $by_clock $clock_slew] - $origin}]
            lmap value $by_load { expr {$value + $shift} }
          }]
        }
        lassign $built delays slews
        set toward [expr {$corner eq "fast" ? -$views_guard : $views_guard}]
        set delays [lmap row $delays { lmap value $row { expr {$value + $toward} } }]
        set axes [format {index_1("%s");%s          index_2("%s");} \
          [join [lmap value $clock_slews { format %.5f $value }] ", "] "\n" [join $index ", "]]
        append group "        cell_$rf\($template\) \{\n          $axes\n          values([liberty_values $delays]);\n        \}\n"
        append group "        ${rf}_transition\($template\) \{\n          $axes\n          values([liberty_values $slews]);\n        \}\n"
      }
    }
    default { error "views: $pin has a $type arc, which this view does not rewrite" }
  }
  append group "      \}"
  set text [string replace $text [dict get $arc start] [dict get $arc end] $group]
  incr rewritten
}

# table templates: the load axis of each output's driver gains the clock pin's slew, and the
# constraints get their own
set templates [regexp -all -inline {lu_table_template\((\w+)\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\(([^\)]*)\);\s*\}} $text]
foreach {whole name index} $templates {
  set table [format "lu_table_template(%s) \{\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n    index_1(\"%s\");\n    index_2(%s);\n  \}" \
    $name [join [lmap value $clock_slews { format %.5f $value }] ", "] $index]
  set text [string map [list $whole $table] $text]
}
set at [string first "  cell (" $text]
if {$at < 0} { error "views: no cell group in $liberty" }
set table [format "  lu_table_template(slew_constraint) \{\n    variable_1 : constrained_pin_transition;\n    variable_2 : related_pin_transition;\n    %s\n  \}\n\n" \
  [string map {"          " "    "} $constraint_index]]
set text "[string range $text 0 [expr {$at - 1}]]$table[string range $text $at end]"
puts "views: $liberty, $rewritten timing groups timed again with derates, [llength $data_slews] data and [llength $clock_slews] clock slews"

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
