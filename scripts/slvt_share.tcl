# Share of SLVT cells in a placed or routed DEF

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells of every threshold and the SRAM macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SHARE_MACRO_LEFS) { read_lef $lef }
read_def $::env(SHARE_DEF)

# Count standard cells by threshold; fill, decap and taps are left out because they switch nothing
set counts [dict create L 0 R 0 SL 0]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        incr physical
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr counts $vt
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    puts "slvt_share: FAIL no standard cell was found in $::env(SHARE_DEF)"
    exit 1
}

# Judge against the limit of the specification
set limit 25.0
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d cells (LVT %d, RVT %d, SLVT %d), %d fill, decap and tap cells left out" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $physical]
puts [format "slvt_share: SLVT %.1f%% of the cells (limit %.0f%%)" $share $limit]
if {$share > $limit} {
    puts "slvt_share: FAIL"
    exit 1
}
puts "slvt_share: PASS"
