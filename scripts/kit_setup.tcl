#!/usr/bin/env tclsh
# Kit set-up for integration

set withdrawn fakeram7_256x256
set top l2p_engine
set masters {fakeram7_64x256 4 fakeram7_256x32 1 fakeram_256x64 1 fakeram7_128x64 1 fakeregfile_128x64 2}
set root [file dirname [file dirname [file normalize [info script]]]]

# Read the options
set usage "usage: tclsh kit_setup.tcl ?--out DIR? ?--build DIR? ?--require-views? ?PLATFORM_DIR?"
set build [file join $root build]
set out ""
set require_views 0
set platform ""
while {[llength $argv] > 0} {
    set argv [lassign $argv word]
    switch -- $word {
        --out - --build {
            if {[llength $argv] == 0} {
                puts stderr $usage
                exit 2
            }
            set argv [lassign $argv [string range $word 2 end]]
        }
        --require-views { set require_views 1 }
        -h - --help {
            puts $usage
            exit 0
        }
        default {
            if {[string match -* $word] || $platform ne ""} {
                puts stderr $usage
                exit 2
            }
            set platform $word
        }
    }
}
if {$out eq ""} { set out [file join $build kit] }

set problems 0
set notes 0
proc problem {text} {
    global problems
    incr problems
    puts "kit_setup: ERROR $text"
}
proc note {text} {
    global notes
    incr notes
    puts "kit_setup: note $text"
}
proc row {item status file} {
    puts [format "  %-30s %-8s %s" $item $status $file]
}

# Show a path from the kit or the repository by its part under that folder
proc shown {path} {
    foreach base [list $::kit $::root] {
        if {[string first "$base/" $path] == 0} { return [string range $path [string length "$base/"] end] }
    }
    return $path
}

# Find the kit
if {$platform ne ""} {
    set origin "the command line"
} elseif {[info exists env(PLATFORM_DIR)] && $env(PLATFORM_DIR) ne ""} {
    set platform $env(PLATFORM_DIR)
    set origin PLATFORM_DIR
} elseif {[info exists env(FLOW_HOME)] && $env(FLOW_HOME) ne ""} {
    set platform [file join $env(FLOW_HOME) platforms asap7]
    set origin FLOW_HOME
} else {
    puts "kit_setup: ERROR no kit given, and neither PLATFORM_DIR nor FLOW_HOME is set"
    exit 1
}
set kit [file normalize $platform]
if {![file isdirectory $kit]} {
    puts "kit_setup: ERROR the kit $platform (from $origin) is not a folder"
    exit 1
}
puts "kit_setup: kit $kit (from $origin)"

# Build the macro list
puts "kit_setup: building the macro list in [shown $out]"
if {[catch {exec [info nameofexecutable] [file join $root scripts macro_list.tcl] $kit $out 2>@1} output]} {
    puts [string trimright [regsub {child process exited abnormally$} $output {}]]
    puts "kit_setup: ERROR scripts/macro_list.tcl refused the kit, so no list was made"
    puts "kit_setup: FAIL (1 problem)"
    exit 1
}
puts $output

# Read it back as the flow will
set channel [open [file join $out macros.mk] r]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
regexp -line {^MACRO_LEFS = (.*)$} $text -> macro_lefs
regexp -line {^MACRO_LIBS = (.*)$} $text -> macro_libs
set macro_lefs [lrange $macro_lefs 0 end]
set macro_libs [lrange $macro_libs 0 end]
set listed [dict create]
foreach lef $macro_lefs { dict set listed [file rootname [file tail $lef]] lef $lef }
foreach lib $macro_libs { dict set listed [file rootname [file tail $lib]] lib $lib }

# Print the table head
puts ""
row Item Status File
puts ""

