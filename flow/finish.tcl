# ============================================================================
# finish.tcl  Final database and DEF
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

load_stage 5_eco.odb
set block [ord::get_db_block]

# Supplies of the diodes and filler added at routing
global_connect

# An instance that shares its name with a net breaks Verilog readers, as
# the clock trunk's buffers do. Such instances take a suffix.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
  }
}

save_stage 6_final.odb
write_def $build_dir/6_final.def
