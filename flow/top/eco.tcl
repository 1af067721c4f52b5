source flow/common/platform.tcl
set_thread_count $::env(THREADS)
set out $::env(TOP_OUT)
set reports $out/reports

read_db $out/5_route.odb
read_timing {fakeram7_256x256}
read_liberty -corner slow $::env(TOP_LANE_LIB_SLOW)
read_liberty -corner fast $::env(TOP_LANE_LIB_FAST)
set_platform_rc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# parasitics of the routed wires, extracted in a session before this one
foreach corner {slow fast} { read_spef -corner $corner $out/5_route.spef }

source flow/common/eco_access.tcl
eco_access_clear
eco_access_run flow/common/eco.tcl
