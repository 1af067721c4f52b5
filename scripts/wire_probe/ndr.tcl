read_db [expr {[info exists ::env(PROBE_BUILD)] ? $::env(PROBE_BUILD) : "build/top_a"}]/5_route.odb
set block [ord::get_db_block]
foreach rule [$block getNonDefaultRules] { puts "rule [$rule getName]" ; foreach l {M2 M3 M4 M5 M6 M7} { set lr [$rule getLayerRule [[ord::get_db_tech] findLayer $l]]; if {$lr ne "NULL"} { puts "  $l width [$lr getWidth] spacing [$lr getSpacing]" } } }
set counts [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} { dict incr counts [$rule getName]; if {[string match clk_*_* [$net getName]]} { lappend named [$net getName] } }
}
puts $counts
puts [lrange [lsort $named] 0 40]
