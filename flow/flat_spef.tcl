# Parasitics of one level for flat timing

source $::env(FLOW_DIR)/load.tcl

# extract the routed level with the kit's rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "spef: wrote $::env(SPEF)"
