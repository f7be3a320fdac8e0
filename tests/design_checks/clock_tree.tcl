# Clock insertion and skew of the top at one corner, with each slice's own tree taken from its Liberty view
set failures 0
proc verdict {name ok detail} {
  puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "CLOCK CHECK FAIL: $::failures items"
    exit 1
  }
  puts "CLOCK CHECK PASS"
  exit 0
}

# Inputs
# CLOCK_CHECK_SPEF is read when it names a file, else the wires are estimated from placement.
set missing {}
foreach name {CLOCK_CHECK_CORNER CLOCK_CHECK_LIBS CLOCK_CHECK_SLICE_LIB CLOCK_CHECK_ODB CLOCK_CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing "$name unset"
  }
}
if {![llength $missing]} {
  foreach path [list {*}$::env(CLOCK_CHECK_LIBS) $::env(CLOCK_CHECK_SLICE_LIB) $::env(CLOCK_CHECK_ODB) $::env(CLOCK_CHECK_SDC)] {
    if {![file isfile $path]} {
      lappend missing "no file $path"
    }
  }
}
set corner [expr {[info exists ::env(CLOCK_CHECK_CORNER)] ? $::env(CLOCK_CHECK_CORNER) : ""}]
if {$corner ni {slow typical fast}} {
  lappend missing "corner '$corner' is not slow, typical or fast"
}
if {[llength $missing]} {
  foreach line $missing {
    verdict inputs 0 $line
  }
  finish
}
puts "corner $corner, database $::env(CLOCK_CHECK_ODB)"

# Slice tree latency from the view
# write_timing_model puts the latency from core_clk to the slice's registers into min_clock_tree_path and
# max_clock_tree_path arcs on the core_clk pin; the rising values are used.
set text [read [open $::env(CLOCK_CHECK_SLICE_LIB)]]
set internal [dict create]
set start [string first {pin("core_clk")} $text]
if {$start >= 0} {
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set pin_group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  foreach group [lrange [split [string map [list "timing()" "\x01"] $pin_group] "\x01"] 1 end] {
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $group -> bound]
        && [regexp {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $group -> value]} {
      dict set internal $bound $value
    }
  }
}
if {[dict size $internal] != 2} {
  verdict slice_view 0 "no min and max clock_tree_path rise values on core_clk in $::env(CLOCK_CHECK_SLICE_LIB)"
  finish
}
set internal_min [dict get $internal min]
set internal_max [dict get $internal max]
set internal_mid [expr {($internal_min + $internal_max) / 2.0}]
puts [format "slice view: registers %.1f to %.1f ps behind core_clk (mid %.1f ps)" $internal_min $internal_max $internal_mid]

# Timing session of one corner
foreach lib $::env(CLOCK_CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_CHECK_ODB)
read_sdc $::env(CLOCK_CHECK_SDC)
set_propagated_clock [all_clocks]
# The constraints' 5% OCV derate is removed, so that the figures are the tree's own delays.
unset_timing_derate
if {[info exists ::env(CLOCK_CHECK_SPEF)] && [file isfile $::env(CLOCK_CHECK_SPEF)]} {
  read_spef $::env(CLOCK_CHECK_SPEF)
  puts "parasitics: $::env(CLOCK_CHECK_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement (no SPEF beside the database)"
}
# The timing graph is built before any property is read: with parasitics from a SPEF alone, the first
# arrival read on the routed top crashed (signal 11 in the graph's pin lookup).
report_worst_slack -max -digits 1

# Clock port of a sink, traced through buffers, inverters and gates
set block [ord::get_db_block]
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} break
    set net [$input getNet]
  }
  return none
}

# A pin that no rising clock edge reaches has no arrival and goes on the list of untimed sinks.
set untimed {}
proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend ::untimed $pin_name
    return ""
  }
  return $value
}

