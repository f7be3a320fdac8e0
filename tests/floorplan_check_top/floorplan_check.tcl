# Floorplan targets of the placed top
# Reads the database in CHECK_ODB and the flow settings in CHECK_CONFIG, prints PASS or FAIL for each target,
# and exits with 1 on any failure.
foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL setup         $name is not set or names no file"
    exit 1
  }
}

set failures 0
proc verdict {name ok detail} {
  puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_ODB)
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline
set die [$block getDieArea]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [list [um [[$points get $i] getX]] [um [[$points get $i] getY]]]
  if {$point ni $corners} {
    lappend corners $point
  }
}
set notch_x ""
foreach point $corners {
  lassign $point x y
  if {$x > 0 && $x < $die_ux && $y > 0 && $y < $die_uy} {
    set notch_x $x
    set notch_y $y
  }
}
set is_l [expr {[llength $corners] == 6 && $notch_x ne "" && [list $die_ux $die_uy] ni $corners}]
verdict outline $is_l "corners $corners"
if {!$is_l} {
  puts "FAIL (the remaining targets need the L)"
  exit 1
}

# Frozen outline
# A 602 x 302 um bounding box with the notch corner at (301, 151), 136,353 um2 of L.
set l_area [expr {$die_ux * $die_uy - ($die_ux - $notch_x) * ($die_uy - $notch_y)}]
set frozen [expr {abs($die_ux - 602.0) < 0.001 && abs($die_uy - 302.0) < 0.001 \
  && abs($notch_x - 301.0) < 0.001 && abs($notch_y - 151.0) < 0.001}]
verdict outline_size $frozen [format "box %.3f x %.3f um, notch corner (%.3f, %.3f), %.0f um2; frozen at 602 x 302, (301, 151)" \
  $die_ux $die_uy $notch_x $notch_y $l_area]

set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]
proc in_notch {box} {
  lassign $::notch_box lx ly ux uy
  return [expr {[$box xMax] > $lx && [$box yMax] > $ly && [$box xMin] < $ux && [$box yMin] < $uy}]
}
proc covers_notch {box} {
  lassign $::notch_box lx ly ux uy
  return [expr {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy}]
}

# Notch keep-out
# The rectilinear die gives every layer a reserved obstruction outside the L; no row or cell may reach in.
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer && [covers_notch [$obstruction getBBox]]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers [$layer getName]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [in_notch [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    lappend intruders [$row getName]
  }
}
verdict notch [expr {$open_layers eq "" && $intruders eq ""}] \
  "unobstructed layers {$open_layers}, cells or rows inside {[lrange $intruders 0 4]}"

# Slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qsa_slice" && [regexp {(\d+)} [$inst getName] -> index]} {
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
verdict slice_count [expr {[llength $slices] == 8}] "[llength $slices] slices"

# Slices 0..2 in the northwest quarter facing down, 3 and 4 in the southwest quarter and 5..7 under the notch facing up
set wrong {}
foreach entry $slices {
  lassign $entry index inst
  set box [$inst getBBox]
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pins
    }
  }
  set pins_down [expr {$pin_y / $pins < ([$box yMin] + [$box yMax]) / 2.0}]
  set west [expr {[um [$box xMax]] <= $notch_x}]
  set north [expr {[um [$box yMin]] >= $notch_y}]
  set east_under [expr {[um [$box xMin]] >= $notch_x && [um [$box yMax]] <= $notch_y}]
  if {$index <= 2} {
    set ok [expr {$west && $north && $pins_down}]
  } elseif {$index <= 4} {
    set ok [expr {$west && !$north && !$pins_down}]
  } else {
    set ok [expr {$east_under && !$pins_down}]
  }
  if {!$ok} {
    lappend wrong "$index:[$inst getOrient]"
  }
  set slice_box($index) $box
}
verdict slice_sides [expr {$wrong eq "" && [llength $slices] == 8}] "misplaced or facing away {$wrong}"

