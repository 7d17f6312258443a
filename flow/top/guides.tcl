set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu [expr {$::env(TOP_CHANNEL) / 2.0}]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lfsu_part" && [regexp {(\d+)$} [$inst getName] -> q]} {
    dict set partitions $q $inst
  }
}

# columns and strips around the partition cluster
set xs {}
set ys {}
foreach inst [dict values $partitions] {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set west_x [list [$core xMin] [expr {[tcl::mathfunc::min {*}$xs] - $halo}]]
set east_x [list [expr {[tcl::mathfunc::max {*}$xs] + $halo}] [$core xMax]]
set north_y [list [expr {[tcl::mathfunc::max {*}$ys] + $halo}] [$core yMax]]

# pin band of each partition and the side it faces
set bands {}
dict for {q inst} $partitions {
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend ys [$box yMin] [$box yMax]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set box [$inst getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? "west" : "east"}]
  dict set bands $q [list $side [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

proc members {pattern} {
  upvar block block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
  }
  if {![llength $found]} { utl::error FLW 903 "no instance matches $pattern" }
  return $found
}

# length across the region that holds the members at the guide density along the given length
proc depth {members length {density ""}} {
  if {$density eq ""} { set density $::env(TOP_GUIDE_DENSITY) }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {round(max($area / $density / $length, [ord::microns_to_dbu 30]))}]
}

# Regions are kept small, clear of a lane along the core edge for the port buffers, and on whole
# sites and rows, because the detailed placer keeps every other cell out of a region, inclusive
# or not, and checks that no member straddles its edge.
proc guide {name members x_low y_low x_high y_high} {
  upvar block block core core
  set lane [ord::microns_to_dbu 15]
  set x_low [expr {max($x_low, [$core xMin] + $lane)}]
  set y_low [expr {max($y_low, [$core yMin] + $lane)}]
  set x_high [expr {min($x_high, [$core xMax] - $lane)}]
  set y_high [expr {min($y_high, [$core yMax] - $lane)}]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set x_low [expr {[$core xMin] + int(ceil(double($x_low - [$core xMin]) / $site_width)) * $site_width}]
  set x_high [expr {[$core xMin] + int(floor(double($x_high - [$core xMin]) / $site_width)) * $site_width}]
  set y_low [expr {[$core yMin] + int(ceil(double($y_low - [$core yMin]) / $row_height)) * $row_height}]
  set y_high [expr {[$core yMin] + int(floor(double($y_high - [$core yMin]) / $row_height)) * $row_height}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "region %s: %d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] \
    {*}[lmap value [list $x_low $y_low $x_high $y_high] {ord::dbu_to_microns $value}]]
  return [list $x_low $y_low $x_high $y_high]
}

# first stations in the west column between the pin bands of NW and SW, next to the partitions
set first [members {^u_bcast\.g_part\[\d\]\.first_}]
set y_low [lindex [dict get $bands 1] 2]
set y_high [lindex [dict get $bands 0] 1]
set x_high [lindex $west_x 1]
set first_box [guide first_stations $first [expr {$x_high - [depth $first [expr {$y_high - $y_low}]]}] $y_low $x_high $y_high]

# Sensor port and black level between the first stations and the sensor pins, as high as their
# area needs. Spread over the whole gap between the pin bands, the black-level subtract took
# 7.5 ns at slow, most of it wire.
set sensor [members {^u_(sensor_in|black|rst_sync)\.}]
set sensor_y {}
foreach bterm [$block getBTerms] {
  if {![string match sensor_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend sensor_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set center [expr {([tcl::mathfunc::min {*}$sensor_y] + [tcl::mathfunc::max {*}$sensor_y]) / 2}]
set half [expr {[depth $sensor [expr {[lindex $first_box 0] - [lindex $west_x 0]}]] / 2}]
guide sensor $sensor [lindex $west_x 0] [expr {$center - $half}] [lindex $first_box 0] [expr {$center + $half}]

# last stations and row command registers beside the pins of their partition
set last_boxes {}
dict for {q band} $bands {
  lassign $band side y_low y_high
  set last [members "^u_bcast\\.g_part\\\[$q\\\]\\.(last|row)_"]
  set depth [depth $last [expr {$y_high - $y_low}]]
  if {$side eq "west"} {
    set x_high [lindex $west_x 1]
    dict set last_boxes $q [guide last_stations_$q $last [expr {$x_high - $depth}] $y_low $x_high $y_high]
  } else {
    set x_low [lindex $east_x 0]
    dict set last_boxes $q [guide last_stations_$q $last $x_low $y_low [expr {$x_low + $depth}] $y_high]
  }
}

# The north strip's side along the partitions is left to the buses that turn east from the west
# column. With the row sequencer and the registers across the whole strip, global routing ran
# short of tracks there and routed across NW.
lassign $north_y y_low y_high
set y_low [expr {$y_low + [ord::microns_to_dbu $::env(TOP_NORTH_BUS_LANE)]}]

# Row sequencer, clear of the corner where the buses turn. At the common guide density its
# region came to 1,155 by 75 um on the build of d869368, and the lost-row test's gates drove
# 0.06 pF across it (flat setup -0.065 ns with the kit's Liberty), so it is packed closer.
set rowseq [members {^u_rowseq\.}]
set x_low [expr {[lindex $west_x 1] + $halo + [ord::microns_to_dbu $::env(TOP_CORNER_CLEAR)]}]
set rowseq_depth [depth $rowseq [expr {$y_high - $y_low}] $::env(TOP_ROWSEQ_DENSITY)]
set rowseq_box [guide rowseq $rowseq $x_low $y_low [expr {$x_low + $rowseq_depth}] $y_high]

# registers and the APB slave, centred on the APB pins
set registers [members {^u_(regs|apb|prst_sync)\.}]
set apb_x {}
foreach bterm [$block getBTerms] {
  if {![string match apb_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend apb_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set center [expr {([tcl::mathfunc::min {*}$apb_x] + [tcl::mathfunc::max {*}$apb_x]) / 2}]
set half [expr {[depth $registers [expr {$y_high - $y_low}]] / 2}]

# Regions must not overlap, or the detailed placer leaves members of one in the other
# (DPL-0008). The registers move east of the row sequencer where the two would meet.
set x_low [expr {max($center - $half, [lindex $rowseq_box 2] + [ord::microns_to_dbu 10])}]
guide registers $registers $x_low $y_low [expr {$x_low + 2 * $half}] $y_high
