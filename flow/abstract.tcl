set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/sulawesi_ctr"}]
read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers $build/handoff/sulawesi_ctr.lef
