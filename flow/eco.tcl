# ============================================================================
# eco.tcl  Timing and design repair on the routed database
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

# ECO_IN and ECO_OUT name the databases of one repair round and ECO_SPEF its
# extracted parasitics, with CORNER in place of each corner's name
# (Makefile, target eco). ECO_ROUND names the round's reports.
load_stage $::env(ECO_IN)
set ::clock_tree_built 1
load_parasitics
set_dont_use $::env(DONT_USE)

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# With no repair listed the routed database passes through unchanged.
if {[llength $::env(ECO_REPAIR)] == 0} {
  puts "eco: no repair listed, the routed database is kept as it is"
  save_stage $::env(ECO_OUT)
  exit
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Each corner reads the wires extracted with the kit's rules of that corner
# (flow/extract.tcl), as the hand-off views do.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(ECO_SPEF)]
}

# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival in the SDC), which the SDC picks when it is read. Read
# before the parasitics, it picked a register by the arrival without wires:
# on trial t27's repaired layout the repair timed pkt_in_data[25] to
# u_packet_if.error_code[1]_reg at +0.031 ns, the sign-off command at
# -0.034 ns, 0.066 ns apart at the reference alone. Read after them, the
# same session reads -0.0339 ns.
read_sdc $::env(SDC_FUNC)

set_case_analysis 0 [get_ports {test_mode scan_en}]
set round  $::env(ECO_ROUND)
set timing $reports/5_eco_${round}_timing.rpt
puts "eco: before repair"
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [exec cat $timing]

