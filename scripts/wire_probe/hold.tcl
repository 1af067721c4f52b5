source scripts/wire_probe/load.tcl
set scene [sta::find_scene fast]
puts "hold_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
puts "hold_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]"
set count 0
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] { incr count }
puts "hold_violating_endpoints $count"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -format end -digits 1
