# Buckthorn-L2P functional mode, LPDDR4X-3200 grade: sign-off times the same layout at this period
set core_period 1250
set scan_enable 0
source [file join [file dirname [info script]] l2p_engine.sdc]
