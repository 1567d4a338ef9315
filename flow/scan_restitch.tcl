# Scan chains in clock tree order

# The walk lists the scan flops leaf net by leaf net, later branches first, so that neighbours share their
# clock path as far down as the tree allows and a link between branches runs from a later clock to an
# earlier one, which costs only shift setup.
set restitch_block [ord::get_db_block]
set restitch_core_chains 7

proc restitch_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Late clock arrival of a flop, in ps
proc restitch_arrival {flop} {
    set arrival [get_property [sta::find_pin "[$flop getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival]} { error "scan_restitch: [$flop getName] has no clock arrival" }
    return $arrival
}

# Walk the clock tree below a net. Returns {sum count groups}: the sum and count of the scan flops'
# arrivals below the net, and the flops grouped by leaf net in walk order, the later branches first.
proc restitch_walk {net depth} {
    if {$depth > 64} { error "scan_restitch: the clock tree below [$net getName] is deeper than 64 nets" }
    set direct {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [$master getName]]} {
            if {$pin eq "CLK"} { lappend direct $inst }
            continue
        }
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            lassign [restitch_walk [$out getNet] [expr {$depth + 1}]] sum count groups
            if {$count > 0} { lappend branches [list [expr {$sum / $count}] $sum $count $groups] }
        }
    }
    set sum 0.0
    set count 0
    if {[llength $direct]} {
        set direct_sum 0.0
        foreach flop $direct { set direct_sum [expr {$direct_sum + [restitch_arrival $flop]}] }
        lappend branches [list [expr {$direct_sum / [llength $direct]}] $direct_sum [llength $direct] [list $direct]]
    }
    set groups {}
    foreach branch [lsort -real -decreasing -index 0 $branches] {
        lassign $branch mean branch_sum branch_count branch_groups
        set sum [expr {$sum + $branch_sum}]
        incr count $branch_count
        lappend groups {*}$branch_groups
    }
    list $sum $count $groups
}

# Order the flops of each leaf group from the one nearest the last position, nearest first
proc restitch_flatten {groups x y} {
    set order {}
    foreach group $groups {
        set left $group
        while {[llength $left]} {
            set best 0
            set best_distance -1
            set index 0
            foreach flop $left {
                lassign [restitch_centre $flop] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set flop [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $flop
            lassign [restitch_centre $flop] x y
        }
    }
    return $order
}

# Output net of a flop, made if nothing reads it
proc restitch_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Take away a net that nothing reads any more, with the buffers that only fed it
proc restitch_prune {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} return
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        lassign [driver_of $net] kind what
        if {$kind ne "pin"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$what getInst]
        set input [$inst findITerm A]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $input eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set upstream [$input getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# A flop whose data come from a flop of the other clock, through buffers and inverters only, is the
# first stage of a synchronizer, which must not end a chain
proc restitch_first_stage {inst root} {
    set iterm [$inst findITerm D]
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        lassign [driver_of $net] kind what
        if {$kind ne "pin"} { return 0 }
        set source [$what getInst]
        set clock [$source findITerm CLK]
        if {$clock ne "NULL"} {
            set source_root [clock_root $clock]
            return [expr {$source_root ne "" && $source_root ne $root}]
        }
        set iterm [$source findITerm A]
        if {$iterm eq "NULL"} { return 0 }
    }
    return 0
}

# Sum of the links' lengths, in um, from the head net's driver through the chain
proc restitch_length {head_inst flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [restitch_centre $head_inst] px py
    set total 0
    foreach flop $flops {
        lassign [restitch_centre $flop] x y
        incr total [expr {abs($x - $px) + abs($y - $py)}]
        set px $x
        set py $y
    }
    expr {double($total) / $dbu}
}

# Buffer that hands a chain to its scan_out port: walk back from the port through buffers that feed
# nothing else. Repair can put a buffer on the last flop's output that also drives logic, and that one
# must keep its input.
proc restitch_out_buffer {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        lassign [driver_of $net] kind what
        if {$kind ne "pin"} break
        set inst [$what getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set upstream [$input getNet]
        set loads 0
        foreach iterm [$upstream getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        lassign [driver_of $upstream] up_kind up_what
        if {$up_kind eq "pin" && $loads == 1 && [llength [$upstream getBTerms]] == 0 \
                && [regexp {^(BUF|HB)} [[[$up_what getInst] getMaster] getName]]} {
            set net $upstream
            continue
        }
        return $inst
    }
    error "scan_restitch: no buffer hands chain $chain to scan_out\[$chain\]"
}

# Whether a buffer feeds scan_out alone, through buffers that feed nothing else
proc restitch_feeds_port_only {inst chain} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set ports [lmap bterm [$net getBTerms] { $bterm getName }]
        if {[llength $loads] == 0} { return [expr {$ports eq [list "scan_out\[$chain\]"]}] }
        if {[llength $loads] != 1 || [llength $ports] > 0} { return 0 }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
    }
    return 0
}

# Driver of every input pin but the scan inputs, to show that the restitch changes no logic
proc restitch_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [driver_of $net] kind what
            set source [expr {$kind eq "pin" ? "[[$what getInst] getName]/[[$what getMTerm] getName]" : $what}]
            dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" $source
        }
    }
    return $drivers
}

