source [file dirname [info script]]/../common/platform.tcl

set out $::env(LANE_DIR)
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/3_place.odb
read_timing {fakeram7_64x256}
read_sdc $::env(LANE_SDC)
set_platform_rc
set_routing_layers -signal M2-M6 -clock M2-M6
set_dont_use $dont_use_cells

# the tree is routed on M5, far below the platform's clock estimate of 51 ohm/um
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set lane_gate [$block findInst u_lane_gate.u_icg]
set lane_clock_net [[$lane_gate findITerm GCLK] getNet]

# the tree builder would give the banks a macro tree of their own, clocked well ahead of the flops,
# so their clock pins come off the net here and get a tree of their own after the register tree
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $lane_clock_net} { error "cts: [$inst getName] is not clocked by the lane gate" }
  $pin disconnect
  lappend banks $inst
}

# the tree builder moved the root gate from its pins to the middle of the lane, 100 um away from rst_n and
# cfg_enable, whose paths to its enable then missed setup. It stays where placement put it
set lane_gate_location [$lane_gate getLocation]
$lane_gate setPlacementStatus LOCKED

set tree_buffer $::env(LANE_CTS_BUFFER)
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -sink_clustering_size $::env(LANE_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(LANE_CTS_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load

$lane_gate setLocation {*}$lane_gate_location
$lane_gate setPlacementStatus PLACED

# The tree builder hung u_load_port/beat_valid_reg on a branch buffer 122 um away, and its clock pin saw 173 ps
# of slew. A flop more than 30 um from its clock buffer moves to the nearest leaf buffer under the same gate
proc clock_root {net} {
  while {1} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq "" || ![string match {BUF*} [[$source getMaster] getName]]} { return $source }
    set net [[$source findITerm A] getNet]
  }
}
proc distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  return [ord::dbu_to_microns [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]]
}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set root [clock_root [[$inst findITerm Y] getNet]]
  if {$root ne ""} { dict lappend leaves [$root getName] $inst }
}
set moved 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![string match {BUF*} [[$buffer getMaster] getName]]} continue
  if {[distance $clock_pin $buffer] <= 30.0} continue
  set root [clock_root $net]
  if {$root eq "" || ![dict exists $leaves [$root getName]]} continue
  set nearest ""
  set best 1e9
  foreach leaf [dict get $leaves [$root getName]] {
    set gap [distance $clock_pin $leaf]
    if {$gap < $best} { set best $gap; set nearest $leaf }
  }
  if {$nearest eq "" || $best >= [distance $clock_pin $buffer]} continue
  $clock_pin disconnect
  $clock_pin connect [[$nearest findITerm Y] getNet]
  puts [format "cts: %s moves from %s to %s, %.1f um away" [$inst getName] [$buffer getName] [$nearest getName] $best]
  incr moved
}
puts "cts: $moved flops moved to a nearer leaf buffer"

# The tree builder balances the bare port clock against the gate's subtree by a chain of some twenty tree
# buffers, all within 4 um of the clk pin, where sign-off read a 0.40 % drop. Small buffers of about the same
# stage delay draw a fraction of their current, and the balancing below takes up the difference
set chain_master [[ord::get_db] findMaster $::env(LANE_CTS_DELAY_BUFFER)]
set chain_count 0
foreach inst [$block getInsts] {
  if {![regexp {^delaybuf_[0-9]+_clk$} [$inst getName]]} continue
  $inst swapMaster $chain_master
  incr chain_count
}
puts "cts: $chain_count delay buffers of the tree builder are now [$chain_master getName]"

