foreach name {VIEWS_LEVEL VIEWS_MODE VIEWS_ODB VIEWS_SDC VIEWS_SPEFS VIEWS_WORK VIEWS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
if {$level ni {lfsu_part lfsu_top}} { error "views: VIEWS_LEVEL is $level, neither lfsu_part nor lfsu_top" }

proc require {path} {
  if {![file readable $path]} { error "views: $path not found" }
  return $path
}

# liberty of every corner: kit cells, the partition's SRAMs or the partition's own view
set spefs $::env(VIEWS_SPEFS)
define_corners {*}[dict keys $spefs]
foreach corner [dict keys $spefs] {
  switch $corner {
    slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    typ { set cell_corner typ_1p20V_25C; set sram_corner typ_1p20V_25C }
    fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "views: corner $corner is none of slow, typ and fast" }
  }
  read_liberty -corner $corner [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
  if {$level eq "lfsu_part"} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
      read_liberty -corner $corner [require $kit/${sram}_$sram_corner.lib]
    }
  } else {
    read_liberty -corner $corner [require [string map [list CORNER $corner] $::env(VIEWS_PART_LIB)]]
  }
}
read_db [require $::env(VIEWS_ODB)]
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "views: $::env(VIEWS_ODB) holds [$block getName], not $level" }

