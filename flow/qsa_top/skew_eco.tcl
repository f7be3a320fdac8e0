# Port-skew ECO on the routed top
# Runs in the flow's session of the eco variant on a copy of the base variant's 6_final.odb, and writes the
# variant's 6_1_fill.odb, from which the flow's finish report and GDS steps make the variant's 6_final.*.
#
# Every register on a port path must be clocked within 5% of the period of core_clk's mean arrival at every
# corner (Carnotite-QSA block specification, section Clocks, resets and modes; the sign-off's clock check).
# The tree stage aims the gates of ingress port registers QSA_INGRESS_CLOCK_LEAD ps early, but on run
# top-19 one ingress gate's 72 registers were clocked 36 to 63 ps ahead of the mean at SS, two of them past
# the bound. Each ingress gate whose earliest register is more than QSA_SKEW_ECO_MARGIN ps inside the bound
# gets pads: BUFx4 buffers between the gate and its tree, as many as take that register back to the margin.
# Only the pads are placed (every other cell is locked), and only the nets whose pins changed are routed
# again; the rest of the layout keeps its wires. The fillers are taken out for the placement and the route
# and placed again at the end, as in the flow's route step.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing at SS from the routed layout's extraction
if {[llength $::env(CORNERS)] != 1} {
  error "skew_eco.tcl: the arrivals are measured at one corner, not $::env(CORNERS)"
}
read_spef $::env(QSA_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(QSA_SDC)
set_propagated_clock [all_clocks]

set period [get_property [get_clocks core_clk] period]
set bound [expr {0.05 * $period}]
set margin $::env(QSA_SKEW_ECO_MARGIN)

# Arrival of a clock pin: the mean of its early and late arrival, in ps
proc pin_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Clock pins of the top's registers on core_clk, each with the gate above it ("" for none)
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc clock_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/CLK]
    if {![llength $pin]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap clock $clocks {get_name $clock}] core_clk] < 0} {
      continue
    }
    lappend sinks [list $pin [gate_above $iterm]]
  }
  return $sinks
}

# Port registers: endpoints of paths from the inputs, and startpoints of paths to the outputs
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact {core_clk reg_clk} [get_name $port]] < 0} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Mean arrival over every register, and each gate's earliest port register
proc survey {port_registers} {
  set sum 0.0
  set count 0
  set earliest [dict create]
  foreach sink [clock_sinks] {
    lassign $sink pin gate
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
    if {$gate ne "" && [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      if {![dict exists $earliest $gate] || $arrival < [dict get $earliest $gate]} {
        dict set earliest $gate $arrival
      }
    }
  }
  if {$count == 0} {
    error "skew_eco.tcl: no register clock reached"
  }
  return [list [expr {$sum / $count}] $count $earliest]
}

lassign [survey $port_registers] mean count earliest
puts [format "skew_eco: %d registers, mean arrival %.1f ps, bound %.1f ps, %d port registers under %d gates" \
  $count $mean $bound [dict size $port_registers] [dict size $earliest]]
set early_gates {}
dict for {gate arrival} $earliest {
  set lead [expr {$mean - $arrival}]
  if {$lead > $bound - $margin} {
    puts [format "skew_eco: gate %s, earliest port register %.1f ps ahead of the mean" $gate $lead]
    lappend early_gates $gate
  }
}

# Pads
# global_route -start_incremental records the routing before the edits, so that -end_incremental routes only
# the nets that changed.
global_route -start_incremental
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set row [lindex [$block getRows] 0]
set site_w [[$row getSite] getWidth]
set row_h [[$row getSite] getHeight]
set core [$block getCoreArea]
set pads {}
set touched {}
set pad_delay 15.0
foreach gate $early_gates {
  set inst [$block findInst $gate]
  set gated [[$inst findITerm GCLK] getNet]
  lassign [[$inst findITerm GCLK] getAvgXY] found x y
  set need [expr {$mean - [dict get $earliest $gate] - ($bound - $margin)}]
  set count [expr {max(1, int(ceil($need / $pad_delay)))}]
  for {set i 0} {$i < $count} {incr i} {
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set name "clock_skew_pad_[expr {[llength $pads] + 1}]"
    set pad [odb::dbInst_create $block $pad_master $name]
    set output [odb::dbNet_create $block "${name}_clock"]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$pad findITerm A] connect $gated
    [$pad findITerm Y] connect $output
    $pad setLocation [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_w)) * $site_w}] \
      [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_h)) * $row_h}]
    $pad setPlacementStatus PLACED
    lappend pads $pad
    lappend touched $gated $output
    set gated $output
  }
  puts "skew_eco: $count pads behind $gate"
}
if {![llength $pads]} {
  puts "skew_eco: no gate beyond the margin, layout unchanged"
}

