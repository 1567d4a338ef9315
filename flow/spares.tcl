# Spare cells in the base layers

# The plan (scripts/spare_plan.py) gives each spare its cell, place, group and domain. Every input is
# held by the group's tie cell, every output is left open, and a spare flop has its clock pin on its
# domain's clock net and SE on scan_en from the start, so that the tree builder puts it on the tree and
# the scan stitch puts it in a chain like any scan flop. The combinational spares, the tie cells and the
# tie nets are dont-touch, so that no repair removes, resizes or buffers them; the flops are fixed only,
# since the stitch, the tree and the hold stages must connect their SI and CLK.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "spares: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "spares: port $name has no net" }
    return $net
}

# The nets that a spare input may take, besides its group's tie net
set roots [dict create core [port_net core_clk] ring [port_net ring_clk]]
set scan_enable [port_net scan_en]

# Input pins of each kind and the net that each takes, as scripts/spare_common.py lists them
set inputs [dict create \
    sdfh {D tie SE scan_en CLK clock} tie {} \
    nand2 {A tie B tie} nor2 {A tie B tie} inv {A tie} \
    aoi22 {A1 tie A2 tie B1 tie B2 tie} oai22 {A1 tie A2 tie B1 tie B2 tie} \
    xor2 {A tie B tie} ao22 {A1 tie A2 tie B1 tie B2 tie} buf {A tie} hold {A tie}]

set plan {}
set channel [open $::env(SPARE_PLAN) r]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend plan $line
}
close $channel
if {![llength $plan]} { error "spares: the plan $::env(SPARE_PLAN) is empty" }

# Make the cells, then each group's tie net, then connect
# The plan gives orientations as DEF writes them.
set orients [dict create N R0 FS MX S R180 FN MY]
set tie_nets {}
set counts {}
foreach line $plan {
    lassign $line name cell x y orient group domain kind
    if {[$block findInst $name] ne "NULL"} { error "spares: $name is there already" }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    set inst [odb::dbInst_create $block $master $name]
    if {![dict exists $orients $orient]} { error "spares: $name has the orientation $orient" }
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$kind eq "tie"} {
        set net [odb::dbNet_create $block "${name}_lo"]
        [$inst findITerm L] connect $net
        dict set tie_nets $group $net
    }
    dict incr counts $kind
}
foreach line $plan {
    lassign $line name cell x y orient group domain kind
    set inst [$block findInst $name]
    if {![dict exists $inputs $kind]} { error "spares: no pin list for the kind $kind of $name" }
    if {![dict exists $tie_nets $group]} { error "spares: group $group has no tie cell" }
    foreach {pin source} [dict get $inputs $kind] {
        switch -- $source {
            tie { set net [dict get $tie_nets $group] }
            scan_en { set net $scan_enable }
            clock { set net [dict get $roots $domain] }
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "spares: $cell has no pin $pin" }
        $iterm connect $net
    }
    # Every signal input is held or left to the stitch (SI), and no output is connected
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && $pin ne "SI"} {
            error "spares: $name/$pin is left open"
        }
    }
}

# Supplies
set supplies [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
foreach line $plan {
    set inst [$block findInst [lindex $line 0]]
    dict for {pin net} $supplies {
        if {$net eq "NULL"} { error "spares: no $pin net" }
        [$inst findITerm $pin] connect $net
    }
}
# Dont-touch last, since a dont-touch cell takes no new connection
foreach line $plan {
    lassign $line name cell x y orient group domain kind
    if {$kind ne "sdfh"} { [$block findInst $name] setDoNotTouch 1 }
}
dict for {group net} $tie_nets { $net setDoNotTouch 1 }

set report {}
dict for {kind count} $counts { lappend report "$count $kind" }
puts "spares: [llength $plan] cells in [dict size $tie_nets] groups: [join $report {, }]"

write_db $::env(RESULTS_DIR)/2_5_floorplan_spares.odb
