# Mullingar-IFMA top, functional mode
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] ifma.sdc]
