# Constraints of one mode as plain SDC, for the hand-off views
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The committed constraints take their mode from SIGNOFF_MODE, as sign-off reads them, and refer port
# delays to a register clock pin once the tree is built. write_sdc then gives a file that needs neither
# the mode variable nor the sign-off script that picks the reference pin.
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

file mkdir $::env(VIEW_DIR)
write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
