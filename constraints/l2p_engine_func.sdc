# Buckthorn-L2P functional mode, LPDDR4X-3733 grade: the layout is built and closed at this period
set core_period 1070
set scan_enable 0
source [file join [file dirname [info script]] l2p_engine.sdc]
