source [file dirname [info script]]/../common/platform.tcl

set out $::env(LANE_DIR)
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/$::env(ECO_INPUT).odb
read_timing {fakeram7_64x256}
set_platform_rc
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# parasitics of the routed wires, extracted in a session before this one
foreach corner {slow fast} { read_spef -corner $corner $out/$::env(ECO_INPUT).spef }

# slew is repaired to a tenth inside the Liberty limit, since every net that the repair touches is routed again
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]

# The router can stop with DRT-1231, a pin without an access point, when it rips up a net that the ECO left alone,
# as at u_loader/pending_box[190]_reg/SI in the first round on build/lane_v2, where no cell had moved. A session
# that stops so lists the pins in a file and fails, and make runs the round again. The nets of each listed cell,
# and of every cell within 1 um of it but clock nets, then lose their wires before the repair, so that the router
# takes them from its first pass. Routed again in the session that had stopped, 210 violations stayed through
# 60 passes
if {[file exists $::env(ECO_ACCESS)]} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 1.0]
  set cleared [dict create]
  set handle [open $::env(ECO_ACCESS)]
  foreach pin [split [string trim [read $handle]] \n] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} continue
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
  close $handle
  foreach net [dict values $cleared] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $cleared] nets beside pins without access point routed again"
}

if {[catch {source [file dirname [info script]]/../common/eco.tcl} message]} {
  if {[string match *DRT-1231* $message]} {
    set handle [open $::env(ECO_LOG)]
    set output [read $handle]
    close $handle
    set list [open $::env(ECO_ACCESS) a]
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
      puts $list $pin
    }
    close $list
  }
  error $message
}
