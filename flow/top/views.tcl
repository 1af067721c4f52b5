source flow/common/platform.tcl
set out $::env(TOP_OUT)
set view $::env(TOP_VIEW)

# a load table read at one load, straight on past either end as the delay calculator reads it
proc table_value {loads values load} {
  set last [expr {[llength $loads] - 2}]
  set segment 0
  while {$segment < $last && $load > [lindex $loads [expr {$segment + 1}]]} { incr segment }
  lassign [lrange $loads $segment [expr {$segment + 1}]] low high
  lassign [lrange $values $segment [expr {$segment + 1}]] at_low at_high
  return [expr {$at_low + ($at_high - $at_low) * ($load - $low) / ($high - $low)}]
}

# every input's slacks against one clock at a time, launched at time zero
proc input_slacks {inputs clocks} {
  set slacks {}
  foreach clock $clocks {
    set_input_delay 0 -clock $clock $inputs
    foreach other $clocks {
      if {$other ne $clock} { set_false_path -to [get_clocks $other] }
    }
    foreach port $inputs {
      foreach end {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        dict set slacks $clock [get_full_name $port] $end [get_property $port $end]
      }
    }
    unset_input_delay -clock $clock $inputs
    foreach other $clocks {
      if {$other ne $clock} { unset_path_exceptions -to [get_clocks $other] }
    }
  }
  return $slacks
}

# The delay that a chip gives the driving cell in front of each model pin, into the pin's capacitance
# alone. It is taken out of every input check and arc below, which are timed with that cell on the routed
# input wire, because the wire's resistance hides part of its capacitance from the driver (15.7 ps of hold
# on ring_rst_n at SS on build/bvh_builder).
if {[info exists ::env(TOP_VIEW_MODEL)]} {
  foreach lib [liberty_files [dict get {slow SS fast FF typical TT} $view]] { read_liberty $lib }
  read_liberty [macro_liberty fakeram7_256x256]
  read_liberty $::env(TOP_VIEW_MODEL)
  set handle [open $::env(TOP_VIEW_MODEL)]
  set pins [regexp -all -inline {\n\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;} [read $handle]]
  close $handle
  set widths [dict create]
  set directions [dict create]
  foreach {match name direction} $pins {
    set index -1
    regexp {^([^\[]+)\[(\d+)\]$} $name -> name index
    dict set directions $name $direction
    if {![dict exists $widths $name] || $index > [dict get $widths $name]} { dict set widths $name $index }
  }
  set wrapper [file rootname $::env(TOP_VIEW_DRIVES)].v
  set handle [open $wrapper w]
  puts $handle "module views_wrapper ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    puts $handle "  [dict get $directions $name] [expr {$width >= 0 ? "\[$width:0\] " : ""}]$name;"
  }
  puts $handle "  bvh_builder u_model ([join [lmap name [dict keys $widths] { format .%s(%s) $name $name }] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design views_wrapper
  read_sdc $::env(TOP_VIEW_MODEL_SDC)
  set_cmd_units -time ps -capacitance fF
  set inputs [all_inputs -no_clocks]
  set_input_delay 0 -clock clk $inputs
  # sta crashes on a pin's arrival read ahead of the first search, which a slack read starts
  get_property [lindex $inputs 0] slack_max_rise
  set handle [open $::env(TOP_VIEW_DRIVES) w]
  foreach port $inputs {
    set name [get_full_name $port]
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
    if {[llength $pins] != 1} { error "views: [llength $pins] model pins on input $name" }
    puts $handle [list $name [lmap item {max_rise max_fall min_rise min_fall} { get_property [lindex $pins 0] arrival_$item }]]
  }
  close $handle
  exit
}

set_thread_count $::env(THREADS)

