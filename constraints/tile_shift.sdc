# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it is derated by 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
# Shift mode holds the scan enable high: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" phy_*]
set_load 10 [get_ports -filter "direction == output" {xb_* cfg_* scan_out*}]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Phy side, 60 ps inside the cluster's 380 for its port buffer and wire
set phy_in [get_ports -filter "direction == input" phy_*]
set phy_out [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$outside -max 440 $phy_in
set_input_delay {*}$outside -min 0 $phy_in
set_output_delay {*}$outside -max 440 $phy_out
set_output_delay {*}$outside -min 0 $phy_out

# Crossbar data, 60 ps inside the cluster's 500
set data_in [get_ports -filter "direction == input" {xb_rx_* xb_tx_*}]
set data_out [get_ports -filter "direction == output" {xb_rx_* xb_tx_*}]
set_input_delay {*}$outside -max 560 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 560 $data_out
set_output_delay {*}$outside -min 0 $data_out

# Connection, chain, reset, tick and scan, which meet registers in the north channel or a neighbour
set near_in [get_ports -filter "direction == input" {xb_con_* cfg_* rst_n tmr_tick scan_in*}]
set near_out [get_ports -filter "direction == output" {xb_con_* cfg_* scan_out*}]
set_input_delay {*}$outside -max 600 $near_in
set_input_delay {*}$outside -min 0 $near_in
set_output_delay {*}$outside -max 600 $near_out
set_output_delay {*}$outside -min 0 $near_out
