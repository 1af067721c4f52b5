source flow/common/platform.tcl
set_thread_count $::env(THREADS)
set out $::env(TOP_OUT)
set reports $out/reports

read_db $out/4_cts.odb
read_timing {fakeram7_256x256}
read_liberty -corner slow $::env(TOP_LANE_LIB_SLOW)
read_liberty -corner fast $::env(TOP_LANE_LIB_FAST)
set_platform_rc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells

# Nets between the spine and the north-west strip cross the lane row, mostly in pieces between
# repair buffers that were legalised to the lanes' edges and channels. Left to the router they run
# along the channels on M2 to M5 and come out slow. The router has no layer range for single nets,
# but it gives every clock net that reaches no register clock pin the clock range, so each net that
# runs at least 40 um up the west part of the lane row is marked as a clock net while it is routed.
# Over the lanes only M7 is free, so the vertical run goes there or up a channel on M4 and M5.
set block [ord::get_db_block]
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bvh_lane"} { lappend lane_boxes [$inst getBBox] }
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box yMin }]]
set row_top 0
set row_east 0
set arm_east 0
foreach box $lane_boxes {
  if {[$box yMin] != $row_bottom} {
    set arm_east [expr {max($arm_east, [$box xMax])}]
    continue
  }
  set row_top [expr {max($row_top, [$box yMax])}]
  set row_east [expr {max($row_east, [$box xMax])}]
}
# the clock tree's own nets, which keep their type; every other net typed CLOCK at the end was marked here
set tree_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set tree_nets [$net getName] 1 }
}
proc marked_nets {block tree_nets} {
  return [lmap net [$block getNets] { expr {[$net getSigType] eq "CLOCK" && ![dict exists $tree_nets [$net getName]] ? $net : [continue]} }]
}
set min_run [ord::microns_to_dbu 40]
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set low 1e30
  set high -1e30
  set west 1e30
  set east -1e30
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
    set west [expr {min($west, $x)}]
    set east [expr {max($east, $x)}]
  }
  if {$west >= $arm_east || $east > $row_east} continue
  if {min($high, $row_top) - max($low, $row_bottom) < $min_run} continue
  lappend crossing $net
}
foreach net $crossing { $net setSigType CLOCK }
puts "grt: [llength $crossing] nets run up the west part of the lane row and are held to M4 to M7"

# Signals on M2 to M7, as at placement and in the lane, since signal wires on M1 beside the cells' pins
# left thousands of shorts in detailed routing. M8 and M9 carry the supply mesh alone. The clock range
# starts at M4 as in the tree's estimate, since the trunks and the marked nets held to M6 and M7
# overflowed for 30 iterations.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUSTMENT)

# With M5 free in the channels, the marked nets took it there (2,600 of 4,300 um in a sample) rather than
# M7 over the lanes, and the detours left 1,768 pins over the slew limit. M5 in the west channels of the
# lane row is cut back, so the vertical runs go over the lanes on M7. M3 stays for the channels' own nets.
set row_edges [lsort -integer -index 0 [lmap box $lane_boxes { expr {[$box yMin] == $row_bottom ? [list [$box xMin] [$box xMax]] : [continue]} }]]
set channel_west 0
foreach edges $row_edges {
  lassign $edges lane_west lane_east
  if {$channel_west > $arm_east} break
  if {$lane_west > $channel_west} {
    set_global_routing_region_adjustment [lmap value [list $channel_west $row_bottom $lane_west $row_top] { ord::dbu_to_microns $value }] \
      -layer M5 -adjustment $::env(TOP_GRT_CHANNEL_ADJUSTMENT)
    puts [format "grt: M5 cut back from %.2f to %.2f um" [ord::dbu_to_microns $channel_west] [ord::dbu_to_microns $lane_west]]
  }
  set channel_west $lane_east
}
global_route -congestion_report_file $reports/grt_congestion.rpt -congestion_iterations 30 -verbose
set sample [lrange [lmap net $crossing { $net getName }] 0 49]
catch { report_wire_length -net $sample -global_route -verbose -file $reports/grt_crossing_layers.csv }

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc summary {file} {
  set handle [open $file w]
  foreach {label scene side} {"setup WNS (slow)" slow max "setup TNS (slow)" slow max "hold WNS (fast)" fast min "hold TNS (fast)" fast min} {
    if {[string match *TNS* $label]} {
      set value [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    } else {
      set value [sta::worst_slack_scene [sta::find_scene $scene] $side]
    }
    puts $handle [format "%-20s %8.1f ps" $label [sta::time_sta_ui $value]]
  }
  foreach corner {slow fast} {
    foreach clock {clk ring_clk} {
      set latencies {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
        set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise]
        if {[dict exists $times $clock $corner]} { lappend latencies [sta::time_sta_ui [dict get $times $clock $corner]] }
      }
      puts $handle [format "%-8s flops (%s)  min %.1f mean %.1f max %.1f ps" $clock $corner \
        [tcl::mathfunc::min {*}$latencies] [mean $latencies] [tcl::mathfunc::max {*}$latencies]]
    }
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
  }
  puts $handle [format "%-20s %8d" "max slew violations" [sta::max_slew_violation_count]]
  puts $handle [format "%-20s %8d" "max cap violations" [sta::max_capacitance_violation_count]]
  puts $handle [format "%-20s %8d" "standard cells" $cells]
  close $handle
}

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format end -group_path_count 20 -digits 1 > $reports/grt_setup_pre_repair.txt
report_checks -path_delay min -scenes fast -format end -group_path_count 20 -digits 1 > $reports/grt_hold_pre_repair.txt
report_check_types -max_slew -max_capacitance -violators > $reports/grt_electrical_pre_repair.txt
summary $reports/grt_summary_pre_repair.txt

# Repair on the routed parasitics, then legalise and route the changed nets incrementally, once after
# the electrical repair and once after the timing repair. The crossing nets keep their range until
# the end.
repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_design.rpt

# repair_timing routes the nets that it edits again, and the marked nets came out of it on M2 and M3
# (net38908 and net38845 in build/top_v3, 207 and 166 um on M3), with 442 ps of slew at a lane input.
# The marked nets, and the halves that repair_design made of them, which keep the type, are kept out
# of the timing repair; their drivers and loads may still be resized.
set held [marked_nets $block $tree_nets]
foreach net $held { $net setDoNotTouch 1 }
puts "grt: [llength $held] marked nets held out of the timing repair"

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns $::env(TOP_GRT_REPAIR_TNS) -max_passes $::env(TOP_GRT_MAX_PASSES)

# Hold is left to a later pass while the routed clock runs about 100 ps later than the tree's estimate,
# with 3,123 endpoints short by up to 157 ps at FF. Repairing them here had not finished after 35 minutes.
if {$::env(TOP_GRT_HOLD_REPAIR)} {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN) -setup_margin 0
  set_dont_use $dont_use_cells
}
foreach net $held { $net setDoNotTouch 0 }
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_incremental.rpt
set marked [marked_nets $block $tree_nets]
catch { report_wire_length -net [lmap net $marked { $net getName }] -global_route -verbose -file $reports/grt_marked_layers.csv }
foreach net $marked { $net setSigType SIGNAL }
puts "grt: [llength $marked] marked nets typed as signals again"

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/grt_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_clock_skew -setup -scenes slow -digits 1 > $reports/grt_skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/grt_skew.txt
summary $reports/grt_summary.txt

# new buffers join the supplies
global_connect

write_db $out/5_1_grt.odb
