# TopMetal1 over a partition belongs to its own supply straps. The rest of that layer is blocked
# there, so that the top's straps stop at the partition edge and no signal crosses it on TopMetal1.
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "lfsu_part"} continue
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  set straps {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $top_metal} continue
        if {$mirrored} {
          lappend straps [list [expr {[$box xMax] - [$shape xMax]}] [expr {[$box xMax] - [$shape xMin]}]]
        } else {
          lappend straps [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
        }
      }
    }
  }
  set x [$box xMin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap low high
    if {$low > $x} { odb::dbObstruction_create $block $top_metal $x [$box yMin] $low [$box yMax] }
    set x [expr {max($x, $high)}]
  }
  odb::dbObstruction_create $block $top_metal $x [$box yMin] [$box xMax] [$box yMax]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top grid, fed at the outline from the core ring of the chip
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_boundary

# The columns' Metal1 rails end at the partitions, up to 77 um past the last periodic strap, and a
# clock buffer there dropped 29 mV. A strap pair at each inner column edge feeds those ends. Both
# straps of a pair must lie over the column's rows, which the halo keeps back from the partitions,
# or the strap gets no via to the rails: with the pair placed from the partition edge alone, the
# east pair's VDD strap fell 4 um short of the rows and a clock leaf buffer there dropped 21.6 mV.
# The offset is the first strap's centre line; each strap is 5 um wide, 3 um apart.
set core_x [[$block getCoreArea] xMin]
set cluster_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "lfsu_part" ? [[$inst getBBox] xMin] : 1e12}}]]
set cluster_east [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "lfsu_part" ? [[$inst getBBox] xMax] : -1e12}}]]
set west_rows_end -1
set east_rows_start -1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $cluster_west && [$box xMax] > $west_rows_end} { set west_rows_end [$box xMax] }
  if {[$box xMin] >= $cluster_east && ($east_rows_start < 0 || [$box xMin] < $east_rows_start)} {
    set east_rows_start [$box xMin]
  }
}
if {$west_rows_end < 0 || $east_rows_start < 0} { error "pdn: no column rows beside the partitions" }
set inset [ord::microns_to_dbu 1.0]
set half [ord::microns_to_dbu 2.5]
set pair [ord::microns_to_dbu 8.0]
set centers [list [expr {$west_rows_end - $inset - $half - $pair}] [expr {$east_rows_start + $inset + $half}]]
puts "pdn: inner column strap pairs from [ord::dbu_to_microns [lindex $centers 0]] and [ord::dbu_to_microns [lindex $centers 1]] um, rows end at [ord::dbu_to_microns $west_rows_end] and start at [ord::dbu_to_microns $east_rows_start] um"
foreach center $centers {
  add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -spacing 3.0 -pitch 100.0 -number_of_straps 1 \
    -offset [ord::dbu_to_microns [expr {$center - $core_x}]] -starts_with POWER -extend_to_boundary
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions carry their own grid up to TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells lfsu_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
