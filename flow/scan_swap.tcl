# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Swap every plain rising-edge flop for the scan flop of the same drive and threshold
# SDFH has only QN, like the DFFHQN that it replaces, so the function stays the same with SE low. The
# scan inputs stay open until the chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        if {[string match DFF* $master_name]} { lappend kept $master_name }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for $master_name" }

    # Note the nets, then replace the instance under the same name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Open every clock gate while the chains shift, since a closed gate would stop its part of a chain
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set test_pin [$inst findITerm SE]
    if {[$test_pin getNet] ne "NULL"} { $test_pin disconnect }
    $test_pin connect $scan_enable
    incr gates
}

puts "scan_swap: $swapped flops swapped to SDFH, $gates clock gates opened by scan_en"
foreach {master_name} [lsort -unique $kept] {
    puts "scan_swap: [llength [lsearch -all $kept $master_name]] instances of $master_name stay out of the chains"
}
