# ============================================================================
# check_views.tcl  Port timing of the final layout at one corner
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

# The timing models are written one corner per session, and so is this.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 90 "check_views: one corner at a time, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set views  $build_dir/views
set spef   $views/ulfe_$corner.spef
set table  $::env(CHECK_TABLE)

if {![file exists $spef]} {
  utl::error FLW 91 "check_views: no parasitics '$spef'"
}
load_stage 6_final.odb
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints without port budgets
# ----------------------------------------------------------------------------
# The timing model is written without the port delays, the port drivers and
# the derates, so the port timing here leaves them out too. The SDC's port
# delays are never set, because OpenSTA can't remove one that carries a
# reference pin.
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command ""
  rename sdc_$command $command
}

set out [open $table w]
puts $out "corner $corner"

# The budgets count from the mean arrival with the derates in place.
foreach clock [all_clocks] {
  puts $out "mean [sta::get_name $clock] [mean_clock_arrival [sta::get_name $clock]]"
}
unset_timing_derate

# ----------------------------------------------------------------------------
# Ports and loads
# ----------------------------------------------------------------------------
set clock_ports {}
foreach clock [all_clocks] {
  set sources {}
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
  puts $out "clock [sta::get_name $clock] [join $sources]"
  lappend clock_ports {*}$sources
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  puts $out "port $name [get_property $port direction] [expr {$name in $clock_ports}]"
}
foreach port [all_outputs] {
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  puts $out "load [get_full_name $port] [sta::capacitance_sta_ui $load]"
}

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------
# Earliest and latest arrival at the clock pin of every register and macro
set sinks {}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [sta::get_name $clock] $pin
  }
}
foreach clock [all_clocks] {
  set name [sta::get_name $clock]
  set fall_edge [sta::time_sta_ui [$clock time fall]]
  foreach edge {rise fall} {
    set earliest ""
    set latest   ""
    foreach pin [dict get $sinks $name] {
      set early [get_property $pin arrival_min_$edge]
      set late  [get_property $pin arrival_max_$edge]
      if {$edge eq "fall"} {
        set early [expr {$early - $fall_edge}]
        set late  [expr {$late - $fall_edge}]
      }
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
    puts $out "insertion $name $edge $earliest $latest"
  }
}

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------
# Each output gets a zero output delay on one clock at a time, so the arrival
# at the port counts from that clock's rising edge at the block's pin.
foreach clock [all_clocks] {
  set name [sta::get_name $clock]
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set arrival {}
      foreach delay {max min} {
        set ends [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $delay]
        if {[llength $ends]} {
          lappend arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        }
      }
      if {[llength $arrival] == 2} {
        puts $out "clock_to_output [get_full_name $port] $name $edge [join $arrival]"
      }
      if {[llength [find_timing_paths -fall_from $clock -${edge}_to $port]]} {
        puts $out "falling_launch [get_full_name $port] $name $edge"
      }
    }
  }
  unset_output_delay -clock $clock [all_outputs]
}

# ----------------------------------------------------------------------------
# Setup and hold at inputs
# ----------------------------------------------------------------------------
# Each input gets a zero input delay on one clock at a time, and only the
# registers of that clock are read, so no crossing exception takes part.
# The requirement is counted from the clock edge at the block's pin: data
# arrival less the capture clock's insertion delay plus the register's own
# setup time, and the reverse for hold. A bound from set_max_delay keeps
# the same form, since the model counts it against the pin's edge too.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
foreach clock [all_clocks] {
  set name [sta::get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set value ""
        set endpoint ""
        foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
                       -group_path_count 100000 -endpoint_path_count 1] {
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          if {$check eq "setup"} {
            set margin [expr {$arrival - $latency + [$end margin]}]
          } else {
            set margin [expr {$latency - $arrival + [$end margin]}]
          }
          if {$value eq "" || $margin > $value} {
            set value $margin
            set endpoint [get_full_name [get_property $end endpoint]]
          }
        }
        if {$value ne ""} {
          puts $out "$check [get_full_name $port] $name $edge [sta::time_sta_ui $value] $endpoint"
        }
      }
    }
  }
  unset_input_delay -clock $clock $inputs
}

puts $out "end"
close $out
