# Floorplan of macros and pins

# Core and die in microns
global core_x0 core_y0 core_x1 core_y1 die_x1 die_y1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Snap to the placement site and to 2.16 um in y, where the rows meet the M4 tracks of the macro pins
proc snap_x {x} { expr {$::core_x0 + round(($x - $::core_x0) / 0.054) * 0.054} }
proc snap_y {y} { expr {$::core_y0 + round(($y - $::core_y0) / 2.16) * 2.16} }

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Find the instances of one master, in the order of their names, in which the bank and counter indexes rise
proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
    }
    lsort -dictionary $names
}

# Place one macro. N puts its pins on the west edge and FN (MY) on the east edge.
proc put_macro {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    puts "floorplan: $name ([[$inst getMaster] getName]) at [format {%.3f %.3f} $x $y] $orientation"
}

proc require_count {master_name names count} {
    if {[llength $names] != $count} {
        error "floorplan: expected $count instances of $master_name, found [llength $names]"
    }
}

# Map bank row under the AXI band
# The band of about 15 um along the north edge holds the AXI register slices. The four banks form one row
# from the west edge: bank 0 mirrored, a channel, banks 1 and 2 back to back, a channel, bank 3. A channel of
# 22 um leaves 17.7 um of rows between the halos for its pair's bank select and write-data fan-out.
set halo_x $::env(MACRO_ROWS_HALO_X)
set channel 22.0
lassign [macro_size fakeram7_64x256] bank_w bank_h
set banks [instances_of fakeram7_64x256]
require_count fakeram7_64x256 $banks 4
set band 15.0
set row_y [snap_y [expr {$core_y1 - $band - $bank_h}]]
set x $core_x0
put_macro [lindex $banks 0] $x $row_y MY
set x [snap_x [expr {$x + $bank_w + $channel}]]
put_macro [lindex $banks 1] $x $row_y R0
set x [expr {$x + $bank_w}]
put_macro [lindex $banks 2] $x $row_y MY
set x [snap_x [expr {$x + $bank_w + $channel}]]
put_macro [lindex $banks 3] $x $row_y R0
set bank_row_x1 [expr {$x + $bank_w}]

# Tag RAM at the east end of the row, flush with the core edge, pins west towards bank 3 and the pipeline
lassign [macro_size fakeram7_256x32] tag_w tag_h
set tags [instances_of fakeram7_256x32]
require_count fakeram7_256x32 $tags 1
set tag_x [expr {$core_x1 - $tag_w}]
if {$tag_x - $bank_row_x1 < 14.0 + 2 * $halo_x} {
    error "floorplan: only [expr {$tag_x - $bank_row_x1}] um between bank 3 and the tag RAM"
}
put_macro [lindex $tags 0] $tag_x [snap_y [expr {$row_y + $bank_h - $tag_h}]] R0

# Counters, header and journal RAMs on the south edge
# The two counter register files face each other across a short channel near the middle, the header RAM
# is east of them and the journal RAM west of them, each with 14 um of rows or more in between.
lassign [macro_size fakeregfile_128x64] counter_w counter_h
lassign [macro_size fakeram_256x64] header_w header_h
lassign [macro_size fakeram7_128x64] journal_w journal_h
set counters [instances_of fakeregfile_128x64]
require_count fakeregfile_128x64 $counters 2
set headers [instances_of fakeram_256x64]
require_count fakeram_256x64 $headers 1
set journals [instances_of fakeram7_128x64]
require_count fakeram7_128x64 $journals 1
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set counter_gap 20.0
set even_x [snap_x [expr {$middle - $counter_gap / 2.0 - $counter_w}]]
set odd_x [snap_x [expr {$middle + $counter_gap / 2.0}]]
put_macro [lindex $counters 0] $even_x $core_y0 MY
put_macro [lindex $counters 1] $odd_x $core_y0 R0
set journal_x [snap_x [expr {$even_x - $channel - $journal_w}]]
put_macro [lindex $journals 0] $journal_x $core_y0 MY
set header_x [snap_x [expr {$odd_x + $counter_w + $channel}]]
put_macro [lindex $headers 0] $header_x $core_y0 R0
set header_x1 [expr {$header_x + $header_w}]

# Pins
# North and south pins are on M5, east and west pins on M4, each on its track grid.
proc track {value offset pitch} { expr {$offset + round(($value - $offset) / $pitch) * $pitch} }

proc ports_named {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
    }
    lsort -dictionary -unique $names
}

# Spread the ports evenly along one edge, between two coordinates along that edge
proc place_row {names edge from to} {
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($to - $from) / double($count)}]
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        switch -- $edge {
            north { place_pin -pin_name $name -layer M5 -location [list [track $position 0.012 0.048] $::die_y1] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list [track $position 0.012 0.048] 0] -force_to_die_boundary }
            east { place_pin -pin_name $name -layer M4 -location [list $::die_x1 [track $position 0.012 0.048]] -force_to_die_boundary }
            west { place_pin -pin_name $name -layer M4 -location [list 0 [track $position 0.012 0.048]] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
    puts "floorplan: $count pins on the $edge edge from [format %.1f $from] to [format %.1f $to] um"
}

# AXI4 manager on the north edge
# Write and read data are interleaved by bit with the strobes among them. The address, response and
# handshake pins follow towards the pipeline in the east.
set north {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend north "m_axi_wdata\[$bit\]" "m_axi_rdata\[$bit\]"
    if {$bit % 8 == 7} { lappend north "m_axi_wstrb\[[expr {$bit / 8}]\]" }
}
set north [lmap name $north { expr {[llength [get_ports -quiet $name]] ? $name : [continue]} }]
set axi_all [ports_named m_axi_*]
set axi_control [lmap name $axi_all { expr {$name in $north ? [continue] : $name} }]
place_row [concat $north $axi_control] north [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}]

# Lookup and commit ports on the east edge, below the tag RAM
set east_top [expr {$row_y - 2.0}]
place_row [concat [ports_named lookup_*] [ports_named commit_*]] east [expr {$core_y0 + 1.0}] $east_top

# Relocation port on the south edge, east of the header RAM
place_row [ports_named relocation_*] south [expr {$header_x1 + $halo_x}] [expr {$core_x1 - 1.0}]

# Core clock at the southwest corner
place_row {core_clk} south [expr {$core_x0 + 0.5}] [expr {$core_x0 + 1.5}]

# Resets, scan and register ring on the west edge, below bank 0
set west [concat {core_rst_n axi_rst_n scan_en} [ports_named scan_in*] [ports_named scan_out*] \
    {ring_rst_n ring_clk} [ports_named ring_in_*] [ports_named ring_out_*]]
place_row $west west [expr {$core_y0 + 2.0}] [expr {$row_y - 2.0}]

# Refuse a port that no group has placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] belongs to no pin group"
    }
}
