# ============================================================================
# cts.tcl  Clock trunk, clock trees and repair against the built tree
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

load_stage 4_place.odb
read_sdc $::env(SDC_FUNC)
load_parasitics
set_dont_use $::env(DONT_USE)

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------
# Placement leaves a gate where its enable logic pulls it, up to 950 um from
# its registers, and the gate is then clocked ahead of them by its whole
# subtree, which its enable path loses. Each gate moves to the centre of its
# registers. Where they spread wider than CTS_GATE_SPAN, they are split in
# halves across their longer side until each group fits, and every group
# beyond the first gets a copy of the gate on the same clock, enable and
# test enable. Copies for groups of 120 um (1,103 of them) stretched the
# enable nets and cost those paths 2.2 ns more than the moves alone (run
# cts-3), so only the widest spreads are split.
proc sink_groups {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $sinks] < 4} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [sink_groups [lrange $sorted $half end] $span]]
}

proc centre {sinks} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]
  return [list $x $y]
}

set gate_moves  0
set gate_copies 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                 [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [sink_groups $sinks $::env(CTS_GATE_SPAN)]
  lassign [centre [lindex $groups 0]] x y
  $gate setLocation [dbu $x] [dbu $y]
  incr gate_moves
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name  "[$gate getName]_copy$copy"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centre $group] x y
    $clone setLocation [dbu $x] [dbu $y]
    $clone setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "cts: $gate_moves clock gates moved to their registers, $gate_copies copies added"

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# Both clocks enter on the north edge above the east column. A chain of
# strong buffers carries each down the east column, clear of the macro
# column, to the height of the mean sink position, where the tree builder
# starts its balanced tree. The clk_sample sinks lie in the mux band, so its
# tree then runs west along the band and never crosses a bank.
set core     [$block getCoreArea]
set macro_x1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_x1 [expr {max($macro_x1, [um [[$inst getBBox] xMax]])}]
  }
}
set column_x0    [expr {$macro_x1 + $::env(MACRO_HALO)}]
set column_x     [expr {($column_x0 + [um [$core xMax]]) / 2}]
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]

proc build_trunk {clock trunk_x top_y} {
  global block trunk_master
  set port_net [$block findNet $clock]
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set port_x   [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

  set sink_y 0.0
  set sinks  [$port_net getITerms]
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sink_y [expr {$sink_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  set sink_y [expr {$sink_y / [llength $sinks]}]

  set stages [expr {int(ceil(($top_y - $sink_y) / $::env(CTS_TRUNK_STEP)))}]
  set step   [expr {($top_y - $sink_y) / $stages}]
  set input  $port_net
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $trunk_master "${clock}_trunk_$stage"]
    set x [expr {$stage == 0 ? $port_x : $trunk_x}]
    set y [expr {$top_y - $stage * $step}]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block "${clock}_trunk_$stage"]
    $input setSigType CLOCK
    [$buffer findITerm X] connect $input
    lappend ::trunk_stages($clock) [list $input $y]
    puts [format "cts: %s trunk buffer %d at %.1f, %.1f um" $clock $stage $x $y]
  }

  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
  puts "cts: [llength $sinks] $clock sinks moved to the end of its trunk"
  return [list $input $trunk_x $sink_y]
}

# ----------------------------------------------------------------------------
# Bank clock pins apart
# ----------------------------------------------------------------------------
# The banks need about 1.0 ns of hold on A_DIN and 1.4 ns on A_ADDR at the
# slow corner, and the delay cells for it would land across the macros from
# the pins of banks 0 and 3, which face channels without rows. The banks are
# clocked early instead, from a branch of their own (below), so their clock
# pins stay off the register tree.
set bank_clocks {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match $::env(CTS_ADVANCED_MACROS) [$macro getName]]} continue
  set iterm [$macro findITerm A_CLK]
  if {[[$iterm getNet] getName] ne "clk_core"} {
    utl::error FLW 40 "cts: [$macro getName] is clocked by [[$iterm getNet] getName], not clk_core"
  }
  lappend bank_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

