# Setup ECO, second session: apply the edit list to the routed database, legalize the
# resized cells with every other cell locked, route again the nets on the pins of changed or
# moved cells, fill, and write 5_route.odb.
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]
set file [open $::eco_edits]
set lines [split [string trim [read $file]] "\n"]
close $file

set lines [lsearch -all -inline -not -regexp $lines {^\s*#}]
if {[string trim [join $lines ""]] eq ""} {
  puts "eco: no edits, the routed database is kept as it is"
  orfs_write_db $::eco_results/5_route.odb
  exit
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental
set changed {}
foreach line $lines {
  if {$line eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 0] ni {resize hold drive}} {
    error "eco: edit not understood: $line"
  }
  lassign $line verb name master_name
  # hold: a delay cell ahead of a load pin, at the load; drive: a buffer behind a driver's output
  # pin, at the driver, that takes over every load of its net
  if {$verb in {hold drive}} {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "eco: edit names a pin that the design does not hold: $line"
    }
    set count [dict size $changed]
    if {$verb eq "hold"} {
      set loads $pin
      set buffer eco_hold_$count
      set buffer_net eco_hold_net_$count
    } else {
      if {[get_property $pin direction] ne "output"} {
        error "eco: a drive edit names a pin that is no output: $line"
      }
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {![llength $loads]} {
        error "eco: the net of $name has no loads: $line"
      }
      set buffer eco_drive_$count
      set buffer_net eco_drive_net_$count
    }
    set at [sta::sta_to_db_inst [$pin instance]]
    lassign [$at getLocation] x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master_name] 0] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name $buffer_net
    # insert_buffer may append a number to the names given, so the new cell is found by
    # comparison with the cells before
    set added {}
    foreach inst [$block getInsts] {
      set cell [$inst getName]
      if {![dict exists $before $cell] && ![dict exists $changed $cell]} {
        lappend added $cell
      }
    }
    if {[llength $added] != 1} {
      error "eco: insert_buffer added [llength $added] cells for: $line"
    }
    puts "eco: [lindex $added 0] ahead of $name"
    dict set changed [lindex $added 0] new
    continue
  }
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: edit names what the database does not hold: $line"
  }
  $inst swapMaster $master
  dict set changed $name resized
}

set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $changed $name]} {
    if {[$inst getLocation] eq [dict get $before $name]} {
      continue
    }
    dict set changed $name moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set counts {}
dict for {name state} $changed {
  dict incr counts $state
}
puts "eco: cells $counts; [dict size $nets] nets routed again"
global_route -end_incremental

set drt_args [list -output_drc $::eco_reports/5_4_eco_drc${::eco_suffix}.rpt -output_maze $::eco_results/maze_eco${::eco_suffix}.log -verbose 1]
detailed_route {*}$drt_args
set violations [detailed_route_num_drvs]
puts "eco: detailed route ends with $violations violations"

# Antennas. A diode does not always help: on the west column's clock leaf net
# clknet_4_14__leaf_clk_west_regs six diodes beside the sink left Metal2 at a ratio of 210
# (limit 200), since the router joined them through Metal3. A long run on one layer is
# what breaks the rule, so each guide of a violating net that spans more than two GCells
# on Metal2 (vertical) or Metal3 (horizontal) moves two layers up, to Metal4 or Metal5,
# with guides on the layers between at both ends, and the net is routed again. Rerouting
# can disturb a neighbour, so this repeats up to three rounds.
proc eco_antenna_nets {report} {
  set count [check_antennas -report_file $report]
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {line name} [regexp -all -inline -line {^Net: (\S+)} $text] {
    dict set names $name 1
  }
  if {$count > 0 && [dict size $names] == 0} {
    error "eco: $count antenna violations, but no net named in $report"
  }
  return [dict keys $names]
}

proc eco_hop_guides {net} {
  set tech [ord::get_db_tech]
  set gcell [ord::microns_to_dbu 7.2]
  set moved 0
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$layer eq "Metal2" && $y1 - $y0 > 2 * $gcell} {
      set ends [list $x0 $y0 $x1 [expr {$y0 + $gcell}] $x0 [expr {$y1 - $gcell}] $x1 $y1]
      set path {Metal2 Metal3 Metal4}
    } elseif {$layer eq "Metal3" && $x1 - $x0 > 2 * $gcell} {
      set ends [list $x0 $y0 [expr {$x0 + $gcell}] $y1 [expr {$x1 - $gcell}] $y0 $x1 $y1]
      set path {Metal3 Metal4 Metal5}
    } else {
      continue
    }
    odb::dbGuide_destroy $guide
    set top [$tech findLayer [lindex $path 2]]
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $top $top $rect 0
    foreach {ex0 ey0 ex1 ey1} $ends {
      set rect [odb::Rect]
      $rect init $ex0 $ey0 $ex1 $ey1
      foreach lower [lrange $path 0 1] upper [lrange $path 1 2] {
        odb::dbGuide_create $net [$tech findLayer $lower] [$tech findLayer $upper] $rect 0
      }
    }
    incr moved
  }
  return $moved
}

for {set round 1} {$round <= 3} {incr round} {
  set names [eco_antenna_nets $::eco_reports/5_4_eco_antennas${::eco_suffix}_$round.log]
  if {[llength $names] == 0} {
    break
  }
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: antenna report names net $name, which the database does not hold"
    }
    set moved [eco_hop_guides $net]
    puts "eco: antenna round $round: $name, $moved guides moved up"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$drt_args
  set violations [detailed_route_num_drvs]
  puts "eco: antenna round $round: detailed route ends with $violations violations"
}
# Where moving guides up leaves a violation, diodes, as the flow's routing stage places them:
# repair_antennas and detailed routing, up to three times. On the build of 31891d7 the net of a
# resized buffer (net4419, Metal4 at 281.5) kept its violation through all three rounds above,
# since it had no long guide left to move.
for {set round 1} {$round <= 3} {incr round} {
  set count [check_antennas -report_file $::eco_reports/5_4_eco_antennas_diodes${::eco_suffix}_$round.log]
  if {$count == 0} {
    break
  }
  repair_antennas
  detailed_route {*}$drt_args
  set violations [detailed_route_num_drvs]
  puts "eco: diode round $round: $count antenna violations before, detailed route ends with $violations violations"
}
set antennas [check_antennas -report_file $::eco_reports/5_4_eco_antennas${::eco_suffix}.log]
puts "eco: $antennas antenna violations left"
if {$violations > 0} {
  error "eco: $violations routing violations after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::eco_results/5_route.odb
