# Standard-cell power of one level on one workload, split by clock-tree part, registers, logic and leakage, per unit

# Design
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

set level $::env(POWER_LEVEL)
set workload $::env(POWER_WORKLOAD)
if {$::env(POWER_SPEF) ne ""} {
  if {![file exists $::env(POWER_SPEF)]} {
    error "breakdown: $level has no SPEF at $::env(POWER_SPEF)"
  }
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(POWER_WIRE_RC)
  estimate_parasitics -placement
  puts "breakdown: ESTIMATE, $level parasitics are estimated from placement ([file tail $::env(POWER_ODB)] has no SPEF)"
}

# Units
# Registers are named after their RTL signal, either in their unit's hierarchy or, where synthesis
# took the name of a port wire, after that wire. The first pattern that matches decides.
set unit_rules(top) {
  u_dispatch.g_port*      ingress_ports
  u_dispatch.entry_*      ingress_ports
  ing?_ready*             ingress_ports
  u_dispatch.u_pool.*     merge_pool
  u_dispatch.u_release.*  release
  u_dispatch.route_*      release
  u_dispatch.u_scrub.*    release
  u_dispatch.scrub_soon*  release
  rel_*                   release
  newest_*                release
  epoch*                  release
  cnt_released*           release
  cnt_expired*            release
  cnt_disabled*           release
  scrub_req*              release
  u_dispatch.u_router.*   router
  slice_lane_entry*       router
  u_dispatch.g_slice*     slice_control
  u_reorder_buffer.*      reorder_buffer
  rob_*                   reorder_buffer
  u_verdict_fifo.*        verdict_fifo
  vrd_*                   verdict_fifo
  fifo_credit*            verdict_fifo
  delivered_lanes*        verdict_fifo
  u_csr_*                 register_block
  csr_*                   register_block
  map_flat*               register_block
  ts_rate*                register_block
  slice_en*               register_block
  clear_rows*             register_block
  clear_req*              register_block
  cnt_sel*                register_block
  reg_sync_rst_n*         register_block
  commit_stop*            register_block
  u_test_ctrl*            test_and_reset
  test_*                  test_and_reset
  u_core_reset*           test_and_reset
  u_reg_reset*            test_and_reset
  rst_n*                  test_and_reset
  bist_run*               test_and_reset
}
set unit_rules(slice) {
  g_lane*                 lane_queues
  u_crossbar*             crossbar
  g_bank*                 bank_units
  u_return*               return
  u_counters*             counters
  u_bist*                 bist
  *                       status
}

proc dict_get0 {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0.0
}

proc unit_of {name} {
  set plain [string map {\\ ""} $name]
  foreach {pattern unit} $::unit_rules($::level) {
    if {[string match $pattern $plain]} {
      return $unit
    }
  }
  return ""
}

# Cell kinds by master name
proc kind_of {master} {
  switch -glob -- $master {
    ICG*                   { return gate }
    DFF* - SDF* - DHL* - DLL* - ASYNC* { return register }
    BUF* - INV* - HB* - CKINV* { return buffer }
    TAPCELL* - FILLER* - DECAP* { return physical }
    qsa_slice - fakeram*   { return macro }
    default                { return logic }
  }
}

set block [ord::get_db_block]
set kind [dict create]
set name [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  dict set kind $id [kind_of [[$inst getMaster] getName]]
  dict set name $id [$inst getName]
}

