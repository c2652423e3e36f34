# ============================================================================
# place.tcl  Global placement, scan chains, repair and legal placement
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

load_stage 3_pdn.odb
read_sdc $::env(SDC_FUNC)
load_parasitics

# Placement and setup repair see functional mode, with the test controls at
# 0 as the constraints hold them. The controls are freed only for the design
# repair, so that their nets get buffer trees.
set_dont_use $::env(DONT_USE)

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Tie cells of each macro
# ----------------------------------------------------------------------------
# The floorplan gives every tied macro input a tie cell of its own, and
# placement put those of bank 3 across bank 2 and bank 3, so their nets
# crossed the macros on TopMetal1 and broke the antenna rule (run
# signoff-2). Each macro's tied inputs share one tie cell for every
# MACRO_TIE_PINS neighbouring pins instead, placed beside them after global
# placement.
set tie_count 0
set macro_ties {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set tied [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
        set box [$iterm getBBox]
        dict lappend tied [$master getName] [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [$driver getInst]]
      }
    }
  }
  dict for {master_name pins} $tied {
    set master [[ord::get_db] findMaster $master_name]
    set output [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
    set pins   [lsort -integer -index 1 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $::env(MACRO_TIE_PINS)} {
      incr tie_count
      set tie [odb::dbInst_create $block $master "macro_tie_$tie_count"]
      set net [odb::dbNet_create $block "macro_tie_$tie_count"]
      [$tie findITerm $output] connect $net
      set group [lrange $pins $first [expr {$first + $::env(MACRO_TIE_PINS) - 1}]]
      foreach pin $group {
        lassign $pin iterm x old
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        # A tie cell left without a load goes, with its net.
        if {[llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $old
          odb::dbNet_destroy $old_net
        }
      }
      set mean_x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
      lappend macro_ties [list $tie $macro $mean_x [lindex $group 0 0]]
    }
  }
}
global_connect
puts "place: $tie_count tie cells at the macros' tied inputs"

# ----------------------------------------------------------------------------
# Bank read data
# ----------------------------------------------------------------------------
# Repair with its capacitance margin buffered the read data of banks 0 and
# 3, and the buffers, legalized beside the east column, drew the nets around
# the inner banks instead of across them on TopMetal1 (run route-2, R1).
# The global router still takes only half of the outer banks' read data
# across the inner banks on TopMetal1, bits 0 to 31; the others run round
# the banks' east end (31 and 32 of 64 in release-2's guides), and a pin
# that drives such a detour sees up to 0.3 pF against the macro's 64 fF
# (run release-1). Each read data pin of a bank that faces another macro
# across a channel therefore drives one READ_BUFFER, fixed in the channel's
# row across from the pin, and the buffer drives the mux band: the pin's
# load is then the buffer's input, its diode and about 15 um of wire,
# however the rest is routed. The nets from the pins keep no other buffer.
set units     [$block getDbUnitsPerMicron]
set site      [[lindex [$block getRows] 0] getSite]
set site_w    [$site getWidth]
set buffer_master [[ord::get_db] findMaster $::env(READ_BUFFER)]
# The row in the channel that a macro pin faces, if another macro lies
# across it: {origin_x origin_y orientation}, or empty. A flipped row's
# bounding box is off by its height, so the row's origin gives its lower
# edge.
proc channel_row {macro iterm} {
  global block site units
  set box [$macro getBBox]
  set pin [$iterm getBBox]
  set south [expr {[$pin yMin] < ([$box yMin] + [$box yMax]) / 2}]
  set found {}
  foreach other [$block getInsts] {
    if {$other eq $macro || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$pin xMin] || [$other_box xMin] >= [$pin xMax]} continue
    set gap [expr {$south ? [$box yMin] - [$other_box yMax] : [$other_box yMin] - [$box yMax]}]
    if {$gap < 0 || $gap > round(60.0 * $units)} continue
    set low  [expr {$south ? [$other_box yMax] : [$box yMax]}]
    set high [expr {$south ? [$box yMin] : [$other_box yMin]}]
    # Of the channel's rows, the one nearest the macro's pin edge
    set best_distance {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      lassign [$row getOrigin] origin_x origin_y
      if {$origin_y >= $low && $origin_y + [$site getHeight] <= $high && \
          [$row_box xMin] <= [$pin xMin] && [$row_box xMax] >= [$pin xMax]} {
        set distance [expr {$south ? [$box yMin] - $origin_y : $origin_y - [$box yMax]}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set found [list $origin_x $origin_y [$row getOrient]]
        }
      }
    }
  }
  return $found
}

