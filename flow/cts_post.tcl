# Clock tree completion

source [file join [file dirname [info script]] clock_trace.tcl]

set block [ord::get_db_block]

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Find the leaf buffers, whose nets reach register clock pins only
# Each ungated leaf is kept with its clock port, its input net, its place and the mean arrival at its
# registers. Arrivals at every register, gated or not, give the middle that the SRAMs aim at.
set leaves {}
set arrivals {}
dict for {name net} [register_clock_nets] {
    lassign [clock_root_of_net $net] root gated
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match "ICG*" [[$load getMaster] getName]]} {
            set count -1
            break
        }
        set arrival [get_property [sta::find_pin "[$load getName]/CLK"] arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        incr count
        dict lappend arrivals $root $arrival
    }
    lassign [driver_of $net] kind driver
    if {$gated || $count <= 0 || $kind ne "pin"} continue
    set leaf_inst [$driver getInst]
    set input [$leaf_inst findITerm A]
    if {$input eq "NULL"} continue
    lassign [$leaf_inst getLocation] x y
    lappend leaves [list $root [$input getNet] $x $y [expr {$sum / $count}]]
}
set targets {}
dict for {root values} $arrivals {
    set values [lsort -real $values]
    dict set targets $root [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]
    puts [format "cts_post: %s registers clocked from %.1f to %.1f ps, SRAM target %.1f ps" \
        $root [lindex $values 0] [lindex $values end] [dict get $targets $root]]
}
puts "cts_post: [llength $leaves] ungated leaves"

# Group the SRAM clock pins by instance and clock
set groups {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root
    dict lappend groups [list $inst_name $root] $pin_name
}

# Give each SRAM a clock buffer of its own, fed from beside a leaf
# A macro clock pin loads a leaf as much as 40 registers do, which slows the leaf's edges and its
# registers, so each SRAM gets its own buffer. Of the leaves within reach of the pin, the one whose
# registers are clocked nearest the middle of the register arrivals gives the buffer its input.
set reach 40000
set buffer_index 0
dict for {key pin_names} $groups {
    lassign $key inst_name root
    set target [dict get $targets $root]
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
    set candidates {}
    foreach leaf $leaves {
        lassign $leaf leaf_root input_net x y mean
        if {$leaf_root ne $root} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        lappend candidates [list $distance $input_net $mean]
    }
    if {$candidates eq ""} { error "cts_post: no leaf of the $root tree for $inst_name" }
    set candidates [lsort -real -index 0 $candidates]
    set near {}
    foreach candidate $candidates {
        if {[lindex $candidate 0] > $reach && [llength $near] >= 4} break
        lappend near $candidate
    }
    set best [lindex [lsort -real -index 0 [lmap candidate $near {
        list [expr {abs([lindex $candidate 2] - $target)}] {*}$candidate
    }]] 0]
    lassign $best offset distance input_net mean

    # Hang the pins on the chosen net, then buffer them off it beside the macro
    set load_pins {}
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $input_net
        lappend load_pins [sta::find_pin "$inst_name/$pin_name"]
    }
    set location [list [expr {($pin_x - 4000) / 1000.0}] [expr {$pin_y / 1000.0}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [sta::find_net [$input_net getName]] \
        -load_pins $load_pins -location $location \
        -buffer_name sram_clock_buffer_$buffer_index -net_name sram_clock_net_$buffer_index
    incr buffer_index
    puts [format "cts_post: %s (%s) from %s, leaf mean %.1f ps, %.1f um away" \
        $inst_name [join $pin_names ","] [$input_net getName] $mean [expr {$distance / 1000.0}]]
}

# Clock the AXI read-data registers earlier, then stitch the scan chains again on the built tree
set flow_dir [file dirname [info script]]
estimate_parasitics -placement
source [file join $flow_dir axi_taps.tcl]
estimate_parasitics -placement
source [file join $flow_dir scan_restitch.tcl]

# Read the constraints again, so that the port budgets count from the finished tree
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root
    set arrival [get_property [sta::find_pin "$inst_name/$pin_name"] arrival_max_rise]
    puts [format "cts_post: %s/%s clocked at %.1f ps" $inst_name $pin_name $arrival]
}
report_worst_slack -max
report_worst_slack -min

# Repair against the built tree, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
