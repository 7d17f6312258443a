set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {name} {
  upvar block block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nearest neighbour walk from a start point
proc order_chain {start flops} {
  set points {}
  foreach inst $flops { dict set points $inst [center $inst] }
  set ordered {}
  set here $start
  while {[dict size $points]} {
    set best ""
    dict for {inst point} $points {
      set length [distance $here $point]
      if {$best eq "" || $length < $best_length} {
        set best $inst
        set best_length $length
      }
    }
    lappend ordered $best
    set here [dict get $points $best]
    dict unset points $best
  }
  return $ordered
}

proc new_cell {master_name name point} {
  upvar block block
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  return $inst
}

# Retiming flops have no reset, so their RESET_B is tied high. They sit two rows inside the
# core edge at their port and are legalized with the rest.
proc retiming_flop {name clock_net point} {
  upvar block block
  set flop [new_cell sg13g2_dfrbpq_1 $name $point]
  set tie [new_cell sg13g2_tiehi ${name}_tie $point]
  set tie_net [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  [$flop findITerm RESET_B] connect $tie_net
  [$flop findITerm CLK] connect $clock_net
  return $flop
}

# a point just outside the partition edge at one of its pins, offset dbu outward
set drive_offset [ord::microns_to_dbu 4]
proc partition_pin_point {iterm offset} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "no location for the partition pin [$iterm getName]" }
  set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $offset : [$box xMax] + $offset}]
  return [list $x $y]
}

proc near_port {name} {
  upvar core core row_height row_height block block
  lassign [port_point $name] x y
  return [list $x [expr {[$core yMax] - 2 * $row_height}]]
}

# scan flops of the top by clock
set clk_flops {}
set pclk_flops {}
set pclk_names {}
foreach cell [get_cells [all_registers -clock pclk -edge_triggered]] {
  dict set pclk_names [[::sta::sta_to_db_inst $cell] getName] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[dict exists $pclk_names [$inst getName]]} {
    lappend pclk_flops $inst
  } else {
    lappend clk_flops $inst
  }
}
puts [format "scan flops: %d on clk, %d on pclk" [llength $clk_flops] [llength $pclk_flops]]

set scan_en [[$block findBTerm scan_en] getNet]
foreach inst [concat $clk_flops $pclk_flops] {
  [$inst findITerm SCE] connect $scan_en
}

# Share the clk flops so that every chain has about the same length. A partition chain takes
# the top flops nearest its scan_out pin, and the rest go on the top's three clk chains.
set part_chain_length $::env(TOP_PART_CHAIN_LENGTH)
set top_length [expr {int(ceil(([llength $clk_flops] + 16.0 * $part_chain_length) / 19.0))}]
set share [expr {max(0, $top_length - $part_chain_length)}]
set taken {}
set picks {}
set sorted {}
foreach q {0 1 2 3} {
  set partition [$block findInst u_part$q]
  foreach c {0 1 2 3} {
    set anchor [lrange [[$partition findITerm scan_out\[$c\]] getAvgXY] 1 2]
    dict set anchors $q,$c $anchor
    dict set sorted $q,$c [lmap pair [lsort -integer -index 1 [lmap inst $clk_flops {list $inst [distance $anchor [center $inst]]}]] {lindex $pair 0}]
    dict set picks $q,$c {}
  }
}
for {set round 0} {$round < $share} {incr round} {
  dict for {key candidates} $sorted {
    while {[llength $candidates] && [dict exists $taken [lindex $candidates 0]]} {
      set candidates [lrange $candidates 1 end]
    }
    if {![llength $candidates]} continue
    set inst [lindex $candidates 0]
    dict set taken $inst 1
    dict lappend picks $key $inst
    dict set sorted $key [lrange $candidates 1 end]
  }
}
set rest {}
foreach inst $clk_flops {
  if {![dict exists $taken $inst]} { lappend rest $inst }
}

# The top chains 16 to 18 share the rest in three arcs of the ring of columns and strips, taken
# clockwise from the scan ports, so that no chain crosses the partition cluster.
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
proc bearing {point} {
  upvar center_x center_x center_y center_y
  return [expr {atan2([lindex $point 0] - $center_x, [lindex $point 1] - $center_y)}]
}
set start [bearing [port_point scan_in\[16\]]]
set pi [expr {acos(-1)}]
set rest [lmap pair [lsort -real -index 1 [lmap inst $rest {
  list $inst [expr {fmod([bearing [center $inst]] - $start + 4 * $pi, 2 * $pi)}]
}]] {lindex $pair 0}]
set third [expr {int(ceil([llength $rest] / 3.0))}]

