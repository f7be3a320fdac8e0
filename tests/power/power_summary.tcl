# Block power per workload (top plus eight slices) and the ratios against full load

set failed 0
set estimate 0
set rows {}
set cells [dict create]
foreach workload $env(POWER_WORKLOADS) {
  set sum [dict create top {0 0 0 0 0} slices {0 0 0 0 0}]
  foreach level {top slice} expected {1 8} {
    set file $env(POWER_DIR)/$workload.$level.tsv
    if {![file exists $file]} {
      puts "power: no $level power for $workload ($file)"
      exit 1
    }
    set channel [open $file]
    set lines [lrange [split [string trim [read $channel]] "\n"] 1 end]
    close $channel
    if {[llength $lines] != $expected} {
      puts "power: $file has [llength $lines] scopes, expected $expected"
      exit 1
    }
    set part [expr {$level eq "top" ? "top" : "slices"}]
    foreach line $lines {
      lassign [split $line "\t"] - - scope parasitics internal switching leakage std_cell sram
      if {$parasitics eq "estimate"} {
        set estimate 1
      }
      set total [dict get $sum $part]
      set values {}
      foreach old $total new [list $internal $switching $leakage $std_cell $sram] {
        lappend values [expr {$old + $new}]
      }
      dict set sum $part $values
    }
  }
  set total {}
  foreach top [dict get $sum top] slices [dict get $sum slices] {
    lappend total [expr {$top + $slices}]
  }
  dict set sum total $total
  foreach part {top slices total} {
    lappend rows [concat [list $workload $part] [dict get $sum $part]]
  }
  dict set cells $workload [lindex $total 3]
}

set out [open $env(POWER_DIR)/power_final.tsv w]
puts $out [join {workload part internal_mw switching_mw leakage_mw std_cell_mw sram_estimate_mw} "\t"]
set report {}
lappend report [format "%-13s %-7s %9s %9s %9s %9s %16s" workload part internal switching leakage "std cells" "SRAM (estimate)"]
foreach row $rows {
  lassign $row workload part internal switching leakage std_cell sram
  puts $out [join [list $workload $part {*}[lmap value [lrange $row 2 end] {format %.4f $value}]] "\t"]
  lappend report [format "%-13s %-7s %9.3f %9.3f %9.3f %9.3f %16.3f" $workload $part $internal $switching $leakage $std_cell $sram]
}
close $out
lappend report "(mW at the typical corner; the SRAM column is from the typical-only fakeram Liberty and is an estimate)"

if {![dict exists $cells full_load]} {
  puts "power: no full_load figures to judge against"
  exit 1
}
set full [dict get $cells full_load]
foreach {workload limit} {idle 15 quarter_load 40} {
  if {![dict exists $cells $workload]} {
    lappend report "$workload/full_load: no figures, FAIL"
    set failed 1
    continue
  }
  set ratio [expr {100.0 * [dict get $cells $workload] / $full}]
  set verdict [expr {$ratio <= $limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  lappend report [format "%s/full_load standard-cell power %.1f%% (limit %d%%) %s" $workload $ratio $limit $verdict]
}
if {$estimate} {
  lappend report "ESTIMATE: the top's parasitics come from placement, not from a SPEF, so these are development figures"
}

set summary [open $env(POWER_DIR)/power_final.txt w]
puts $summary [join $report "\n"]
close $summary
puts [join $report "\n"]
if {$failed} {
  puts "POWER RATIOS FAIL"
  exit 1
}
puts "POWER RATIOS PASS"
