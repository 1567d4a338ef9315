# Metal-only change on the released layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set new_net_prefix $::env(ECO_NET_PREFIX)

# Read the change list
# Each line is an action (disconnect or connect), an instance, a pin, a net and the reason. A connection
# to a net that does not exist makes it, and only names with the change's own prefix may be made.
set changes {}
set list_file [open $::env(ECO_CHANGES)]
set number 0
while {[gets $list_file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    if {![regexp {^(disconnect|connect)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*)$} $line -> action inst_name pin_name net_name reason]} {
        error "eco: line $number of the change list needs an action, an instance, a pin, a net and a reason"
    }
    lappend changes [list $number $action $inst_name $pin_name $net_name]
}
close $list_file
puts "eco: [llength $changes] changes read from $::env(ECO_CHANGES)"
if {[llength $changes] == 0} { error "eco: the change list is empty" }

# Check the list against the start before any edit
# Pins are followed through the list in order, so that a disconnect must find the pin on its net and a
# connect must find it free.
set pin_state {}
foreach change $changes {
    lassign $change number action inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: line $number names the instance $inst_name, which the layout lacks" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco: line $number names the pin $pin_name, which $inst_name lacks" }
    set key "$inst_name/$pin_name"
    if {![dict exists $pin_state $key]} {
        set net [$iterm getNet]
        dict set pin_state $key [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    set current [dict get $pin_state $key]
    if {$action eq "disconnect"} {
        if {$current ne $net_name} {
            error "eco: line $number takes $key off $net_name, but it is on '$current'"
        }
        dict set pin_state $key ""
    } else {
        if {$current ne ""} { error "eco: line $number connects $key, which is still on $current" }
        if {[$block findNet $net_name] eq "NULL" && ![string match "${new_net_prefix}*" $net_name]} {
            error "eco: line $number names the net $net_name, which the layout lacks"
        }
        dict set pin_state $key $net_name
    }
}

# Lift dont-touch from the spares used and from their groups' tie nets
set used_spares {}
set tie_nets {}
foreach change $changes {
    lassign $change number action inst_name
    if {[regexp {^(spare_[a-z]?[0-9]+)_} $inst_name -> group]} {
        dict set used_spares $inst_name 1
        dict set tie_nets ${group}_tie_lo 1
    }
}
foreach name [dict keys $used_spares] {
    [$block findInst $name] setDoNotTouch 0
}
foreach name [dict keys $tie_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: the tie net $name is missing" }
    $net setDoNotTouch 0
}
puts "eco: dont-touch lifted from [dict size $used_spares] spares and [dict size $tie_nets] tie nets"

global_route -start_incremental

# Take the wires off every net that a change touches
set touched {}
foreach change $changes {
    lassign $change number action inst_name pin_name net_name
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { dict set touched $net_name 1 }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Apply the changes in order
foreach change $changes {
    lassign $change number action inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {$action eq "disconnect"} {
        $iterm disconnect
    } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            dict set touched $net_name 1
        }
        $iterm connect $net
    }
    puts "eco: $action $inst_name/$pin_name $net_name"
}
puts "eco: [dict size $touched] nets to route"

# Route the touched nets, the rest of the routing kept
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed]} { error "eco: nets are left unrouted" }
set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $report
}
puts "eco: detailed routing ends with $violations violations"
if {$violations > 0} { error "eco: detailed routing left $violations violations, listed in $drc_report" }
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# Keep the unused spares' tie nets as they were
foreach name [dict keys $tie_nets] {
    [$block findNet $name] setDoNotTouch 1
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
