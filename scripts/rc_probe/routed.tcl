source scripts/rc_probe/session.tcl

read_spef -corner slow $out/lane_route.spef
report_parasitic_annotation > $out/route.annotation.txt
write_figures $out/route
report_wire_length -net * -detailed_route -verbose -file $out/route.length.csv > $out/route.length.log
