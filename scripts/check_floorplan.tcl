# ============================================================================
# check_floorplan.tcl  Placed database against floorplan and scan targets
# ============================================================================
set failures 0
set checks   0

proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

proc pass {message} {
  global checks
  incr checks
  puts "check_floorplan: ok   $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    fail "flow setting $name is not set"
    return ""
  }
  return $::env($name)
}

# Targets of the specification
set target_utilization 53.0
# The outline is frozen with the RTL, so later RTL changes move the starting
# utilization by a few tenths of a percent.
set utilization_tolerance 0.5
set target_aspect      3.0
set utilization_growth 12.0
set top_layer          TopMetal1
set withdrawn          RM_IHPSG13_1P_2048x64_c2_bm_bist
set scan_chains        8
set first_stage        {*first_stage*}

set database [setting CHECK_DB]
if {$database eq "" || ![file exists $database]} {
  puts "check_floorplan: FAIL no placed database '$database'"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
foreach {name value} [list CORE_UTILIZATION [expr {$target_utilization / 100}] CORE_ASPECT $target_aspect \
                           MAX_ROUTING_LAYER $top_layer SCAN_CHAINS $scan_chains] {
  set actual [setting $name]
  if {$actual eq ""} continue
  if {[string is double -strict $value] ? ($actual != $value) : ($actual ne $value)} {
    fail "flow setting $name is $actual, target $value"
  } else {
    pass "flow setting $name = $actual"
  }
}
set halo [setting MACRO_HALO]
if {![string is double -strict $halo] || $halo <= 0} {
  fail "flow setting MACRO_HALO is '$halo'"
  set halo 0
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - $target_aspect) > 0.01} {
  fail [format "core %.2f x %.2f um is %.3f:1, target %.1f:1" $core_width $core_height $aspect $target_aspect]
} else {
  pass [format "core %.2f x %.2f um, %.3f:1, long edges west and east" $core_width $core_height $aspect]
}

# Cells, flip-flops at their scan size, and macros over the core
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
}

# The floorplan's own checkpoint gives the starting figure, since repair
# adds cells from placement on.
set floorplan [file join [file dirname $database] 2_floorplan.odb]
if {[info exists ::env(FLOORPLAN_DB)]} {
  set floorplan $::env(FLOORPLAN_DB)
}
if {![file exists $floorplan]} {
  fail "no floorplan checkpoint '$floorplan'"
} else {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $floorplan
  set start [utilization [[$start_db getChip] getBlock]]
  set start_core [[[$start_db getChip] getBlock] getCoreArea]
  if {[$start_core dx] != [$core dx] || [$start_core dy] != [$core dy]} {
    fail "the core changed after the floorplan"
  }
  if {abs($start - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.2f%% at the floorplan, target %.1f%% within %.1f" $start $target_utilization $utilization_tolerance]
  } else {
    pass [format "utilization %.2f%% at the floorplan, target %.1f%% within %.1f" $start $target_utilization $utilization_tolerance]
  }
}

set placed [utilization $block]
if {$placed > $target_utilization + $utilization_growth} {
  fail [format "utilization %.2f%% when placed, over %.1f%%" $placed [expr {$target_utilization + $utilization_growth}]]
} else {
  pass [format "utilization %.2f%% when placed, at most %.1f%%" $placed [expr {$target_utilization + $utilization_growth}]]
}

set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster $withdrawn] ne "NULL"} {
    fail "the withdrawn $withdrawn is loaded"
  }
}
set withdrawn_count 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $withdrawn} {
    incr withdrawn_count
  }
}
if {$withdrawn_count} {
  fail "$withdrawn_count instances of $withdrawn"
} else {
  pass "no instance of $withdrawn"
}