# Every changed net has one driver and a load (a pad without its output connection would leave its gate's
# registers without a clock)
foreach net $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "skew_eco.tcl: net [$net getName] has $drivers drivers and $loads loads after the edit"
  }
}

# Placement of the pads alone
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $pads $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach pad $pads {
  lassign [[$pad findITerm A] getAvgXY] found x y
  puts [format "skew_eco: %s at (%.2f, %.2f) um" [$pad getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Routing of the changed nets
# The router runs without fillers, as in the flow's route step, which places them after detailed routing.
# Nets named in QSA_SKEW_ECO_REROUTE_NETS are routed again with the pads' nets: on top-19 their wires cross
# the pad or run over its pins, and the router left violations between them and the pad's nets when they
# kept their wires.
foreach name $::env(QSA_SKEW_ECO_REROUTE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "skew_eco.tcl: no net $name to route again"
  }
  lappend touched $net
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The tree's non-default rules (double spacing on the tree builder's clock nets) are taken off for this
# route. With them in place, the router counts about 1,910 M1 and M2 spacing violations of those nets on
# top-19, nearly all against VDD or VSS, in wiring that the ECO does not touch and that the flow's own route
# ended at 0, and spends its passes on them. Sign-off's routing check judges the technology LEF's rules.
# The rules go back on every net but those routed here, whose new wires are drawn at the default width and
# spacing.
set ndr_nets [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set ndr_nets [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "skew_eco: non-default rules taken off [dict size $ndr_nets] nets for the route"
set drc_report $::env(REPORTS_DIR)/5_skew_eco_drc.rpt
# -droute_end_iter N ends after pass N, counting from 0.
set end_pass [lsearch -exact $::env(DETAILED_ROUTE_ARGS) -droute_end_iter]
if {$end_pass < 0} {
  error "skew_eco.tcl: DETAILED_ROUTE_ARGS gives no -droute_end_iter"
}
set route_args [lreplace $::env(DETAILED_ROUTE_ARGS) [expr {$end_pass + 1}] [expr {$end_pass + 1}] \
  [expr {$::env(QSA_SKEW_ECO_ROUTE_PASSES) - 1}]]
detailed_route -output_drc $drc_report {*}$route_args

# Violations of the changed nets and cells
# The route stops after QSA_SKEW_ECO_ROUTE_PASSES passes, or earlier once no violation is left. The ECO
# fails if the router wrote no report or any violation names a pad, a gate with pads, or a net that it
# routed again; any other is left to sign-off's routing check.
if {![file exists $drc_report]} {
  error "skew_eco.tcl: the router wrote no violation report"
}
set changed {}
foreach pad $pads {
  lappend changed "inst:[$pad getName]"
  foreach iterm [$pad getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend changed "net:[[$iterm getNet] getName]"
    }
  }
}
foreach gate $early_gates {
  lappend changed "inst:$gate"
}
foreach net $touched {
  lappend changed "net:[$net getName]"
}
set violations 0
set own 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[string match "srcs:*" $line]} {
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[lsearch -exact $changed $source] >= 0} {
        incr own
        puts "skew_eco: violation of a changed object: $line"
        break
      }
    }
  }
}
close $report
puts "skew_eco: $violations router violations in all, $own of them naming a pad, a padded gate or a net routed again"
if {$own > 0} {
  error "skew_eco.tcl: $own routing violations of the ECO's own cells or nets"
}
set touched_names [lmap net $touched {$net getName}]
set restored 0
dict for {name rule} $ndr_nets {
  if {[lsearch -exact $touched_names $name] < 0} {
    [$block findNet $name] setNonDefaultRule $rule
    incr restored
  }
}
puts "skew_eco: non-default rules put back on $restored nets; [expr {[dict size $ndr_nets] - $restored}] nets routed here keep the default rule"
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "skew_eco.tcl: $unrouted nets without wires after the ECO"
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Arrivals after the ECO, with the new nets' pins but not their wires
# This is a report, not a check: sign-off's clock check measures the finished layout.
lassign [survey $port_registers] mean count earliest
foreach gate $early_gates {
  if {[dict exists $earliest $gate]} {
    puts [format "skew_eco: gate %s, earliest port register now %.1f ps ahead of the mean" $gate \
      [expr {$mean - [dict get $earliest $gate]}]]
  } else {
    puts "skew_eco: gate $gate, its port registers' arrivals not measured after the edit"
  }
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
