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
# most of it to the detailed router. TopMetal1 keeps the straps' share free.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The tree builder gives clock nets double spacing. In the crowded ingress
# the global router gave that up net by net in round after round of 30
# iterations, so clock nets route at normal spacing from the start.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Global routing of this floorplan has not yet removed every overflow, so it
# ends after a bounded number of rounds and leaves the rest to the detailed
# router. The congestion reports show where.
pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/5_grt_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair with routed parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup in functional mode, hold with the test controls free, as in cts.tcl.
# GRT_REPAIR selects full, hold or none: repair at this stage takes hours
# while the tree is unbalanced (cts-1), and can be left to a later stage.
set repair $::env(GRT_REPAIR)
if {$repair ni {full hold none}} {
  utl::error FLW 31 "grt: GRT_REPAIR is '$repair', not full, hold or none"
}
if {$repair ne "none"} {
  set_placement_padding -global -left 1 -right 1
}
if {$repair eq "full"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_grt_congestion_design.rpt
}

estimate_parasitics -global_routing
if {$repair eq "full"} {
  repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
}
if {$repair ne "none"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_grt_congestion_timing.rpt
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes added here made the global router reroute their nets for over 25
# minutes in the remaining overflow, so this stage only moves wires up by
# jumpers. Diodes follow after detailed routing.
repair_antennas $::env(ANTENNA_DIODE) -jumper_only -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/5_grt_antennas.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Read before the filler, which ends the global router's parasitics.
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
# Filler
# ----------------------------------------------------------------------------
# Plain filler only: the decap cells break Metal1 spacing (M1.b) beside
# some neighbours. Filler placed before detailed routing routes clean.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_grt.odb

