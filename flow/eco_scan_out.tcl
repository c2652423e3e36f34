# ============================================================================
# eco_scan_out.tcl  Scan output gates on an older clock tree database
# ============================================================================
# Databases placed before the scan outputs were gated in place.tcl carry each
# chain's last flip-flop straight to scan_out. This ECO puts the AND gate
# with scan_en in front of each scan_out port buffer of such a database.
source $::env(FLOW_DIR)/load.tcl

load_stage $::env(ECO_INPUT)
set block [ord::get_db_block]

set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set scan_enable "NULL"
foreach iterm [[$block findNet scan_en] getITerms] {
  if {[string match scan_en_buffer* [[$iterm getInst] getName]]} {
    set scan_enable [[[$iterm getInst] findITerm X] getNet]
  }
}
if {$scan_enable eq "NULL"} {
  utl::error FLW 40 "eco: no buffer on the scan_en port"
}

set added 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {[$block findInst "scan_out_gate_$chain"] ne "NULL"} continue
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
    utl::error FLW 41 "eco: scan_out\[$chain\] is not driven by a buffer"
  }
  set chain_net [[$buffer findITerm A] getNet]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  [$buffer findITerm A] disconnect
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated
  [$buffer findITerm A] connect $gated
  incr added
}
global_connect
detailed_placement
check_placement -verbose
puts "eco: $added scan output gates"

save_stage $::env(ECO_OUTPUT)
