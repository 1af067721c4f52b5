# ECO re-route around pins without an access point, for a level's eco.tcl. The lane's eco.tcl holds the
# same code inline (from 498498e); it stays there so that the lane's routed builds keep their ECO stamp.
#
# The router can stop with DRT-1231, a pin without an access point, when it rips up a net that the ECO left
# alone, as at u_loader/pending_box[190]_reg/SI in the lane's first ECO round on build/lane_v2. A session that
# stops so lists the pins in ECO_ACCESS and fails, and make runs the round again; the nets of each listed cell,
# and of every cell within 1 um of it but clock nets, then lose their wires before the repair.

proc eco_access_clear {} {
  if {![file exists $::env(ECO_ACCESS)]} return
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 1.0]
  set cleared [dict create]
  set handle [open $::env(ECO_ACCESS)]
  set pins [split [string trim [read $handle]] \n]
  close $handle
  foreach pin $pins {
    if {$pin eq ""} continue
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
      error "eco: $::env(ECO_ACCESS) names pin $pin, which the database does not have"
    }
    set own [[$inst findITerm [file tail $pin]] getNet]
    if {$own ne "NULL"} { dict set cleared [$own getName] $own }
    set box [$inst getBBox]
    foreach neighbour [$block getInsts] {
      set other [$neighbour getBBox]
      if {[$other xMin] > [$box xMax] + $reach || [$other xMax] < [$box xMin] - $reach} continue
      if {[$other yMin] > [$box yMax] + $reach || [$other yMax] < [$box yMin] - $reach} continue
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set cleared [$net getName] $net
      }
    }
  }
  foreach net [dict values $cleared] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $cleared] nets beside [llength $pins] pins without access point routed again"
}

# sources the ECO script; on DRT-1231 appends the pins that the log names to ECO_ACCESS, and fails either way
proc eco_access_run {script} {
  if {![catch {uplevel #0 [list source $script]} message]} return
  if {[string match *DRT-1231* $message]} {
    set handle [open $::env(ECO_LOG)]
    set output [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins]} { error "eco: DRT-1231 stopped the router, but $::env(ECO_LOG) names no pin" }
    set list [open $::env(ECO_ACCESS) a]
    foreach {line pin} $pins { puts $list $pin }
    close $list
  }
  error $message
}
