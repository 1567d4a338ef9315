# Buckthorn-L2P constraints shared by the modes

# Clocks
# Times are in ps and loads in fF, the units of the ASAP7 libraries. The mode file sets core_period,
# and scan_enable for the sign-off modes, before it sources this file.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
if {[info exists scan_enable]} {
    # Hold scan_en at the mode's value. With 0 every scan flop takes its functional data and every clock
    # gate follows its own enable, and with 1 the chains shift and every clock gate is open.
    set_case_analysis $scan_enable [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get twice the margin of the cells.
set sram_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# AXI4 manager, north edge
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core_reference -max 680 $axi_inputs
set_input_delay {*}$core_reference -min 0 $axi_inputs
set_output_delay {*}$core_reference -max 680 $axi_outputs
set_output_delay {*}$core_reference -min 0 $axi_outputs

# Commit and lookup ports, east edge
set host_inputs [get_ports {commit_* lookup_*} -filter "direction == input"]
set host_outputs [get_ports {commit_* lookup_*} -filter "direction == output"]
set_input_delay {*}$core_reference -max 500 $host_inputs
set_input_delay {*}$core_reference -min 0 $host_inputs
set_output_delay {*}$core_reference -max 500 $host_outputs
set_output_delay {*}$core_reference -min 0 $host_outputs

# Relocation port, south edge
set relocation_inputs [get_ports relocation_* -filter "direction == input"]
set relocation_outputs [get_ports relocation_* -filter "direction == output"]
set_input_delay {*}$core_reference -max 560 $relocation_inputs
set_input_delay {*}$core_reference -min 0 $relocation_inputs
set_output_delay {*}$core_reference -max 560 $relocation_outputs
set_output_delay {*}$core_reference -min 0 $relocation_outputs

# Register ring, west edge
set_input_delay {*}$ring_reference -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_*]

# Scan ports, west edge, at half the period of the chain's clock
set core_scan_half [expr {$core_period / 2.0}]
set ring_scan_half 5000
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max $core_scan_half $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max $core_scan_half $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$ring_reference -max $ring_scan_half [get_ports {scan_in[7]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_reference -max $ring_scan_half [get_ports {scan_out[7]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_reference -max $core_scan_half [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$ring_reference -max $ring_scan_half -add_delay [get_ports scan_en]
set_input_delay {*}$ring_reference -min 0 -add_delay [get_ports scan_en]

# Clock-domain crossings
# Core and ring clocks are asynchronous. Every path between them passes a synchronizer or the Gray-coded
# FIFO, so its data delay is bounded and hold does not apply. The bound is 1,070 ps in every mode of both
# speed grades: one functional core period of the LPDDR4X-3733 grade, within the 1.25 ns crossing bound
# of the 3200 grade as well. It is a literal, not core_period, which is 10 ns in shift.
set_max_delay 1070 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The same bound holds from the ring side into the core.
set_max_delay 1070 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Asynchronous resets
# The reset inputs get a zero delay on the clock of their domain, so that every input has one.
set_input_delay {*}$core_reference 0 [get_ports {core_rst_n axi_rst_n}]
set_input_delay {*}$ring_reference 0 [get_ports ring_rst_n]
# The reset inputs assert asynchronously and are released through synchronizers in each domain,
# so their delay is bounded to the same 1,070 ps as the crossings and hold does not apply.
set_max_delay 1070 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n ring_rst_n}]
