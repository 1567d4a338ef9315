# Earlier clock for the AXI read-data registers

# Each clock gate of the read channel's data registers takes its clock from the input of the leaf buffer
# that fed it, one stage nearer the root, so that the inputs need less hold padding at a zero minimum
# input delay, and each read-data input gets one hold cell behind its port. The handshake inputs keep
# their clocks, since their setup is among the tightest paths.
set taps_block [ord::get_db_block]
set taps_ports {m_axi_rdata* m_axi_rid* m_axi_rresp*}
set ::taps_depth 4
set ::taps_per_net 4
set taps_added {}

proc taps_is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}
}

# Registers whose data pin a port reaches through at most taps_depth cells
proc taps_registers {bterm} {
    set found {}
    set nets [list [$bterm getNet] 0]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net depth]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[taps_is_register $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
                continue
            }
            if {$depth >= $::taps_depth} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] [expr {$depth + 1}] }
            }
        }
    }
    return [dict values $found]
}

# Clock gate that a register's clock passes, through clock buffers only; empty if none
proc taps_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind what
        if {$kind ne "pin"} { return "" }
        set driver [$what getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc taps_arrival {pin_name} {
    get_property [sta::find_pin $pin_name] arrival_max_rise
}

# Collect the read-data registers and their clock gates
set taps_gates {}
set taps_ungated 0
set taps_count 0
foreach bterm [$taps_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT"} continue
    set match 0
    foreach pattern $taps_ports { if {[string match $pattern $name]} { set match 1 } }
    if {!$match} continue
    foreach register [taps_registers $bterm] {
        incr taps_count
        set gate [taps_gate $register]
        if {$gate eq ""} {
            incr taps_ungated
            continue
        }
        dict lappend taps_gates [$gate getName] [$register getName]
    }
}
puts "axi_taps: $taps_count register inputs reached from the read channel's data ports, $taps_ungated of them ungated"

# Move each gate's clock input one level nearer the root
foreach gate_name [dict keys $taps_gates] {
    set gate [$taps_block findInst $gate_name]
    set registers [lsort -unique [dict get $taps_gates $gate_name]]
    set clock_pin [$gate findITerm CLK]
    set leaf_net [$clock_pin getNet]
    lassign [driver_of $leaf_net] kind what
    if {$kind ne "pin" || [[$what getInst] findITerm A] eq "NULL"} {
        puts "axi_taps: $gate_name is fed from [$leaf_net getName], which no buffer drives; left alone"
        continue
    }
    set leaf_buffer [$what getInst]
    set parent_net [[$leaf_buffer findITerm A] getNet]

    # Keep the upper levels of the tree as built: a clock gate with its wire on a net above the leaf
    # buffers slowed every leaf below it by 10 to 20 ps at SS, which took the skew over its limit
    set parent_name [$parent_net getName]
    if {![string match clknet_leaf_* $parent_name]} {
        puts "axi_taps: $gate_name stays on [$leaf_net getName], whose buffer is fed from $parent_name above the leaves"
        continue
    }
    dict incr taps_added $parent_name
    if {[dict get $taps_added $parent_name] > $::taps_per_net} {
        puts "axi_taps: $gate_name stays on [$leaf_net getName], since $parent_name already took $::taps_per_net gates"
        continue
    }
    set sample "[lindex $registers 0]/CLK"
    set before [taps_arrival $sample]
    set enable_before [get_property [sta::find_pin "$gate_name/ENA"] slack_max]
    $clock_pin disconnect
    $clock_pin connect $parent_net
    estimate_parasitics -placement
    set after [taps_arrival $sample]
    set enable_after [get_property [sta::find_pin "$gate_name/ENA"] slack_max]
    puts [format "axi_taps: %s (%d read-data registers) moved from %s to %s: register clock %.1f -> %.1f ps, enable setup slack %.1f -> %.1f ps" \
        $gate_name [llength $registers] [$leaf_net getName] [$parent_net getName] $before $after $enable_before $enable_after]
}

# Pad each read-data input once, between the port and its input buffer
# Left to repair, each input took one or two cells in front of each of its two registers. One hold cell
# behind the port serves both, sized for the worst of them to 18 ps at FF: the 13 ps that the routed
# block keeps and 5 ps for the routed wires.
set pad_cells {{HB1xp67_ASAP7_75t_R 12} {HB2xp67_ASAP7_75t_R 19} {HB3xp67_ASAP7_75t_R 26} {HB4xp67_ASAP7_75t_R 1000}}
set pad_target 18.0
set padded 0
foreach bterm [$taps_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT"} continue
    set match 0
    foreach pattern $taps_ports { if {[string match $pattern $name]} { set match 1 } }
    if {!$match} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set path [lindex [find_timing_paths -from [get_ports $name] -path_delay min -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} continue
    set shortfall [expr {$pad_target - [get_property $path slack]}]
    if {$shortfall <= 0} continue
    foreach entry $pad_cells {
        lassign $entry cell covers
        if {$covers >= $shortfall} break
    }
    set load [lindex $loads 0]
    insert_buffer -buffer_cell $cell -load_pins [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
        -buffer_name hold_port -net_name hold_port
    incr padded
}
estimate_parasitics -placement
puts "axi_taps: $padded read-data inputs padded once behind their ports"
