# DEF of a saved stage, for the checks and for sign-off's early run
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
write_def $::env(STAGE_DEF)
