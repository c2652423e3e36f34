# ============================================================================
# views.tcl  Parasitics, timing models, netlists, abstract and constraints
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

load_stage 6_final.odb
set block [ord::get_db_block]
set views $build_dir/views
file mkdir $views

switch $::env(VIEW) {
  timing {
    # --------------------------------------------------------------------------
    # Parasitics and timing model of one corner
    # --------------------------------------------------------------------------
    # With several corners loaded, the fast model would carry the slow
    # corner's clock to output, so each corner runs in a session of its own.
    if {[llength $::env(CORNERS)] != 1} {
      utl::error FLW 60 "views: a timing model needs one corner, not '$::env(CORNERS)'"
    }
    set corner $::env(CORNERS)
    set spef   $views/ulfe_$corner.spef

    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
    set scale $::env(RCX_SCALE_[string toupper $corner])
    adjust_rc -cc_factor $scale -gndc_factor $scale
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

  netlist {
    # --------------------------------------------------------------------------
    # Netlists with and without physical cells
    # --------------------------------------------------------------------------
    # Filler, decap and antenna diodes have no logic. Tie cells are the
    # masters that drive an output from no input.
    set physical {}
    set ties     {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set inputs  {}
        set outputs {}
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} continue
          lappend [expr {[$mterm getIoType] eq "OUTPUT" ? "outputs" : "inputs"}] [$mterm getName]
        }
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
          lappend physical [$master getName]
        } elseif {[llength $inputs] == 0 && [llength $outputs] == 1} {
          lappend ties [$master getName] [lindex $outputs 0]
        }
      }
    }

    write_verilog -include_pwr_gnd $views/ulfe_physical.v
    write_verilog -remove_cells $physical $views/ulfe.v

    # Each tie cell in the logic netlist becomes an assignment of its
    # constant, the value that the Liberty function of its output gives.
    set file [open $views/ulfe.v]
    set text [read $file]
    close $file
    set replaced 0
    foreach {master pin} $ties {
      set value [[lindex [get_lib_pins */$master/$pin] 0] function]
      if {$value ni {0 1}} {
        utl::error FLW 63 "views: tie cell $master/$pin has the function '$value'"
      }
      incr replaced [regsub -all -line "^\\s*$master\\s+\\S+\\s+\\(\\.$pin\\((.+)\\)\\);$" $text \
                       " assign \\1 = 1'b$value;" text]
    }
    set tie_count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in [dict keys $ties]} {
        incr tie_count
      }
    }
    if {$replaced != $tie_count} {
      utl::error FLW 64 "views: $replaced of $tie_count tie cells replaced in ulfe.v"
    }
    set file [open $views/ulfe.v w]
    puts -nonewline $file $text
    close $file
    puts "views: ulfe.v without [llength $physical] physical masters and $tie_count tie cells"
  }

  abstract {
    # --------------------------------------------------------------------------
    # Abstract
    # --------------------------------------------------------------------------
    # Every layer of the block is obstructed over the whole die, so that the
    # chip draws only TopMetal2 over it and reaches the supply pins through
    # TopVia2. Without these the obstruction of each layer ends at the
    # block's own shapes and leaves the strip south of the core open.
    set die  [$block getDieArea]
    set tech [ord::get_db_tech]
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      odb::dbObstruction_create $block [$tech findLayer $name] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $views/ulfe.lef
  }

  default {
    utl::error FLW 62 "views: VIEW is '$::env(VIEW)', not timing, constraints, netlist or abstract"
  }
}
