set collar_select 1
source [file join [file dirname [info script]] at_speed.sdc]
