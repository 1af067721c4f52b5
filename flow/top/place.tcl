source flow/common/platform.tcl
set_thread_count $::env(THREADS)
set out $::env(TOP_OUT)

read_db $out/2_floorplan.odb
read_timing {fakeram7_256x256} slow
read_liberty -corner slow $::env(TOP_LANE_LIB_SLOW)
read_sdc $::env(TOP_SDC)
set_platform_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# The channels between the lanes, and the margins west of each lane row, are kept for the wires
# between the spine and the north-west strip. On the second lane's views a flop placed in the channel
# between lanes 2 and 3 sent 54 repair-buffer nets straight over lane 3, where no horizontal layer is
# free, and global route left 9,590 gcells of overflow there. The blockages are soft: with hard ones the
# legaliser found no site for repair buffers over lanes 0 and 1 (DPL-0036).
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bvh_lane"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set arm_bottom [tcl::mathfunc::max {*}[dict keys $rows]]
set arm_east [tcl::mathfunc::max {*}[lmap span [dict get $rows $arm_bottom] { lindex $span 1 }]]
set channels 0
set closed {}
dict for {row_bottom spans} $rows {
  set west [[$block getCoreArea] xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span lane_west lane_east lane_top
    if {$lane_west > $west} {
      [odb::dbBlockage_create $block $west $row_bottom $lane_west $lane_top] setSoft
      if {$row_bottom != $arm_bottom && $west > $arm_east} { lappend closed [list $west $row_bottom $lane_west $lane_top] }
      incr channels
    }
    set west $lane_east
  }
}

# The channel between lanes 2 and 3 leads to no strip and carries no run. On build/top_p3 global
# placement left a cell of the centre in it, whose repair wire then ran over lane 3 (282 gcells of
# overflow on M2); a hard blockage there fails the placement check on the channel's end caps and taps.
# Cells that the legaliser leaves in it are moved to the spine's top rows below and legalised again.
proc clear_closed_channels {closed} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $closed {
      lassign $channel x0 y0 x1 y1
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
      $inst setLocation [$box xMin] [expr {$y0 - ([$box yMax] - [$box yMin])}]
      incr moved
      break
    }
  }
  puts "place: $moved cells moved out of [llength $closed] channel that carries no run"
  return $moved
}
puts "place: $channels channels beside the lanes kept free of logic"

# global placement, then scan stitching by location; ports get their buffers after the
# stitching so that the scan ports drive through them too
# The load-bus stage and merge node of lanes 4 and 5 are grouped on the synthesized netlist and moved into
# the north-west strip after global placement (strip_group.tcl). The buffers that timing-driven placement
# added are taken out first, since they stand where the group stood; repair after the runs buffers anew.
source [file dirname [info script]]/strip_group.tcl
if {$::env(TOP_STRIP_GROUP)} {
  set strip [strip_group $strip_prefixes $strip_lanes $strip_fanout]
  set synthesized [strip_names]
}
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1 -bin_grid_count 512
if {$::env(TOP_STRIP_GROUP)} {
  strip_unbuffer $synthesized
  strip_move $strip
}

source [file dirname [info script]]/scan_stitch.tcl
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
source [file dirname [info script]]/crossing.tcl
global_connect

# electrical repair and setup on the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 10

detailed_placement

# Repair buffers that land over a lane are legalised to its edge, up to 85 um away, which leaves the
# wires across lanes 0 and 1 on one small driver. Repair and legalise again until the slews hold.
estimate_parasitics -placement
set slew_round 0
while {[sta::max_slew_violation_count] > 0 && $slew_round < 3} {
  puts "slew repair round $slew_round: [sta::max_slew_violation_count] pins over the limit"
  repair_design -slew_margin 10
  detailed_placement
  estimate_parasitics -placement
  incr slew_round
}
puts "slew repair: [sta::max_slew_violation_count] pins over the limit after $slew_round rounds"
if {[clear_closed_channels $closed]} { detailed_placement }

optimize_mirroring
check_placement -verbose
if {$::env(TOP_STRIP_GROUP)} { strip_group_check $strip placement }

# repair buffers need their supply pins too
global_connect

write_db $out/3_place.odb
