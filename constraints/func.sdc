# Functional mode for sign-off
source [file join [file dirname [info script]] core_clock.sdc]

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
