# Floorplan and scan check

# Inputs: the DEF, its LEF files and the flow settings (config.mk)
set def_file $::env(CHECK_DEF)
set settings_file $::env(CHECK_SETTINGS)
set failures 0

# Targets
# Utilization: the specification's one bar, within five points of the 53% that sizes the outline
set utilization_target 0.53
set utilization_tolerance 0.05
set aspect_target 1.6
set aspect_tolerance 0.05
set least_rows_beside_macro 14.0
set band_target 15.0
set band_tolerance 2.0
set corner_reach 10.0
set chain_count 8
set allowed_layers {M2 M3 M4 M5 M6 M7}

proc report {ok text} {
    global failures
    if {$ok} {
        puts "check_floorplan: ok   $text"
    } else {
        puts "check_floorplan: FAIL $text"
        incr failures
    }
}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Read the flow settings that the floorplan depends on
set settings {}
set channel [open $settings_file r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $channel
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $name]} {
        report 0 "$settings_file sets $name"
        exit 1
    }
}
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# Routing layers in the settings
report [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] "signals route up to M7 ([dict get $settings MAX_ROUTING_LAYER] set)"
report [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2"}] "signals route from M2 ([dict get $settings MIN_ROUTING_LAYER] set)"

# Load the layout
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
puts "check_floorplan: core [format {%.2f x %.2f} $core_w $core_h] um from $def_file"

# Outline
set aspect [expr {$core_w / $core_h}]
report [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] "core aspect ratio [format %.3f $aspect] (target $aspect_target)"

# Utilization: standard cells but taps, fill and decap, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
report [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    "utilization [format %.1f [expr {100 * $utilization}]]% (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, target [expr {100 * $utilization_target}]% within [expr {round(100 * $utilization_tolerance)}] points)"
puts "check_floorplan: of which spare cells [format %.1f $spare_area] um2, [format %.2f [expr {100 * $spare_area / ($core_w * $core_h)}]] points"

# Macros: orientation N or FN, inside the core, flush with an edge or with enough rows beside them
proc box_um {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set macro_boxes {}
foreach inst $macros { dict set macro_boxes [$inst getName] [box_um $inst] }
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    report [expr {$orient in {R0 MY}}] "$name orientation [expr {$orient eq "R0" ? "N" : $orient eq "MY" ? "FN" : $orient}]"
    lassign [dict get $macro_boxes $name] x0 y0 x1 y1
    report [expr {$x0 >= $core_x0 - 0.001 && $y0 >= $core_y0 - 0.001 && $x1 <= $core_x1 + 0.001 && $y1 <= $core_y1 + 0.001}] "$name inside the core"

    # The free width beside each vertical edge, up to the core edge or the next macro across its height
    set left [expr {$x0 - $core_x0}]
    set right [expr {$core_x1 - $x1}]
    dict for {other box} $macro_boxes {
        if {$other eq $name} continue
        lassign $box ox0 oy0 ox1 oy1
        if {$oy1 <= $y0 + 0.001 || $oy0 >= $y1 - 0.001} continue
        if {$ox1 <= $x0 + 0.001} { set left [expr {min($left, $x0 - $ox1)}] }
        if {$ox0 >= $x1 - 0.001} { set right [expr {min($right, $ox0 - $x1)}] }
    }
    foreach side {left right} {
        set gap [set $side]
        set rows [expr {$gap - 2 * $halo_x}]
        report [expr {$gap < 0.02 || $rows >= $least_rows_beside_macro - 0.001}] \
            "$name $side side: [format %.2f $gap] um to the next edge ([expr {$gap < 0.02 ? "flush" : "[format %.2f $rows] um of rows"}])"
    }
}

# Keep-outs: no row inside a macro's halo, no row piece too short for a tap, no cell on a macro
set rows_in_halo 0
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rx0 [um [$box xMin]]
    set ry0 [um [$box yMin]]
    set rx1 [um [$box xMax]]
    set ry1 [um [$box yMax]]
    if {$rx1 - $rx0 < $least_rows_beside_macro - 0.001} { incr short_rows }
    dict for {name box} $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$rx0 < $x1 + $halo_x - 0.001 && $rx1 > $x0 - $halo_x + 0.001 && $ry0 < $y1 + $halo_y - 0.001 && $ry1 > $y0 - $halo_y + 0.001} {
            incr rows_in_halo
        }
    }
}
report [expr {$rows_in_halo == 0}] "$rows_in_halo row pieces inside a macro halo of $halo_x x $halo_y um"
report [expr {$short_rows == 0}] "$short_rows row pieces shorter than $least_rows_beside_macro um"
# Cells may still lie on macros after global placement. Once every cell stands on a site of a row, the
# layout counts as legalized and none may.
set cells_on_macros 0
set off_grid 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_um $inst] x0 y0 x1 y1
    set site_steps [expr {($x0 - $core_x0) / 0.054}]
    set row_steps [expr {($y0 - $core_y0) / 0.27}]
    if {abs($site_steps - round($site_steps)) > 0.01 || abs($row_steps - round($row_steps)) > 0.01} { incr off_grid }
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    dict for {name box} $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$cx > $mx0 && $cx < $mx1 && $cy > $my0 && $cy < $my1} { incr cells_on_macros }
    }
}
if {$off_grid} {
    puts "check_floorplan: note $off_grid cells off the site grid, so the layout is not legalized yet; $cells_on_macros cells lie on macros"
} else {
    report [expr {$cells_on_macros == 0}] "$cells_on_macros cells placed on a macro"
}

