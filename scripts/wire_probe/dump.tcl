source scripts/wire_probe/load.tcl
set dir $::probe_dir/$mode
file mkdir $dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene slow]
proc ps {value} { return [format %.2f [sta::time_sta_ui $value]] }
proc clk_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $times clk slow]} { return [ps [dict get $times clk slow]] }
  return NA
}

# floorplan
set handle [open $dir/floorplan.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle "[$inst getName] [[$inst getMaster] getName] [expr {[$box xMin]/double($dbu)}] [expr {[$box yMin]/double($dbu)}] [expr {[$box xMax]/double($dbu)}] [expr {[$box yMax]/double($dbu)}]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle "blockage [expr {[$box xMin]/double($dbu)}] [expr {[$box yMin]/double($dbu)}] [expr {[$box xMax]/double($dbu)}] [expr {[$box yMax]/double($dbu)}]"
}
set die [$block getDieArea]
puts $handle "die [expr {[$die xMax]/double($dbu)}] [expr {[$die yMax]/double($dbu)}]"
close $handle

# summary
set handle [open $dir/summary.txt w]
puts $handle "setup_wns [ps [sta::worst_slack_scene $scene max]]"
puts $handle "setup_tns [ps [sta::total_negative_slack_scene_cmd $scene max]]"
puts $handle "slew_violations_320 [sta::max_slew_violation_count]"
puts $handle "cap_violations [sta::max_capacitance_violation_count]"
set latencies {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set value [clk_arrival [get_pins [$inst getName]/CLK]]
  if {$value ne "NA"} { lappend latencies $value }
}
puts $handle [format "clk_flops count %d min %.1f mean %.1f max %.1f" [llength $latencies] \
  [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}] [tcl::mathfunc::max {*}$latencies]]
foreach pin [get_pins {u_lane*/clk */clk}] {
  set name [get_full_name $pin]
  if {[string match *clk $name] && ![string match */CLK $name]} { puts $handle "clk_pin $name [clk_arrival $pin]" }
}
close $handle

# paths
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $dir/worst_paths.txt
report_check_types -max_slew -violators -digits 1 > $dir/slew_320.txt

# per-endpoint figures
proc path_row {end} {
  set pins [[$end path] pins]
  set launch NA
  set start [get_full_name [lindex $pins end]]
  foreach pin [lrange $pins 1 end] {
    if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
      set start [get_full_name $pin]
      set launch [clk_arrival $pin]
      break
    }
  }
  return [join [list [get_full_name [$end pin]] $start [ps [$end slack]] [ps [$end data_arrival_time]] \
    [ps [$end data_required_time]] $launch [ps [$end target_clk_delay]] [$end check_role]] "\t"]
}
set handle [open $dir/endpoints.tsv w]
puts $handle "endpoint\tstart\tslack\tarrival\trequired\tlaunch\tcapture\trole"
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 100 -sort_by_slack] {
  puts $handle [path_row $end]
}
close $handle

# same start and end pairs on the other parasitics
if {$mode ne "route" && [file exists $::probe_dir/pairs.txt]} {
  set handle [open $dir/pairs.tsv w]
  set in [open $::probe_dir/pairs.txt]
  set count 0
  foreach line [split [read $in] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] endpoint start
    set from [get_pins -quiet $start]
    if {$from eq ""} { set from [get_ports $start] }
    set to [get_pins -quiet $endpoint]
    if {$to eq ""} { set to [get_ports $endpoint] }
    if {[catch {set ends [find_timing_paths -path_delay max -from $from -to $to]} err]} { puts $handle "$endpoint\t$start\tERR"; continue }
    if {[llength $ends] == 0} { puts $handle "$endpoint\t$start\tNA"; continue }
    puts $handle [path_row [lindex $ends 0]]
    if {[incr count] > 30} continue
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $dir/pair_paths.txt
  }
  close $in
  close $handle
}

# slew at the listed pins and the wire of their nets
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc net_row {pin} {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  set drivers {}
  set loads 0
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      lappend drivers "[get_full_name $other]:[get_property [get_cells -of_objects $other] ref_name]"
    } else { incr loads }
  }
  foreach port [get_ports -quiet -of_objects $net] { lappend drivers "[get_full_name $port]:port" }
  set wire_max [format %.2f [expr {[$net wire_capacitance $::scene max] * 1e15}]]
  set dbnet [$::block findNet $name]
  set sigtype NA
  if {$dbnet ne "NULL"} { set sigtype [$dbnet getSigType] }
  lappend ::slew_nets $name
  set term [$::block findITerm [get_full_name $pin]]
  set xy {NA NA}
  if {$term ne "NULL"} {
    lassign [$term getAvgXY] ok x y
    if {$ok} { set xy [list [expr {$x/double($::dbu)}] [expr {$y/double($::dbu)}]] }
  }
  return [join [list [get_full_name $pin] [format %.2f [pin_slew $pin]] $name [join $drivers ,] $loads $wire_max $sigtype {*}$xy] "\t"]
}
set listed {}
set handle [open $dir/slew_320.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} { lappend listed $pin }
}
close $handle
if {[file exists $::probe_dir/route/slew_320.txt] && $mode ne "route"} {
  set handle [open $::probe_dir/route/slew_320.txt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} { lappend listed $pin }
  }
  close $handle
}
set handle [open $dir/slew_pins.tsv w]
puts $handle "pin\tslew\tnet\tdrivers\tloads\twire_cap\tsigtype\tx\ty"
set ::slew_nets {}
foreach pin [lsort -unique $listed] {
  set found [get_pins -quiet $pin]
  if {$found eq ""} { set found [get_ports -quiet $pin] }
  if {$found eq ""} continue
  if {[catch {puts $handle [net_row $found]} err]} { puts $handle "$pin\tERR $err" }
}
close $handle

set route_kind [expr {$mode eq "route" ? "-detailed_route" : "-global_route"}]
report_wire_length -net [lsort -unique $::slew_nets] $route_kind -verbose -file $dir/slew_nets_length.csv

# pins over 290 ps, whatever their limit
set_max_transition 290 [current_design]
puts "over the 290 ps design limit: [sta::max_slew_violation_count]"
report_check_types -max_slew -violators -digits 1 > $dir/slew_290.txt
puts "done $mode"
