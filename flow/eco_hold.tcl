# Hold repair on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set setup_guard 30.0
# Hold cells by the shortfall that each covers at FF, and the setup slack at SS that each needs
# The delays are the kit's tables at FF and SS for a slew of 10 ps and a load of about 1 fF, rounded down
# at FF and up at SS: HB1xp67 15 and 36 ps, HB2xp67 22 and 50, HB3xp67 29 and 67, HB4xp67 38 and 85.
set pad_cells {
    {HB1xp67_ASAP7_75t_R 12 36}
    {HB2xp67_ASAP7_75t_R 19 50}
    {HB3xp67_ASAP7_75t_R 26 67}
    {HB4xp67_ASAP7_75t_R 1000 85}
}
set project_root [file dirname [file dirname [file normalize [info script]]]]

# Time each corner with the extracted wires
# The layout tool's own extraction read up to 3 ps more hold slack at FF on the SRAM write-data pins than
# sign-off, so the wires are extracted from a DEF by OpenROAD with the vias' resistance, which reads them
# as sign-off does.
# The SPEF is read once per corner, since a single read leaves the fast corner with the slow wires.
proc eco_extract {name} {
    set def $::env(RESULTS_DIR)/$name.def
    set spef $::env(RESULTS_DIR)/$name.spef
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_MACRO_LEFS=$::env(ADDITIONAL_LEFS) \
        FLOW_HOME=[file dirname [file dirname $::env(PLATFORM_DIR)]] \
        openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::project_root/scripts/extract.tcl \
        >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_report {label} {
    foreach corner $::env(CORNERS) {
        foreach {check kind} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack] 0]
            puts [format "eco: %s %s worst %s %.1f ps at %s" $label $corner $kind [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}

proc short_ends {} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::margin] {
        lappend ends [get_property $path endpoint]
    }
    return $ends
}

# Hold cell behind an input port on the worst hold path to a pin, or nothing
proc port_cell_on_path {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    if {$path eq ""} { return "" }
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[regexp {^(hold_port[0-9]*)/} $name -> inst_name]} { return $inst_name }
    }
    return ""
}

# Next hold cell up that covers a shortfall at FF, or the largest that setup at SS can pay for
# The delays are those of the padding's table below, at FF and at SS.
set hold_ladder {
    {HB1xp67_ASAP7_75t_R 15 36}
    {HB2xp67_ASAP7_75t_R 22 50}
    {HB3xp67_ASAP7_75t_R 29 67}
    {HB4xp67_ASAP7_75t_R 38 85}
}
proc larger_hold_cell {inst_name shortfall setup} {
    set master [[[ord::get_db_block] findInst $inst_name] getMaster]
    set index [lsearch -index 0 $::hold_ladder [$master getName]]
    if {$index < 0} { return "" }
    lassign [lindex $::hold_ladder $index] cell fast slow
    set choice ""
    foreach entry [lrange $::hold_ladder [expr {$index + 1}] end] {
        lassign $entry larger larger_fast larger_slow
        if {$setup < $larger_slow - $slow + $::setup_guard} break
        set choice $larger
        if {$larger_fast - $fast >= $shortfall} break
    }
    return $choice
}

# Driver of a net as {port NAME} or {pin INSTANCE|PIN}
proc driver_of_net {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin "[[$iterm getInst] getName]|[[$iterm getMTerm] getName]"] }
    }
    return {}
}

# Route the nets of the new buffers
proc eco_route {round new_insts} {
    set unwired 0
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} { continue }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr unwired
            }
        }
    }
    puts "eco: round $round took the wires off $unwired nets"
    eco_finish_route
}

proc eco_finish_route {} {
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
    if {![design_is_routed]} {
        error "eco: nets are left unrouted"
    }
}

eco_extract 5_4_eco_routed
eco_report routed

# Take out hold cells that the routed wires do not need
# The repairs before routing pad on estimated wires, and a share of their cells ends with more hold slack
# than the margin asks. A cell goes if the worst hold path through it keeps the margin and a guard once
# its own delay is gone. Cells that feed each other lie on one path, so of two neighbours within three
# cells only the one with more to spare goes in a round; the padding rounds below mend any end that the
# removals take under the margin.
set recover_guard 5.0
proc repair_cell {inst} {
    expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![string match clkbuf* [$inst getName]]}
}

proc neighbours {inst depth} {
    set found {}
    set queue [list $inst 0]
    while {[llength $queue]} {
        set queue [lassign $queue current level]
        if {$level >= $depth} continue
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set next [$other getInst]
                if {$next eq $current || ![repair_cell $next]} continue
                if {[dict exists $found [$next getName]]} continue
                dict set found [$next getName] 1
                lappend queue $next [expr {$level + 1}]
            }
        }
    }
    dict keys $found
}

