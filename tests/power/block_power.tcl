# Power of one level on one workload, once for each instance of it in the dump

# Design
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# Parasitics
set level $::env(POWER_LEVEL)
set workload $::env(POWER_WORKLOAD)
if {$::env(POWER_SPEF) ne ""} {
  if {![file exists $::env(POWER_SPEF)]} {
    error "block_power: $level has no SPEF at $::env(POWER_SPEF)"
  }
  read_spef $::env(POWER_SPEF)
  set parasitics spef
} else {
  source $::env(POWER_WIRE_RC)
  estimate_parasitics -placement
  set parasitics estimate
  puts "block_power: ESTIMATE, $level parasitics are estimated from placement ([file tail $::env(POWER_ODB)] has no SPEF)"
}

# Slices seen from the top
# At the top a slice is a Liberty abstract without power tables. Its switching power is that of the
# top nets that its outputs drive, so it stays with the top, and internal and leakage are left out.
set abstracts [get_cells -quiet -filter "ref_name == qsa_slice" *]
if {$level eq "top" && [llength $abstracts] != 8} {
  error "block_power: expected 8 slice instances at the top, found [llength $abstracts]"
}

set vcd $::env(POWER_VCD)
if {![file exists $vcd] || [file size $vcd] == 0} {
  error "block_power: no activity for $workload ($vcd missing or empty)"
}
set scene [sta::cmd_scene]
set floor $::env(POWER_ANNOTATION_FLOOR)
set out [open $::env(POWER_TABLE) w]
puts $out [join {workload level scope parasitics internal_mw switching_mw leakage_mw std_cell_mw sram_mw annotated pins annotated_pct} "\t"]

# Scopes
# Every read_vcd parses the whole dump. The activity annotation only grows from one read to the next,
# so each scope is judged on the count that its own read reports.
foreach scope $::env(POWER_SCOPES) {
  sta::redirect_string_begin
  read_vcd -scope $scope $vcd
  set read_report [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin activities} $read_report -> annotated]} {
    error "block_power: no annotation count from read_vcd of $vcd under $scope"
  }

  set annotation_file $::env(POWER_DIR)/$workload.$level.[string map {/ .} $scope].annotation.txt
  report_activity_annotation > $annotation_file
  set listed -1
  set unannotated -1
  set annotation [open $annotation_file]
  foreach line [split [read $annotation] "\n"] {
    if {[regexp {^vcd\s+(\d+)} $line -> count]} {
      set listed $count
    }
    if {[regexp {^unannotated\s+(\d+)} $line -> count]} {
      set unannotated $count
    }
  }
  close $annotation
  if {$listed < 0 || $unannotated < 0} {
    error "block_power: unreadable activity annotation report for $workload under $scope"
  }
  set pins [expr {$listed + $unannotated}]
  set annotated_pct [expr {100.0 * $annotated / $pins}]
  puts [format "%s %s %s: %d of %d pins annotated (%.1f%%)" $workload $level $scope $annotated $pins $annotated_pct]
  if {$annotated_pct < $floor} {
    error [format "block_power: %s annotates only %.1f%% of the %s pins under %s (floor %.1f%%)" \
      $workload $annotated_pct $level $scope $floor]
  }

  report_power > $::env(POWER_DIR)/$workload.$level.[string map {/ .} $scope].power.txt

  # design_power: total, sequential, combinational, clock, macro, pad; each internal, switching, leakage, total
  set design [sta::design_power $scene]
  lassign [lrange $design 0 3] internal switching leakage total
  lassign [lrange $design 16 19] macro_internal macro_switching macro_leakage macro_total
  if {$level eq "slice"} {
    set sram $macro_total
    set internal [expr {$internal - $macro_internal}]
    set switching [expr {$switching - $macro_switching}]
    set leakage [expr {$leakage - $macro_leakage}]
  } else {
    set sram 0.0
    foreach cell $abstracts {
      lassign [sta::instance_power $cell $scene] cell_internal cell_switching cell_leakage
      set internal [expr {$internal - $cell_internal}]
      set leakage [expr {$leakage - $cell_leakage}]
    }
  }
  set cells [expr {$internal + $switching + $leakage}]

  puts $out [join [list $workload $level $scope $parasitics \
    [format %.5f [expr {$internal * 1e3}]] \
    [format %.5f [expr {$switching * 1e3}]] \
    [format %.5f [expr {$leakage * 1e3}]] \
    [format %.5f [expr {$cells * 1e3}]] \
    [format %.5f [expr {$sram * 1e3}]] \
    $annotated $pins [format %.2f $annotated_pct]] "\t"]
  flush $out
  puts [format "%s %s %s: standard cells %.4f mW, SRAM %.4f mW (estimate)" $workload $level $scope \
    [expr {$cells * 1e3}] [expr {$sram * 1e3}]]
}
close $out
