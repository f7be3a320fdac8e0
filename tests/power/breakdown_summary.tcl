# Breakdown tables of both levels on every workload, held against the power-final figures

set columns {tree gates branches registers logic leakage total}
set workloads $env(POWER_WORKLOADS)
if {"full_load" ni $workloads} {
  puts "power: the breakdown needs the full_load workload"
  exit 1
}

# Sums over the scopes of each level
set part_sum [dict create]
set unit_sum [dict create]
set units(top) {}
set units(slice) {}
foreach workload $workloads {
  foreach level {top slice} expected {1 8} {
    set file $env(POWER_DIR)/$workload.$level.tsv
    if {![file exists $file]} {
      puts "power: no $level breakdown for $workload ($file)"
      exit 1
    }
    set channel [open $file]
    set lines [lrange [split [string trim [read $channel]] "\n"] 1 end]
    close $channel
    set scopes {}
    foreach line $lines {
      set fields [split $line "\t"]
      if {[llength $fields] != 14} {
        puts "power: unreadable line in $file: $line"
        exit 1
      }
      lassign $fields - - scope unit flops gated clocked
      set values [lrange $fields 7 end]
      if {$scope ni $scopes} {
        lappend scopes $scope
      }
      if {$unit ni $units($level)} {
        lappend units($level) $unit
      }
      foreach column {flops gated clocked} value [list $flops $gated $clocked] {
        dict set unit_sum $workload $level $unit $column \
          [expr {([dict exists $unit_sum $workload $level $unit $column] ? [dict get $unit_sum $workload $level $unit $column] : 0) + $value}]
      }
      foreach column $columns value $values {
        foreach key [list [list $workload $level $unit $column] [list $workload $level $column]] {
          set old [expr {[dict exists $unit_sum {*}$key] ? [dict get $unit_sum {*}$key] : 0.0}]
          dict set unit_sum {*}$key [expr {$old + $value}]
        }
      }
    }
    if {[llength $scopes] != $expected} {
      puts "power: $file has [llength $scopes] scopes, expected $expected"
      exit 1
    }
  }
}

proc value {workload level args} {
  if {[dict exists $::unit_sum $workload $level {*}$args]} {
    return [dict get $::unit_sum $workload $level {*}$args]
  }
  return 0.0
}

# The parts must match the ratios' own figures.
set failed 0
if {![file exists $env(POWER_FINAL_TABLE)]} {
  puts "power: no power-final figures at $env(POWER_FINAL_TABLE) to hold the breakdown against"
  exit 1
}
set channel [open $env(POWER_FINAL_TABLE)]
set compared 0
foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
  lassign [split $line "\t"] workload part - - - std_cell
  if {$workload ni $workloads || $part eq "total"} {
    continue
  }
  set level [expr {$part eq "top" ? "top" : "slice"}]
  set sum [value $workload $level total]
  incr compared
  if {abs($sum - $std_cell) > 0.002 * $std_cell + 1e-4} {
    puts [format "power: %s %s breakdown gives %.4f mW, power-final %.4f mW" $workload $part $sum $std_cell]
    set failed 1
  }
}
close $channel
if {$compared != 2 * [llength $workloads]} {
  puts "power: power-final figures cover $compared of [expr {2 * [llength $workloads]}] workload parts"
  exit 1
}

# Parts of the block
set report {}
lappend report "Standard-cell power by part (mW, typical corner; the slice rows are all eight instances)"
lappend report [format "%-13s %-6s %8s %8s %8s %9s %8s %8s %8s" workload level tree gates branches registers logic leakage total]
foreach workload $workloads {
  foreach level {top slice both} {
    set row [format "%-13s %-6s" $workload $level]
    foreach column $columns {
      if {$level eq "both"} {
        set figure [expr {[value $workload top $column] + [value $workload slice $column]}]
      } else {
        set figure [value $workload $level $column]
      }
      dict set block_sum $workload $level $column $figure
      append row [format " %8.3f" $figure]
    }
    lappend report $row
  }
}
foreach workload $workloads {
  if {$workload eq "full_load"} {
    continue
  }
  set row [format "%-13s %-6s" "$workload/full" both]
  foreach column $columns {
    set full [dict get $block_sum full_load both $column]
    set share [expr {$full > 0 ? 100.0 * [dict get $block_sum $workload both $column] / $full : 0.0}]
    append row [format " %7.1f%%" $share]
  }
  lappend report $row
}

# Units
# The clocked columns give the registers clocked per core_clk cycle, and for the root gate the
# edges it passes, summed over the eight slices.
foreach level {top slice} {
  lappend report ""
  lappend report "Units of the $level (mW; tree, gates, branches, registers, logic and leakage at quarter load)"
  set header [format "%-15s %6s %6s" unit flops gated]
  foreach workload $workloads {
    append header [format " %9s" [string map {_load ""} $workload]]
  }
  append header [format " %6s %7s %7s %7s %7s %7s %7s" q/f tree gates branch regs logic leak]
  foreach workload $workloads {
    append header [format " %8s" "clk:[string map {_load ""} $workload]"]
  }
  lappend report $header
  foreach unit [lsort $units($level)] {
    set row [format "%-15s %6d %6d" $unit [expr {int([value full_load $level $unit flops])}] \
      [expr {int([value full_load $level $unit gated])}]]
    foreach workload $workloads {
      append row [format " %9.4f" [value $workload $level $unit total]]
    }
    set full [value full_load $level $unit total]
    append row [format " %5.1f%%" [expr {$full > 0 ? 100.0 * [value quarter_load $level $unit total] / $full : 0.0}]]
    foreach column {tree gates branches registers logic leakage} {
      append row [format " %7.4f" [value quarter_load $level $unit $column]]
    }
    foreach workload $workloads {
      append row [format " %8.1f" [value $workload $level $unit clocked]]
    }
    lappend report $row
  }
}

lappend report ""
set row "Slice root gate open, mean of the eight slices:"
foreach workload $workloads {
  append row [format " %s %.1f%%" $workload [expr {100.0 * [value $workload slice tree:root_gate clocked] / 8}]]
}
lappend report $row

set summary [open $env(POWER_DIR)/breakdown.txt w]
puts $summary [join $report "\n"]
close $summary
puts [join $report "\n"]

set out [open $env(POWER_DIR)/breakdown.tsv w]
puts $out [join [concat {workload level unit flops gated_flops clocked_flops} [lmap column $columns {string cat $column _mw}]] "\t"]
foreach workload $workloads {
  foreach level {top slice} {
    foreach unit [lsort $units($level)] {
      set row [list $workload $level $unit [expr {int([value $workload $level $unit flops])}] \
        [expr {int([value $workload $level $unit gated])}] [format %.2f [value $workload $level $unit clocked]]]
      foreach column $columns {
        lappend row [format %.5f [value $workload $level $unit $column]]
      }
      puts $out [join $row "\t"]
    }
  }
}
close $out

if {$failed} {
  puts "POWER BREAKDOWN FAIL"
  exit 1
}
puts "POWER BREAKDOWN PASS (parts match the power-final figures)"