# A cell fixed in a channel row at the free sites nearest x, clear of the
# cells already there (channel_cells holds their spans by row)
set channel_cells [dict create]
proc place_in_channel {inst row x} {
  global site_w channel_cells
  lassign $row row_x0 row_y orient
  set width [[$inst getMaster] getWidth]
  set taken {}
  if {[dict exists $channel_cells $row_y]} {
    set taken [dict get $channel_cells $row_y]
  }
  set base [expr {$row_x0 + round(double($x - $row_x0) / $site_w) * $site_w}]
  for {set step 0} {$step < 40} {incr step} {
    foreach sign {1 -1} {
      set left [expr {$base + $sign * $step * $site_w}]
      set free 1
      foreach span $taken {
        if {$left - $site_w < [lindex $span 1] && $left + $width + $site_w > [lindex $span 0]} {
          set free 0
        }
      }
      if {$free} {
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        # The legal placement pads every cell by one site on each side, and
        # its check wants both paddings free: two sites between channel
        # cells. Release-4 stopped in the tree stage's check on 14 abutting
        # diodes, and release-5 on the same 14 diodes one site apart. The
        # cells' NWell reaches 0.24 um past each side, and no filler enters
        # the blocked channel: at two sites (0.96 um) the NWell space was
        # 0.48 um against the 0.62 um of NW.b, 58 markers in release-7.
        # Three sites (1.44 um) leave 0.96 um.
        dict lappend channel_cells $row_y [list [expr {$left - 2 * $site_w}] [expr {$left + $width + 2 * $site_w}]]
        return 1
      }
    }
  }
  return 0
}

set read_nets   0
set read_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match *sym_bank* [$macro getName]]} continue
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set row [channel_row $macro $iterm]
    if {[llength $row]} {
      set name "bank_read_buf_$read_buffers"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      if {![place_in_channel $buffer $row [expr {([$pin xMin] + [$pin xMax]) / 2 - [$buffer_master getWidth] / 2}]]} {
        utl::error FLW 45 "place: no room for $name in the channel row at [lindex $row 1]"
      }
      set out [odb::dbNet_create $block "${name}_out"]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $out
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      incr read_buffers
    }
    $net setDoNotTouch 1
    incr read_nets
  }
}
global_connect
puts "place: $read_nets bank read data nets kept from repair, $read_buffers of them driving a buffer fixed across the channel"

# Each input pin of a bank that faces a channel gets its antenna diode fixed
# in the channel's row beside the pin. grt.tcl puts the others beside their
# pins, but legal placement could not keep these in the blocked channel, and
# the antenna repair after routing then put diodes for the shared write data
# of the four banks north of bank 0, whose nets crossed bank 0 on Metal4
# into its supply pins (release-3: net27124 and net27183, 21 shorts).
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set channel_diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match *sym_bank* [$macro getName]]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # The clock net is still a signal net before the tree, and the tree
    # builder stops on a diode among its sinks (trial t10)
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK* [[$iterm getMTerm] getName]]} continue
    set constant 0
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set constant 1
      }
    }
    if {$constant} continue
    set row [channel_row $macro $iterm]
    if {![llength $row]} continue
    set pin [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "chan_diode_$channel_diodes"]
    if {![place_in_channel $diode $row [expr {([$pin xMin] + [$pin xMax]) / 2 - [$diode_master getWidth] / 2}]]} {
      utl::error FLW 46 "place: no room for chan_diode_$channel_diodes in the channel row at [lindex $row 1]"
    }
    [$diode findITerm A] connect $net
    incr channel_diodes
  }
}
global_connect
puts "place: $channel_diodes antenna diodes fixed in the channel rows at the banks' input pins"

