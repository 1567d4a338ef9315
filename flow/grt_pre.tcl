# Global route repair

# Repair setup only at global route. Hold is padded on the routed block against its extracted wires: here
# the repair put in about five cells for each end that missed, on wires that detailed routing then moved.
proc repair_timing_helper {args} {
    set options [list -setup -verbose]
    if {[info exists ::env(SETUP_SLACK_MARGIN)]} { lappend options -setup_margin $::env(SETUP_SLACK_MARGIN) }
    if {[info exists ::env(TNS_END_PERCENT)]} { lappend options -repair_tns $::env(TNS_END_PERCENT) }
    repair_timing {*}$options {*}$args
}
