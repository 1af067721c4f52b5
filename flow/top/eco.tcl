source flow/common/platform.tcl
set_thread_count $::env(THREADS)
set out $::env(TOP_OUT)
set reports $out/reports

read_db $out/$::env(ECO_INPUT).odb
# Typical is loaded beside slow and fast, since sign-off judges hold at all three: on build/bvh_builder,
# repaired at slow and fast alone, sign-off found hold 13.7 ps short at typical (25 endpoints; worst from
# u_pair23's queue into the centre) and 18.4 ps at slow
read_timing {fakeram7_256x256} {slow fast typical}
read_liberty -corner slow $::env(TOP_LANE_LIB_SLOW)
read_liberty -corner fast $::env(TOP_LANE_LIB_FAST)
read_liberty -corner typical $::env(TOP_LANE_LIB_TYPICAL)
set_platform_rc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
# Slew is repaired to ECO_MAX_TRANSITION, inside the Liberty limit of 320 ps, since the repair sizes its
# buffers on estimated wires for the nets that it adds: build/bvh_builder's ECO, repaired to the limit
# itself, ended with 440 pins over it on the routed wires
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7

# parasitics of the routed wires, extracted in a session before this one
foreach corner {slow fast typical} { read_spef -corner $corner $out/$::env(ECO_INPUT).spef }

# leaf drivers of the clock tree that gave more than ECO_CLOCK_SLEW at typical (eco_clocks.tcl) take the
# faster flavour of their cell before the snapshot, so that their routed nets are kept
# A split moves the driver and its copy to the centres of their halves, which lengthens the leaf net
# ahead of them, and the repair times that net on estimated wires. On build/bvh_builder the split gates of
# u_centre's pair buffer 1 then clocked their registers 45 ps later at FF once routed (an RVT ICGx4 at
# 555.2 ps before, the SLVT halves at 600.2 ps after), and those registers' scan and data inputs missed
# hold by up to 32.2 ps. So only the first round splits (ECO_CLOCK_SPLIT = 1); the second round times the
# split gates on their routed wires, and drivers still over the limit there are listed, not split.
set swapped 0
set unsplit 0
set ::clock_splits {}
set handle [open $reports/$::env(ECO_OUTPUT)_clock_drivers.txt]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "split"} {
    if {$::env(ECO_CLOCK_SPLIT)} { lappend ::clock_splits [lindex $fields 1] } else { incr unsplit }
    continue
  }
  lassign $fields name master faster
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "eco: $name is not a $master" }
  set new [[ord::get_db] findMaster $faster]
  if {[$new getWidth] != [[$inst getMaster] getWidth] || [$new getHeight] != [[$inst getMaster] getHeight]} {
    error "eco: $faster has another outline than $master"
  }
  $inst swapMaster $new
  incr swapped
}
close $handle
puts "eco: $swapped clock-tree drivers swapped to a faster flavour"
puts "eco: [llength $::clock_splits] clock-tree drivers to split, $unsplit over the limit as SLVT left as they are"

# Drivers still over the limit as SLVT drive long leaf nets. Once the incremental route has started,
# each one's registers are cut in two halves along the longer side of their spread; the driver moves to
# the centre of the first half and a copy of it, on the same inputs, drives the second from its centre.
# Both, their nets and the moved registers' pins are then new or changed, so the ECO routes them again.
proc split_clock_drivers {} {
  set block [ord::get_db_block]
  foreach name $::clock_splits {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no clock driver $name to split" }
    set output ""
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} { set output $iterm } elseif {[$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "eco: [[$iterm getInst] getName] has no pin shape on [$net getName]" }
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} { error "eco: $name drives [llength $sinks] pins, too few to split" }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set first [lrange $sinks 0 [expr {$half - 1}]]
    set second [lrange $sinks $half end]
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}$::env(ECO_SPLIT_SUFFIX)]
    if {$copy eq "NULL"} { error "eco: cannot create ${name}$::env(ECO_SPLIT_SUFFIX)" }
    foreach iterm $inputs {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set copy_net [odb::dbNet_create $block ${name}$::env(ECO_SPLIT_SUFFIX)_net]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach sink $second {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {cell group} [list $inst $first $copy $second] {
      set count [llength $group]
      set cx [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double($count))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double($count))}]
      $cell setLocation [expr {$cx - [[$cell getMaster] getWidth] / 2}] [expr {$cy - [[$cell getMaster] getHeight] / 2}]
      $cell setPlacementStatus PLACED
    }
    puts [format "eco: %s split, %d and %d registers" $name [llength $first] [llength $second]]
  }
}