# Abstract, with the obstructions cut to the L so that the cluster can use the notch. Every layer of
# the routed top is occupied, so each would otherwise be blocked over the whole bounding box.
if {$view eq "lef"} {
  read_db $out/6_final.odb
  set block [ord::get_db_block]
  write_abstract_lef -bloat_occupied_layers $out/bvh_builder.lef.written
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set notch $box }
  }
  if {$notch eq ""} { error "views: no placement blockage marks the notch in the north-east corner" }
  set outline [format "RECT 0 0 %.3f %.3f ;\n      RECT 0 %.3f %.3f %.3f ;" \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$notch yMin]] \
    [ord::dbu_to_microns [$notch yMin]] [ord::dbu_to_microns [$notch xMin]] [ord::dbu_to_microns [$die yMax]]]

  set handle [open $out/bvh_builder.lef.written]
  set text [read $handle]
  close $handle
  file delete $out/bvh_builder.lef.written
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstructions]} { error "views: the abstract has no obstructions" }
  lassign $obstructions first last
  set section [string range $text $first $last]
  set layers [regexp -all -inline {LAYER \S+ ;} $section]
  if {![llength $layers]} { error "views: the abstract's obstructions name no layer" }
  set shaped "\n  OBS\n"
  foreach layer $layers {
    append shaped "    $layer\n      $outline\n"
  }
  append shaped "  END\n"

  set handle [open $out/bvh_builder.lef.partial w]
  puts -nonewline $handle [string replace $text $first $last $shaped]
  close $handle
  file rename -force $out/bvh_builder.lef.partial $out/bvh_builder.lef
  exit
}

# One corner a session: with several loaded, every model takes the slow clock-to-output and hides hold above.
# The models are written from the routed database, which the final one only adds fillers to.
read_db $out/5_3_eco.odb
read_timing {fakeram7_256x256} [list $view]
read_liberty -corner $view $::env(TOP_LANE_LIB_[string toupper $view])
read_spef $out/6_final.spef
set ::clock_tree_built 1

# write_timing_model keeps the port environment in its arcs: the driving cell's delay in every input check
# and the 10 fF load in every clock-to-output table, which the chip then counts a second time (19.5 ps on
# out_data at SS on build/top_v3). The load goes, and the driving cell stays on the routed input wire while
# everything is measured. Its delay into the pin alone is then taken out of the model's inputs. The port
# budgets and path exceptions go too. The checks are measured below from input delays of their own, and
# each one is the single-cycle check at its pin; the multicycle paths of the static inputs and the bounds
# between the clocks are the chip's to set on its own paths.
set handle [open $::env(TOP_SDC)]
set constraints [read $handle]
close $handle
set removed {set_load|set_input_delay|set_output_delay|set_multicycle_path|set_max_delay|set_min_delay|set_false_path}
if {[regexp -all -line {^\s*(set_driving_cell|set_load)\s} $constraints] != 2
    || [regexp -line "^\\s*($removed|set_driving_cell)\\s.*\\\\\$" $constraints]} {
  error "views: $::env(TOP_SDC) should set one driving cell and one load, and each port or exception command on a line of its own"
}
regsub -all -line "^\\s*($removed)\\s\[^\\n\]*\$" $constraints "" constraints
set handle [open $out/views_${view}_read.sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $out/views_${view}_read.sdc
write_sdc -no_timestamp $out/views_$view.sdc
set_cmd_units -time ps -capacitance fF

# Checks with the builder's derates, which write_timing_model sets aside, since the chip derates the
# model's arcs but not its checks. With every input at time zero, each check's margin is a constant less
# the input's slack against that clock, and the constant is found against the model below.
set clocks {clk ring_clk}
set inputs [all_inputs -no_clocks]
set derated [input_slacks $inputs $clocks]
unset_timing_derate
set plain [input_slacks $inputs $clocks]

# Clock-to-output arrivals as write_timing_model times them, without derates and port delays. It keeps
# only the latest. The earliest is sooner even along a single path, because the kit's min analysis takes
# the low end of every pin's capacitance range.
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      dict set arrivals [get_full_name $port] $side $edge [get_property $pin arrival_${side}_$edge]
    }
  }
}

# the model gets a name of its own in this session, so that the rewritten file can be read back below
set name bvh_builder_$view
write_timing_model -library_name ${name}_written -cell_name bvh_builder $out/$name.lib.written
if {![file exists $out/$name.lib.written] || [file size $out/$name.lib.written] == 0} {
  error "views: $name.lib was not written"
}
set handle [open $out/$name.lib.written]
set model [split [read $handle] \n]
close $handle

