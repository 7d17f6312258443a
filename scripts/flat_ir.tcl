set level $::env(FLAT_IR_LEVEL)
set out $::env(FLAT_OUT)
set supply 1.2
set activity 0.1
set failures 0

proc verdict {name passed text} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  puts "flat_ir: $::level $name: $text: $word"
  if {!$passed} {
    incr ::failures
  }
}

# liberty at the typical corner, where the workload's power is given
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the flow platform's standard-cell Liberty, as the flow and sign-off read it
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
if {$level eq "top"} {
  read_liberty $::env(FLAT_PART_VIEW)
}
set database $::env(FLAT_IR_ODB)
if {![file readable $database]} {
  error "database $database not found"
}
read_db $database
read_sdc $::env(FLAT_IR_SDC)

# parasitics: extracted where they exist, else estimated from placement
if {$::env(FLAT_IR_SPEF) ne ""} {
  read_spef $::env(FLAT_IR_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# power: the workload's figures per instance, or a stated toggle activity on every net
set block [ord::get_db_block]
set power_file $::env(FLAT_IR_POWER)
if {$power_file ne ""} {
  if {![file readable $power_file]} {
    error "power figures $power_file not found"
  }
  set file [open $power_file]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set header [split [lindex $lines 0] "\t"]
  set name_column [lsearch -regexp $header {^(instance|name)$}]
  set power_column [lsearch -regexp $header {^total}]
  if {$name_column < 0 || $power_column < 0} {
    error "no instance and total power columns in $power_file: $header"
  }
  switch -- [lindex $header $power_column] {
    total_w { set scale 1.0 }
    total_mw { set scale 1e-3 }
    default { error "unit of [lindex $header $power_column] in $power_file not known" }
  }
  # The power figures name instances without the database's escapes (brackets, and a slash
  # that is part of a name rather than a level), so each database name is looked up by its
  # plain form, which must be unique.
  set plain_names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    if {[dict exists $plain_names $plain]} {
      error "two instances read as $plain once their escapes are taken out"
    }
    dict set plain_names $plain $name
  }
  set total 0.0
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    set name [lindex $fields $name_column]
    set power [lindex $fields $power_column]
    if {![string is double -strict $power] || ![dict exists $plain_names $name]} {
      error "line not understood in $power_file: $line"
    }
    set_pdnsim_inst_power -inst [dict get $plain_names $name] -power [expr {$power * $scale}]
    set total [expr {$total + $power * $scale}]
  }
  set source "workload figures from $power_file"
} else {
  set_power_activity -global -activity $activity
  set_power_activity -input -activity $activity
  set total [sta::design_power [sta::cmd_scene]]
  set total [lindex $total 3]
  set source "estimate at a toggle activity of $activity a clk cycle on every net"
}

# The partitions' own power goes on their supply pins at the top, since their abstract carries none.
if {$level eq "top"} {
  set part_file $out/ir_part_power.txt
  if {![file readable $part_file]} {
    error "partition power $part_file not found, run the partition first"
  }
  set file [open $part_file]
  set part_power [string trim [read $file]]
  close $file
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lfsu_part"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $part_power
      set total [expr {$total + $part_power}]
    }
  }
} else {
  set file [open $out/ir_part_power.txt w]
  puts $file $total
  close $file
}
verdict power 1 [format "%.2f mW, %s" [expr {$total * 1e3}] $source]

# sources: the TopMetal1 pins over the whole partition at its own level, and at the top only the
# strap ends on the outline. The grid also puts pins on strap pieces inside the die, and those
# would feed the channels directly, so they are left out of the source list.
set sources {}
if {$level eq "top"} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  foreach net {VDD VSS} {
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set edge 0
    set inside 0
    set locations $out/ir_top_$net.loc
    set file [open $locations w]
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax] && [$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} {
            incr inside
            continue
          }
          incr edge
          puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {min([$box getDX], [$box getDY]) / double($dbu)}] $voltage]
        }
      }
    }
    close $file
    dict set sources $net [list -vsrc $locations]
    verdict ${net}_sources [expr {$edge > 0}] "$edge strap ends on the outline, $inside pin shapes inside the die left out"
  }
} else {
  dict set sources VDD {}
  dict set sources VSS {}
}

set limit [expr {$::env(FLAT_IR_LIMIT_PCT) / 100.0 * $supply}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drops {}
foreach net {VDD VSS} {
  set voltages $out/ir_${level}_$net.csv
  file delete -force $voltages
  analyze_power_grid -net $net -voltage_file $voltages {*}[dict get $sources $net]
  if {![file readable $voltages]} {
    verdict $net 0 "no voltages written"
    continue
  }
  set file [open $voltages]
  gets $file
  set worst 0.0
  set nodes 0
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ","] end]
    if {![string is double -strict $voltage]} {
      error "line not understood in $voltages: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr nodes
  }
  close $file
  dict set drops $net $worst
  verdict $net [expr {$nodes > 0 && $worst <= $limit}] [format "worst drop %.2f mV (%.3f%%) at %d pins, limit %.2f%%" \
    [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $nodes $::env(FLAT_IR_LIMIT_PCT)]
}

# the two levels' drops add
if {$level eq "top"} {
  set file [open $out/ir_part_drops.txt]
  set part_drops [string trim [read $file]]
  close $file
  foreach net {VDD VSS} {
    set sum [expr {[dict get $part_drops $net] + [dict get $drops $net]}]
    verdict ${net}_sum [expr {$sum <= 0.03 * $supply}] [format "partition %.2f mV plus top %.2f mV, %.3f%% of the supply, limit 3%%" \
      [expr {[dict get $part_drops $net] * 1e3}] [expr {[dict get $drops $net] * 1e3}] [expr {100.0 * $sum / $supply}]]
  }
} else {
  set file [open $out/ir_part_drops.txt w]
  puts $file $drops
  close $file
}

if {$failures > 0} {
  puts "flat_ir: $level: $failures checks failed"
  exit 1
}
puts "flat_ir: $level: all checks passed"
