# Power grid: rails on M1 and M2, straps on M5 to M7 that reach the macros' M4 pins,
# and the main mesh on M8 and M9

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
# M6 straps are the narrowest that the grid rules give a strap pair, because over the macro rows
# M6 is the only east-west signal layer.
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry the current from the bumps across the block, so their straps stand at half the
# pitch of M7's and take 60% of the area.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

# Vias above M6 at the spacing of the design rules rather than pdngen's default arrays
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# Their supply pins run east-west on M4 and meet the core grid's M5 straps. The grant tables
# and link-manager macros at the south edge get wider M5 straps of their own at a fifth of the
# pitch, since through the core grid's thin straps alone they dropped 15 mV more than the
# cells beside them. A grant table is only 6 um tall, so one M6 strap of the core grid crossed
# it; it gets M6 straps of its own as well.
define_pdn_grid -name grant_tables -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid grant_tables -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid grant_tables -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.3
add_pdn_connect -grid grant_tables -layers {M4 M5}
add_pdn_connect -grid grant_tables -layers {M5 M6}
add_pdn_connect -grid grant_tables -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name link_macros -voltage_domains CORE -macro -cells {fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid link_macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid link_macros -layers {M4 M5}
add_pdn_connect -grid link_macros -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
