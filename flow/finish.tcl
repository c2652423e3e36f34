# ============================================================================
# finish.tcl  Final database and DEF
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

load_stage 5_eco.odb
set block [ord::get_db_block]

# Supplies of the diodes and filler added at routing
global_connect

# Instances named as nets took a suffix at the end of routing (load.tcl);
# the routed repair adds none, and this catches any that it would.
puts "finish: [rename_clashing_instances] instances named as nets renamed"

save_stage 6_final.odb
write_def $build_dir/6_final.def
