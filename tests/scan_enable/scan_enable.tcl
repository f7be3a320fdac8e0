# Scan enable delay of the routed top
# Every mode holds test_scan_en by case analysis, so no sign-off timing check reads the enable's own
# buffer tree. This session lets the enable switch at the port, times it against both clocks at the test
# period, and reports the enable's latest arrival at a scan flop or slice pin, the depth of its buffer tree
# and the worst setup slack from the port. It fails on a negative slack, on a scan flop that the enable
# does not reach, and on a session that cannot time the port.
#
# Inputs (environment): SE_LIBS (the kit's Liberty files and the SRAM's, one corner), SE_SLICE_LIB (the
# slice's view of the same corner), SE_ODB, SE_SPEF, SE_PERIOD (ps).

suppress_message STA 1212
foreach lib [concat $::env(SE_LIBS) [list $::env(SE_SLICE_LIB)]] {
  read_liberty $lib
}
read_db $::env(SE_ODB)
read_spef $::env(SE_SPEF)
set period $::env(SE_PERIOD)
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [get_ports test_scan_en]
set_input_transition 20 [get_ports test_scan_en]

set failed 0
proc verdict {name ok text} {
  puts [format "%s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { set ::failed 1 }
}

# Buffer tree below the port
set block [ord::get_db_block]
set net [[$block findBTerm test_scan_en] getNet]
set frontier [list [list $net 0]]
set depth_max 0
set buffers 0
set sinks 0
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net depth
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      incr buffers
      lappend frontier [list [$output getNet] [expr {$depth + 1}]]
      if {$depth + 1 > $depth_max} { set depth_max [expr {$depth + 1}] }
    } else {
      incr sinks
    }
  }
}
puts "buffer tree: $buffers buffers, $sinks sinks, $depth_max buffers deep at most"

report_checks -from [get_ports test_scan_en] -path_delay max -format full -digits 1
set scan_pins [concat [get_pins -hierarchical */SE] [get_pins u_slice_*/test_scan_en]]
set latest 0
set latest_pin ""
set untimed 0
foreach pin $scan_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e20} {
    incr untimed
    continue
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
set path [lindex [find_timing_paths -from [get_ports test_scan_en] -path_delay max -group_path_count 1] 0]
if {$path eq ""} {
  verdict timed 0 "no timed path from test_scan_en"
  exit 1
}
set slack [get_property $path slack]
verdict reached [expr {$untimed == 0 && [llength $scan_pins] > 0}] \
  "[expr {[llength $scan_pins] - $untimed}] of [llength $scan_pins] scan enable pins reached from test_scan_en"
puts [format "latest arrival   %.1f ps at %s, %.1f%% of the %.0f ps period" $latest $latest_pin \
  [expr {100.0 * $latest / $period}] $period]
verdict setup [expr {$slack >= 0}] [format "worst setup slack from test_scan_en %.1f ps" $slack]
puts [expr {$failed ? "SCAN ENABLE FAIL" : "SCAN ENABLE PASS"}]
exit $failed