set top_y [expr {[um [$core yMax]] - 10.0}]
set core_root [build_trunk clk_core $column_x $top_y]
build_trunk clk_sample [expr {$column_x + 30.0}] [expr {$top_y - 20.0}]

# ----------------------------------------------------------------------------
# Band taps
# ----------------------------------------------------------------------------
# West of the east column the bank stack leaves rows only in the mux band
# between banks 1 and 2 and in a strip north of bank 0. The tree builder
# clustered sinks there with sinks south of the stack, and its branch
# buffers landed at the stack's south edge, up to 1.1 mm from their leaves
# (run release-1: leaves 0.53 ns after the mean, tree slew 0.627 ns).
# Sinks in a band between two macros above the trunk's end get a tap of
# their own: a buffer in the east column at the band's height, fed from the
# trunk stage nearest it, whose net the tree builder buffers as a tree of
# its own. cts_balance.tcl delays each tap to the mean arrival.
set stack {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [um [[$inst getBBox] xMin]] < $column_x0} {
    lappend stack [list [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]]
  }
}
set stack [lsort -real -index 0 $stack]
set bands {}
for {set index 0} {$index < [llength $stack]} {incr index} {
  set bottom [lindex $stack $index 1]
  set top    [expr {$index + 1 < [llength $stack] ? [lindex $stack [expr {$index + 1}] 0] : [um [$core yMax]]}]
  if {$bottom > [lindex $core_root 2] && $top - $bottom > 2 * $::env(MACRO_HALO) + 20.0} {
    lappend bands [list $bottom $top]
  }
}
set ::band_taps {}
set root_net [lindex $core_root 0]
foreach band $bands {
  lassign $band bottom top
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $column_x0 && $y > $bottom && $y < $top} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < $::env(CTS_BAND_MIN_SINKS)} {
    puts [format "cts: band %.1f to %.1f um holds %d clk_core sinks, left on the main tree" $bottom $top [llength $sinks]]
    continue
  }
  set centre [expr {($bottom + $top) / 2}]
  set feed ""
  set feed_distance 1e9
  foreach stage [lrange $::trunk_stages(clk_core) 0 end-1] {
    lassign $stage net y
    if {abs($y - $centre) < $feed_distance} {
      set feed $net
      set feed_distance [expr {abs($y - $centre)}]
    }
  }
  set name "clk_core_tap_[llength $::band_taps]"
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [dbu [expr {$column_x - 30.0}]] [dbu $centre]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::band_taps $name
  puts [format "cts: band %.1f to %.1f um: %d clk_core sinks on %s, fed from %s" $bottom $top \
        [llength $sinks] $name [$feed getName]]
}
global_connect

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters
# have at most eight sinks.
detailed_placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -balance_levels -repair_clock_nets