# Channels between neighbours in a row
set channels {}
set wide {}
foreach pair {{0 1} {1 2} {3 4} {5 6} {6 7}} {
  lassign $pair a b
  if {![info exists slice_box($a)] || ![info exists slice_box($b)]} {
    lappend wide "$a-$b:missing"
    continue
  }
  set gap [um [expr {[$slice_box($b) xMin] - [$slice_box($a) xMax]}]]
  lappend channels [format "%d-%d:%.2f" $a $b $gap]
  if {$gap > 12.0 || $gap < 0} {
    lappend wide "$a-$b"
  }
}
verdict channels [expr {$wide eq ""}] "um {$channels}, over 12 um {$wide}"

# Corridor between the rows
if {[llength $slices] == 8} {
  set corridor_west [um [expr {[$slice_box(0) yMin] - [$slice_box(3) yMax]}]]
  set corridor_east [expr {$notch_y - [um [$slice_box(5) yMax]]}]
  verdict corridor [expr {$corridor_west >= 60.0 && $corridor_east >= 40.0}] \
    [format "%.2f um west (at least 60), %.2f um east (at least 40)" $corridor_west $corridor_east]
}

# Pin edges
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set tolerance 0.001
  if {abs([um [$box xMin]]) < $tolerance} {
    return west
  }
  if {abs([um [$box yMin]]) < $tolerance} {
    return south
  }
  if {abs([um [$box xMax]] - $::notch_x) < $tolerance && [um [$box yMin]] >= $::notch_y} {
    return notch_west
  }
  if {abs([um [$box yMax]] - $::notch_y) < $tolerance && [um [$box xMin]] >= $::notch_x} {
    return notch_south
  }
  return other
}
set groups {
  notch_west  {ing0_* ing1_*}
  notch_south {ing2_* ing3_* core_clk}
  west        {vrd_*}
  south       {csr_* reg_clk reg_rst_n test_*}
}
foreach {side patterns} $groups {
  set stray {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        if {[llength [$bterm getBPins]] == 0 || [pin_side $bterm] ne $side} {
          lappend stray $name
        }
      }
    }
  }
  verdict pins_$side [expr {$count > 0 && $stray eq ""}] "$count pins, elsewhere {[lrange $stray 0 4]}"
}

# Core clock beside the inner corner
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_offset [expr {[um [$clock_box xMin]] - $notch_x}]
verdict core_clk [expr {$clock_offset >= 0 && $clock_offset <= 10.0}] [format "%.2f um east of the inner corner" $clock_offset]

# Clock-enable flops beside their slice's pins
# A flop here may drive the pin through one inverter, since the kit's scan flops have only QN.
set far {}
foreach entry $slices {
  lassign $entry index inst
  set pin [$inst findITerm clk_en]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match {INV*} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
    lappend far "$index:not a flop"
    continue
  }
  set flop_box [[$driver getInst] getBBox]
  set pin_box [$pin getBBox]
  set distance [um [expr {abs([$flop_box xMin] - [$pin_box xMin]) + abs([$flop_box yMin] - [$pin_box yMin])}]]
  if {$distance > 10.0} {
    lappend far [format "%d:%.1f" $index $distance]
  }
}
verdict enable_flops [expr {$far eq ""}] "more than 10 um from clk_en {$far}"

# Scan chains
# Chains 0..15 run from test_scan_in[i] through core_clk flops into slice i/2's chain i%2, whose output is
# test_scan_out[i]; chain 16 holds the reg_clk flops. Every scan flop and clock gate shifts on test_scan_en,
# every flop is on one chain, and no top segment ends on a synchronizer's first stage.
proc clock_port {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return none
}

# Input pins and ports that a net reaches through buffers and inverters
proc reach {net} {
  set pins {}
  set ports [$net getBTerms]
  set nets [list $net]
  for {set depth 0} {$depth < 30 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend pins $iterm
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
            lappend ports {*}[[$output getNet] getBTerms]
          }
        }
      }
    }
    set nets $next
  }
  return [list $pins $ports]
}

# The port that drives a pin through buffers and inverters
# Repair strings test_scan_en through up to 31 buffers in series (top-17), so the walk is bounded only
# against a loop.
proc driving_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return none
}