# The flops of each chain, as stitched after placement: trace from the scan_in buffer through the SI
# pins, across any buffers that repair put on the links
proc restitch_trace {chain} {
    set block [ord::get_db_block]
    set head [$block findInst "scan_in_buffer_$chain"]
    if {$head eq "NULL"} { error "scan_restitch: scan_in_buffer_$chain is missing" }
    set net [[$head findITerm Y] getNet]
    set flops {}
    set seen {}
    while {1} {
        set next ""
        set queue [list $net]
        while {[llength $queue] && $next eq ""} {
            set queue [lassign $queue current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    set next $load
                    break
                }
                if {$pin eq "A" && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                    lappend queue [[$load findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} break
        if {[dict exists $seen [$next getName]]} { error "scan_restitch: chain $chain loops at [$next getName]" }
        dict set seen [$next getName] 1
        lappend flops $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    return $flops
}

# The chains as stitched after placement, for their lengths and to check that every scan flop is in one
set restitch_before 0.0
set restitch_old_count 0
for {set chain 0} {$chain <= $restitch_core_chains} {incr chain} {
    set flops [restitch_trace $chain]
    set head [$restitch_block findInst "scan_in_buffer_$chain"]
    set restitch_before [expr {$restitch_before + [restitch_length $head $flops]}]
    incr restitch_old_count [llength $flops]
    dict set restitch_old_length $chain [llength $flops]
}

# Walk each clock's tree and cut the core flops into equal chains
set restitch_chains {}
foreach {clock chains} [list core_clk $restitch_core_chains ring_clk 1] {
    set net [[$restitch_block findBTerm $clock] getNet]
    lassign [restitch_walk $net 0] sum count groups
    set first [expr {[llength $restitch_chains]}]
    lassign [restitch_centre [$restitch_block findInst "scan_in_buffer_$first"]] x y
    set order [restitch_flatten $groups $x $y]
    if {[llength $order] != $count} { error "scan_restitch: the walk of $clock listed [llength $order] flops for $count" }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set from [expr {$chain * $count / $chains}]
        set to [expr {($chain + 1) * $count / $chains - 1}]
        lappend restitch_chains [list $clock [lrange $order $from $to] [llength $groups]]
    }
}
set restitch_new_count 0
foreach entry $restitch_chains { incr restitch_new_count [llength [lindex $entry 1]] }
if {$restitch_new_count != $restitch_old_count} {
    error "scan_restitch: the trees reach $restitch_new_count scan flops, the chains held $restitch_old_count"
}

# Stitch each chain anew from its scan_in buffer, then hand its last flop to its scan_out buffer
set restitch_drivers_before [restitch_drivers]
set restitch_out_pins {}
set restitch_old_nets {}
set restitch_after 0.0
for {set chain 0} {$chain < [llength $restitch_chains]} {incr chain} {
    lassign [lindex $restitch_chains $chain] root order groups
    if {![llength $order]} { error "scan_restitch: chain $chain is empty" }
    set head [$restitch_block findInst "scan_in_buffer_$chain"]
    set out_buffer [restitch_out_buffer $chain]

    # Keep a synchronizer's first stage off the end of the chain
    set last [lindex $order end]
    if {[restitch_first_stage $last $root]} {
        for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
            if {![restitch_first_stage [lindex $order $i] $root]} break
        }
        if {$i < 0} { error "scan_restitch: chain $chain holds only synchronizer first stages" }
        set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }

    set previous [[$head findITerm Y] getNet]
    foreach flop $order {
        set si [$flop findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL"} {
            if {[$old getName] eq [$previous getName]} {
                set previous [restitch_output_net $flop]
                continue
            }
            dict set restitch_old_nets [$old getName] 1
            $si disconnect
        }
        $si connect $previous
        set previous [restitch_output_net $flop]
    }
    set out_input [$out_buffer findITerm A]
    if {![restitch_feeds_port_only $out_buffer $chain]} {
        error "scan_restitch: [$out_buffer getName], taken to hand chain $chain to scan_out, also feeds logic"
    }
    dict set restitch_out_pins "[$out_buffer getName]/A" 1
    set old [$out_input getNet]
    if {[$old getName] ne [$previous getName]} {
        dict set restitch_old_nets [$old getName] 1
        $out_input disconnect
        $out_input connect $previous
    }
    set length [restitch_length $head $order]
    set restitch_after [expr {$restitch_after + $length}]
    puts [format "scan_restitch: chain %d on %s holds %d flops (was %d), links %.0f um" \
        $chain $root [llength $order] [dict get $restitch_old_length $chain] $length]
}

# Take away what fed only the old links
foreach name [dict keys $restitch_old_nets] {
    set net [$restitch_block findNet $name]
    if {$net ne "NULL"} { restitch_prune $net }
}
# Check that every pin but the scan inputs and the scan-out buffers keeps its driver
set restitch_changed {}
set restitch_drivers_after [restitch_drivers]
dict for {pin source} $restitch_drivers_after {
    if {[dict exists $restitch_out_pins $pin]} continue
    if {![dict exists $restitch_drivers_before $pin] || [dict get $restitch_drivers_before $pin] ne $source} {
        lappend restitch_changed $pin
    }
}
dict for {pin source} $restitch_drivers_before {
    if {[dict exists $restitch_out_pins $pin] || [dict exists $restitch_drivers_after $pin]} continue
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[$restitch_block findInst $inst_name] ne "NULL"} { lappend restitch_changed $pin }
}
if {[llength $restitch_changed]} {
    error "scan_restitch: [llength $restitch_changed] logic pins changed their driver, first [lrange $restitch_changed 0 4]"
}
puts [format "scan_restitch: links %.0f um in all (were %.0f um); no pin but the scan inputs changed its driver" \
    $restitch_after $restitch_before]