# Sign-off's extraction of each corner. The layout is flat, and where its names hold a slash
# the extraction's divider is another character, at which the reader must split names.
dict for {corner spef} $spefs {
  set file [open [require $spef]]
  set divider /
  while {[gets $file line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $file
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# Every SDC command that the constraints call is counted, so that one which write_sdc leaves
# out stops the rule instead of going missing from the view.
set sdc_commands {
  create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_sense set_sense set_propagated_clock set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path group_path set_case_analysis
  set_logic_zero set_logic_one set_disable_timing set_timing_derate set_driving_cell set_drive
  set_input_transition set_load set_fanout_load set_max_fanout set_max_transition set_max_capacitance
  set_min_pulse_width set_data_check set_max_time_borrow set_ideal_network set_ideal_latency
  set_wire_load_model set_operating_conditions set_resistance set_logic_dc set_disable_inferred_clock_gating
  set_assigned_delay set_assigned_transition set_assigned_check set_pvt unset_case_analysis unset_clock_latency
  unset_input_delay unset_output_delay unset_timing_derate unset_propagated_clock remove_clock_groups
}
set called {}
proc count_call {command args} {
  dict incr ::called [lindex $command 0]
}
foreach command $sdc_commands {
  if {[info commands $command] ne ""} { trace add execution $command enter count_call }
}

# the routed tree is built, so the port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc [require $::env(VIEWS_SDC)]
foreach command $sdc_commands {
  if {[info commands $command] ne ""} { trace remove execution $command enter count_call }
}
set_propagated_clock [all_clocks]

set work $::env(VIEWS_WORK)
file mkdir $work
set raw $work/${level}_$mode.sdc
file delete $raw
write_sdc -no_timestamp -digits 6 $raw

# one command a line, write_sdc's comments left out
set file [open [require $raw]]
set text [read $file]
close $file
set commands {}
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend commands [regsub -all {\s+} $line " "]
}

# What the view may hold: plain commands, object queries and numbers. A variable, an expression,
# a path or a command outside this list stops the rule.
set kept {
  current_design create_clock create_generated_clock set_clock_groups set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing
  set_timing_derate set_driving_cell set_input_transition set_load set_max_fanout set_max_transition
  set_max_capacitance
}
set queries {list get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks current_design}
set written {}
foreach command $commands {
  set name [lindex [split $command " "] 0]
  if {$name ni $kept} { error "views: write_sdc wrote $name, which the view does not take: [string range $command 0 160]" }
  # names are braced, and yosys names may hold a dollar sign
  set bare [regsub -all {\{[^{}]*\}} $command {}]
  if {[regexp {[${};\\]|\mexpr\M|\msource\M} $bare] || [regexp {(^|[\s\{])/} $command] || [string first [pwd] $command] >= 0} {
    error "views: write_sdc wrote a line that is not plain SDC: $command"
  }
  foreach {match query} [regexp -all -inline {\[\s*([a-z_]+)} $bare] {
    if {$query ni $queries} { error "views: write_sdc wrote the query $query in: $command" }
  }
  dict incr written $name
}

# Every command that the constraints called must be in the view. An unset or a removal would
# leave only its result, which cannot be told from a command left out.
dict for {command count} $called {
  if {[string match unset_* $command] || [string match remove_* $command]} {
    error "views: the constraints call $command, which the view cannot show"
  }
  if {$command eq "set_operating_conditions"} {
    error "views: the constraints set operating conditions, which write_sdc leaves out"
  }
  if {![dict exists $written $command]} {
    error "views: the constraints call $command $count times, and write_sdc wrote none"
  }
}

# Every port delay counts from the mean clock arrival, so each one written must name its
# reference pin. write_sdc writes the pin that at_mean_arrival chose with the session's corners
# loaded (the timing corners, see scripts/views.mk).
set references {}
set delays 0
foreach command $commands {
  if {![regexp {^set_(input|output)_delay } $command]} continue
  incr delays
  if {![regexp {\-clock \[get_clocks \{?([^\s\}\]]+)\}?\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $command -> clock braced plain]} {
    error "views: a port delay without a reference pin: $command"
  }
  dict set references $clock $braced$plain 1
}
if {$delays == 0} { error "views: write_sdc wrote no port delay" }
set chosen {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  dict set chosen $clock $label 1
}
if {[lsort [dict keys $chosen]] ne [lsort [dict keys $references]]} {
  error "views: at_mean_arrival chose pins for [dict keys $chosen], and write_sdc wrote them for [dict keys $references]"
}
dict for {clock pins} $references {
  if {[dict keys $pins] ne [dict keys [dict get $chosen $clock]] || [dict size $pins] != 1} {
    error "views: $clock has the reference pins [dict keys $pins], and at_mean_arrival chose [dict keys [dict get $chosen $clock]]"
  }
  set pin [lindex [dict keys $pins] 0]
  if {[llength [get_pins -quiet $pin]] != 1} { error "views: reference pin $pin is not found in $level" }
  puts "views: $level $mode $clock reference pin $pin"
  lassign [::clock_arrival::measure $clock] name arrivals means
  set found 0
  dict for {sink corners} $arrivals {
    if {[sta::get_full_name $sink] ne $pin} continue
    set found 1
    dict for {corner time} $corners {
      puts [format "views: %s %s %s reference pin at %s: %.4f ns, %.1f ps from the mean of %.4f ns" $level $mode \
        $clock $corner [expr {$time * 1e9}] [expr {($time - [dict get $means $corner]) * 1e12}] \
        [expr {[dict get $means $corner] * 1e9}]]
    }
  }
  if {!$found} { error "views: reference pin $pin is no sink of $clock" }
}

# write_sdc gives every value in the session's units, which are the Liberty's, and writes
# neither those units nor the analysis type, which sign-off sets to on-chip variation
sta::with_output_to_variable units { report_units }
if {![regexp -line {^\s*time 1([a-z]+)$} $units -> time_unit] || ![regexp -line {^\s*capacitance 1([a-zA-Z]+)$} $units -> capacitance_unit]} {
  error "views: the session's time or capacitance unit is not a plain one: $units"
}
set out $::env(VIEWS_FILE)
set file [open $out.new w]
foreach command $commands {
  puts $file $command
  if {[string match current_design* $command]} {
    puts $file "set_units -time $time_unit -capacitance $capacitance_unit"
    puts $file "set_operating_conditions -analysis_type on_chip_variation"
  }
}
close $file
file rename -force $out.new $out
puts "views: $out, [llength $commands] commands, $delays port delays"
