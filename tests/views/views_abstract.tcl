# Read-back of a level's LEF abstract in OpenROAD, against the kit's technology LEF
set design $::env(VIEWS_DESIGN)
set lef $::env(VIEWS_DIR)/$design.lef
set out $::env(VIEWS_CHECK_OUT)

if {[catch {
  foreach kit_lef $::env(VIEWS_LEFS) {
    read_lef $kit_lef
  }
  read_lef $lef
} message]} {
  puts "FAIL $design.lef does not read: [lindex [split $message \n] 0]"
  exit 1
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL $design.lef has no macro $design"
  exit 1
}

# Pins
# Every signal pin needs a shape, and both supplies must be there for the top's grid to reach.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pins [open $out/$design.pins w]
set signals 0
set bare {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    puts $pins "[list $name] supply"
    continue
  }
  incr signals
  if {![llength [$mterm getMPins]]} {
    lappend bare $name
  }
  puts $pins "[list $name] [string tolower [$mterm getIoType]]"
}
close $pins

set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set size [open $out/$design.size w]
puts $size "$width $height"
close $size

# Obstructions
# Every obstruction must lie inside the die, so that the top's abstract leaves the decode block's notch free.
source flow/common/outline.tcl
if {[info exists ::env(VIEWS_DIE_AREA)] && [llength $::env(VIEWS_DIE_AREA)]} {
  set outline [die_rectangles $::env(VIEWS_DIE_AREA)]
} else {
  set outline [list [list 0 0 $width $height]]
}
set obstructions 0
set outside {}
foreach obstruction [$master getObstructions] {
  incr obstructions
  set x1 [expr {double([$obstruction xMin]) / $dbu}]
  set y1 [expr {double([$obstruction yMin]) / $dbu}]
  set x2 [expr {double([$obstruction xMax]) / $dbu}]
  set y2 [expr {double([$obstruction yMax]) / $dbu}]
  set covered 0.0
  foreach box $outline {
    lassign $box bx1 by1 bx2 by2
    set dx [expr {min($x2, $bx2) - max($x1, $bx1)}]
    set dy [expr {min($y2, $by2) - max($y1, $by1)}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + $dx * $dy}]
    }
  }
  if {$covered < ($x2 - $x1) * ($y2 - $y1) - 1e-6} {
    lappend outside [format "%s %.3f %.3f %.3f %.3f" [[$obstruction getTechLayer] getName] $x1 $y1 $x2 $y2]
  }
}

set ok [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0 && $signals > 0 && ![llength $bare]
  && "VDD" in $supplies && "VSS" in $supplies && ![llength $outside]}]
puts [format "%s %s.lef: class %s, %.3f x %.3f um, %d signal pins, %d without a shape {%s}, supplies {%s}, %d obstructions, %d outside the die {%s}" \
  [expr {$ok ? "PASS" : "FAIL"}] $design [$master getType] $width $height $signals [llength $bare] [lrange $bare 0 3] $supplies \
  $obstructions [llength $outside] [lrange $outside 0 2]]
exit [expr {!$ok}]
