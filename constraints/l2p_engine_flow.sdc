# Buckthorn-L2P constraints for the layout flow

# Functional clocks, scan_en free
# The flow leaves scan_en free so that it also repairs hold on the shift paths. Sign-off holds scan_en
# by case analysis in each mode instead.
# The layout is built and closed at the LPDDR4X-3733 grade's period.
set core_period 1070
source [file join [file dirname [info script]] l2p_engine.sdc]

# scan_en has a delay on each clock, and each one times the scan enables of its own domain. The views
# across the domains would put the other clock's port delay under the 1,070 ps crossing bound.
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
