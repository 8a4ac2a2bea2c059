# Global route hook of the low-power revisions

source [file join [file dirname [info script]] power_test.tcl]
source $::env(FLOW_DIR_ELGAFAR)/global_route_150.tcl
