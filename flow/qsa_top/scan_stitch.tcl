# Scan stitch: sixteen core_clk chains through the slices and one reg_clk chain
set block [ord::get_db_block]

# Clock port behind a clock net, through local gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan_stitch.tcl: clock net [$net getName] reaches no port"
}

# Snake order of points {x y ...} over an even number of columns about width apart
proc snake {points width} {
  set points [lsort -integer -index 0 $points]
  set left [lindex $points 0 0]
  set right [lindex $points end 0]
  set columns [expr {max(2, 2 * round(($right - $left) / (2.0 * $width)))}]
  set column_width [expr {($right - $left) / double($columns) + 1}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach point $points {
      if {int(([lindex $point 0] - $left) / $column_width) == $column} {
        lappend members $point
      }
    }
    set members [lsort -integer -index 1 $members]
    if {$column % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }
  return $ordered
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Net on a port, created if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The net that a scan input port drives, after its input buffer if it has one
proc scan_input_net {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Buffers and ties left without a load once a pin has moved off their net
proc prune {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    set input "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV|TIE)} $master]} {
        return
      }
      if {[string match TIE* $master]} {
        odb::dbInst_destroy $inst
      } else {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

# Flop order through clock groups: group centres in a snake, and each group's flops in a
# smaller snake entered at the end nearer the flop before it
proc chain_order {groups start} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  dict for {key flops} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 0]
      incr sum_y [lindex $flop 1]
    }
    set count [llength $flops]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $key]
  }
  set last $start
  set ordered {}
  foreach centre [snake $centres [expr {$::scan_tile * $dbu}]] {
    set members [snake [dict get $groups [lindex $centre 2]] [expr {8 * $dbu}]]
    if {[distance $last [lindex $members end]] < [distance $last [lindex $members 0]]} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set last [lindex $members end]
  }

  # A synchronizer's first stage is followed by its second, so that no chain ends on it.
  set insts {}
  foreach flop $ordered {
    lappend insts [lindex $flop 2]
  }
  set seconds [dict create]
  foreach inst $insts {
    if {[string match *stage1* [$inst getName]]} {
      dict set seconds $inst [lsearch -exact $insts [second_stage $inst]]
    }
  }
  set moved {}
  dict for {first index} $seconds {
    lappend moved [lindex $insts $index]
  }
  set paired {}
  foreach flop $ordered inst $insts {
    if {$inst in $moved} {
      continue
    }
    lappend paired $flop
    if {[dict exists $seconds $inst]} {
      lappend paired [lindex $ordered [dict get $seconds $inst]]
    }
  }
  return $paired
}

# The flop whose D a synchronizer's first stage reaches through at most two gates
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $load
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "scan_stitch.tcl: [$first getName] reaches [llength $found] flops"
  }
  return [lindex $found 0]
}

# An enable flop's output is kept from the resizer; a scan load joins it all the same.
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Links from a net through the flops; returns the last scan output net
# A slice enable flop's output is kept from the resizer, so its scan link leaves through a buffer of its
# own. Wired straight on, the link to the next flop could not be repaired (0.83 ns of slew and 54 fF on
# slice 7's enable flop in run top-9).
proc link {from flops} {
  set block [ord::get_db_block]
  foreach flop $flops {
    set inst [lindex $flop 2]
    join_net [$inst findITerm SI] $from
    set output [$inst findITerm QN]
    set from [$output getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $from
    } elseif {[$from isDoNotTouch]} {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_tap_[$inst getName]"]
      join_net [$cell findITerm A] $from
      set from [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$cell findITerm Y] connect $from
      $cell setLocation [lindex $flop 0] [lindex $flop 1]
      $cell setPlacementStatus PLACED
    }
  }
  return $from
}

