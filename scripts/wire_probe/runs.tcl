source scripts/wire_probe/load.tcl
set block [ord::get_db_block]
set stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^cross_(tx|rep\d+|rx)_(\d+)_} [$inst getName] -> kind index]} { dict lappend stages $index [list $kind [$inst getName]] }
}
proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
set handle [open $::probe_dir/$mode/runs.txt w]
dict for {index members} $stages {
  foreach member $members {
    lassign $member kind name
    if {$kind eq "tx"} { set start [get_pins $name/A] }
    if {$kind eq "rx"} { set end [get_pins $name/Y] }
  }
  puts $handle [format "%s %.1f" $index [expr {[pin_arrival $end] - [pin_arrival $start]}]]
}
close $handle
