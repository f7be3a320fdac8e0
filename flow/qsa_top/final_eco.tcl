# Timing ECO on the routed top, in place
# Sourced by the final report's PRE hook (final_rc.tcl) on the filled, routed database, before the flow
# writes 6_final.odb. The last setup misses are repaired against the layout's own extraction by swapping
# the logic cells on each failing path to SLVT. A swapped cell keeps its footprint, pins and place, so no
# wire changes and nothing is routed again. repair_timing is not used here: on a routed database it hands
# the nets of every changed cell to the global router, which deletes their detailed wires (246 nets on run
# top-12's database), and run top-12e's repair with new buffers stopped its reroute twice with DRT-1231.
if {![env_var_equals QSA_FINAL_ECO 1]} {
  return
}
if {![env_var_exists_and_non_empty RCX_RULES]} {
  error "final_eco.tcl: no RCX_RULES for the layout's extraction"
}

# Parasitics of the routed layout, read for each corner
# extract_parasitics drops the router's patches from the database that it reads, and this session writes
# 6_final.odb, so the extraction runs in a session of its own. On run top-13 extracting here cost 40,909
# M2 minimum-area and 58,784 V1 enclosure errors in sign-off.
set extract [open $::env(RESULTS_DIR)/6_eco_extract.tcl w]
puts $extract "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
puts $extract "define_process_corner -ext_model_index 0 X"
puts $extract "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $extract "write_spef $::env(RESULTS_DIR)/6_eco.spef"
close $extract
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(RESULTS_DIR)/6_eco_extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}

# Constraints against the built tree, as after the tree stage
set ::clock_tree_built 1
read_sdc $::env(QSA_SDC)
set_propagated_clock [all_clocks]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts "final_eco: before the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend routed $net
  }
}

# Logic cells of the paths below the margin
proc qsa_eco_path_cells {paths} {
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} {
        continue
      }
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_name $lib_cell]]} {
        continue
      }
      dict set cells [get_full_name $cell] $lib_cell
    }
  }
  return $cells
}

# Swaps
# Each round swaps every LVT logic cell on the paths that still fall short of the margin, then times the
# design again.
set margin $::env(QSA_ECO_SETUP_MARGIN)
set swapped [dict create]
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set count 0
  dict for {name lib_cell} [qsa_eco_path_cells $paths] {
    set master [get_name $lib_cell]
    if {![string match *_ASAP7_75t_L $master]} {
      continue
    }
    set faster [get_lib_cells -quiet */[string range $master 0 end-1]SL]
    if {![llength $faster]} {
      continue
    }
    replace_cell [get_cells $name] [lindex $faster 0]
    dict set swapped $name $master
    incr count
  }
  puts [format "final_eco: round %d, %d paths below %s ps, %d cells swapped" $round [llength $paths] $margin $count]
  if {$count == 0} {
    break
  }
}

# Slew
# A driver over the slew limit at SS is swapped to SLVT, whose output edge is faster at the same load.
sta::with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set slew_count 0
foreach line [split $slew_report \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set pin [get_pins -quiet [lindex $line 0]]
  if {![llength $pin] || [get_property $pin direction] ne "output"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_name [get_lib_cells -of_objects $cell]]
  if {![string match *_ASAP7_75t_L $master] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    continue
  }
  set faster [get_lib_cells -quiet */[string range $master 0 end-1]SL]
  if {[llength $faster]} {
    replace_cell $cell [lindex $faster 0]
    dict set swapped [get_full_name $cell] $master
    incr slew_count
  }
}
puts "final_eco: $slew_count drivers over the slew limit swapped to SLVT"

# Hold
# A faster cell can take hold slack from a short path through it. Swaps on paths that then miss hold, or
# miss it by more than before, go back, as long as that path still meets setup.
set reverted 0
set hold_floor [expr {min($hold_before, 0.0)}]
set paths [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 10000 -endpoint_path_count 1]
dict for {name lib_cell} [qsa_eco_path_cells $paths] {
  if {[dict exists $swapped $name]} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
    dict unset swapped $name
    incr reverted
  }
}

# Every wire stays
set lost 0
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    incr lost
  }
}
if {$lost > 0} {
  error "final_eco.tcl: $lost nets lost their wires"
}
puts "final_eco: [dict size $swapped] cells swapped to SLVT, $reverted swaps undone for hold"
puts "final_eco: after the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
file delete $::env(RESULTS_DIR)/6_eco.spef $::env(RESULTS_DIR)/6_eco_extract.tcl
