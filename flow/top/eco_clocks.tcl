source flow/common/platform.tcl
set_thread_count $::env(THREADS)
set out $::env(TOP_OUT)
set reports $out/reports

# Clock-pin slew is judged at the typical corner (60 ps in ASAP7), which the ECO's session does not
# load. This session, at typical alone on the routed wires' parasitics, lists the leaf drivers of the
# clock tree whose registers see more than ECO_CLOCK_SLEW, and the faster flavour of the same cell that
# the ECO gives each. A flavour swap keeps the cell's outline and pins, so the routed wires stay.
# At build/bvh_builder's global route, 79 of the 634 copies of the RVT clock gate (ICGx4, up to 32
# registers each) and two LVT leaf buffers gave 60 to 73 ps at typical.
read_db $out/5_route.odb
read_timing {fakeram7_256x256} {typical}
read_liberty -corner typical $::env(TOP_LANE_LIB_TYPICAL)
set_platform_rc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $out/5_route.spef

set limit [sta::time_ui_sta $::env(ECO_CLOCK_SLEW)]
set block [ord::get_db_block]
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

# one flavour faster: RVT to LVT, LVT to SLVT; a driver that is SLVT already stops the stage
set handle [open $reports/eco_clock_drivers.txt w]
puts $handle [format "# %d of %d register clock pins over %.1f ps at typical on the routed wires, %d drivers" \
  $over $pins $::env(ECO_CLOCK_SLEW) [dict size $drivers]]
dict for {name slew} $drivers {
  set master [[[$block findInst $name] getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
    set faster ${stem}L
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    set faster ${stem}SL
  } else {
    error "eco_clocks: $name ($master) gives [format %.1f [sta::time_sta_ui $slew]] ps and has no faster flavour"
  }
  if {[[ord::get_db] findMaster $faster] eq "NULL"} { error "eco_clocks: no cell $faster for $name" }
  puts $handle [format "%s %s %s %.1f" $name $master $faster [sta::time_sta_ui $slew]]
}
close $handle
puts "eco_clocks: $over of $pins clock pins over $::env(ECO_CLOCK_SLEW) ps, [dict size $drivers] drivers to a faster flavour"