# Instance          master                            pins   order from north
set plan {
  *sym_bank0*       RM_IHPSG13_1P_512x64_c2_bm_bist   south  1
  *sym_bank1*       RM_IHPSG13_1P_512x64_c2_bm_bist   south  2
  *sym_bank2*       RM_IHPSG13_1P_512x64_c2_bm_bist   north  3
  *sym_bank3*       RM_IHPSG13_1P_512x64_c2_bm_bist   north  4
  *track_store*     RM_IHPSG13_1P_256x64_c2_bm_bist   north  5
  *est_store0*      RM_IHPSG13_1P_512x64_c2_bm_bist   south  6
  *est_store1*      RM_IHPSG13_1P_512x64_c2_bm_bist   north  7
}
if {[llength $macros] != [llength $plan] / 4} {
  fail "[llength $macros] macros, the plan has [expr {[llength $plan] / 4}]"
}

set previous_top inf
foreach {pattern master facing order} $plan {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $master match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set name [$inst getName]
  set box [$inst getBBox]

  # The side that the signal pins lie on, from the placed pin shapes
  set south 0
  set north 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      incr south
    } else {
      incr north
    }
  }
  set side [expr {$south && !$north ? "south" : ($north && !$south ? "north" : "both")}]
  if {$side ne $facing} {
    fail "$name ([$inst getOrient]) has its pins $side, the plan faces them $facing"
  } else {
    pass "$name ([$inst getOrient]) faces its pins $facing"
  }

  if {abs([um [$box xMin]] - $core_x0) > 0.001} {
    fail [format "%s starts at x %.3f, not on the west side of the core (%.3f)" $name [um [$box xMin]] $core_x0]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[um [$box yMax]] > $previous_top} {
    fail "$name is out of the column order from north to south"
  }
  set previous_top [um [$box yMin]]

  # Keep-out: a placement blockage over the halo and no cell inside it
  set x1 [expr {[$box xMax] + round($halo * [$block getDbUnitsPerMicron])}]
  set y0 [expr {max([$core yMin], [$box yMin] - round($halo * [$block getDbUnitsPerMicron]))}]
  set y1 [expr {min([$core yMax], [$box yMax] + round($halo * [$block getDbUnitsPerMicron]))}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area xMax] >= $x1 && [$area yMin] <= $y0 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name has no placement blockage over its halo of $halo um"
  }
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > [$box xMin] && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells inside the keep-out of $name"
  } else {
    pass "$name column x [format %.2f [um [$box xMin]]], keep-out of $halo um clear"
  }
}

# ----------------------------------------------------------------------------
# Pin sides by prefix
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set sides {
  dfe_       west
  fft_       east
  pilot_     east
  est_       east
  pkt_       north
  scan_      north
  test_mode  north
  clk_       north
  rst_       north
}
foreach {prefix edge} $sides {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![string match ${prefix}* [$bterm getName]]} continue
    incr count
    set pin [$bterm getBBox]
    switch $edge {
      west  { set good [expr {[$pin xMin] == [$die xMin]}] }
      east  { set good [expr {[$pin xMax] == [$die xMax]}] }
      north { set good [expr {[$pin yMax] == [$die yMax]}] }
    }
    if {!$good} {
      lappend wrong [$bterm getName]
    }
  }
  if {$count == 0} {
    fail "no pin with the prefix $prefix"
  } elseif {[llength $wrong]} {
    fail "[llength $wrong] of $count $prefix pins are off the $edge edge: [lrange $wrong 0 4]"
  } else {
    pass "$count $prefix pins on the $edge edge"
  }
}
set east_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [[$bterm getBBox] xMax] == [$die xMax]} {
    incr east_pins
  }
}
if {$east_pins != 212} {
  fail "$east_pins signal pins on the east edge, the plan has 212"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top [$tech findLayer $top_layer]
set forbidden {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getRoutingLevel] == 0 && [$layer getType] eq "ROUTING"} continue
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
    lappend forbidden [$layer getName]
  }
}
lappend forbidden TopVia2
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via ne "NULL"} {
          foreach via_box [$via getBoxes] {
            if {[[$via_box getTechLayer] getName] in $forbidden} { incr shapes }
          }
        } elseif {[$box getBlockVia] ne "NULL"} {
          foreach via_box [[$box getBlockVia] getBoxes] {
            if {[[$via_box getTechLayer] getName] in $forbidden} { incr shapes }
          }
        }
      } elseif {[[$box getTechLayer] getName] in $forbidden} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL" && ([[$via getTopLayer] getName] in $forbidden || [[$via getBottomLayer] getName] in $forbidden)} { incr shapes }
      } elseif {[[$shape getTechLayer] getName] in $forbidden} {
        incr shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $forbidden} { incr shapes }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in $forbidden} { incr shapes }
}
if {$shapes} {
  fail "$shapes shapes on [join $forbidden {, }]"
} else {
  pass "no shape on [join $forbidden {, }]"
}

