# ============================================================================
# ulfe_func.sdc  Functional mode constraints of the block ulfe
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period   8.695
set sample_period 32.55

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]

# Setup uncertainty is 3% of each period, rounded up to the picosecond
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.977 [get_clocks clk_sample]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the test controls inactive: clock gates follow
# their enables, resets pass their synchronizers and scan muxes take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# clk_sample interfaces
# ----------------------------------------------------------------------------
set sample [at_mean_arrival clk_sample]

# Samples from the front end
set dfe_in [get_ports {dfe_data[*] dfe_valid dfe_start}]
set_input_delay {*}$sample -max 13.000 $dfe_in
set_input_delay {*}$sample -min  0.000 $dfe_in

# Scan chain 0
set_input_delay  {*}$sample -max 8.138 [get_ports {scan_in[0]}]
set_input_delay  {*}$sample -min 0.000 [get_ports {scan_in[0]}]
set_output_delay {*}$sample -max 8.138 [get_ports {scan_out[0]}]
set_output_delay {*}$sample -min 0.000 [get_ports {scan_out[0]}]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk_core]

# Samples to the FFT
set fft_out [get_ports {fft_data[*] fft_aircraft[*] fft_last fft_valid}]
set_output_delay {*}$core -max 3.500 $fft_out
set_output_delay {*}$core -min 0.000 $fft_out
set_input_delay  {*}$core -max 3.500 [get_ports fft_ready]
set_input_delay  {*}$core -min 0.000 [get_ports fft_ready]

# Pilot bins from the FFT
set pilot_in [get_ports {pilot_data[*] pilot_aircraft[*] pilot_last pilot_valid}]
set_input_delay {*}$core -max 3.500 $pilot_in
set_input_delay {*}$core -min 0.000 $pilot_in

# Channel estimates to the equalizer
set est_out [get_ports {est_data[*] est_aircraft[*] est_last est_valid}]
set_output_delay {*}$core -max 4.300 $est_out
set_output_delay {*}$core -min 0.000 $est_out
set_input_delay  {*}$core -max 4.300 [get_ports est_ready]
set_input_delay  {*}$core -min 0.000 [get_ports est_ready]

# Packets
set pkt_in  [get_ports {pkt_in_data[*] pkt_in_last pkt_in_valid pkt_out_ready}]
set pkt_out [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_last pkt_out_valid}]
set_input_delay  {*}$core -max 4.800 $pkt_in
set_input_delay  {*}$core -min 0.000 $pkt_in
set_output_delay {*}$core -max 4.800 $pkt_out
set_output_delay {*}$core -min 0.000 $pkt_out

# Scan chains 1 to 7 and the test controls
set test_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set_input_delay  {*}$core -max 2.174 $test_in
set_input_delay  {*}$core -min 0.000 $test_in
set test_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 2.174 $test_out
set_output_delay {*}$core -min 0.000 $test_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay  {*}$core   -max 2.174 [get_ports rst_core_n]
set_input_delay  {*}$core   -min 0.000 [get_ports rst_core_n]
set_input_delay  {*}$sample -max 8.138 [get_ports rst_sample_n]
set_input_delay  {*}$sample -min 0.000 [get_ports rst_sample_n]

# Both resets are asserted asynchronously and released through a two-stage
# synchronizer in every domain they reach. Each keeps only a bound of its
# outside budget plus one core period, and no removal check.
set_max_delay -ignore_clock_latency 10.869 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 16.833 -from [get_ports rst_sample_n]
set_false_path -hold -from [get_ports {rst_core_n rst_sample_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_sample and clk_core
# ----------------------------------------------------------------------------
# The clocks are asynchronous. The ingress FIFO passes Gray-coded pointers
# through two-stage synchronizers, so each crossing is bounded to one core
# period, which keeps pointer bits within one capture edge, and gets no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
