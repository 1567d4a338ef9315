# Buckthorn-L2P scan shift mode
set core_period 10000
set scan_enable 1
source [file join [file dirname [info script]] l2p_engine.sdc]
