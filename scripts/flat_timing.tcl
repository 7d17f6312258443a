source [file join [file dirname [info script]] flat_load.tcl]
set failures 0
puts "flat_timing: $corner standard cells: $stdcell Liberty from $stdcell_lib"

proc verdict {name passed text} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  set text [string trim [regsub -all { +,} $text ,]]
  puts "flat_timing: $::corner $name: $text: $word"
  if {!$passed} {
    incr ::failures
  }
}

# parasitics: an unannotated driver may only be one with no load, and none may be partial
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set expected {}
set unannotated 0
set loaded {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    set section [expr {$partly eq "" ? "full" : "partial"}]
    dict set expected $section $count
    continue
  }
  # drivers stand one space in, their unannotated loads two
  if {![regexp {^ (\S+)\s*$} $line -> name]} continue
  if {$section eq "partial"} {
    lappend partial $name
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  set loads unknown
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1}]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
  }
  if {$loads ne "0"} {
    lappend loaded $name
  }
}
if {![dict exists $expected full] || ![dict exists $expected partial]
    || [dict get $expected full] != $unannotated || [dict get $expected partial] != [llength $partial]} {
  verdict parasitics 0 "annotation report not understood"
} else {
  verdict parasitics [expr {[llength $loaded] == 0 && [llength $partial] == 0}] \
    "$unannotated drivers without parasitics, [llength $loaded] of them with loads [lrange $loaded 0 2],\
    [llength $partial] partly annotated [lrange $partial 0 2]"
}

# clocks and derates as read
set clock_mode [expr {$propagated ? "propagated" : "ideal"}]
set written $::env(FLAT_OUT)/constraints_$corner.sdc
write_sdc $written
set file [open $written]
set constraints [read $file]
close $file
set late [regexp -all -inline -line {^set_timing_derate .*-late.*} $constraints]
set early [regexp -all -inline -line {^set_timing_derate .*-early.*} $constraints]
set derated [expr {[llength $late] > 0 && [llength $early] > 0
  && [llength [lsearch -all -not -regexp $late { 1\.05(00)?$}]] == 0
  && [llength [lsearch -all -not -regexp $early { 0\.95(00)?$}]] == 0}]
verdict constraints $derated \
  "[llength [all_clocks]] clocks ($clock_mode) from $::env(FLAT_SDC), derates [join [concat $early $late] {, }]"

# setup and hold
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    verdict $check 0 "no slack found (WNS '$wns')"
    continue
  }
  set endpoints [llength [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max 0.0]]
  verdict $check [expr {$wns >= 0.0}] [format "WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $wns $tns $endpoints]
}

# worst paths for the record
set report $::env(FLAT_OUT)/timing_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance input_pin net} > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance input_pin net} >> $report
report_tns -max >> $report
report_tns -min >> $report

if {$failures > 0} {
  puts "flat_timing: $corner: $failures checks failed, paths in $report"
  exit 1
}
puts "flat_timing: $corner: all checks passed, paths in $report"
