# The partition abstract carries no antenna areas, so check_antennas can't see a net that
# breaks the rule across the partition edge. Each partition input gets a diode on the top
# side of its pin, and each gate that a partition output drives gets one beside it; the
# partition's input pins then get antenna areas from a table (below).
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set offset [ord::microns_to_dbu 20]
set count 0

proc add_diode {net x y} {
  upvar block block diode diode count count
  set inst [odb::dbInst_create $block $diode partition_antenna_$count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "lfsu_part"} continue
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $offset : [$box xMax] + $offset}]
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "partition antenna diodes: $count"

# The diode beside a partition input did not always protect the gate behind it: the router can
# join it through Metal4 while a Metal3 run into the pin is judged without it (a ratio of 239.7 on
# one net in the clean run of 6b50890). The partition master's input pins get the antenna areas
# of the table that scripts/partition_antenna_table.py writes from the routed partition, so that
# the antenna checks and repairs of global and detailed routing and of the ECO judge the top's
# wires into each pin against the gate behind it, with the partition's own metal allowed for.
proc apply_partition_antenna_table {path} {
  set master [[ord::get_db] findMaster lfsu_part]
  set tech [ord::get_db_tech]
  if {$master eq "NULL"} { utl::error FLW 920 "no lfsu_part master for the antenna table" }
  set file [open $path]
  set rows 0
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 7} { utl::error FLW 921 "antenna table line not understood: $line" }
    lassign $line pin layer gate effective diff internal diode_layer
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { utl::error FLW 922 "antenna table names $pin, which lfsu_part does not have" }
    if {[$mterm getIoType] ne "INPUT"} { utl::error FLW 923 "antenna table names $pin, not an input" }
    if {[$mterm hasDefaultAntennaModel]} { utl::error FLW 924 "lfsu_part pin $pin already has antenna areas" }
    set routing [$tech findLayer $layer]
    if {$routing eq "NULL"} { utl::error FLW 925 "antenna table names layer $layer" }
    $mterm createDefaultAntennaModel
    [$mterm getDefaultAntennaModel] addGateAreaEntry $effective $routing
    if {$diff > 0} {
      $mterm addDiffAreaEntry $diff $routing
    }
    incr rows
  }
  close $file
  if {$rows == 0} { utl::error FLW 926 "antenna table $path has no rows" }
  puts "partition antenna table: $rows input pins of lfsu_part carry antenna areas"
}
apply_partition_antenna_table $::env(TOP_PART_ANTENNA)

global_connect
detailed_placement
check_placement -verbose
