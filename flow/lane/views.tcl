source [file dirname [info script]]/../common/platform.tcl

set out $::env(LANE_DIR)
set view $::env(LANE_VIEW)
set final [expr {[info exists ::env(LANE_VIEW_SOURCE)] && $::env(LANE_VIEW_SOURCE) eq "final"}]
set_thread_count $::env(THREADS)

# the top reads these files while the lane is rebuilt, so each is written aside and moved into place whole
proc publish {written target} {
  if {![file exists $written] || [file size $written] == 0} { error "views: $written was not written" }
  file rename -force $written $target
}

# a load table read at one load, straight on past either end as the delay calculator reads it
proc table_value {loads values load} {
  set last [expr {[llength $loads] - 2}]
  set segment 0
  while {$segment < $last && $load > [lindex $loads [expr {$segment + 1}]]} { incr segment }
  lassign [lrange $loads $segment [expr {$segment + 1}]] low high
  lassign [lrange $values $segment [expr {$segment + 1}]] at_low at_high
  return [expr {$at_low + ($at_high - $at_low) * ($load - $low) / ($high - $low)}]
}

# The abstract is written once, from the floorplan, since pins and grid are fixed there. Its routing
# obstructions are widened to the whole outline: the routed lane has wires beyond the rows' edges.
if {$view eq "lef"} {
  read_db $out/2_floorplan.odb
  write_abstract_lef -bloat_occupied_layers $out/bvh_lane.lef.written
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT 0 0 %.3f %.3f ;" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set handle [open $out/bvh_lane.lef.written]
  set text [read $handle]
  close $handle
  file delete $out/bvh_lane.lef.written
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstructions]} { error "views: the abstract has no obstructions" }
  lassign $obstructions first last
  set section [string range $text $first $last]
  set widened [regsub -all {(LAYER M[1-6] ;\n\s*)RECT[^;]*;} $section "\\1$outline"]
  if {[regexp -all {RECT 0 0 } $widened] != 6} { error "views: not every routing layer of the abstract was widened" }
  set handle [open $out/bvh_lane.lef.partial w]
  puts -nonewline $handle [string replace $text $first $last $widened]
  close $handle
  publish $out/bvh_lane.lef.partial $out/bvh_lane.lef
  exit
}

# one corner a session: with both loaded, the fast model takes the slow clock-to-output and hides hold at the top.
# the SDC drives no clock port, since write_timing_model would add that driver to every arc
if {!$final} {
  read_db $out/3_place.odb
  read_timing {fakeram7_64x256} [list $view]
  read_sdc $::env(LANE_SDC)
  set_platform_rc
  estimate_parasitics -placement
  # the placed lane's views serve the top's placement and its early constraint check
  set name bvh_lane_place_$view
  write_timing_model -library_name $name -cell_name bvh_lane $out/$name.lib.partial
  publish $out/$name.lib.partial $out/$name.lib
  exit
}

read_db $out/6_final.odb
read_timing {fakeram7_64x256} [list $view]
read_spef $out/6_final.spef
set ::clock_tree_built 1

