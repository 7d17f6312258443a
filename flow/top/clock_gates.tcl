# The tree builder's sink clustering can hand a clock gate to a leaf far from it (560 um for the
# aligner's output gate), and repair_clock_nets then buffers that wire, which clocked the
# aligner's output registers 0.52 ns after the port registers' mean. Each gate is moved to the
# nearest leaf of its own region's tree with room under the fanout limit of 8, ahead of any
# wire repair.

proc clock_gate_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc clock_gate_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

proc drive_clock_gates {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_clk_(west|east|north)$} [$inst getName] -> region]} {
      dict lappend leaves $region $inst
    }
  }
  set moved 0
  set kept 0
  set lines {}
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
    set input [$gate findITerm CLK]
    set net [$input getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set old [$driver getInst]
    if {![regexp {^clkbuf_leaf_[0-9]+_clk_(west|east|north)$} [$old getName] -> region]} continue
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $region] {
      set output [[$leaf findITerm X] getNet]
      if {$output eq "NULL"} continue
      if {$leaf ne $old && [clock_gate_loads $output] >= 8} continue
      set distance [clock_gate_distance $gate $leaf]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set old_distance [clock_gate_distance $gate $old]
    if {$best eq "" || $best eq $old || $best_distance > $old_distance - [ord::microns_to_dbu 20]} {
      incr kept
      continue
    }
    $input disconnect
    $input connect [[$best findITerm X] getNet]
    incr moved
    lappend lines [format "clock gate %s: from %s (%.0f um) to %s (%.0f um)" [$gate getName] \
      [$old getName] [ord::dbu_to_microns $old_distance] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
  puts [join $lines \n]
  puts "clock gates: $moved moved to a nearer leaf of their region, $kept kept"
}

drive_clock_gates
