# group bounds in a Liberty text, from the opening line to the closing brace
proc liberty_group_end {text start} {
  set at [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  while {$at < $length} {
    set next [string first "\}" $text $at]
    set open [string first "\{" $text $at]
    if {$next < 0} break
    if {$open >= 0 && $open < $next} {
      incr depth
      set at [expr {$open + 1}]
      continue
    }
    incr depth -1
    if {$depth == 0} { return $next }
    set at [expr {$next + 1}]
  }
  error "views: unbalanced group at character $start of the Liberty text"
}

proc liberty_groups {text pattern} {
  set found {}
  foreach match [regexp -all -inline -indices $pattern $text] {
    lassign $match start
    lappend found [list $start [liberty_group_end $text $start]]
  }
  return $found
}

proc liberty_list {text} {
  return [lmap value [split [string map {" " "" \" ""} $text] ,] { expr {$value eq "" ? [continue] : $value} }]
}

proc liberty_values {rows} {
  return [join [lmap row $rows { format {"%s"} [join [lmap value $row { format %.5f $value }] ,] }] ", "]
}

# every timing group of the cell as a dict: pin, related pin, type, bounds and tables
proc liberty_arcs {text} {
  set arcs {}
  foreach bounds [liberty_groups $text {pin\("[^"]+"\) \{}] {
    lassign $bounds pin_start pin_end
    set pin_text [string range $text $pin_start $pin_end]
    regexp {^pin\("([^"]+)"\)} $pin_text -> pin
    foreach timing [liberty_groups $pin_text {timing\(\) \{}] {
      lassign $timing start end
      set group [string range $pin_text $start $end]
      set related ""
      set type combinational
      regexp {related_pin : "([^"]+)";} $group -> related
      regexp {timing_type : (\w+);} $group -> type
      set tables {}
      foreach {- name body} [regexp -all -inline {(\w+)\(\w+\) \{([^\}]*)\}} $group] {
        if {![regexp {values\(([^\)]*)\)} $body -> values]} { error "views: $pin $type $name has no values" }
        set index {}
        regexp {index_1\(([^\)]*)\)} $body -> index
        dict set tables $name [list [liberty_list $index] [liberty_list $values]]
      }
      lappend arcs [dict create pin $pin related $related type $type \
        start [expr {$pin_start + $start}] end [expr {$pin_start + $end}] tables $tables]
    }
  }
  return $arcs
}

# latest (max) or earliest (min) arrival in ns at an output from one clock edge, and its slew
proc port_arrival {port rf clock clock_rf side} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set edge_time [[sta::find_clock $clock] time $clock_rf]
  set mark [expr {$clock_rf eq "rise" ? "^" : "v"}]
  set found ""
  sta::worst_slack_cmd $side
  set paths [$vertex path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> path_clock path_mark]} continue
    if {$path_clock ne $clock || $path_mark ne $mark} continue
    set time [expr {1e9 * ([$path arrival] - $edge_time)}]
    set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
  }
  $paths finish
  if {$found eq ""} { return "" }
  return [list $found [get_property [get_ports $port] slew_${side}_$rf]]
}

proc clock_of_port {port} {
  foreach clock [all_clocks] {
    if {$port in [lmap source [get_property $clock sources] { get_full_name $source }]} {
      return [get_full_name $clock]
    }
  }
  error "views: no clock on $port"
}

# Linear interpolation between the grid points of a curved table can fall on the optimistic
# side of the curve. Each point is moved by the largest miss at the midpoints beside it: up
# for a table that must bound from above, down for one that must bound from below.
proc bounded {values middles bound} {
  set misses [lmap left [lrange $values 0 end-1] right [lrange $values 1 end] middle $middles {
    expr {$middle - ($left + $right) / 2.0}
  }]
  set result {}
  for {set at 0} {$at < [llength $values]} {incr at} {
    set near [lrange $misses [expr {max(0, $at - 1)}] [expr {min($at, [llength $misses] - 1)}]]
    set shift [expr {$bound eq "upper" ? max(0.0, [tcl::mathfunc::max {*}$near]) : min(0.0, [tcl::mathfunc::min {*}$near])}]
    lappend result [expr {[lindex $values $at] + $shift}]
  }
  return $result
}

proc middles {values} {
  return [lmap left [lrange $values 0 end-1] right [lrange $values 1 end] { expr {($left + $right) / 2.0} }]
}

# value at x of a curve given as {x y} pairs, linear between them and beyond the ends
proc interpolate {pairs x} {
  set pairs [lsort -real -index 0 $pairs]
  set count [llength $pairs]
  if {$count < 2} { error "views: a curve of $count points" }
  set at 0
  while {$at < $count - 2 && $x > [lindex $pairs [expr {$at + 1}] 0]} { incr at }
  lassign [lindex $pairs $at] x0 y0
  lassign [lindex $pairs [expr {$at + 1}] ] x1 y1
  if {$x1 - $x0 < 1e-6} { return $y1 }
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# the drivers whose waveforms the slew axes are taken with: cell and extra load at the port
proc drive {ports driver} {
  lassign $driver cell load
  set_driving_cell -lib_cell $cell -pin X $ports
  set_load $load $ports
}

# The arrival at an input port leaves out the delay of its driving cell, which is counted
# into the edges to its loads. A port's own arrival is therefore read at its first load, and
# taken against the same load with an ideal edge at the port.
proc load_time {port rf side} {
  set net [get_nets -quiet $port]
  if {$net eq ""} { error "views: no net named as port $port" }
  set loads [lsort [lmap pin [get_pins -quiet -of_objects $net] {
    expr {[get_property $pin direction] eq "input" ? [get_full_name $pin] : [continue]}
  }]]
  if {[llength $loads] == 0} { error "views: port $port drives no cell" }
  set vertex [lindex [[get_pins [lindex $loads 0]] vertices] 0]
  sta::worst_slack_cmd $side
  set found ""
  set paths [$vertex path_iterator $rf $side]
  while {[$paths has_next]} {
    set time [expr {1e9 * [[$paths next] arrival]}]
    set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
  }
  $paths finish
  if {$found eq ""} { error "views: no arrival at the first load of $port" }
  return $found
}
