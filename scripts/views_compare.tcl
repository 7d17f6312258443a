set session $::env(COMPARE_SESSION)
set corner $::env(COMPARE_CORNER)
set work $::env(COMPARE_WORK)
file mkdir $work

# Compared ports: the top's at its boundary, the partition's at u_part0 (u_part3 for the far
# end of the write bus) inside the top, or at its own boundary when timed alone.
set top_items {
  sensor_data[0] sensor input
  sensor_data[47] sensor input
  sensor_sof sensor input
  sensor_valid sensor input
  fft_ready fft input
  fft_data[0] fft output
  fft_data[63] fft output
  fft_valid fft output
  apb_psel apb input
  apb_paddr[2] apb input
  apb_pwdata[0] apb input
  apb_prdata[0] apb output
  apb_pready apb output
  scan_in[0] scan input
  scan_in[8] scan input
  scan_out[0] scan output
  scan_out[8] scan output
  scan_in[19] {scan, pclk} input
  scan_out[19] {scan, pclk} output
}
set part_items {
  pix_data[0] {write bus} input
  pix_data[47] {write bus} input
  pix_valid {write bus} input
  pix_sof {write bus} input
  row_start {row command} input
  row_index[0] {row command} input
  row_sof {row command} input
  lane_hold lane input
  lane_data[0] lane output
  lane_valid lane output
  cfg_addr[0] configuration input
  cfg_wdata[0] configuration input
  cfg_write configuration input
  cfg_rdata[0] configuration output
  cfg_done configuration output
  scan_in[0] scan input
  scan_in[3] scan input
  scan_out[0] scan output
  scan_out[3] scan output
}

proc require {path} {
  if {![file readable $path]} { error "views_compare: $path not found" }
  return $path
}

# The constraints are read from copies without port delays, since an input delay with a
# reference pin can't be replaced (see the sign-off SDC procedures). Every port is then
# given a zero delay on its own clock, the same in every session, so that slacks compare.
proc constraint_copies {sdc} {
  set copies $::work/constraints
  file mkdir $copies
  foreach source [glob -directory [file dirname [require $sdc]] *.sdc *.tcl] {
    set file [open $source]
    set lines [split [read $file] "\n"]
    close $file
    set file [open $copies/[file tail $source] w]
    foreach line $lines {
      if {[regexp {^\s*(set_input_delay|set_output_delay)\s} $line -> command]} {
        if {[string match {*\\} $line]} { error "views_compare: $command runs on past one line in $source" }
        continue
      }
      puts $file $line
    }
    close $file
  }
  return $copies/[file tail $sdc]
}

# the APB port and scan chain 19 are on pclk, every other data port on clk
proc port_delays {level} {
  set clocks [lmap clock [all_clocks] { get_full_name $clock }]
  set sources [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $sources || $name in {rst_n presetn}} continue
    set clock clk
    if {$level eq "lfsu_top" && ([string match apb_* $name] || $name in {scan_in[19] scan_out[19]})} { set clock pclk }
    if {$clock ni $clocks} { error "views_compare: no clock $clock for $name" }
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# the kit's cells of this corner, as flat timing reads them
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  typ { set cell_corner typ_1p20V_25C; set sram_corner typ_1p20V_25C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "views_compare: corner $corner is none of slow, typ and fast" }
}
proc read_cells {} {
  read_liberty [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$::cell_corner.lib]
  foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty [require $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$::sram_corner.lib]
  }
}

# a wrapper of one instance of a level's view, with the level's own ports
proc wrapper {netlist level} {
  set file [open [require $netlist]]
  set text [read $file]
  close $file
  set start [string first "module $level " $text]
  if {$start < 0} { error "views_compare: no module $level in $netlist" }
  set header [string range $text $start [string first "\n wire " $text $start]]
  set declarations [regexp -all -inline -line {^ (input|output) (\[\d+:\d+\] )?(\S+);$} $header]
  if {[llength $declarations] == 0} { error "views_compare: no ports in module $level of $netlist" }
  set names [lmap {- - - name} $declarations { set name }]
  set lines [list "module view_wrapper ([join $names {, }]);"]
  foreach {whole - - -} $declarations { lappend lines $whole }
  lappend lines " $level u_view ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);" endmodule
  set path $::work/wrapper.v
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
  return $path
}

