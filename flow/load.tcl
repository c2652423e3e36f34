# ============================================================================
# load.tcl  Libraries, corners and parasitics for every OpenROAD stage
# ============================================================================
set platform  $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set macros    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set suffix [string toupper $corner]
  read_liberty -corner $corner $platform/lib/$::env(LIB_$suffix)
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/${macro}_$::env(MACRO_LIB_$suffix)
  }
}

# ----------------------------------------------------------------------------
# Physical views or the previous checkpoint
# ----------------------------------------------------------------------------
proc load_stage {checkpoint} {
  global platform macros build_dir
  if {$checkpoint eq ""} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
      read_lef $platform/lef/$macro.lef
    }
  } else {
    read_db $build_dir/$checkpoint
  }
}

proc load_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

proc save_stage {checkpoint} {
  global build_dir
  write_db $build_dir/$checkpoint
}

# An instance that shares its name with a net breaks Verilog readers, as the
# clock trunk's buffers and the balancing chains (clkbal_, clkskew_, grtbal_)
# do, and SPEF readers as well: OpenSTA reads a node such as clkbal_19:10 of
# the net clkbal_19 as pin 10 of the instance clkbal_19, and drops the
# capacitor or resistor with a warning (STA-1652). Such instances take a
# suffix before the first extraction.
proc rename_clashing_instances {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename "[$inst getName]_cell"
      incr count
    }
  }
  return $count
}

# Nets kept from repair (the banks' read data) take antenna diodes all the
# same, so the mark is lifted around each antenna repair.
proc repair_antennas_on_kept_nets {args} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  repair_antennas {*}$args
  foreach net $kept {
    $net setDoNotTouch 1
  }
}

# Run time of a repair step, for the run records
proc timed {label body} {
  set start [clock seconds]
  uplevel 1 $body
  puts [format "%s took %d s" $label [expr {[clock seconds] - $start}]]
}
