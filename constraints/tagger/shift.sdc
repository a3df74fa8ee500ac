source /opt/signoff/sdc.tcl

set core_period 10000
set reg_period 10000

# CLOCKS
# Both clocks shift at 100 MHz.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# SCAN ENABLE
# Held at 1: this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_load 4 [all_outputs]
set_load 4 [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The engines' SRAMs have only a typical view: 10% on top of the 5% OCV, as in the engine's own SDC, where the flat netlist brings them in.
foreach master {fakeregfile_64x64 fakeram7_128x64} {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set_timing_derate -early 0.85 -cell_delay $cells
    set_timing_derate -late 1.15 -cell_delay $cells
  }
}

# CORE INTERFACES
set core [at_mean_arrival clk]

set core_in [get_ports {trk0_valid trk0_data[*] trk1_valid trk1_data[*] jet_valid jet_data[*] tag_ready \
  scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_out [get_ports {trk0_ready trk1_ready jet_ready tag_valid tag_data[*] \
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# REGISTER INTERFACE
set register [at_mean_arrival reg_clk]

set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[4]}]
set register_out [get_ports {reg_ack reg_rdata[*] scan_out[4]}]
set_input_delay {*}$register -max 4000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 4000 $register_out
set_output_delay {*}$register -min 0 $register_out

# RESETS
set resets [get_ports {rst_n reg_rst_n}]

# Both reset pins are asynchronous. Each feeds its synchronizer and also clears the port
# handshakes directly. A reset is held low for at least 40 ns, so one register-clock period
# bounds these paths with room to spare, and keeps them timed without a clock.
set_max_delay $reg_period -from $resets -ignore_clock_latency

# The reset pins can change at any time, so their hold is not timed.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# The register bridge is the only crossing, and its levels pass through two-flop
# synchronizers. One period bounds every crossing wire.
set_max_delay $core_period -from [get_clocks clk] -to [get_clocks reg_clk] -ignore_clock_latency
# The same bound from the register side to the core side.
set_max_delay $core_period -from [get_clocks reg_clk] -to [get_clocks clk] -ignore_clock_latency

# Hold between the two clocks has no meaning, since their edges have no fixed relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The same from the register side to the core side.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