# sessions
set ::clock_tree_built 1
switch $session {
  flat {
    # both levels linked flat, as flat timing reads them
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_CLOCKS) propagated
    set ::env(FLAT_SDC) [constraint_copies $::env(COMPARE_SDC)]
    source [file join [file dirname [info script]] flat_load.tcl]
    port_delays lfsu_top
    set items [concat [lmap {name interface direction} $top_items { list lfsu_top $name $interface $direction }] \
      [lmap {name interface direction} $part_items { list lfsu_part $name $interface $direction }]]
  }
  part {
    # the top's netlist and extraction with the partition's view
    read_cells
    read_liberty [require $::env(COMPARE_LIB)]
    read_verilog [require $::env(COMPARE_NETLIST)]
    link_design lfsu_top
    read_spef [require $::env(COMPARE_SPEF)]
    read_sdc [constraint_copies $::env(COMPARE_SDC)]
    set_propagated_clock [all_clocks]
    port_delays lfsu_top
    set items [lmap {name interface direction} $part_items { list lfsu_part $name $interface $direction }]
  }
  top {
    # the top's view alone, its ports wired to a wrapper's
    read_cells
    read_liberty [require $::env(COMPARE_LIB)]
    read_verilog [wrapper $::env(COMPARE_NETLIST) lfsu_top]
    link_design view_wrapper
    read_sdc [constraint_copies $::env(COMPARE_SDC)]
    set_propagated_clock [all_clocks]
    port_delays lfsu_top
    set items [lmap {name interface direction} $top_items { list lfsu_top $name $interface $direction }]
  }
  alone_flat - alone_view {
    # the partition alone with its own constraints, flat or as its view
    read_cells
    if {$session eq "alone_flat"} {
      read_verilog [require $::env(COMPARE_NETLIST)]
      link_design lfsu_part
      read_spef [require $::env(COMPARE_SPEF)]
    } else {
      read_liberty [require $::env(COMPARE_LIB)]
      read_verilog [wrapper $::env(COMPARE_NETLIST) lfsu_part]
      link_design view_wrapper
    }
    read_sdc [constraint_copies $::env(COMPARE_SDC)]
    set_propagated_clock [all_clocks]
    port_delays lfsu_part
    set items [lmap {name interface direction} $part_items { list alone $name $interface $direction }]
  }
  default { error "views_compare: session $session is none of flat, part, top, alone_flat and alone_view" }
}
set view [expr {$session in {part top alone_view}}]

proc worst_end {arguments} {
  set ends [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  return $worst
}

# latest or earliest arrival at a pin from a rising clock edge, in ns
proc arrival {pin side} {
  set found ""
  foreach rf {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ \S+ \^} [$path tag]]} continue
      set time [expr {1e9 * [$path arrival]}]
      set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    $paths finish
  }
  return $found
}

sta::worst_slack_cmd max
set lines {}
foreach item $items {
  lassign $item level name interface direction
  set instances [expr {$level eq "lfsu_part" && [string match pix_* $name] ? {u_part0 u_part3} : {u_part0}}]
  foreach instance $instances {
    set label [expr {$level eq "lfsu_part" ? "$instance/$name" : $name}]
    set pin [expr {$level eq "lfsu_part" ? [get_pins -quiet $instance/$name] : [get_ports -quiet $name]}]
    if {$pin eq ""} { error "views_compare: $label not found" }
    foreach {check side} {setup max hold min} {
      if {$level eq "lfsu_part" && !$view} {
        set arguments [list -through $pin]
      } elseif {$direction eq "input"} {
        set arguments [list [expr {$level eq "lfsu_part" ? "-to" : "-from"}] $pin]
      } else {
        set arguments [list [expr {$level eq "lfsu_part" ? "-through" : "-to"}] $pin]
      }
      set end [worst_end [concat $arguments -path_delay $side]]
      if {$end eq ""} {
        lappend lines [list $label $interface $direction $check missing]
        continue
      }
      set slack [expr {1e9 * [$end slack]}]
      set figure ""
      if {$view && $direction eq "input"} {
        set figure [expr {1e9 * [$end margin]}]
      } elseif {$view} {
        # clock to output, from the clock pin of the view's instance
        set owner [expr {$level eq "lfsu_part" ? $instance : "u_view"}]
        set clock_port [expr {$level eq "lfsu_top" && ([string match apb_* $name] || $name eq "scan_out\[19\]") ? "pclk" : "clk"}]
        set data [arrival [expr {$level eq "lfsu_part" ? $pin : [sta::get_port_pin $pin]}] $side]
        set clock [arrival [get_pins $owner/$clock_port] $side]
        if {$data ne "" && $clock ne ""} { set figure [expr {$data - $clock}] }
      }
      lappend lines [list $label $interface $direction $check $slack $figure]
    }
  }
}

set file [open $::env(COMPARE_OUT) w]
foreach line $lines { puts $file $line }
close $file
puts "views_compare: $session $corner, [llength $lines] figures in $::env(COMPARE_OUT)"
