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
