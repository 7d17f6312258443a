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
# clock buffer there dropped 29 mV. A strap pair at each inner column edge feeds those ends.
set core_x [[$block getCoreArea] xMin]
set cluster_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "lfsu_part" ? [[$inst getBBox] xMin] : 1e12}}]]
set cluster_east [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "lfsu_part" ? [[$inst getBBox] xMax] : -1e12}}]]
foreach center [list [expr {$cluster_west - [ord::microns_to_dbu 17.0]}] [expr {$cluster_east + [ord::microns_to_dbu 9.5]}]] {
  add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -spacing 3.0 -pitch 100.0 -number_of_straps 1 \
    -offset [ord::dbu_to_microns [expr {$center - $core_x}]] -starts_with POWER -extend_to_boundary
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions carry their own grid up to TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells lfsu_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
