# Utilization, channels, clock gates and SLVT share of one level's database
set failures 0
proc verdict {name ok detail} {
  puts [format "%s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "DESIGN CHECKS FAIL: $::failures items"
    exit 1
  }
  puts "DESIGN CHECKS PASS"
  exit 0
}

# Inputs
# The slice needs its synthesized database for the start figure, and the top needs the slice's own
# database for the whole design's SLVT share.
set level [expr {[info exists ::env(DESIGN_CHECK_LEVEL)] ? $::env(DESIGN_CHECK_LEVEL) : ""}]
set needed(slice) {DESIGN_CHECK_ODB DESIGN_CHECK_START_ODB}
set needed(top) {DESIGN_CHECK_ODB DESIGN_CHECK_SLICE_ODB}
if {$level ni {slice top}} {
  verdict inputs 0 "DESIGN_CHECK_LEVEL must be slice or top, not '$level'"
  finish
}
set missing {}
foreach name $needed($level) {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  foreach name $missing {
    verdict inputs 0 "$name names no file ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
  }
  finish
}
puts "$level database $::env(DESIGN_CHECK_ODB)"

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um2 {block width height} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($width) / $dbu * double($height) / $dbu}]
}

# Logic cells only: taps, fill and decaps are left out of every count
proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                && ![string match {DECAP*} [$master getName]] && ![string match {FILLER*} [$master getName]]}]
}

proc cell_area {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 $block [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[logic_cell $inst]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc polygon_area {block polygon} {
  set points [$polygon getPoints]
  set twice 0.0
  set count [$points size]
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
  }
  return [um2 $block [expr {abs($twice) / 2.0}] 1]
}

proc slvt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# Clock gates above a flop's clock pin, through clock buffers and inverters
# A gate whose enable is a tie cell is always open and does not count.
proc gates_above {iterm} {
  set gates 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set enable [[[$inst findITerm ENA] getNet] getFirstOutput]
      if {$enable eq "NULL" || ![string match TIE* [[[$enable getInst] getMaster] getName]]} {
        incr gates
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $gates
}

proc flops {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    lappend found $inst
  }
  return $found
}

set block [open_block $::env(DESIGN_CHECK_ODB)]
lassign [cell_area $block] cell_area macro_area

if {$level eq "slice"} {
  # Utilization over the rectangular core, at start and now
  set core [$block getCoreArea]
  set core_area [um2 $block [$core dx] [$core dy]]
  set start_cells [lindex [cell_area [open_block $::env(DESIGN_CHECK_START_ODB)]] 0]
  set start [expr {100.0 * ($start_cells + $macro_area) / $core_area}]
  set final [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict utilization [expr {abs($start - 54.0) <= 1.0}] \
    [format "%.1f%% at start (synthesis), target 54%%, within a point; %.1f%% now (%.0f um2 cells, %.0f um2 SRAMs, core %.0f um2)" \
      $start $final $cell_area $macro_area $core_area]

  # Flops behind a local gate
  # The root gate at the clock pin gates every flop, so a flop counts only with a second gate above it.
  set gated 0
  set total 0
  foreach flop [flops $block] {
    incr total
    if {[gates_above [$flop findITerm CLK]] >= 2} {
      incr gated
    }
  }
  set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
  verdict clock_gates [expr {$total > 0 && $share >= 92.0}] \
    [format "%.1f%% of %d flops behind a local gate, at least 92%%" $share $total]

  # SLVT share
  lassign [slvt_count $block] slvt cells
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  verdict slvt [expr {$cells > 0 && $share <= 35.0}] [format "%.1f%% of %d cells on SLVT, at most 35%%" $share $cells]
  finish
}

# Top utilization over the L
# The core polygon follows the rectilinear die, and rows exist only in it.
set core_polygon [$block getCoreAreaPolygon]
set core_area [polygon_area $block $core_polygon]
set die_area [polygon_area $block [$block getDieAreaPolygon]]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qsa_slice"} {
    lappend slices $inst
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um2 $block [$box dx] [$box dy]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {[llength $slices] == 8 && $core_area < 0.8 * [um2 $block [[$block getCoreArea] dx] [[$block getCoreArea] dy]] && $utilization < 100.0}] \
  [format "%.1f%% of the L core (%.0f um2 cells, %d slices of %.0f um2, core %.0f um2 in a die of %.0f um2, rows %.0f um2); the specification sets no top figure" \
    $utilization $cell_area [llength $slices] $macro_area $core_area $die_area $row_area]

# Channels between neighbouring slices
# Slices in one row are neighbours when their vertical extents overlap and less than a slice width lies
# between them. Slices 4 and 5 face each other across the inner corner, which is no channel.
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach slice $slices {
  set box [$slice getBBox]
  lappend boxes [list [$slice getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set boxes [lsort -integer -index 1 $boxes]
set channels {}
set wide {}
foreach first $boxes {
  lassign $first name_a xa0 ya0 xa1 ya1
  set nearest ""
  foreach second $boxes {
    lassign $second name_b xb0 yb0 xb1 yb1
    if {$xb0 < $xa1 || $yb0 >= $ya1 || $yb1 <= $ya0} continue
    if {$nearest eq "" || $xb0 < [lindex $nearest 1]} {
      set nearest $second
    }
  }
  if {$nearest eq "" || [lindex $nearest 1] - $xa1 >= $xa1 - $xa0} continue
  set gap [expr {double([lindex $nearest 1] - $xa1) / $dbu}]
  lappend channels [format "%s-%s:%.2f" [string map {u_slice_ ""} $name_a] [string map {u_slice_ ""} [lindex $nearest 0]] $gap]
  if {$gap > 12.0} {
    lappend wide [lindex $channels end]
  }
}
verdict channels [expr {[llength $channels] == 5 && ![llength $wide]}] \
  "[llength $channels] channels in um {$channels}, over 12 um {$wide}, five expected"

# Top flops behind a clock gate
# The top has no root gate over its own logic, so one gate above a flop is enough.
set gated 0
set total 0
foreach flop [flops $block] {
  incr total
  if {[gates_above [$flop findITerm CLK]] >= 1} {
    incr gated
  }
}
set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
verdict clock_gates [expr {$total > 0 && $share >= 92.0}] \
  [format "%.1f%% of %d top flops behind a gate, at least 92%%" $share $total]

# SLVT share of the top and of the whole design
lassign [slvt_count $block] top_slvt top_cells
set share [expr {$top_cells ? 100.0 * $top_slvt / $top_cells : 100.0}]
verdict slvt [expr {$top_cells > 0 && $share <= 35.0}] [format "%.1f%% of %d top cells on SLVT, at most 35%%" $share $top_cells]
lassign [slvt_count [open_block $::env(DESIGN_CHECK_SLICE_ODB)]] slice_slvt slice_cells
set all_slvt [expr {$top_slvt + [llength $slices] * $slice_slvt}]
set all_cells [expr {$top_cells + [llength $slices] * $slice_cells}]
set share [expr {100.0 * $all_slvt / $all_cells}]
verdict slvt_design [expr {[llength $slices] == 8 && $slice_cells > 0 && $share <= 35.0}] \
  [format "%.1f%% of %d cells on SLVT (top and %d x %d slice cells, %d SLVT each), at most 35%%" \
    $share $all_cells [llength $slices] $slice_cells $slice_slvt]

finish
