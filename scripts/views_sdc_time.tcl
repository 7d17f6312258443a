set level $::env(TIME_LEVEL)
set mode $::env(TIME_MODE)
set corner $::env(TIME_CORNER)

# liberty: the kit's, and at the top the partition's own view
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "time: corner $corner is neither slow nor fast" }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
if {$level eq "lfsu_part"} {
  foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
} else {
  read_liberty lfsu_part_$corner.lib
}

read_verilog $level.v
link_design $level
read_sdc ${level}_${mode}_$corner.sdc

read_spef ${level}_$corner.spef

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -format full_clock_expanded -digits 4 >setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 >hold.rpt