set clk_net [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
set chains {}
foreach q {0 1 2 3} {
  foreach c {0 1 2 3} {
    set port [expr {4 * $q + $c}]
    set partition [$block findInst u_part$q]
    set net [odb::dbNet_create $block scan_part${q}_out$c]
    [$partition findITerm scan_out\[$c\]] connect $net
    dict set chains $port [dict create source $net start [dict get $anchors $q,$c] partition "u_part$q $c" \
      flops [dict get $picks $q,$c] clock $clk_net]
  }
}
foreach port {16 17 18} {
  set index [expr {$port - 16}]
  dict set chains $port [dict create source [[$block findBTerm scan_in\[$port\]] getNet] start [port_point scan_in\[$port\]] \
    partition "" flops [lrange $rest [expr {$index * $third}] [expr {($index + 1) * $third - 1}]] clock $clk_net]
}
dict set chains 19 [dict create source [[$block findBTerm scan_in\[19\]] getNet] start [port_point scan_in\[19\]] \
  partition "" flops $pclk_flops clock $pclk_net]

# stitch through SCD, then the retiming flop drives the port
set report [open $::env(TOP_SCAN_CHAINS) w]
puts $report "# chain element name, in shift order from scan_in to scan_out"
set retiming {}
dict for {port chain} $chains {
  set flops [order_chain [dict get $chain start] [dict get $chain flops]]

  # no chain ends on a synchronizer's first stage
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *.meta\$* [[lindex $flops $index] getName]]} break
  }
  if {$index < [llength $flops] - 1} {
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }

  set net [dict get $chain source]
  puts $report "$port scan_in scan_in\[$port\]"
  if {$port in $::env(TOP_SCAN_IN_RETIME)} {
    puts $report "$port retime scan_retime_in$port"
  }
  if {[dict get $chain partition] ne ""} {
    puts $report "$port partition [dict get $chain partition]"
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm Q] connect $net
    }
    puts $report "$port flop [string map {\\ ""} [$inst getName]]"
  }


  set out_net [[$block findBTerm scan_out\[$port\]] getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set flop [retiming_flop scan_retime_out$port [dict get $chain clock] [near_port scan_out\[$port\]]]
  [$flop findITerm D] connect $net
  [$flop findITerm Q] connect $out_net
  lappend retiming [$flop getName]
  puts $report "$port retime [$flop getName]"
  puts $report "$port scan_out scan_out\[$port\]"
  puts [format "chain %d: %s%d top flops, scan_out through %s" $port \
    [expr {[dict get $chain partition] eq "" ? "" : "[dict get $chain partition] then "}] [llength $flops] [$flop getName]]
}

# Retiming flops on scan_in, for ports whose route to a partition misses the functional budget.
# The partition pin then takes the flop instead of the port.
foreach port $::env(TOP_SCAN_IN_RETIME) {
  set q [expr {$port / 4}]
  set c [expr {$port % 4}]
  set pin [[$block findInst u_part$q] findITerm scan_in\[$c\]]
  set in_net [$pin getNet]
  $pin disconnect

  # the port buffer was placed near the partition pin, so it follows the load to the port
  set buffer [[$in_net getFirstOutput] getInst]
  $buffer setLocation {*}[near_port scan_in\[$port\]]

  set flop [retiming_flop scan_retime_in$port $clk_net [near_port scan_in\[$port\]]]
  set net [odb::dbNet_create $block scan_retime_in${port}_q]
  [$flop findITerm D] connect $in_net
  [$flop findITerm Q] connect $net

  # The flop sits at the port, a long wire away from the partition. The partition's budget
  # drives its scan_in with a buf_4 at the pin, and its first cell there is a hold delay cell,
  # whose delay grows steeply with the input slew: driven over the long wire (0.65 ns of slew
  # at the slow corner) the partition's side took 0.29 ns more than its sign-off. So the pin
  # gets a buf_4 of its own just outside the partition. It carries no dont_touch, which would
  # stop the antenna diode and the repair of the wire ahead of it (ODB-0369, ODB-0373); repair
  # removes buffers only on failing setup paths, and this one has over 4 ns to spare.
  set buffer [new_cell sg13g2_buf_4 scan_retime_in${port}_drive [partition_pin_point $pin $drive_offset]]
  set pin_net [odb::dbNet_create $block scan_retime_in${port}_pin]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $pin_net
  $pin connect $pin_net
  lappend retiming [$flop getName]
}
close $report
puts "retiming flops: $retiming"

# Buffer the scan ports that global placement left bare. buffer_ports skips inputs under case
# analysis (scan_en, test_mode) and ports that had no load or a constant.
foreach port {scan_en test_mode scan_in[16] scan_in[17] scan_in[18] scan_in[19]} {
  set name [string map {[ "" ] ""} $port]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -location [lmap value [near_port $port] {ord::dbu_to_microns $value}] \
    -buffer_name ${name}_input -net_name ${name}_buffered
}
for {set port 0} {$port < 20} {incr port} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets scan_out\[$port\]] \
    -location [lmap value [near_port scan_out\[$port\]] {ord::dbu_to_microns $value}] \
    -buffer_name scan_out${port}_output -net_name scan_out${port}_retimed
}

# The scan controls are constants under the functional constraints, and repair_design skips
# constant nets. Freed for this session, the scan enable gets its buffer tree with the rest.
unset_case_analysis [get_ports {scan_en test_mode}]