# ----------------------------------------------------------------------------
# Connectivity before the repair
# ----------------------------------------------------------------------------
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set before([$net getName]) [net_key $net]
}
foreach inst [$block getInsts] {
  set master([$inst getName]) [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only cells that the repair adds or resizes may move, so every placed cell
# is locked around the legal placement and freed after it.
remove_fillers
global_route -start_incremental

# ECO_REPAIR lists the repairs, out of ports, design, slew, setup and hold,
# in the order of global route's.
set repairs $::env(ECO_REPAIR)
foreach step $repairs {
  if {$step ni {ports design slew setup hold}} {
    utl::error FLW 71 "eco: ECO_REPAIR holds '$step', not ports, design, slew, setup or hold"
  }
}

# A new cell beside a pin: on the instance's nearest edge, outside its halo
# and 2 um further, or inside the core for a port.
proc beside_pin {pin_box master {inst ""}} {
  global block
  set dbu   [$block getDbUnitsPerMicron]
  set x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set w     [$master getWidth]
  set h     [$master getHeight]
  if {$inst eq ""} {
    set core [$block getCoreArea]
    set cx [expr {min(max($x - $w / 2, [$core xMin]), [$core xMax] - $w)}]
    set cy [expr {min(max($y - $h / 2, [$core yMin]), [$core yMax] - $h)}]
    return [list $cx $cy]
  }
  set box    [$inst getBBox]
  set halo   [$inst getHalo]
  set offset [expr {round(2.0 * $dbu)}]
  if {$halo ne "NULL"} {
    set offset [expr {$offset + max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
  }
  set edges [list \
    [list [expr {$y - [$box yMin]}] [expr {$x - $w / 2}] [expr {[$box yMin] - $offset - $h}]] \
    [list [expr {[$box yMax] - $y}] [expr {$x - $w / 2}] [expr {[$box yMax] + $offset}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset - $w}] [expr {$y - $h / 2}]] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] [expr {$y - $h / 2}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# A buffer that takes over every load of a net, placed at the given spot
proc buffer_loads {net master name x y} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_out"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  return $buffer
}

# Ports: an input whose nearest load lies more than ECO_PORT_REACH um from
# its pin gets an ECO_PORT_BUFFER inside the core beside the pin, which then
# drives every load. Placement's design repair left the packet inputs to a
# wire buffer about 600 um below the north edge (the packet parser sits
# with the lanes, floorplan.tcl), so the port's sg13g2_buf_2 drove that
# wire: on trial t27, pkt_in_data[25] saw 0.134 pF and 0.409 ns before its
# buffer, and its path to u_packet_if.error_code[1]_reg missed setup at
# slow by 0.034 ns in the sign-off command. The port buffers of
# placement sit 100 to 180 um from their pins, under the core margin's
# rows and the macros' halos, and are left as they are.
if {"ports" in $repairs} {
  set port_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
  set reach [expr {$::env(ECO_PORT_REACH) * [$block getDbUnitsPerMicron]}]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest Inf
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getBBox]
      set lx [expr {([$load xMin] + [$load xMax]) / 2}]
      set ly [expr {([$load yMin] + [$load yMax]) / 2}]
      set nearest [expr {min($nearest, abs($lx - $px) + abs($ly - $py))}]
    }
    if {$nearest eq "Inf" || $nearest <= $reach} continue
    set name "eco_port_buf_${round}_$port_buffers"
    lassign [beside_pin $pin $port_master] x y
    buffer_loads $net $port_master $name $x $y
    puts [format "eco: input %s, nearest load %.0f um from its pin, %s added" \
      [$bterm getName] [expr {$nearest / [$block getDbUnitsPerMicron]}] $name]
    incr port_buffers
  }
  puts "eco: $port_buffers port buffers added"
}

if {"design" in $repairs} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  timed "eco: design repair" {repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)}
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
# Slew: a net that a weak cell (drive 1 or 2) drives beyond its slew limit
# gets an ECO_SLEW_BUFFER beside the driver, which then drives every load.
# Detailed routing lengthened such nets after global route's design repair:
# u_correlator.term_im[24]_reg/D read 3.62 ns against 2.51 after the routed
# repair of release-2. The buffer's own wire is taken again from the
# extraction of the next round.
# A driver of drive 4 or more over the limit is resized instead (below).
# Capacitance: a weak driver over its limit gets the same buffer. Release-3
# left nine such pins, the worst an address inverter (sg13g2_inv_1) south of
# bank 3 whose net crossed two banks, 383 fF against 300 fF.
set resized_nets {}
if {"slew" in $repairs} {
  with_output_to_variable slew_violators {report_check_types -max_slew -violators}
  with_output_to_variable cap_violators {report_check_types -max_capacitance -violators}
  set violators "$slew_violators\n$cap_violators"
  set nets {}
  foreach line [split $violators \n] {
    if {![string match {*(VIOLATED)*} $line]} continue
    # Brackets in a flat instance name need escaping, a macro's bus pin not
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq ""} {
      set pin [get_pins -quiet [lindex $line 0]]
    }
    if {$pin eq ""} {
      puts "eco: slew or capacitance violator [lindex $line 0] not found"
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
  }
  # A macro output is taken below the Liberty limit as well, at
  # ECO_MACRO_CAP pF at any corner. The report above leaves out a pin that
  # is over by less than about 1 fF: trial t28's repair let est_store1's
  # A_DOUT[18] through at 64.7 fF against 64, which the sign-off command
  # failed.
  set macro_cap [sta::capacitance_ui_sta $::env(ECO_MACRO_CAP)]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [lsearch -exact $nets $net] >= 0} continue
      set sta_net [get_nets -of_objects [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
      foreach corner $::env(CORNERS) {
        set load [$sta_net capacitance [sta::find_scene $corner] max]
        if {$load > $macro_cap} {
          puts [format "eco: %s/%s drives %.1f fF at %s, over %.1f fF" [$inst getName] \
            [[$iterm getMTerm] getName] [expr {$load * 1e15}] $corner [expr {$macro_cap * 1e15}]]
          lappend nets $net
          break
        }
      }
    }
  }
  set slew_master [[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)]
  set slew_buffers 0
  set slew_resized 0
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    # A macro output has no stronger cell: a buffer beside its pin takes
    # over the loads, so that the pin sees the buffer's input and a few um
    # of wire. Trial t27 left est_store0's A_DOUT[25] at 67 fF against the
    # macro's 64 fF, its first load 227 um away.
    if {[[[$driver getInst] getMaster] isBlock]} {
      set name "eco_slew_buf_${round}_$slew_buffers"
      lassign [beside_pin [$driver getBBox] $slew_master [$driver getInst]] x y
      buffer_loads $net $slew_master $name $x $y
      puts "eco: [$net getName] driven by [[$driver getInst] getName]/[[$driver getMTerm] getName] over its slew or capacitance limit, $name added beside the pin"
      incr slew_buffers
      continue
    }
    set drv_master [[[$driver getInst] getMaster] getName]
    if {![regexp {_[12]$} $drv_master]} {
      # A stronger driver (drive 4 and up) over the limit is resized to the
      # next drive of its family, and its nets are routed again: one
      # sg13g2_buf_4 in the mux band drove the write data bit A_DIN[51] to
      # all four banks, 0.275 pF, 0.596 to 0.606 ns against the macro's
      # 0.5952 ns (release-9); sg13g2_buf_8 read 0.31 to 0.33 ns on the same
      # wires (trial t19, release-9's final database and extraction).
      set next ""
      if {[regexp {^(.*)_([0-9]+)$} $drv_master -> family drive]} {
        foreach size {4 8 16} {
          if {$size <= $drive || "${family}_$size" in $::env(DONT_USE)} continue
          if {[[ord::get_db] findMaster ${family}_$size] ne "NULL"} {
            set next ${family}_$size
            break
          }
        }
      }
      if {$next eq ""} {
        puts "eco: [$net getName] driven by [[$driver getInst] getName] ($drv_master) over its slew or capacitance limit, no stronger cell of its family"
        continue
      }
      set inst [$driver getInst]
      $inst swapMaster [[ord::get_db] findMaster $next]
      # The new master's pins lie elsewhere: the cell's nets are routed again
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend resized_nets [[$iterm getNet] getName]
        }
      }
      puts "eco: [$net getName] driven by [[$driver getInst] getName] ($drv_master) over its slew or capacitance limit, resized to $next"
      incr slew_resized
      continue
    }
    set name "eco_slew_buf_${round}_$slew_buffers"
    set buffer [odb::dbInst_create $block $slew_master $name]
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_out"]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $out
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    puts "eco: [$net getName] driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) over its slew or capacitance limit, $name added"
    incr slew_buffers
  }
  global_connect
  puts "eco: $slew_buffers slew buffers added, $slew_resized drivers resized"
}
# Nets that a repair adds have no extracted parasitics, and the resizer
# times them with the wire load model (none: pin loads only). Fanout
# buffers that route-5's design repair added here looked fast so and drove
# 215 fF through 0.85 mm once routed (sg13g2_buf_1, 1.06 ns, run signoff-5).
# Setup repair on the routed block therefore only resizes cells and swaps
# pins, which keeps every wire and its extracted load (buffer removal also
# stopped it: RSZ-0074 on a net without global routes); buffering belongs to
# the stages before detailed routing. The resizer times the nets of the
# cells that it resizes with wire load models (EST-0027), without their
# wires, so each round's table ended at about +0.002 ns while the
# extraction after it read 0.13 to 0.2 ns worse (release-7, trial t14) or
# 0.04 ns (release-9). The repair works to ECO_SETUP_MARGIN: 0.15 ns gave
# +0.111 ns after the extraction on release-9's routed database (trial t17).
if {"setup" in $repairs} {
  timed "eco: setup repair" {repair_timing -setup -skip_last_gasp -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -repair_tns $::env(ECO_REPAIR_TNS) -setup_margin $::env(ECO_SETUP_MARGIN)}
}
if {"hold" in $repairs} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  timed "eco: hold repair" {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)}
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![info exists master($name)] || $master($name) ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: [llength $locked] cells locked, the new and resized ones free"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[info exists before($name)] && $before($name) eq [net_key $net] && $name ni $resized_nets} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets new or changed, their wires removed"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_eco_${round}_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/5_eco_${round}_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -or_seed 1 -verbose 1

set rounds 0
while {[check_antennas -report_file $reports/5_eco_${round}_antennas.rpt] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas_on_kept_nets $::env(ANTENNA_DIODE) -iterations 1
  detailed_route -output_drc $reports/5_eco_${round}_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -or_seed 1 -verbose 1
  incr rounds
}
check_antennas -report_file $reports/5_eco_${round}_antennas.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage $::env(ECO_OUT)
