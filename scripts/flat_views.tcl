set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
if {$::env(FLAT_VIEW_LIBS) ne ""} {
  read_liberty $::env(FLAT_VIEW_LIBS)
}
read_db $::env(FLAT_VIEW_ODB)

# Placement gives one estimate of the wires, so the same parasitics serve both corners.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_VIEW_OUT).spef
write_verilog $::env(FLAT_VIEW_OUT).v
