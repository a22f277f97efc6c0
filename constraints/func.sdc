set collar_select 0
source [file join [file dirname [info script]] at_speed.sdc]
