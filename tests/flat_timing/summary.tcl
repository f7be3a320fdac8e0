# Combined table of the flat timing sessions, failing on a negative slack or a session that fell short
lassign $argv build corners modes
set checks {setup hold setup_into_slice setup_out_of_slice hold_into_slice hold_out_of_slice}
set failures {}
set rows {}

proc contents {path} {
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  return $text
}

foreach corner $corners {
  set table [open $build/$corner.tsv w]
  puts $table [join {mode corner check wns_ps tns_ps violations} \t]
  set report [open $build/$corner.rpt w]
  foreach mode $modes {
    set session $build/${corner}_$mode
    set status [contents $session.status]
    if {$status ne "0"} {
      lappend failures "$corner/$mode: sta exit status $status (see $session.log)"
    }
    if {[file exists $session.problems]} {
      foreach line [split [contents $session.problems] \n] {
        if {$line ne ""} {
          lappend failures "$corner/$mode: $line"
        }
      }
    } else {
      lappend failures "$corner/$mode: no problems file, the session did not start"
    }
    if {![file exists $session.tsv]} {
      lappend failures "$corner/$mode: no table, the session did not finish"
      continue
    }
    set seen {}
    foreach line [split [contents $session.tsv] \n] {
      set fields [split $line \t]
      if {[llength $fields] != 6} {
        lappend failures "$corner/$mode: unparsed table line '$line'"
        continue
      }
      lassign $fields row_mode row_corner check wns tns count
      lappend seen $check
      puts $table $line
      lappend rows $fields
      if {$wns eq "inf" || ![string is double -strict $wns]} {
        lappend failures "$corner/$mode: $check has no constrained path"
      } elseif {$wns < 0} {
        lappend failures "$corner/$mode: $check slack $wns ps on $count endpoints"
      }
    }
    foreach check $checks {
      if {$check ni $seen} {
        lappend failures "$corner/$mode: no $check figure"
      }
    }
    if {[file exists $session.rpt]} {
      puts $report [contents $session.rpt]
    } else {
      lappend failures "$corner/$mode: no path report"
    }
  }
  close $table
  close $report
}

# Table
if {[lsearch -glob $failures "*: estimate: *"] >= 0} {
  puts "ESTIMATE: TOP WIRES NOT EXTRACTED, these figures are no sign-off"
}
puts [format "%-6s %-5s %-20s %10s %12s %10s" mode corner check "WNS ps" "TNS ps" violations]
foreach row $rows {
  puts [format "%-6s %-5s %-20s %10s %12s %10s" {*}$row]
}
puts ""
foreach corner $corners {
  foreach mode $modes {
    set words [split [contents $build/${corner}_$mode.time]]
    if {[llength $words] >= 2} {
      puts [format "%s/%s: %s s, peak %.1f GB" $corner $mode [lindex $words end-1] [expr {[lindex $words end] / 1048576.0}]]
    }
  }
}

if {[llength $failures]} {
  puts ""
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
