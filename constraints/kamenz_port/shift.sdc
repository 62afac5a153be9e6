# Port partition, scan shift
set scan_enable 1
source [file join [file dirname [info script]] test.sdc]
