set out $::env(LANE_DIR)
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/2_1_floorplan.odb
set block [ord::get_db_block]
proc to_microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc track_at_or_above {value offset pitch} { return [expr {$offset + ceil(($value - $offset) / $pitch - 1e-9) * $pitch}] }

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps are centred on the platform's tracks counted from the die origin, so they stay on the top's tracks.
# pdngen measures a stripe's offset to its centre line
set core [$block getCoreArea]
set core_lx [to_microns [$core xMin]]
set core_ly [to_microns [$core yMin]]
lassign $::env(LANE_M5_STRAP) m5_width m5_pitch
lassign $::env(LANE_M6_STRAP) m6_width m6_pitch
set m5_centre [track_at_or_above [expr {$core_lx + 1.0}] 0.012 0.048]
set m6_centre [track_at_or_above [expr {$core_ly + 2.0}] 0.016 0.064]

# the two straps of a pair stand four M5 tracks or six M6 tracks apart
set m5_spacing [expr {0.192 - $m5_width}]
set m6_spacing [expr {0.384 - $m6_width}]

# core grid, pins on M6 for the top's M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_centre - $core_lx}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr {$m6_centre - $core_ly}]

# the rows beside the bank columns end at the halo up to 8 um past the last strap that lands on them, and the
# banks' clock buffers stand on those ends. A pair at each end feeds them. The pairs stop short of the south
# strip, so the pins keep their tracks and the port registers and the clock root keep their M3 and M4 tracks
set halo 2.0
set die_width [to_microns [[$block getDieArea] xMax]]
set logic_lx $core_lx
set logic_ux [to_microns [$core xMax]]
set column_bottom [to_microns [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column_bottom [expr {min($column_bottom, [to_microns [$box yMin]] - $halo)}]
  if {[to_microns [$box xMax]] < $die_width / 2} {
    set logic_lx [expr {max($logic_lx, [to_microns [$box xMax]] + $halo)}]
  } else {
    set logic_ux [expr {min($logic_ux, [to_microns [$box xMin]] - $halo)}]
  }
}
set pair_width [expr {0.192 + $m5_width}]
set m5_layer [[ord::get_db_tech] findLayer M5]
set end_blockages {}
foreach centre [list [track_at_or_above [expr {$logic_lx + $m5_width}] 0.012 0.048] \
    [track_at_or_above [expr {$logic_ux - $pair_width - 0.048}] 0.012 0.048]] {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [expr {$centre - $core_lx}] -number_of_straps 1
  # pdngen cuts straps at routing blockages, so one over the south strip, removed once the grid is built,
  # keeps the pair out of the strip
  lappend end_blockages [odb::dbObstruction_create $block $m5_layer \
    [ord::microns_to_dbu [expr {$centre - $m5_width}]] 0 \
    [ord::microns_to_dbu [expr {$centre + $pair_width}]] [ord::microns_to_dbu $column_bottom]]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the banks' supply rails run east-west on M4 under the M5 straps
set bank_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $bank_masters} { lappend bank_masters $master }
}
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_masters -halo [lrepeat 4 $halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
foreach blockage $end_blockages {
  odb::dbObstruction_destroy $blockage
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# every lane pin on the south edge on M5, in the order the data flows: the load bus in the west by the leaf banks,
# test and control in the middle, the node stream in the east by the node banks
set order {ld_valid ld_last ld_keep* ld_data* ld_credit clk rst_n cfg_enable scan_en scan_in* scan_out*
           nd_ready nd_valid nd_root nd_parity nd_index* nd_data*}
proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
  return 0
}
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend names [$bterm getName]
}
set ordered {}
foreach pattern $order {
  set group {}
  foreach name $names {
    if {[string match $pattern $name] && $name ni $ordered} { lappend group $name }
  }
  lappend ordered {*}[lsort -command {apply {{a b} { expr {[bit_index $a] - [bit_index $b]} }}} $group]
}
foreach name $names {
  if {$name ni $ordered} { error "pins: port $name has no place in the order" }
}

# free M5 tracks: those the straps leave in the south strip, by query on the grid just built
set blocked {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "M5" && [to_microns [$box yMin]] < $column_bottom} {
        lappend blocked [list [expr {[to_microns [$box xMin]] - 0.052}] [expr {[to_microns [$box xMax]] + 0.052}]]
      }
    }
  }
}
set tracks {}
for {set x [track_at_or_above 2.0 0.012 0.048]} {$x < $die_width - 2.0} {set x [expr {$x + 0.048}]} {
  set free 1
  foreach span $blocked {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} { set free 0; break }
  }
  if {$free} { lappend tracks $x }
}
set pin_count [llength $ordered]
if {[llength $tracks] < $pin_count} { error "pins: [llength $tracks] free M5 tracks for $pin_count pins" }

# spread evenly over the free tracks
set step [expr {double([llength $tracks] - 1) / max($pin_count - 1, 1)}]
for {set index 0} {$index < $pin_count} {incr index} {
  set x [lindex $tracks [expr {int(round($index * $step))}]]
  place_pin -pin_name [lindex $ordered $index] -layer M5 -location [list $x 0.144] -pin_size {0.024 0.288}
}

set handle [open $reports/pins.txt w]
puts $handle [format "%d pins on %d free M5 tracks, every %.2f tracks" $pin_count [llength $tracks] $step]
close $handle

write_db $out/2_floorplan.odb
