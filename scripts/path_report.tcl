# Worst paths of the routed design at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(REPORT_CORNER)
set check $::env(REPORT_CHECK)
set count 10

# Read the cells of this corner, the routed database and its extracted wires
foreach vt {L R SL} {
    foreach lib [glob "$platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}VT_${corner}_nldm_{211120,220122,220123}.lib*"] {
        read_liberty $lib
    }
}
foreach lib $::env(REPORT_MACRO_LIBS) { read_liberty $lib }
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc constraints/l2p_engine_$::env(REPORT_MODE).sdc
read_spef $::env(REPORT_SPEF)

# Say what each path passes
proc path_marks {path} {
    set marks {}
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[string match *u_macro/* $name]} { dict set marks sram 1 }
        if {[string match m_axi_* $name] || [string match u_axi_manager.* $name]} { dict set marks axi 1 }
        if {[string match *g_bank*u_macro/rd_out* $name]} { dict set marks bank_select 1 }
    }
    return [join [dict keys $marks] ,]
}

set kind [expr {$check eq "max" ? "setup" : "hold"}]
puts "path_report: $count worst $kind paths, $::env(REPORT_MODE) mode at $corner"
set rank 0
foreach path [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    incr rank
    if {$rank > $count} { break }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set marks [path_marks $path]
    if {$marks eq ""} { set marks "-" }
    puts [format "path_report: %2d %7.1f %s -> %s (%s)" $rank [get_property $path slack] $start $end $marks]
}
if {$rank == 0} {
    puts "path_report: FAIL no $kind path found"
    exit 1
}
