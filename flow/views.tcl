# ============================================================================
# views.tcl  Parasitics, timing models and constraints for hand-off
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

load_stage 6_final.odb
set views $build_dir/views
file mkdir $views

switch $::env(VIEW) {
  timing {
    # --------------------------------------------------------------------------
    # Parasitics and timing model of one corner
    # --------------------------------------------------------------------------
    # With several corners loaded, the fast model would carry the slow
    # corner's delays, so each corner runs in a session of its own.
    if {[llength $::env(CORNERS)] != 1} {
      utl::error FLW 60 "views: a timing model needs one corner, not '$::env(CORNERS)'"
    }
    set corner $::env(CORNERS)
    set spef   $views/ulfe_$corner.spef

    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
    write_spef $spef

    # The extractor only warns when it finds no wires, and then writes nothing.
    if {![file exists $spef] || [file size $spef] == 0} {
      utl::error FLW 61 "views: no parasitics extracted at $corner"
    }
    read_spef $spef
    report_parasitic_annotation

    # write_timing_model adds the delay of a port's driving cell to every
    # arc, so the model is written with the driving cells left out.
    rename set_driving_cell ""
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    write_timing_model -library_name ulfe_$corner -cell_name ulfe $views/ulfe_$corner.lib
  }

  constraints {
    # --------------------------------------------------------------------------
    # Constraints of one mode
    # --------------------------------------------------------------------------
    # Port delays count from the register nearest the mean clock arrival at
    # every loaded corner, so the extracted parasitics are read first.
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $views/ulfe_$corner.spef
    }
    set mode $::env(MODE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_[string toupper $mode])
    write_sdc -no_timestamp $views/[dict get {func ulfe.sdc shift ulfe_shift.sdc} $mode]
  }

  default {
    utl::error FLW 62 "views: VIEW is '$::env(VIEW)', not timing or constraints"
  }
}