# The lane's routed builds stamp flow/common/eco.tcl, so the file stays as it is: the top sources a copy
# with the split added after the line that starts the incremental route.
set handle [open flow/common/eco.tcl]
set text [read $handle]
close $handle
set start "global_route -start_incremental\n"
if {[string first $start $text] < 0 || [string first $start $text] != [string last $start $text]} {
  error "eco: flow/common/eco.tcl does not start the incremental route exactly once"
}
# The incremental route of the repaired nets alone stopped five times in five tries with DRT-1231 on
# build/bvh_builder, each time at the scan enable or scan input of a scan flop whose wires the ECO had
# kept, in the first to third pass (30 to 45 minutes in). The router raises it when a worker takes in a
# pin through a kept wire but finds none of the pin's access points inside its box; the worker boxes move
# from pass to pass, so the pin differs from try to try and listing pins (eco_access.tcl) did not end it.
# With ECO_ROUTE_ALL = 1 every net loses its wires after the repair and the router takes the whole design
# from the global route's guides, as the top's own detailed route did without that stop (99 minutes on
# 12 threads on build/bvh_builder); the timing that the repair used comes from the same guides.
# That moved hold by up to 25 ps on build/bvh_builder, so a second round (ECO_ROUTE_ALL = 0, on the
# first round's routed and extracted wires) repairs what the whole route moved and routes only the nets
# that it touches.
proc route_all_again {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr cleared
  }
  puts "eco: every net routed again, $cleared nets' wires removed"
}
# The input route's last markers: build/top_p3's first route kept 4 markers from its 25th pass to its
# 51st (shorts on M2 to M4 between pins of AO21, NOR2 and INV cells), all within 3 um of one place in the
# spine under lane 2 (x 465.5, y 50 um), where 51 of the 14th pass's markers lay in 10 by 20 um, among
# cells at 75% of the area. Cells within ECO_SPREAD_RADIUS um of a marker of the input route get one
# site of padding each side before the repair's legalisation, which spreads them out; tried on that
# placement with the 14th pass's markers, 609 cells padded, 350 moved, at most 3.8 um, and the
# placement stayed legal. Padding is set in this session only; the file must exist, and a route with no
# marker writes it empty.
proc spread_at_markers {} {
  set file $::env(ECO_MARKERS)
  if {![file exists $file]} { error "eco: no marker report $file of the input route" }
  set centres {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    } elseif {[string match "*bbox*" $line]} {
      error "eco: unparsed marker line in $file: $line"
    }
  }
  close $handle
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set radius $::env(ECO_SPREAD_RADIUS)
  set padded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach centre $centres {
      if {abs($cx - [lindex $centre 0]) <= $radius && abs($cy - [lindex $centre 1]) <= $radius} {
        dpl::set_padding_inst $inst 1 1
        incr padded
        break
      }
    }
  }
  puts [format "eco: %d cells within %s um of the input route's %d markers padded by one site each side" \
    $padded $radius [llength $centres]]
}
set end "global_route -end_incremental\n"
if {[string first $end $text] < 0 || [string first $end $text] != [string last $end $text]} {
  error "eco: flow/common/eco.tcl does not end the incremental route exactly once"
}
set round [string map [list $start "${start}split_clock_drivers\n"] $text]
# each round writes its own database and reports, named after its output
foreach {from to} [list {write_db $out/5_3_eco.odb} {write_db $out/$::env(ECO_OUTPUT).odb} \
    {$reports/eco_} {$reports/$::env(ECO_OUTPUT)_}] {
  if {[string first $from $round] < 0} { error "eco: flow/common/eco.tcl has no '$from'" }
  set round [string map [list $from $to] $round]
}
if {$::env(ECO_ROUTE_ALL)} {
  set round [string map [list $end "${end}route_all_again\n"] $round]
}
set legalise "\ndetailed_placement\n"
if {[string first $legalise $round] < 0 || [string first $legalise $round] != [string last $legalise $round]} {
  error "eco: flow/common/eco.tcl does not legalise exactly once"
}
set round [string map [list $legalise "\nspread_at_markers${legalise}"] $round]
set handle [open $out/$::env(ECO_OUTPUT)_round.tcl w]
puts -nonewline $handle $round
close $handle

source flow/common/eco_access.tcl
eco_access_clear
eco_access_run $out/$::env(ECO_OUTPUT)_round.tcl
