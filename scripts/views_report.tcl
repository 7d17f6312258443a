lassign $argv folder corners before levels
if {$levels eq ""} { set levels {lfsu_part lfsu_top} }
set failures 0

proc fail {text} {
  puts "views_compare: $text: FAIL"
  incr ::failures
}

# session figures: label interface direction check slack [figure]
proc figures {path} {
  if {![file readable $path]} {
    fail "$path not found"
    return {}
  }
  set file [open $path]
  set found {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[catch {llength $line}] || [llength $line] < 5} {
      fail "line not understood in $path: $line"
      continue
    }
    lassign $line label interface direction check slack figure
    dict set found [list $label $check] [list $interface $direction $slack $figure]
  }
  close $file
  return $found
}

# Each view bounds the checks that it is built for: every input check, the late output at
# slow and typical, the early output at fast. The other output check is shown, not judged.
proc judged {corner direction check} {
  if {$direction eq "input"} { return 1 }
  return [expr {($check eq "setup") == ($corner ne "fast")}]
}

proc number {value} {
  if {![string is double -strict $value]} { return - }
  return [format %.3f $value]
}

foreach corner $corners {
  set flat [figures $folder/flat_$corner.txt]
  foreach {level session} {lfsu_part part lfsu_top top} {
    if {$level ni $levels} continue
    set view [figures $folder/${session}_$corner.txt]
    set earlier [expr {$before ne "" ? [figures $folder/before/${session}_$corner.txt] : {}}]
    if {[dict size $view] == 0} {
      fail "$level $corner: no figures"
      continue
    }
    puts ""
    puts "$level, $corner"
    puts [format "%-22s %-14s %-6s %5s %9s %9s %9s %9s %9s  %s" port interface kind check \
      "before" "optimism" "Liberty" "flat" "optimism" verdict]
    dict for {key values} $view {
      lassign $key label check
      lassign $values interface direction slack figure
      set kind [expr {$direction eq "input" ? "constr" : "c->q"}]
      set row [format "%-22s %-14s %-6s %5s" $label $interface $kind $check]
      if {![dict exists $flat $key] || ![string is double -strict $slack] || ![string is double -strict $figure]} {
        fail "$level $corner $label $check: figure missing"
        continue
      }
      set flat_slack [lindex [dict get $flat $key] 2]
      if {![string is double -strict $flat_slack]} {
        fail "$level $corner $label $check: flat figure missing"
        continue
      }

      # the view's slack less flat slack, which is how much later or earlier the view reads
      set optimism [expr {$slack - $flat_slack}]
      set flat_figure [expr {$direction eq "output" && $check eq "hold" ? $figure - $optimism : $figure + $optimism}]
      set earlier_figure -
      set earlier_optimism -
      if {[dict exists $earlier $key]} {
        lassign [dict get $earlier $key] - - earlier_slack earlier_value
        if {[string is double -strict $earlier_slack]} {
          set earlier_optimism [number [expr {$earlier_slack - $flat_slack}]]
          set earlier_figure [number $earlier_value]
        }
      }
      set verdict "not bounded"
      if {[judged $corner $direction $check]} {
        # optimism below half a picosecond is rounding
        set verdict [expr {$optimism < 0.0005 ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
      }
      puts [format "%s %9s %9s %9s %9s %9s  %s" $row $earlier_figure $earlier_optimism [number $figure] \
        [number $flat_figure] [number $optimism] $verdict]
    }
    dict for {key values} $flat {
      if {[dict exists $view $key]} continue
      if {($level eq "lfsu_part") == [string match u_part* [lindex $key 0]]} {
        fail "$level $corner [join $key { }]: in flat timing only"
      }
    }
  }
}

puts ""
if {$failures > 0} {
  puts "views_compare: $failures figures optimistic or missing: FAIL"
  exit 1
}
puts "views_compare: no compared arc is optimistic: PASS"
