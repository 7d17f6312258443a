# Setup ECO, third session: extract the result as sign-off does and report its slack. The
# figures are a report; sign-off judges the layout.
set ::eco_design 5_route.odb
source [file join [file dirname [info script]] eco_common.tcl]

eco_extract after
lassign [eco_worst_slacks] setup hold
set kit_hold [eco_kit_hold]
puts [format "eco after: setup slow %.3f ns, hold fast %.3f ns, setup with the kit's Liberty %.3f ns, hold at fast with it %.3f ns" \
  $setup $hold [eco_kit_setup] $kit_hold]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::eco_reports/5_4_eco_after${::eco_suffix}.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $::eco_reports/5_4_eco_after_hold${::eco_suffix}.rpt
if {[eco_has_kit]} {
  report_checks -path_delay max -corner kit -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::eco_reports/5_4_eco_after_kit${::eco_suffix}.rpt
}
if {[eco_has_kitfast]} {
  report_checks -path_delay min -corner kitfast -group_path_count 5 -digits 3 > $::eco_reports/5_4_eco_after_hold_kit${::eco_suffix}.rpt
}
set worst_setup [expr {min($setup, [eco_kit_setup])}]
if {$::eco_round == 1 && $worst_setup < $::eco_round_floor} {
  puts [format "eco: another round, since setup reads %.3f ns, under the floor of %.3f ns" $worst_setup $::eco_round_floor]
}
if {$hold < $::eco_hold_floor} {
  error [format "eco: hold at fast fell to %.3f ns, under the floor of %.3f ns" $hold $::eco_hold_floor]
}
if {$kit_hold < $::eco_hold_floor} {
  error [format "eco: hold at fast with the kit's Liberty is %.3f ns, under the floor of %.3f ns" $kit_hold $::eco_hold_floor]
}
