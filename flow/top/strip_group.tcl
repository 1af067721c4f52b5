# Keeps the load-bus stage and the merge node of lanes 4 and 5 in the north-west strip under those lanes,
# as the plan's floorplan places them, by a placement region that global and detailed placement hold.
#
# On build/bvh_builder (scripts of a722a93) the placer left u_load_north wholly in the spine (596 cells),
# and 136 of u_pair45's 526 named cells and about 100 of each of g_rebase[4] and g_rebase[5]'s 560 there
# too. Paths from a register in the strip through logic in the spine and back to the strip then crossed
# the lane row twice: on the routed wires the worst setup path at SS (u_pair45.turn_b_slice[4]_reg to
# u_pair45.u_queue.spare_select[1]_reg, -104.0 ps) spent about 420 ps in its two crossings, and the load
# data of lanes 4 and 5 left u_load_north in the spine (u_lane5/ld_data[15], -63.0 ps).
#
# The group holds every cell whose name lies under those instances. Synthesis flattens the design, so the
# logic between their registers has no hierarchical name; a cell of it joins the group in rounds when its
# signal nets reach group cells or the pins of lanes 4 and 5 and nothing else that is placed by name: no
# register outside the group, no other lane, SRAM or port. Nets of more than STRIP_GROUP_FANOUT pins
# (clock, reset, scan enable and the like) are not followed.

set strip_prefixes [list {u_load_north.} {u_pair45.} {g_rebase\[4\].} {g_rebase\[5\].}]
set strip_lanes {u_lane4 u_lane5}
set strip_fanout 24
set strip_rounds 8

proc strip_prefixed {name prefixes} {
  foreach prefix $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} { return 1 }
  }
  return 0
}

proc strip_group {prefixes lane_names fanout rounds} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # the strip: rows between the top of the lane row and the foot of lanes 4 and 5, west of the notch
  set row_top 0
  set arm_foot [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bvh_lane"} continue
    set box [$inst getBBox]
    if {[$inst getName] in $lane_names} {
      set arm_foot [expr {min($arm_foot, [$box yMin])}]
    } else {
      set row_top [expr {max($row_top, [$box yMax])}]
    }
  }
  set notch_x [expr {[$die xMax] / 2}]
  if {$row_top == 0 || $arm_foot <= $row_top} { error "strip_group: no strip between the lane row and lanes 4 and 5" }

  # named members
  set member [dict create]
  set placed_by_name 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[strip_prefixed $name $prefixes]} {
      dict set member $name 1
    }
  }
  set named [dict size $member]
  if {$named < 1000} { error "strip_group: only $named cells under [join $prefixes {, }]" }

  # the logic between them, in rounds
  set joined_total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set joined {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $member $name]} continue
      if {[string first . $name] >= 0} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
      set strip 0
      set other 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET}} continue
        set pins [$net getITerms]
        if {[llength $pins] > $fanout} continue
        if {[llength [$net getBTerms]] > 0} { incr other }
        foreach pin $pins {
          set peer [$pin getInst]
          if {$peer eq $inst} continue
          set peer_name [$peer getName]
          if {[dict exists $member $peer_name]} {
            incr strip
          } elseif {[[$peer getMaster] isBlock]} {
            if {$peer_name in $lane_names} { incr strip } else { incr other }
          } elseif {[string first . $peer_name] >= 0} {
            incr other
          }
        }
      }
      if {$strip > 0 && $other == 0} { lappend joined $name }
    }
    foreach name $joined { dict set member $name 1 }
    puts "strip_group: round $round, [llength $joined] cells of logic joined"
    incr joined_total [llength $joined]
    if {![llength $joined]} break
  }

  set region [odb::dbRegion_create $block north_west_strip]
  if {$region eq "NULL"} { error "strip_group: cannot create the region" }
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $row_top $notch_x $arm_foot
  set group [odb::dbGroup_create $region north_west_strip]
  if {$group eq "NULL"} { error "strip_group: cannot create the group" }
  foreach name [dict keys $member] {
    set inst [$block findInst $name]
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "strip_group: %d named cells and %d of their logic kept in the strip (%.1f to %.1f um by %.1f to %.1f um)" \
    $named $joined_total [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns $notch_x] \
    [ord::dbu_to_microns $row_top] [ord::dbu_to_microns $arm_foot]]
  return [list $region [$core xMin] $row_top $notch_x $arm_foot]
}

# every member inside the strip after placement, or the stage fails
proc strip_group_check {strip stage} {
  lassign $strip region x0 y0 x1 y1
  set outside 0
  set count 0
  foreach inst [$region getRegionInsts] {
    incr count
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      if {$outside < 5} { puts "strip_group: [$inst getName] outside the strip after $stage" }
      incr outside
    }
  }
  if {$count == 0} { error "strip_group: the region holds no cells after $stage" }
  if {$outside > 0} { error "strip_group: $outside of $count cells outside the strip after $stage" }
  puts "strip_group: all $count cells inside the strip after $stage"
}

# The global placer of this OpenROAD counts the area of every hard placement blockage into each region's
# fixed area, wherever the blockage lies: with the notch's blockage (114,661 um2) the strip's region of
# 28,606 um2 read a fixed area of 126,517 um2 and a target density of -0.01, and its overflow stayed at
# 1.248 for 1,000 iterations (build/top_p2, first try). The notch has no rows, so its blockage keeps no
# cell out that the rows do not, and it is lifted for global placement alone and put back after. The soft
# blockages of the channels stay and are counted likewise (12,541 um2 of fixed area in the region).
proc strip_lift_blockages {} {
  set block [ord::get_db_block]
  set lifted {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      set span [$row getBBox]
      if {[$span xMax] > [$box xMin] && [$span xMin] < [$box xMax] && [$span yMax] > [$box yMin] && [$span yMin] < [$box yMax]} {
        error "strip_group: row [$row getName] runs under a hard placement blockage, which cannot be lifted"
      }
    }
    lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
  puts "strip_group: [llength $lifted] hard placement blockages over no row lifted for global placement"
  return $lifted
}

proc strip_restore_blockages {lifted} {
  set block [ord::get_db_block]
  foreach box $lifted {
    if {[odb::dbBlockage_create $block {*}$box] eq "NULL"} { error "strip_group: cannot put back the blockage $box" }
  }
  puts "strip_group: [llength $lifted] hard placement blockages put back"
}
