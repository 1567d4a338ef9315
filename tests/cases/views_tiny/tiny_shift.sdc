# Shift-mode constraints of the small test block, in ps, for the view check; written by hand
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {d[0]}]
set_input_delay 500.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {d[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {d[1]}]
set_input_delay 500.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {d[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {q}]
set_output_delay 500.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {q}]
