# SRAM enable cycles per bank against the work bound, for every workload

set failed 0
foreach workload $env(POWER_WORKLOADS) {
  set file $env(POWER_DIR)/$workload.enable.txt
  if {![file exists $file]} {
    puts "enable check: no monitor report for $workload"
    set failed 1
    continue
  }
  set banks [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^SRAM ENABLE \S*u_slice_(\d+)\S* bank (\d) enabled (\d+) bound (\d+) entries (\d+) scrubs (\d+) sweep (\d+) (pass|FAIL)$} \
        $line -> slice bank enabled bound entries scrubs sweep verdict]} {
      puts "enable check: unparsed line in $file: $line"
      set failed 1
      continue
    }
    dict set banks $slice $bank [list $enabled $bound $entries $scrubs $sweep $verdict]
  }
  close $channel

  puts "SRAM enable cycles in the $workload window (enabled/bound)"
  puts [format "%-6s %-12s %-12s %-12s %-12s %s" slice "bank 0" "bank 1" "bank 2" "bank 3" "scrubs"]
  set count 0
  set enabled_sum 0
  set bound_sum 0
  set entry_sum 0
  set scrub_sum 0
  set worst 0.0
  for {set slice 0} {$slice < 8} {incr slice} {
    set row [format "%-6d" $slice]
    set scrubs -
    for {set bank 0} {$bank < 4} {incr bank} {
      if {![dict exists $banks $slice $bank]} {
        append row [format " %-12s" missing]
        set failed 1
        continue
      }
      lassign [dict get $banks $slice $bank] enabled bound entries scrubs sweep verdict
      incr count
      incr enabled_sum $enabled
      incr bound_sum $bound
      incr entry_sum $entries
      if {$bank == 0} {
        incr scrub_sum $scrubs
      }
      if {$bound > 0 && double($enabled) / $bound > $worst} {
        set worst [expr {double($enabled) / $bound}]
      }
      if {$verdict ne "pass" || $enabled > $bound} {
        set failed 1
        append row [format " %-12s" "$enabled/$bound!"]
      } else {
        append row [format " %-12s" "$enabled/$bound"]
      }
    }
    puts "$row $scrubs"
  }
  puts [format "%s: %d banks, %d enabled cycles against a bound of %d, worst bank at %.0f%% of its bound" \
    $workload $count $enabled_sum $bound_sum [expr {100.0 * $worst}]]
  puts [format "%s: %d entries and %d scrub requests reached the slices in the window" $workload $entry_sum $scrub_sum]

  # In idle the only work is the scrub, one read and at most one write per request in each bank.
  if {$workload eq "idle"} {
    puts [format "idle: %d enabled cycles over 32 banks for %d scrub requests, %.2f per bank and request" \
      $enabled_sum $scrub_sum [expr {$scrub_sum > 0 ? double($enabled_sum) / (4 * $scrub_sum) : 0.0}]]
  }
  if {$count != 32} {
    puts "enable check: $workload reports $count banks, not 32"
    set failed 1
  }
}

if {$failed} {
  puts "SRAM ENABLE CHECK FAIL"
  exit 1
}
puts "SRAM ENABLE CHECK PASS"
