# The partition abstract carries no antenna areas, so check_antennas can't see a net that
# breaks the rule across the partition edge. Each partition input gets a diode on the top
# side of its pin, and each gate that a partition output drives gets one beside it.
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

# The engine's own input pins get the same protection as the partition's: a diode beside each
# input pin, clocks and resets included, so that a chip wire into the pin is judged with the
# diode. It stands at the pin, pulled inside the core, so that the router joins it at or below
# the pin's layer; the abstract's antenna table checks that (scripts/engine_antenna_table.py).
set core [$block getCoreArea]
set width [$diode getWidth]
set height [$diode getHeight]
set port_diodes {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  set inst [odb::dbInst_create $block $diode port_antenna_[llength $port_diodes]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  lappend port_diodes [list $inst $bterm]
}
if {![llength $port_diodes]} { utl::error FLW 922 "no input pin was given a diode" }
puts "input pin diodes: [llength $port_diodes]"

# The diode beside a partition input did not always protect the gate behind it: the router can
# join it through Metal4 while a Metal3 run into the pin is judged without it (a ratio of 239.7 on
# one net in the clean run of 6b50890). The partition's abstract therefore states each input's
# antenna areas (scripts/partition_antenna_lef.py), which the antenna checks and repairs of
# global and detailed routing and of the ECO read; an abstract without them stops the stage.
set master [[ord::get_db] findMaster lfsu_part]
if {$master eq "NULL"} { utl::error FLW 920 "no lfsu_part master" }
set stated 0
foreach mterm [$master getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm hasDefaultAntennaModel]} { incr stated }
}
if {$stated == 0} { utl::error FLW 921 "the lfsu_part abstract states no antenna areas on its inputs" }
puts "partition abstract: $stated input pins with antenna areas"

global_connect
detailed_placement
check_placement -verbose

# how far legalization took each input pin's diode from its pin
set farthest 0
set farthest_pin ""
foreach pair $port_diodes {
  lassign $pair inst bterm
  set box [$bterm getBBox]
  set cell [$inst getBBox]
  set dx [expr {max(0, max([$cell xMin] - [$box xMax], [$box xMin] - [$cell xMax]))}]
  set dy [expr {max(0, max([$cell yMin] - [$box yMax], [$box yMin] - [$cell yMax]))}]
  if {$dx + $dy >= $farthest} {
    set farthest [expr {$dx + $dy}]
    set farthest_pin [$bterm getName]
  }
}
puts [format "input pin diodes: farthest %.2f um from its pin, at %s" [ord::dbu_to_microns $farthest] $farthest_pin]
