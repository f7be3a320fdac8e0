# Slices and ports on the L outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outline and notch corner
set die [$block getDieArea]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set notch_x ""
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set x [um [[$points get $i] getX]]
  set y [um [[$points get $i] getY]]
  if {$x > 0 && $x < $die_ux && $y > 0 && $y < $die_uy} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq ""} {
  error "floorplan.tcl: the die is not an L"
}
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set margin [expr {$core_lx}]
puts "outline [format %.3f $die_ux] x [format %.3f $die_uy] um, notch over x > $notch_x, y > $notch_y"

# Slices
# North row 0..2 and south row 3 and 4 from the west edge, 5..7 from the east edge, every pin edge facing the corridor.
set channel 10.8
set site_w 0.054
set row_h 0.27
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qsa_slice"} {
    regexp {(\d+)} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
if {[llength $slices] != 8} {
  error "floorplan.tcl: expected 8 slices, found [llength $slices]"
}
set master [[lindex $slices 0 1] getMaster]

# Slice step
# The slice's pins are on M5, whose tracks start at the same offset in the slice and at the top. A slice x that is a
# multiple of both the M5 pitch and the site width keeps every pin on a top track; off the grid the router found no
# access point for some pins (DRT-0073).
set pin_layer [[$block getTech] findLayer M5]
set m5_pitch [lindex [[$block findTrackGrid $pin_layer] getGridPatternX 0] 2]
set site_dbu [expr {round($site_w * $dbu)}]
set step_dbu $m5_pitch
while {$step_dbu % $site_dbu != 0} {
  incr step_dbu $m5_pitch
}
set slice_step [um $step_dbu]
puts "slice x step [format %.3f $slice_step] um (M5 pitch [um $m5_pitch] um, site $site_w um)"
set slice_w [um [$master getWidth]]
set slice_h [um [$master getHeight]]
set pin_y 0.0
set pin_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_y [expr {$pin_y + [um [[$mterm getBBox] yMin]]}]
    incr pin_count
  }
}
if {$pin_y / $pin_count < $slice_h / 2} {
  set face_down R0
  set face_up MX
} else {
  set face_down MX
  set face_up R0
}
foreach entry [lsort -integer -index 0 $slices] {
  lassign $entry index inst
  if {$index <= 2} {
    set x [expr {$core_lx + $index * ($slice_w + $channel)}]
    set y [expr {$core_uy - $slice_h}]
    set orient $face_down
  } elseif {$index <= 4} {
    set x [expr {$core_lx + ($index - 3) * ($slice_w + $channel)}]
    set y $core_ly
    set orient $face_up
  } else {
    set x [expr {$core_ux - (8 - $index) * $slice_w - (7 - $index) * $channel}]
    set y $core_ly
    set orient $face_up
  }
  if {$index <= 4} {
    set x [expr {ceil($x / $slice_step - 1e-6) * $slice_step}]
  } else {
    set x [expr {floor($x / $slice_step + 1e-6) * $slice_step}]
  }
  set y [expr {$core_ly + floor(($y - $core_ly) / $row_h + 1e-6) * $row_h}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set slice_box $index [list $x $y [expr {$x + $slice_w}] [expr {$y + $slice_h}]]
  puts [format "slice %d %-22s at (%8.3f, %8.3f) %s" $index [$inst getName] $x $y $orient]
}

# Fit against the outline
lassign [dict get $slice_box 2] - north_ly north_ux -
lassign [dict get $slice_box 5] east_lx - - south_uy
lassign [dict get $slice_box 4] - - hub_lx -
if {$north_ux > $notch_x - $margin || $east_lx < $notch_x} {
  error "floorplan.tcl: slices do not fit beside the notch"
}
if {$south_uy > $notch_y - $margin} {
  error "floorplan.tcl: south slices reach into the notch"
}
set hub_ux $east_lx
puts [format "corridor %.3f um west, %.3f um east; hub %.3f um wide" \
  [expr {$north_ly - $south_uy}] [expr {$notch_y - $south_uy}] [expr {$hub_ux - $hub_lx}]]

# Scan flops
# The swap replaces each flop, so it comes before any of their nets is kept from the resizer.
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Slice enable flops
# Each slice's clk_en pin has a flop of its own, moved beside the pin after global placement. Its output nets
# are kept from the resizer, so that no buffer ever stands between the flop and the root gate.
source [file join [file dirname [info script]] enable.tcl]
foreach entry $slices {
  set pin [[lindex $entry 1] findITerm clk_en]
  foreach cell [enable_cells $pin] {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

source [file join [file dirname [info script]] pins.tcl]
