source scripts/wire_probe/load.tcl
set dir $::probe_dir/$mode
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene slow]
set handle [open $dir/nets.tsv w]
puts $handle "net\tsigtype\twire_cap\tpins\tdriver\tcell\tx\ty\tdriver_slew"
set names {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set name [$net getName]
  set stanet [get_nets -quiet $name]
  if {$stanet eq ""} continue
  lappend names $name
  set driver NA; set cell NA; set x NA; set y NA; set slew NA
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver "[[$term getInst] getName]/[[$term getMTerm] getName]"
      set cell [[[$term getInst] getMaster] getName]
      lassign [$term getAvgXY] ok x y
      if {$ok} { set x [expr {$x/double($dbu)}]; set y [expr {$y/double($dbu)}] }
      set pin [get_pins -quiet $driver]
      if {$pin ne ""} { set slew [format %.2f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]] }
      break
    }
  }
  puts $handle [join [list $name $type [format %.3f [expr {[$stanet wire_capacitance $scene max] * 1e15}]] \
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $driver $cell $x $y $slew] "\t"]
}
close $handle
set route_kind [expr {$mode eq "route" ? "-detailed_route" : "-global_route"}]
report_wire_length -net $names $route_kind -verbose -file $dir/nets_length.csv
puts "done nets $mode"