# Supply pins are TopMetal1 straps, clear of the A_DOUT tracks over banks 1 and 2
set track_half [expr {[um [$top getWidth]] / 2 + [um [$top getSpacing]]}]
set data_x {}
foreach inst $macros {
  if {[string match {*sym_bank[12]*} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
        set pin [$iterm getBBox]
        lappend data_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      }
    }
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    fail "no supply net $net"
    continue
  }
  set pins 0
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $top_layer} { incr pins }
      }
    }
  }
  set covering 0
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $top_layer} continue
      foreach x $data_x {
        if {[um [$box xMin]] < $x + $track_half && [um [$box xMax]] > $x - $track_half} { incr covering }
      }
    }
  }
  if {$pins == 0} {
    fail "$net has no $top_layer block pin"
  } elseif {$covering} {
    fail "$covering $net straps on $top_layer cover A_DOUT tracks of banks 1 and 2"
  } else {
    pass "$net: $pins $top_layer pin shapes, all [llength $data_x] A_DOUT tracks over banks 1 and 2 free"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# Input port that drives a net, through buffers
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan inputs reached from a net, through buffers and the AND gate with
# scan_en that ends each chain
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match {sg13g2_and2_*} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"
                && [driving_port [[$inst findITerm B] getNet]] eq "scan_en"} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          if {[$driver findITerm $pin] ne "NULL"} {
            set next [[$driver findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match {sg13g2_dfrbp*} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flip-flops without scan"
}

set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set length 0
  set clocks {}
  set last ""
  set loads [scan_loads [$port getNet]]
  set ending ""
  while {1} {
    if {[llength $loads] != 1} {
      fail "scan chain $chain forks or stops after $length flip-flops ([llength $loads] successors)"
      break
    }
    set next [lindex $loads 0]
    if {[string match {scan_out*} $next]} {
      set ending $next
      break
    }
    incr length
    set last $next
    set clocks [lsort -unique [concat $clocks [clock_port $next]]]
    if {$length > $scan_flops} {
      fail "scan chain $chain loops"
      break
    }
    set loads [scan_loads [[$next findITerm Q] getNet]]
  }
  if {$ending eq ""} continue
  incr stitched $length
  set expected_clock [expr {$chain == 0 ? "clk_sample" : "clk_core"}]
  if {$ending ne "scan_out\[$chain\]"} {
    fail "scan chain $chain ends on $ending"
  } elseif {$clocks ne [list $expected_clock]} {
    fail "scan chain $chain is clocked by [join $clocks {, }], the plan has $expected_clock"
  } elseif {[string match $first_stage [$last getName]]} {
    fail "scan chain $chain ends on the synchronizer stage [$last getName]"
  } else {
    pass "scan chain $chain: $length flip-flops on $expected_clock"
  }
}
if {$stitched != $scan_flops} {
  fail "chains hold $stitched of $scan_flops scan flip-flops"
} else {
  pass "every one of $scan_flops scan flip-flops is in a chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: FAIL, $failures of [expr {$checks + $failures}] checks"
  exit 1
}
puts "check_floorplan: PASS, $checks checks"
exit 0
