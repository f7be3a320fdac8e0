# Tree repairs and trunk taps, then port budgets and repair against the built tree

set block [ord::get_db_block]
foreach name $::moved_gates {
  [$block findInst $name] setPlacementStatus PLACED
}
remove_dummy_loads
split_long_clock_nets 60
balance_gated_groups
balance_clock_taps

set ::clock_tree_built 1
source $::env(QSA_SDC)
estimate_parasitics -placement

# The dont-use list keeps scan flops out of synthesis, and would also stop repair from sizing them up.
unset_dont_use [get_lib_cells */SDFH*]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
