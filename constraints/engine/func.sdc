set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# CLOCK
set period 889
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Functional use: the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have a typical view only, so they take 10 % on top of the 5 %.
set srams [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early 0.85 -cell_delay $srams
set_timing_derate -late 1.15 -cell_delay $srams

# PORT BUDGETS
# Every engine port is registered on both sides. The top's channel register and its wire
# take 60 % of the period and the engine 40 %.
set outside [at_mean_arrival clk]
set top_share [expr {round(0.6 * $period)}]

# broadcast
set_input_delay -max $top_share {*}$outside [get_ports {bc0_valid bc0_data[*] bc1_valid bc1_data[*]}]
set_input_delay -min 0 {*}$outside [get_ports {bc0_valid bc0_data[*] bc1_valid bc1_data[*]}]
set_output_delay -max $top_share {*}$outside [get_ports {page_release[*]}]
set_output_delay -min 0 {*}$outside [get_ports {page_release[*]}]

# jets
set_input_delay -max $top_share {*}$outside [get_ports {jet_valid jet_data[*]}]
set_input_delay -min 0 {*}$outside [get_ports {jet_valid jet_data[*]}]
set_output_delay -max $top_share {*}$outside [get_ports jet_credit]
set_output_delay -min 0 {*}$outside [get_ports jet_credit]

# results
set_output_delay -max $top_share {*}$outside [get_ports {score_valid score_data[*]}]
set_output_delay -min 0 {*}$outside [get_ports {score_valid score_data[*]}]
set_input_delay -max $top_share {*}$outside [get_ports score_credit]
set_input_delay -min 0 {*}$outside [get_ports score_credit]

# configuration
set_input_delay -max $top_share {*}$outside [get_ports {cfg_valid cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay -min 0 {*}$outside [get_ports {cfg_valid cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay -max $top_share {*}$outside [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay -min 0 {*}$outside [get_ports {cfg_ack cfg_rdata[*]}]

# reset and sector
set_input_delay -max $top_share {*}$outside [get_ports {rst_n sector_id[*]}]
set_input_delay -min 0 {*}$outside [get_ports {rst_n sector_id[*]}]

# scan
set_input_delay -max $top_share {*}$outside [get_ports {scan_in[*]}]
set_input_delay -min 0 {*}$outside [get_ports {scan_in[*]}]
# The lockup latch at the end of each chain passes the last flop's data half a period after
# the clock edge, on the falling edge's tree, so a scan output leaves at about 590 ps. Outside,
# it reaches the next engine's scan input or a scan flop of the top, whose input buffer and
# setup take about 100 ps, so the outside share of a scan output is 250 ps.
set_output_delay -max 250 {*}$outside [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$outside [get_ports {scan_out[*]}]
