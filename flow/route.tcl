# ============================================================================
# route.tcl  Detailed route and antenna repair
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

load_stage 5_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
load_parasitics

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# The global routes come as guides in the database
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided == 0} {
  utl::error FLW 30 "route: the database holds no global route guides"
}
puts "route: $guided nets with global route guides"

# Guides that the antenna jumper pass rerouted carry the congested flag,
# although global routing was allowed to end with congestion, and the
# detailed router then refuses the whole design (DRT-0352). Such guides are
# written again without the flag.
set renewed 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {![$guide isCongested]} continue
    set layer  [$guide getLayer]
    set via    [$guide getViaLayer]
    set box    [$guide getBox]
    set jumper [$guide isJumper]
    set term   [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    set copy [odb::dbGuide_create $net $layer $via $box 0]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $term
    incr renewed
  }
}
puts "route: $renewed congested guides taken as they are"

# ----------------------------------------------------------------------------
# Macros closed to the detailed router
# ----------------------------------------------------------------------------
# The global router gives no signal guide below TopMetal1 over the macros,
# but the detailed router dropped wires onto Metal4 between the macros'
# Metal4 supply pins and onto Metal5 between the macro grid's straps, where
# the wires from TopMetal1 come down: 3,702 violations at its fifth iteration,
# nearly all against VDD and VSS over the macros (run route-8a). Metal4 and
# Metal5 are therefore obstructed over every macro, MACRO_ROUTE_INSET inside
# its outline, after global route: the same obstructions before global route
# took the router's capacity over the macros and cost 2.3 ns (run route-8b).
# On route-8a's global route they gave 557 violations at the fifth
# iteration (run route-9).
set units [$block getDbUnitsPerMicron]
set route_inset [expr {round($::env(MACRO_ROUTE_INSET) * $units)}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach layer {Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + $route_inset}] [expr {[$box yMin] + $route_inset}] \
      [expr {[$box xMax] - $route_inset}] [expr {[$box yMax] - $route_inset}]
  }
}
puts "route: Metal4 and Metal5 obstructed over the macros"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_args [list -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $::env(DROUTE_END_ITER) -or_seed 1 -verbose 1]
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Each repair round inserts diodes beside the failing gates and routes
# again; the filler gives way where a diode lands.
set rounds 0
while {[check_antennas -report_file $reports/5_route_antennas.rpt] && $rounds < $::env(ANTENNA_ROUNDS)} {
  remove_fillers
  repair_antennas_on_kept_nets $::env(ANTENNA_DIODE) -iterations 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/5_route_antennas.rpt

# Before the routed repair's first extraction (load.tcl): with the names
# as they were, its parasitics lost coupling on the balancing chains' nets
# and read release-11's mean register arrival 0.29 ns earlier than the
# hand-off SPEF of the final database.
puts "route: [rename_clashing_instances] instances named as nets renamed"
save_stage 5_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Layer of every read data net of the outer banks, which must cross the
# inner banks on TopMetal1.
set layers_rpt $reports/5_route_bank_layers.rpt
set out [open $layers_rpt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![string match {*sym_bank0*} [$inst getName]] && ![string match {*sym_bank3*} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    # Through the read buffer across the channel, where there is one
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match bank_read_buf_* [[$load getInst] getName]]} {
        set net [[[$load getInst] findITerm X] getNet]
      }
    }
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set layer ""
      set last {}
      while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
          set layer [[$decoder getLayer] getName]
          set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
          set point [$decoder getPoint]
          if {[llength $last]} {
            set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            dict incr lengths $layer $length
          }
          set last $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
          set layer [[$decoder getLayer] getName]
        }
      }
    }
    set units [$block getDbUnitsPerMicron]
    set line "[$inst getName]/[[$iterm getMTerm] getName] [$net getName]"
    dict for {layer length} $lengths {
      append line [format " %s=%.1f" $layer [expr {$length / double($units)}]]
    }
    puts $out $line
  }
}
close $out

report_design_area
puts [exec head -20 $layers_rpt]
