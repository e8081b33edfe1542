# Parasitics of one routed database with the kit's extraction rules

read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
