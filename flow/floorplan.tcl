# ============================================================================
# floorplan.tcl  Core size, macro column, keep-outs and pins
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

load_stage ""
read_verilog $build_dir/synth/ulfe.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# One instance of a master whose name matches a pattern, or an error
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
# Flip-flops become scan flip-flops before sizing, so that the core is sized
# with them. The chains are stitched after global placement.
scan_replace
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    $enable connect $scan_enable
    incr scan_flops
  }
}
puts "floorplan: $scan_flops scan flip-flops"

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind, loaded by the reset pins of
# flip-flops without reset and the SRAMs' unused inputs. Each load gets its
# own tie cell, before the core is sized, so that the ties count in it.
repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set utilization $::env(CORE_UTILIZATION)
set aspect      $::env(CORE_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [snap [expr {sqrt($core_area / $aspect)}] $site_width]
set core_height [snap [expr {$aspect * $core_width}] $row_height]
set margin_x    [snap $::env(CORE_MARGIN) $site_width]
set margin_y    [snap $::env(CORE_MARGIN) $row_height]

# The outline is frozen with the RTL. Sized from the re-timed RTL's cells,
# the die grew to 1,148.64 x 3,409.56 um, over the frozen area (run route-5),
# so DIE_SIZE, when set, fixes the die and the core follows from it.
if {[llength $::env(DIE_SIZE)] == 2} {
  lassign $::env(DIE_SIZE) die_width die_height
  set core_width  [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
}

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set fill [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %d, %.0f um2 with scan flip-flops; macros %.0f um2" $cell_count $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, utilization %.2f%%" $core_width $core_height $fill]

# ----------------------------------------------------------------------------
# Tracks and routing layers
# ----------------------------------------------------------------------------
# Metal1 to Metal5 follow the cells' 0.48 um by 0.42 um grid, not the
# platform's own tracks. TopMetal1 follows its own pitch of 3.28 um (1.64 um
# width and spacing): on the platform's 2.28 um tracks the global router
# counted half as many tracks again as the detailed router can fill, sent
# more nets across the banks on TopMetal1 than fit, and the detailed router
# put the rest on Metal4 over the banks (run route-9). TopMetal2 gets no
# tracks: it belongs to the chip.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Macro column
# ----------------------------------------------------------------------------
# Each SRAM has its pins on the lower edge of its LEF view, so R0 turns them
# south and MX north. Every macro faces the band that holds its logic.
set sram512 RM_IHPSG13_1P_512x64_c2_bm_bist
set sram256 RM_IHPSG13_1P_256x64_c2_bm_bist
set halo    $::env(MACRO_HALO)
set channel $::env(BANK_CHANNEL)

# Stack   from north   master    instance         orientation
set stack {
  band    north        {}        {}               {}
  macro   sym_bank0    sram512   *sym_bank0*      R0
  gap     channel_a    {}        {}               {}
  macro   sym_bank1    sram512   *sym_bank1*      R0
  band    mux          {}        {}               {}
  macro   sym_bank2    sram512   *sym_bank2*      MX
  gap     channel_b    {}        {}               {}
  macro   sym_bank3    sram512   *sym_bank3*      MX
  band    lane         {}        {}               {}
  macro   track_store  sram256   *track_store*    MX
  gap     back_to_back {}        {}               {}
  macro   est_store0   sram512   *est_store0*     R0
  band    estimator    {}        {}               {}
  macro   est_store1   sram512   *est_store1*     MX
}

# Cell bands share the free height by their planned cell counts:
# packet_if (north); ingress and symbol_buffer (mux); scheduler, two
# derotator lanes, fft_output and track_unit (lane); pilot_estimator and
# correlator (estimator). The mux band also takes the bank mux, the drivers
# of the bank inputs and their repair. At 2,200 cells it overflowed once the
# tree's legalization padded its cells, and bank mux gates were pushed into
# channel A (run route-3), while the north band stayed nearly empty.
set band_cells [dict create north 1200 mux 3500 lane 21300 estimator 5000]
set gap_height [dict create channel_a $channel channel_b $channel back_to_back [expr {2 * $halo}]]

set fixed 0.0
foreach {kind name master pattern orient} $stack {
  switch $kind {
    macro {
      set sram($name) [find_macro [set $master] $pattern]
      set height($name) [snap [um [[$sram($name) getMaster] getHeight]] $row_height]
    }
    gap {
      set height($name) [snap [dict get $gap_height $name] $row_height]
    }
  }
  if {$kind ne "band"} {
    set fixed [expr {$fixed + $height($name)}]
  }
}
set free [expr {$core_height - $fixed}]
set total_cells [tcl::mathop::+ {*}[dict values $band_cells]]

set macro_width [um [[$sram(sym_bank0) getMaster] getWidth]]
set east_column [expr {$core_width - $macro_width - $halo}]
puts [format "floorplan: east column %.1f um, cell bands %.1f um in all" $east_column $free]
if {$east_column < $::env(EAST_COLUMN_MIN) || $free <= 0} {
  utl::error FLW 2 "floorplan: the macro column does not fit the core"
}

# Whole rows for every band; the lane band takes what rounding leaves, so
# that the last macro sits on the south edge of the core.
set rows_left [expr {$free / $row_height}]
foreach name {north mux estimator} {
  set height($name) [expr {floor($free * [dict get $band_cells $name] / $total_cells / $row_height) * $row_height}]
  set rows_left [expr {$rows_left - $height($name) / $row_height}]
}
set height(lane) [expr {round($rows_left) * $row_height}]

set y $core_y1
foreach {kind name master pattern orient} $stack {
  set bottom [expr {$y - $height($name)}]
  set span($name) [list $bottom $y]
  # The pin edge of a macro lies on the edge of its span that faces its band.
  if {$kind eq "macro"} {
    set sram_y $bottom
    if {$orient eq "MX"} {
      set sram_y [expr {$y - [um [[$sram($name) getMaster] getHeight]]}]
    }
    place_macro -macro_name [$sram($name) getName] -location [list $core_x0 $sram_y] -orientation $orient -exact
    $sram($name) setPlacementStatus FIRM
  }
  puts [format "floorplan: %-13s %-6s y %8.2f to %8.2f" $name $kind $bottom $y]
  set y $bottom
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard halo on the north, south and east sides of every macro. The west
# side is the core edge. Cells stay out of the channel between back-to-back
# macros, where the halos meet.
foreach {kind name master pattern orient} $stack {
  if {$kind ne "macro"} continue
  set box [$sram($name) getBBox]
  set x1 [expr {[um [$box xMax]] + $halo}]
  set y0 [expr {max($core_y0, [um [$box yMin]] - $halo)}]
  set y1 [expr {min($core_y1, [um [$box yMax]] + $halo)}]
  create_blockage -region [list $core_x0 $y0 $x1 $y1]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# The halos of two facing macros leave one row in the middle of each channel,
# where placement put the first bank mux gate of bank 0's read data, whose
# nets then went round the east end of bank 1 (run route-3). The whole
# channel is kept free of cells.
foreach {kind name master pattern orient} $stack {
  if {$kind ne "gap"} continue
  lassign $span($name) y0 y1
  create_blockage -region [list $core_x0 $y0 [expr {$core_x0 + $macro_width + $halo}] $y1]
}

# ----------------------------------------------------------------------------
# Bank mux region
# ----------------------------------------------------------------------------
# The bank mux and the read register stay in the mux band, under the pins of
# banks 1 and 2, so that the read data of banks 0 and 3 come straight down
# and up across the inner banks. The read data's fan-out is followed through
# gates to the first registers.
set frontier {}
foreach bank {sym_bank0 sym_bank1 sym_bank2 sym_bank3} {
  foreach iterm [$sram($bank) getITerms] {
    if {[string match {A_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
set mux_cells {}
set read_register 0
for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || [[$cell getMaster] isBlock] || [info exists in_mux($cell)]} continue
      set in_mux($cell) 1
      lappend mux_cells $cell
      if {[$cell findITerm CLK] ne "NULL"} {
        incr read_register
        continue
      }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
lassign $span(mux) mux_y0 mux_y1
set region [odb::dbRegion_create $block mux_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $core_x0] [dbu [expr {$mux_y0 + $halo}]] \
  [dbu $core_x1] [dbu [expr {$mux_y1 - $halo}]]
foreach cell $mux_cells {
  $region addInst $cell
}
puts "floorplan: mux band holds [llength $mux_cells] cells, $read_register of them read register bits"

# The cells that drive the banks' inputs join the band too, so that the nets
# to banks 0 and 3 cross one bank on TopMetal1 from there. Left free, some
# sat in the lane band and reached the pins of bank 3 around the east end of
# the macros, where global routing overflowed (run route-2).
set drivers 0
foreach bank {sym_bank0 sym_bank1 sym_bank2 sym_bank3} {
  foreach iterm [$sram($bank) getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      if {![$driver isOutputSignal] || [info exists in_mux($cell)]} continue
      if {[[$cell getMaster] isBlock] || [string match sg13g2_tie* [[$cell getMaster] getName]]} continue
      set in_mux($cell) 1
      $region addInst $cell
      incr drivers
    }
  }
}
puts "floorplan: mux band holds $drivers cells that drive bank inputs"

# The ingress and the sample reset synchronizer share the band, which runs
# on across the east column. Left free, placement spread them over banks 0
# and 1 and the north edge, and the clk_sample tree then crossed both banks
# against their supply straps (run signoff-1).
set sample_cells 0
foreach cell [$block getInsts] {
  if {[info exists in_mux($cell)]} continue
  if {[string match {u_ingress.*} [$cell getName]] || [string match {u_reset_sample.*} [$cell getName]]} {
    $region addInst $cell
    incr sample_cells
  }
}
puts "floorplan: mux band holds $sample_cells ingress and sample reset cells"

# ----------------------------------------------------------------------------
# Packet port region
# ----------------------------------------------------------------------------
# The logic between the packet ports and their first and last registers stays
# in the north band, under the ports. Left free, placement drew the packet
# parser to the lane band with the units that it exchanges about 500 signals
# with, 1.7 to 2.1 mm from its ports, and the path from pkt_in_data through
# the header check to the framing registers missed setup by 0.315 ns with
# about 1 ns of it in the wire from the port (run release-3).
# PACKET_BAND = 1 turns it on. In release-6 the packet registers in the band
# took the track unit's path from op_kind_reg (the request kind, read by
# the parser and, through op_valid and the start logic, by the enable of
# the track store) across the die: -0.810 ns after the tree's repair and
# -1.365 ns at global route, against -0.171 ns in release-3. It is off
# until that path is re-timed.
if {$::env(PACKET_BAND)} {
  set packet_inputs  {}
  set packet_outputs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![string match pkt_* [$bterm getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend packet_inputs $net
    } else {
      lappend packet_outputs $net
    }
  }
  set packet_region [odb::dbRegion_create $block packet_band]
  $packet_region setRegionType INCLUSIVE
  lassign $span(north) north_y0 north_y1
  odb::dbBox_create $packet_region [dbu $core_x0] [dbu [expr {$north_y0 + $halo}]] \
    [dbu $core_x1] [dbu $north_y1]
  set packet_cells 0
  set packet_registers 0
  proc packet_take {cell} {
    upvar 1 in_mux in_mux in_packet in_packet packet_region packet_region packet_cells packet_cells
    if {[info exists in_mux($cell)] || [info exists in_packet($cell)]} { return 0 }
    set master [$cell getMaster]
    if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} { return 0 }
    set in_packet($cell) 1
    $packet_region addInst $cell
    incr packet_cells
    return 1
  }
  # Forward from the inputs through gates to the first registers
  set frontier $packet_inputs
  for {set level 0} {$level < 24 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {![packet_take $cell]} continue
        if {[$cell findITerm CLK] ne "NULL"} {
          incr packet_registers
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  # Backward from the outputs through gates to the last registers
  set frontier $packet_outputs
  for {set level 0} {$level < 24 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        if {![packet_take $cell]} continue
        if {[$cell findITerm CLK] ne "NULL"} {
          incr packet_registers
          continue
        }
        foreach input [$cell getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  puts "floorplan: packet band holds $packet_cells cells, $packet_registers of them registers or clock gates"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set_pin_length -hor_length 1.0 -ver_length 1.0

# Samples on the west edge beside the mux band
set_io_pin_constraint -region left:[expr {$mux_y0 + 4}]-[expr {$mux_y1 - 4}] \
  -pin_names [get_ports {dfe_*}]

# FFT samples on the east edge beside the lane band, pilots and estimates
# beside the estimator band
lassign $span(lane) lane_y0 lane_y1
lassign $span(estimator) est_y0 est_y1
set_io_pin_constraint -region right:[expr {$lane_y0 + 4}]-[expr {$lane_y1 - 4}] \
  -pin_names [get_ports {fft_*}]
set_io_pin_constraint -region right:[expr {$est_y0 - 60}]-[expr {$est_y1 + 60}] \
  -pin_names [get_ports {pilot_* est_*}]

# Clocks, resets, packets and test ports on the north edge above the east
# column, clocks and resets at its west end where the clock trunks start.
# Above the macro column, the packet nets crossed banks 0 and 1 on TopMetal1
# and took tracks that the outer banks' read data needs.
set east_x0 [expr {$core_x0 + $macro_width + $halo}]
set_io_pin_constraint -region top:[expr {$east_x0 + 20}]-[expr {$east_x0 + 60}] \
  -pin_names [get_ports {clk_core clk_sample rst_core_n rst_sample_n}]
set_io_pin_constraint -region top:[expr {$east_x0 + 70}]-[expr {$core_x1 - 20}] \
  -pin_names [get_ports {pkt_* scan_* test_mode}]

place_pins -hor_layers $::env(PIN_HOR_LAYER) -ver_layers $::env(PIN_VER_LAYER) \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 20

save_stage 2_floorplan.odb
