source flow/common/platform.tcl
set_thread_count $::env(THREADS)
set out $::env(TOP_OUT)
set reports $out/reports
set period $::env(TOP_PERIOD_PS)

# slow corner for setup, fast for hold, each with the lane view of that corner
read_db $out/3_place.odb
read_timing {fakeram7_256x256}
read_liberty -corner slow $::env(TOP_LANE_LIB_SLOW)
read_liberty -corner fast $::env(TOP_LANE_LIB_FAST)
read_sdc $::env(TOP_SDC)
set_platform_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# The lanes are balanced on the clock-tree path of their clk pin. A view written before the lane had
# its own tree gives no such path (or a meaningless one), so the stage stops there.
proc lane_insertion {lib_file type} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set pattern {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \x7b\s*values\("([0-9.]+)"\);\s*\x7d\s*cell_fall\(scalar\) \x7b\s*values\("([0-9.]+)"\);}
  set pattern [string map [list TYPE $type] $pattern]
  if {![regexp $pattern $text -> rise fall]} {
    error "cts: $lib_file gives no $type clock-tree path on the lane's clk pin"
  }
  return [expr {($rise + $fall) / 2.0}]
}
set lane_insertion {}
foreach {corner lib_file} [list slow $::env(TOP_LANE_LIB_SLOW) fast $::env(TOP_LANE_LIB_FAST)] {
  set shortest [lane_insertion $lib_file min]
  set longest [lane_insertion $lib_file max]
  if {$shortest <= 0.0 || $longest < $shortest || $longest > $period} {
    error [format "cts: %s gives a clock-tree path of %.1f to %.1f ps, so it was written without the lane's tree" \
      $lib_file $shortest $longest]
  }
  dict set lane_insertion $corner [list $shortest $longest]
  puts [format "cts: lane insertion delay at %s %.1f to %.1f ps" $corner $shortest $longest]
}

# Global route reached the top's flops 100 ps later than M6's figures estimated, and hold came apart.
# On the same tree, the mean of M3's and M4's figures gave the routed arrivals within 20 ps.
set_wire_rc -clock -resistance 0.0283 -capacitance 0.172

# The tree builder puts the lanes, the SRAMs and every clock gate on one macro tree and delays the
# ungated registers to match, which left the top's registers spread over 800 ps. The lanes and the SRAMs
# come off the net here. The registers and gates get one tree, the lanes a branch of their own, and the
# SRAMs join the register tree afterwards.
set block [ord::get_db_block]
set clock_root [[$block findBTerm clk] getNet]
set lane_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {bvh_lane fakeram7_256x256}} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_root} { error "cts: [$inst getName] is not clocked from the clk port" }
  $pin disconnect
  if {$master eq "bvh_lane"} { lappend lane_pins $pin } else { lappend sram_pins $pin }
}
set lane_pins [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $lane_pins]

# Each clock gate stands beside its registers, and is sized to drive its own subtree. Placement pulls
# a gate to its enable logic, up to 280 um from its registers, and an ICGx1 there drove the subtree's
# root with 450 ps of slew and was balanced to a clock far ahead of the rest.
# A gate with more registers than one leaf takes is cloned, one copy for each group of registers
# found by halving the group along its longer side. Every copy then drives its registers directly, so
# it is clocked about as late as they are, and the enable that it samples gains the subtree's delay.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}
proc centre {sinks} {
  set count [llength $sinks]
  return [list [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / $count}]]
}
set gate_cell [[ord::get_db] findMaster $::env(TOP_CTS_GATE_CELL)]
set gate_reach [ord::microns_to_dbu $::env(TOP_CTS_GATE_REACH)]
set group_limit $::env(TOP_CTS_GATE_GROUP)
set moved_gates 0
set gate_copies 0
set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach inst $gates {
  $inst swapMaster $gate_cell
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} continue
  set groups [split_sinks $sinks $group_limit]
  lassign [centre [lindex $groups 0]] centre_x centre_y
  lassign [$inst getLocation] x y
  if {[llength $groups] > 1 || abs($x - $centre_x) + abs($y - $centre_y) >= $gate_reach} {
    $inst setLocation $centre_x $centre_y
    incr moved_gates
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$inst getName]_copy$index
    set copy [odb::dbInst_create $block $gate_cell $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block ${name}_gclk]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [centre $group] centre_x centre_y
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "cts: clock gates are $::env(TOP_CTS_GATE_CELL), $moved_gates moved beside their registers, $gate_copies copies for groups of at most $group_limit"

