# ============================================================================
# cts_balance.tcl  Leaves toward the mean arrival, input registers later
# ============================================================================
# Sourced by cts.tcl with the trees built, the constraints read with
# propagated clocks and placement parasitics estimated. Arrivals are late
# arrivals of the rising edge at the slow corner, derates included.
#
# Two edits of the built trees, both on clk_core:
#
# 1. A leaf buffer whose registers are clocked more than CTS_BALANCE_WINDOW
#    from the mean register arrival is fed from another net of the same
#    branch (same clock gate, or none) within CTS_BALANCE_RADIUS whose
#    arrival brings it nearest the mean. The tree builder leaves branch
#    buffers at the macros' blockage edges, up to 500 um from their leaves,
#    and those leaves are clocked up to 0.53 ns after the mean (run
#    release-1, u_scheduler.credit_count[1]_reg), which breaks the port
#    skew. An early leaf that finds no such net gets buffers in front.
#
# 2. The port budgets count from the mean arrival with the late derate,
#    and a register that captures from a port is clocked with the early
#    one, so every input path loses about 10% of the insertion delay (0.39
#    ns at slow in run release-1, where pkt_in_data[31] to the packet word
#    counter missed by 0.195 ns). Registers at the end of an input path
#    with less than CTS_INPUT_SLACK of slack, whose own output paths have
#    CTS_INPUT_SKEW and CTS_INPUT_SLACK to spare, are clocked up to
#    CTS_INPUT_SKEW later through buffers of their own, and never more than
#    CTS_INPUT_SKEW after the mean, inside the port skew limit.

set bal_master   [[ord::get_db] findMaster $::env(CTS_BALANCE_BUFFER)]
set bal_window   $::env(CTS_BALANCE_WINDOW)
if {[info exists ::bal_parasitics] && $::bal_parasitics eq "global_routing"} {
  set bal_window $::env(GRT_BALANCE_WINDOW)
}
set bal_radius   $::env(CTS_BALANCE_RADIUS)
set in_skew      $::env(CTS_INPUT_SKEW)
set in_slack     $::env(CTS_INPUT_SLACK)
set bal_units    [$block getDbUnitsPerMicron]
set bal_gate     $::env(CLOCK_GATE_CELL)
set bal_buffers  [concat $::env(CTS_BUFFERS) $::env(CTS_TRUNK_BUFFER) $::env(CTS_BALANCE_BUFFER)]
set bal_count    0

# The global route stage sources this file again with ::bal_parasitics set
# to global_routing and ::bal_procs_only set, and calls bal_leaves_and_gates
# on its routed parasitics (grt.tcl). Its buffers are named grtbal_.
if {![info exists ::bal_parasitics]} { set ::bal_parasitics placement }
if {![info exists ::bal_procs_only]} { set ::bal_procs_only 0 }
if {![info exists ::bal_prefix]}     { set ::bal_prefix clkbal }
# With ::bal_moves at 0 a unit outside the window is never fed from another
# net: an early one only gets buffers in front, a late one is left
if {![info exists ::bal_moves]}      { set ::bal_moves 1 }

