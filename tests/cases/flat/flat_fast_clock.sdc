# CLOCKS
create_clock -name clk -period 50 [get_ports clk]   ;# shorter than any path of the case
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk din en}]
set_load 4 [get_ports {dout tap}]
set_input_delay -clock clk -max 300 [get_ports {din en}]
set_input_delay -clock clk -min 100 [get_ports {din en}]
set_output_delay -clock clk -max 300 [get_ports {dout tap}]
set_output_delay -clock clk -min 0 [get_ports {dout tap}]
