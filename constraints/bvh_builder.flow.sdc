# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# port environment; the clock ports have no driving cell, which write_timing_model would otherwise add to every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# primitive stream
set in_stream [get_ports {in_valid in_data[*] in_keep[*] in_last}]
set_input_delay {*}$main -max 590 $in_stream
set_input_delay {*}$main -min 0 $in_stream
set_output_delay {*}$main -max 590 [get_ports in_ready]
set_output_delay {*}$main -min 0 [get_ports in_ready]

# node stream
set out_stream [get_ports {out_valid out_data[*] out_keep[*] out_index[*] out_last out_root[*]}]
set_output_delay {*}$main -max 530 $out_stream
set_output_delay {*}$main -min 0 $out_stream
set_input_delay {*}$main -max 530 [get_ports out_ready]
set_input_delay {*}$main -min 0 [get_ports out_ready]

# configuration ring
set ring_inputs [get_ports {ring_rst_n ring_in[*] ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# reset and test, chain 8 on the ring clock
set test_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main -max 590 $test_inputs
set_input_delay {*}$main -min 0 $test_inputs
set_output_delay {*}$main -max 590 $test_outputs
set_output_delay {*}$main -min 0 $test_outputs
set_input_delay {*}$ring -max 590 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 590 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# Scan enable and test mode are constant in either sign-off mode, and both resets are released
# through synchronisers. All four are left free here so that hold repair sees the shift paths.
# Give their setup paths eight cycles and keep hold at the launch edge.
set static_inputs [get_ports {scan_en test_mode rst_n ring_rst_n}]
set_multicycle_path -setup 8 -from $static_inputs
set_multicycle_path -hold 7 -from $static_inputs

# The reset pins also reach asynchronous pins directly (the lanes' reset registers clear from rst_n).
# Hold those paths to the sign-off bounds, which win over the eight cycles above, so that the flow
# repairs them as recovery paths.
set_max_delay 1176 -from [get_ports rst_n] -to [all_registers -async_pins]
set_max_delay 5000 -from [get_ports ring_rst_n] -to [all_registers -async_pins]

# Settings and status cross between clk and ring_clk by request and acknowledge through
# two-flop synchronisers, and the data is captured only after the request has settled.
# Bound the crossing wires to one main clock period and drop their hold checks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The static inputs reach the other domain too (scan enables, and the resets through the test-mode
# bypass). Once the tree is built their input delay counts from the register at the mean arrival, so
# the crossing bound above would spend the whole clock latency on what is meant as a wire bound. Both
# sign-off modes hold scan_en and test_mode by case analysis, and the resets pass the bypass only in
# shift mode, so these paths get the same eight cycles as into their own domain, and their hold paths
# are kept as before.
set_max_delay [expr {8 * 1176}] -from [get_ports {scan_en test_mode rst_n}] -to [get_clocks ring_clk]
set_max_delay [expr {8 * 1176}] -from [get_ports ring_rst_n] -to [get_clocks clk]
