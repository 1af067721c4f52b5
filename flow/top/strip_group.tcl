# Keeps the load-bus stage and the merge node of lanes 4 and 5 in the north-west strip under those lanes,
# as the plan's floorplan places them: after global placement they are moved there, and the stage checks
# that they stay.
#
# On build/bvh_builder (scripts of a722a93) the placer left u_load_north wholly in the spine (596 cells),
# and 136 of u_pair45's 526 named cells and about 100 of each of g_rebase[4] and g_rebase[5]'s 560 there
# too. Paths from a register in the strip through logic in the spine and back to the strip then crossed
# the lane row twice: on the routed wires the worst setup path at SS (u_pair45.turn_b_slice[4]_reg to
# u_pair45.u_queue.spare_select[1]_reg, -104.0 ps) spent about 420 ps in its two crossings, and the load
# data of lanes 4 and 5 left u_load_north in the spine (u_lane5/ld_data[15], -63.0 ps).
#
# The group holds every cell whose name lies under those instances. Synthesis flattens the design, so the
# logic between their registers has no hierarchical name. A cell of it joins the group when everything it
# reaches through logic, backwards and forwards, is a group register or lane 4 or 5: no other register,
# lane, SRAM or port, and at least one such register or lane on each side. Nets of more than 1,000 pins
# (clock, reset, scan enable) are not followed, and a net of more than strip_fanout pins keeps a cell out.
# On build/top_p3, with nets of more than 64 pins left aside, an inverter between two 65-pin nets of the
# upper builder joined the group and was moved to the strip (-350.7 ps after placement); with them
# keeping cells out, the record mux of u_pair45's queue stayed in the spine (-279.5 ps). A looser rule, a cell joining when its named neighbours were all in the group, took in logic of
# the distributor's credit count on build/top_p3 and read -622.4 ps after placement, its paths crossing
# the lane row four times.
#
# The installed global placer's regions could not serve: it counts every blockage of the die into a
# region's fixed area (the notch's 114,661 um2 against the strip's 28,606 um2, density -0.01), and, once
# that was lifted, the run (build/bvh_builder, commit 9afa33d; its placer keeps the cells outside a region
# off it with dummy cells) diverged in the region, read -904 ps into u_pair45 before the repair after
# placement, and failed in the legaliser (DPL-0036). So global placement runs free, the group's cells that it leaves outside the strip are
# moved into it with their x and their height above the foot of the band they stood in, and the legaliser
# and the repair that follow take them from there. Formed after global placement, the group took in the
# buffers that timing-driven placement had added along nets out of it, moved them to the strip and read
# -410.7 ps after placement on build/top_p2; it is formed before, and those buffers are taken out.

set strip_prefixes [list {u_load_north.} {u_pair45.} {g_rebase\[4\].} {g_rebase\[5\].}]
set strip_lanes {u_lane4 u_lane5}
set strip_fanout 128
set ::strip_global_pins 1000

proc strip_prefixed {name prefixes} {
  foreach prefix $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} { return 1 }
  }
  return 0
}

proc strip_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return block }
  if {[$master getType] ne "CORE" || [$inst isFixed]} { return other }
  if {[$master isSequential]} { return register }
  return logic
}

# whether every register, block or port that a cell reaches through logic, backwards or forwards, is a
# group register or lane 4 or 5
proc strip_cone {inst side} {
  set name [$inst getName]
  set memo [expr {$side eq "in" ? "::strip_in" : "::strip_out"}]
  if {[dict exists [set $memo] $name]} { return [dict get [set $memo] $name] }
  dict set $memo $name 0
  set good 1
  set followed 0
  foreach iterm [$inst getITerms] {
    if {$side eq "in" && ![$iterm isInputSignal]} continue
    if {$side eq "out" && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pins [llength [$net getITerms]]
    if {$pins > $::strip_global_pins} continue
    if {$pins > $::strip_fanout_limit || [llength [$net getBTerms]] > 0} { set good 0; break }
    incr followed
    foreach pin [$net getITerms] {
      if {$pin eq $iterm} continue
      if {$side eq "in" && ![$pin isOutputSignal]} continue
      if {$side eq "out" && ![$pin isInputSignal]} continue
      set peer [$pin getInst]
      switch [strip_kind $peer] {
        block { set good [expr {[$peer getName] in $::strip_lane_names}] }
        register { set good [dict exists $::strip_member [$peer getName]] }
        logic { set good [strip_cone $peer $side] }
        default { set good 0 }
      }
      if {!$good} break
    }
    if {!$good} break
  }
  if {!$followed} { set good 0 }
  dict set $memo $name $good
  return $good
}

proc strip_group {prefixes lane_names fanout} {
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

  # the logic between them: a cell whose inputs come only from group registers, lanes 4 and 5 or other
  # such logic, and whose outputs reach only the same
  set ::strip_member $member
  set ::strip_lane_names $lane_names
  set ::strip_fanout_limit $fanout
  set ::strip_in [dict create]
  set ::strip_out [dict create]
  set joined_total 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $member $name] || [strip_kind $inst] ne "logic"} continue
    if {[strip_cone $inst in] && [strip_cone $inst out]} {
      dict set member $name 1
      incr joined_total
    }
  }
  set insts [lmap name [dict keys $member] { $block findInst $name }]
  puts [format "strip_group: %d named cells and %d of their logic kept in the strip (%.1f to %.1f um by %.1f to %.1f um)" \
    $named $joined_total [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns $notch_x] \
    [ord::dbu_to_microns $row_top] [ord::dbu_to_microns $arm_foot]]
  return [list $insts [$core xMin] $row_top $notch_x $arm_foot]
}

# names of the cells before global placement
proc strip_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}

# removes the buffers that global placement added (its timing-driven passes keep their repair)
proc strip_unbuffer {synthesized} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $synthesized [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend added [$inst getName]
  }
  # remove_buffers with no name takes out every buffer of the design
  if {![llength $added]} { puts "strip_group: global placement added no buffer"; return }
  set count [llength [[ord::get_db_block] getInsts]]
  remove_buffers {*}$added
  puts "strip_group: [expr {$count - [llength [[ord::get_db_block] getInsts]]}] of [llength $added] buffers that global placement added taken out"
}

# after global placement: each cell of the group outside the strip keeps its x (inside the strip's span)
# and its height above the foot of its 60 um band, counted from the strip's foot
proc strip_move {strip} {
  lassign $strip insts x0 y0 x1 y1
  set band [expr {$y1 - $y0}]
  set moved 0
  foreach inst $insts {
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} continue
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max([$box xMin], $x0), $x1 - $w)}]
    set y [expr {$y0 + ([$box yMin] % ($band - $h))}]
    $inst setLocation $x $y
    incr moved
  }
  puts "strip_group: $moved of [llength $insts] cells moved into the strip after global placement"
}

# every member inside the strip after placement, or the stage fails
proc strip_group_check {strip stage} {
  lassign $strip insts x0 y0 x1 y1
  set outside 0
  set count 0
  foreach inst $insts {
    incr count
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      if {$outside < 5} { puts "strip_group: [$inst getName] outside the strip after $stage" }
      incr outside
    }
  }
  if {$count == 0} { error "strip_group: the group holds no cells after $stage" }
  if {$outside > 0} { error "strip_group: $outside of $count cells outside the strip after $stage" }
  puts "strip_group: all $count cells inside the strip after $stage"
}
