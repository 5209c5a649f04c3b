# Tunja-RTR top, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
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

# Hold the test controls at their functional value. The scan mode has its own SDC.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# mesh links
set_input_delay {*}$core -max 350 [get_ports {mesh_*_rx_flit* mesh_*_rx_valid mesh_*_tx_credit*}]
set_input_delay {*}$core -min 0 [get_ports {mesh_*_rx_flit* mesh_*_rx_valid mesh_*_tx_credit*}]
set_output_delay {*}$core -max 350 [get_ports {mesh_*_tx_flit* mesh_*_tx_valid mesh_*_rx_credit*}]
set_output_delay {*}$core -min 0 [get_ports {mesh_*_tx_flit* mesh_*_tx_valid mesh_*_rx_credit*}]

# express links
set_input_delay {*}$core -max 500 [get_ports {express_*_rx_flit* express_*_rx_valid express_*_tx_credit*}]
set_input_delay {*}$core -min 0 [get_ports {express_*_rx_flit* express_*_rx_valid express_*_tx_credit*}]
set_output_delay {*}$core -max 500 [get_ports {express_*_tx_flit* express_*_tx_valid express_*_rx_credit*}]
set_output_delay {*}$core -min 0 [get_ports {express_*_tx_flit* express_*_tx_valid express_*_rx_credit*}]

# local port
set_input_delay {*}$core -max 400 [get_ports {local_in_flit* local_in_valid local_out_ready}]
set_input_delay {*}$core -min 0 [get_ports {local_in_flit* local_in_valid local_out_ready}]
set_output_delay {*}$core -max 400 [get_ports {local_out_flit* local_out_valid local_in_ready}]
set_output_delay {*}$core -min 0 [get_ports {local_out_flit* local_out_valid local_in_ready}]

# APB
set_input_delay {*}$apb -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan ports, quiet in this mode
# Bit 36 is the pclk chain, bits 0 to 35 are on clk. Bits 0 to 31 come from the tiles
# through a gate on test_mode, which is held at 0 above, so only the top's own chain
# ends (32 to 35) are timed against this budget.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4500 [get_ports {scan_in[36]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb -max 4500 [get_ports {scan_out[36]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[36]}]

# asynchronous resets
# Each reset pin feeds only two-flop synchronizers, in both domains. Bound its wire to
# one core period and drop the hold check, which has no clock at the pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB handshake between pclk and clk
# The toggles cross through two-flop synchronizers, and the address, data and direction
# are held while a toggle crosses. Bound every path between the clocks to one core period,
# so a held bus settles before its synchronized toggle is used, and drop the hold checks,
# which have no common edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
