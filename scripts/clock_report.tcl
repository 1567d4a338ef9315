# Clock insertion delay and skew of the routed design

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(REPORT_CORNER)

# Read the technology, the cells and the SRAM macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach lib [glob "$platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}VT_${corner}_nldm_{211120,220122,220123}.lib*"] {
        read_liberty $lib
    }
}
foreach lef $::env(REPORT_MACRO_LEFS) { read_lef $lef }
foreach lib $::env(REPORT_MACRO_LIBS) { read_liberty $lib }
read_def $::env(REPORT_DEF)

# Time the built tree from the routed wires
set ::clock_tree_built 1
read_sdc constraints/l2p_engine_func.sdc
source $platform/setRC.tcl
if {$::env(REPORT_PARASITICS) eq "extracted"} {
    # Load the extracted wires into the timer through a SPEF, which extraction alone does not do
    source flow/cut_rc.tcl
    set_cut_resistance $platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(REPORT_SPEF)
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

# Collect the clock arrival at every register and SRAM clock pin of core_clk
set sink_pins [all_registers -clock core_clk -clock_pins]
set macro_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} { lappend macro_pins $pin }
    }
}
set sinks 0
set macro_sinks 0
set lowest ""
set highest ""
foreach pin [concat $sink_pins $macro_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { continue }
    incr sinks
    if {[lsearch -exact $macro_pins $pin] >= 0} { incr macro_sinks }
    if {$lowest eq "" || $arrival < $lowest} { set lowest $arrival; set lowest_pin [get_full_name $pin] }
    if {$highest eq "" || $arrival > $highest} { set highest $arrival; set highest_pin [get_full_name $pin] }
    set kind [expr {[lsearch -exact $macro_pins $pin] >= 0 ? "sram" : "register"}]
    if {![info exists kind_low($kind)] || $arrival < $kind_low($kind)} { set kind_low($kind) $arrival }
    if {![info exists kind_high($kind)] || $arrival > $kind_high($kind)} { set kind_high($kind) $arrival }
}
foreach kind [lsort [array names kind_low]] {
    puts [format "clock_report: %s clock pins from %.1f to %.1f ps" $kind $kind_low($kind) $kind_high($kind)]
}
if {$sinks == 0 || $macro_sinks == 0} {
    puts "clock_report: FAIL found $sinks core_clk sinks, $macro_sinks of them SRAM clock pins"
    exit 1
}

# Judge against the limits of the specification
set insertion_limit 350.0
set skew_limit 80.0
set skew [expr {$highest - $lowest}]
puts [format "clock_report: %d core_clk sinks, %d of them SRAM clock pins, at %s" $sinks $macro_sinks $corner]
puts [format "clock_report: earliest %.1f ps at %s" $lowest $lowest_pin]
puts [format "clock_report: latest %.1f ps at %s" $highest $highest_pin]
puts [format "clock_report: insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $highest $insertion_limit $skew $skew_limit]
if {$highest > $insertion_limit || $skew > $skew_limit} {
    puts "clock_report: FAIL"
    exit 1
}
puts "clock_report: PASS"