set tree_buffer $::env(TOP_CTS_BUFFER)
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load \
  -apply_ndr $::env(TOP_CTS_NDR)
set register_roots [lmap iterm [$clock_root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

# the tree legalised once before its branches are judged against the lanes
detailed_placement

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
proc um {value} {
  return [ord::microns_to_dbu $value]
}
proc add_buffer {master_name name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $net
}

# Lane branch: a buffer beside the clk port drives one repeated chain to each lane's clk pin. Chains run
# along the spine, and those to lanes 4 and 5 climb the channel between lanes 1 and 2 to the north-west
# strip, because a repeater over a lane has no row and would be legalised to the lane's edge.
set repeater $::env(TOP_CTS_LANE_BUFFER)
set repeater_step [um $::env(TOP_CTS_LANE_STEP)]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set lane_root_net [add_buffer $tree_buffer clkbuf_lanes $clock_root $port_x [expr {$port_y + [um 2.0]}]]
set lane_boxes [lmap pin $lane_pins { [$pin getInst] getBBox }]
set row_bottom [[lindex $lane_boxes 0] yMin]
set channel_x [expr {([[lindex $lane_boxes 1] xMax] + [[lindex $lane_boxes 2] xMin]) / 2}]
set spine_y [expr {$row_bottom - [um 5.0]}]
foreach pin $lane_pins box $lane_boxes {
  set lane [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set below [expr {[$box yMin] - [um 4.0]}]
  if {[$box yMin] > $row_bottom} {
    set points [list $port_x $spine_y $channel_x $spine_y $channel_x $below $pin_x $below]
  } else {
    set points [list $port_x $spine_y $pin_x $spine_y $pin_x $below]
  }
  set net $lane_root_net
  set x0 $port_x
  set y0 [expr {$port_y + [um 2.0]}]
  set travelled 0
  set index 0
  foreach {x1 y1} $points {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$travelled + $repeater_step < $length} {
      set travelled [expr {$travelled + $repeater_step}]
      set fraction [expr {double($travelled) / $length}]
      set net [add_buffer $repeater clkrep_[$lane getName]_$index $net \
        [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      incr index
    }
    set travelled [expr {$travelled - $length}]
    set x0 $x1
    set y0 $y1
  }
  set net [add_buffer $tree_buffer clkbuf_[$lane getName] $net $pin_x $below]
  $pin connect $net
}

# each SRAM takes the leaf net of the nearest register that the tree reaches through buffers alone
proc buffered_from {iterm root} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    if {$net eq $root} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} { return 0 }
    set iterm [[$driver getInst] findITerm A]
  }
}
set handle [open $reports/cts_srams.txt w]
foreach pin $sram_pins {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach register [$block getInsts] {
    if {![string match SDFH* [[$register getMaster] getName]]} continue
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance >= $best_distance} continue
    if {![buffered_from [$register findITerm CLK] $clock_root]} continue
    set best $register
    set best_distance $distance
  }
  if {$best eq ""} { error "cts: no ungated register on the clk tree for [$sram getName]" }
  set leaf [[$best findITerm CLK] getNet]
  $pin connect $leaf
  puts $handle [format "%-44s on %-24s beside %s, %.1f um away" [$sram getName] [$leaf getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
close $handle

estimate_parasitics -placement
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

proc pin_latency {pin clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} { return "" }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# insert_buffer may add a suffix to the names it is given, so the buffer is placed by the command
proc delay_ahead {loads name x y} {
  insert_buffer -buffer_cell $::env(TOP_CTS_DELAY_BUFFER) -load_pins $loads -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# clock pins of the top's own flops: no macro, no clock gate
proc flop_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF|ASYNC_DFF)} $master]} continue
    lappend pins [$inst findITerm CLK]
  }
  return $pins
}
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set per_buffer 25.0

