source [file dirname [info script]]/../common/platform.tcl

set out $::env(LANE_DIR)
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/$::env(ECO_INPUT).odb
read_timing {fakeram7_64x256}
set_platform_rc
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M2-M6

# parasitics of the routed wires, extracted in a session before this one
foreach corner {slow fast} { read_spef -corner $corner $out/$::env(ECO_INPUT).spef }

source [file dirname [info script]]/../common/eco.tcl
