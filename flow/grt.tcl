# ============================================================================
# grt.tcl  Global route, repair, antenna diodes and filler
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

load_stage 5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
load_parasitics
set_dont_use $::env(DONT_USE)

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------
# Metal2 carries the pin access of every cell, so the global router leaves
# most of it to the detailed router. TopMetal1 has no adjustment: its
# tracks at the layer's pitch and the keep-outs beside the straps (below)
# give the detailed router's count, and the global router rounds each
# column's capacity down, so that 10% took one of two free tracks in most
# columns and sent the outer banks' read data round the banks' east ends
# (run route-12).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The read data of banks 0 and 3 must cross banks 1 and 2 on TopMetal1 to
# the mux band (R1). With Metal5 open over the banks, the global router ran
# them east over the banks between the macro straps and down the east
# column instead, which overflowed at the banks' east ends (run route-2).
# Metal5 over the four banks is therefore closed to the global router. The
# closed box stays one global routing cell inside each macro, since a cell
# that the box touches loses all its Metal5, and the channels' cells, which
# straddle the macros' edges, need theirs (run route-4).
set units [$block getDbUnitsPerMicron]
set inset 8.0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match $::env(GRT_CLOSED_MACROS) [$macro getName]]} continue
  set box [$macro getBBox]
  set_global_routing_region_adjustment [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units) + $inset}] \
    [expr {[$box xMax] / double($units) - $inset}] [expr {[$box yMax] / double($units) - $inset}]] -layer Metal5 -adjustment 1.0
  puts "grt: Metal5 closed over [$macro getName]"

  # The die's margin west of a bank is no way round it either: the global
  # router sent read data up the 10 um margin, where the detailed router
  # left most of its violations (run route-5). A region adjustment there
  # changed nothing, so the margin beside each bank gets routing
  # obstructions below TopMetal1. Taken out again on the frozen die, global
  # route read -3.204 ns before repair and only 17 and 19 read data nets on
  # TopMetal1, against -1.400 ns and 42 and 44 with them (run route-8c). They
  # cost detailed routing, though (run route-8a, open).
  if {[$box xMin] < [[$block getCoreArea] xMin] + $units} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 [$box yMin] [$box xMin] [$box yMax]
    }
  }
}

# The tree builder gives clock nets double spacing. In the crowded ingress
# the global router gave that up net by net in round after round of 30
# iterations, so clock nets route at normal spacing from the start.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Setup repair can string dozens of rebuffer cells one after another on a
# side path and then fail on it (run place-3, 23 in one chain). Chains of
# two or more are taken out again before the next repair.
proc remove_rebuffer_chains {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set linked 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set linked 1
      }
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set linked 1
      }
    }
    if {$linked} {
      lappend chain [$inst getName]
    }
  }
  # An empty list would make remove_buffers take out every buffer.
  if {[llength $chain]} {
    remove_buffers {*}[get_cells $chain]
  }
  puts "grt: [llength $chain] chained rebuffer cells removed"
}
remove_rebuffer_chains

# ----------------------------------------------------------------------------
# Diodes at the macros
# ----------------------------------------------------------------------------
# The macros' abstracts carry no antenna values, so a net that enters a
# macro, or leaves it for a gate, can break the ratio in the layout while
# the router's own check passes. Each such pin and each gate that a macro
# drives gets a diode beside it. Constant and clock nets are left out.
# The banks' read data nets are kept from repair, not from their diodes, so
# their mark is lifted for this section.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
  $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  set ::diode_site($diode) [list $x $y]
  incr diodes
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set constant 0
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set constant 1
      }
    }
    if {$constant} continue
    if {[$iterm isInputSignal]} {
      # A pin that faces a channel has its diode there already (place.tcl)
      set in_channel 0
      foreach other [$net getITerms] {
        if {[string match chan_diode_* [[$other getInst] getName]]} {
          set in_channel 1
        }
      }
      if {$in_channel} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set offset [expr {round(($::env(MACRO_HALO) + 2.0) * [$block getDbUnitsPerMicron])}]
      set y [expr {[$pin yMin] < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $offset : [$box yMax] + $offset}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
global_connect
detailed_placement

# A diode that legal placement moved far, such as one meant for a channel
# between two macros, would only lengthen its net, so it goes again.
set limit [expr {20.0 * [$block getDbUnitsPerMicron]}]
set removed 0
foreach diode [array names diode_site] {
  lassign $diode_site($diode) x y
  lassign [$diode getLocation] placed_x placed_y
  if {abs($placed_x - $x) + abs($placed_y - $y) > $limit} {
    odb::dbInst_destroy $diode
    incr removed
  }
}
puts "grt: [expr {$diodes - $removed}] diodes at macro pins and at the gates that macros drive, $removed too far from their pins left out"
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The global router counts a TopMetal1 track beside a supply strap as free
# when the strap does not cover its centre, although a wire there breaks the
# layer's spacing to the strap. Its guides then ran in columns between the
# straps that hold no legal track, and the detailed router moved those nets
# onto Metal4 through the banks (run route-11). Each strap gets an
# obstruction as wide as the strap plus the layer's spacing and half its
# width on either side while the global router runs, so that the track
# count is the detailed router's. The obstructions go again before the
# database is saved: the detailed router keeps its own spacing to the strap.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set keep [expr {[$tm1 getSpacing] + [$tm1 getWidth] / 2}]
set strap_keepouts {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1 || [$box getDY] <= [$box getDX]} continue
      lappend strap_keepouts [odb::dbObstruction_create $block $tm1 \
        [expr {[$box xMin] - $keep}] [$box yMin] [expr {[$box xMax] + $keep}] [$box yMax]]
    }
  }
}
puts "grt: [llength $strap_keepouts] TopMetal1 straps kept clear by [expr {$keep / double($units)}] um for the global router"

