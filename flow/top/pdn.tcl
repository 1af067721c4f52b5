set_thread_count $::env(THREADS)
set out $::env(TOP_OUT)
read_db $out/2_1_floorplan.odb
source $::env(TOP_BUMPS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_size [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach size $die_size planned $bump_die {
  if {abs($size - $planned) > 0.001} {
    error "bump plan is for a $bump_die um die, the floorplan is $die_size um"
  }
}
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the top's own rows
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 10.8 um, near the lane's 10.368. At 5.4 um each M2 rail met a stack of V2 to V4 twice as
# often as in the lane, whose detailed route converged, while the top's stalled at 13,000 markers, most
# of them on M2 to M4
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 everywhere, over the lanes too, where it lands on their M6 supply pins
set m7_width 0.544
set m7_pitch 5.4
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 2.0

# M8 and M9 meshes from the bump plan, VDD first. pdngen puts the first VDD strap's centre half a pitch
# past the core origin plus the offset: the edge-based offset of build/top_v3 left both meshes 2.325 um
# off the plan (VDD at 5.45 um and on), and the sign-off's feed points under the pads on no wire.
foreach layer {M8 M9} origin [list $core_y $core_x] {
  set offset [expr {$mesh_first_VDD - $mesh_pitch / 2 - $origin}]
  add_pdn_stripe -grid top -layer $layer -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $offset
}

# V6 and V8 arrays at a pitch that keeps their cuts apart by the deck's spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes: their M6 pins meet the M7 straps
define_pdn_grid -macro -cells bvh_lane -name lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M4 pins reached by M5 and M6 straps over the macro
define_pdn_grid -macro -cells fakeram7_256x256 -name sram -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# every M8 and M9 strap on the plan's centres, where the bump map's feed points lie
set misplaced 0
set checked 0
foreach name {VDD VSS} {
  set first [set mesh_first_$name]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      set centre [expr {$layer eq "M9" ? ([$box xMin] + [$box xMax]) / 2.0 / $dbu : ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set steps [expr {($centre - $first) / $mesh_pitch}]
      incr checked
      if {abs($steps - round($steps)) * $mesh_pitch > 0.001} {
        if {[incr misplaced] <= 5} { puts "pdn: $name $layer strap at $centre um is off the plan's centres ($first + k * $mesh_pitch um)" }
      }
    }
  }
}
if {$misplaced || !$checked} { error "pdn: $misplaced of $checked M8 and M9 straps off the bump plan" }
puts "pdn: $checked M8 and M9 straps on the bump plan's centres"
write_db $out/2_floorplan.odb
