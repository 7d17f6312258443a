# Nets across the partition cluster. The channels and the partitions are closed to signals
# (keepout.tcl), so a net with pins in the north strip and the south strip, or in the west column
# and the east column, must go round the whole cluster. Repair buffers long nets along Steiner
# trees that ignore the partitions, and on the build of cdb9072 it joined a buffer in the south
# strip to the reset register buffers in the north strip, which global routing could not route
# (GRT-0116, 343 overflows on one net in the channel between NW and NE).
#
# Within a tree of buffers every net carries the same signal, so a sink across the cluster from
# its net's driver is moved to the net of the same tree whose driver lies nearest on the sink's
# own side, never one below the sink itself. A buffer left without loads is removed. A crossing
# net outside such a tree is a connection of the design, which is routed round the cluster; it is
# listed and left.

proc crossing_cluster {} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lfsu_part"} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {![llength $xs]} { utl::error FLW 930 "crossings: no partition found" }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# north, south, west or east of the cluster, or "" in a corner
proc crossing_side {inst box} {
  lassign $box x0 y0 x1 y1
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  if {$x > $x0 && $x < $x1} {
    if {$y > $y1} { return north }
    if {$y < $y0} { return south }
  }
  if {$y > $y0 && $y < $y1} {
    if {$x < $x0} { return west }
    if {$x > $x1} { return east }
  }
  return ""
}

proc crossing_opposite {side} {
  return [dict get {north south south north west east east west} $side]
}

proc crossing_is_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc crossing_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc crossing_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# the nets of the buffer tree that holds net, as {net {depth, nets below}}
proc crossing_tree {net} {
  # up to the root: the first net not driven by a buffer
  set root $net
  for {set step 0} {$step < 1000} {incr step} {
    set driver [crossing_driver $root]
    if {$driver eq "" || ![crossing_is_buffer [$driver getInst]]} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set root [$input getNet]
  }
  # down through buffers, each net with the nets below it
  set order {}
  set stack [list $root]
  set parent [dict create [$root getName] ""]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend order $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![crossing_is_buffer $inst]} continue
      set below [crossing_output_net $inst]
      if {$below eq "NULL" || [dict exists $parent [$below getName]]} continue
      dict set parent [$below getName] [$current getName]
      lappend stack $below
    }
  }
  return [list $order $parent]
}

# whether net lies in the subtree below the net named top
proc crossing_below {parent net top} {
  set name [$net getName]
  while {$name ne ""} {
    if {$name eq $top} { return 1 }
    set name [dict get $parent $name]
  }
  return 0
}

proc crossing_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

proc crossing_nets {box} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    # a port's net, the clock's among them, is a connection of the design
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set sides {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set side [crossing_side $inst $box]
      if {$side ne ""} { dict set sides $side 1 }
    }
    if {([dict exists $sides north] && [dict exists $sides south])
        || ([dict exists $sides west] && [dict exists $sides east])} {
      lappend found $net
    }
  }
  return $found
}

proc crossing_mend {stage} {
  set block [ord::get_db_block]
  set box [crossing_cluster]
  set moved 0
  set removed 0
  set left {}
  foreach net [crossing_nets $box] {
    set driver [crossing_driver $net]
    if {$driver eq ""} {
      lappend left [$net getName]
      continue
    }
    set home [crossing_side [$driver getInst] $box]
    if {$home eq ""} {
      lappend left [$net getName]
      continue
    }
    lassign [crossing_tree $net] order parent
    set far [crossing_opposite $home]
    set kept 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [crossing_side $inst $box] ne $far} continue
      # the sink's own subtree, if it is a buffer of the tree
      set own ""
      if {[crossing_is_buffer $inst] && [crossing_output_net $inst] ne "NULL"} {
        set own [[crossing_output_net $inst] getName]
      }
      set best ""
      set best_distance 0
      foreach candidate $order {
        if {[$candidate getName] eq [$net getName]} continue
        if {$own ne "" && [crossing_below $parent $candidate $own]} continue
        set candidate_driver [crossing_driver $candidate]
        if {$candidate_driver eq "" || [crossing_side [$candidate_driver getInst] $box] ne $far} continue
        set distance [crossing_distance [$candidate_driver getInst] $inst]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        set kept 0
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "crossings: %s: %s/%s moved from %s to %s, %.0f um from its driver" $stage [$inst getName] \
        [[$iterm getMTerm] getName] [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    }
    if {!$kept} { lappend left [$net getName] }
  }

  # buffers that drive nothing any more, up their chains
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![crossing_is_buffer $inst]} continue
      set output [crossing_output_net $inst]
      set loads 0
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        incr loads [llength [$output getBTerms]]
      }
      if {$loads == 0} {
        puts "crossings: $stage: [$inst getName] drives nothing and is removed"
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
          odb::dbNet_destroy $output
        }
        incr removed
        set again 1
      }
    }
  }

  set remaining [crossing_nets $box]
  puts [format "crossings: %s: %d sinks moved, %d buffers removed, %d nets across the cluster left: %s" \
    $stage $moved $removed [llength $remaining] [lmap net $remaining {$net getName}]]
  return $remaining
}
