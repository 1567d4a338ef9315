# Via resistance for extraction

# The technology LEF gives the cut layers no resistance, so extraction would take every via as a short.
# Each cut layer gets the per-cut resistance that the platform sets for wire estimates (in kilohms).
proc set_cut_resistance {platform} {
    set tech [ord::get_db_tech]
    set file [open [file join $platform setRC.tcl]]
    set count 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
            [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
            incr count
        }
    }
    close $file
    if {$count == 0} {
        error "cut_rc: no via resistance found in [file join $platform setRC.tcl]"
    }
    puts "cut_rc: resistance set on $count cut layers"
}
