# Extraction as sign-off makes it: the database alone, the kit's pattern
# rules, no set_layer_rc.
read_db $::env(DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
