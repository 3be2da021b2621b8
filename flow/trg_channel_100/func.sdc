# Channel partition constraints in func

set sdc_mode func
source [file join [file dirname [info script]] trg_channel_100.sdc]
