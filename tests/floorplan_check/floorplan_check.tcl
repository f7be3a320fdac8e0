# Floorplan and scan targets of the placed slice
# Reads the synthesized and the placed database named in the environment, with the flow's
# routing layers and SRAM halo, and prints PASS or FAIL for each target.
foreach name {CHECK_SYNTH_ODB CHECK_PLACED_ODB CHECK_MIN_LAYER CHECK_MAX_LAYER CHECK_HALO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "floorplan_check: $name is not set"
  }
}

set failures 0
proc verdict {name ok detail} {
  puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Start area from synthesis
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH_ODB)
set synth_block [[$synth_db getChip] getBlock]
set start_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [microns $synth_block [$master getWidth]] * [microns $synth_block [$master getHeight]]}]
}

# Placed slice
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_PLACED_ODB)
set block [[$db getChip] getBlock]
set tech [$db getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]

# Frozen outline
# The top's floorplan and every placed copy rest on run slice-7's die.
set die_w [microns $block [$die dx]]
set die_h [microns $block [$die dy]]
verdict outline [expr {abs($die_w - 91.206) < 0.001 && abs($die_h - 109.620) < 0.001}] \
  [format "die %.3f x %.3f um (%.0f um2), frozen at 91.206 x 109.620" $die_w $die_h [expr {$die_w * $die_h}]]

# Utilization
set utilization [expr {100.0 * $start_area / $core_area}]
verdict utilization [expr {abs($utilization - 54.0) <= 1.0}] \
  [format "%.1f%% of %.1f um2 at start (cells and SRAMs from synthesis), target 54%%" $utilization $core_area]

# Rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {double([$core dy]) / $row_height}]
verdict rows [expr {$rows == round($rows) && round($rows) % 2 == 0}] \
  [format "%.2f rows of %.3f um" $rows [microns $block $row_height]]

# Pins on the south edge, which is the short one
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend off_edge [$bterm getName]
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne "M5"} {
      lappend off_edge [$bterm getName]
    }
  }
}
verdict pins [expr {![llength $off_edge] && [$die dx] < [$die dy]}] \
  [format "%d signal pins off the south edge or off M5 (%s); die %.2f x %.2f um" \
    [llength $off_edge] [lrange $off_edge 0 4] [microns $block [$die dx]] [microns $block [$die dy]]]

# SRAM places and orientation
set west 0
set east 0
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  set box [$inst getBBox]
  set orient [$inst getOrient]

  # Signal pins within a micron of the edge that faces the core's middle
  set inward [expr {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax] ? [$box xMax] : [$box xMin]}]
  set facing 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    if {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $inward) > [$block getDbUnitsPerMicron]} {
      set facing 0
    }
  }
  if {[$box xMin] == [$core xMin] && $orient eq "MY" && $facing} {
    incr west
  } elseif {[$box xMax] == [$core xMax] && $orient eq "R0" && $facing} {
    incr east
  } else {
    puts "  [$inst getName] $orient at [microns $block [$box xMin]] um, pins facing the middle: $facing"
  }
}
verdict srams [expr {[llength $srams] == 4 && $west == 2 && $east == 2}] \
  "[llength $srams] SRAMs, $west on the west edge in MY and $east on the east edge in R0, pins facing inward"

# Keep-out around each SRAM
lassign $::env(CHECK_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
set intruders {}
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      lappend intruders "row [$row getName]"
    }
  }
}
verdict keepout [expr {![llength $intruders]}] \
  "[llength $intruders] cells or rows within the SRAM halo of $::env(CHECK_HALO) um ([lrange $intruders 0 3])"

# Routing and supply layers
set top_level [[$tech findLayer M6] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } else {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
set min_level [[$tech findLayer $::env(CHECK_MIN_LAYER)] getRoutingLevel]
verdict layers [expr {$min_level >= 1 && $::env(CHECK_MAX_LAYER) eq "M6" && ![llength $high] && $supply_pins eq "M6"}] \
  "signal routing $::env(CHECK_MIN_LAYER) to $::env(CHECK_MAX_LAYER), supply wires above M6 on [llength [lsort -unique $high]] nets, supply pins on $supply_pins"

# Supply connections
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply [expr {![llength $unconnected]}] \
  "[llength $unconnected] supply pins off their net ([lrange $unconnected 0 3])"

# Scan chains
# Each link runs from a QN (or the scan-in port) through buffers and inverters to the next SI.
proc next_links {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $parity]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
      set flip [expr {[string match INV* $master] ? 1 - $parity : $parity}]
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[next_links $out $flip]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match test_scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $parity]
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    incr plain_flops
  }
}
set chains 0
set chained 0
set chain_notes {}
foreach index {0 1} {
  set port [$block findBTerm "test_scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_notes "chain $index has no scan input"
    continue
  }
  set net [$port getNet]
  set parity 0
  set length 0
  set seen [dict create]
  while 1 {
    set links [next_links $net $parity]
    if {[llength $links] != 1} {
      lappend chain_notes "chain $index forks or stops after $length flops ([llength $links] links: [lrange [lmap link $links {[lindex $link 1] getName}] 0 2])"
      break
    }
    lassign [lindex $links 0] kind object parity
    if {$kind eq "port"} {
      if {[$object getName] ne "test_scan_out\[$index\]" || $parity} {
        lappend chain_notes "chain $index ends at [$object getName] with parity $parity"
      } else {
        incr chains
      }
      break
    }
    if {[dict exists $seen [$object getName]]} {
      lappend chain_notes "chain $index loops at [$object getName]"
      break
    }
    dict set seen [$object getName] 1
    incr length
    set parity [expr {1 - $parity}]
    set net [[$object findITerm QN] getNet]
  }
  incr chained $length
  lappend chain_notes "chain $index: $length flops"
}
verdict chains [expr {$chains == 2 && $chained == $scan_flops && $plain_flops == 0}] \
  "$chains whole chains holding $chained of $scan_flops scan flops, $plain_flops flops without scan; [join $chain_notes {; }]"

# Threshold-voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict vt [expr {$slvt_share <= 35.0}] [format "%.1f%% SLVT of %d cells, at most 35%%" $slvt_share $cells]

# Flops behind a local clock gate
# A flop counts when its clock passes a gate below the root gate at the clock pin.
proc gates_above {iterm} {
  set gates 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
    } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      break
    }
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  return $gates
}
set flops 0
set gated 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  if {[gates_above [$inst findITerm CLK]] >= 2} {
    incr gated
  }
}
set gated_share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
verdict clock_gates [expr {$gated_share >= 92.0}] [format "%.1f%% of %d flops behind a local gate, at least 92%%" $gated_share $flops]

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures targets missed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
