# ============================================================================
# check_views_broken.tcl  Faulty timing model and abstract for check_views
# ============================================================================
source $::env(FLOW_DIR)/load.tcl

set views  $build_dir/views
set broken $::env(BROKEN_DIR)

if {$::env(CORNERS) ne "slow fast"} {
  utl::error FLW 92 "check_views_broken: needs CORNERS 'slow fast', not '$::env(CORNERS)'"
}

# ----------------------------------------------------------------------------
# Fast model with the slow corner loaded
# ----------------------------------------------------------------------------
load_stage 6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/ulfe_$corner.spef
}
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
write_timing_model -scene fast -library_name ulfe_fast -cell_name ulfe $broken/ulfe_fast.lib

# ----------------------------------------------------------------------------
# Abstract with fft_valid 5.04 um north of its place
# ----------------------------------------------------------------------------
set file [open $views/ulfe.lef]
set text [read $file]
close $file

set start [string first "PIN fft_valid\n" $text]
set end   [string first "END fft_valid\n" $text $start]
if {$start < 0 || $end < 0} {
  utl::error FLW 93 "check_views_broken: no pin fft_valid in $views/ulfe.lef"
}
set pin [string range $text $start $end]
if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $pin rect x0 y0 x1 y1]} {
  utl::error FLW 94 "check_views_broken: pin fft_valid has no rectangle"
}
set moved [format "RECT  %s %.3f %s %.3f ;" $x0 [expr {$y0 + 5.04}] $x1 [expr {$y1 + 5.04}]]
set pin [string map [list $rect $moved] $pin]

set file [open $broken/ulfe.lef w]
puts -nonewline $file [string replace $text $start $end $pin]
close $file