# The floorplan's blockage over each channel keeps every other cell out. It
# opens only where a read buffer or a channel diode stands.
set opened 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  set inside {}
  foreach inst [$block getInsts] {
    if {![string match bank_read_buf_* [$inst getName]] && ![string match chan_diode_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      lappend inside [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $inside]} continue
  lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] x0 y0 x1 y1
  lassign [lindex $inside 0] - - row_y0 row_y1
  odb::dbBlockage_destroy $blockage
  if {$row_y0 > $y0} {
    odb::dbBlockage_create $block $x0 $y0 $x1 $row_y0
  }
  if {$row_y1 < $y1} {
    odb::dbBlockage_create $block $x0 $row_y1 $x1 $y1
  }
  set cursor $x0
  foreach box [lsort -integer -index 0 $inside] {
    lassign $box bx0 bx1
    if {$bx0 > $cursor} {
      odb::dbBlockage_create $block $cursor $row_y0 $bx0 $row_y1
    }
    set cursor $bx1
  }
  if {$cursor < $x1} {
    odb::dbBlockage_create $block $cursor $row_y0 $x1 $row_y1
  }
  incr opened [llength $inside]
}
puts "place: channel blockages opened under $opened read buffers and diodes"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The packet port logic (floorplan region packet_band) goes to the north band
# before the real placement, fixed there, so that placement and its timing
# repair see the long nets from it to the lanes. A region alone does not
# hold cells in global placement, and the placer's own region support
# stopped the timing-driven rebuffering (RSZ-2008, trial t11). A first,
# coarse placement gives the cells' relative positions, which are mapped
# into the band's east end below the ports at half density.
set packet_region [$block findRegion packet_band]
set packet_insts  {}
if {$packet_region ne "NULL"} {
  set packet_insts [$packet_region getRegionInsts]
}
if {[llength $packet_insts]} {
  global_placement -density $::env(PLACE_DENSITY) -overflow 0.3 -pad_left 1 -pad_right 1
  set band  [lindex [$packet_region getBoundaries] 0]
  set area  0.0
  set x_min Inf; set x_max -Inf; set y_min Inf; set y_max -Inf
  foreach inst $packet_insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    lassign [$inst getLocation] x y
    set x_min [expr {min($x_min, $x)}]; set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]; set y_max [expr {max($y_max, $y)}]
  }
  set band_height [expr {[$band yMax] - [$band yMin]}]
  set width [expr {min([$band xMax] - [$band xMin], 2.0 * $area / $band_height)}]
  set x0 [expr {[$band xMax] - $width}]
  foreach inst $packet_insts {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set fx [expr {$x_max > $x_min ? ($x - $x_min) / double($x_max - $x_min) : 0.5}]
    set fy [expr {$y_max > $y_min ? ($y - $y_min) / double($y_max - $y_min) : 0.5}]
    set nx [expr {round($x0 + $fx * ($width - [$master getWidth]))}]
    set ny [expr {round([$band yMin] + $fy * ($band_height - [$master getHeight]))}]
    $inst setLocation $nx $ny
    $inst setPlacementStatus FIRM
  }
  puts [format "place: %d packet port cells fixed in the north band, x %.1f to %.1f um, %.0f um2" \
    [llength $packet_insts] [um $x0] [um [$band xMax]] [expr {$area / 1e6}]]
}

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

foreach inst $packet_insts {
  $inst setPlacementStatus PLACED
}

