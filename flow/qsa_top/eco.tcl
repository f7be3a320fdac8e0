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

# Grid via pads
source $::env(POST_PDN_TCL)

# Cell locations and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Clock arrival of a pin at the slow corner, with the constraints' derate
proc clock_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "eco.tcl: no clock arrival at $pin_name"
  }
  return $value
}

# Delay buffers in front of one flop's clock pin
# Used where a flop hangs alone on a clock gate's output, which puts it a whole leaf level ahead of its peers.
set ::delay_count 0
proc delay_clock_pin {inst_name target} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm CLK]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inserted 0
  while {[clock_arrival "$inst_name/CLK"] < $target && $inserted < 4} {
    set net [$clock_pin getNet]
    set name "clock_delay_[incr ::delay_count]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_clock"]
    $output setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    set location [$inst getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    incr inserted
  }
  return $inserted
}

# Top flops on core_clk
set top_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    continue
  }
  set value [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {[string is double -strict $value] && $value > 300 && $value < 1e6} {
    lappend top_flops [list [$inst getName] $value]
  }
}
set sum 0.0
foreach entry $top_flops {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / [llength $top_flops]}]
puts [format "eco: %d core_clk top flops, mean clock arrival %.1f ps" [llength $top_flops] $mean]

# Late leaves
# A leaf buffer whose flops sit more than 45 ps after the mean drives a long wire: it takes the next size up.
set upsized {}
foreach entry $top_flops {
  lassign $entry name value
  if {$value < $mean + 45.0} {
    continue
  }
  set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
  set leaf [$driver getInst]
  if {[$leaf getName] in $upsized} {
    continue
  }
  set sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  lappend upsized [$leaf getName]
  if {[dict exists $sizes [[$leaf getMaster] getName]]} {
    $leaf swapMaster [[ord::get_db] findMaster [dict get $sizes [[$leaf getMaster] getName]]]
  }
}
puts "eco: leaf buffers upsized: $upsized"

# Early flops
# Flops alone on a clock gate are brought to within 75 ps of the mean, and the verdict port's valid
# register to within 25 ps of its data registers, which share one leaf level.
set delayed 0
foreach entry $top_flops {
  lassign $entry name value
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {$value < $mean - 75.0 && [llength [$net getITerms]] == 2} {
    incr delayed [delay_clock_pin $name [expr {$mean - 70.0}]]
  }
}
set port_sum 0.0
set port_count 0
foreach pin [get_pins -of_objects [get_cells {vrd_data*}] -filter "name==CLK"] {
  set port_sum [expr {$port_sum + [get_property $pin arrival_max_rise]}]
  incr port_count
}
incr delayed [delay_clock_pin {vrd_valid$_DFF_P_} [expr {$port_sum / $port_count - 25.0}]]
puts "eco: $delayed clock delay buffers; vrd_valid at [format %.1f [clock_arrival {vrd_valid$_DFF_P_/CLK}]] ps"

# Repair
unset_dont_use [get_lib_cells */SDFH*]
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

# Every signal wire is routed again from the guides.
# With old wires kept, the router stopped twice in its third pass on an untouched flop's D pin (DRT-1231).
# The new cell masters change its pin-access classes (400 unique instances became 427), so a kept wire can
# end where no access point is left. That is the likely cause, not a confirmed one.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets cleared"
global_route -end_incremental
global_connect

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
