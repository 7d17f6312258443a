# Shared by the setup ECO's three sessions (eco_repair.tcl, eco_route.tcl, eco_check.tcl).
#
# The flow's own repair works on estimated parasitics, and its final report extracts one
# nominal set for both corners, with the cut resistances that the platform's RC script
# leaves in the database (2 ohm a Via1 to Via4 cut, a tenth of the technology LEF's).
# Sign-off extracts with the same rules and the LEF's cut resistances, and times the slow
# corner with 1.12 times the extracted capacitance and the fast corner with 0.88 times (its
# timing section); on the aligner's and the row sequencer's paths that put setup 0.2 to
# 0.6 ns below the flow's own figure. The ECO therefore judges the routed top on a fresh
# extraction with the LEF's cut resistances, scaled per corner in the same way.

source $::env(SCRIPTS_DIR)/load.tcl
# A second round (TOP_ECO_ROUND 2, see flow/top/top.mk) starts from the first round's result,
# which the stage copies to TOP_ECO_INPUT, and names its reports with a suffix of its own.
set ::eco_round [expr {[info exists ::env(TOP_ECO_ROUND)] ? $::env(TOP_ECO_ROUND) : 1}]
set ::eco_suffix [expr {$::eco_round == 1 ? "" : "_round$::eco_round"}]
if {![info exists ::eco_design]} {
  set ::eco_design [expr {[info exists ::env(TOP_ECO_INPUT)] ? $::env(TOP_ECO_INPUT) : "5_3_fillcell.odb"}]
}
load_design $::eco_design 5_1_grt.sdc
set_propagated_clock [all_clocks]

set ::eco_reports $::env(REPORTS_DIR)
set ::eco_results $::env(RESULTS_DIR)
set ::eco_edits $::env(RESULTS_DIR)/5_4_eco_edits.txt
# The stage's settings live here rather than in the flow configuration, whose every change
# reruns the whole top from synthesis.
set ::eco_setup_margin 0.1
set ::eco_hold_floor 0.02
# After the first round's rerouting, a setup slack at slow or at kit under this floor calls for a
# second round on the rerouted database: on the build of d869368 the kit's setup read +0.101 ns
# on the wires before the first round's rerouting and -0.065 ns after it.
set ::eco_round_floor 0.03

# cut resistances as the technology LEF gives them
proc eco_cut_resistances {} {
  set file [open $::env(TECH_LEF)]
  set text [read $file]
  close $file
  set values {}
  set layer ""
  set cut 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    }
  }
  if {[dict size $values] == 0} {
    error "no cut layer resistances found in $::env(TECH_LEF)"
  }
  set tech [ord::get_db_tech]
  dict for {name ohms} $values {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "cut layer $name of the technology LEF is not in the database"
    }
    puts [format "eco: %s %s ohm in the database, %s in the technology LEF" $name [$layer getResistance] $ohms]
    $layer setResistance $ohms
  }
}

# Extraction rewrites the stored wires in a form that the detailed router cannot read back
# (DRT-1010, "Unsupported non-orthogonal wire"), so it runs only in sessions that write no
# database.
proc eco_extract {tag} {
  eco_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::eco_results/5_4_eco_$tag.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT\s+1\s+PF\s*$} $text]} {
    error "no *C_UNIT 1 PF line in $nominal"
  }
  foreach {corner scale} {slow 1.12 fast 0.88 kit 1.12 kitfast 0.88} {
    if {$corner ni $::env(CORNERS)} continue
    set copy $::eco_results/5_4_eco_${tag}_$corner.spef
    set file [open $copy w]
    puts -nonewline $file [regsub -line {^\*C_UNIT\s+1\s+PF\s*$} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $copy
    file delete $copy
  }
  file delete $nominal
}

# The repair and check sessions also load a third corner, kit: the slow corner with the kit's
# own standard-cell Liberty (a later revision, 0.1.4, than the flow platform's 0.1.3, which the
# flow and sign-off read; see runs/liberty_revision.rst). Its setup is repaired with the slow
# corner's, by sizing only, and reported beside it.
proc eco_has_kit {} {
  return [expr {"kit" in $::env(CORNERS)}]
}

# The repair and check sessions load a fourth corner too, kitfast: the fast corner with the kit's
# Liberty, at which the hold floor of the repair's delay cells is judged as at fast.
proc eco_has_kitfast {} {
  return [expr {"kitfast" in $::env(CORNERS)}]
}

# the corners at which the hold floor is judged
proc eco_hold_corners {} {
  return [expr {[eco_has_kitfast] ? {fast kitfast} : {fast}}]
}

# worst hold slack at kitfast in ns, or the fast corner's where it is not loaded
proc eco_kit_hold {} {
  if {![eco_has_kitfast]} {
    return [lindex [eco_worst_slacks] 1]
  }
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene kitfast] min]]
}

# worst setup slack at slow and hold slack at fast, in ns
proc eco_worst_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
}

# worst setup slack at the kit corner in ns, or the slow corner's where it is not loaded
proc eco_kit_setup {} {
  if {![eco_has_kit]} {
    return [lindex [eco_worst_slacks] 0]
  }
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene kit] max]]
}