# Supplies: every power and ground pin of every instance on VDD and VSS
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report [expr {![llength $unconnected]}] "[llength $unconnected] supply pins off VDD and VSS[expr {[llength $unconnected] ? ", such as [lrange $unconnected 0 4]" : ""}]"

# Macro arrangement: bank row under the AXI band with pins facing its channels, counters facing each other
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
set banks [instances_of fakeram7_64x256]
report [expr {[llength $banks] == 4}] "[llength $banks] map banks (fakeram7_64x256)"
if {[llength $banks] == 4} {
    set facing {MY R0 MY R0}
    set previous_x -1
    foreach bank $banks orient $facing index {0 1 2 3} {
        lassign [box_um $bank] x0 y0 x1 y1
        report [expr {[$bank getOrient] eq $orient}] "bank $index pins face [expr {$orient eq "MY" ? "east" : "west"}]"
        report [expr {$x0 > $previous_x}] "bank $index lies east of bank [expr {$index - 1}]"
        report [expr {abs($core_y1 - $y1 - $band_target) <= $band_tolerance}] "bank $index leaves a band of [format %.2f [expr {$core_y1 - $y1}]] um to the north edge"
        set previous_x $x0
    }
    report [expr {abs([lindex [box_um [lindex $banks 0]] 0] - $core_x0) < 0.01}] "bank 0 flush with the west edge"
}
set tags [instances_of fakeram7_256x32]
if {[llength $tags] == 1 && [llength $banks] == 4} {
    report [expr {[lindex [box_um [lindex $tags 0]] 0] > [lindex [box_um [lindex $banks 3]] 2]}] "tag RAM east of bank 3"
}
set counters [instances_of fakeregfile_128x64]
report [expr {[llength $counters] == 2}] "[llength $counters] counter register files (fakeregfile_128x64)"
if {[llength $counters] == 2} {
    lassign $counters even odd
    report [expr {[$even getOrient] eq "MY" && [$odd getOrient] eq "R0" && [lindex [box_um $even] 2] < [lindex [box_um $odd] 0]}] \
        "counter register files face each other"
    report [expr {abs([lindex [box_um $even] 1] - $core_y0) < 0.01 && abs([lindex [box_um $odd] 1] - $core_y0) < 0.01}] \
        "counter register files flush with the south edge"
}

