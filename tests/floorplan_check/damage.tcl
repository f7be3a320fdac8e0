# Bad input for the floorplan check: a copy of the placed slice with one fault for each target
# that the database holds. Utilization and layers are faulted by the caller's settings.
read_db $::env(CHECK_PLACED_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM turned to R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# Supply pin left open
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# Pin on the west edge
place_pin -pin_name busy -layer M4 -location {0 50} -pin_size {0.024 0.288} -force_to_die_boundary

# Die one row taller
set die [$block getDieArea]
$die set_yhi [expr {[$die yMax] + [[[lindex [$block getRows] 0] getSite] getHeight]}]
$block setDieArea $die

# Core one row shorter
set core [$block getCoreArea]
$core set_yhi [expr {[$core yMax] - [[[lindex [$block getRows] 0] getSite] getHeight]}]
$block setCoreArea $core

# Chain cut, and a fifth of the flops clocked ahead of their local gates
set root_clock ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getBTerms] ne ""} {
    set root_clock [[$inst findITerm GCLK] getNet]
  }
}
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {$count == 0} {
    [$inst findITerm SI] disconnect
  }
  if {$count % 5 == 0} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root_clock
  }
  incr count
}

# Two cells in five on SLVT
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[incr count] % 5 >= 2 || ![string match *_ASAP7_75t_L $name]} continue
  set faster [$db findMaster [regsub {_L$} $name _SL]]
  if {$faster ne "NULL"} {
    $inst swapMaster $faster
  }
}

write_db $::env(DAMAGED_ODB)
