source [file join [file dirname [info script]] flat_load.tcl]
set budget_top 5.0
source [file join [file dirname [info script]] .. flow part constraints budget.tcl]
set hold_uncertainty 0.05
set failures 0

proc verdict {name passed text} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  set text [string trim [regsub -all { +,} $text ,]]
  puts "check_clock_skew: $::corner $name: $text: $word"
  if {!$passed} {
    incr ::failures
  }
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc worst_arrival {pins side {edges {rise fall}}} {
  set times {}
  foreach pin $pins {
    foreach edge $edges {
      set value [sta::pin_property $pin arrival_${side}_$edge]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend times $value
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$times]
}

proc range_text {values} {
  if {![llength $values]} {
    return "none"
  }
  return [format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {!$propagated} {
  verdict clock_tree 0 "clocks are ideal, so no skew can be measured"
  exit 1
}

# A clock pin slew far above a buffered tree's means the inputs predate clock tree synthesis,
# and their latencies would be those of one unbuffered net.
set slews {}
foreach pin [all_registers -clock_pins] {
  set slew [sta::pin_property $pin slew_max]
  if {[string is double -strict $slew]} {
    lappend slews $slew
  }
}
set worst_slew [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : 1e9}]
verdict clock_tree [expr {[llength $slews] > 0 && $worst_slew <= 0.5}] \
  [format "%d register clock pins, slew up to %.3f ns, a built tree stays under 0.5" [llength $slews] $worst_slew]

# one worst path through every partition port bit, setup at slow and hold at fast
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set report [open $::env(FLAT_OUT)/clock_skew_$corner.txt w]
puts $report [format "%-26s %-8s %-45s %-45s %8s %8s %8s %9s" \
  port dir "top register" "partition register" "top ns" "part ns" "skew" "allowance"]
foreach partition $partitions {
  set top_latencies {}
  set part_latencies {}
  set pairs 0
  set over {}
  set least ""
  foreach port [get_pins $partition/*] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set inner [get_nets -quiet $name]
    if {$inner eq ""} continue
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects $inner] {
      if {[get_property $leaf direction] eq $direction} {
        lappend leaves $leaf
      }
    }
    if {![llength $leaves] || [sta::is_clock [lindex $leaves 0]]} continue
    set ends [find_timing_paths -through $port -path_delay $side]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    if {![$end is_check]} continue

    # Take everything from the path end first: a later arrival query starts a new search,
    # which frees the path ends.
    set capture [ns [$end target_clk_delay]]
    set arrival [ns [$end data_arrival_time]]
    set margin [ns [$end margin]]
    set pins [[$end path] pins]
    set end_pin [lindex $pins 0]
    set clock_pin ""
    for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
      if {[get_property [lindex $pins $index] is_register_clock]} {
        set clock_pin [lindex $pins $index]
        set start_pin [lindex $pins [expr {$index - 1}]]
        break
      }
    }
    if {$clock_pin eq ""} continue
    set launch_name [get_full_name [get_cells -of_objects $start_pin]]
    set capture_name [get_full_name [get_cells -of_objects $end_pin]]
    set launch_inside [string match $partition/* $launch_name]
    set capture_inside [string match $partition/* $capture_name]
    if {$launch_inside == $capture_inside} continue
    incr pairs

    set launch [worst_arrival $clock_pin $side rise]
    set boundary [worst_arrival $leaves $side]
    if {$direction eq "input"} {
      lappend top_latencies $launch
      lappend part_latencies $capture
      set top_delay [expr {$boundary - $launch}]
      set part_delay [expr {$arrival - $boundary}]
    } else {
      lappend part_latencies $launch
      lappend top_latencies $capture
      set part_delay [expr {$boundary - $launch}]
      set top_delay [expr {$arrival - $boundary}]
    }

    # what the top side's 5 ns leaves after its own data path, or for hold its shortest delay and
    # the partition's hold budget
    if {$check eq "setup"} {
      set skew [expr {$launch - $capture}]
      set allowance [expr {$direction eq "input" ? $budget_top - $top_delay : $budget_top - $top_delay - $margin}]
    } else {
      set skew [expr {$capture - $launch}]
      set allowance [expr {$direction eq "input" ? $top_delay + $part_hold_input_lead \
        : $top_delay - $margin - $hold_uncertainty + $part_hold_output_hold}]
    }
    set spare [expr {$allowance - $skew}]
    if {$least eq "" || $spare < [lindex $least 0]} {
      set least [list $spare [string range $name [string length $partition/] end] $skew $allowance]
    }
    if {$spare < 0} {
      lappend over [string range $name [string length $partition/] end]
    }
    set top_register [expr {$direction eq "input" ? $launch_name : $capture_name}]
    set part_register [expr {$direction eq "input" ? $capture_name : $launch_name}]
    puts $report [format "%-26s %-8s %-45s %-45s %8.3f %8.3f %8.3f %9.3f" \
      $name $direction $top_register $part_register $top_delay $part_delay $skew $allowance]
  }
  if {!$pairs} {
    verdict $partition 0 "no register-to-register path across the partition's ports"
    continue
  }
  lassign $least spare port skew allowance
  verdict $partition [expr {[llength $over] == 0}] [format \
    "%d port paths, insertion top %s ns, partition %s ns, worst %s skew %.3f ns against %.3f allowed at %s, %d over [lrange $over 0 3]" \
    $pairs [range_text $top_latencies] [range_text $part_latencies] $check $skew $allowance $port [llength $over]]
}
close $report

if {$failures > 0} {
  puts "check_clock_skew: $corner: $failures checks failed, pairs in $::env(FLAT_OUT)/clock_skew_$corner.txt"
  exit 1
}
puts "check_clock_skew: $corner: all checks passed, pairs in $::env(FLAT_OUT)/clock_skew_$corner.txt"
