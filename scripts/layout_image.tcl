# Layout picture of a DEF

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells and the SRAM macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_MACRO_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Drop the supply mesh from the picture so that the cells and macros show
# The block's supply pins are drawn over the whole mesh, so their shapes go too.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        }
    }
}
save_image -resolution 0.25 $::env(IMAGE_PNG)
puts "layout_image: wrote $::env(IMAGE_PNG)"