# the driving cell's delay into each input pin of the model, in a timing session of its own
set handle [open $out/views_${view}_model.sdc w]
puts $handle [join [regexp -all -inline -line {^\s*(?:create_clock|set_timing_derate|set_driving_cell)\s.*$} $constraints] \n]
close $handle
set drives_file $out/views_${view}_drives.txt
file delete -force $drives_file
set ::env(TOP_VIEW_MODEL) $out/$name.lib.written
set ::env(TOP_VIEW_MODEL_SDC) $out/views_${view}_model.sdc
set ::env(TOP_VIEW_DRIVES) $drives_file
exec sta -no_init -no_splash -threads $::env(THREADS) -exit [info script] >& $out/views_${view}_drives.log
unset ::env(TOP_VIEW_MODEL) ::env(TOP_VIEW_MODEL_SDC) ::env(TOP_VIEW_DRIVES)
file delete $out/$name.lib.written
set drives {}
if {[file exists $drives_file]} {
  set handle [open $drives_file]
  foreach entry [split [string trim [read $handle]] \n] {
    lassign $entry port figures
    foreach item {max_rise max_fall min_rise min_fall} value $figures { dict set drives $port {*}[split $item _] $value }
  }
  close $handle
}
foreach port $inputs {
  set port [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      if {![dict exists $drives $port $side $edge] || ![string is double -strict [dict get $drives $port $side $edge]]
          || abs([dict get $drives $port $side $edge]) > 1e4} {
        error "views: no driving cell delay into $port ($side $edge), see $out/views_${view}_drives.log"
      }
    }
  }
}

# a copy of a timing group with its sense and label set and each delay table moved from the latest to a target
proc copy_arc {group sense label targets latest} {
  set copy {}
  set edge ""
  foreach line $group {
    if {$sense ne "" && [regexp {^\s*timing_sense : \w+;$} $line]} continue
    if {[regexp {^(\s*)timing_type : \w+;$} $line -> indent]} {
      if {$sense ne ""} { lappend copy "${indent}timing_sense : $sense;" }
      lappend copy $line
      if {$label ne ""} { lappend copy "${indent}sdf_cond : \"$label\";" }
      continue
    }
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent table]} {
      set shift [expr {[dict get $targets $edge] - [dict get $latest $edge]}]
      set values [lmap value [split [string map {" " ""} $table] ,] { format %.5f [expr {$value + $shift}] }]
      set line "${indent}values(\"[join $values ,]\");"
      set edge ""
    }
    lappend copy $line
  }
  return $copy
}

set rewritten [list \
  "/* written by flow/top/views.tcl from [file tail $out]/5_3_eco.odb and 6_final.spef. Checks are timed with the" \
  "   builder's derates and hold no path exception. Inputs are timed with the flow's driving cell on the routed" \
  "   wire, less that cell's delay into the pin's capacitance alone. Each output arc has a second copy from its" \
  "   earliest arrival, labelled by sdf_cond \"early\" so that a reader keeps both; min analysis takes the" \
  "   earlier arc and max analysis the later. An input that reaches an output along paths of both senses gets" \
  "   an arc of each sense, the negative ones labelled \"negative\" and \"negative early\". */"]
