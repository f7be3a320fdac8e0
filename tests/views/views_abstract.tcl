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

set ok [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0 && $signals > 0 && ![llength $bare]
  && "VDD" in $supplies && "VSS" in $supplies}]
puts [format "%s %s.lef: class %s, %.3f x %.3f um, %d signal pins, %d without a shape {%s}, supplies {%s}" \
  [expr {$ok ? "PASS" : "FAIL"}] $design [$master getType] $width $height $signals [llength $bare] [lrange $bare 0 3] $supplies]
exit [expr {!$ok}]
