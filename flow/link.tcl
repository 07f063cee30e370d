source flow/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $sram/lef/$memory.lef
}

read_verilog $build/1_synth.v
link_design $design
save_stage 1_synth
