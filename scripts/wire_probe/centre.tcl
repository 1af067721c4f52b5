source scripts/wire_probe/load.tcl
report_checks -path_delay max -from [get_pins {u_centre.g_pair_buffer[1].u_buffer.main_data[288]_reg/CLK}] -to [get_pins {u_centre.root_box[75]_reg/D}] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::probe_dir/$mode/centre_path.txt
