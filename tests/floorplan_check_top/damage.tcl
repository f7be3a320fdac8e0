# Bad input for the floorplan check: a copy of the placed top with one fault for each target it holds
# CHECK_ODB in, DAMAGED_ODB and DAMAGED_CONFIG out (the copy of CHECK_CONFIG gets M8 as its top layer)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Notch corner a micron west of the frozen outline's
set points [odb::new_Points]
foreach {x y} {0 0 602 0 602 151 300 151 300 302 0 302} {
  $points push [odb::new_Point [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
$block setDieArea [odb::new_Polygon $points]

# Slice 2 facing away from the corridor
set slice [$block findInst u_slice_2]
$slice setPlacementStatus PLACED
$slice setOrient [expr {[$slice getOrient] eq "R0" ? "MX" : "R0"}]

# Channel between slices 6 and 7 at 16 um
set slice [$block findInst u_slice_6]
$slice setPlacementStatus PLACED
set location [$slice getLocation]
$slice setLocation [expr {[lindex $location 0] - 5 * $dbu}] [lindex $location 1]

# A cell inside the notch
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {400 * $dbu}] [expr {250 * $dbu}]
    break
  }
}

# Verdict pin on the south edge, ingress pin on the west edge
place_pin -pin_name vrd_valid -layer M5 -location {100 0.3} -pin_size {0.024 0.6}
place_pin -pin_name ing0_valid -layer M4 -location {0.3 100} -pin_size {0.6 0.024}

# Enable flop of slice 0 moved away
set driver [[[[$block findInst u_slice_0] findITerm clk_en] getNet] getFirstOutput]
if {[string match {INV*} [[[$driver getInst] getMaster] getName]]} {
  set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
[$driver getInst] setLocation [expr {200 * $dbu}] [expr {150 * $dbu}]

# A scan flop taken off its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(DAMAGED_ODB)
set settings [read [open $::env(CHECK_CONFIG)]]
regsub -line {^export MAX_ROUTING_LAYER = .*$} $settings {export MAX_ROUTING_LAYER = M8} settings
set out [open $::env(DAMAGED_CONFIG) w]
puts -nonewline $out $settings
close $out
