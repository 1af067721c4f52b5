source flow/common/platform.tcl
set_thread_count $::env(THREADS)
set out $::env(TOP_OUT)
set reports $out/reports

# Clock-pin slew is judged at the typical corner (60 ps in ASAP7), which the ECO's session does not
# load. This session, at typical alone on the routed wires' parasitics, lists the leaf drivers of the
# clock tree whose registers see more than ECO_CLOCK_SLEW, and the faster flavour of the same cell that
# the ECO gives each, a round at a time. A flavour swap keeps the cell's outline and pins, so the routed
# wires stay. Drivers still over the limit as SLVT are listed to be split.
# On build/bvh_builder's detailed route, 133 of the 634 copies of the RVT clock gate (ICGx4, up to 32
# registers each) and two LVT leaf buffers gave over 55 ps at typical, worst 82.3 ps, 1,627 pins over
# 60 ps; after two rounds of swaps 20 drivers were still over 55 ps, worst 76.6 ps (125 pins over 60).
read_db $out/$::env(ECO_INPUT).odb
read_timing {fakeram7_256x256} {typical}
read_liberty -corner typical $::env(TOP_LANE_LIB_TYPICAL)
set_platform_rc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $out/$::env(ECO_INPUT).spef

set limit [sta::time_ui_sta $::env(ECO_CLOCK_SLEW)]
set block [ord::get_db_block]

# the worst clock-pin slew behind each leaf driver that gives more than the limit
proc over_limit {limit} {
  set drivers [dict create]
  set pins 0
  set over 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    incr pins
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$slew <= $limit} continue
    incr over
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "eco_clocks: [get_full_name $pin] has no driving cell on [$net getName]" }
    set name [$driver getName]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} { dict set drivers $name $slew }
  }
  return [list $pins $over $drivers]
}

# one flavour faster a round (RVT to LVT, LVT to SLVT), measured again after each round, until no
# driver over the limit has a faster flavour; drivers still over it as SLVT are listed as left over
set original [dict create]
set first ""
set left [dict create]
for {set round 1} {1} {incr round} {
  lassign [over_limit $limit] pins over drivers
  puts [format "eco_clocks: round %d, %d of %d clock pins over %.1f ps behind %d drivers, worst %.1f ps, %d pins over 60 ps" \
    $round $over $pins $::env(ECO_CLOCK_SLEW) [dict size $drivers] \
    [sta::time_sta_ui [tcl::mathfunc::max 0 {*}[dict values $drivers]]] [lindex [over_limit [sta::time_ui_sta 60]] 1]]
  if {$first eq ""} { set first [list $pins $over $drivers] }
  set swaps 0
  set left [dict create]
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
      set faster ${stem}L
    } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
      set faster ${stem}SL
    } else {
      dict set left $name $slew
      continue
    }
    incr swaps
    set cell [[ord::get_db] findMaster $faster]
    if {$cell eq "NULL"} { error "eco_clocks: no cell $faster for $name" }
    if {![dict exists $original $name]} { dict set original $name [list $master [sta::time_sta_ui $slew]] }
    $inst swapMaster $cell
  }
  if {!$swaps} break
}

set handle [open $reports/$::env(ECO_OUTPUT)_clock_drivers.txt w]
lassign $first pins over drivers
puts $handle [format "# %d of %d register clock pins over %.1f ps at typical on the routed wires, %d drivers swapped in %d rounds" \
  $over $pins $::env(ECO_CLOCK_SLEW) [dict size $original] [expr {$round - 1}]]
puts $handle "# driver, cell, faster cell, worst slew before in ps"
dict for {name entry} $original {
  lassign $entry master slew
  puts $handle [format "%s %s %s %.1f" $name $master [[[$block findInst $name] getMaster] getName] $slew]
}
# drivers still over the limit as SLVT drive long leaf nets: the ECO splits their registers between the
# driver and a copy of it, each at the centre of its half
puts $handle "# split: driver, cell, worst slew as SLVT in ps"
dict for {name slew} $left {
  puts $handle [format "split %s %s %.1f" $name [[[$block findInst $name] getMaster] getName] [sta::time_sta_ui $slew]]
}
close $handle
puts "eco_clocks: [dict size $original] drivers to a faster flavour, [dict size $left] over the limit as SLVT to be split"
