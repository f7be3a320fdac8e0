# Timing ECO on the routed top, in place
# Sourced by the final report's PRE hook (final_rc.tcl) on the filled, routed database, before the flow
# writes 6_final.odb. It repairs the last setup misses against the layout's own extraction by swapping
# cells to their faster Vt only: each swapped cell keeps its footprint, pins and place, so no wire changes
# and nothing is routed again. Run top-12 missed setup by 28.0 ps after routing, and run top-12e's repair
# with new buffers and a detailed route of the changed nets stopped with DRT-1231 on a flop whose pins had
# not changed. Hold and slew misses are not repaired here, since they need cells or wires; the repair
# margins before routing keep them back.
if {![env_var_equals QSA_FINAL_ECO 1]} {
  return
}
if {![env_var_exists_and_non_empty RCX_RULES]} {
  error "final_eco.tcl: no RCX_RULES for the layout's extraction"
}

# Parasitics of the routed layout, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}

# Constraints against the built tree, as after the tree stage
set ::clock_tree_built 1
read_sdc $::env(QSA_SDC)
set_propagated_clock [all_clocks]
puts "final_eco: before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells and places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Vt swaps only. Scan flops are in the dont-use list for synthesis and may swap here as well.
# A swap marks the cell's nets for the global router, which stops with a segmentation fault unless its
# incremental mode is open; the guides that it writes are not used, since nothing is routed again.
unset_dont_use [get_lib_cells */SDFH*]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(QSA_ECO_SETUP_MARGIN) -verbose
global_route -end_incremental

# Every change must be a swap in place to a master of the same size.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "final_eco.tcl: $name is a new cell; the ECO may only swap Vt"
  }
  lassign [dict get $before $name] location master_name
  if {$location ne [$inst getLocation]} {
    error "final_eco.tcl: $name moved; the ECO may only swap Vt"
  }
  set master [$inst getMaster]
  if {$master_name ne [$master getName]} {
    set old [[ord::get_db] findMaster $master_name]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "final_eco.tcl: $name changed size from $master_name to [$master getName]"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "final_eco.tcl: the cell count changed"
}
puts "final_eco: $swapped cells swapped to a faster Vt"
puts "final_eco: after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
file delete $::env(RESULTS_DIR)/6_eco.spef