# Global routing of this floorplan has not yet removed every overflow, so it
# ends after a bounded number of rounds and leaves the rest to the detailed
# router. The congestion reports show where.
pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/5_grt_congestion.rpt -verbose

# Layers of each bank's read data in the routing guides (R1)
proc report_read_data_layers {guide_file} {
  set bank_of [dict create]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![regexp {sym_bank([0-3])} [$macro getName] -> bank] || ![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        # Through the read buffer across the channel, where there is one
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [string match bank_read_buf_* [[$load getInst] getName]]} {
            set net [[[$load getInst] findITerm X] getNet]
          }
        }
        dict set bank_of [$net getName] $bank
      }
    }
  }
  write_guides $guide_file
  set stream [open $guide_file]
  set net ""
  array set layers {}
  while {[gets $stream line] >= 0} {
    if {$line eq "("} continue
    if {$line eq ")"} {
      set net ""
    } elseif {[llength $line] == 1} {
      set net $line
    } elseif {$net ne "" && [dict exists $bank_of $net]} {
      lappend layers($net) [lindex $line 4]
    }
  }
  close $stream
  for {set bank 0} {$bank < 4} {incr bank} {
    set total 0
    set top 0
    dict for {net owner} $bank_of {
      if {$owner != $bank} continue
      incr total
      if {[info exists layers($net)] && "TopMetal1" in $layers($net)} {
        incr top
      }
    }
    puts [format "grt: bank %d read data on TopMetal1 in %d of %d nets" $bank $top $total]
  }
}
report_read_data_layers $reports/5_grt.guide

# ----------------------------------------------------------------------------
# Repair with routed parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Leaves toward the mean arrival again, on the global routes
# ----------------------------------------------------------------------------
# The tree stage balances the leaves with placement parasitics to within
# CTS_BALANCE_WINDOW of the mean, and the routed wires spread them again:
# release-9's tree read 3.559 to 3.971 ns at the tree stage, 3.397 to
# 4.003 ns here and 3.288 to 3.870 ns extracted (0.582 ns of skew against
# the specification's 0.45 ns), while the routed figures differ from this
# stage's by about 0.03 ns of spread. The early end is the correlator's
# registers below its clock gates (trial t22: 3.43 to 3.51 ns against a
# mean of 3.71 ns).
#
# GRT_BALANCE = moves runs the tree stage's leaf and gate moves again here,
# each edit routed again; on release-10's tree that took the latest
# register from 3.989 to 4.410 ns, since a moved unit loads the net that it
# joins (trial t21). GRT_BALANCE = delays only puts buffers in front of a
# leaf buffer or clock gate whose registers' mean is earlier than
# GRT_BALANCE_WINDOW before the mean: the buffer takes the unit's place as
# the load of its net, and no other net changes. 0 leaves the tree.
if {$::env(GRT_BALANCE) ni {0 moves delays}} {
  utl::error FLW 32 "grt: GRT_BALANCE is '$::env(GRT_BALANCE)', not 0, moves or delays"
}
if {$::env(GRT_BALANCE) ne "0"} {
  set ::bal_parasitics global_routing
  set ::bal_procs_only 1
  set ::bal_prefix grtbal
  set ::bal_moves [expr {$::env(GRT_BALANCE) eq "moves"}]
  set ::band_taps {}
  source $::env(FLOW_DIR)/cts_balance.tcl
  puts "grt: after balancing"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Setup in functional mode, hold with the test controls free, as in cts.tcl.
# GRT_REPAIR lists the repairs to run, out of design, setup and hold. Setup
# repair covers the worst GRT_REPAIR_TNS percent of the failing endpoints.
# In route-2's overflow one pass over 388 endpoints had not ended after 20
# minutes; without overflow a pass over all of route-6's took 25 (run
# route-7). Hold repair there reroutes each new buffer globally and is left
# to the routed repair.
set repairs $::env(GRT_REPAIR)
foreach step $repairs {
  if {$step ni {design setup hold}} {
    utl::error FLW 31 "grt: GRT_REPAIR holds '$step', not design, setup or hold"
  }
}
if {[llength $repairs]} {
  set_placement_padding -global -left 1 -right 1
}
if {"design" in $repairs} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  timed "grt: design repair" {repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)}
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_grt_congestion_design.rpt
}

# One setup pass over every failing endpoint took route-6's tree from
# -1.400 to -0.207 ns in 25 minutes with no overflow left (run route-7).
# Rebuffer chains are not taken out here: remove_buffers on the globally
# routed block stopped the tool (signal 11 in GlobalRouter::removeNet).
estimate_parasitics -global_routing
if {"setup" in $repairs} {
  timed "grt: setup repair" {repair_timing -setup -skip_last_gasp -repair_tns $::env(GRT_REPAIR_TNS) -setup_margin $::env(SETUP_MARGIN)}
}
if {"setup" in $repairs || "hold" in $repairs} {
  if {"hold" in $repairs} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    timed "grt: hold repair" {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)}
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_grt_congestion_timing.rpt
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Read before the antenna jumpers and the filler, after which the global
# router's parasitics are no longer available.
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
set timing $reports/5_grt_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 >> $timing
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing
puts [exec cat $timing]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes added here made the global router reroute their nets for over 25
# minutes in the remaining overflow, so this stage only moves wires up by
# jumpers. Diodes follow after detailed routing.
repair_antennas_on_kept_nets $::env(ANTENNA_DIODE) -jumper_only -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/5_grt_antennas.rpt

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Plain filler only: the decap cells break Metal1 spacing (M1.b) beside
# some neighbours. Filler placed before detailed routing routes clean.
foreach keepout $strap_keepouts {
  odb::dbObstruction_destroy $keepout
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_grt.odb