# The tree builder ran two branches of the register tree from a buffer in the channel between lanes 2
# and 3 straight over lane 3 to their loads on its east side, where no horizontal layer is free, and
# global route overflowed 282 gcells on each. Taken round the lane's south edge from that buffer, the
# 555 registers behind them came last, up to 1,209 ps. Such loads get a buffer at the lane's far lower
# corner, fed by a repeated chain of their own from the clk port along the spine, delayed at its root
# to the arrival of the branch it replaces.
set branch_chains 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach pin $lane_pins {
    set box [[$pin getInst] getBBox]
    if {$driver_y <= [$box yMin] || $driver_y >= [$box yMax]} continue
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {$y <= [$box yMin] || $y >= [$box yMax]} continue
      if {($driver_x <= [$box xMin] && $x >= [$box xMax]) || ($driver_x >= [$box xMax] && $x <= [$box xMin])} {
        lappend far [sta_pin $iterm]
      }
    }
    if {![llength $far]} continue
    set target [pin_latency [sta_pin $driver] clk slow]
    set far_x [expr {$driver_x <= [$box xMin] ? [$box xMax] + [um 2.0] : [$box xMin] - [um 2.0]}]
    set corner_y [expr {[$box yMin] - [um 3.0]}]
    set name clk_branch_$branch_chains
    insert_buffer -buffer_cell $tree_buffer -load_pins $far -buffer_name ${name}_far -net_name ${name}_far_net \
      -location [list [ord::dbu_to_microns $far_x] [ord::dbu_to_microns $corner_y]]
    set far_input [[[[$block findNet [get_name [get_nets -of_objects [lindex $far 0]]]] getFirstOutput] getInst] findITerm A]

    # the chain, as in the lane branch
    set chain_net $clock_root
    set x0 $port_x
    set y0 [expr {$port_y + [um 2.0]}]
    set travelled 0
    set index 0
    set first ""
    foreach {x1 y1} [list $port_x $spine_y $far_x $spine_y $far_x $corner_y] {
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      while {$travelled + $repeater_step < $length} {
        set travelled [expr {$travelled + $repeater_step}]
        set fraction [expr {double($travelled) / $length}]
        set chain_net [add_buffer $repeater ${name}_rep_$index $chain_net \
          [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        if {$first eq ""} { set first ${name}_rep_$index }
        incr index
      }
      set travelled [expr {$travelled - $length}]
      set x0 $x1
      set y0 $y1
    }
    # a lane beside the port leaves a chain shorter than one step; it still gets one repeater, at the
    # chain's start beside the port, so that the delay buffers ahead of it drive it there and it drives
    # the run. At the spine corner (build/top_v5) the last BUFx2 drove the run with 169 ps of slew and
    # the branch's flops came 370 ps after the tree's mean at global route.
    if {$first eq ""} {
      set chain_net [add_buffer $repeater ${name}_rep_0 $chain_net $port_x [expr {$port_y + [um 2.0]}]]
      set first ${name}_rep_0
      set index 1
    }
    $far_input disconnect
    $far_input connect $chain_net
    if {![llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
      set old [$driver getInst]
      odb::dbInst_destroy $old
      odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    set delays 0
    for {set round 0} {$round < 4} {incr round} {
      set now [pin_latency [sta_pin $far_input] clk slow]
      set count [expr {int(($target - $now) / $per_buffer)}]
      if {$count < 1} break
      for {set step 0} {$step < $count} {incr step} {
        delay_ahead [get_pins $first/A] ${name}_delay_$delays $port_x [expr {$port_y + [um 8.0]}]
        incr delays
      }
      estimate_parasitics -placement
    }
    puts [format "cts: %d loads east of %s on a chain of their own, %d repeaters and %d delay buffers, %.1f ps against %.1f ps" \
      [llength $far] [[$pin getInst] getName] $index $delays [pin_latency [sta_pin $far_input] clk slow] $target]
    incr branch_chains
    break
  }
}

# The tree builder takes the clock gates for macros and gives them a tree of their own beside the
# registers' tree, balanced to the gates' clock pins. The gated flops then came 69 ps before the
# ungated ones at slow (818 against 886 ps on the second lane's views), and delaying each early leaf
# below took 3,755 buffers. The gates' tree is delayed at its root instead, by the difference of the
# means, at the nets where the two trees part. tree_path gives the input pins from the root net down
# to a clock pin, through buffers alone.
proc tree_path {iterm root} {
  set path [list $iterm]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    if {$net eq $root} { return [lreverse $path] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return {} }
    set iterm [$inst findITerm A]
    lappend path $iterm
  }
}
set gate_paths {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set path [tree_path [$inst findITerm CLK] $clock_root]
  if {[llength $path]} { lappend gate_paths $path }
}
set flop_paths {}
foreach iterm [flop_clock_pins] {
  set path [tree_path $iterm $clock_root]
  if {[llength $path]} { lappend flop_paths $path }
}
proc first_apart {paths others} {
  set shared {}
  foreach path $others { foreach iterm $path { dict set shared $iterm 1 } }
  set tops {}
  foreach path $paths {
    foreach iterm $path {
      if {[dict exists $shared $iterm]} continue
      dict set tops $iterm 1
      break
    }
  }
  return [dict keys $tops]
}
set gate_tops [first_apart $gate_paths $flop_paths]
set flop_tops [first_apart $flop_paths $gate_paths]
proc by_net {iterms} {
  set groups {}
  foreach iterm $iterms { dict lappend groups [$iterm getNet] $iterm }
  return [lmap group [dict values $groups] {
    lassign [[[lindex $group 0] getInst] getLocation] x y
    list $x $y [lmap iterm $group { sta_pin $iterm }]
  }]
}
set gate_groups [by_net $gate_tops]
set flop_groups [by_net $flop_tops]
puts "cts: the gates' tree parts from the registers' tree at [llength $gate_tops] pins on [llength $gate_groups] nets,\
  the registers' tree at [llength $flop_tops] pins on [llength $flop_groups] nets"
proc gated_split {corner} {
  set gated {}
  set ungated {}
  foreach iterm [flop_clock_pins] {
    set latency [pin_latency [sta_pin $iterm] clk $corner]
    if {$latency eq ""} continue
    if {[llength [tree_path $iterm $::clock_root]]} { lappend ungated $latency } else { lappend gated $latency }
  }
  return [list [mean $gated] [mean $ungated]]
}
set gate_tree_delays 0
set register_tree_delays 0
for {set round 0} {$round < 4} {incr round} {
  lassign [gated_split slow] gated_mean ungated_mean
  puts [format "cts: gated flops at %.1f ps, ungated flops at %.1f ps at slow" $gated_mean $ungated_mean]
  set difference [expr {$ungated_mean - $gated_mean}]
  if {abs($difference) < 15.0} break
  set count [expr {max(1, int(round(abs($difference) / $per_buffer * 0.9)))}]
  for {set index 0} {$index < $count} {incr index} {
    if {$difference > 0} {
      foreach group $gate_groups {
        lassign $group x y loads
        delay_ahead $loads clk_gate_tree_delay_$gate_tree_delays $x $y
        incr gate_tree_delays
      }
    } else {
      foreach group $flop_groups {
        lassign $group x y loads
        delay_ahead $loads clk_register_tree_delay_$register_tree_delays $x $y
        incr register_tree_delays
      }
    }
  }
  estimate_parasitics -placement
}
puts "cts: $gate_tree_delays delay buffers ahead of the gates' tree, $register_tree_delays ahead of the registers' tree"

# Leaves that the tree builder left early are delayed at their driver's input, so that the top's flops
# arrive within a narrow window below the late end of the tree. Gated leaves gain the same way, and
# their gates keep their early clock.
# The target stays at the first round's median, and counts are rounded down. Aiming at the 95th
# percentile, which moved up each round, took 3,755 buffers on the second lane's views and 7,347 once
# the branches east of lane 3 were taken round it. Flops later than the median are left to the repair.
set window $::env(TOP_CTS_LEAF_WINDOW)
set leaf_buffer_delay 30.0
set leaf_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set arrivals {}
  set by_leaf {}
  foreach iterm [flop_clock_pins] {
    set latency [pin_latency [sta_pin $iterm] clk slow]
    if {$latency eq ""} continue
    lappend arrivals $latency
    dict lappend by_leaf [$iterm getNet] $latency
  }
  if {$round == 0} { set late [percentile $arrivals 0.5] }
  puts [format "cts: leaf round %d, flops %.1f to %.1f ps, 95th percentile %.1f ps" $round \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [percentile $arrivals 0.95]]
  set inserted 0
  dict for {leaf latencies} $by_leaf {
    set leaf_mean [mean $latencies]
    if {$leaf_mean > $late - $window} continue
    set count [expr {int(($late - $window / 2.0 - $leaf_mean) / $leaf_buffer_delay)}]
    if {$count < 1} continue
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set input [expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]
    set input_pin [get_pins [$driver_inst getName]/$input]
    lassign [$driver_inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      delay_ahead $input_pin clk_leaf_delay_$leaf_buffers $x $y
      incr leaf_buffers
      incr inserted
    }
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
}
puts "cts: $leaf_buffers delay buffers ahead of early leaves"

# The lanes' flops see their clk pin's arrival plus the view's clock-tree path, taken here midway between
# its shortest and longest. The early lanes are delayed to the latest, then the register tree or the lane
# branch is delayed at its root so that the top's flops meet the lanes' flops at the slow corner.
proc lane_latencies {corner} {
  return [lmap pin $::lane_pins { pin_latency [sta_pin $pin] clk $corner }]
}
for {set round 0} {$round < 3} {incr round} {
  set latencies [lane_latencies slow]
  set latest [tcl::mathfunc::max {*}$latencies]
  set inserted 0
  foreach pin $lane_pins latency $latencies {
    set count [expr {int(round(($latest - $latency) / $per_buffer))}]
    set lane_pin [sta_pin $pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    for {set index 0} {$index < $count} {incr index} {
      set name clk_lane_delay_${round}_[[$pin getInst] getName]_$index
      delay_ahead $lane_pin $name $pin_x [expr {[[[$pin getInst] getBBox] yMin] - [um 6.0]}]
      incr inserted
    }
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
}
puts [format "cts: lane clk pins at slow %s ps" [join [lmap value [lane_latencies slow] { format %.1f $value }] " "]]

proc flop_mean {corner} {
  set latencies {}
  foreach iterm [flop_clock_pins] {
    set latency [pin_latency [sta_pin $iterm] clk $corner]
    if {$latency ne ""} { lappend latencies $latency }
  }
  return [mean $latencies]
}
proc lane_flops {corner} {
  lassign [dict get $::lane_insertion $corner] shortest longest
  return [expr {[mean [lane_latencies $corner]] + ($shortest + $longest) / 2.0}]
}
set register_chain 0
set lane_chain 0
for {set round 0} {$round < 6} {incr round} {
  set difference [expr {[lane_flops slow] - [flop_mean slow]}]
  if {abs($difference) < 15.0} break
  set count [expr {max(1, int(abs($difference) / $per_buffer * 0.8))}]
  for {set index 0} {$index < $count} {incr index} {
    if {$difference > 0} {
      set loads [lmap iterm $register_roots { sta_pin $iterm }]
      set name clk_delay_$register_chain
      incr register_chain
    } else {
      set loads [get_pins clkbuf_lanes/A]
      set name clk_lane_root_delay_$lane_chain
      incr lane_chain
    }
    delay_ahead $loads $name $port_x [expr {$port_y + [um 4.0]}]
  }
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers ahead of the register tree and %d ahead of the lanes, flops at %.1f ps against the lanes' flops at %.1f ps" \
  $register_chain $lane_chain [flop_mean slow] [lane_flops slow]]

# The leaf delay buffers stand stacked on their drivers until legalised. Legalising them after the
# repair moved the clock enough to undo it (hold from +10 to -58 ps at FF), so the tree is legalised
# before the repair sees it.
detailed_placement
estimate_parasitics -placement
puts [format "cts: tree legalised, flops at %.1f ps against the lanes' flops at %.1f ps" [flop_mean slow] [lane_flops slow]]

# The reset synchronisers launch the resets of the six lanes and of the top across the die. On a late
# leaf (1,107.7 ps) their path to lane 4 missed setup by 180 ps at global route, so each is moved to
# the nearest tree net that the clock reaches about TOP_CTS_RESET_ADVANCE before the flops' mean.
set reset_target [expr {[flop_mean slow] - $::env(TOP_CTS_RESET_ADVANCE)}]
set tree_outputs {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set latency [pin_latency [sta_pin $output] clk slow]
  if {$latency eq "" || abs($latency - $reset_target) > 30.0} continue
  lappend tree_outputs [list $output $latency]
}
foreach inst [$block getInsts] {
  if {![string match DFFASRH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set before [pin_latency [sta_pin $clock_pin] clk slow]
  if {$before eq ""} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach candidate $tree_outputs {
    lassign [[lindex $candidate 0] getAvgXY] found cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
  }
  if {$best eq ""} { error "cts: no tree net near [format %.1f $reset_target] ps for [$inst getName]" }
  $clock_pin disconnect
  $clock_pin connect [[lindex $best 0] getNet]
  estimate_parasitics -placement
  puts [format "cts: reset synchroniser %s moved from %.1f to %.1f ps, on %s %.1f um away" [$inst getName] $before \
    [pin_latency [sta_pin $clock_pin] clk slow] [[[lindex $best 0] getNet] getName] [ord::dbu_to_microns $best_distance]]
}

# port budgets follow the tree: the SDC measures the mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# lanes against the registers around their pins: the lane's flops see the clk pin's arrival plus
# the view's clock-tree path
proc spread_line {label latencies} {
  if {![llength $latencies]} { return [format "%-26s none" $label] }
  return [format "%-26s %5d  min %6.1f  mean %6.1f  max %6.1f ps" $label [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] [mean $latencies] [tcl::mathfunc::max {*}$latencies]]
}
proc clock_report {file} {
  set handle [open $file w]
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [get_pins [$inst getName]/CLK] }
  }
  foreach corner {slow fast} {
    set flops {clk {} ring_clk {}}
    foreach iterm [flop_clock_pins] {
      set pin [sta_pin $iterm]
      foreach clock {clk ring_clk} {
        set latency [pin_latency $pin $clock $corner]
        if {$latency ne ""} { dict lappend flops $clock $latency }
      }
    }
    foreach clock {clk ring_clk} {
      puts $handle "[spread_line "$clock $corner flops" [dict get $flops $clock]]  SDC mean [format %.1f [mean_clock_arrival $clock $corner]] ps"
    }
    puts $handle [spread_line "clk $corner clock gates" [lmap pin $gates { pin_latency $pin clk $corner }]]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ni {bvh_lane fakeram7_256x256}} continue
      set pin [get_pins [$inst getName]/clk]
      set latency [pin_latency $pin clk $corner]
      if {$master eq "fakeram7_256x256"} {
        puts $handle [format "  %-44s clk pin %6.1f ps" [$inst getName] $latency]
        continue
      }
      lassign [dict get $::lane_insertion $corner] shortest longest
      set box [$inst getBBox]
      set reach [ord::microns_to_dbu 60]
      set near {}
      foreach register [$block getInsts] {
        if {![string match SDFH* [[$register getMaster] getName]]} continue
        lassign [$register getLocation] x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y > [$box yMin] || $y < [$box yMin] - $reach} continue
        set register_latency [pin_latency [get_pins [$register getName]/CLK] clk $corner]
        if {$register_latency ne ""} { lappend near $register_latency }
      }
      set near_mean [expr {[llength $near] ? [mean $near] : 0.0}]
      puts $handle [format "  %-10s clk pin %6.1f ps, its flops %6.1f to %6.1f ps; %4d top registers within 60 um south at %6.1f ps, skew %+6.1f to %+6.1f ps" \
        [$inst getName] $latency [expr {$latency + $shortest}] [expr {$latency + $longest}] [llength $near] $near_mean \
        [expr {$latency + $shortest - $near_mean}] [expr {$latency + $longest - $near_mean}]]
    }
  }
  close $handle
}

proc summary {file} {
  set handle [open $file w]
  foreach {label scene side} {"setup WNS (slow)" slow max "setup TNS (slow)" slow max "hold WNS (fast)" fast min "hold TNS (fast)" fast min} {
    if {[string match *TNS* $label]} {
      set value [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    } else {
      set value [sta::worst_slack_scene [sta::find_scene $scene] $side]
    }
    puts $handle [format "%-20s %8.1f ps" $label [sta::time_sta_ui $value]]
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
  }
  puts $handle [format "%-20s %8d" "max slew violations" [sta::max_slew_violation_count]]
  puts $handle [format "%-20s %8d" "max cap violations" [sta::max_capacitance_violation_count]]
  puts $handle [format "%-20s %8d" "standard cells" $cells]
  close $handle
}

# the reset synchronisers: recovery at SS and removal at FF
proc reset_report {file} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match DFFASRH* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {RESETN SETN}} { lappend pins [sta_pin $iterm] }
    }
  }
  report_checks -path_delay max -scenes slow -to $pins -format end -digits 1 > $file
  report_checks -path_delay min -scenes fast -to $pins -format end -digits 1 >> $file
}

report_clock_skew -setup -scenes slow -digits 1 > $reports/cts_skew_pre_repair.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 20 -digits 1 > $reports/cts_setup_pre_repair.txt
report_checks -path_delay min -scenes fast -format end -group_path_count 20 -digits 1 > $reports/cts_hold_pre_repair.txt
summary $reports/cts_summary_pre_repair.txt
clock_report $reports/cts_clock_pre_repair.txt
reset_report $reports/cts_reset_pre_repair.txt

# repair against both corners: setup at SS, hold at FF
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns $::env(TOP_REPAIR_TNS)

# the platform bars the HB delay cells with every other *xp* cell; hold repair may use them
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin 0
set_dont_use $dont_use_cells

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup -scenes slow -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/cts_skew.txt
report_clock_latency -clocks {clk ring_clk} -scenes slow -digits 1 > $reports/cts_latency.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
summary $reports/cts_summary.txt
clock_report $reports/cts_clock.txt
reset_report $reports/cts_reset.txt

# new buffers join the supplies
global_connect

write_db $out/4_cts.odb
