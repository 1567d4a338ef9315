# Synthesis of l2p_engine

# Settings from the make include
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, cell libraries first so that they set the units
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Bar flops without a scan twin, latches, and cells that crowd the pins
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the text under its own name and polarity, as the register check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, with the SRAM macros as cells of their Liberty views
set rtl_options {}
foreach folder $::env(SYNTH_INCLUDE) { lappend rtl_options -include $folder }
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL)
link_design

# Turn register enables into the kit's clock gate; the scan step ties their test enable to scan_en
# Sets of fewer than 32 bits keep their multiplexers, to hold the number of gates that the clock tree
# must balance to the wide registers (payloads, queues, buffers).
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 32

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort high -stages [file join $out_dir stages]

# Write the netlist and reports
report_results > [file join $out_dir results.txt]
report_estimate > [file join $out_dir estimate.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_cell_usage -flat > [file join $out_dir cells_flat.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]
write_register_record [file join $out_dir registers.tsv]
write_netlist [file join $out_dir $top.v]
puts "synth: wrote [file join $out_dir $top.v]"