# The routed views are written without the SDC's port environment. write_timing_model would keep the BUFx4's
# delay in every input check and the 10 fF load in every clock-to-output table, which the top then counts
# again. The port budgets go too, since the checks are measured below from input delays of their own.
set handle [open $::env(LANE_SDC)]
set constraints [read $handle]
close $handle
set pattern {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\s[^\n]*$}
if {[regexp -all -line {^\s*(set_driving_cell|set_load)\s} $constraints] != 2
    || [regexp -line {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\s.*\\$} $constraints]} {
  error "views: $::env(LANE_SDC) should set one driving cell and one load, and each port command on a line of its own"
}
regsub -all -line $pattern $constraints "" constraints
set handle [open $out/views_${view}_read.sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $out/views_${view}_read.sdc
set_cmd_units -time ps -capacitance fF

# Pin slews. The clock's is the median at the six lane clock pins of build/top_v3. Each input is timed at
# every slew of its table, and the fourth becomes its max_transition. At FF and TT that is the SS value
# scaled as the top's crossing nets scale there (0.50 and 0.67 of their slew at SS).
set clock_slew [dict get {slow 24 typical 17 fast 13} $view]
set slews [dict get {slow {10 20 40 80 160 320 640} typical {7 14 27 54 108 216 432} fast {5 10 20 40 80 160 320}} $view]
set slew_limit [lindex $slews 3]
set inputs [all_inputs -no_clocks]
set_input_transition $clock_slew [get_ports clk]
set_input_delay 0 -clock clk $inputs

# Checks with the lane's derates, which write_timing_model sets aside. With every input at time zero, each
# check's margin is a constant less the input's slack, and the constant is found against the model below.
set ends {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
foreach slew $slews {
  set_input_transition $slew $inputs
  foreach port $inputs {
    foreach end $ends { dict set derated [get_full_name $port] $end $slew [get_property $port $end] }
  }
}
unset_timing_derate
set_input_transition $slew_limit $inputs
foreach port $inputs {
  foreach end $ends { dict set plain [get_full_name $port] $end [get_property $port $end] }
}

# Clock-to-output arrivals as write_timing_model times them, without derates and port delays. It keeps
# only the latest. The earliest is about 5% sooner even so, because the kit's min analysis takes the low
# end of every pin's capacitance range.
unset_input_delay -clock clk $inputs
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      dict set arrivals [get_full_name $port] $side $edge [get_property $pin arrival_${side}_$edge]
    }
  }
}

# the model gets a name of its own in this session, so that the rewritten file can be read back below
set name bvh_lane_$view
write_timing_model -library_name ${name}_written -cell_name bvh_lane $out/$name.lib.written

# checks as slew tables with OCV, and max_transition on every data input
set handle [open $out/$name.lib.written]
set model [split [read $handle] \n]
close $handle
file delete $out/$name.lib.written
set index [join [lmap slew $slews { format %.5f $slew }] ", "]
set rewritten [list \
  "/* written by flow/lane/views.tcl from [file tail $out]/6_final.odb and 6_final.spef. Checks are timed with the" \
  "   lane's derates at the input slews of input_slew ($clock_slew ps at clk) and hold no port environment." \
  "   Each output has a second clock-to-output arc from its earliest arrival, labelled by sdf_cond \"early\" so" \
  "   that a reader keeps both; min analysis takes the earlier arc and max analysis the later. */"]