# Pin sides
proc pin_side {bterm} {
    global core_x0 core_y0 core_x1 core_y1
    set pins [$bterm getBPins]
    if {![llength $pins]} { return none }
    set box [[lindex $pins 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y >= $core_y1} { return north }
    if {$y <= $core_y0} { return south }
    if {$x >= $core_x1} { return east }
    if {$x <= $core_x0} { return west }
    return inside
}
proc pin_layers {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    lsort -unique $layers
}
set sides {m_axi_* north commit_* east lookup_* east relocation_* south ring_* west scan_* west
           core_rst_n west axi_rst_n west}
set misplaced {}
set bad_layers {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach layer [pin_layers $bterm] {
        if {$layer ni $allowed_layers} { lappend bad_layers "$name:$layer" }
    }
    if {$name eq "core_clk"} continue
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    set side [pin_side $bterm]
    if {$wanted eq "" || $side ne $wanted} { lappend misplaced "$name:$side" }
    incr counted
}
report [expr {![llength $misplaced]}] "$counted pins on their edges[expr {[llength $misplaced] ? ", not: [lrange $misplaced 0 9]" : ""}]"
report [expr {![llength $bad_layers]}] "pins on M2 to M7[expr {[llength $bad_layers] ? ", not: [lrange $bad_layers 0 9]" : ""}]"
set clock_pin [$block findBTerm core_clk]
if {$clock_pin ne "NULL" && [llength [$clock_pin getBPins]]} {
    set box [[lindex [$clock_pin getBPins] 0] getBBox]
    set distance [expr {[um [$box xMin]] + [um [$box yMin]]}]
    report [expr {$distance <= $corner_reach}] "core_clk [format %.1f $distance] um from the southwest corner"
} else {
    report 0 "core_clk is placed"
}

# Routing layers of signal wires, where the layout is routed
set above 0
set in_nets 0
set channel [open $def_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {$in_nets && [regexp {\m(M8|M9|Pad)\M} $line]} { incr above }
}
close $channel
report [expr {$above == 0}] "$above signal wire segments above M7"

# Scan chains
source [file join [file dirname [info script]] .. flow clock_trace.tcl]

# Follow a net forward through buffers and inverters to the scan inputs and ports that it reaches
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
                set out [$inst findITerm Y]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] $inst }
}
set in_chain {}
set lengths {}
set chain_ok 1
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        report 0 "chain $chain has a scan_in"
        set chain_ok 0
        continue
    }
    set loads [scan_loads [$bterm getNet]]
    set length 0
    set roots {}
    set end ""
    set last ""
    while {1} {
        if {[llength $loads] != 1} {
            report 0 "chain $chain branches or stops after $length flops ([llength $loads] loads)"
            set chain_ok 0
            break
        }
        lassign [lindex $loads 0] kind what
        if {$kind eq "port"} { set end $what; break }
        set name [$what getName]
        if {[dict exists $in_chain $name]} {
            report 0 "chain $chain meets $name again"
            set chain_ok 0
            break
        }
        dict set in_chain $name $chain
        incr length
        dict set roots [clock_root [$what findITerm CLK]] 1
        set last $what
        set loads [scan_loads [[$what findITerm QN] getNet]]
    }
    lappend lengths $length
    set wanted_root [expr {$chain == 7 ? "ring_clk" : "core_clk"}]
    report [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] through $length flops to [expr {$end eq "" ? "nothing" : $end}]"
    report [expr {[dict keys $roots] eq [list $wanted_root]}] "chain $chain is clocked by [dict keys $roots] (wanted $wanted_root)"
    if {$last ne ""} {
        set root [clock_root [$last findITerm CLK]]
        set source [$last findITerm D]
        set first_stage 0
        for {set depth 0} {$depth < 4} {incr depth} {
            if {[$source getNet] eq "NULL"} break
            lassign [driver_of [$source getNet]] kind what
            if {$kind ne "pin"} break
            set driver [$what getInst]
            if {[$driver findITerm CLK] ne "NULL"} {
                set first_stage [expr {[clock_root [$driver findITerm CLK]] ni [list "" $root]}]
                break
            }
            set source [$driver findITerm A]
            if {$source eq "NULL"} break
        }
        report [expr {!$first_stage}] "chain $chain does not end on a synchronizer first stage ([$last getName])"
    }
}
set core_lengths [lrange $lengths 0 6]
if {[llength $core_lengths] == 7} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    report [expr {$spread <= 1}] "core chains balanced: $core_lengths"
}
set outside [expr {[dict size $scan_flops] - [dict size $in_chain]}]
report [expr {$outside == 0 && [dict size $scan_flops] > 0}] "[dict size $in_chain] of [dict size $scan_flops] scan flops in the chains"
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} { incr plain }
}
report [expr {$plain == 0}] "$plain plain DFFHQN flops left unswapped"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
