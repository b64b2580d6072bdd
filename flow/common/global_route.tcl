source [file join [file dirname [info script]] modes.tcl]
source $::env(GLOBAL_ROUTE_SETTINGS_TCL)
