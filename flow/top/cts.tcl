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

proc um {value} {
  return [ord::microns_to_dbu $value]
}
proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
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
proc sink_list {iterms} {
  return [lmap iterm $iterms { lassign [$iterm getAvgXY] found x y; list $iterm $x $y }]
}
proc split_sinks {sinks limit reach} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && max($width, $height) <= $reach)} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $reach] [split_sinks [lrange $sorted $half end] $limit $reach]]
}
proc centre {sinks} {
  set count [llength $sinks]
  return [list [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / $count}]]
}
proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}
proc is_flop {master_name} {
  return [regexp {^(SDFH|DFF|ASYNC_DFF)} $master_name]
}

# The lanes and the SRAMs come off the clock net. The lanes get repeated branches of their own, and
# the SRAMs join a leaf net of the register tree once it is built, since the tree builder clocked them
# on a macro tree of their own, up to 150 ps ahead of the registers around them.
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

# Every register is driven by a leaf driver with at most TOP_CTS_GATE_GROUP registers within
# TOP_CTS_GATE_REACH of each other: a copy of its clock gate, or for an ungated register a leaf buffer.
# Gated and ungated registers then sit the same number of stages below the tree, and a gate's enable
# is not charged a subtree's delay. Placement pulls a gate to its enable logic, up to 280 um from its
# registers, so every copy stands at the centre of its own group. Without the reach, one group of a
# queue split between the spine and the strip drove its 30 registers with 124 ps of slew.
set gate_cell [[ord::get_db] findMaster $::env(TOP_CTS_GATE_CELL)]
set group_limit $::env(TOP_CTS_GATE_GROUP)
set group_reach [um $::env(TOP_CTS_GATE_REACH)]
set gate_copies 0
set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach inst $gates {
  $inst swapMaster $gate_cell
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks [sink_list [lmap iterm [$gated_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  if {![llength $sinks]} continue
  set groups [split_sinks $sinks $group_limit $group_reach]
  lassign [centre [lindex $groups 0]] centre_x centre_y
  place_at $inst $centre_x $centre_y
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
    move_sinks $group $copy_net
    lassign [centre $group] centre_x centre_y
    place_at $copy $centre_x $centre_y
    incr gate_copies
  }
}
set leaf_buffers 0
foreach root [list $clock_root [[$block findBTerm ring_clk] getNet]] {
  set sinks [sink_list [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] && [is_flop [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]]
  foreach group [split_sinks $sinks $group_limit $group_reach] {
    lassign [centre $group] centre_x centre_y
    set net [add_buffer $::env(TOP_CTS_LEAF_BUFFER) clk_leaf_$leaf_buffers $root $centre_x $centre_y]
    move_sinks $group $net
    incr leaf_buffers
  }
}
puts "cts: [llength $gates] clock gates as $::env(TOP_CTS_GATE_CELL) with $gate_copies copies, $leaf_buffers leaf buffers, groups of at most $group_limit"

# Regions of the clk tree, from the floorplan: the spine south of the lane row in four parts along x,
# the north-west strip between the rows, and the column east of the lane row. The few leaf drivers in
# the channels between lanes join the spine or the strip, whichever is nearer.
set lane_boxes [lmap pin $lane_pins { [$pin getInst] getBBox }]
set row_bottom [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box yMin }]]
set row_top 0
set row_east 0
set arm_bottom 1e30
foreach box $lane_boxes {
  if {[$box yMin] == $row_bottom} {
    set row_top [expr {max($row_top, [$box yMax])}]
    set row_east [expr {max($row_east, [$box xMax])}]
  } else {
    set arm_bottom [expr {min($arm_bottom, [$box yMin])}]
  }
}
set die [$block getDieArea]
set spine_parts 4
set part_width [expr {[$die xMax] / $spine_parts}]
set regions {}
foreach iterm [$clock_root getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {$y < $row_bottom} {
    set region spine[expr {min($spine_parts - 1, $x / $part_width)}]
  } elseif {$y >= $row_top} {
    set region strip
  } elseif {$x >= $row_east} {
    set region east
  } elseif {$y - $row_bottom < $row_top - $y} {
    set region spine[expr {min($spine_parts - 1, $x / $part_width)}]
  } else {
    set region strip
  }
  dict lappend regions $region [list $iterm $x $y]
}

# each region's tap buffer stands at the centre of its leaf drivers, on a net that the trunk feeds below
set tree_buffer $::env(TOP_CTS_BUFFER)
set tap_nets {}
set tap_inputs {}
set taps {}
dict for {region sinks} $regions {
  lassign [centre $sinks] centre_x centre_y
  set feed [odb::dbNet_create $block clk_feed_$region]
  $feed setSigType CLOCK
  set net [add_buffer $tree_buffer clk_tap_$region $feed $centre_x $centre_y]
  move_sinks $sinks $net
  lappend tap_nets [$net getName]
  dict set taps $region [list $feed $centre_x $centre_y]
  puts [format "cts: region %-7s %4d leaf drivers, tap at %.1f %.1f um" $region [llength $sinks] \
    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
}

# Trunk. A buffer beside the clk port drives one repeated branch to each lane's clk pin and to each
# region's tap. The north-west strip and lanes 4 and 5 share one trunk up the channel between lanes 1
# and 2, since a repeater over a lane has no row. Every branch starts with a head buffer at its origin,
# where its delay is set later. The branch to the farthest leaf sets the tree's delay.
set repeater $::env(TOP_CTS_LANE_BUFFER)
set repeater_step [um $::env(TOP_CTS_LANE_STEP)]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set root_y [expr {$port_y + [um 2.0]}]
set root_net [add_buffer $repeater clkbuf_root $clock_root $port_x $root_y]
set spine_y [expr {$row_bottom / 2}]
set strip_y [expr {($row_top + $arm_bottom) / 2}]
set channel_x [expr {([[lindex $lane_boxes 1] xMax] + [[lindex $lane_boxes 2] xMin]) / 2}]

# the repeaters of one branch, every repeater_step along the points given; returns the last net
proc branch {name net x0 y0 points} {
  set heads [add_buffer $::repeater ${name}_head $net $x0 $y0]
  set net $heads
  set travelled 0
  set index 0
  foreach {x1 y1} $points {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$travelled + $::repeater_step < $length} {
      set travelled [expr {$travelled + $::repeater_step}]
      set fraction [expr {double($travelled) / $length}]
      set net [add_buffer $::repeater ${name}_$index $net \
        [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      incr index
    }
    set travelled [expr {$travelled - $length}]
    set x0 $x1
    set y0 $y1
  }
  return $net
}
proc join_net {from to} {
  foreach iterm [$from getITerms] {
    $iterm disconnect
    $iterm connect $to
  }
  odb::dbNet_destroy $from
}

set north_net [branch clk_north $root_net $port_x $root_y [list $port_x $spine_y $channel_x $spine_y $channel_x $strip_y]]
set branch_heads {}
foreach pin $lane_pins box $lane_boxes {
  set lane [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  set below [expr {[$box yMin] - [um 4.0]}]
  if {[$box yMin] == $row_bottom} {
    set net [branch clk_$lane $root_net $port_x $root_y [list $port_x $spine_y $pin_x $spine_y $pin_x $below]]
  } else {
    set net [branch clk_$lane $north_net $channel_x $strip_y [list $pin_x $strip_y $pin_x $below]]
  }
  set net [add_buffer $tree_buffer clkbuf_$lane $net $pin_x $below]
  $pin connect $net
  dict set branch_heads $lane clk_${lane}_head
}
dict for {region tap} $taps {
  lassign $tap feed tap_x tap_y
  if {$region eq "strip"} {
    set net [branch clk_$region $north_net $channel_x $strip_y [list $tap_x $strip_y $tap_x $tap_y]]
  } elseif {$region eq "east"} {
    set net [branch clk_$region $root_net $port_x $root_y [list $port_x $spine_y $tap_x $spine_y $tap_x $tap_y]]
  } else {
    set net [branch clk_$region $root_net $port_x $root_y [list $port_x $spine_y $tap_x $spine_y $tap_x $tap_y]]
  }
  join_net $feed $net
  dict set branch_heads $region clk_${region}_head
}

# the regions' own trees, below their taps; the ring clock's tree from its port
set ring_net [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -clk_nets [concat $tap_nets [list [$ring_net getName]]] -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load \
  -apply_ndr $::env(TOP_CTS_NDR)

# each SRAM takes the leaf net of the nearest ungated leaf buffer
set handle [open $reports/cts_srams.txt w]
foreach pin $sram_pins {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match clk_leaf_* [$inst getName]]} continue
    set leaf [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![string match SDFH* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no ungated leaf buffer for [$sram getName]" }
  set leaf [[$best findITerm Y] getNet]
  $pin connect $leaf
  puts $handle [format "%-44s on %-24s %.1f um away" [$sram getName] [$leaf getName] [ord::dbu_to_microns $best_distance]]
}
close $handle

detailed_placement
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
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# clock pins of the top's own flops: no macro, no clock gate
proc flop_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop [[$inst getMaster] getName]]} continue
    lappend pins [$inst findITerm CLK]
  }
  return $pins
}

# The flops of each region and of each lane, the latter through the clk pin and the mean of the
# view's clock-tree path, by the branch they hang on
proc branch_of {iterm} {
  set block [ord::get_db_block]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set name [[$driver getInst] getName]
    if {[regexp {^clk_tap_(.*)$} $name -> region]} { return $region }
    set iterm [[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} { return "" }
  }
}
proc branch_arrivals {corner} {
  set arrivals {}
  foreach iterm [flop_clock_pins] {
    set latency [pin_latency [sta_pin $iterm] clk $corner]
    if {$latency eq ""} continue
    set region [branch_of $iterm]
    if {$region ne ""} { dict lappend arrivals $region $latency }
  }
  set result {}
  dict for {region latencies} $arrivals { dict set result $region [mean $latencies] }
  lassign [dict get $::lane_insertion $corner] shortest longest
  foreach pin $::lane_pins {
    dict set result [[$pin getInst] getName] [expr {[pin_latency [sta_pin $pin] clk $corner] + ($shortest + $longest) / 2.0}]
  }
  return $result
}
proc arrival_line {corner} {
  set arrivals [branch_arrivals $corner]
  return [join [lmap {name value} $arrivals { format "%s %.1f" $name $value }] ", "]
}

# Branches are delayed at their heads to the latest, so the delay is shared by all of a branch's flops.
# The delay buffers stand stacked at their heads until legalised, and legalising them added up to
# 74 ps to a branch, so each round is legalised before it is judged.
set per_buffer 25.0
set delays 0
for {set round 0} {$round < 6} {incr round} {
  set arrivals [branch_arrivals slow]
  puts "cts: round $round at slow: [arrival_line slow]"
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set inserted 0
  dict for {name arrival} $arrivals {
    set count [expr {int(($latest - $arrival) / $per_buffer * ($round == 0 ? 0.8 : 1.0) + 0.3)}]
    set head [dict get $branch_heads $name]
    lassign [[$block findInst $head] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::env(TOP_CTS_DELAY_BUFFER) -load_pins [get_pins $head/A] \
        -buffer_name clk_delay_$delays -net_name clk_delay_${delays}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr delays
      incr inserted
    }
  }
  if {$inserted == 0} break
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $delays delay buffers at the branch heads"
puts "cts: at slow: [arrival_line slow]"
puts "cts: at fast: [arrival_line fast]"

proc flop_mean {corner} {
  set latencies {}
  foreach iterm [flop_clock_pins] {
    set latency [pin_latency [sta_pin $iterm] clk $corner]
    if {$latency ne ""} { lappend latencies $latency }
  }
  return [mean $latencies]
}

# The reset synchronisers launch the resets of the six lanes and of the top across the die, so each is
# moved to the nearest tree net that the clock reaches about TOP_CTS_RESET_ADVANCE before the flops'
# mean. The advance stays inside the port-skew bar, since the synchronisers are port registers of rst_n.
set reset_target [expr {[flop_mean slow] - $::env(TOP_CTS_RESET_ADVANCE)}]
set tree_outputs {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set latency [pin_latency [sta_pin $output] clk slow]
  if {$latency eq "" || abs($latency - $reset_target) > 15.0} continue
  lappend tree_outputs [list $output $latency]
}
# The lanes' reset registers clear asynchronously too (DFFASRH), but launch to their lane's pin alone and
# stay on the register tree.
foreach inst [$block getInsts] {
  if {![string match DFFASRH* [[$inst getMaster] getName]]} continue
  if {![string match u_reset_* [$inst getName]]} continue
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
