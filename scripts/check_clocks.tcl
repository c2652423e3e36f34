# ============================================================================
# check_clocks.tcl  Clock trees against the clock budget
# ============================================================================
set failures 0
set checks   0

proc fail {message} {
  global failures
  incr failures
  puts "check_clocks: FAIL $message"
}

proc pass {message} {
  global checks
  incr checks
  puts "check_clocks: ok   $message"
}

proc info_line {message} {
  puts "check_clocks: info $message"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    utl::error FLW 90 "check_clocks: $name is not set"
  }
  return $default
}

# Budget of the specification at slow (ns)
# Clock        insertion  skew   gate lead
set budgets {
  clk_core     4.000      0.450  1.000
  clk_sample   5.000      0.450  1.000
}

# The banks' clock pins lead the registers on a branch of their own, by a
# lead within this window at slow (ns)
set advanced_macros [setting CTS_ADVANCED_MACROS *sym_bank*]
set bank_lead {0.600 2.200}

# Input registers behind the tree's clkskew_ buffers are clocked after the
# mean register arrival, by an offset within this window at slow (ns)
set input_offset {-0.100 0.450}

# Clock slew at every pin of a tree (ns)
set slew_limits {slow 0.230 typ 0.150 fast 0.150}

# ----------------------------------------------------------------------------
# Database, libraries and parasitics of one corner
# ----------------------------------------------------------------------------
set database [setting CHECK_DB]
set corner   [setting CHECK_CORNER]
set mode     [setting CHECK_MODE func]
set spef     [setting CHECK_SPEF none]
set sdc      [setting SDC_[string toupper $mode]]

if {![file exists $database]} {
  utl::error FLW 91 "check_clocks: no database '$database'"
}
if {![dict exists $slew_limits $corner]} {
  utl::error FLW 92 "check_clocks: corner '$corner' is not one of [dict keys $slew_limits]"
}
if {$spef ne "none" && (![file exists $spef] || [file size $spef] == 0)} {
  utl::error FLW 93 "check_clocks: no parasitics '$spef' at $corner"
}

# With several corners loaded the latencies of one corner carry another's
# delays, so every session loads exactly one.
set ::env(CORNERS) $corner
source $::env(FLOW_DIR)/load.tcl
read_db $database
set block [ord::get_db_block]

if {$spef ne "none"} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} elseif {[grt::have_routes]} {
  load_parasitics
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing, not extracted"
} else {
  load_parasitics
  estimate_parasitics -placement
  set parasitics "estimated from placement, not extracted"
}

set ::clock_tree_built 1
read_sdc $sdc
info_line "[file tail $database], corner $corner, mode $mode, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Slew limits
# ----------------------------------------------------------------------------
# A clock-path limit in the constraints binds wherever it is tighter. The
# timer has no query for it, so it is read back from the constraints as
# written.
set slew_limit {}
foreach clock [get_clocks *] {
  dict set slew_limit [get_name $clock] [list [dict get $slew_limits $corner] "the specification's"]
}
set channel [file tempfile written]
close $channel
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
file delete $written
foreach line $lines {
  if {![string match "set_max_transition*-clock_path*" $line]} continue
  if {![regexp {^set_max_transition -clock_path (?:-rise |-fall )?([0-9.]+) \[get_clocks \{?([^\]\}]+)\}?\]$} $line -> value clocks]} {
    fail "clock-path slew limit not read: $line"
    continue
  }
  foreach clock $clocks {
    if {[dict exists $slew_limit $clock] && $value < [lindex [dict get $slew_limit $clock] 0]} {
      dict set slew_limit $clock [list $value "the constraints'"]
    }
  }
}

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
# From the clock port through buffers, inverters and clock gates to the
# register and macro clock pins. Each sink keeps the nearest gate above it.
# Cells without an output (antenna diodes) end a branch.
proc clock_tree {net} {
  set tree    {}
  set sinks   {}
  set gates   {}
  set others  {}
  set buffers 0
  set pending [list [list $net 0 ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted gate
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend sinks [list $pin $inverted $gate]
        continue
      }
      set cell    [get_cells -of_objects $pin]
      set master  [get_lib_cells -of_objects $cell]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {![llength $outputs]} continue
      set next_inverted $inverted
      set next_gate     $gate
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        incr buffers
        set next_inverted [expr {$inverted ^ [get_property $master is_inverter]}]
      } elseif {[get_property $pin is_clock]} {
        lappend gates [list $pin $inverted]
        set next_gate $pin
      } else {
        lappend others $pin
        continue
      }
      lappend tree [list $pin $inverted]
      foreach output $outputs {
        lappend tree [list $output $next_inverted]
        if {[$output net] ne "NULL"} {
          lappend pending [list [$output net] $next_inverted $next_gate]
        }
      }
    }
  }
  return [dict create tree $tree sinks $sinks gates $gates others $others buffers $buffers]
}