# ----------------------------------------------------------------------------
# Advanced bank branch
# ----------------------------------------------------------------------------
# A chain of trunk buffers runs from the trunk's end up the east column, and
# each bank's clock pin gets a buffer beside the macro, fed from the chain
# buffer nearest its height. The banks are then clocked about 1.5 ns ahead
# of the registers at the slow corner, which covers their input hold and
# adds to the read path's margin. Their address and write paths keep over
# 3.4 ns of setup slack at placement (run place-3).
lassign $core_root root_net root_x root_y
set units  [$block getDbUnitsPerMicron]
set offset [expr {$::env(MACRO_HALO) + 2.0}]
set targets {}
foreach entry $bank_clocks {
  lassign $entry iterm net_name
  set macro [$iterm getInst]
  set box   [$macro getBBox]
  set pin   [$iterm getBBox]
  set south [expr {[$pin yMin] < ([$box yMin] + [$box yMax]) / 2}]
  set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [expr {$south ? [um [$box yMin]] - $offset : [um [$box yMax]] + $offset}]
  foreach other [$block getInsts] {
    if {$other eq $macro || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    set gap [um [expr {$south ? [$box yMin] - [$other_box yMax] : [$other_box yMin] - [$box yMax]}]]
    if {$gap >= 0 && $gap < 2 * $offset + 4.0} {
      set x [expr {[um [$box xMax]] + $offset}]
      set y [expr {$south ? [um [$box yMin]] - $gap / 2 : [um [$box yMax]] + $gap / 2}]
    }
  }
  lappend targets [list $iterm $x $y]
}
set spine_top [tcl::mathfunc::max {*}[lmap target $targets {lindex $target 2}]]
set stages [expr {max(1, int(ceil(($spine_top - $root_y) / $::env(CTS_TRUNK_STEP))))}]
set step   [expr {($spine_top - $root_y) / $stages}]
set spine  [list $root_net]

# The tree's trunk end lies about 2.5 ns ahead of the registers at the slow
# corner (run cts-3), more than the lead that the banks need, and their
# address paths can't give up that much. A chain of CTS_BANK_DELAY trunk
# buffers, about 0.135 ns each, starts the branch.
for {set delay 1} {$delay <= $::env(CTS_BANK_DELAY)} {incr delay} {
  set buffer [odb::dbInst_create $block $trunk_master "bank_clock_delay_$delay"]
  $buffer setLocation [dbu [expr {$root_x - 30.0}]] [dbu [expr {$root_y - 4.0 * $delay}]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $spine end]
  set net [odb::dbNet_create $block "bank_clock_delay_$delay"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set spine [lreplace $spine end end $net]
}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $trunk_master "bank_clock_spine_$stage"]
  $buffer setLocation [dbu [expr {$root_x - 30.0}]] [dbu [expr {$root_y + $stage * $step}]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $spine end]
  set net [odb::dbNet_create $block "bank_clock_spine_$stage"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  lappend spine $net
}
set bank_master [[ord::get_db] findMaster $::env(CTS_BANK_BUFFER)]
set bank 0
foreach target $targets {
  lassign $target iterm x y
  set stage  [expr {min($stages, max(0, int(round(($y - $root_y) / $step))))}]
  set buffer [odb::dbInst_create $block $bank_master "bank_clock_$bank"]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $spine $stage]
  set net [odb::dbNet_create $block "bank_clock_$bank"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  puts [format "cts: %s clocked from spine stage %d through a buffer at %.1f, %.1f um" [[$iterm getInst] getName] $stage $x $y]
  incr bank
}

# ----------------------------------------------------------------------------
# Gated subtrees' root buffers beside their gates
# ----------------------------------------------------------------------------
# The tree builder puts the root buffer of a gate's subtree at the subtree's
# centre, up to 130 um from the gate, whose single-drive output then carried
# that wire and the root buffer's input: 0.284 ns of slew at the slow corner
# on _108100_/GCLK in release-7, against the specification's 0.230 ns. The
# root buffer moves beside its gate and drives the wire itself.
set root_moves 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match clkbuf* [[lindex $loads 0] getName]]} continue
  set root [lindex $loads 0]
  lassign [$gate getLocation] gate_x gate_y
  $root setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
  incr root_moves
}
puts "cts: $root_moves gated subtree root buffers moved beside their gates"
detailed_placement