# Closing cell after the last flop
# SDFH has only QN, so an inverter closes an odd segment and every segment is true from pin to
# pin; a buffer keeps the long scan wire off the functional net otherwise.
proc close_segment {from flops name} {
  set block [ord::get_db_block]
  set master [expr {[llength $flops] % 2 ? "INVx1_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  join_net [$cell findITerm A] $from
  set net [odb::dbNet_create $block "${name}_out"]
  [$cell findITerm Y] connect $net
  lassign [lindex $flops end] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $net
}

# Flops by clock port, clock net and tile
# A clock net's flops can lie hundreds of microns apart (a slice's enable flop beside its pins, the
# clear rows along the corridor), and one group for each net then gave scan links up to 340 um (run
# top-9), the worst data slew after routing. Each group is cut into square tiles, so that the chain
# changes clock net more often but never links two distant flops.
set ::scan_tile 20
set tile_dbu [expr {$::scan_tile * [$block getDbUnitsPerMicron]}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set key [list [[$inst findITerm CLK] getNet] [expr {$x / $tile_dbu}] [expr {$y / $tile_dbu}]]
    dict lappend groups $key [list $x $y $inst]
  }
}
set domains [dict create]
dict for {key flops} $groups {
  dict set domains [clock_port [lindex $key 0]] $key $flops
}
if {[lsort [dict keys $domains]] ne {core_clk reg_clk}} {
  error "scan_stitch.tcl: scan flops on clocks [dict keys $domains]"
}

# Slice scan inputs
# Chain i enters slice i/2 at its chain i%2. The slices are taken by the x of that pin, west
# first, so that the core flops cut from west to east end near their slice.
set slice_inputs {}
for {set i 0} {$i < 16} {incr i} {
  set slice [$block findInst "u_slice_[expr {$i / 2}]"]
  if {$slice eq "NULL"} {
    error "scan_stitch.tcl: no u_slice_[expr {$i / 2}]"
  }
  set pin [$slice findITerm "test_scan_in\[[expr {$i % 2}]\]"]
  lassign [$pin getAvgXY] found x y
  lappend slice_inputs [list $x $i $pin]
}
set slice_inputs [lsort -integer -index 0 $slice_inputs]

# Core chains 0..15
set south_pin [[lindex [[$block findBTerm "test_scan_in\[0\]"] getBPins] 0] getBBox]
set core_flops [chain_order [dict get $domains core_clk] [list [$south_pin xMin] [$south_pin yMin]]]
set count [llength $core_flops]
set first 0
for {set k 0} {$k < 16} {incr k} {
  lassign [lindex $slice_inputs $k] - i pin
  set last [expr {($k + 1) * $count / 16 - 1}]
  if {[string match *stage1* [[lindex $core_flops $last 2] getName]]} {
    incr last
  }
  set segment [lrange $core_flops $first $last]
  set first [expr {$last + 1}]

  # The RTL wires the port straight to the slice; the top segment goes in between, and any
  # buffers that placement put on the old wire go with it.
  set in_net [scan_input_net "test_scan_in\[$i\]"]
  set old_net [$pin getNet]
  $pin disconnect
  set from [link $in_net $segment]
  $pin connect [close_segment $from $segment "scan_segment_$i"]
  prune $old_net
  puts "Scan chain $i: [llength $segment] top flops, then [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
if {$first != $count} {
  error "scan_stitch.tcl: [expr {$count - $first}] core flops left over"
}

# reg_clk chain 16
# The RTL ties test_scan_out[16] low. The chain takes the port, or its output buffer if it has
# one, and the tie goes.
set scan_in [[lindex [[$block findBTerm "test_scan_in\[16\]"] getBPins] 0] getBBox]
set reg_flops [chain_order [dict get $domains reg_clk] [list [$scan_in xMin] [$scan_in yMin]]]
set from [link [scan_input_net "test_scan_in\[16\]"] $reg_flops]
set closing [close_segment $from $reg_flops scan_segment_16]
set out_port [$block findBTerm "test_scan_out\[16\]"]
set out_net [port_net "test_scan_out\[16\]"]
set driver [$out_net getFirstOutput]
if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
  set end [[$driver getInst] findITerm A]
  set old_net [$end getNet]
  $end disconnect
  $end connect $closing
} else {
  set old_net $out_net
  $out_port disconnect
  $out_port connect $closing
}
prune $old_net
puts "Scan chain 16: [llength $reg_flops] reg_clk flops"
