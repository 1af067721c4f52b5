source flow/common/platform.tcl
set_thread_count 2
set mode $::env(PROBE_MODE)
# the routed top to probe and the folder of its outputs (build/top_a and build/dev_topwires unless named)
set ::probe_build [expr {[info exists ::env(PROBE_BUILD)] ? $::env(PROBE_BUILD) : "build/top_a"}]
set ::probe_dir [expr {[info exists ::env(PROBE_DIR)] ? $::env(PROBE_DIR) : "build/dev_topwires"}]
if {$mode eq "route"} {
  read_db $::probe_build/5_route.odb
} else {
  read_db $::probe_build/5_1_grt.odb
}
set corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "slow"}]
read_timing {fakeram7_256x256} [list $corner]
read_liberty -corner $corner [expr {$corner eq "slow" ? $::env(TOP_LANE_LIB_SLOW) : $::env(TOP_LANE_LIB_FAST)}]
set_platform_rc
# PROBE_WIRE_CAP scales the global route's wire capacitance by layer as flow/top/grt.tcl does (TOP_GRT_WIRE_CAP)
if {$mode ne "route" && [info exists ::env(PROBE_WIRE_CAP)] && $::env(PROBE_WIRE_CAP) ne "none"} {
  set handle [open $::platform_dir/setRC.tcl]
  set platform_rc [read $handle]
  close $handle
  dict for {layer factor} $::env(PROBE_WIRE_CAP) {
    if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)\\s*\$" $platform_rc -> resistance capacitance]} {
      error "probe: the platform sets no resistance and capacitance for $layer"
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    puts "probe: $layer wire capacitance x$factor"
  }
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_max_transition 320 [current_design]
if {$mode eq "route"} {
  read_spef -corner $corner $::probe_dir/route.spef
} else {
  estimate_parasitics -global_routing
}
