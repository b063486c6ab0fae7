# Synthesis of the block with gatesyn, driven by tools.mk
set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Libraries at the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
read_rtl -top $::env(SYNTH_TOP) -unit_per_file -ignore_assertions {*}$::env(SYNTH_RTL)

# Registers stay as written, so that sign-off and the scan chains find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

write_netlist $out/$::env(SYNTH_TOP).v
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
