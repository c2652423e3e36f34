# ============================================================================
# ulfe_shift.sdc  Scan shift mode constraints of the block ulfe
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 40.0

create_clock -name clk_core   -period $shift_period [get_ports clk_core]
create_clock -name clk_sample -period $shift_period [get_ports clk_sample]

set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode opens every clock gate, bypasses the reset synchronizers and
# selects the scan input of every flip-flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive, load and variation
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# clk_sample ports
# ----------------------------------------------------------------------------
set sample [at_mean_arrival clk_sample]
set sample_in  [get_ports {scan_in[0] dfe_data[*] dfe_valid dfe_start rst_sample_n}]
set sample_out [get_ports {scan_out[0]}]

set_input_delay  {*}$sample -max 10.000 $sample_in
set_input_delay  {*}$sample -min  0.000 $sample_in
set_output_delay {*}$sample -max 10.000 $sample_out
set_output_delay {*}$sample -min  0.000 $sample_out

# ----------------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk_core]
set core_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                         scan_en test_mode rst_core_n fft_ready pilot_data[*] pilot_aircraft[*]
                         pilot_last pilot_valid est_ready pkt_in_data[*] pkt_in_last pkt_in_valid
                         pkt_out_ready}]
set core_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                         fft_data[*] fft_aircraft[*] fft_last fft_valid est_data[*] est_aircraft[*]
                         est_last est_valid pkt_in_ready pkt_out_data[*] pkt_out_last pkt_out_valid}]

set_input_delay  {*}$core -max 10.000 $core_in
set_input_delay  {*}$core -min  0.000 $core_in
set_output_delay {*}$core -max 10.000 $core_out
set_output_delay {*}$core -min  0.000 $core_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The resets stay asynchronous in test: they are held released while the
# chains shift. Each keeps a bound of its outside budget plus one quarter
# period, and no removal check.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_core_n rst_sample_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_sample_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_sample and clk_core
# ----------------------------------------------------------------------------
# The tester drives the two clock pins independently and no chain crosses
# between them, so the functional crossings keep a bound of one quarter
# period and no hold check.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_core] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
