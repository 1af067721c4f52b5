source flow/common/platform.tcl
set_thread_count 2
set mode $::env(PROBE_MODE)
if {$mode eq "route"} {
  read_db build/top_a/5_route.odb
} else {
  read_db build/top_a/5_1_grt.odb
}
set corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "slow"}]
read_timing {fakeram7_256x256} [list $corner]
read_liberty -corner $corner [expr {$corner eq "slow" ? $::env(TOP_LANE_LIB_SLOW) : $::env(TOP_LANE_LIB_FAST)}]
set_platform_rc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_max_transition 320 [current_design]
if {$mode eq "route"} {
  read_spef -corner $corner build/dev_topwires/route.spef
} else {
  estimate_parasitics -global_routing
}
