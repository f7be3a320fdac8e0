# Rectangles of a rectilinear outline given as DIE_AREA (x y pairs, or the two corners of a box)

proc outline_points {area} {
  if {[llength $area] == 4} {
    lassign $area x1 y1 x2 y2
    return [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2]
  }
  return $area
}

proc outline_bounds {area} {
  set xs {}
  set ys {}
  foreach {x y} [outline_points $area] {
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# One row of rectangles per band between successive vertex heights, from the vertical edges crossing it
proc die_rectangles {area} {
  set points [outline_points $area]
  set count [expr {[llength $points] / 2}]
  set ys {}
  foreach {x y} $points {
    lappend ys $y
  }
  set ys [lsort -real -unique $ys]
  set boxes {}
  for {set band 0} {$band < [llength $ys] - 1} {incr band} {
    set low [lindex $ys $band]
    set high [lindex $ys [expr {$band + 1}]]
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    for {set i 0} {$i < $count} {incr i} {
      set j [expr {($i + 1) % $count}]
      lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] xa ya
      lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] xb yb
      if {$xa == $xb && $middle > min($ya, $yb) && $middle < max($ya, $yb)} {
        lappend crossings $xa
      }
    }
    foreach {left right} [lsort -real $crossings] {
      lappend boxes [list $left $low $right $high]
    }
  }
  return $boxes
}

proc same_box {a b} {
  foreach u $a v $b {
    if {abs($u - $v) > 0.0005} {
      return 0
    }
  }
  return 1
}
