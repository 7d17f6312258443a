set database $::env(PART_ODB)
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc verdict {name passed text} {
  if {$passed} {
    puts "check_floorplan: $name: PASS: $text"
  } else {
    puts "check_floorplan: $name: FAIL: $text"
    incr ::failures
  }
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
set target [expr {100.0 * $::env(PART_UTILIZATION)}]
set text [format "%.1f%% of the core (cells and SRAMs), target %.0f%% within 1 point" $utilization $target]
verdict utilization [expr {abs($utilization - $target) <= 1.0}] $text

# keep-outs: no cell within the halo of an SRAM
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set right [expr {[$box xMax] + $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set top [expr {[$box yMax] + $halo_y}]
  foreach inst $macros {
    if {$inst ne $macro && [[$inst getBBox] xMin] < [$box xMax] && [[$inst getBBox] xMax] > [$box xMin]
        && [[$inst getBBox] yMin] < [$box yMax] && [[$inst getBBox] yMax] > [$box yMin]} {
      lappend intruders [$inst getName]
    }
  }
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells or SRAMs within [um $halo_x] x [um $halo_y] um of [llength $macros] SRAMs [lrange $intruders 0 4]"

# orientations and rows: parity 0 north in R0, parity 1 south in MX, map R0 or MX
set wrong {}
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  set box [$macro getBBox]
  if {[regexp {u_bank_p([01])e([01])/} $name -> parity pair]} {
    set west [expr {[$box xMax] <= ([$core xMin] + [$core xMax]) / 2}]
    if {$parity == 0} {
      set right [expr {$orient eq "R0" && [$box yMax] > ([$core yMin] + [$core yMax]) / 2}]
      set band_top [expr {min($band_top, [$box yMin])}]
    } else {
      set right [expr {$orient eq "MX" && [$box yMin] < ([$core yMin] + [$core yMax]) / 2}]
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
    if {!$right || $west != ($pair == 0)} {
      lappend wrong "$name $orient"
    }
  } elseif {[string match *u_map/* $name]} {
    if {$orient ni {R0 MX}} {
      lappend wrong "$name $orient"
    }
  } else {
    lappend wrong "$name unplanned"
  }
}
verdict macro_orientation [expr {[llength $macros] == 5 && [llength $wrong] == 0}] \
  "[llength $macros] SRAMs, [llength $wrong] misplaced or rotated [lrange $wrong 0 4]"

# pin sides: every signal pin on the west edge within the logic band
set off_side {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box xMin] != [$die xMin]
      || [$box yMin] < $band_bottom || [$box yMax] > $band_top} {
    lappend off_side [$bterm getName]
  }
}
verdict pin_sides [expr {$signal_pins > 0 && [llength $off_side] == 0}] \
  "$signal_pins signal pins, [llength $off_side] off the west edge between [um $band_bottom] and [um $band_top] um [lrange $off_side 0 4]"

# routing layers: signals up to Metal5, supply pins on TopMetal1
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set limit [[$tech findLayer Metal5] getRoutingLevel]
set high {}
if {[$top_layer getRoutingLevel] > $limit} {
  lappend high "MAX_ROUTING_LAYER=$::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {(!$supply && $level > $limit) || ($supply && [[$box getTechLayer] getName] ne "TopMetal1")} {
        lappend high "[$bterm getName]:[[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT \
    $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in $layer_ops && [[$decoder getLayer] getRoutingLevel] > $limit} {
      lappend high "[$net getName]:[[$decoder getLayer] getName]"
      break
    }
  }
}
verdict routing_layers [expr {[llength $high] == 0}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), [llength $high] signals above Metal5 or supply pins off TopMetal1 [lrange $high 0 4]"

# scan chains: each from its scan_in through buffers and scan flops to its
# scan_out, at most 1000 flops, none ending on a synchronizer's first stage
set scan_flops {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}

# scan data inputs and scan_out ports that a net reaches through buffers
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[[$iterm getMTerm] getIoType] eq "INPUT" && [llength [$master getMTerms]] <= 4
                && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
  }
  return [list $flops $ports]
}

set loose 0
foreach inst $scan_flops {
  set data [[$inst findITerm SCD] getNet]
  set enable [[$inst findITerm SCE] getNet]
  if {$data eq "NULL" || $enable eq "NULL" || ([$data getFirstOutput] eq "NULL" && [llength [$data getBTerms]] == 0)} {
    incr loose
  }
}
if {[llength $scan_flops] == 0 || $loose > 0} {
  verdict scan_chains 0 "chains not stitched ($loose of [llength $scan_flops] scan flops off a chain)"
} else {
  set lengths {}
  set broken {}
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
      lassign [scan_loads $net] flops ports
      if {[llength $flops] == 1 && [llength $ports] == 0 && ![dict exists $seen [lindex $flops 0]]} {
        set last [lindex $flops 0]
        dict set seen $last 1
        incr length
        set net [[$last findITerm Q] getNet]
        if {$net ne "NULL"} {
          continue
        }
        lappend broken "[$bterm getName] stops at [$last getName]"
      } elseif {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$index\]"} {
        set module [expr {$last eq "" ? "NULL" : [$last getModule]}]
        if {$module ne "NULL" && [regexp {^lfsu_(rst_)?sync\$} [$module getName]]
            && [string match */meta\$* [$last getName]]} {
          lappend broken "[$bterm getName] ends on the synchronizer stage [$last getName]"
        }
      } else {
        lappend broken "[$bterm getName] after $length flops reaches [llength $flops] scan inputs and ports {$ports}"
      }
      break
    }
    lappend lengths $length
  }
  set reached [dict size $seen]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  verdict scan_chains [expr {[llength $lengths] > 0 && [llength $broken] == 0 && $reached == [llength $scan_flops]
                             && $longest <= 1000}] \
    "[llength $lengths] chains of $lengths flops, $reached of [llength $scan_flops] scan flops reached, longest at most 1000 [lrange $broken 0 4]"
}

# outline aspect ratio at most 2:1
set aspect [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]
verdict aspect_ratio [expr {$aspect <= 2.0}] \
  [format "outline %s x %s um, aspect ratio %.2f, at most 2" [um [$die dx]] [um [$die dy]] $aspect]

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed on $database"
  exit 1
}
puts "check_floorplan: all checks passed on $database"
