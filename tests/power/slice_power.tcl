# Early slice power at the typical corner from the bench's workload activity

# Design
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
source $::env(POWER_WIRE_RC)
estimate_parasitics -placement

set scene [sta::cmd_scene]
set block [ord::get_db_block]
set results [dict create]
set out [open $::env(POWER_TABLE) w]
puts $out [join {workload std_cell_mw internal_mw switching_mw leakage_mw sram_mw tree_mw always_on_mw annotated_pct} "\t"]

# Clock structure
# The root gate is the clock gate reached from core_clk through buffers alone. Below it the
# ungated tree runs to the local gates' clock pins, the ungated flops and the SRAM clocks.
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc clock_fanout {net} {
  set repeaters {}
  set gates {}
  set sinks 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      } else {
        incr sinks
      }
    }
  }
  return [list $repeaters $gates $sinks]
}

lassign [clock_fanout [[$block findBTerm core_clk] getNet]] feed_repeaters root_gates feed_sinks
if {[llength $root_gates] != 1 || $feed_sinks != 0} {
  error "slice_power: expected one root clock gate and no other sink on core_clk, found [llength $root_gates] gates and $feed_sinks sinks"
}
set root_gate [lindex $root_gates 0]
set root_net [[$root_gate findITerm GCLK] getNet]
lassign [clock_fanout $root_net] tree_repeaters local_gates tree_sinks
puts [format "Root gate %s, %d repeaters before it, %d below it, %d local gates, %d other sinks on the ungated tree" \
  [$root_gate getName] [llength $feed_repeaters] [llength $tree_repeaters] [llength $local_gates] $tree_sinks]

proc instance_sum {insts scene {parts {0 1}}} {
  set total 0.0
  foreach inst $insts {
    set power [sta::instance_power [get_cells [$inst getName]] $scene]
    foreach part $parts {
      set total [expr {$total + [lindex $power $part]}]
    }
  }
  return $total
}

# Workloads
# Each dump spans only its window, so read_vcd averages over exactly that window.
foreach {workload vcd} $::env(POWER_WORKLOADS) {
  if {![file exists $vcd] || [file size $vcd] == 0} {
    error "slice_power: no activity for $workload ($vcd missing or empty)"
  }
  read_vcd -scope $::env(POWER_SCOPE) $vcd

  report_activity_annotation > $::env(POWER_DIR)/$workload.annotation.txt
  set annotated -1
  set unannotated -1
  set annotation [open $::env(POWER_DIR)/$workload.annotation.txt]
  foreach line [split [read $annotation] "\n"] {
    if {[regexp {^vcd\s+(\d+)} $line -> count]} {
      set annotated $count
    }
    if {[regexp {^unannotated\s+(\d+)} $line -> count]} {
      set unannotated $count
    }
  }
  close $annotation
  if {$annotated <= 0 || $unannotated < 0} {
    error "slice_power: $workload annotated no pin from $vcd"
  }
  set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$annotated_pct < 95.0} {
    error [format "slice_power: %s annotates only %.1f%% of the pins from %s" $workload $annotated_pct $vcd]
  }

  report_power > $::env(POWER_DIR)/$workload.power.txt

  # design_power: total, sequential, combinational, clock, macro, pad; each internal, switching, leakage, total
  set design [sta::design_power $scene]
  lassign [lrange $design 0 3] internal switching leakage total
  set macro [lrange $design 16 19]
  set sram [lindex $macro 3]
  set cell_internal [expr {$internal - [lindex $macro 0]}]
  set cell_switching [expr {$switching - [lindex $macro 1]}]
  set cell_leakage [expr {$leakage - [lindex $macro 2]}]
  set cells [expr {$total - $sram}]

  # The local gates count with their internal power, which their clock pin drives.
  set tree [expr {[instance_sum $tree_repeaters $scene] + [instance_sum $local_gates $scene {0}]}]
  set always_on [expr {[instance_sum $feed_repeaters $scene] + [instance_sum [list $root_gate] $scene]}]

  dict set results $workload $cells
  if {$workload eq "full_load"} {
    set full_tree $tree
    set full_sram [expr {$sram * 1e3}]
  }

  puts $out [join [list $workload \
    [format %.4f [expr {$cells * 1e3}]] \
    [format %.4f [expr {$cell_internal * 1e3}]] \
    [format %.4f [expr {$cell_switching * 1e3}]] \
    [format %.4f [expr {$cell_leakage * 1e3}]] \
    [format %.4f [expr {$sram * 1e3}]] \
    [format %.4f [expr {$tree * 1e3}]] \
    [format %.4f [expr {$always_on * 1e3}]] \
    [format %.1f $annotated_pct]] "\t"]
  puts [format "%s: standard cells %.3f mW, SRAM %.3f mW, ungated tree %.3f mW, %.1f%% of pins from the dump" \
    $workload [expr {$cells * 1e3}] [expr {$sram * 1e3}] [expr {$tree * 1e3}] $annotated_pct]
}
close $out

# Ratios against full load
if {[dict exists $results full_load]} {
  set full [dict get $results full_load]
  set summary [open $::env(POWER_DIR)/power_early.txt w]
  foreach {workload limit} {idle 15 quarter_load 40} {
    if {[dict exists $results $workload]} {
      set ratio [expr {100.0 * [dict get $results $workload] / $full}]
      puts $summary [format "%s/full_load %.1f%% (limit %d%%)" $workload $ratio $limit]
    }
  }
  puts $summary [format "SRAM at full load %.3f mW (typical-only model, estimate)" $full_sram]
  # Eight slices alone give an upper bound on the tree's share of the whole block.
  puts $summary [format "ungated tree at full load %.3f mW, %.1f%% of the slice and at most %.1f%% of the block" \
    [expr {$full_tree * 1e3}] [expr {100.0 * $full_tree / $full}] [expr {100.0 * $full_tree / (8 * $full)}]]
  close $summary
  puts [exec cat $::env(POWER_DIR)/power_early.txt]
}