set pin ""
set load ""
set group ""
set spread 0.0
set doubled 0
set side ""
set edge ""
set constant {}
set templated 0
set limited 0
foreach line $model {
  # Each output's clock-to-output group is copied with every delay moved to the earliest arrival. The
  # latest table, read at the output's own load, must give the latest arrival that was measured above.
  if {$group ne ""} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue
    if {![regexp {\n\s*timing_type : rising_edge;\n} [join $group \n]]} {
      error "views: an arc of $pin other than a clock-to-output arc from the rising edge"
    }
    set early {}
    foreach copied $group {
      if {[regexp {^(\s*)timing_type : rising_edge;$} $copied -> indent]} {
        lappend early $copied "${indent}sdf_cond : \"early\";"
        continue
      }
      if {[regexp {^\s*cell_(rise|fall)\(} $copied -> edge]} {
        set loads {}
      } elseif {$edge ne "" && [regexp {^\s*index_1\("([^"]+)"\);$} $copied -> axis]} {
        set loads [split [string map {" " ""} $axis] ,]
      } elseif {$edge ne "" && [regexp {^(\s*)values\("([^"]+)"\);$} $copied -> indent table]} {
        set values [split [string map {" " ""} $table] ,]
        set latest [dict get $arrivals $pin max $edge]
        set earliest [dict get $arrivals $pin min $edge]
        if {![string is double -strict $latest] || ![string is double -strict $earliest] || abs($latest) > 1e6
            || abs($earliest) > 1e6 || $earliest > $latest || [llength $loads] < 2 || [llength $loads] != [llength $values]} {
          error "views: no clock-to-output arrivals of $pin ($edge) to set against its table"
        }
        set modelled [table_value $loads $values $load]
        if {abs($modelled - $latest) > 0.1} {
          error [format "views: the clock-to-output table of %s (%s) gives %.3f ps at %s fF, %.3f ps off its latest arrival" \
            $pin $edge $modelled $load [expr {$modelled - $latest}]]
        }
        set spread [expr {max($spread, $latest - $earliest)}]
        set copied "${indent}values(\"[join [lmap value $values { format %.5f [expr {$value - $latest + $earliest}] }] ,]\");"
        set edge ""
      }
      lappend early $copied
    }
    lappend rewritten {*}$group {*}$early
    incr doubled
    set group ""
    continue
  }
  if {[dict exists $arrivals $pin] && [regexp {^\s*timing\(\) \{$} $line]} {
    if {$load eq ""} { error "views: no capacitance on output $pin ahead of its arc" }
    set group [list $line]
    set depth 1
    continue
  }
  if {[dict exists $arrivals $pin] && [regexp {^\s*capacitance : ([-0-9.eE+]+);$} $line -> load]} {
    lappend rewritten $line
    continue
  }

  if {!$templated && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
    lappend rewritten "${indent}lu_table_template(input_slew) \{" "${indent}  variable_1 : constrained_pin_transition;" \
      "${indent}  index_1(\"$index\");" "${indent}\}"
    set templated 1
  }
  if {[regexp {^library \(} $line]} {
    set line "library ($name) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set side ""
    set load ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    set side [dict get {setup max hold min} $check]
  } elseif {[regexp {timing_type :} $line]} {
    set side ""
  } elseif {$side ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
    set line "${indent}${edge}_constraint(input_slew) \{"
  } elseif {$edge ne "" && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent value]} {
    set end slack_${side}_$edge
    if {![dict exists $plain $pin $end] || [dict get $plain $pin $end] eq "INF"} { error "views: no $end measured at $pin" }
    set found [expr {$value + [dict get $plain $pin $end]}]
    if {![dict exists $constant $side]} { dict set constant $side $found }
    if {abs($found - [dict get $constant $side]) > 0.1} {
      error [format "views: the %s check at %s (%s) is %s ps in the model, %.3f ps off its input's slack" \
        $side $pin $edge $value [expr {$found - [dict get $constant $side]}]]
    }
    set values {}
    foreach slew $slews {
      set slack [dict get $derated $pin $end $slew]
      if {$slack eq "INF"} { error "views: no $end measured at $pin with derates at $slew ps" }
      lappend values [format %.5f [expr {$found - $slack}]]
    }
    set line "${indent}values(\"[join $values ", "]\");"
    set edge ""
  } elseif {[dict exists $plain $pin] && [regexp {^(\s*)direction : input;$} $line -> indent]} {
    lappend rewritten $line
    set line "${indent}max_transition : [format %.5f $slew_limit];"
    incr limited
  }
  lappend rewritten $line
}
if {!$templated || ![dict exists $constant max] || ![dict exists $constant min] || $limited != [llength $inputs]} {
  error "views: $name.lib has [dict size $constant] kinds of check and $limited of [llength $inputs] inputs with a slew limit"
}
if {$group ne "" || $doubled == 0} { error "views: $name.lib has $doubled outputs with an earliest arc" }
puts [format "views: %s, setup margins %.3f ps and hold margins %.3f ps less each input's slack" $name \
  [dict get $constant max] [dict get $constant min]]
puts [format "views: %s, %d outputs with an earliest arc, up to %.3f ps before the latest" $name $doubled $spread]
set handle [open $out/$name.lib.partial w]
puts $handle [join $rewritten \n]
close $handle
# the model that write_timing_model left in this session has no early arcs, and the reader warns on each
suppress_msg 1111
read_liberty $out/$name.lib.partial
publish $out/$name.lib.partial $out/$name.lib
