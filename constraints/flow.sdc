# Constraints for implementation: the functional mode with scan_en left free, so that the
# shift paths through the scan flip-flops and clock gates are timed and get hold repair
source [file join [file dirname [info script]] core_clock.sdc]

# scan_en changes only between shift and capture, at the 5 ns pace of the shift clock, and
# sign-off holds it constant in both modes. Its paths get seven core cycles for setup (4963 ps)
# and keep the hold check of the launch edge.
set_multicycle_path -setup 7 -from [get_ports scan_en]
set_multicycle_path -hold 6 -from [get_ports scan_en]
