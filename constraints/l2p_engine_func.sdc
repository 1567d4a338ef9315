# Buckthorn-L2P functional mode
set core_period 1250
set scan_enable 0
source [file join [file dirname [info script]] l2p_engine.sdc]
