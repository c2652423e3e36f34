# ============================================================================
# pdn.tcl  Rails, TopMetal1 supply pins and SRAM straps
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

load_stage 2_floorplan.odb
set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# TopMetal1 strap positions
# ----------------------------------------------------------------------------
# The read data of banks 0 and 3 crosses banks 1 and 2 on TopMetal1 above
# the A_DOUT pins. The straps sit midway between neighbouring data bits, VDD
# and VSS in turn, so half the pitch of each net is a whole number of
# bit pitches. At four bit pitches (a strap in every second gap) the straps
# and their spacing took a third of the layer's tracks over the banks, and
# the crossings no longer fitted once the tracks followed the layer's own
# pitch (run route-11); eight bit pitches give a strap every fourth gap.
set bank1 {}
foreach inst [$block getInsts] {
  if {[string match *sym_bank1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set bank1 $inst
  }
}
if {$bank1 eq ""} {
  utl::error FLW 10 "pdn: no instance of sym_bank1"
}
set data_x {}
foreach iterm [$bank1 getITerms] {
  if {[string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
    lappend data_x [um [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
  }
}
set data_x [lsort -real $data_x]
set bit_pitch [expr {[lindex $data_x 1] - [lindex $data_x 0]}]
set strap_pitch $::env(STRAP_PITCH)
set half_bits [expr {$strap_pitch / 2 / $bit_pitch}]
if {abs($half_bits - round($half_bits)) > 0.001 || round($half_bits) < 1} {
  utl::error FLW 11 "pdn: half the strap pitch $strap_pitch is not a whole number of A_DOUT pitches ($bit_pitch um)"
}

set core_x0 [um [[$block getCoreArea] xMin]]
set strap_width $::env(STRAP_WIDTH)
set first_vdd [expr {[lindex $data_x 0] + $bit_pitch / 2 - $core_x0}]
set first_vdd [expr {fmod($first_vdd, $strap_pitch)}]
set first_vss [expr {$first_vdd + $strap_pitch / 2}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $first_vdd -nets VDD -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $first_vss -nets VSS -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' supplies are upright Metal4 pins. Metal5 straps cross them and
# reach the TopMetal1 straps above.
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $srams} {
    lappend srams $master
  }
}
define_pdn_grid -macro -name sram -voltage_domains CORE -cells $srams \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset [expr {$::env(MACRO_STRAP_PITCH) / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every TopMetal1 strap must leave each A_DOUT track over banks 1 and 2 free,
# with the track's half width and the layer's spacing on either side.
set layer [[ord::get_db_tech] findLayer TopMetal1]
set track_half [expr {[um [$layer getWidth]] / 2 + [um [$layer getSpacing]]}]
set blocked 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      set x0 [um [$box xMin]]
      set x1 [um [$box xMax]]
      foreach x $data_x {
        if {$x0 < $x + $track_half && $x1 > $x - $track_half} {
          puts [format "pdn: %s strap %.2f to %.2f covers the A_DOUT track at %.2f" $net $x0 $x1 $x]
          incr blocked
        }
      }
    }
  }
}
if {$blocked} {
  utl::error FLW 12 "pdn: $blocked TopMetal1 supply shapes cover A_DOUT tracks"
}
puts "pdn: TopMetal1 straps leave all [llength $data_x] A_DOUT tracks free"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn.odb