set pin ""
set related ""
set side ""
set edge ""
set load ""
set group ""
set constant {}
set checks 0
set doubled 0
set spread 0.0
foreach line $model {
  # Each output group is copied with every delay moved to the earliest arrival. The latest table, read at
  # the output's own load, must give the latest arrival that is measured for it.
  if {$group ne ""} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue
    set text [join $group \n]
    if {![regexp {\n\s*related_pin : "([^"]+)";} $text -> from] || ![regexp {\n\s*timing_type : (\w+);} $text -> type]} {
      error "views: an arc of $pin without a related pin or a timing type"
    }
    if {$type eq "rising_edge" && $from in $clocks} {
      set latest [dict get $arrivals $pin max]
      set copies [list [list "" "" $latest [dict get $arrivals $pin min]]]
    } elseif {$type eq "combinational" && $from ni $clocks} {
      # every pair of edges on its own, each less the driving cell's delay into the input pin alone
      set pairs {}
      set_input_delay 0 -clock clk [get_ports $from]
      foreach path_side {max min} {
        foreach from_edge {rise fall} {
          foreach to_edge {rise fall} {
            set ends [find_timing_paths -${from_edge}_from [get_ports $from] -${to_edge}_to [get_ports $pin] \
              -path_delay $path_side -unconstrained]
            if {[llength $ends] == 1} {
              dict set pairs $path_side $from_edge $to_edge [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
            }
          }
        }
      }
      unset_input_delay -clock clk [get_ports $from]
      set latest {}
      foreach to_edge {rise fall} {
        set reached [lmap from_edge {rise fall} {
          if {![dict exists $pairs max $from_edge $to_edge]} continue
          dict get $pairs max $from_edge $to_edge
        }]
        dict set latest $to_edge [expr {[llength $reached] ? [tcl::mathfunc::max {*}$reached] : "INF"}]
      }

      # A mux select such as test_mode reaches an output along paths of both senses, with different delays.
      # One non-unate arc would give each input edge the worse of both (23.5 ps at SS on build/bvh_builder),
      # so each sense gets an arc of its own where both of its pairs of edges have a path. An arc with only
      # part of a sense stays non-unate, which covers every pair.
      set senses {positive_unate {rise rise fall fall} negative_unate {rise fall fall rise}}
      set complete {}
      set present 0
      foreach {sense sources} $senses {
        set count 0
        foreach {to_edge from_edge} $sources {
          if {[dict exists $pairs max $from_edge $to_edge] && [dict exists $pairs min $from_edge $to_edge]} { incr count }
          if {[dict exists $pairs max $from_edge $to_edge] || [dict exists $pairs min $from_edge $to_edge]} { incr present }
        }
        if {$count == 2} { lappend complete $sense $sources }
      }
      if {[llength $complete] == 0 || [llength $complete] == 2 && $present > 2} {
        set complete {non_unate {rise {rise fall} fall {rise fall}}}
      }
      set copies {}
      foreach {sense sources} $complete {
        set late {}
        set soon {}
        foreach {to_edge from_edges} $sources {
          set highest {}
          set lowest {}
          foreach from_edge $from_edges {
            if {[dict exists $pairs max $from_edge $to_edge]} {
              lappend highest [expr {[dict get $pairs max $from_edge $to_edge] - [dict get $drives $from max $from_edge]}]
            }
            if {[dict exists $pairs min $from_edge $to_edge]} {
              lappend lowest [expr {[dict get $pairs min $from_edge $to_edge] - [dict get $drives $from min $from_edge]}]
            }
          }
          dict set late $to_edge [expr {[llength $highest] ? [tcl::mathfunc::max {*}$highest] : "INF"}]
          dict set soon $to_edge [expr {[llength $lowest] ? [tcl::mathfunc::min {*}$lowest] : "INF"}]
        }
        set label [expr {[llength $copies] ? "negative" : ""}]
        lappend copies [list $sense $label $late $soon]
      }
    } else {
      error "views: a $type arc from $from to $pin, which has no earliest copy"
    }

    # the latest table, read at the output's load, against the latest arrival
    foreach copied $group {
      if {[regexp {^\s*cell_(rise|fall)\(} $copied -> edge]} {
        set loads {}
      } elseif {$edge ne "" && [regexp {^\s*index_1\("([^"]+)"\);$} $copied -> axis]} {
        set loads [split [string map {" " ""} $axis] ,]
      } elseif {$edge ne "" && [regexp {^\s*values\("([^"]+)"\);$} $copied -> table]} {
        set values [split [string map {" " ""} $table] ,]
        if {![string is double -strict [dict get $latest $edge]] || [llength $loads] < 2 || [llength $loads] != [llength $values]} {
          error "views: no latest arrival from $from at $pin ($edge) to set against its table"
        }
        set modelled [table_value $loads $values $load]
        if {abs($modelled - [dict get $latest $edge]) > 0.1} {
          error [format "views: the table from %s to %s (%s) gives %.3f ps at %s fF, %.3f ps off its latest arrival" \
            $from $pin $edge $modelled $load [expr {$modelled - [dict get $latest $edge]}]]
        }
        set edge ""
      }
    }

    foreach copy $copies {
      lassign $copy sense label late soon
      foreach edge {rise fall} {
        set high [dict get $late $edge]
        set low [dict get $soon $edge]
        if {![string is double -strict $high] || ![string is double -strict $low] || abs($high) > 1e6 || abs($low) > 1e6 || $low > $high} {
          error "views: no arrivals from $from at $pin ($edge, $sense) to set against its table"
        }
        set spread [expr {max($spread, $high - $low)}]
      }
      lappend rewritten {*}[copy_arc $group $sense $label $late $latest] \
        {*}[copy_arc $group $sense [string trim "$label early"] $soon $latest]
      incr doubled
    }
    set edge ""
    set group ""
    continue
  }
  if {[dict exists $arrivals $pin] && [regexp {^\s*timing\(\) \{$} $line]} {
    if {$load eq ""} { error "views: no capacitance on output $pin ahead of its arc" }
    set group [list $line]
    set depth 1
    continue
  }

  # checks with derates, less the driving cell's delay into the pin alone
  if {[regexp {^library \(} $line]} {
    set line "library ($name) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set side ""
    set load ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[dict exists $arrivals $pin] && [regexp {^\s*capacitance : ([-0-9.eE+]+);$} $line -> load]} {
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    set side [dict get {setup max hold min} $check]
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    if {[regexp {setup|hold|recovery|removal} $type]} { error "views: a $type check at $pin, which is not measured" }
    set side ""
  } elseif {$side ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\) \{$} $line -> edge]} {
  } elseif {$edge ne "" && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent value]} {
    set end slack_${side}_$edge
    if {$related ni $clocks || ![dict exists $plain $related $pin $end] || [dict get $plain $related $pin $end] eq "INF"} {
      error "views: no $end measured at $pin against $related"
    }
    set found [expr {$value + [dict get $plain $related $pin $end]}]
    if {![dict exists $constant $related $side]} { dict set constant $related $side $found }
    if {abs($found - [dict get $constant $related $side]) > 0.1} {
      error [format "views: the %s check at %s (%s) against %s is %s ps in the model, %.3f ps off its input's slack" \
        $side $pin $edge $related $value [expr {$found - [dict get $constant $related $side]}]]
    }
    set slack [dict get $derated $related $pin $end]
    if {$slack eq "INF"} { error "views: no $end measured at $pin against $related with derates" }
    set drive [dict get $drives $pin $side $edge]
    set line "${indent}values(\"[format %.5f [expr {$side eq "max" ? $found - $slack - $drive : $found - $slack + $drive}]]\");"
    set edge ""
    incr checks
  }
  lappend rewritten $line
}
if {$group ne "" || $doubled == 0 || $checks == 0} {
  error "views: $name.lib has $checks checks and $doubled output arcs with an earliest copy"
}
foreach clock [dict keys $constant] {
  if {![dict exists $constant $clock max] || ![dict exists $constant $clock min]} { error "views: $name.lib lacks a kind of check against $clock" }
  puts [format "views: %s, setup margins %.3f ps and hold margins %.3f ps against %s less each input's slack" $name \
    [dict get $constant $clock max] [dict get $constant $clock min] $clock]
}
puts [format "views: %s, %d checks with derates, %d output arcs with an earliest copy, up to %.3f ps before the latest" \
  $name $checks $doubled $spread]
set handle [open $out/$name.lib.partial w]
puts $handle [join $rewritten \n]
close $handle

# the model that write_timing_model left in this session has no early arcs, and the reader warns on each
suppress_msg 1111
read_liberty $out/$name.lib.partial
file rename -force $out/$name.lib.partial $out/$name.lib