# Clock network
# Walk from the clock ports through buffers and clock gates. At the slice the first gate is the
# root gate, and the buffers between it and the local gates count as the slice's ungated tree.
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "breakdown: $level has no core_clk net"
}
set pending [list [list [$clock_port getNet] tree ""]]
set register_port [$block findBTerm reg_clk]
if {$register_port ne "NULL" && [$register_port getNet] ne "NULL"} {
  lappend pending [list [$register_port getNet] tree ""]
}
set role [dict create]
set owner [dict create]
set clocked_by [dict create]
set root_gate ""
set stray 0
set clock_pins {}
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net state gate
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set id [$inst getId]
    set pin [[$iterm getMTerm] getName]
    switch [dict get $kind $id] {
      buffer {
        if {[dict exists $role $id]} {
          continue
        }
        dict set role $id [expr {$state eq "tree" ? "tree" : "branch"}]
        dict set owner $id $gate
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $state $gate]
          }
        }
      }
      gate {
        if {$pin ne "CLK" || [dict exists $role $id]} {
          continue
        }
        if {$level eq "slice" && $root_gate eq ""} {
          set root_gate $id
          dict set role $id tree
          set next_state tree
          set next_gate ""
        } else {
          dict set role $id gate
          dict set owner $id $id
          set next_state gated
          set next_gate $id
        }
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next_state $next_gate]
        }
      }
      register {
        dict set clocked_by $id $gate
        lappend clock_pins [list $id [$iterm getName]]
      }
      macro {
      }
      default {
        incr stray
        puts "breakdown: clock at [$iterm getName] ([[$inst getMaster] getName])"
      }
    }
  }
}
if {$stray > 0} {
  error "breakdown: $level: the clock reaches $stray pins of cells that are neither buffers, gates, registers nor macros"
}
if {$level eq "slice" && $root_gate eq ""} {
  error "breakdown: no root clock gate found in the slice"
}

# Register and macro units
set units [dict create]
set unmatched 0
set unnamed {}
dict for {id cell_kind} $kind {
  if {$cell_kind in {register macro}} {
    set unit [unit_of [dict get $name $id]]
    if {$unit eq ""} {
      if {$cell_kind eq "register" && [regexp {^_\d+_$} [dict get $name $id]]} {
        lappend unnamed $id
      } elseif {$cell_kind eq "register"} {
        puts "breakdown: no unit for register [dict get $name $id]"
        incr unmatched
      }
      continue
    }
    dict set units $id [list $unit]
  }
}
if {$unmatched > 0} {
  error "breakdown: $unmatched registers match no unit rule"
}

# A gate and the branch below it belong to the unit that owns most of its registers.
set gate_votes [dict create]
dict for {id gate} $clocked_by {
  if {$gate ne "" && [dict exists $units $id]} {
    dict incr gate_votes "$gate [lindex [dict get $units $id] 0]"
  }
}
set gate_unit [dict create]
set gate_best [dict create]
dict for {key count} $gate_votes {
  lassign $key gate unit
  if {![dict exists $gate_best $gate] || $count > [dict get $gate_best $gate]} {
    dict set gate_best $gate $count
    dict set gate_unit $gate $unit
  }
}
# The tree above the local gates is split by what built each cell: the trunk script's stations, pads
# and taps, the tree builder's buffers and dummy loads, and the hold repair's delay buffers.
proc tree_unit_of {id} {
  if {$id eq $::root_gate} {
    return tree:root_gate
  }
  switch -glob -- [string map {\\ ""} [dict get $::name $id]] {
    clock_trunk* { return tree:trunk_stations }
    clock_pad*   { return tree:balance_pads }
    clock_tap*   { return tree:taps }
    clkload*     { return tree:dummy_loads }
    delay*       { return tree:delay_buffers }
    default      { return tree:buffers }
  }
}

dict for {id part} $role {
  if {$part eq "tree" || ![dict exists $gate_unit [dict get $owner $id]]} {
    dict set units $id [list [tree_unit_of $id]]
  } else {
    dict set units $id [list [dict get $gate_unit [dict get $owner $id]]]
  }
}

# Logic cones
# Each logic cell belongs to the units whose register, gate-enable or macro inputs it reaches, and is
# split equally among them. A cell that reaches none (a repeater into a slice pin, for example)
# takes the units of the registers that feed it.
set drivers [dict create]
set fanout [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  set driven {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[dict get $kind $id] eq "register" && [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[dict get $kind $id] eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        lappend driven [[$other getInst] getId]
      }
    }
  }
  dict set drivers $id $driven
}

