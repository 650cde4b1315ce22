# Port register distances in a database

read_db $::env(PORT_REGISTER_ODB)
source [file join [file dirname [info script]] port_registers.tcl]
