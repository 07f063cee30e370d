source flow/settings.tcl

set design sulawesi_ctr
set build build/$design
set reports $build/reports
file mkdir $reports

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

set_thread_count 8

# The kit's memory views are read from the PDK. The copies of the 256x48 and
# 256x64 Liberty files in the flow's platform give A_DOUT a max_capacitance of
# 6.4e-14 pF, which no net can meet.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory $memories {
  read_liberty -corner slow $sram/lib/${memory}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${memory}_fast_1p32V_m55C.lib
}

# stage databases
proc load_stage {stage {sdc flow/constraints/func.sdc}} {
  read_db $::build/$stage.odb
  read_sdc $sdc
  source $::platform/setRC.tcl
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
}

proc check_supply_pins {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}

# Buffers that repair_timing strung one after another on a side path. Only
# the middle of each chain is returned, so the list is never empty by
# accident: an empty list would make remove_buffers strip every buffer.
proc rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[string match rebuffer* $driver] && [llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      lappend chained [$inst getName]
    }
  }
  return $chained
}
