# Grid via pads on M5 and M6 drawn along each layer's own direction
# pdngen joins the M2 rails to each M7 strap through a generated M5-M6 via whose pads it grows to the
# layers' minimum area in both directions, 0.046 x 0.054 um. On M6 that is wider than the 0.033 um from
# which the spacing table asks 0.072 um, so each pad closed the horizontal tracks beside it at every rail
# under every strap: the M6 spacing errors of run top-9's detailed route lie between signal wires and
# these pads, one column every 2.7 um. Each such via is replaced by one with the same cut and pads of
# minimum area along the layer: M5 0.024 x 0.084 um (vertical) and M6 0.070 x 0.032 um (horizontal).
# Sourced after pdngen (POST_PDN_TCL), or on a later database to redraw its grid.

proc qsa_redraw_grid_pads {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set v5 [$tech findLayer V5]
  set replaced [dict create]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      set old_boxes {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![string match via5_6_* [$via getName]]} {
          continue
        }
        lappend old_boxes $sbox
      }
      foreach sbox $old_boxes {
        set via [$sbox getBlockVia]
        set name "qsa_[$via getName]"
        if {![dict exists $replaced $name]} {
          set new_via [odb::dbVia_create $block $name]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $v5} {
              odb::dbBox_create $new_via $v5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
          }
          set h5 [expr {round(0.042 * $dbu)}]
          set w5 [expr {round(0.012 * $dbu)}]
          set w6 [expr {round(0.035 * $dbu)}]
          set h6 [expr {round(0.016 * $dbu)}]
          odb::dbBox_create $new_via $m5 [expr {-$w5}] [expr {-$h5}] $w5 $h5
          odb::dbBox_create $new_via $m6 [expr {-$w6}] [expr {-$h6}] $w6 $h6
          dict set replaced $name $new_via
        }
        lassign [$sbox getViaXY] x y
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire [dict get $replaced $name] $x $y $type
        incr count
      }
    }
  }
  puts "pdn_pads: $count M5-M6 grid vias redrawn with [dict size $replaced] via definitions"
  if {$count == 0} {
    error "pdn_pads.tcl: no generated M5-M6 grid via found"
  }

  # Square M6 patches between the M5-M6 and M6-M7 vias
  # pdngen joins the two vias' M6 pads with a 0.054 um square, a width that the layer's width table
  # does not allow and from which its spacing table asks 0.072 um. With the pads above, the vias' own
  # M6 shapes already make a 0.070 x 0.032 um rectangle of more than the minimum area, so the patch goes.
  set side [expr {round(0.054 * $dbu)}]
  set patches 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      set squares {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m6
            && [$sbox getDX] == $side && [$sbox getDY] == $side} {
          lappend squares $sbox
        }
      }
      foreach sbox $squares {
        odb::dbSBox_destroy $sbox
        incr patches
      }
    }
  }
  puts "pdn_pads: $patches square M6 patches removed"
  if {$patches == 0} {
    error "pdn_pads.tcl: no square M6 patch found between the grid vias"
  }
}

qsa_redraw_grid_pads