# Follows scan links from a net; returns the flops and what the last one reaches
proc follow_chain {net} {
  set flops {}
  while {[llength $flops] < 100000} {
    lassign [reach $net] pins ports
    set scan_inputs {}
    foreach pin $pins {
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend scan_inputs $pin
      }
    }
    if {[llength $scan_inputs] != 1} {
      break
    }
    set flop [[lindex $scan_inputs 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return [list $flops $pins $ports]
}

set on_chain 0
set chain_faults {}
for {set i 0} {$i <= 16} {incr i} {
  set port [$block findBTerm "test_scan_in\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "$i:no input"
    continue
  }
  lassign [follow_chain [$port getNet]] flops end_pins end_ports
  incr on_chain [llength $flops]
  if {![llength $flops]} {
    lappend chain_faults "$i:no flops"
    continue
  }
  set wanted [expr {$i < 16 ? "core_clk" : "reg_clk"}]
  set foreign 0
  foreach flop $flops {
    if {[clock_port [[$flop findITerm CLK] getNet]] ne $wanted} {
      incr foreign
    }
  }
  if {$foreign} {
    lappend chain_faults "$i:$foreign flops off $wanted"
  }
  if {[string match *stage1* [[lindex $flops end] getName]]} {
    lappend chain_faults "$i:ends on [[lindex $flops end] getName]"
  }
  if {$i < 16} {
    set slice [$block findInst "u_slice_[expr {$i / 2}]"]
    if {[$slice findITerm "test_scan_in\[[expr {$i % 2}]\]"] ni $end_pins} {
      lappend chain_faults "$i:does not enter u_slice_[expr {$i / 2}]"
    }
    set out_net [[$slice findITerm "test_scan_out\[[expr {$i % 2}]\]"] getNet]
    if {$out_net eq "NULL" || [$block findBTerm "test_scan_out\[$i\]"] ni [lindex [reach $out_net] 1]} {
      lappend chain_faults "$i:slice output misses test_scan_out\[$i\]"
    }
  } elseif {[$block findBTerm "test_scan_out\[16\]"] ni $end_ports} {
    lappend chain_faults "16:misses test_scan_out\[16\]"
  }
}
set flop_count 0
set off_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flop_count
    if {[driving_port [$inst findITerm SE]] ne "test_scan_en"} {
      incr off_enable
    }
  } elseif {[string match ICG* $master] && [driving_port [$inst findITerm SE]] ne "test_scan_en"} {
    incr off_enable
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    incr flop_count
    lappend chain_faults "[$inst getName]:not a scan flop"
  }
}
verdict chains [expr {$chain_faults eq "" && $on_chain == $flop_count && $off_enable == 0}] \
  "$on_chain of $flop_count flops on 17 chains, $off_enable scan cells off test_scan_en, faults {[lrange $chain_faults 0 5]}"

# Routing layers from the flow settings
set settings [read [open $::env(CHECK_CONFIG)]]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![regexp -line "^export $name = (\\S+)\$" $settings -> value]} {
    set value missing
  }
  set setting($name) $value
}
verdict layers [expr {$setting(MIN_ROUTING_LAYER) eq "M2" && $setting(MAX_ROUTING_LAYER) eq "M7"}] \
  "signals on $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), M1 for cell pins"

# Supply straps on M7, M8 and M9, none over the notch
set strap_layers {}
set over_notch 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set name [[$wire getTechLayer] getName]
      if {$name in {M7 M8 M9} && $name ni $strap_layers} {
        lappend strap_layers $name
      }
      if {[in_notch $wire]} {
        incr over_notch
      }
    }
  }
}
verdict straps [expr {[llength $strap_layers] == 3 && $over_notch == 0}] \
  "layers {[lsort $strap_layers]}, $over_notch supply shapes over the notch"

puts [expr {$failures == 0 ? "floorplan_check_top: PASS" : "floorplan_check_top: FAIL ($failures)"}]
exit [expr {$failures == 0 ? 0 : 1}]