# A tie cell goes just outside the halo on its pins' side of the macro. Where
# another macro faces that side across a channel without rows, it goes to
# the channel's east end, so that its net stays in the channel.
set units   [$block getDbUnitsPerMicron]
set halo    [expr {round($::env(MACRO_HALO) * $units)}]
set offset  [expr {$halo + round(2.0 * $units)}]
foreach entry $macro_ties {
  lassign $entry tie macro x iterm
  set box   [$macro getBBox]
  set pin_y [[$iterm getBBox] yMin]
  set south [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2}]
  set y     [expr {$south ? [$box yMin] - $offset : [$box yMax] + $offset}]
  foreach other [$block getInsts] {
    if {$other eq $macro || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    set gap [expr {$south ? [$box yMin] - [$other_box yMax] : [$other_box yMin] - [$box yMax]}]
    if {$gap >= 0 && $gap < 2 * $offset + round(4.0 * $units)} {
      set x [expr {[$box xMax] + $offset}]
      set y [expr {$south ? [$box yMin] - $gap / 2 : [$box yMax] + $gap / 2}]
    }
  }
  $tie setLocation [expr {round($x)}] [expr {round($y)}]
  $tie setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Bank mux under its pins
# ----------------------------------------------------------------------------
# Every cell of the bank mux and read register moves to the mean x of the
# A_DOUT pins that feed it, which is the x of its data bit in all four
# banks, and stays within the mux band. Legal placement follows later.
proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc data_pin_x {inst depth} {
  set found {}
  if {$depth > 4} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] ne "D"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} {
        if {[string match {A_DOUT*} [[$driver getMTerm] getName]]} {
          set box [$driver getBBox]
          lappend found [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[$source findITerm CLK] eq "NULL" && ([$source getRegion] ne "NULL" || [is_buffer $source])} {
        set above [data_pin_x $source [expr {$depth + 1}]]
        if {[is_buffer $source] && [llength $above] && ![string match bank_read_buf_* [$source getName]]} {
          set ::mux_buffers($source) 1
        }
        lappend found {*}$above
      }
    }
  }
  return $found
}

# Buffers that timing-driven placement put into the mux are taken out first,
# since they sit where the unaligned cells were. Repair buffers again
# where the aligned nets need it.
set region [$block findRegion mux_band]
foreach inst [$region getRegionInsts] {
  data_pin_x $inst 0
}
foreach buffer [array names mux_buffers] {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  if {[llength [$output getBTerms]]} continue
  foreach load [$output getITerms] {
    if {[$load getInst] ne $buffer} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "place: [array size mux_buffers] buffers taken out of the bank mux"

set band [lindex [$region getBoundaries] 0]
set aligned 0
foreach inst [$region getRegionInsts] {
  set pins [data_pin_x $inst 0]
  if {![llength $pins]} continue
  set x [expr {round([tcl::mathop::+ {*}$pins] / double([llength $pins]))}]
  set x [expr {max([$band xMin], min($x - [[$inst getMaster] getWidth] / 2, [$band xMax] - [[$inst getMaster] getWidth]))}]
  set y [lindex [$inst getLocation] 1]
  set y [expr {max([$band yMin], min($y, [$band yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  incr aligned
}
puts "place: $aligned bank mux cells under their data bits"

# The cells that read a bank's data move to the band's edge that faces the
# bank. Timing-driven placement put the receivers of bank 3's data at the
# band's north edge, so that its read data ran 416 um from the pins, across
# bank 2 and the whole band, and 51 of its 64 A_DOUT pins drove up to
# 303.6 fF against the macro's 64 fF (run release-1). At the facing edge
# the data of banks 0 and 3 cross one bank and about 12 um of halo.
set edged 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match *sym_bank* [$macro getName]]} continue
  set above [expr {[[$macro getBBox] yMin] >= [$band yMax]}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[string match bank_read_buf_* [[$load getInst] getName]]} {
        foreach next [[[[$load getInst] findITerm X] getNet] getITerms] {
          if {[$next isInputSignal]} {
            lappend loads $next
          }
        }
      } else {
        lappend loads $load
      }
    }
    foreach load $loads {
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock] || [$inst getRegion] eq "NULL"} continue
      set x [lindex [$inst getLocation] 0]
      set y [expr {$above ? [$band yMax] - [[$inst getMaster] getHeight] : [$band yMin]}]
      $inst setLocation $x $y
      incr edged
    }
  }
}
puts "place: $edged read data receivers at the band edge facing their bank"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The port that clocks a flip-flop, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Scan flip-flops by clock port, with their placed centres
set flops [dict create]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 20 "place: no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend flops $root [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                       [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Chain 0 holds the clk_sample flip-flops and chains 1 to 7 the clk_core
# ones, each chain a horizontal stripe walked in alternate directions.
set chains [dict create 0 [dict get $flops clk_sample]]
set core_flops [lsort -real -decreasing -index 2 [dict get $flops clk_core]]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  set first [expr {($chain - 1) * $per_chain}]
  dict set chains $chain [lrange $core_flops $first [expr {$first + $per_chain - 1}]]
}

