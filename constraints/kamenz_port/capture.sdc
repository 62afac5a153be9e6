# Port partition, scan capture
set scan_enable 0
source [file join [file dirname [info script]] test.sdc]
