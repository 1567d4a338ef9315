# Repair buffers of the routed design by what they drive

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells and the SRAM macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(REPORT_MACRO_LEFS) { read_lef $lef }
read_def $::env(REPORT_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Name the cells that the layout steps added on signal nets
# Synthesis names its cells after registers or with a leading underscore, and the clock tree's
# buffers start with clkbuf, so every other buffer or inverter came from a repair.
proc repair_kind {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    foreach {prefix kind} {hold hold rebuffer timing split timing input port output port load_slew slew
                           wire slew max_ slew remap timing clone timing} {
        if {[string match ${prefix}* $name]} { return $kind }
    }
    return ""
}

set repair {}
foreach inst [$block getInsts] {
    set kind [repair_kind $inst]
    if {$kind ne ""} { dict set repair [$inst getName] $kind }
}
puts "buffer_report: [dict size $repair] repair buffers and inverters in [file tail $::env(REPORT_DEF)]"

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Follow a buffer forward through other repair cells to the pins that it finally drives
proc final_sinks {inst} {
    global repair
    set sinks {}
    set queue [list $inst]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set net [output_net $current]
        if {$net eq "NULL"} { continue }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set load [$iterm getInst]
            if {[dict exists $repair [$load getName]]} {
                if {[lsearch -exact $seen [$load getName]] < 0} {
                    lappend seen [$load getName]
                    lappend queue $load
                }
            } else {
                lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] { lappend sinks [$bterm getName] }
    }
    return $sinks
}

# Follow a buffer back through other repair cells to the pin that drives the chain
proc root_driver {inst} {
    global repair
    set current $inst
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [input_net $current]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $net] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        if {![dict exists $repair [$source getName]]} {
            return [list "[$source getName]/[[$driver getMTerm] getName]" $net]
        }
        set current $source
    }
    return ""
}

# Count the loads of a root net, through the repair cells on it
proc root_fanout {net} {
    global repair
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        if {[dict exists $repair [$load getName]]} {
            incr count [llength [final_sinks $load]]
        } else {
            incr count
        }
    }
    return $count
}

# Sort each buffer into the first class that fits
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set die [$block getDieArea]
set north_band [expr {[$die yMax] - 20.0 * $dbu}]

proc classify {inst} {
    global macros north_band
    set sinks [final_sinks $inst]
    set root [root_driver $inst]
    set driver [lindex $root 0]
    set scan [expr {[llength $sinks] > 0}]
    foreach sink $sinks {
        if {![string match */SI $sink] && ![string match scan_out* $sink]} { set scan 0 }
    }
    if {$scan} { return "scan chain links" }
    foreach sink $sinks {
        if {[lsearch -exact $macros [lindex [split $sink /] 0]] >= 0} { return "SRAM inputs" }
    }
    if {[lsearch -exact $macros [lindex [split $driver /] 0]] >= 0} { return "SRAM outputs to the pipeline" }
    if {[string match m_axi_* $driver]} { return "AXI input ports" }
    foreach pin [concat $sinks [list $driver]] {
        if {[string match m_axi_* $pin] || [string match u_axi_manager.* $pin]} { return "AXI port band" }
    }
    if {[lindex [$inst getLocation] 1] > $north_band} { return "AXI port band" }
    foreach pin [concat $sinks [list $driver]] {
        if {[regexp {^(commit|lookup|relocation|ring|scan)_} $pin]} { return "other ports" }
    }
    if {[llength $root] == 2 && [root_fanout [lindex $root 1]] > 16} { return "fanout over 16" }
    return "other logic"
}

set counts {}
dict for {name kind} $repair {
    set class [classify [$block findInst $name]]
    dict incr counts "$kind|$class"
}

# Print the table
puts [format "buffer_report: %-8s %-30s %6s" kind class count]
foreach key [lsort [dict keys $counts]] {
    lassign [split $key |] kind class
    puts [format "buffer_report: %-8s %-30s %6d" $kind $class [dict get $counts $key]]
}
