source flow/setup.tcl

set mode $::env(MODE)
read_db $build/5_global_place.odb
read_sdc flow/constraints/$mode.sdc

with_output_to_variable problems {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $problems] ne ""} {
  puts $problems
  error "check_setup in $mode mode is not clean"
}
puts "$mode: check_setup clean"
