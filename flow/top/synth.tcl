yosys -import
source flow/common/platform.tcl
set out $::env(TOP_OUT)

# slow corner views for mapping; RVT first for the flops and ties, LVT where ABC needs speed
set libs [liberty_files SS {R L}]
foreach lib $libs {
  read_liberty -lib $lib
}
# the lane's SRAM wrapper is read with the rest of the RTL, so its macro needs a cell too
foreach macro {fakeram7_256x256 fakeram7_64x256} {
  read_liberty -lib [macro_liberty $macro]
}

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# the lane is hardened and stays a black box with its RTL ports
read_slang --threads $::env(THREADS) --top bvh_builder --blackboxed-module bvh_lane {*}$::env(TOP_RTL_FILES)
hierarchy -check -top bvh_builder

# assertions are for simulation and formal only
chformal -remove
synth -top bvh_builder -flatten -noabc

# registers named after their signals, as in the lane, so that sign-off's crossing and RTL checks and the
# scan stitch's test for a synchroniser's first stage find them by name
yosys rename -wire -suffix _reg {t:$_*DFF*}

# DFFHQx4 is barred, so flops map to DFFHQNx1 and get their scan twin after the floorplan
dfflibmap -liberty [lindex [lsearch -all -inline $libs *SEQ_RVT*] 0] {*}$dont_use_args
opt_clean

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(TOP_PERIOD_PS) {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# slang passes the lane's generate indices on as parameters of the black box, which no netlist reader accepts
tee -q -o $out/reports/synth_lane_cells.il dump t:bvh_lane
set handle [open $out/reports/synth_lane_cells.il]
set lane_parameters {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
  dict set lane_parameters $name 1
}
close $handle
foreach name [dict keys $lane_parameters] {
  setparam -unset $name t:bvh_lane
}

# ties and assigns
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert
select -assert-none t:\$*

tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
