# ============================================================================
# extract.tcl  Parasitics of one corner from a routed database
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

# The kit's rules hold one corner each, and a session extracts only with the
# model that it read first, so every corner runs in a session of its own.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 80 "extract: one corner at a time, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set spef   $::env(EXTRACT_SPEF)

load_stage $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
set scale $::env(RCX_SCALE_[string toupper $corner])
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $spef

# The extractor only warns when it finds no wires, and then writes nothing.
if {![file exists $spef] || [file size $spef] == 0} {
  utl::error FLW 81 "extract: no parasitics extracted at $corner"
}