set row_pitch 40.0
set synchronizer_pattern {*first_stage*}
dict for {chain members} $chains {
  set ordered {}
  set rows [dict create]
  foreach member $members {
    dict lappend rows [expr {int(floor([lindex $member 2] / $row_pitch))}] $member
  }
  set reverse 0
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set order [expr {$reverse ? "-decreasing" : "-increasing"}]
    foreach member [lsort -real $order -index 1 [dict get $rows $row]] {
      lappend ordered [lindex $member 0]
    }
    set reverse [expr {!$reverse}]
  }

  # A chain never ends on a synchronizer stage: its scan output would
  # carry a metastable value. Such a stage moves to the front of the chain.
  set turns 0
  while {[string match $synchronizer_pattern [[lindex $ordered end] getName]] && [incr turns] < [llength $ordered]} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
  }

  # Scan input port to the first flip-flop
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $ordered {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # Last flip-flop to the scan output. The output stays 0 outside shift, as
  # the RTL's tie cell held it, so the chain ends in an AND gate with
  # scan_en. The tie cell is removed.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver $iterm
    }
  }
  set out_inst [$out_driver getInst]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
  $gate setLocation {*}[$out_inst getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [$block findNet scan_en]
  set previous [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $previous
  set tie_net $out_net
  if {[[$out_inst getMaster] getName] eq "sg13g2_buf_1"} {
    set tie_net [[$out_inst findITerm A] getNet]
    [$out_inst findITerm A] disconnect
    [$out_inst findITerm A] connect $previous
  } else {
    $out_driver disconnect
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
  }
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  puts "place: scan chain $chain, [llength $ordered] flip-flops"
}

global_connect

# ----------------------------------------------------------------------------
# Port buffers and repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# The buffer pass leaves out inputs under case analysis.
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]

# Long nets gain load at global route, so design repair keeps a margin
# below the library's slew and capacitance limits.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# With scan_en free, its fan-out tree and the gated scan outputs form paths
# that exist in no mode, and setup repair stalled on them.
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -skip_last_gasp

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_place.odb
write_def $build_dir/4_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
set timing $reports/4_place_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing

foreach bank {0 1 2 3} {
  puts "place: bank read path from sym_bank$bank"
  report_checks -path_delay max -corner slow -through [get_pins "*sym_bank$bank*/A_DOUT*"] \
    -format full_clock_expanded -fields {slew cap} -digits 3 >> $timing
}
report_checks -path_delay max -corner slow -from [get_cells {*phase*_reg}] -to [get_cells {*phase*_reg}] \
  -format full_clock_expanded -fields {slew cap} -digits 3 >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing
puts [exec cat $timing]
