# Hand-off views of the routed block

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set top $::env(VIEW_TOP)

# Read the routed database and the cells of this corner
# Only the dated set that the flow reads is taken, so that a later library in the kit is not read as well.
read_db $::env(VIEW_ODB)
foreach vt {L R SL} {
    foreach lib [glob "$platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}VT_${corner}_nldm_{211120,220122,220123}.lib*"] {
        read_liberty $lib
    }
}
foreach lib $::env(VIEW_MACRO_LIBS) { read_liberty $lib }

# Read the functional constraints against the built tree, without the input drivers
# A driving cell on the ports would count into every arc of the timing view, so the top would see the
# block's inputs slower and its hold better than they are.
set ::clock_tree_built 1
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# Load the routed wires, which OpenROAD extracted from the final DEF with the vias' resistance
read_spef $out/${top}_${corner}.spef

# Write the constraints of another mode or grade as timed (shift, or func_3200 for the 3200 grade's
# functional mode), in a session of their own
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne "func"} {
    write_sdc -no_timestamp $out/${top}_$::env(VIEW_MODE).sdc
    puts "views: wrote $out/${top}_$::env(VIEW_MODE).sdc"
    exit
}

# Write the timing view of this corner
write_timing_model -library_name ${top}_${corner} $out/${top}_${corner}.lib
puts "views: wrote $out/${top}_${corner}.lib and $out/${top}_${corner}.spef"

# Write the abstract and the constraints once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/${top}.lef
    write_sdc -no_timestamp $out/${top}_func.sdc
    puts "views: wrote $out/${top}.lef and $out/${top}_func.sdc"
}