# Late arrival of the clock's rising edge at a pin, empty where none
proc arrival {pin inverted} {
  set value [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc pin_list {pins} {
  set names {}
  foreach pin [lrange $pins 0 4] {
    lappend names [get_full_name $pin]
  }
  return [join $names {, }]
}

# ----------------------------------------------------------------------------
# Figures by clock
# ----------------------------------------------------------------------------
set judged [expr {$corner eq "slow"}]
set scene  [sta::cmd_scene]

foreach {name insertion_budget skew_budget lead_budget} $budgets {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "$name: no such clock in mode $mode"
    continue
  }
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$name: no clock port with a net"
    continue
  }
  set walk [clock_tree [get_nets [[$port getNet] getName]]]
  set sinks [dict get $walk sinks]
  set gates [dict get $walk gates]
  set tree  [dict get $walk tree]
  set macro_pins 0
  foreach sink $sinks {
    if {[get_name [get_lib_cells -of_objects [get_cells -of_objects [lindex $sink 0]]]] in $macros} {
      incr macro_pins
    }
  }
  info_line [format "%-10s %d sinks (%d macros), %d buffers and inverters, %d clock gates" \
    $name [llength $sinks] $macro_pins [dict get $walk buffers] [llength $gates]]
  if {![llength $sinks]} {
    fail "$name reaches no register or macro clock pin"
    continue
  }
  if {![dict get $walk buffers]} {
    fail "$name has no clock tree: its port drives the sinks and gates directly"
  }
  set reached {}
  foreach sink $sinks {
    dict set reached [lindex $sink 0] 1
  }
  set unreached {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {![dict exists $reached $pin]} {
      lappend unreached $pin
    }
  }
  if {[llength $unreached]} {
    fail "$name: [llength $unreached] register clock pins off the walked tree: [pin_list $unreached]"
  }
  if {[llength [dict get $walk others]]} {
    info_line "$name also reaches [llength [dict get $walk others]] other pins: [pin_list [dict get $walk others]]"
  }

  # Every loaded net of the tree is in the SPEF
  set bare {}
  foreach item $tree {
    set pin [lindex $item 0]
    if {$spef eq "none" || ![$pin is_driver] || [$pin net] eq "NULL"} continue
    if {[llength [get_pins -of_objects [$pin net] -filter "direction == input"]] && ![sta::parasitics_annotated $pin $scene]} {
      lappend bare $pin
    }
  }
  if {[llength $bare]} {
    fail "$name: [llength $bare] tree nets missing from the SPEF, driven by [pin_list $bare]"
  } elseif {$spef ne "none"} {
    pass [format "%-10s every loaded tree net in the SPEF" $name]
  }

  # Insertion delay and global skew, the advanced banks and the input
  # registers behind clkskew_ buffers apart
  set times {}
  set bank_times {}
  set offset_times {}
  set missing {}
  foreach sink $sinks {
    lassign $sink pin inverted gate
    set time [arrival $pin $inverted]
    set skewed 0
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      if {[string match clkskew_* [get_full_name [get_cells -of_objects $driver]]]} {
        set skewed 1
      }
    }
    if {$time eq ""} {
      lappend missing $pin
    } elseif {[string match $advanced_macros [get_full_name [get_cells -of_objects $pin]]]} {
      lappend bank_times [list $time $pin]
    } elseif {$skewed} {
      lappend offset_times [list $time $pin]
      set at($pin) $time
    } else {
      lappend times [list $time $pin]
      set at($pin) $time
    }
  }
  if {[llength $missing]} {
    fail "$name: [llength $missing] sinks without a clock arrival: [pin_list $missing]"
  }
  if {![llength $times]} continue
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] earliest earliest_pin
  lassign [lindex $times end] latest latest_pin
  set skew [expr {$latest - $earliest}]

  set line [format "%-10s insertion delay %.3f to %.3f ns (%s to %s)" \
    $name $earliest $latest [get_full_name $earliest_pin] [get_full_name $latest_pin]]
  if {!$judged} {
    info_line $line
  } elseif {$latest > $insertion_budget} {
    fail "$line, over $insertion_budget ns"
  } else {
    pass "$line, at most $insertion_budget ns"
  }
  if {[llength $bank_times]} {
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 0}]] / [llength $times]}]
    lassign $bank_lead lead_min lead_max
    foreach item $bank_times {
      lassign $item time pin
      set lead [expr {$mean - $time}]
      set line [format "%-10s %s leads the mean register arrival %.3f ns by %.3f ns" $name [get_full_name $pin] $mean $lead]
      if {!$judged} {
        info_line $line
      } elseif {$lead < $lead_min || $lead > $lead_max} {
        fail "$line, outside $lead_min to $lead_max ns"
      } else {
        pass "$line, within $lead_min to $lead_max ns"
      }
    }
  }
  if {[llength $offset_times]} {
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 0}]] / [llength $times]}]
    lassign $input_offset offset_min offset_max
    set outside {}
    set offsets {}
    foreach item $offset_times {
      lassign $item time pin
      set offset [expr {$time - $mean}]
      lappend offsets $offset
      if {$offset < $offset_min || $offset > $offset_max} {
        lappend outside $pin
      }
    }
    set line [format "%-10s %d input registers behind clkskew_ buffers %.3f to %.3f ns after the mean %.3f ns" \
      $name [llength $offset_times] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
    if {!$judged} {
      info_line $line
    } elseif {[llength $outside]} {
      fail "$line, [llength $outside] outside $offset_min to $offset_max ns: [pin_list $outside]"
    } else {
      pass "$line, within $offset_min to $offset_max ns"
    }
  }
  set line [format "%-10s global skew %.3f ns" $name $skew]
  if {!$judged} {
    info_line $line
  } elseif {$skew > $skew_budget} {
    fail "$line, over $skew_budget ns"
  } else {
    pass "$line, at most $skew_budget ns"
  }

  # Clock gate against the registers that it drives
  set members {}
  foreach sink $sinks {
    lassign $sink pin inverted gate
    if {$gate ne "" && [info exists at($pin)]} {
      dict lappend members $gate $at($pin)
    }
  }
  set worst ""
  foreach item $gates {
    lassign $item pin inverted
    if {![dict exists $members $pin]} continue
    set time [arrival $pin $inverted]
    if {$time eq ""} {
      fail "$name: no clock arrival at the gate [get_full_name $pin]"
      continue
    }
    set registers [lsort -real [dict get $members $pin]]
    set to_earliest [expr {$time - [lindex $registers 0]}]
    set to_latest   [expr {$time - [lindex $registers end]}]
    if {$worst eq "" || $to_latest < [lindex $worst 2]} {
      set worst [list $pin $to_earliest $to_latest [llength $registers]]
    }
  }
  if {$worst eq ""} {
    info_line [format "%-10s no clock gate drives a register" $name]
  } else {
    lassign $worst pin to_earliest to_latest count
    set line [format "%-10s gate minus its registers %.3f (earliest) and %.3f ns (latest) at %s, %d registers" \
      $name $to_earliest $to_latest [get_full_name $pin] $count]
    if {!$judged} {
      info_line $line
    } elseif {-$to_latest > $lead_budget} {
      fail "$line, ahead by more than $lead_budget ns"
    } else {
      pass "$line, ahead by at most $lead_budget ns"
    }
  }

  # Slew at every pin of the tree
  lassign [dict get $slew_limit $name] limit limit_source
  set over {}
  set worst_slew 0.0
  set worst_pin ""
  set pins 0
  foreach item [concat $tree $sinks] {
    set pin  [lindex $item 0]
    set slew [get_property $pin slew_max]
    incr pins
    if {![string is double -strict $slew]} {
      fail "$name: no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  $pin
    }
    if {$slew > $limit} {
      lappend over [list $slew $pin]
    }
  }
  set line [format "%-10s clock slew at most %.3f ns (%s) over %d pins" $name $worst_slew [get_full_name $worst_pin] $pins]
  if {[llength $over]} {
    set names {}
    foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
      lappend names [format "%s %.3f" [get_full_name [lindex $item 1]] [lindex $item 0]]
    }
    fail "$line, [llength $over] pins over $limit_source [format %.3f $limit] ns: [join $names {, }]"
  } else {
    pass "$line, within $limit_source [format %.3f $limit] ns"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set total [expr {$checks + $failures}]
if {$failures} {
  puts "check_clocks: FAIL, $failures of $total checks at $corner in $mode on [file tail $database]"
  exit 1
}
puts "check_clocks: PASS, $checks of $total checks at $corner in $mode on [file tail $database]"
