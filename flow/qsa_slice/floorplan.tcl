# Slice outline
# The outline is frozen at run slice-7's die, 91.206 x 109.620 um (9,998 um2), which the top's floorplan
# and every placed copy depend on. The core keeps four rows of margin on every side and 398 rows
# (107.46 um), an even count, so that mirrored copies keep their rails.
set ::env(DIE_AREA) "0 0 91.206 109.620"
set ::env(CORE_AREA) "1.080 1.080 90.126 108.540"

# Starting utilization
# Standard cells and SRAMs over the core; the plan starts the slice at 54%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {(90.126 - 1.080) * (108.540 - 1.080)}]
puts [format "Slice outline: die 91.206 x 109.620 um, core %.1f um2; cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
