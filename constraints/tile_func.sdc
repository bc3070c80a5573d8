# GRADE
# A speed grade sets the period and the port budgets, in ps, as environment variables from its
# settings and its sign-off modes. The defaults are those of the 1.0 GHz grade.
set clk_period 1000
set phy_budget 440
set data_budget 560
set near_budget 600
foreach {name var} {CLK_PERIOD clk_period PHY_BUDGET phy_budget DATA_BUDGET data_budget NEAR_BUDGET near_budget} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $var $::env($name)
    }
}

# Inputs that the cluster's hold buffers delay may take a longer budget than their class.
set phy_in_budget $phy_budget
set beat_budget $data_budget
foreach {name var} {PHY_IN_BUDGET phy_in_budget BEAT_BUDGET beat_budget} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $var $::env($name)
    }
}

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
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
# Functional mode holds the scan enable low: flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" phy_*]
set_load 10 [get_ports -filter "direction == output" {xb_* cfg_* scan_out*}]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Phy side, at the 1.0 GHz grade 60 ps inside the cluster's 380 for its port buffer and wire
set phy_in [get_ports -filter "direction == input" phy_*]
set phy_out [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$outside -max $phy_in_budget $phy_in
set_input_delay {*}$outside -min 0 $phy_in
set_output_delay {*}$outside -max $phy_budget $phy_out
set_output_delay {*}$outside -min 0 $phy_out

# Crossbar data, at the 1.0 GHz grade 60 ps inside the cluster's 500
set handshake_in [get_ports {xb_rx_ready xb_tx_valid}]
set beat_in [get_ports {xb_tx_data* xb_tx_sof xb_tx_eof xb_tx_dwords* xb_tx_err}]
set data_out [get_ports -filter "direction == output" {xb_rx_* xb_tx_*}]
set_input_delay {*}$outside -max $data_budget $handshake_in
set_input_delay {*}$outside -min 0 $handshake_in
set_input_delay {*}$outside -max $beat_budget $beat_in
set_input_delay {*}$outside -min 0 $beat_in
set_output_delay {*}$outside -max $data_budget $data_out
set_output_delay {*}$outside -min 0 $data_out

# Connection, chain, reset, tick and scan, which meet registers in the north channel or a neighbour
set near_in [get_ports -filter "direction == input" {xb_con_* cfg_* rst_n tmr_tick scan_in*}]
set near_out [get_ports -filter "direction == output" {xb_con_* cfg_* scan_out*}]
set_input_delay {*}$outside -max $near_budget $near_in
set_input_delay {*}$outside -min 0 $near_in
set_output_delay {*}$outside -max $near_budget $near_out
set_output_delay {*}$outside -min 0 $near_out