set candidates {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![repair_cell $inst]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    if {[llength [[$output getNet] getBTerms]] > 0} continue
    set out_pin [sta::find_pin "[$inst getName]/Y"]
    set in_pin [sta::find_pin "[$inst getName]/A"]
    set slack [get_property $out_pin slack_min]
    if {![string is double -strict $slack]} continue
    set delay 0.0
    foreach edge {rise fall} {
        set arrival_out [get_property $out_pin arrival_min_$edge]
        set arrival_in [get_property $in_pin arrival_min_$edge]
        if {[string is double -strict $arrival_out] && [string is double -strict $arrival_in]} {
            set delay [expr {max($delay, $arrival_out - $arrival_in)}]
        }
    }
    set spare [expr {$slack - $delay}]
    if {$spare >= $margin + $recover_guard} { lappend candidates [list $spare [$inst getName]] }
}
set chosen {}
set blocked {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set name [lindex $candidate 1]
    if {[dict exists $blocked $name]} continue
    set inst [$block findInst $name]
    lappend chosen $name
    dict set blocked $name 1
    foreach other [neighbours $inst 3] { dict set blocked $other 1 }
}
puts "eco: [llength $candidates] hold cells keep [expr {$margin + $recover_guard}] ps without their delay, [llength $chosen] of them taken out"
if {[llength $chosen] > 0} {
    global_route -start_incremental
    set drivers {}
    foreach name $chosen {
        set net [[[$block findInst $name] findITerm A] getNet]
        lassign [driver_of_net $net] kind what
        lappend drivers [list $kind $what]
    }
    remove_buffers {*}[lmap name $chosen { get_cells $name }]
    set unwired 0
    foreach driver $drivers {
        lassign $driver kind what
        if {$kind eq "port"} {
            set net [[$block findBTerm $what] getNet]
        } else {
            lassign [split $what |] inst_name pin_name
            set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        }
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    puts "eco: took the wires off $unwired nets that lost a hold cell"
    eco_finish_route
    eco_extract 5_4_eco_recovered
    eco_report recovered
}

# Pad each end short of the margin with one hold cell in front of its pin, in rounds
# The stock hold repair re-times the nets that it changes without their extracted wires, and on this
# block it added a buffer to about eight times as many ends as missed the margin. One hold cell at the
# pin, the smallest that covers the shortfall and that setup at SS can pay for, and a later round takes
# the few ends that need more.
set added 0
for {set round 1} {$round <= 3} {incr round} {
    set ends [short_ends]
    puts "eco: round $round finds [llength $ends] ends with hold slack under $margin ps"
    if {[llength $ends] == 0} { break }
    array unset padded_before
    foreach inst [$block getInsts] { set padded_before([$inst getName]) 1 }
    global_route -start_incremental
    set padded 0
    set resized {}
    foreach pin $ends {
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup]} { set setup 1e9 }
        set hold [get_property $pin slack_min]
        set shortfall [expr {$margin - $hold}]

        # Take a larger hold cell behind the port where the worst path passes one, in place of a new cell
        set port_cell [port_cell_on_path $pin]
        if {$port_cell ne ""} {
            if {[dict exists $resized $port_cell]} { continue }
            set larger [larger_hold_cell $port_cell $shortfall $setup]
            if {$larger ne ""} {
                replace_cell $port_cell $larger
                dict set resized $port_cell $larger
                unset -nocomplain padded_before($port_cell)
                continue
            }
        }
        set pad_cell ""
        foreach entry $pad_cells {
            lassign $entry cell covers setup_cost
            if {$setup < $setup_cost + $setup_guard} break
            set pad_cell $cell
            if {$covers >= $shortfall} break
        }
        if {$pad_cell eq ""} {
            puts "eco: leaves [get_full_name $pin] alone, with $setup ps of setup slack"
            continue
        }
        insert_buffer -buffer_cell $pad_cell -load_pins $pin -buffer_name hold_eco -net_name hold_eco
        incr padded
    }
    incr added $padded
    puts "eco: round $round adds $padded buffers and takes a larger cell behind [dict size $resized] ports"
    if {$padded == 0 && [dict size $resized] == 0} { break }

    # Place the new buffers, leaving every other cell where it is
    set held {}
    set new_insts {}
    foreach inst [$block getInsts] {
        if {[info exists padded_before([$inst getName])]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        } else {
            lappend new_insts $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose

    eco_route $round $new_insts
    eco_extract 5_4_eco_round$round
    eco_report "round $round"
}
puts "eco: $added buffers added in all"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

set left [llength [short_ends]]
puts "eco: repaired, $left ends with hold slack under $margin ps"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
