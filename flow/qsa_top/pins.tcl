# Ports on the L outline; needs the notch corner and the hub edges from floorplan.tcl

# Ports of a group, bit order kept
# The names are sorted, not the port objects: an object's string is its address, so sorting those gave
# another pin order in each run (runs up to top-14 placed pins so, and no two clean builds repeated).
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_property $port name]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# One row of pins; x y is the outer end of the first pin on its edge, and side the way the edge faces
# The first pin is moved onto the nearest track of its layer, and the steps are whole track pitches, so every
# pin lies on a track. Off the tracks the router found no access to the verdict pins (DRT-0422, DRT-0206).
proc place_row {names layer side x y dx dy} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$side in {west east}} {
    lassign [$grid getGridPatternY 0] origin - pitch
    set y [expr {($origin + round(($y * $dbu - $origin) / double($pitch)) * $pitch) / double($dbu)}]
    set step [expr {round($dy * $dbu)}]
  } else {
    lassign [$grid getGridPatternX 0] origin - pitch
    set x [expr {($origin + round(($x * $dbu - $origin) / double($pitch)) * $pitch) / double($dbu)}]
    set step [expr {round($dx * $dbu)}]
  }
  if {$step % $pitch != 0} {
    error "pins.tcl: a step of [expr {$step / double($dbu)}] um is no whole number of $layer tracks"
  }
  set depth 0.6
  switch $side {
    west  { set x [expr {$x + $depth / 2}] }
    east  { set x [expr {$x - $depth / 2}] }
    south { set y [expr {$y + $depth / 2}] }
    north { set y [expr {$y - $depth / 2}] }
  }
  if {$side in {west east}} {
    set size [list $depth 0.024]
  } else {
    set size [list 0.024 $depth]
  }
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# Ingress ports 0 and 1 on the notch's west edge, upward from the inner corner
place_row [ports_of {ing0_valid ing0_ready ing0_data[*] ing1_valid ing1_ready ing1_data[*]}] M4 east \
  $notch_x [expr {$notch_y + 1.2}] 0 0.144

# Core clock and reset beside the inner corner, then ingress ports 2 and 3, on the notch's south edge
place_row [ports_of {core_clk core_rst_n}] M5 north [expr {$notch_x + 1.2}] $notch_y 2.4 0
place_row [ports_of {ing2_valid ing2_ready ing2_data[*] ing3_valid ing3_ready ing3_data[*]}] M5 north \
  [expr {$notch_x + 6.0}] $notch_y 0.192 0

# Verdict port on the west edge, centred on the corridor
set verdict [ports_of {vrd_valid vrd_ready vrd_data[*]}]
set corridor_mid [expr {($north_ly + $south_uy) / 2}]
place_row $verdict M4 west 0 [expr {$corridor_mid - 0.144 * [llength $verdict] / 2}] 0 0.144

# Register, test and reg_clk pins on the south edge, centred in the hub between slices 4 and 5
set south [ports_of {reg_clk reg_rst_n csr_* test_*}]
place_row $south M5 south [expr {($hub_lx + $hub_ux) / 2 - 0.192 * [llength $south] / 2}] 0 0.192 0

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] has no place"
  }
}
