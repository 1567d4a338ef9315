# Hold repair on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set pad_cell BUFx2_ASAP7_75t_R
set setup_guard 30.0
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

# Pad each end short of the margin with one buffer in front of its pin, in rounds
# The stock hold repair re-times the nets that it changes without their extracted wires, and on this
# block it added a buffer to about eight times as many ends as missed the margin. One buffer at the
# pin adds 8 to 12 ps at FF, and a second round takes the few ends that need more.
set added 0
for {set round 1} {$round <= 3} {incr round} {
    set ends [short_ends]
    puts "eco: round $round finds [llength $ends] ends with hold slack under $margin ps"
    if {[llength $ends] == 0} { break }
    array unset padded_before
    foreach inst [$block getInsts] { set padded_before([$inst getName]) 1 }
    global_route -start_incremental
    set padded 0
    foreach pin $ends {
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && $setup < $setup_guard} {
            puts "eco: leaves [get_full_name $pin] alone, with $setup ps of setup slack"
            continue
        }
        insert_buffer -buffer_cell $pad_cell -load_pins $pin -buffer_name hold_eco -net_name hold_eco
        incr padded
    }
    incr added $padded
    puts "eco: round $round adds $padded buffers"
    if {$padded == 0} { break }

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
