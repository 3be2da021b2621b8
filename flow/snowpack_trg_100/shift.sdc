# Top level constraints in shift

set ::sdc_mode shift
source [file join [file dirname [info script]] func.sdc]
