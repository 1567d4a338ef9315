#!/usr/bin/env tclsh
# Equivalence job for eqcheck

if {[llength $argv] != 7} {
    puts stderr "usage: tclsh equiv_job.tcl WORK_DIR NETLIST STAGES_DIR TOP LIBS RTL INCLUDES"
    exit 2
}
lassign $argv work_dir netlist stages top libs rtl includes

# Resolve the working folder past any link, and start it empty
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so the inputs go
# one folder below it.
file mkdir $work_dir
set work_dir [exec realpath $work_dir]
file delete -force [file join $work_dir in] [file join $work_dir job.yaml]
file mkdir [file join $work_dir in]
puts "equiv_job: working in $work_dir"

# Write the reference from the RTL, without the scan outputs that the layout adds
set ref_args [list --top $top -o [file join $work_dir in ref.v] --findings [file join $work_dir in ref.findings] \
    --remove-port scan_out]
foreach lib $libs { lappend ref_args --lib $lib }
foreach folder $includes { lappend ref_args -I $folder }
puts "equiv_job: writing the reference of $top"
exec gatesyn ref {*}$ref_args {*}$rtl >@stdout 2>@stderr

# Copy the netlist with scan_out turned into an inner wire
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regsub {\moutput\s+(\[[0-9]+:[0-9]+\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text]} {
    puts stderr "equiv_job: $netlist declares no output scan_out"
    exit 1
}
regsub {(module\s+\S+\s*\([^;]*?)\mscan_out\M\s*,\s*} $text {\1} text
regsub {(module\s+\S+\s*\([^;]*?),\s*\mscan_out\M(\s*\))} $text {\1\2} text
set channel [open [file join $work_dir in net.v] w]
puts -nonewline $channel $text
close $channel
puts "equiv_job: copied $netlist without scan_out"

# Bring the synthesis stages as hints
if {[file isdirectory $stages]} {
    file copy $stages [file join $work_dir in stages]
    set hints "\nhints: \['in/stages'\]"
} else {
    puts "equiv_job: no stages in $stages, so the job runs without hints"
    set hints ""
}

# Unknown values in the RTL may take any value in the netlist
set golden_x free
set findings [file join $work_dir in ref.findings]
if {[file exists $findings]} {
    set channel [open $findings r]
    set kinds [lsort -unique [lmap line [split [read $channel] "\n"] { expr {[string trim $line] eq "" ? [continue] : [lindex $line 0]} }]]
    close $channel
    if {[llength [lsearch -all -inline -regexp $kinds {^(x|undriven|full_case|parallel_case)$}]]} {
        set golden_x dont_care
        puts "equiv_job: the reference holds unknown values ([join $kinds {, }]), so golden_x is dont_care"
    }
}

# Write the job: both clocks, the scan enable held low, taps and fill dropped
set lib_list [join [lmap lib $libs { format '%s' $lib }] ", "]
set channel [open [file join $work_dir job.yaml] w]
puts $channel "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[$lib_list\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \['core_clk', 'ring_clk'\]
control_rule: off
constants: {scan_en: 0}
ignored_cells: \['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_SL'\]$hints
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $channel
puts "equiv_job: wrote [file join $work_dir job.yaml]"
