# Parasitics of a routed DEF, extracted as sign-off extracts them
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The extraction counts each via with the platform's cut resistance, which the technology LEF
# leaves out. Without it the long port nets read up to 30 ohms low.
set tech [ord::get_db_tech]
set values [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $values line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    [$tech findLayer $via] setResistance [expr {$kohms * 1000.0}]
  }
}
close $values

# One set of rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
