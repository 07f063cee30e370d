read_db build/sulawesi_ctr/final.odb
write_abstract_lef -bloat_occupied_layers build/sulawesi_ctr/handoff/sulawesi_ctr.lef
