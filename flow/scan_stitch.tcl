# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7

source [file join [file dirname [info script]] clock_trace.tcl]

# A flop whose data come from a flop of the other clock, through buffers and inverters only, is the first
# stage of a synchronizer
proc first_stage {inst root} {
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

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in a snake over an even number of strips of about 2 um, so that a chain starts and ends
# near the scan pins on the west edge
proc snake {flops} {
    if {[llength $flops] < 2} { return $flops }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ys [lmap flop $flops { lindex [centre $flop] 1 }]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set strips [expr {max(2, 2 * int(round(($y1 - $y0) / (4.32 * $dbu))))}]
    set height [expr {max(1.0, double($y1 - $y0 + 1) / $strips)}]
    set rows {}
    for {set i 0} {$i < $strips} {incr i} { lappend rows {} }
    foreach flop $flops {
        lassign [centre $flop] x y
        set strip [expr {min($strips - 1, int(($y - $y0) / $height))}]
        lset rows $strip [concat [lindex $rows $strip] [list [list $x $flop]]]
    }
    set order {}
    for {set i 0} {$i < $strips} {incr i} {
        set direction [expr {$i % 2 ? "-decreasing" : "-increasing"}]
        foreach pair [lsort -integer -index 0 $direction [lindex $rows $i]] { lappend order [lindex $pair 1] }
    }
    return $order
}

# Net of a port, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Output net of a flop, made if nothing reads it yet
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Remove tie cells and buffers that drive nothing after a port was taken off them
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} return
        lassign [driver_of $net] kind what
        if {$kind ne "pin"} { odb::dbNet_destroy $net; return }
        set inst [$what getInst]
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Sort the scan flops by clock
set core_flops {}
set ring_flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    switch -- $root {
        core_clk { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default { error "scan_stitch: [$inst getName] is clocked from '$root', neither core_clk nor ring_clk" }
    }
    if {[first_stage $inst $root]} { lappend first_stages [$inst getName] }
}
puts "scan_stitch: [llength $core_flops] core flops, [llength $ring_flops] ring flops, [llength $first_stages] synchronizer first stages"

# Cut the core flops into seven bands of equal count, from south to north, and put the ring flops in
# chain 7
set by_y [lsort -integer -index 0 [lmap flop $core_flops { list [lindex [centre $flop] 1] $flop }]]
set total [llength $by_y]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [snake [lmap pair [lrange $by_y $first $last] { lindex $pair 1 }]]
}
lappend chains [snake $ring_flops]

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so every chain inverts.
set scan_in_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} { error "scan_stitch: chain $chain is empty" }

    # Keep a synchronizer's first stage off the end of the chain
    set last [lindex $flops end]
    if {[$last getName] in $first_stages} {
        for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
            if {[[lindex $flops $i] getName] ni $first_stages} break
        }
        if {$i < 0} { error "scan_stitch: chain $chain holds only synchronizer first stages" }
        set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
    }

    # Buffer the scan input at its pin, as every switching port gets a buffer
    set buffer [odb::dbInst_create $block $scan_in_master "scan_in_buffer_$chain"]
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set buffer_x [expr {max([$core xMin], [$pin_box xMin])}]
    set buffer_y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$buffer findITerm Y] connect $previous

    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }

    # Hand the last output to scan_out, at the input of its port buffer if it has one
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_bterm getNet]
    set port_buffer ""
    if {$out_net ne "NULL"} {
        lassign [driver_of $out_net] kind what
        if {$kind eq "pin" && [llength [$out_net getITerms]] == 1 && [[$what getInst] findITerm A] ne "NULL"} {
            set port_buffer [$what getInst]
        }
    }
    if {$port_buffer ne ""} {
        set input [$port_buffer findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        # Buffer the scan output at its pin, since the last flop also drives logic
        set old_net $out_net
        if {$out_net ne "NULL"} { $out_bterm disconnect }
        set buffer [odb::dbInst_create $block $scan_in_master "scan_out_buffer_$chain"]
        set pin_box [[lindex [$out_bterm getBPins] 0] getBBox]
        set buffer_x [expr {max([$core xMin], [$pin_box xMin])}]
        set buffer_y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        [$buffer findITerm A] connect $previous
        set port_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
        [$buffer findITerm Y] connect $port_net
        $out_bterm connect $port_net
    }
    if {$old_net ne "NULL"} { remove_dead_driver $old_net }
    puts "scan_stitch: chain $chain holds [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
