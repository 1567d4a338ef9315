# Placement picture of a DEF with the spare groups marked
# Signal wires and the supply mesh are left out, so that the cells, the macros and the groups show.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_MACRO_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        }
    } else {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# A group's cells are too small to see at this scale, so each group gets a square mark of 8 um in this
# session only: an obstruction on M9 for a core group and on M3 for a ring-domain group, each drawn in
# its layer's colour.
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([gr]\d+)_} $name -> group]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set counts [dict create core 0 ring 0]
set half [expr {4 * $dbu}]
set core_layer [[ord::get_db_tech] findLayer M9]
set ring_layer [[ord::get_db_tech] findLayer M3]
dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    if {[string index $group 0] eq "r"} {
        odb::dbObstruction_create $block $ring_layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
        dict incr counts ring
    } else {
        odb::dbObstruction_create $block $core_layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
        dict incr counts core
    }
}
if {[dict get $counts core] == 0} { error "spare_image: no spare cells in $::env(IMAGE_DEF)" }

# Spares that a change list uses
set used {}
set others {}
if {[info exists ::env(IMAGE_CHANGES)] && $::env(IMAGE_CHANGES) ne ""} {
    puts "spare_image: reading the change list $::env(IMAGE_CHANGES)"
    set list_file [open $::env(IMAGE_CHANGES)]
    while {[gets $list_file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] < 2 || [string index [lindex $words 0] 0] eq "#"} continue
        set name [lindex $words 1]
        if {[regexp {^spare_([gr]\d+)_} $name -> group]} {
            if {[$block findInst $name] eq "NULL"} { error "spare_image: the change list names $name, which the layout lacks" }
            dict set used $group $name 1
        } else {
            dict set others $name 1
        }
    }
    close $list_file
    if {[dict size $used] == 0} { error "spare_image: the change list uses no spare" }
}

# Each group that the change uses gets a square of 14 um on M2 under its own mark, which shows as a red
# frame, and a label above it. The label is an instance of a blank master made in this session, because
# save_image draws instance names but no GUI labels in batch mode, and it draws a name only in a box of
# about 20 by 10 um or more at this resolution.
if {[dict size $used] > 0} {
    set label_lib [odb::dbLib_create [ord::get_db] spare_image_labels [ord::get_db_tech]]
    set label_master [odb::dbMaster_create $label_lib spare_label]
    $label_master setWidth [expr {20 * $dbu}]
    $label_master setHeight [expr {10 * $dbu}]
    $label_master setType BLOCK
    $label_master setFrozen
    set used_layer [[ord::get_db_tech] findLayer M2]
    set frame [expr {7 * $dbu}]
    set cells 0
    dict for {group names} $used {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        set cx [expr {($x0 + $x1) / 2}]
        set cy [expr {($y0 + $y1) / 2}]
        odb::dbObstruction_create $block $used_layer [expr {$cx - $frame}] [expr {$cy - $frame}] [expr {$cx + $frame}] [expr {$cy + $frame}]
        set label [odb::dbInst_create $block $label_master $group]
        $label setLocation [expr {$cx - 10 * $dbu}] [expr {$cy + $frame}]
        $label setPlacementStatus FIRM
        incr cells [dict size $names]
        puts "spare_image: $group uses [join [lsort [dict keys $names]]]"
    }
    puts "spare_image: $cells spares used in [dict size $used] groups, other cells on the list: [dict size $others]"
}

save_image -resolution 0.2 $::env(IMAGE_PNG)
puts "spare_image: wrote $::env(IMAGE_PNG) with [dict get $counts core] core and [dict get $counts ring] ring-domain groups marked"
