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

# leaf drivers of the clock tree that gave more than ECO_CLOCK_SLEW at typical (eco_clocks.tcl) take the
# faster flavour of their cell before the snapshot, so that their routed nets are kept
set swapped 0
set handle [open $reports/eco_clock_drivers.txt]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [regexp -all -inline {\S+} $line] name master faster
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "eco: $name is not a $master" }
  set new [[ord::get_db] findMaster $faster]
  if {[$new getWidth] != [[$inst getMaster] getWidth] || [$new getHeight] != [[$inst getMaster] getHeight]} {
    error "eco: $faster has another outline than $master"
  }
  $inst swapMaster $new
  incr swapped
}
close $handle
puts "eco: $swapped clock-tree drivers swapped to a faster flavour"

source flow/common/eco_access.tcl
eco_access_clear
eco_access_run flow/common/eco.tcl
