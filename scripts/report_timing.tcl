# Timing of a placed or routed DEF at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)

# Read the technology, the cells and the SRAM macros without the withdrawn shape
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach lib [glob "$platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}VT_${corner}_nldm_{211120,220122,220123}.lib*"] {
        read_liberty $lib
    }
}
foreach lef $::env(REPORT_MACRO_LEFS) { read_lef $lef }
foreach lib $::env(REPORT_MACRO_LIBS) { read_liberty $lib }
read_def $::env(REPORT_DEF)

# Read the mode's constraints, with propagated clocks once a tree is built
if {$::env(REPORT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc constraints/l2p_engine_${mode}.sdc

# Estimate the wires from the placement
source $platform/setRC.tcl
estimate_parasitics -placement

puts "report_timing: $mode $corner [file tail $::env(REPORT_DEF)]"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance} -digits 1
