# Tunja-RTR top, scan shift mode

source /opt/signoff/sdc.tcl

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# register files
# They have a typical view only, and the kit's slow corner is about 1.5 times slower than
# its typical one. Their late delays and setup checks are scaled by 1.5 at every corner,
# which gives 327 ps from rclk to rdata_out and 75 ps of setup. Early delays keep a 10%
# derate, and hold checks stay at the view's figure.
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.50 -cell_delay $register_files
set_timing_derate -late 1.50 -cell_check $register_files

# Hold the router in shift. Every clock gate is open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# scan chains
# Bit 36 is the pclk chain, bits 0 to 35 are on clk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 3000 [get_ports {scan_in[36]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[36]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[36]}]

# functional ports
# They hold still while the chains shift, and get the scan budget so that no path is left
# unconstrained.
set core_inputs [get_ports {mesh_*_rx_flit* mesh_*_rx_valid mesh_*_tx_credit*
  express_*_rx_flit* express_*_rx_valid express_*_tx_credit* local_in_flit* local_in_valid
  local_out_ready}]
set core_outputs [get_ports {mesh_*_tx_flit* mesh_*_tx_valid mesh_*_rx_credit*
  express_*_tx_flit* express_*_tx_valid express_*_rx_credit* local_out_flit* local_out_valid
  local_in_ready}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 3000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# asynchronous resets
# Each reset pin feeds only two-flop synchronizers, in both domains. Bound its wire to
# one core period and drop the hold check, which has no clock at the pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB handshake between pclk and clk
# The shift clocks are asynchronous as in the functional mode, and every chain stays on
# one clock. The crossings keep the functional bound and lose their hold checks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