# Edits of clock nets: in the global route stage each one is routed again
proc bal_begin {} {
  if {$::bal_parasitics eq "global_routing"} {
    global_route -start_incremental
  }
}
proc bal_end {} {
  global_connect
  detailed_placement
  if {$::bal_parasitics eq "global_routing"} {
    global_route -end_incremental -allow_congestion
    # The edits above were made through the database, after parasitics
    # were first estimated, and left their nets marked as changed; only an
    # estimate from placement clears that mark, and without it the next
    # repair stopped on EST-0104 (trials t21 and t24)
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# A register behind a clkskew_ chain (section 2) is late on purpose
proc bal_skewed {pin} {
  set driver [bal_driver [get_nets -of_objects $pin]]
  return [expr {$driver ne "" && [string match clkskew_* [get_full_name [get_cells -of_objects $driver]]]}]
}

proc bal_rise {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc bal_net {name} {
  return [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
}

proc bal_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc bal_xy {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::bal_units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::bal_units}]]
}

# Register clock pins of clk_core, and the leaf nets that carry them
proc bal_registers {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_* $cell] && $cell ne $::bal_gate && ![bal_skewed $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc bal_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [bal_rise $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Branch of a clock net: the nearest clock gate above it, or the clock
proc bal_branch {net} {
  global bal_branch_cache
  set name [get_full_name $net]
  if {[info exists bal_branch_cache($name)]} {
    return $bal_branch_cache($name)
  }
  set driver [bal_driver $net]
  if {$driver eq ""} {
    set branch root
  } else {
    set inst [get_cells -of_objects $driver]
    if {[get_property $inst ref_name] eq $::bal_gate} {
      set branch [get_full_name $inst]
    } elseif {[lsearch -exact $::bal_buffers [get_property $inst ref_name]] >= 0} {
      set branch [bal_branch [get_nets -of_objects [sta::find_pin "[get_full_name $inst]/A"]]]
    } else {
      set branch root
    }
  }
  set bal_branch_cache($name) $branch
  return $branch
}

proc bal_leaves {registers} {
  global bal_leaf
  array unset bal_leaf
  foreach pin $registers {
    set net [get_nets -of_objects $pin]
    lappend bal_leaf([get_full_name $net]) $pin
  }
}

proc bal_spread {label registers} {
  set times {}
  foreach pin $registers {
    set time [bal_rise $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [bal_mean $registers]
  puts [format "cts: %s: %d registers of clk_core, mean %.3f ns, earliest %.3f, latest %.3f" $label \
        [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  return $mean
}

proc bal_chain {net pins stages x y prefix} {
  # Buffers in series from net to the given register clock pins
  global block bal_master bal_count bal_units
  set input [sta::sta_to_db_net $net]
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr bal_count
    set buffer [odb::dbInst_create $block $bal_master "${prefix}_$bal_count"]
    $buffer setLocation [expr {round($x * $bal_units)}] [expr {round(($y + 4.0 * $stage) * $bal_units)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block "${prefix}_$bal_count"]
    $input setSigType CLOCK
    [$buffer findITerm X] connect $input
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $input
  }
}

# Tap of a clock net: the band tap above it (cts.tcl), or main
proc bal_tap {net} {
  global bal_tap_cache
  set name [get_full_name $net]
  if {[info exists bal_tap_cache($name)]} {
    return $bal_tap_cache($name)
  }
  set driver [bal_driver $net]
  if {$driver eq ""} {
    set tap main
  } else {
    set inst [get_cells -of_objects $driver]
    if {[lsearch -exact $::band_taps [get_full_name $inst]] >= 0} {
      set tap [get_full_name $inst]
    } else {
      # Up through the clock pin of a gate or the input of a buffer
      set ref [get_property $inst ref_name]
      set input ""
      if {$ref eq $::bal_gate} {
        set input [sta::find_pin "[get_full_name $inst]/CLK"]
      } elseif {[lsearch -exact $::bal_buffers $ref] >= 0} {
        set input [sta::find_pin "[get_full_name $inst]/A"]
      }
      if {$input eq "" || $input eq "NULL"} {
        set tap main
      } else {
        set tap [bal_tap [get_nets -of_objects $input]]
      }
    }
  }
  set bal_tap_cache($name) $tap
  return $tap
}

# ----------------------------------------------------------------------------
# 0. Band taps to the mean
# ----------------------------------------------------------------------------
# Each tap's tree is shorter than the main tree, so a chain of trunk buffers
# in front of the tap brings its registers' mean to the main tree's. The
# chain is measured and lengthened once more if a stage is still missing.
# A tap that ends up later than the mean loses delay cells (below).
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
foreach tap [expr {$::bal_procs_only ? {} : $::band_taps}] {
  for {set round 0} {$round < 2} {incr round} {
    array unset bal_tap_cache
    set registers [bal_registers]
    set tap_pins {}
    set main_pins {}
    foreach pin $registers {
      if {[bal_tap [get_nets -of_objects $pin]] eq $tap} {
        lappend tap_pins $pin
      } else {
        lappend main_pins $pin
      }
    }
    set lag [expr {[bal_mean $main_pins] - [bal_mean $tap_pins]}]
    set tap_inst [$block findInst $tap]
    set tap_input [$tap_inst findITerm A]
    if {$round == 0} {
      set stage_delay $::env(CTS_TAP_STAGE)
    } elseif {$first_stages > 0 && $first_lag - $lag > 0.01} {
      # The first chain's delay per stage, as measured
      set stage_delay [expr {($first_lag - $lag) / $first_stages}]
    }
    set stages [expr {int(round($lag / $stage_delay))}]
    if {$round == 0} {
      set first_lag $lag
      set first_stages $stages
    }
    puts [format "cts: %s: %d registers, %.3f ns before the main tree's mean, %d trunk buffers in front" \
          $tap [llength $tap_pins] $lag $stages]
    # The tree builder balances each tap against the trunk below it with a
    # chain of delaybuf_ cells in front of the tap (20 sg13g2_buf_16 in
    # front of the mux band's tap in release-10), and may overshoot: that
    # tap read -0.150 ns here and its registers 0.29 ns after the mean at
    # global route, the latest of clk_core but for the input registers
    # (release-9, release-10). A tap later than the main tree's mean loses
    # as many of those cells as its lag covers, at their measured delay.
    if {$stages < 0 && $round == 0} {
      set chain {}
      set net [$tap_input getNet]
      while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        if {[string match delaybuf_* [$driver getName]]} {
          set chain [linsert $chain 0 $driver]
        } elseif {[llength $chain]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {[llength $chain] == 0} {
        puts "cts: $tap is late and has no delay cells in front"
        break
      }
      set first_in  [bal_rise [sta::find_pin "[[lindex $chain 0] getName]/A"]]
      set last_out  [bal_rise [sta::find_pin "[[lindex $chain end] getName]/X"]]
      set cell_delay [expr {($last_out - $first_in) / [llength $chain]}]
      set remove [expr {min([llength $chain], int(round(-$lag / $cell_delay)))}]
      if {$remove <= 0} break
      # The cells nearest the tap go; their loads take the net in front
      set keep_net [[[lindex $chain end-[expr {$remove - 1}]] findITerm A] getNet]
      set out_net  [[[lindex $chain end] findITerm X] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $keep_net
        }
      }
      foreach cell [lrange $chain end-[expr {$remove - 1}] end] {
        set cell_net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        if {[llength [$cell_net getITerms]] == 0} {
          odb::dbNet_destroy $cell_net
        }
      }
      puts [format "cts: %s: %d of %d delay cells in front taken out, %.3f ns each" \
            $tap $remove [llength $chain] $cell_delay]
      global_connect
      detailed_placement
      estimate_parasitics -placement
      continue
    }
    if {$stages <= 0} break
    set feed [$tap_input getNet]
    lassign [$tap_inst getLocation] tap_x tap_y
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr bal_count
      set buffer [odb::dbInst_create $block $trunk_master "${tap}_delay_$bal_count"]
      $buffer setLocation [expr {$tap_x + round(15.0 * $bal_units)}] [expr {$tap_y + round((6.0 * $stage - 3.0 * $stages) * $bal_units)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      set feed [odb::dbNet_create $block "${tap}_delay_$bal_count"]
      $feed setSigType CLOCK
      [$buffer findITerm X] connect $feed
    }
    $tap_input disconnect
    $tap_input connect $feed
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# 1. Leaves toward the mean
# ----------------------------------------------------------------------------
# Candidate nets: clock nets driven by a buffer, with room for a load
proc bal_candidates {} {
  global block bal_buffers
  set candidates {}
  foreach db_net [$block getNets] {
    if {[$db_net getSigType] ne "CLOCK"} continue
    set net [bal_net [$db_net getName]]
    if {$net eq ""} continue
    set driver [bal_driver $net]
    if {$driver eq ""} continue
    set inst [get_cells -of_objects $driver]
    if {[lsearch -exact $bal_buffers [get_property $inst ref_name]] < 0} continue
    if {[string match clkskew_* [get_full_name $inst]]} continue
    set loads [expr {[llength [get_pins -of_objects $net]] - 1}]
    if {$loads >= $::env(CTS_CLUSTER_SIZE)} continue
    set time [bal_rise $driver]
    if {$time eq ""} continue
    lappend candidates [list [get_full_name $net] [bal_xy $inst] $time [bal_branch $net] $net]
  }
  return $candidates
}

# Each unit is a leaf buffer or a clock gate: its input pin, the net that
# it drives (or none) and the registers below it. A unit whose registers'
# mean lies outside the window is fed from the candidate net that brings it
# nearest the mean, or, if early and without one, gets buffers in front.
proc bal_units {kind units mean} {
  global bal_window bal_radius
  set candidates [expr {$::bal_moves ? [bal_candidates] : {}}]
  bal_begin
  set moved 0
  set delayed 0
  foreach unit $units {
    lassign $unit inst input own pins
    set time [bal_mean $pins]
    set error [expr {$time - $mean}]
    if {abs($error) <= $bal_window} continue
    # With delays only, a leaf that also feeds other leaves (the tree
    # stage's moves hang leaves on leaves) is left: its buffers would delay
    # registers that its own mean and its gate's lead below do not count
    # (trial t25: such a leaf below _108111_). The leaves below it are
    # units of their own.
    if {!$::bal_moves && $kind eq "leaf"} {
      set feeds 0
      foreach load [get_pins -quiet -of_objects [bal_net $own] -filter "direction == input"] {
        if {![get_property $load is_register_clock]} {
          set feeds 1
        }
      }
      if {$feeds} {
        puts [format "cts: leaf %s %+.3f ns from the mean feeds other leaves, left" [get_full_name $inst] $error]
        continue
      }
    }
    set parent [get_nets -of_objects $input]
    set stage  [expr {$time - [bal_rise $input]}]
    set branch [bal_branch $parent]
    lassign [bal_xy $inst] x y
    set best ""
    set best_error $error
    foreach candidate $candidates {
      lassign $candidate cnet cxy ctime cbranch cobject
      if {$cbranch ne $branch || $cnet eq [get_full_name $parent] || $cnet eq $own} continue
      lassign $cxy cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance > $bal_radius} continue
      set estimate [expr {$ctime + 0.0004 * $distance + $stage - $mean}]
      if {abs($estimate) < abs($best_error) - 0.05} {
        set best $cnet
        set best_net $cobject
        set best_error $estimate
      }
    }
    if {$best ne ""} {
      set iterm [sta::sta_to_db_pin $input]
      $iterm disconnect
      $iterm connect [sta::sta_to_db_net $best_net]
      incr moved
      puts [format "cts: %s %s %+.3f ns from the mean, fed from %s (estimate %+.3f)" \
            $kind [get_full_name $inst] $error $best $best_error]
      # The moved unit's own net feeds nothing else from now on, so that no
      # two units feed each other. A candidate takes one more load.
      set candidates [lsearch -all -inline -not -index 0 -exact $candidates $own]
      set index 0
      foreach candidate $candidates {
        if {[lindex $candidate 0] eq $best} {
          if {[llength [get_pins -of_objects $best_net]] - 1 >= $::env(CTS_CLUSTER_SIZE)} {
            set candidates [lreplace $candidates $index $index]
          }
          break
        }
        incr index
      }
    } elseif {$error < 0} {
      set stages [expr {int(round(-$error / $::env(CTS_BALANCE_STAGE)))}]
      # With delays only, the fewest buffers that bring the unit inside the
      # window: rounding gave units at -0.15 to -0.20 ns two buffers, about
      # 0.2 ns, which takes them past the mean (trial t24)
      if {!$::bal_moves} {
        set stages [expr {int(ceil((-$error - $bal_window) / $::env(CTS_BALANCE_STAGE) - 1e-6))}]
      }
      # A leaf below a clock gate adds its buffers to the gate's lead, and
      # the gate pass after it then finds the gate's registers on time: two
      # buffers in front of each leaf of the gate copy _108195__copy1 left
      # it 1.005 ns ahead of its registers at global route (trial t26). The
      # leaf's latest register stays CTS_GATE_LEAD_MAX (GRT_GATE_LEAD_MAX on
      # the global routes) after the gate's clock pin, and the gate pass
      # delays the whole gate if its registers are still early.
      if {$kind eq "leaf" && $branch ne "root"} {
        set lead_max [expr {$::bal_parasitics eq "global_routing" ? $::env(GRT_GATE_LEAD_MAX) : $::env(CTS_GATE_LEAD_MAX)}]
        set gate_time [bal_rise [sta::find_pin "$branch/CLK"]]
        if {$gate_time ne ""} {
          set times [lsearch -all -inline -not -exact [lmap pin $pins {bal_rise $pin}] ""]
          set latest [tcl::mathfunc::max $gate_time {*}$times]
          set room [expr {$gate_time + $lead_max - $latest}]
          set stages [expr {min($stages, int(floor($room / $::env(CTS_BALANCE_STAGE))))}]
        }
      }
      if {$stages > 0} {
        bal_chain $parent [list $input] $stages $x $y $::bal_prefix
        incr delayed
        puts [format "cts: %s %s %+.3f ns from the mean, %d buffers in front" \
              $kind [get_full_name $inst] $error $stages]
      }
    } else {
      puts [format "cts: %s %s %+.3f ns from the mean, no earlier net within %.0f um" \
            $kind [get_full_name $inst] $error $bal_radius]
    }
  }
  puts "cts: $moved ${kind}s fed from another net, $delayed ${kind}s delayed"
  bal_end
}

proc bal_leaf_pass {} {
  global bal_leaf bal_buffers
  set registers [bal_registers]
  set mean [bal_spread "before the leaves" $registers]
  bal_leaves $registers
  set units {}
  foreach name [array names bal_leaf] {
    set net [bal_net $name]
    if {$net eq ""} continue
    set driver [bal_driver $net]
    if {$driver eq ""} continue
    set leaf [get_cells -of_objects $driver]
    if {[lsearch -exact $bal_buffers [get_property $leaf ref_name]] < 0} continue
    set input [lindex [get_pins -of_objects $leaf -filter "direction == input"] 0]
    lappend units [list $leaf $input $name $bal_leaf($name)]
  }
  bal_units leaf $units $mean
}

# Clock gates, each with every register below it
proc bal_gate_pass {} {
  global bal_branch_cache
  set registers [bal_registers]
  set mean [bal_spread "before the gates" $registers]
  array unset bal_branch_cache
  set gate_pins [dict create]
  foreach pin $registers {
    set branch [bal_branch [get_nets -of_objects $pin]]
    if {$branch ne "root"} {
      dict lappend gate_pins $branch $pin
    }
  }
  set units {}
  dict for {name pins} $gate_pins {
    set gate [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {$gate eq ""} continue
    set input [sta::find_pin "$name/CLK"]
    if {$input eq "NULL" || $input eq ""} continue
    set output [sta::find_pin "$name/GCLK"]
    lappend units [list $gate $input [get_full_name [get_nets -of_objects $output]] $pins]
  }
  bal_units gate $units $mean
}

# Leaves first, then gates. With delays only, gates go first: a buffer in
# front of a gate delays all its registers and leaves the gate's lead over
# them as it was, where buffers in front of its leaves would add to it.
proc bal_leaves_and_gates {} {
  if {$::bal_moves} {
    bal_leaf_pass
    bal_gate_pass
  } else {
    bal_gate_pass
    bal_leaf_pass
  }
  return [bal_spread "after balancing" [bal_registers]]
}
set mean [bal_leaves_and_gates]

# The global route stage stops here
if {$::bal_procs_only} return

# ----------------------------------------------------------------------------
# 2. Input registers later
# ----------------------------------------------------------------------------
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_|scan_|test_mode|rst)} [get_full_name $port]]} {
    lappend inputs $port
  }
}
# Endpoints and slacks first: a later timing query frees the path ends
set input_ends {}
array unset bal_branch_cache
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $in_slack] {
  lappend input_ends [list [get_property $path endpoint] [get_property $path slack]]
}
set ends {}
foreach input_end $input_ends {
  lassign $input_end pin path_slack
  set inst [get_cells -of_objects $pin]
  set ref [get_property $inst ref_name]
  if {![string match sg13g2_*df* $ref]} continue
  set clock_pin [sta::find_pin "[get_full_name $inst]/CLK"]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
  set output_slack 1e9
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    set value [get_property $out slack_max]
    if {[string is double -strict $value] && $value < $output_slack} {
      set output_slack $value
    }
  }
  set room [expr {min($in_skew, $output_slack - $in_slack, $mean + $in_skew - [bal_rise $clock_pin])}]
  # Below a clock gate the register counts in the gate's lead (design
  # specification, clock budget, 1.0 ns at slow), so its buffers keep it at
  # most CTS_GATE_LEAD_MAX after the gate's clock pin, the limit less what
  # routing moves an arrival. Two buffers behind _108103_ took that gate's
  # lead to 1.046 ns in release-10.
  set branch [bal_branch [get_nets -of_objects $clock_pin]]
  if {$branch ne "root"} {
    set gate_time [bal_rise [sta::find_pin "$branch/CLK"]]
    if {$gate_time ne ""} {
      set room [expr {min($room, $gate_time + $::env(CTS_GATE_LEAD_MAX) - [bal_rise $clock_pin])}]
    }
  }
  set need [expr {min($room, $in_slack - $path_slack)}]
  set stages [expr {int(floor($need / $::env(CTS_BALANCE_STAGE)))}]
  puts [format "cts: input register %s slack %.3f, output slack %.3f, clock %+.3f from the mean: %d buffers" \
        [get_full_name $inst] $path_slack $output_slack [expr {[bal_rise $clock_pin] - $mean}] $stages]
  if {$stages > 0} {
    lappend ends [list [get_full_name [get_nets -of_objects $clock_pin]] $stages $clock_pin]
  }
}
# Registers of one leaf net with the same number of stages share a chain
set groups [dict create]
foreach end $ends {
  lassign $end net stages pin
  dict lappend groups "$net $stages" $pin
}
set later 0
dict for {key pins} $groups {
  lassign $key net stages
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [bal_xy [get_cells -of_objects $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  bal_chain [bal_net $net] $pins $stages $x $y clkskew
  incr later [llength $pins]
}
puts "cts: $later input registers clocked later through [dict size $groups] buffer chains"
global_connect
detailed_placement
estimate_parasitics -placement
set registers [bal_registers]
bal_spread "after input skew" $registers
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
