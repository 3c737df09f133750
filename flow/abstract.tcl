# Partition abstract

source $::env(FLOW_DIR)/load.tcl

# write the outline, pins and obstructions
write_abstract_lef -bloat_occupied_layers $layout/$design.lef

# write a slow-corner timing view
estimate_parasitics -placement
write_timing_model -library_name ${design}_ss $layout/${design}_ss.lib
