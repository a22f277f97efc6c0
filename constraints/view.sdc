# the functional mode as the timing views are written from it
set timing_view 1
set collar_select 0
source [file join [file dirname [info script]] at_speed.sdc]
