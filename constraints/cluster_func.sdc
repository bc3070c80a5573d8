# GRADE
# A speed grade sets the period of clk, in ps, as an environment variable from its settings and
# its sign-off modes. The default is that of the 1.0 GHz grade. The port budgets are the
# outside's wire and logic, and don't follow it.
set clk_period 1000
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
    set clk_period $::env(CLK_PERIOD)
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tmr_clk -period 10000 [get_ports tmr_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk tmr_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk tmr_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they are derated by 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
# Functional mode holds the scan enable low: flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" phy_*]
set_load 10 [get_ports -filter "direction == output" {xb_* scan_out*}]

# TIMER CROSSING
# The 1 us level crosses from tmr_clk into clk through a two-flop synchronizer. The bound keeps
# the wire to the first stage short, and hold has no meaning between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tmr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tmr_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and tmr_rst_n may change at any time and reach only their synchronizers. They are
# bounded to 1 ns to keep those wires short, and get no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n tmr_rst_n}]
set_false_path -hold -from [get_ports {rst_n tmr_rst_n}]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Phy side, whose phy abuts the south edge
set phy_in [get_ports -filter "direction == input" phy_*]
set phy_out [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$outside -max 380 $phy_in
set_input_delay {*}$outside -min 0 $phy_in
set_output_delay {*}$outside -max 380 $phy_out
set_output_delay {*}$outside -min 0 $phy_out

# Crossbar side and scan, a channel away
# Chains 0 to 32 shift on clk. Chain 33 holds the timer-domain flops, so its ports are timed on
# tmr_clk.
set scan_in_clk {}
set scan_out_clk {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend scan_in_clk "scan_in\[$chain\]"
    lappend scan_out_clk "scan_out\[$chain\]"
}
set far_in [concat [get_ports -filter "direction == input" xb_*] [get_ports $scan_in_clk]]
set far_out [concat [get_ports -filter "direction == output" xb_*] [get_ports $scan_out_clk]]
set_input_delay {*}$outside -max 500 $far_in
set_input_delay {*}$outside -min 0 $far_in
set_output_delay {*}$outside -max 500 $far_out
set_output_delay {*}$outside -min 0 $far_out

set timer_outside [at_mean_arrival tmr_clk]
set_input_delay {*}$timer_outside -max 500 [get_ports {scan_in[33]}]
set_input_delay {*}$timer_outside -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$timer_outside -max 500 [get_ports {scan_out[33]}]
set_output_delay {*}$timer_outside -min 0 [get_ports {scan_out[33]}]