# Sinks
set arrivals(core_clk) {}
set arrivals(reg_clk) {}
set slice_arrivals {}
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "qsa_slice"} {
    set value [arrival "[$inst getName]/core_clk"]
    if {$value ne ""} {
      lappend slice_arrivals [list [$inst getName] $value]
    }
    continue
  }
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set pin [$inst findITerm CLK]
  set port [expr {$pin eq "NULL" ? "none" : [clock_port [$pin getNet]]}]
  if {$port ni {core_clk reg_clk}} {
    lappend strays [$inst getName]
    continue
  }
  set value [arrival "[$inst getName]/CLK"]
  if {$value ne ""} {
    lappend arrivals($port) $value
    if {![info exists latest($port)] || $value > [lindex $latest($port) 0]} {
      set latest($port) [list $value [$inst getName]]
    }
  }
}
verdict sinks [expr {![llength $strays] && ![llength $untimed] && [llength $slice_arrivals] == 8 && [llength $arrivals(core_clk)] && [llength $arrivals(reg_clk)]}] \
  "[llength $arrivals(core_clk)] core_clk and [llength $arrivals(reg_clk)] reg_clk flops and [llength $slice_arrivals] slices timed, [llength $strays] flops on no clock port {[lrange $strays 0 3]}, [llength $untimed] clock pins without a rising arrival {[lrange $untimed 0 3]}"

proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [dict create min [lindex $sorted 0] max [lindex $sorted end] mean [expr {$sum / $count}] \
    p5 [lindex $sorted [expr {int(0.05 * ($count - 1))}]] p95 [lindex $sorted [expr {int(ceil(0.95 * ($count - 1)))}]]]
}

proc summary {label figures} {
  puts [format "%-24s min %6.1f  p5 %6.1f  mean %6.1f  p95 %6.1f  max %6.1f  skew %6.1f ps" $label \
    [dict get $figures min] [dict get $figures p5] [dict get $figures mean] [dict get $figures p95] [dict get $figures max] \
    [expr {[dict get $figures max] - [dict get $figures min]}]]
}

if {![llength $arrivals(core_clk)] || ![llength $arrivals(reg_clk)] || [llength $slice_arrivals] != 8} {
  finish
}

# core_clk
set top [spread $arrivals(core_clk)]
summary "core_clk top flops" $top
set top_mean [dict get $top mean]
set all_min [dict get $top min]
set all_max [dict get $top max]
# A slice's registers are placed at the middle of its view's range; the range goes into the global skew.
set far {}
foreach entry $slice_arrivals {
  lassign $entry name pin
  set registers [expr {$pin + $internal_mid}]
  set offset [expr {$registers - $top_mean}]
  puts [format "  %-10s pin %6.1f  registers %6.1f (%.1f to %.1f)  from the top mean %+6.1f ps" $name $pin $registers \
    [expr {$pin + $internal_min}] [expr {$pin + $internal_max}] $offset]
  if {abs($offset) > 100.0} {
    lappend far [format "%s:%+.1f" $name $offset]
  }
  set all_min [expr {min($all_min, $pin + $internal_min)}]
  set all_max [expr {max($all_max, $pin + $internal_max)}]
}
set top_skew [expr {[dict get $top max] - [dict get $top min]}]
puts [format "core_clk all sinks        %.1f to %.1f ps, global skew %.1f ps (top flops and slice registers)" $all_min $all_max [expr {$all_max - $all_min}]]

# reg_clk
set register_port [spread $arrivals(reg_clk)]
summary "reg_clk flops" $register_port

# Clock targets at the slow corner
if {$corner eq "slow"} {
  verdict core_clk_skew [expr {$top_skew <= 150.0}] [format "%.1f ps across top flops, at most 150" $top_skew]
  verdict core_clk_slices [expr {![llength $far]}] \
    [format "slice registers within 100 ps of the top flops' mean of %.1f ps, outside {%s}" $top_mean $far]
  verdict core_clk_insertion [expr {$all_max <= 700.0}] \
    [format "%.1f ps at the latest sink, at most 700 (latest top flop %s)" $all_max [lindex $latest(core_clk) 1]]
  verdict reg_clk_insertion [expr {[dict get $register_port max] <= 700.0}] \
    [format "%.1f ps at the latest flop, at most 700 (%s)" [dict get $register_port max] [lindex $latest(reg_clk) 1]]
} else {
  puts "no clock targets at the $corner corner; figures only"
}

finish
