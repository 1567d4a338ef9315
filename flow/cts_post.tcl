# Clock tree completion

source [file join [file dirname [info script]] clock_trace.tcl]

set block [ord::get_db_block]

# Hang each SRAM clock pin on the nearest ungated leaf net of its own clock's register tree
set leaves {}
dict for {name net} [register_clock_nets] {
    lassign [clock_root_of_net $net] root gated
    lassign [driver_of $net] kind driver
    if {$gated || $kind ne "pin"} continue
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $root $x $y $net]
}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_root x y net
        if {$leaf_root ne $root} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts_post: no leaf of the $root tree for $inst_name/$pin_name" }
    $iterm connect $best
    puts "cts_post: $inst_name/$pin_name on [$best getName]"
}

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair against the built tree, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
