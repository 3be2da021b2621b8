# Channel partition constraints in shift

set sdc_mode shift
source [file join [file dirname [info script]] trg_channel_100.sdc]
