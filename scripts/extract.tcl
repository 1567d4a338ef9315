# Parasitics of a routed DEF

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells and the SRAM macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_MACRO_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Extract with the via resistance and write the SPEF
source [file join [file dirname [info script]] .. flow cut_rc.tcl]
set_cut_resistance $platform
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
