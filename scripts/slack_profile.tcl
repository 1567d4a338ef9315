# Setup slack profile of a routed or placed design at one corner and mode
#
# Reads a database (PROFILE_ODB) with extracted wires (PROFILE_SPEF), or a DEF (PROFILE_DEF) with wires
# estimated from placement, and the constraints of one mode (PROFILE_MODE: func, func_3200 or shift).
# Prints the worst slack and total negative slack, the failing endpoints grouped by unit and by the
# kinds of their start and end (port, SRAM pin, register), the worst path of each port group, and a
# histogram of endpoint slack. Every line it prints starts with "slack_profile:".

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PROFILE_CORNER)
set mode $::env(PROFILE_MODE)
set limit [expr {[info exists ::env(PROFILE_RANGE)] ? $::env(PROFILE_RANGE) : 200.0}]

foreach vt {L R SL} {
    foreach lib [glob "$platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}VT_${corner}_nldm_{211120,220122,220123}.lib*"] {
        read_liberty $lib
    }
}
foreach lib $::env(PROFILE_MACRO_LIBS) { read_liberty $lib }
if {[info exists ::env(PROFILE_ODB)]} {
    read_db $::env(PROFILE_ODB)
    set ::clock_tree_built 1
    read_sdc constraints/l2p_engine_${mode}.sdc
    read_spef $::env(PROFILE_SPEF)
    set source "[file tail $::env(PROFILE_ODB)] with extracted wires"
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach lef $::env(PROFILE_MACRO_LEFS) { read_lef $lef }
    read_def $::env(PROFILE_DEF)
    if {[info exists ::env(PROFILE_CLOCKS)] && $::env(PROFILE_CLOCKS) eq "propagated"} {
        set ::clock_tree_built 1
    }
    read_sdc constraints/l2p_engine_${mode}.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set source "[file tail $::env(PROFILE_DEF)] with placement wires"
}

puts "slack_profile: mode $mode, corner $corner, $source"

# Unit of a pin: the top instance name before the first hierarchy separator, or "port"
proc pin_unit {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return port }
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    set dot [string first . $inst]
    if {$dot < 0} { return top }
    return [string range $inst 0 [expr {$dot - 1}]]
}

# Kind of a path's start or end: a port, an SRAM pin or a register
proc pin_kind {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return port }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[string match fake* $master]} { return sram }
    return reg
}

# Port group of a port name
proc port_group {name} {
    foreach prefix {m_axi_ commit_ lookup_ relocation_ ring_ scan_} {
        if {[string match ${prefix}* $name]} { return [string trimright $prefix _] }
    }
    return other
}

# The worst path of the mode, which must exist
set worst_paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst_paths] == 0} {
    puts "slack_profile: FAIL no setup path found"
    exit 1
}
set worst_path [lindex $worst_paths 0]
puts [format "slack_profile: worst slack %.1f ps, %s -> %s" [get_property $worst_path slack] \
    [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]

# Every endpoint with slack under the range, one path each; the total negative slack sums their slack
set paths [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set tns 0.0
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} { set tns [expr {$tns + $slack}] }
}
puts [format "slack_profile: total negative slack %.1f ps" $tns]
set failing 0
array set by_unit {}
array set by_kind {}
array set by_port {}
array set nearest_kind {}
array set worst_unit {}
array set worst_kind {}
array set port_worst {}
array set port_path {}
set bins {}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_kind [pin_kind $start]
    set end_kind [pin_kind $end]
    set bin [expr {int(floor($slack / 25.0)) * 25}]
    dict incr bins $bin
    foreach pair [list [list $start_kind $start] [list $end_kind $end]] {
        lassign $pair kind pin
        if {$kind ne "port"} { continue }
        set group "[port_group [get_full_name $pin]] [expr {$pin eq $start ? {input} : {output}}]"
        if {![info exists port_worst($group)] || $slack < $port_worst($group)} {
            set port_worst($group) $slack
            set port_path($group) "[get_full_name $start] -> [get_full_name $end]"
        }
    }
    set kind "$start_kind -> $end_kind"
    if {![info exists nearest_kind($kind)] || $slack < $nearest_kind($kind)} { set nearest_kind($kind) $slack }
    if {$slack >= 0} { continue }
    incr failing
    set unit [pin_unit $end]
    if {$unit eq "port"} { set unit [pin_unit $start] }
    incr by_unit($unit)
    if {![info exists worst_unit($unit)] || $slack < $worst_unit($unit)} { set worst_unit($unit) $slack }
    set kind "$start_kind -> $end_kind"
    if {$start_kind eq "port"} { incr by_port([port_group [get_full_name $start]]) }
    if {$end_kind eq "port"} { incr by_port([port_group [get_full_name $end]]) }
    incr by_kind($kind)
    if {![info exists worst_kind($kind)] || $slack < $worst_kind($kind)} { set worst_kind($kind) $slack }
}
puts "slack_profile: failing endpoints $failing"
foreach unit [lsort [array names by_unit]] {
    puts [format "slack_profile: unit %-22s %6d failing, worst %7.1f ps" $unit $by_unit($unit) $worst_unit($unit)]
}
foreach kind [lsort [array names by_kind]] {
    puts [format "slack_profile: kind %-22s %6d failing, worst %7.1f ps" $kind $by_kind($kind) $worst_kind($kind)]
}
foreach kind [lsort [array names nearest_kind]] {
    puts [format "slack_profile: worst of kind %-22s %7.1f ps" $kind $nearest_kind($kind)]
}
foreach group [lsort [array names by_port]] {
    puts [format "slack_profile: failing through %-14s ports %6d" $group $by_port($group)]
}
foreach group [lsort [array names port_worst]] {
    puts [format "slack_profile: port %-22s worst %7.1f ps  %s" $group $port_worst($group) $port_path($group)]
}
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "slack_profile: histogram %6d to %6d ps %6d endpoints" $bin [expr {$bin + 25}] [dict get $bins $bin]]
}
puts "slack_profile: [llength $paths] endpoints under $limit ps; a port group with none there is not listed"

# The worst paths in full
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 -fields {fanout capacitance}
