set corner $::env(FLAT_CORNER)
set partitions {u_part0 u_part1 u_part2 u_part3}

# liberty: kit cells and SRAMs, one corner a session
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  typ { set cell_corner typ_1p20V_25C; set sram_corner typ_1p20V_25C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "corner $corner is none of slow, typ and fast" }
}
# The standard cells' Liberty is the flow platform's, which the flow and sign-off read. The kit's
# own copy (FLAT_STDCELL=kit) is a later revision, 0.1.4 against 0.1.3, whose wider pin capacitance
# ranges read about 0.2 ns slower on top paths at slow.
set stdcell [expr {[info exists ::env(FLAT_STDCELL)] ? $::env(FLAT_STDCELL) : "platform"}]
switch $stdcell {
  platform { set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib }
  kit { set stdcell_lib $kit/sg13g2_stdcell/lib }
  default { error "FLAT_STDCELL $stdcell is neither platform nor kit" }
}
read_liberty $stdcell_lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# netlists: the partitions are linked as netlists, never as their timing views
foreach netlist [list $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {![file readable $netlist]} { error "netlist $netlist not found" }
  read_verilog $netlist
}
link_design -no_black_boxes lfsu_top
if {[llength [get_cells $partitions]] != 4} { error "lfsu_top has no four partition instances" }

# parasitics: the top's, then the partition's once for every instance
foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF)] {
  if {![file readable $spef]} { error "parasitics $spef not found" }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}

# constraints: the top's functional mode, clocks propagated through the built trees
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
