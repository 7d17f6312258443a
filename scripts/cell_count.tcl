if {![info exists ::env(CELL_COUNT_ODB)] || ![file readable $::env(CELL_COUNT_ODB)]} {
  error "cell_count: CELL_COUNT_ODB is not set or not readable"
}
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {![file readable $liberty]} {
  error "cell_count: $liberty not found"
}
read_liberty $liberty
read_db $::env(CELL_COUNT_ODB)
set block [ord::get_db_block]
set design [$block getName]

# fill, decap, tap and antenna cells are left out
proc physical {master} {
  set name [$master getName]
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} { return "tap cells" }
  if {$type eq "CORE_ANTENNACELL" || $name eq "sg13g2_antennanp"} { return "antenna diodes" }
  if {$type eq "CORE_SPACER" || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    return "fill and decap"
  }
  return ""
}

# the function of a cell from its Liberty view
proc kind {master} {
  set cell [get_lib_cells -quiet [$master getName]]
  if {$cell eq ""} { error "cell_count: [$master getName] has no Liberty view" }
  set roles [lmap arcs [$cell timing_arc_sets] { $arcs role }]
  set inputs 0
  foreach pin [get_lib_pins -quiet [$master getName]/*] {
    if {[get_property $pin direction] eq "input"} { incr inputs }
  }
  if {"Reg Clk to Q" in $roles || "Latch En to Q" in $roles} {
    return [expr {[$cell test_cell] ne "NULL" ? "scan flop" : "flop"}]
  }
  # a clock gate has a setup check but no clock-to-output arc
  if {"setup" in $roles} { return "clock gate" }
  if {[string match sg13g2_dlygate* [$master getName]]} { return "delay cell" }
  if {[$cell is_buffer] || [$cell is_inverter]} { return "buffer" }
  if {$inputs == 0} { return "tie cell" }
  return "logic"
}

# the tree's dummy loads drive nothing, so a buffer counts to the tree by any pin on a clock net
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# count placed instances
set counts {}
set macros {}
set left_out {"fill and decap" 0 "tap cells" 0 "antenna diodes" 0}
set kinds {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[$master isBlock]} {
    dict incr macros [$master getName]
    continue
  }
  set group [physical $master]
  if {$group ne ""} {
    dict incr left_out $group
    continue
  }
  if {![dict exists $kinds $master]} {
    dict set kinds $master [kind $master]
  }
  set group [dict get $kinds $master]
  if {$group in {buffer "delay cell"} && [on_clock $inst]} {
    set group "clock buffer"
  }
  dict incr counts $group
}
if {$unplaced} {
  error "cell_count: $unplaced instances of $design are not placed"
}

proc count {group} {
  return [expr {[dict exists $::counts $group] ? [dict get $::counts $group] : 0}]
}

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
set flops [expr {[count flop] + [count "scan flop"]}]
puts "cell_count: $design, placed standard cells in $::env(CELL_COUNT_ODB)"
foreach {label value} [list \
    "buffers and inverters" [count buffer] \
    "clock buffers and inverters" [count "clock buffer"] \
    "clock gates" [count "clock gate"] \
    "flops and latches" "$flops ([count "scan flop"] scan)" \
    "delay cells" [count "delay cell"] \
    "tie cells" [count "tie cell"] \
    "logic" [count logic] \
    "total" $total] {
  puts [format "  %-28s %s" $label $value]
}
puts "  macros: [join [lmap {name number} $macros { string cat "$name $number" }] {, }]"
puts "  left out: [join [lmap {name number} $left_out { string cat "$name $number" }] {, }]"
puts "cell_count: $design total $total"
