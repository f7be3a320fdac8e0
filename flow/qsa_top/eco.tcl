# Timing ECO on the routed top, placement part
# Repairs the routed database against its own extraction and global-routes what changed; eco_route.tcl
# then routes it in detail. Both write into the eco flow variant, whose finish and GDS steps the flow runs.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRE_FINAL_REPORT_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(QSA_SDC)
set_propagated_clock [all_clocks]

# Parasitics of the routed layout
if {![file exists $::env(ECO_SOURCE)/6_final.spef]} {
  error "eco.tcl: no $::env(ECO_SOURCE)/6_final.spef"
}
read_spef $::env(ECO_SOURCE)/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slice abstract
# The slice master in the database must carry every obstruction of the slice's routed abstract. A top placed
# against an earlier abstract lacks its implant layers, which no top cell or wire touches, so they are added.
set slice_master [[ord::get_db] findMaster qsa_slice]
set lef_text [read [open $::env(SLICE_LEF)]]
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n\s*END qsa_slice} $lef_text -> obstruction_text]} {
  error "eco.tcl: no OBS section for qsa_slice in $::env(SLICE_LEF)"
}
set present {}
foreach box [$slice_master getObstructions] {
  lappend present [[$box getTechLayer] getName]
}
set added 0
foreach {-> layer_name body} [regexp -all -inline {LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)} $obstruction_text] {
  if {$layer_name in $present} {
    continue
  }
  set layer [$tech findLayer $layer_name]
  foreach {-> x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $body] {
    set box [odb::dbBox_create $slice_master $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    if {$box eq "NULL" || $box eq ""} {
      error "eco.tcl: could not add the $layer_name obstruction to qsa_slice"
    }
    incr added
  }
}
puts "eco: $added obstructions added to the qsa_slice master"

# Cell locations and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Masters
# Repair may use only the masters that the routed database already holds, so that the router keeps its
# pin-access classes. Run top-9e's new masters (Vt swaps, BUFx16f, delay buffers) took the unique instances
# from 400 to 427, and both of its routes stopped in the third pass with DRT-1231 on a flop whose cell and
# wires had not changed. The clock tree's own repairs are made in the tree stage (clock_trunk.tcl).
set used [dict create]
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] 1
}
unset_dont_use [get_lib_cells */SDFH*]
set unused {}
foreach lib_cell [get_lib_cells */*] {
  if {![dict exists $used [get_name $lib_cell]]} {
    lappend unused $lib_cell
  }
}
set_dont_use $unused
puts "eco: [dict size $used] masters in use, [llength $unused] library cells kept out"

# Repair
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Changed cells
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
puts "eco: $changed cells new, moved or resized"

# Wires of every net on a new, moved or resized cell are routed again from the guides.
set cleared 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
puts "eco: wires of $cleared nets cleared"
global_route -end_incremental
global_connect

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
