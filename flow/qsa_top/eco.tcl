# Timing ECO on the routed top
# Repairs setup and hold against the routed layout's own parasitics, then reroutes only what changed. The result
# is written as the routed database of the eco flow variant, whose finish and GDS steps the flow then runs.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(QSA_TOP_DIR)/final_rc.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(QSA_SDC)
set_propagated_clock [all_clocks]

# Parasitics of the routed layout
# The final report's extraction of the same wires; one extraction serves both corners, as there.
if {![file exists $::env(ECO_SOURCE)/6_final.spef]} {
  error "eco.tcl: no $::env(ECO_SOURCE)/6_final.spef"
}
read_spef $::env(ECO_SOURCE)/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cell locations and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells */SDFH*]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Wires of every net on a new, moved or resized cell are rerouted.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $changed cells new, moved or resized"
global_route -end_incremental

# Detailed route of the changed nets, then fill and supplies
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
