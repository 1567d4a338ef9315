# Timing view against the routed block at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(COMPARE_CORNER)
set source $::env(COMPARE_SOURCE)
set top $::env(COMPARE_TOP)

# Pins compared, one of each kind
set inputs {m_axi_rdata[0] m_axi_rdata[255] commit_data[0] commit_valid}
set outputs {lookup_resp_data[0] lookup_resp_valid m_axi_wdata[0] m_axi_wvalid}

# Read the cells of this corner and either the routed block or its timing view
foreach vt {L R SL} {
    foreach lib [glob "$platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}VT_${corner}_nldm_{211120,220122,220123}.lib*"] {
        read_liberty $lib
    }
}
if {$source eq "block"} {
    foreach lib $::env(COMPARE_MACRO_LIBS) { read_liberty $lib }
    read_db $::env(COMPARE_ODB)
    read_spef $::env(COMPARE_SPEF)
} else {
    read_liberty $::env(COMPARE_LIB)
    read_verilog $::env(COMPARE_WRAPPER)
    link_design ${top}_view_top
}

# Time both with the same plain boundary
# The clock and the ports are ideal, and the derates of the functional constraints go on the block's own
# cells only, because the view was written with them and carries them in its arcs.
create_clock -name core_clk -period $::env(COMPARE_PERIOD) [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_case_analysis 0 [get_ports scan_en]
set_input_transition 10 [all_inputs]
set_load 5 [all_outputs]
set_input_delay 0 -clock core_clk [get_ports $inputs]
set_output_delay 0 -clock core_clk [get_ports $outputs]
if {$source eq "block"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set sram_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

proc worst_slack {check args} {
    set path [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack {*}$args] 0]
    if {$path eq ""} { return "none" }
    return [format %.1f [get_property $path slack]]
}

# Setup and hold at the inputs, clock to output at the outputs
foreach pin $inputs {
    puts "view_compare: $corner $source setup_slack $pin [worst_slack max -from [get_ports $pin]]"
    puts "view_compare: $corner $source hold_slack $pin [worst_slack min -from [get_ports $pin]]"
}
foreach pin $outputs {
    set max_path [lindex [find_timing_paths -path_delay max -to [get_ports $pin] -group_path_count 1] 0]
    set min_path [lindex [find_timing_paths -path_delay min -to [get_ports $pin] -group_path_count 1] 0]
    puts [format "view_compare: %s %s clock_to_output_max %s %.1f" $corner $source $pin [get_property $max_path arrival]]
    puts [format "view_compare: %s %s clock_to_output_min %s %.1f" $corner $source $pin [get_property $min_path arrival]]
}

# Clock insertion at the registers, and the view's clock tree paths at a 10 ps clock slew
if {$source eq "block"} {
    set early {}
    set late {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set arrival [get_property $pin arrival_min_rise]
        if {[string is double -strict $arrival]} { lappend early $arrival }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { lappend late $arrival }
    }
    puts [format "view_compare: %s block insertion_min core_clk %.1f" $corner [lindex [lsort -real $early] 0]]
    puts [format "view_compare: %s block insertion_max core_clk %.1f" $corner [lindex [lsort -real $late] end]]
} else {
    set file [open $::env(COMPARE_LIB)]
    set text [read $file]
    close $file
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"}]
        if {![regexp $pattern $text -> template values]} {
            puts "view_compare: FAIL no ${kind}_clock_tree_path on the clock pin of the view"
            exit 1
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"}]
        regexp $pattern $text -> slews
        set position [lsearch -exact [split $slews ,] 10]
        puts [format "view_compare: %s view insertion_%s core_clk %.1f" $corner $kind [lindex [split $values ,] $position]]
    }
}
