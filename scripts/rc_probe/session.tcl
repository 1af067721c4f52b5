# slow corner only, set up as flow/lane/eco.tcl reads timing
source flow/common/platform.tcl
set_thread_count 2

set out build/dev_rc
read_db $::env(RC_DB)
read_timing {fakeram7_64x256} {slow}
set_platform_rc
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# platform layer rc with resistance and capacitance scaled, vias with resistance
proc scaled_platform_rc {resistance_scale capacitance_scale} {
  set handle [open $::platform_dir/setRC.tcl]
  foreach line [split [read $handle] \n] {
    if {![regexp {^set_(layer|wire)_rc} $line]} continue
    set words $line
    foreach {option scale} [list -resistance $resistance_scale -capacitance $capacitance_scale] {
      set index [lsearch -exact $words $option]
      if {$index < 0} continue
      lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
    }
    puts "rc: $words"
    eval $words
  }
  close $handle
}

proc write_figures {prefix} {
  set scene [sta::find_scene slow]
  set block [ord::get_db_block]

  set handle [open $prefix.summary.txt w]
  puts $handle [format "%-24s %9.1f ps" "setup WNS (slow)" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $handle [format "%-24s %9.1f ps" "setup TNS (slow)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $handle [format "%-24s %9d" "max slew violations" [sta::max_slew_violation_count]]
  puts $handle [format "%-24s %9d" "max cap violations" [sta::max_capacitance_violation_count]]
  close $handle
  report_checks -path_delay max -format end -group_path_count 20 -digits 1 > $prefix.setup20.txt

  # worst path to every endpoint within 300 ps of failing
  set handle [open $prefix.endpoints.csv w]
  puts $handle "endpoint,slack_ps"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -slack_max 300] {
    puts $handle [format "%s,%.2f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  close $handle

  # per net: capacitance, and the largest driver-to-load wire delay of the four transitions
  set handle [open $prefix.nets.csv w]
  puts $handle "net,type,loads,pin_cap_ff,wire_cap_ff,total_cap_ff,wire_delay_ps,far_load"
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND}} continue
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set delay 0.0
    set far ""
    set loads 0
    foreach edge [get_timing_edges -from $driver] {
      set load [get_property $edge to_pin]
      incr loads
      foreach property {delay_max_rise delay_max_fall} {
        set value [get_property $edge $property]
        if {$value > $delay} {
          set delay $value
          set far [get_full_name $load]
        }
      }
    }
    puts $handle [format "%s,%s,%d,%.4f,%.4f,%.4f,%.3f,%s" [$db_net getName] [$db_net getSigType] $loads \
      [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}] \
      [expr {[$net capacitance $scene max] * 1e15}] $delay $far]
  }
  close $handle
}
