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

# Wire capacitance per layer as the routed top extracts it. On build/top_a's 14-pass route, signal nets
# that run mostly on one layer carried this much more capacitance than the global route's estimate
# (medians, scripts/wire_probe, runs/top_rebuild.rst): M2 1.04, M3 1.08, M4 1.14, M5 1.10, M6 1.32,
# M7 1.11. TOP_GRT_WIRE_CAP gives layer and factor in pairs; "none" keeps the platform's values. The
# factors reach the clock nets too, whose lone trunks extract lighter than the estimate.
if {$::env(TOP_GRT_WIRE_CAP) ne "none"} {
  set handle [open $::platform_dir/setRC.tcl]
  set platform_rc [read $handle]
  close $handle
  dict for {layer factor} $::env(TOP_GRT_WIRE_CAP) {
    if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)\\s*\$" $platform_rc -> resistance capacitance]} {
      error "grt: the platform sets no resistance and capacitance for $layer"
    }
    set scaled [expr {$capacitance * $factor}]
    set_layer_rc -layer $layer -resistance $resistance -capacitance $scaled
    puts [format "grt: %s wire capacitance %.5f -> %.5f (x%s)" $layer $capacitance $scaled $factor]
  }
}
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells

# Signals on M2 to M7, as at placement and in the lane, since signal wires on M1 beside the cells' pins
# left thousands of shorts in detailed routing. M8 and M9 carry the supply mesh alone. The clock range
# starts at M4 as in the tree's estimate.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUSTMENT)

# the runs up the channels that placement built (crossing.tcl)
set block [ord::get_db_block]
set runs [lmap net [$block getNets] { expr {[regexp {^cross_(tx|rep\d+)_} [$net getName]] ? $net : [continue]} }]
if {[llength $runs] == 0} {
  error "grt: no runs across the lane row in the placed database"
}
puts "grt: [llength $runs] run nets across the lane row"

global_route -congestion_report_file $reports/grt_congestion.rpt -congestion_iterations 30 -verbose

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

# The slew margin is set as a tighter design limit, which leaves the lanes' own 80 ps input limits as they
# are. On global-route parasitics each repeater that repair_design adds routes the dirty nets again
# (FastRoute under ensureWireParasitic), so the margin's extra nets cost far more than at placement.
set slew_limit [expr {320.0 * (100 - $::env(TOP_GRT_SLEW_MARGIN)) / 100}]
set_max_transition $slew_limit [current_design]

# Repair on the routed parasitics, then legalise and route the changed nets incrementally, once after
# the electrical repair and once after the timing repair. The runs' own nets are timed as signals but
# keep their do-not-touch mark from placement.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_design.rpt

# Setup is repaired to TOP_GRT_SETUP_MARGIN and slew to TOP_GRT_SLEW_MARGIN percent inside the limit: the
# routed wires took setup at SS from +0.2 ps here to -104.0 ps on build/bvh_builder and from +0.6 ps to
# -69.8 ps on build/top_p3, and slew from 73 pins here to 2,587 pins over 290 ps on build/top_p3. The ECO
# then added over 1,100 cells, 974 of them in the spine, and its whole route did not converge, while the
# first route, which takes the cells of this stage, did. So the repair that the wires will need is done
# here, where the placer and the first route absorb it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN) -repair_tns $::env(TOP_GRT_REPAIR_TNS) -max_passes $::env(TOP_GRT_MAX_PASSES)

# Hold is left to a later pass while the routed clock runs about 100 ps later than the tree's estimate,
# with 3,123 endpoints short by up to 157 ps at FF. Repairing them here had not finished after 35 minutes.
if {$::env(TOP_GRT_HOLD_REPAIR)} {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN) -setup_margin 0
  set_dont_use $dont_use_cells
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_incremental.rpt

# The timing and hold repair and their reroute left 237 pins over their slew limit at build/dev_p1,
# lane inputs among them. The electrical repair runs once more on the new routes, with setup and hold
# after it, since on its own it cost 24 ps of setup and 17 ps of hold (build/dev_p2). That setup pass
# keeps every buffer: its buffer removal had left a BUFx3 driving 114 um with 464 ps of slew (build/dev_p3).
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN) -repair_tns $::env(TOP_GRT_REPAIR_TNS) -max_passes $::env(TOP_GRT_MAX_PASSES) \
  -skip_buffer_removal
if {$::env(TOP_GRT_HOLD_REPAIR)} {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN) -setup_margin 0
  set_dont_use $dont_use_cells
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_final.rpt

# slew is reported against the Liberty limit
set_max_transition 320 [current_design]

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/grt_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_clock_skew -setup -scenes slow -digits 1 > $reports/grt_skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/grt_skew.txt
summary $reports/grt_summary.txt

# runs across the lane row: routed length by layer of each run net, and each run's worst slew and its
# delay from the driver's input to the receiver's output at SS
report_wire_length -net [lmap net $runs { $net getName }] -global_route -verbose -file $reports/grt_runs_layers.csv
set stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^cross_(tx|rep\d+|rx)_(\d+)_} [$inst getName] -> kind index]} { dict lappend stages $index [list $kind [$inst getName]] }
}
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
set handle [open $reports/grt_runs.txt w]
puts $handle "run worst_slew_ps delay_ps"
dict for {index members} $stages {
  set slew 0
  foreach member $members {
    lassign $member kind name
    if {$kind ne "tx"} { set slew [expr {max($slew, [pin_slew [get_pins $name/A]])}] }
    if {$kind eq "tx"} { set start [get_pins $name/A] }
    if {$kind eq "rx"} { set end [get_pins $name/Y] }
  }
  puts $handle [format "%s %.1f %.1f" $index $slew [expr {[pin_arrival $end] - [pin_arrival $start]}]]
}
close $handle

# new buffers join the supplies
global_connect

write_db $out/5_1_grt.odb