# ----------------------------------------------------------------------------
# Sinks on branch nets
# ----------------------------------------------------------------------------
# The tree builder hangs some registers, gates and macros directly on its
# branch nets, which run up to 1.2 mm between branch points (859 ps of slew
# at typical in run signoff-2). Each such sink gets a leaf buffer of its own
# beside it, so it sees the same single buffer stage as its neighbours.
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set leaf_count  0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set sinks   {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[string match clkbuf* $name]} {
      incr buffers
    } elseif {![string match clkload* $name] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$buffers == 0} {
    continue
  }
  foreach iterm $sinks {
    incr leaf_count
    set buffer [odb::dbInst_create $block $leaf_master "clkleaf_$leaf_count"]
    set box    [[$iterm getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set leaf [odb::dbNet_create $block "clkleaf_$leaf_count"]
    $leaf setSigType CLOCK
    [$buffer findITerm X] connect $leaf
    $iterm disconnect
    $iterm connect $leaf
  }
}
puts "cts: $leaf_count sinks on branch nets moved behind leaf buffers"

# ----------------------------------------------------------------------------
# Tree buffers over the fanout limit
# ----------------------------------------------------------------------------
# Where a small H-tree's first levels are shorter than a buffer step, the
# tree builder leaves them without buffers, and the root buffer drives all
# 16 buffers of the fourth level: two gates' roots in release-7, against
# Liberty's fanout of 8. Such a buffer is copied, on the same input, until
# each copy drives at most CTS_CLUSTER_SIZE loads, split by x.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set limit $::env(CTS_CLUSTER_SIZE)
  if {$driver eq "" || [llength $loads] <= $limit || ![string match clkbuf* [$driver getName]]} continue
  set input  [[$driver findITerm A] getNet]
  set gate_fed 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      set gate_fed 1
    }
  }
  set parts  [expr {int(ceil([llength $loads] / double($limit)))}]
  set size   [expr {int(ceil([llength $loads] / double($parts)))}]
  set loads  [lsort -integer -index 1 $loads]
  # A clock gate (sg13g2_slgcp_1, drive 1) that fed the root and its copy
  # saw 0.295 ns of slew at slow with the copy at its loads' centre
  # (release-9), and 0.235 ns at the tree stage and 0.248 ns after routing
  # with the copy beside the gate (release-10), against 0.230. Below a gate the root stays the gate's one
  # load and drives one new buffer for each group of loads instead.
  if {$gate_fed} {
    set output [[$driver findITerm X] getNet]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      set x 0
      set y 0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      incr split_count
      set copy [odb::dbInst_create $block [$driver getMaster] "clksplit_$split_count"]
      $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $output
      set out [odb::dbNet_create $block "clksplit_$split_count"]
      $out setSigType CLOCK
      [$copy findITerm X] connect $out
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $out
      }
    }
    puts "cts: [$driver getName] below a gate drove [llength $loads] loads, now $parts buffers below it"
    continue
  }
  for {set part 1} {$part < $parts} {incr part} {
    set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach load $group {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    incr split_count
    set copy [odb::dbInst_create $block [$driver getMaster] "clksplit_$split_count"]
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    set out [odb::dbNet_create $block "clksplit_$split_count"]
    $out setSigType CLOCK
    [$copy findITerm X] connect $out
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $out
    }
  }
  puts "cts: [$driver getName] drove [llength $loads] loads, split over $parts buffers"
}
puts "cts: $split_count tree buffers copied for the fanout limit"
global_connect

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------
# The constraints are read again with the tree in place, so that the port
# delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaves toward the mean arrival, and input registers later
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/cts_balance.tcl
puts "cts: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired in functional mode, where scan_en and test_mode are
# held at 0: their fan-out trees switch only between shift and capture.
# Hold is repaired with both free, so that the shift paths from each
# flip-flop to the next scan input are repaired too. Setup repair covers
# the worst CTS_REPAIR_TNS percent of the failing endpoints: every move
# updates the required times of the whole design, and a pass over all 1,517
# endpoints had not ended after 40 minutes.
unset_case_analysis [get_ports {test_mode scan_en}]
timed "cts: design repair" {repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)}
set_case_analysis 0 [get_ports {test_mode scan_en}]
timed "cts: setup repair" {repair_timing -setup -skip_last_gasp -repair_tns $::env(CTS_REPAIR_TNS) -setup_margin $::env(SETUP_MARGIN)}
unset_case_analysis [get_ports {test_mode scan_en}]
timed "cts: hold repair" {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)}
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 5_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
set timing $reports/5_cts_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_clock_skew -digits 3 >> $timing
report_clock_latency -digits 3 >> $timing
foreach bank {0 1 2 3} {
  report_checks -path_delay max -corner slow -through [get_pins "*sym_bank$bank*/A_DOUT*"] \
    -format full_clock_expanded -digits 3 >> $timing
}
report_checks -path_delay max -corner slow -from [get_cells {*phase*_reg}] -to [get_cells {*phase*_reg}] \
  -format full_clock_expanded -digits 3 >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 >> $timing
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing
puts [exec cat $timing]