# the banks get a small tree of their own from the lane gate's output: one buffer at each column's middle and one
# at each clock pin. Hung on the register tree, their 25 fF pins at the end of long leaf wires came 40 to 60 ps late
# and doubled the hold buffers in front of them
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "cts: net [$net getName] has no driver"
}
proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
proc clock_buffer {name master input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

lassign [$lane_gate getLocation] gate_x gate_y
lassign [clock_buffer clkbuf_banks $tree_buffer $lane_clock_net] bank_root bank_root_net
place_at $bank_root $gate_x $gate_y
set handle [open $reports/cts_banks.txt w]
foreach column {leaf node} {
  set members {}
  set sum_x 0.0
  set sum_y 0.0
  foreach bank $banks {
    if {![string match *${column}_bank* [$bank getName]]} continue
    lassign [[$bank findITerm clk] getAvgXY] found x y
    lappend members [list $bank $x $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set column_x [expr {$sum_x / [llength $members]}]
  set column_y [expr {$sum_y / [llength $members]}]

  # a repeater halfway up: the trunk runs up to 200 um from the clk pin, and global route put it on M2 and M3,
  # where it reached the column buffer at 333 ps of slew
  lassign [clock_buffer clkbuf_banks_${column}_trunk $tree_buffer $bank_root_net] trunk_buffer trunk_net
  place_at $trunk_buffer [expr {($gate_x + $column_x) / 2}] [expr {($gate_y + $column_y) / 2}]
  lassign [clock_buffer clkbuf_banks_$column $tree_buffer $trunk_net] column_buffer column_net
  place_at $column_buffer $column_x $column_y
  foreach member $members {
    lassign $member bank x y
    lassign [clock_buffer clkbuf_bank_[$bank getId] $tree_buffer $column_net] buffer bank_net
    place_at $buffer $x $y
    [$bank findITerm clk] connect $bank_net
    puts $handle [format "%-32s %-22s at (%.1f, %.1f) um" [$bank getName] [$buffer getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
close $handle

estimate_parasitics -placement
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# cfg_enable_q sits ahead of the lane gate on the bare port clock, where the tree builder balances it against the
# gate's whole subtree by a chain of its own. It is a port register, so it moves up that chain while it is more than
# 20 ps late, or gets buffers while it is more than 20 ps early, to meet the registers' mean at the slow corner
set port_register [get_pins cfg_enable_q_reg/CLK]
set chain_buffer $::env(LANE_CTS_DELAY_BUFFER)
proc register_latency {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
}
set steps 0
while {$steps < 20} {
  set mean [mean_clock_arrival clk slow]
  set latency [register_latency $port_register slow]
  if {abs($latency - $mean) < 20.0} break
  set iterm [sta::sta_to_db_pin $port_register]
  set driver [[driver [$iterm getNet]] getInst]
  if {$latency > $mean} {
    if {![string match {BUF*} [[$driver getMaster] getName]]} break
    set feed [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $feed
  } else {
    insert_buffer -buffer_cell $chain_buffer -load_pins $port_register \
      -buffer_name cfg_clock_delay_$steps -net_name cfg_clock_delay_net_$steps
  }
  incr steps
  estimate_parasitics -placement
}
puts [format "cts: cfg_enable_q_reg at %.1f ps against a mean of %.1f ps after %d steps" $latency $mean $steps]

# the bank tree may not come in earlier than the registers by more than a buffer or two; a chain at its root
# brings its mean to within 30 ps of theirs, at the cost of setup on the write side, which has room
proc bank_latency {corner} {
  set latencies [lmap bank $::banks { register_latency [get_pins [$bank getName]/clk] $corner }]
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}
set bank_chain 0
while {1} {
  set mean [mean_clock_arrival clk slow]
  set bank_mean [bank_latency slow]
  if {$mean - $bank_mean < 30.0 || $bank_chain >= 10} break
  insert_buffer -buffer_cell $chain_buffer -load_pins [get_pins clkbuf_banks/A] \
    -buffer_name bank_clock_delay_$bank_chain -net_name bank_clock_delay_net_$bank_chain
  incr bank_chain
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers ahead of the banks, %.1f ps against a mean of %.1f ps" $bank_chain $bank_mean $mean]

# port budgets follow the tree: the SDC measures the mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

# scan_en is constant in both sign-off modes; the flow keeps its hold paths and leaves out its setup at 850 MHz
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

report_clock_skew -setup -scenes slow -digits 1 > $reports/cts_skew_pre_repair.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 20 -digits 1 > $reports/cts_setup_pre_repair.txt
report_checks -path_delay min -scenes fast -format end -group_path_count 20 -digits 1 > $reports/cts_hold_pre_repair.txt

# repair against both corners: setup at SS, hold at FF with margin for extraction and flat timing at the top
repair_design
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN) -repair_tns 100

# the platform bars the HB delay cells with every other *xp* cell; hold repair may use them, which saves
# most of the buffers in front of the banks' 50 ps hold
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(LANE_HOLD_MARGIN) -setup_margin 0
set_dont_use $dont_use_cells

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup -scenes slow -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/cts_skew.txt
report_clock_latency -clocks clk -scenes slow -digits 1 > $reports/cts_latency.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold.txt

set handle [open $reports/cts_summary.txt w]
foreach {label scene side} {"setup WNS (slow)" slow max "hold WNS (fast)" fast min} {
  puts $handle [format "%-20s %8.1f ps" $label [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
}
foreach {label scene side} {"setup TNS (slow)" slow max "hold TNS (fast)" fast min} {
  puts $handle [format "%-20s %8.1f ps" $label [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]]
}
foreach corner {slow fast} {
  set latencies [lmap pin [all_registers -clock_pins] { register_latency $pin $corner }]
  puts $handle [format "register arrival (%s) min %.1f mean %.1f max %.1f ps, SDC mean %.1f ps" $corner \
    [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [tcl::mathfunc::max {*}$latencies] [mean_clock_arrival clk $corner]]
}
close $handle

# new buffers join the supplies
global_connect

write_db $out/4_cts.odb