# Check the technology and cell LEFs
puts "kit_setup: checking the standard cells"
proc kit_file {item relative} {
    set path [file join $::kit $relative]
    if {![file exists $path]} {
        row $item missing $relative
        problem "the kit has no $relative"
        return ""
    }
    row $item present $relative
    if {[file type $path] eq "link"} { note "$relative is a link to [file readlink $path]" }
    return [file normalize $path]
}
set tech_lef [kit_file "Technology LEF" lef/asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach vt {L R SL} {
    lappend cell_lefs [kit_file "Cell LEF $vt" lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}

# Check the cell Liberty of each corner
# Every file is named with its date, because a pattern would also take the later SIMPLE library that
# the kit holds beside the one that the flow and sign-off read.
set kinds {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz}
foreach corner {SS TT FF} {
    set files {}
    set missing {}
    set links {}
    foreach vt {LVT RVT SLVT} {
        foreach {kind date extension} $kinds {
            set relative lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}${extension}
            set path [file join $kit $relative]
            if {![file exists $path]} {
                lappend missing $relative
                continue
            }
            if {[file type $path] eq "link"} { lappend links $relative [file readlink $path] }
            lappend files [file normalize $path]
        }
    }
    set total [expr {[llength $files] + [llength $missing]}]
    if {[llength $missing] == 0} {
        row "Cell Liberty $corner" present "$total dated files in lib/NLDM"
    } else {
        row "Cell Liberty $corner" missing "[llength $missing] of $total files"
    }
    foreach relative $missing { problem "the kit has no $relative" }
    foreach {relative target} $links { note "$relative is a link to $target" }
    set cell_libs($corner) $files
}

# Check every listed macro for the withdrawn shape, by its file names and the names inside
puts "kit_setup: checking the [dict size $listed] listed macros for $withdrawn"
proc names_in {path comment pattern} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    regsub -all $comment $text { } text
    set names {}
    foreach {match name} [regexp -all -inline -line $pattern $text] { lappend names [string trim $name \"] }
    return $names
}
set lef_of [dict create]
set lib_of [dict create]
dict for {name entry} $listed {
    set reasons {}
    if {$name eq $withdrawn} { lappend reasons "by file name" }
    if {[dict exists $entry lef]} {
        set lef [dict get $entry lef]
        # Property definitions also begin with MACRO, so only a line that holds the name alone is taken.
        foreach macro [names_in $lef {(?n)#.*$} {^\s*MACRO\s+(\S+)\s*$}] {
            if {$macro eq $withdrawn} { lappend reasons "as a MACRO in [shown $lef]" }
            if {![dict exists $lef_of $macro]} { dict set lef_of $macro $lef }
        }
    }
    if {[dict exists $entry lib]} {
        set lib [dict get $entry lib]
        foreach cell [names_in $lib {/\*.*?\*/} {\mcell\s*\(\s*("?[^\s")]+"?)\s*\)}] {
            if {$cell eq $withdrawn} { lappend reasons "as a cell in [shown $lib]" }
            if {![dict exists $lib_of $cell]} { dict set lib_of $cell $lib }
        }
    }
    if {[llength $reasons] > 0} {
        problem "the macro list holds the withdrawn $withdrawn under $name, [join $reasons { and }]"
    }
}

# Check that the list holds each SRAM master of the block with both views
puts "kit_setup: checking the SRAM masters of $top"
set sram_lefs {}
set sram_libs {}
foreach {master count} $masters {
    set lacks {}
    foreach {view table} {LEF lef_of Liberty lib_of} {
        if {[dict exists [set $table] $master]} {
            set path [dict get [set $table] $master]
            row "$master x$count $view" present [shown $path]
            if {$view eq "LEF"} { lappend sram_lefs $path } else { lappend sram_libs $path }
        } else {
            row "$master x$count $view" missing "not in the macro list"
            lappend lacks $view
        }
    }
    if {[llength $lacks] > 0} {
        set plural [expr {$count == 1 ? "instance" : "instances"}]
        problem "$master ($count $plural in $top) has no [join $lacks { and no }] in the macro list"
    }
}

# Check the RC rules
puts "kit_setup: checking the RC rules"
set rc_rules [kit_file "RC rules" rcx_patterns.rules]

# Check the block's views, committed and built
puts "kit_setup: checking the views of $top"
proc view_file {item path} {
    if {[file exists $path]} {
        row $item present [shown $path]
    } else {
        row $item missing [shown $path]
        lappend ::missing_views $path
    }
    return [file normalize $path]
}
set views [dict create]
set missing_views {}
dict set views L2P_LEF [view_file "Committed LEF" [file join $root views $top.lef]]
foreach corner {SS TT FF} {
    dict set views L2P_LIB_$corner [view_file "Committed Liberty $corner" [file join $root views ${top}_$corner.lib]]
}
if {$require_views} {
    foreach path $missing_views { problem "the committed view [shown $path] is missing" }
} elseif {[llength $missing_views] > 0} {
    note "[llength $missing_views] of 4 committed views are missing, which --require-views makes an error"
}

# A built view is only noted when missing, because make views writes it from the final layout.
set built [file join $build $top views]
set missing_views {}
dict set views L2P_GDS [view_file "Built GDS" [file join $built $top.gds]]
dict set views L2P_NETLIST [view_file "Built netlist" [file join $built $top.v]]
foreach corner {SS TT FF} {
    dict set views L2P_SPEF_$corner [view_file "Built SPEF $corner" [file join $built ${top}_$corner.spef]]
}
dict set views L2P_SDC [view_file "Built SDC func" [file join $built ${top}_func.sdc]]
if {[llength $missing_views] > 0} {
    note "[llength $missing_views] of 6 built views are missing until make views has run"
}
puts ""

# Leave no list or path file behind from a kit that failed
# A flow that includes the folder's macros.mk would otherwise read a list that failed its check.
set tcl_file [file join $out kit.tcl]
set shell_file [file join $out kit.sh]
if {$problems > 0} {
    foreach name {macros.mk macros.txt kit.tcl kit.sh} { file delete [file join $out $name] }
    puts "kit_setup: removed the macro list from [shown $out]"
    puts "kit_setup: FAIL ($problems [expr {$problems == 1 ? "problem" : "problems"}])"
    exit 1
}

# Write the paths for Tcl and the shell
set paths [list \
    L2P_KIT_DIR $kit \
    L2P_TECH_LEF $tech_lef \
    L2P_CELL_LEFS $cell_lefs \
    L2P_CELL_LIBS_SS $cell_libs(SS) \
    L2P_CELL_LIBS_TT $cell_libs(TT) \
    L2P_CELL_LIBS_FF $cell_libs(FF) \
    L2P_MACRO_LEFS $macro_lefs \
    L2P_MACRO_LIBS $macro_libs \
    L2P_SRAM_LEFS $sram_lefs \
    L2P_SRAM_LIBS $sram_libs \
    L2P_RCX_RULES $rc_rules]
set paths [concat $paths $views]
set tcl [open $tcl_file w]
set shell [open $shell_file w]
puts $tcl "# Paths for $top, written by scripts/kit_setup.tcl from $kit"
puts $shell "# Paths for $top, written by scripts/kit_setup.tcl from $kit"
foreach {name value} $paths {
    puts $tcl [list set $name $value]
    puts $shell "export $name='[string map [list ' {'\''}] [join $value { }]]'"
}
close $tcl
close $shell
puts "kit_setup: wrote [shown $tcl_file] and [shown $shell_file]"
puts "kit_setup: PASS ($notes [expr {$notes == 1 ? "note" : "notes"}])"
