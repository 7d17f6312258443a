# Under sta this file measures one corner into budget_CORNER.tsv and writes the partition's
# constraints of each mode as the timer reads them; under tclsh it joins the corners into the
# report, so that each corner keeps a session of its own.
set out $::env(FLAT_OUT)

proc number {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return $value
  }
  return ""
}

proc pin_time {pins property pick} {
  set times {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [number [sta::pin_property $pin ${property}_$edge]]
      if {$value ne ""} {
        lappend times $value
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$times]
}

proc pin_slack {pins property} {
  set slacks {}
  foreach pin $pins {
    set value [number [sta::pin_property $pin $property]]
    if {$value ne ""} {
      lappend slacks $value
    }
  }
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Leaf pins of one direction on a net, through the pins of other partitions. Pins of cells
# without an output (antenna diodes) are left out, since they carry no path.
proc net_pins {net direction skip} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {$name eq $skip} continue
    if {[get_property $pin is_hierarchical]} {
      set below [get_nets -quiet $name]
      if {$below ne ""} {
        lappend found {*}[net_pins $below $direction $name]
      }
      continue
    }
    if {[get_property $pin direction] ne $direction} continue
    if {![llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]} continue
    lappend found $pin
  }
  return $found
}

proc measure {} {
  global out corner propagated
  set instances [lsearch -all -inline -not [split $::env(FLAT_BUDGET_INSTANCES)] ""]
  if {![llength $instances]} {
    error "FLAT_BUDGET_INSTANCES names no instance"
  }
  foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
      error "no instance $instance"
    }
  }

  # register clock pins of each instance
  # The mean leaves out clock gates and SRAMs, as the sign-off constraints' mean does.
  foreach pin [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $instances} {
      error "[get_full_name $pin] is clocked on the falling edge, which the mean clock arrival does not cover"
    }
  }
  set clock_pins [dict create]
  foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {$instance ni $instances} continue
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
    dict lappend clock_pins $instance $pin
  }

  set rows {}
  foreach instance $instances {
    if {![dict exists $clock_pins $instance]} {
      error "no register clock pin in $instance"
    }

    # mean clock arrival, midway between early and late at each register's rising edge
    # Only the rising transition is read, because the falling one at a clock pin comes half a
    # period later and would move the mean by a quarter period. An ideal clock still carries the
    # graph's wire delays at the clock pins, so its latency is taken as zero.
    set arrivals {}
    foreach pin [dict get $clock_pins $instance] {
      set early [number [sta::pin_property $pin arrival_min_rise]]
      set late [number [sta::pin_property $pin arrival_max_rise]]
      if {$early eq "" || $late eq ""} {
        error "no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals [expr {$propagated ? ($early + $late) / 2.0 : 0.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Inputs are timed at the first cells inside the partition and outputs at the top's cells
    # after its pin, so that every path through a pin crosses the port and no other path does.
    foreach port [get_pins $instance/*] {
      set name [get_full_name $port]
      set port_name [string range $name [string length $instance/] end]
      set direction [get_property $port direction]
      set inner [get_nets -quiet $name]
      set outer [get_nets -quiet -of_objects $port]
      set other [expr {$direction eq "input" ? "output" : "input"}]
      set inside {}
      set outside {}
      if {$inner ne ""} {
        set inside [net_pins $inner $direction ""]
      }
      if {$outer ne ""} {
        set outside [net_pins $outer $other $name]
        if {[llength [get_ports -quiet -of_objects $outer]]} {
          error "$name connects straight to a port of the top, which this report does not time"
        }
      }
      set slack_pins $outside
      if {$direction eq "input"} {
        set slack_pins $inside
      }

      set note ""
      if {![llength $inside]} {
        set note "no cell on the port"
      } elseif {![llength $outside]} {
        set note "not connected at the top"
      } elseif {[sta::is_clock $port] || [sta::is_clock [lindex $inside 0]]} {
        set note "clock"
      } else {
        set value [sta::pin_sim_logic_value [lindex $inside 0]]
        if {$value in {0 1}} {
          set note "constant $value"
        }
      }

      set figures {}
      foreach {side pick} {max max min min} {
        if {$note eq ""} {
          lappend figures [pin_time $inside arrival_$side $pick] [pin_slack $slack_pins slack_$side]
        } else {
          lappend figures "" ""
        }
      }
      lassign $figures arrival_max slack_max arrival_min slack_min
      lappend rows [list $instance $port_name $direction $corner [format %.4f $mean] \
        $arrival_max $arrival_min $slack_max $slack_min $note]
    }
    puts [format "budget_report: %s %s: %d ports, mean clock arrival %.3f ns at %d registers" \
      $corner $instance [llength [get_pins $instance/*]] $mean [llength $arrivals]]
  }
  set file [open $out/budget_$corner.tsv w]
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  close $file

  set file [open $out/budget_$corner.sources w]
  foreach key {FLAT_PART_NETLIST FLAT_TOP_NETLIST FLAT_PART_SPEF FLAT_TOP_SPEF FLAT_SDC FLAT_CLOCKS} {
    puts $file "$key\t$::env($key)"
  }
  puts $file "FLAT_STDCELL\t$::stdcell"
  close $file

  # the partition's constraints of each mode on the partition alone, clocks ideal
  set ::clock_tree_built 0
  foreach sdc [split $::env(FLAT_BUDGET_SDCS)] {
    if {$sdc eq ""} continue
    read_verilog $::env(FLAT_PART_NETLIST)
    link_design -no_black_boxes lfsu_part
    read_sdc $sdc
    write_sdc -no_timestamp $out/budget_[file rootname [file tail $sdc]].sdc
  }
}

proc fail {text} {
  puts "budget_report: $text: FAIL"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail "$path missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return [split [string trimright $text "\n"] "\n"]
}

# {period setup hold ports {PORT {key value}}} from write_sdc's output. Every command that the
# budget depends on must be understood, so any other form of it stops the report.
proc read_budgets {path} {
  set text [join [read_lines $path] "\n"]
  regsub -all {\\\n\s*} $text " " text
  set budget [dict create period "" setup "" hold "" ports {}]
  set clocks {}
  foreach line [split $text "\n"] {
    set command [lindex [split [string trim $line]] 0]
    switch -- $command {
      create_clock {
        if {![regexp {^create_clock -name (\S+) -period ([\d.]+) (?:-waveform \{[^\}]*\} )?\[get_ports \{([^\}]+)\}\]$} $line -> clock period port]} {
          fail "line not understood in $path: $line"
        }
        lappend clocks $clock
        dict set budget period $period
        dict set budget ports $port source_of $clock
      }
      set_clock_uncertainty {
        if {![regexp {^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)$} $line -> side value clock]} {
          fail "line not understood in $path: $line"
        }
        dict set budget $side $value
      }
      set_input_delay - set_output_delay {
        if {![regexp {^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay (?:-reference_pin \[get_pins \{[^\}]+\}\] )?\[get_ports \{([^\}]+)\}\]$} \
            $line -> direction value clock side port]} {
          fail "line not understood in $path: $line"
        }
        set key ${direction}_$side
        if {[dict exists $budget ports $port $key] && [dict get $budget ports $port $key] != $value} {
          fail "$port has two $key figures in $path"
        }
        dict set budget ports $port $key $value
        dict set budget ports $port clock $clock
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        if {![string match {*get_ports*} $line]} continue
        if {[regexp {^set_false_path (?:-(setup|hold) )?-from \[get_ports \{([^\}]+)\}\]$} $line -> side port]} {
          foreach check [expr {$side eq "" ? {setup hold} : [list $side]}] {
            dict set budget ports $port false_$check 1
          }
        } elseif {[regexp {^set_max_delay (-ignore_clock_latency )?-from \[get_ports \{([^\}]+)\}\] ([\d.]+)$} $line -> ignore port bound]} {
          dict set budget ports $port bound $bound
          dict set budget ports $port ignore_latency [expr {$ignore ne ""}]
        } else {
          fail "exception at a port not understood in $path: $line"
        }
      }
    }
  }
  if {[llength $clocks] != 1 || [dict get $budget setup] eq "" || [dict get $budget hold] eq ""} {
    fail "$path holds no single clock with its setup and hold uncertainty"
  }
  dict for {port values} [dict get $budget ports] {
    if {[dict exists $values clock] && [dict get $values clock] ne [lindex $clocks 0]} {
      fail "$port counts from [dict get $values clock] in $path"
    }
  }
  return $budget
}

proc value {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : ""}]
}

set miss_labels [dict create top "top over budget" partition "partition over budget" negative "negative flat slack" \
  unconstrained "no constrained path" unbudgeted "no budget"]

# one flat check of one port bit: {budget top_ns top_margin part_margin slack verdict sides}
proc judge {budget port direction check mean arrival slack note} {
  set values [expr {[dict exists $budget ports $port] ? [dict get $budget ports $port] : {}}]
  if {$note ne ""} {
    return [list "" "" "" "" "" "untimed ($note)" {}]
  }
  if {[value $values false_$check] eq "1"} {
    return [list "" "" "" "" "" "untimed (false path)" {}]
  }
  if {$slack eq "" || $arrival eq ""} {
    return [list "" "" "" "" "" "miss (no constrained path)" unconstrained]
  }
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set limit [value $values ${direction}_$side]
  if {$limit eq ""} {
    return [list "" "" "" "" $slack "miss (no budget)" unbudgeted]
  }
  set reference [expr {$check eq "setup" && [value $values ignore_latency] eq "1" ? 0.0 : $mean}]
  set period [expr {[value $values bound] ne "" ? [value $values bound] : [dict get $budget period]}]
  switch $direction,$check {
    input,setup {
      set top_ns [expr {$arrival - $reference}]
      set top [expr {$limit - $top_ns}]
      set part [expr {$slack - $top}]
    }
    input,hold {
      set top_ns [expr {$arrival - $mean}]
      set top [expr {$top_ns - $limit}]
      set part [expr {$slack - $top}]
    }
    output,setup {
      set part [expr {$reference + $period - [dict get $budget setup] - $limit - $arrival}]
      set top [expr {$slack - $part}]
      set top_ns [expr {$limit - $top}]
    }
    output,hold {
      set part [expr {$arrival - ($mean + [dict get $budget hold] - $limit)}]
      set top [expr {$slack - $part}]
      set top_ns [expr {[dict get $budget hold] - $limit - $top}]
    }
  }
  set sides {}
  if {$top < 0} {
    lappend sides top
  }
  if {$part < 0} {
    lappend sides partition
  }
  if {$slack < 0} {
    lappend sides negative
  }
  set verdict met
  if {[llength $sides]} {
    set verdict "miss ([join [lmap side $sides {dict get $::miss_labels $side}] {, }])"
  }
  return [list $limit $top_ns $top $part $slack $verdict $sides]
}

proc bus_name {port} {
  regsub {\[\d+\]$} $port {} bus
  return $bus
}

proc bit_index {port} {
  return [expr {[regexp {\[(\d+)\]$} $port -> index] ? $index : -1}]
}

proc signed {value} {
  return [format %+.3f $value]
}

proc budget_text {budget port direction check} {
  set values [expr {[dict exists $budget ports $port] ? [dict get $budget ports $port] : {}}]
  if {[value $values source_of] ne ""} {
    return clock
  }
  if {$check eq "setup"} {
    set limit [value $values ${direction}_max]
    if {[value $values false_setup] eq "1"} {
      return "false path"
    }
    if {$limit eq ""} {
      return "none"
    }
    set bound [value $values bound]
    set total [expr {$bound ne "" ? $bound : [dict get $budget period]}]
    set text [format "%.2f / %.2f" $limit [expr {$total - $limit}]]
    if {$bound ne ""} {
      append text [format " (bound %.2f)" $bound]
    }
    return $text
  }
  if {[value $values false_hold] eq "1"} {
    return "false path"
  }
  set limit [value $values ${direction}_min]
  if {$limit eq ""} {
    return none
  }
  return [format %.2f $limit]
}

proc tabulate {} {
  global out
  set instances [lsearch -all -inline -not [split $::env(FLAT_BUDGET_INSTANCES)] ""]
  set document $::env(FLAT_BUDGET_DOC)
  set flat_mode [file rootname [file tail $::env(FLAT_SDC)]]

  # budgets of every mode
  set modes {}
  set budgets [dict create]
  foreach sdc [split $::env(FLAT_BUDGET_SDCS)] {
    if {$sdc eq ""} continue
    set mode [file rootname [file tail $sdc]]
    lappend modes $mode
    dict set budgets $mode [read_budgets $out/budget_$mode.sdc]
  }
  if {$flat_mode ni $modes} {
    fail "the flat constraints' mode $flat_mode has no partition constraints among FLAT_BUDGET_SDCS"
  }
  set budget [dict get $budgets $flat_mode]

  # measured figures and the inputs they came from
  set measured {}
  set sources [dict create]
  foreach corner {slow fast} {
    foreach line [read_lines $out/budget_$corner.sources] {
      set fields [split $line "\t"]
      if {[llength $fields] != 2} {
        fail "line not understood in $out/budget_$corner.sources: $line"
      }
      dict set sources $corner {*}$fields
    }
    set path $out/budget_$corner.tsv
    set count 0
    foreach line [read_lines $path] {
      set fields [split $line "\t"]
      if {[llength $fields] != 10} {
        fail "line not understood in $path: $line"
      }
      lassign $fields instance port direction row_corner mean arrival_max arrival_min slack_max slack_min note
      foreach field [list $mean $arrival_max $arrival_min $slack_max $slack_min] {
        if {$field ne "" && ![string is double -strict $field]} {
          fail "line not understood in $path: $line"
        }
      }
      if {$row_corner ne $corner || $instance ni $instances || $direction ni {input output} || $mean eq ""} {
        fail "line not understood in $path: $line"
      }
      lappend measured $fields
      incr count
    }
    if {!$count} {
      fail "$path holds no port"
    }
  }
  foreach key {FLAT_PART_NETLIST FLAT_TOP_NETLIST FLAT_SDC FLAT_CLOCKS FLAT_STDCELL} {
    if {[dict get $sources slow $key] ne [dict get $sources fast $key]} {
      fail "the corners were measured on different $key"
    }
  }

  # every bit, instance, corner and check
  set lines {}
  set results [dict create]
  set means [dict create]
  foreach fields $measured {
    lassign $fields instance port direction corner mean arrival_max arrival_min slack_max slack_min note
    dict set means $instance $corner $mean
    foreach {check arrival slack} [list setup $arrival_max $slack_max hold $arrival_min $slack_min] {
      set result [judge $budget $port $direction $check $mean $arrival $slack $note]
      dict set results $port $instance $corner $check $result
      lappend lines [list $instance $port $direction $corner $check {*}$result]
    }
  }
  dict for {port per_instance} $results {
    foreach instance $instances {
      foreach corner {slow fast} {
        if {![dict exists $per_instance $instance $corner]} {
          fail "$instance/$port has no figures at $corner"
        }
      }
    }
  }

  # full table
  set file [open $out/budget_report.txt w]
  puts $file "Partition port budgets against flat slack, mode $flat_mode"
  puts $file ""
  foreach corner {slow fast} {
    foreach instance $instances {
      puts $file [format "%s %s: mean clock arrival %.3f ns" $corner $instance [dict get $means $instance $corner]]
    }
  }
  puts $file ""
  puts $file "budget ns is the partition's input or output delay, max for setup and min for hold."
  puts $file "For an input, top ns is its arrival at the partition's first cells after the mean clock arrival."
  puts $file "For an output, top ns is the time that the top needs before the next edge (setup), or the time"
  puts $file "after the mean clock arrival until which the top needs it held (hold), which the budget sets at the"
  puts $file "hold uncertainty less the min delay. The two margins are the sides' shares of the flat slack."
  puts $file ""
  set format "%-8s %-14s %-6s %-5s %-5s %9s %8s %10s %11s %10s  %s"
  puts $file [format $format instance port dir corner check "budget ns" "top ns" "top margin" "part margin" "flat slack" verdict]
  foreach line [lsort -command compare_lines $lines] {
    lassign $line instance port direction corner check limit top_ns top part slack verdict
    set shown {}
    foreach value [list $limit $top_ns $top $part $slack] digits {2 3 3 3 3} {
      if {$value eq ""} {
        lappend shown ""
      } else {
        lappend shown [format %.${digits}f $value]
      }
    }
    puts $file [format $format $instance $port $direction $corner $check {*}$shown $verdict]
  }
  close $file

  # rows: a bus is one row when all its bits share every mode's budget
  set groups [dict create]
  dict for {port per_instance} $results {
    set direction [lindex [lsearch -exact -inline -index 1 $measured $port] 2]
    set signature {}
    foreach mode $modes {
      foreach check {setup hold} {
        lappend signature [budget_text [dict get $budgets $mode] $port $direction $check]
      }
    }
    dict lappend groups [list [bus_name $port] $direction $signature] $port
  }
  set rows {}
  dict for {key ports} $groups {
    lassign $key bus direction signature
    set same_bus [lsearch -exact -all -inline -index 0 [dict keys $groups] $bus]
    if {[llength $same_bus] > 1} {
      foreach port $ports {
        lappend rows [list $port $direction $signature [list $port]]
      }
    } else {
      lappend rows [list $bus $direction $signature $ports]
    }
  }
  set rows [lsort -command compare_rows $rows]

  set counts [dict create met 0 miss 0 untimed 0]
  set check_counts [dict create met 0 miss 0 untimed 0]
  foreach line $lines {
    dict incr check_counts [lindex [split [lindex $line 10]] 0]
  }
  set side_rows [dict map {side label} $::miss_labels {list 0}]
  set side_checks $side_rows
  foreach line $lines {
    foreach side [lindex $line 11] {
      dict incr side_checks $side
    }
  }
  set table {}
  foreach row $rows {
    lassign $row name direction signature ports
    set label [row_label $name $ports]

    # worst headline figure of each instance, and the bit and top share behind it
    set cells {}
    set worst ""
    set shares {}
    foreach instance $instances {
      set cell {}
      foreach {corner check} {slow setup fast hold} {
        set least ""
        set reason ""
        foreach port $ports {
          lassign [dict get $results $port $instance $corner $check] limit top_ns top part slack verdict
          if {$slack eq ""} {
            set reason [regsub {^\S+ \((.*)\)$} $verdict {\1}]
            continue
          }
          if {$least eq "" || $slack < [lindex $least 0]} {
            set least [list $slack $port $top_ns]
          }
        }
        if {$least eq ""} {
          lappend cell $reason
          continue
        }
        lappend cell [signed [lindex $least 0]]
        if {$worst eq "" || [lindex $least 0] < [lindex $worst 0]} {
          set worst $least
        }
        if {$check eq "setup" && [lindex $least 2] ne ""} {
          lappend shares [list [lindex $least 2] $instance]
        }
      }
      if {[lindex $cell 0] eq [lindex $cell 1]} {
        lappend cells [lindex $cell 0]
      } else {
        lappend cells [join $cell " / "]
      }
    }
    set worst_bit [expr {[llength $ports] > 1 && $worst ne "" ? "``[lindex $worst 1]``" : ""}]
    if {[llength $shares]} {
      set shares [lsort -real -index 0 $shares]
      set nearest [format "%s (%.2f)" [lindex $shares 0 1] [lindex $shares 0 0]]
      set farthest [format "%s (%.2f)" [lindex $shares end 1] [lindex $shares end 0]]
    } else {
      set nearest none
      set farthest none
    }

    # verdict over every bit, instance, corner and check
    set missed [dict create]
    set timed 0
    foreach port $ports {
      foreach instance $instances {
        foreach corner {slow fast} {
          foreach check {setup hold} {
            lassign [dict get $results $port $instance $corner $check] limit top_ns top part slack verdict sides
            if {![string match untimed* $verdict]} {
              set timed 1
            }
            foreach side $sides {
              if {![dict exists $missed $side $check] || $corner ni [dict get $missed $side $check]} {
                dict lappend missed $side $check $corner
              }
            }
          }
        }
      }
    }
    if {[dict size $missed]} {
      set parts {}
      dict for {side checks} $missed {
        dict incr side_rows $side
        dict for {check corners} $checks {
          lappend parts "[dict get $::miss_labels $side] ($check at [join [lsort -decreasing $corners] { and }])"
        }
      }
      set verdict "miss: [join $parts {, }]"
      dict incr counts miss
    } elseif {$timed} {
      set verdict met
      dict incr counts met
    } else {
      set verdict untimed
      dict incr counts untimed
    }
    set budget_cells {}
    foreach value $signature {
      lappend budget_cells $value
    }
    lappend table [list $label $direction {*}$budget_cells {*}$cells $worst_bit $nearest $farthest $verdict]
  }

  # document
  set file [open $document w]
  puts $file ".. Generated by scripts/budget_report.tcl (make budget-report). Edit the generator, not this file."
  puts $file ""
  puts $file "======================"
  puts $file "Partition port budgets"
  puts $file "======================"
  puts $file ""
  puts $file "The partition ``lfsu_part`` is signed off alone against a budget at each port, and the top is built to the other side of the same budget."
  puts $file "The budget is the port's ``set_input_delay`` or ``set_output_delay`` in the partition's constraints of each mode, counted from the partition's mean clock arrival."
  puts $file "The maximum delay is the top's share of the period, and the partition has the rest."
  puts $file "The minimum delay is the hold budget."
  puts $file "An input may change that long after the mean clock arrival (before it where the figure is negative), and an output must hold until the mean clock arrival plus the hold uncertainty, less the figure."
  puts $file "A port that is bounded by ``set_max_delay -ignore_clock_latency`` counts the top's share from the top's own port, and the partition has the rest of the bound."
  puts $file ""
  puts $file "The flat figures are taken in one STA session for each corner on the sign-off netlists and parasitics of both levels, with the partitions linked as netlists and [dict get $sources slow FLAT_CLOCKS] clocks, in the ``$flat_mode`` mode."
  puts $file "Each instance column gives the setup slack at the slow corner and the hold slack at the fast corner in ns, each the least over the row's bits (one figure where both are the same)."
  puts $file "The flat slack of each bit is split into a top and a partition margin at the partition's first cells for an input and at its last cell for an output."
  puts $file "The partition's wire to its pin therefore counts on the top's side."
  puts $file "The partition's margin is taken with the top's real driver and load, so it differs somewhat from the partition's own sign-off figure, which uses the constraints' driver and load."
  puts $file ""
  puts $file "A row is a miss when a flat slack is negative or when a side uses more than its budget, in any instance at either corner, for setup or for hold."
  puts $file "Hold at the slow corner is held to the same budgets."
  puts $file "The nearest and the farthest instance are those where the top takes the least and the most of its setup budget at the slow corner, on the row's bit of least setup slack, given in ns after the name."
  puts $file "For an input that share is its arrival at the partition after the mean clock arrival, and for an output it is the part of the top's budget that the top uses."
  puts $file "Every bit is listed with both margins at both corners in ``[file join $out budget_report.txt]``."
  puts $file ""
  puts $file "Measurement"
  puts $file "==========="
  puts $file ""
  puts $file ".. list-table::"
  puts $file "   :header-rows: 1"
  puts $file ""
  puts $file "   * - Item"
  puts $file "     - Slow corner"
  puts $file "     - Fast corner"
  foreach {key label} {FLAT_PART_NETLIST "Partition netlist" FLAT_TOP_NETLIST "Top netlist" FLAT_PART_SPEF "Partition parasitics" \
      FLAT_TOP_SPEF "Top parasitics" FLAT_SDC "Flat constraints"} {
    puts $file "   * - $label"
    foreach corner {slow fast} {
      puts $file "     - ``[dict get $sources $corner $key]``"
    }
  }
  puts $file "   * - Standard-cell Liberty"
  foreach corner {slow fast} {
    puts $file "     - [dict get {platform "flow platform's" kit "kit's"} [dict get $sources $corner FLAT_STDCELL]]"
  }
  puts $file "   * - Partition constraints"
  puts $file "     - [join [lmap sdc [lsearch -all -inline -not [split $::env(FLAT_BUDGET_SDCS)] {}] {string cat `` $sdc ``}] {, }]"
  puts $file "     -"
  foreach instance $instances {
    puts $file "   * - Mean clock arrival of ``$instance`` (ns)"
    foreach corner {slow fast} {
      puts $file [format "     - %.3f" [dict get $means $instance $corner]]
    }
  }
  puts $file ""
  puts $file "Verdicts"
  puts $file "========"
  puts $file ""
  puts $file ".. list-table::"
  puts $file "   :header-rows: 1"
  puts $file ""
  puts $file "   * - Verdict"
  puts $file "     - Rows"
  puts $file "     - Checks of one bit"
  foreach verdict {met miss untimed} {
    puts $file "   * - $verdict"
    puts $file "     - [dict get $counts $verdict]"
    puts $file "     - [dict get $check_counts $verdict]"
  }
  dict for {side label} $::miss_labels {
    puts $file "   * - miss, $label"
    puts $file "     - [dict get $side_rows $side]"
    puts $file "     - [dict get $side_checks $side]"
  }
  puts $file ""
  puts $file "Ports"
  puts $file "====="
  puts $file ""
  puts $file "Budgets are in ns, for setup the top's share over the partition's and for hold the minimum delay."
  puts $file ""
  puts $file ".. list-table::"
  puts $file "   :header-rows: 1"
  puts $file ""
  puts $file "   * - Port"
  puts $file "     - Direction"
  foreach mode $modes {
    puts $file "     - ``$mode`` setup"
    puts $file "     - ``$mode`` hold"
  }
  foreach instance $instances {
    puts $file "     - ``$instance``"
  }
  puts $file "     - Worst bit"
  puts $file "     - Nearest"
  puts $file "     - Farthest"
  puts $file "     - Verdict"
  foreach row $table {
    set marker "   * -"
    foreach cell $row {
      if {$cell eq ""} {
        puts $file $marker
      } else {
        puts $file "$marker $cell"
      }
      set marker "     -"
    }
  }
  close $file

  set word [expr {[dict get $counts miss] ? "FAIL" : "PASS"}]
  set sides {}
  dict for {side label} $::miss_labels {
    lappend sides "$label [dict get $side_rows $side]"
  }
  puts "budget_report: mode $flat_mode, [llength $rows] rows: [dict get $counts met] met, [dict get $counts miss] missed, [dict get $counts untimed] untimed; misses by side: [join $sides {, }]; checks of one bit: [dict get $check_counts met] met, [dict get $check_counts miss] missed, [dict get $check_counts untimed] untimed"
  puts "budget_report: table in $document, every bit in $out/budget_report.txt: $word"
  if {$word eq "FAIL"} {
    exit 1
  }
}

proc row_label {name ports} {
  if {[llength $ports] == 1} {
    return "``[lindex $ports 0]``"
  }
  set indices [lsort -integer [lmap port $ports {bit_index $port}]]
  if {[lindex $indices end] - [lindex $indices 0] + 1 == [llength $indices]} {
    return "``$name\[[lindex $indices end]:[lindex $indices 0]\]``"
  }
  return "``$name\[[join $indices ,]\]``"
}

# instance, direction, port by bit, then slow before fast and setup before hold
proc compare_lines {a b} {
  foreach index {0 2 1 3 4} {
    set left [lindex $a $index]
    set right [lindex $b $index]
    switch $index {
      1 {
        set order [string compare [bus_name $left] [bus_name $right]]
        if {!$order} {
          set order [expr {[bit_index $left] - [bit_index $right]}]
        }
      }
      3 - 4 { set order [string compare $right $left] }
      default { set order [string compare $left $right] }
    }
    if {$order} {
      return $order
    }
  }
  return 0
}

proc compare_rows {a b} {
  set order [string compare [lindex $a 1] [lindex $b 1]]
  if {!$order} {
    set order [string compare [lindex $a 0] [lindex $b 0]]
  }
  return $order
}

if {[info commands ::sta::pin_property] ne ""} {
  source [file join [file dirname [info script]] flat_load.tcl]
  measure
} else {
  tabulate
}
