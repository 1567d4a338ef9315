#!/usr/bin/env tclsh
# Withdrawn SRAM shape check

set withdrawn fakeram7_256x256

# Count instances in a Verilog netlist, comments stripped
proc count_verilog {path name} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all -line {//.*$} $text {} text
    return [regexp -all -line "^\\s*$name\\s+(#\\s*\\(|\\\\?\[A-Za-z_\])" $text]
}

# Count components in a DEF
proc count_def {path name} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [regexp -all -line "^\\s*-\\s+\\S+\\s+$name\\s" $text]
}

# Count structure references (SREF and AREF) in a GDS stream
proc count_gds {path name} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set count 0
    set in_reference 0
    while {1} {
        set head [read $channel 4]
        if {[string length $head] < 4} break
        binary scan $head Sucu length type
        if {$length < 4} break
        set body [read $channel [expr {$length - 4}]]
        switch -- $type {
            10 - 11 { set in_reference 1 }
            18 {
                if {$in_reference && [string trimright $body "\0"] eq $name} { incr count }
            }
            17 { set in_reference 0 }
        }
        if {$type == 4} break
    }
    close $channel
    return $count
}

if {[llength $argv] == 0} {
    puts stderr "usage: tclsh check_withdrawn_macro.tcl NETLIST.v|LAYOUT.def|LAYOUT.gds ..."
    exit 2
}

# Check every file named, and fail on the first instance found
set failed 0
foreach path $argv {
    if {![file readable $path]} {
        puts "check_withdrawn_macro: FAIL $path cannot be read"
        set failed 1
        continue
    }
    switch -glob -- [string tolower $path] {
        *.def - *.def.gz { set count [count_def $path $withdrawn] }
        *.gds - *.gds.gz - *.gds2 { set count [count_gds $path $withdrawn] }
        default { set count [count_verilog $path $withdrawn] }
    }
    if {$count > 0} {
        puts "check_withdrawn_macro: FAIL $path holds $count instance(s) of $withdrawn"
        set failed 1
    } else {
        puts "check_withdrawn_macro: ok $path holds no $withdrawn"
    }
}
exit $failed