set cone [dict create]
dict for {id cell_kind} $kind {
  if {$cell_kind ni {register gate macro} || ![dict exists $units $id]} {
    continue
  }
  set unit [lindex [dict get $units $id] 0]
  foreach driver [dict get $drivers $id] {
    dict lappend cone $unit $driver
  }
}
set logic_units [dict create]
dict for {unit seeds} $cone {
  set seen [dict create]
  while {[llength $seeds] > 0} {
    set next {}
    foreach id $seeds {
      if {[dict exists $seen $id] || [dict get $kind $id] ni {logic buffer} || [dict exists $role $id]} {
        continue
      }
      dict set seen $id 1
      dict lappend logic_units $id $unit
      lappend next {*}[dict get $drivers $id]
    }
    set seeds $next
  }
}
dict for {id list} $logic_units {
  dict set units $id $list
}

# A register that synthesis left unnamed takes the units of the cells it feeds.
foreach id $unnamed {
  set found {}
  dict for {other list} $drivers {
    if {$id in $list && [dict exists $units $other]} {
      foreach unit [dict get $units $other] {
        if {$unit ni $found} {
          lappend found $unit
        }
      }
    }
  }
  if {[llength $found] == 0} {
    error "breakdown: unnamed register [dict get $name $id] feeds no cell of a known unit"
  }
  dict set units $id $found
}

set changed 1
while {$changed} {
  set changed 0
  dict for {id cell_kind} $kind {
    if {$cell_kind ni {logic buffer} || [dict exists $units $id]} {
      continue
    }
    set found {}
    foreach driver [dict get $drivers $id] {
      if {[dict exists $units $driver] && [dict get $kind $driver] ne "macro"} {
        foreach unit [dict get $units $driver] {
          if {$unit ni $found} {
            lappend found $unit
          }
        }
      }
    }
    if {[llength $found] > 0} {
      dict set units $id $found
      set changed 1
    }
  }
}

# Hold buffers
# Repair names every hold buffer hold<N>. They follow their data rather than belong to the unit that they
# feed, so they form a unit of their own.
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set units [$inst getId] hold_buffers
  }
}

# Activity
set vcd $::env(POWER_VCD)
if {![file exists $vcd] || [file size $vcd] == 0} {
  error "breakdown: no activity for $workload ($vcd missing or empty)"
}
set floor $::env(POWER_ANNOTATION_FLOOR)
set scene [sta::cmd_scene]
set out [open $::env(POWER_TABLE) w]
puts $out [join {workload level scope unit flops gated_flops clocked_flops tree_mw gates_mw branches_mw registers_mw logic_mw leakage_mw total_mw} "\t"]

