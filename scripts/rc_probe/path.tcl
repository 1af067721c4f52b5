source scripts/rc_probe/session.tcl

# one endpoint and the slew misses, on either parasitics
if {$::env(RC_VARIANT) eq "route"} {
  read_spef -corner slow $out/lane_route.spef
} else {
  estimate_parasitics -global_routing
}
set prefix $out/$::env(RC_VARIANT)
report_checks -path_delay max -to [get_pins $::env(RC_ENDPOINT)] -fields {slew capacitance fanout} -digits 1 > $prefix.path.txt
report_check_types -max_slew -violators > $prefix.slew.txt

# slew at the routed misses, and the mean clock arrival at register clock pins
set handle [open $prefix.pins.txt w]
foreach name [exec awk {/VIOLATED/ {print $1}} $out/route.slew.txt] {
  set pin [get_pins $name]
  puts $handle [format "%-40s slew %6.1f ps" $name [get_property $pin slew_max]]
}
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  set total [expr {$total + $arrival}]
  incr count
}
puts $handle [format "mean clock arrival %.1f ps at %d register clock pins" [expr {$total / $count}] $count]
close $handle
