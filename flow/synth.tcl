yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set memory_libs {}
foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend memory_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
set top $::env(TOP)
set output $::env(OUTPUT)
set period_ps 7353

set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}

# kit cells and memories as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$memory_libs

set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top]
if {[info exists ::env(INTERP_TAPS)] && $::env(INTERP_TAPS) ne ""} {
  lappend slang_args -G INTERP_TAPS=$::env(INTERP_TAPS)
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $top
setattr -unset init

# coarse
if {$::env(FLAT)} {
  synth -top $top -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
} else {
  synth -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
}
synth -top $top -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# flops named after their outputs, for equivalence and scan reports
splitnets
yosys rename -wire t:*DFF*
opt -purge

# mapping
techmap -map $platform/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# ABC's area script is the delay-oriented one: it restructures, buffers and
# sizes against the clock period. Its buffers are removed at the floorplan.
set constraints [file rootname $output].abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use \
  -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports
tee -o [file rootname $output].check.txt check
set liberty_args [list -liberty $cell_lib]
foreach lib $memory_libs {
  lappend liberty_args -liberty $lib
}
tee -o [file rootname $output].stat.txt stat {*}$liberty_args
tee -q -o [file rootname $output].stat.json stat -json {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $output
