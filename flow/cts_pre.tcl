# Clock tree preparation

source [file join [file dirname [info script]] clock_trace.tcl]

# Take the SRAM clock pins off their nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the flops.
# The pins are hung on the register tree once it is built.
set block [ord::get_db_block]
set clock_nets [register_clock_nets]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} continue
        lassign [clock_root_of_net $net] root gated
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $root]
        $iterm disconnect
    }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"

# Estimate clock wires on M5, where the tree is routed, in place of the platform's mean
set_wire_rc -clock -layer M5
