source scripts/rc_probe/session.tcl

# the guides saved with the database are what detailed routing followed; GRT_AGAIN routes from scratch
# with the layer settings of flow/lane/grt.tcl instead
set variant $::env(RC_VARIANT)
if {[info exists ::env(GRT_AGAIN)] && $::env(GRT_AGAIN)} {
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -congestion_iterations 30
}
if {[info exists ::env(RC_SCALE)]} {
  scaled_platform_rc {*}$::env(RC_SCALE)
}

estimate_parasitics -global_routing -spef_file $out/$variant.spef
write_figures $out/$variant
report_wire_length -net * -global_route -verbose -file $out/$variant.length.csv > $out/$variant.length.log