set reference_pin [lindex [lindex $clock_pins 0] 1]
foreach scope $::env(POWER_SCOPES) {
  sta::redirect_string_begin
  read_vcd -scope $scope $vcd
  set read_report [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin activities} $read_report -> annotated]} {
    error "breakdown: no annotation count from read_vcd of $vcd under $scope"
  }
  if {$annotated == 0} {
    error "breakdown: no pin under $scope is in $vcd"
  }
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> listed] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "breakdown: unreadable activity annotation report for $workload under $scope"
  }
  set annotated_pct [expr {100.0 * $annotated / ($listed + $unannotated)}]
  if {$annotated_pct < $floor} {
    error [format "breakdown: %s annotates only %.1f%% of the %s pins under %s (floor %.1f%%)" \
      $workload $annotated_pct $level $scope $floor]
  }

  # Clocked registers per cycle, from each register's clock-pin toggle density against the clock port's
  set port_density [lindex [get_property [get_ports core_clk] activity] 0]
  if {![string is double -strict $port_density] || $port_density <= 0} {
    error "breakdown: core_clk has no activity under $scope"
  }

  set table [dict create]
  foreach entry $clock_pins {
    lassign $entry id pin_name
    set unit [lindex [dict get $units $id] 0]
    set density [lindex [get_property [get_pins [string map {\\ ""} $pin_name]] activity] 0]
    dict incr table "$unit flops"
    if {[dict get $clocked_by $id] ne ""} {
      dict incr table "$unit gated_flops"
    }
    dict set table "$unit clocked_flops" [expr {[dict_get0 $table "$unit clocked_flops"] + $density / $port_density}]
  }

  # At the slice the root gate's row counts the edges that it passes per cycle.
  if {$root_gate ne ""} {
    set gate_pin [get_pins [string map {\\ ""} [dict get $name $root_gate]]/GCLK]
    dict set table "tree:root_gate clocked_flops" [expr {[lindex [get_property $gate_pin activity] 0] / $port_density}]
  }

  # Power per cell, split among its units
  set sum_cells 0.0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set id [$inst getId]
    set cell_kind [dict get $kind $id]
    lassign [sta::instance_power $cell $scene] internal switching leakage
    if {$cell_kind eq "macro"} {
      # SRAMs stay out, as in the ratios. A slice abstract keeps the switching of the top nets it drives.
      if {$level eq "slice"} {
        continue
      }
      set internal 0.0
      set leakage 0.0
      set column logic
      set cell_units {slice_outputs}
    } else {
      switch $cell_kind {
        register { set column registers }
        gate     { set column [expr {[dict exists $role $id] && [dict get $role $id] eq "tree" ? "tree" : "gates"}] }
        buffer   { set column [expr {[dict exists $role $id] ? ([dict get $role $id] eq "tree" ? "tree" : "branches") : "logic"}] }
        default  { set column logic }
      }
      set cell_units [expr {[dict exists $units $id] ? [dict get $units $id] : {other}}]
    }
    set share [expr {1.0 / [llength $cell_units]}]
    foreach unit $cell_units {
      dict set table "$unit $column" [expr {[dict_get0 $table "$unit $column"] + $share * ($internal + $switching)}]
      dict set table "$unit leakage" [expr {[dict_get0 $table "$unit leakage"] + $share * $leakage}]
    }
    set sum_cells [expr {$sum_cells + $internal + $switching + $leakage}]
  }

  # The cells must add up to the design's power less the SRAMs, or to all of it less the abstracts'
  # internal and leakage power at the top.
  set design [sta::design_power $scene]
  set expected [lindex $design 3]
  if {$level eq "slice"} {
    set expected [expr {$expected - [lindex $design 19]}]
  } else {
    foreach cell [get_cells -quiet -filter "ref_name == qsa_slice" *] {
      lassign [sta::instance_power $cell $scene] cell_internal - cell_leakage
      set expected [expr {$expected - $cell_internal - $cell_leakage}]
    }
  }
  if {abs($sum_cells - $expected) > 1e-3 * $expected} {
    error [format "breakdown: cells add up to %.4f mW, the design reports %.4f mW under %s" \
      [expr {$sum_cells * 1e3}] [expr {$expected * 1e3}] $scope]
  }

  set unit_list {}
  dict for {key value} $table {
    set unit [lindex $key 0]
    if {$unit ni $unit_list} {
      lappend unit_list $unit
    }
  }
  foreach unit [lsort $unit_list] {
    set row [list $workload $level $scope $unit [expr {int([dict_get0 $table "$unit flops"])}] \
      [expr {int([dict_get0 $table "$unit gated_flops"])}] [format %.2f [dict_get0 $table "$unit clocked_flops"]]]
    set total 0.0
    foreach column {tree gates branches registers logic leakage} {
      set value [dict_get0 $table "$unit $column"]
      set total [expr {$total + $value}]
      lappend row [format %.5f [expr {$value * 1e3}]]
    }
    lappend row [format %.5f [expr {$total * 1e3}]]
    if {$total == 0.0 && [dict_get0 $table "$unit flops"] == 0} {
      continue
    }
    puts $out [join $row "\t"]
  }
  flush $out
  puts [format "breakdown: %s %s %s: %.4f mW in %d units, %.1f%% of pins annotated" $workload $level $scope \
    [expr {$sum_cells * 1e3}] [llength $unit_list] $annotated_pct]
}
close $out
