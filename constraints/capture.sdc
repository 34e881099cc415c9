# Scan capture mode
set scan_enable 0
source [file join [file dirname [info script]] test_mode.sdc]
