# Bad inputs for the design checks, one fault for each target on a copy of a database
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# DAMAGE_KIND is slice, top or clock
set kind $::env(DAMAGE_KIND)

proc every_fifth_flop {} {
  set chosen {}
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[incr count] % 5 == 0} {
      lappend chosen $inst
    }
  }
  return $chosen
}

proc move_clock {flops net} {
  foreach flop $flops {
    set pin [$flop findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
}

proc two_in_five_slvt {} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[incr count] % 5 >= 2 || ![string match *_ASAP7_75t_L $name] || [string match TAPCELL* $name]} continue
    set faster [$::db findMaster [regsub {_L$} $name _SL]]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
    }
  }
}

# Puts a chain of buffers between a net and some of its loads
proc delay_loads {net loads count tag x y} {
  set master [$::db findMaster BUFx2_ASAP7_75t_L]
  set current $net
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $::block $master "damage_${tag}_$i"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::block "damage_${tag}_net_$i"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $current
    [$buffer findITerm Y] connect $output
    set current $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $current
  }
}

if {$kind eq "slice"} {
  # Core 6 um narrower
  set core [$block getCoreArea]
  $core set_xhi [expr {[$core xMax] - 6 * $dbu}]
  $block setCoreArea $core

  # A fifth of the flops on the root gate's output
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getBTerms] ne ""} {
      set root_clock [[$inst findITerm GCLK] getNet]
    }
  }
  move_clock [every_fifth_flop] $root_clock

  two_in_five_slvt
} elseif {$kind eq "top"} {
  # Slice 6 moved 5 um west, which widens the channel to slice 7
  set slice [$block findInst u_slice_6]
  $slice setPlacementStatus PLACED
  lassign [$slice getLocation] x y
  $slice setLocation [expr {$x - 5 * $dbu}] $y

  # A fifth of the flops on the clock port's net
  move_clock [every_fifth_flop] [[$block findBTerm core_clk] getNet]

  two_in_five_slvt
} elseif {$kind eq "clock"} {
  # Eight buffers ahead of slice 3, forty behind the reg_clk port
  set pin [[$block findInst u_slice_3] findITerm core_clk]
  set box [$pin getBBox]
  delay_loads [$pin getNet] [list $pin] 8 slice [$box xMin] [$box yMin]
  set net [[$block findBTerm reg_clk] getNet]
  set box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  delay_loads $net $loads 40 reg [$box xMin] [expr {[$box yMin] + 2 * $dbu}]
} else {
  error "DAMAGE_KIND must be slice, top or clock"
}

write_db $::env(DAMAGED_ODB)
