# Clock tracing on the database

# Driver of a net: {port NAME}, {pin ITERM} or nothing
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# Clock port behind a net and whether a clock gate lies on the way: {PORT GATED}
proc clock_root_of_net {net} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list "" $gated] }
        lassign [driver_of $net] kind what
        if {$kind eq "port"} { return [list $what $gated] }
        if {$kind ne "pin"} { return [list "" $gated] }
        set inst [$what getInst]
        set next [$inst findITerm CLK]
        if {$next ne "NULL"} {
            set gated 1
        } else {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} { return [list "" $gated] }
        set net [$next getNet]
    }
    return [list "" $gated]
}

proc clock_root {iterm} {
    lindex [clock_root_of_net [$iterm getNet]] 0
}

# Nets that reach a clock pin of a standard cell
proc register_clock_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} continue
        set net [$clock getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    return $nets
}
