# Clock trunk along the corridor, with taps for the slices and the top logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::trunk_row [[lindex [$block getRows] 0] getSite]
set ::trunk_count 0

# Clock buffer centred on (x, y) in dbu and snapped to the row grid, driven from net. Returns its output net.
proc trunk_buffer {prefix master_name x y net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set site_w [$::trunk_row getWidth]
  set row_h [$::trunk_row getHeight]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + round(($x - [$master getWidth] / 2 - [$core xMin]) / double($site_w)) * $site_w}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_h)) * $row_h}]
  set name "${prefix}_[incr ::trunk_count]"
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# One more buffer in front of a tap buffer
# A pad drives only the next pad or the tap beside it, and switches in every cycle, so it is the smallest
# buffer that the flow may use: run top-12's 145 BUFx4 pads took 0.30 mW at every workload.
proc pad_tap {tap} {
  set input [$tap findITerm A]
  set net [$input getNet]
  lassign [[$tap findITerm Y] getAvgXY] found x y
  $input disconnect
  $input connect [trunk_buffer clock_pad BUFx2_ASAP7_75t_L $x $y $net]
}

# Mean late arrival over pins, leaving out any that no clock reaches
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock_trunk.tcl: no clock arrival at [get_full_name [lindex $pins 0]]"
  }
  return [expr {$sum / $count}]
}

# Clock port and its sinks
set port [$block findBTerm core_clk]
set clock_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set notch_y [$port_box yMin]
set slices {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "qsa_slice"} {
    lappend slices $inst
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $slices] != 8} {
  error "clock_trunk.tcl: expected 8 slices on core_clk, found [llength $slices]"
}

# Enable slack of the top's clock gates, with ideal clocks, before the tree changes anything
estimate_parasitics -placement
set ::gate_slack [dict create]
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [get_pins [string map {\\ {}} [$inst getName]]/ENA]
    dict set ::gate_slack [$inst getName] [get_property $pin slack_max]
  }
}

# Corridor
# The west corridor lies between the north and south slice rows. East of the clock port it is bounded by
# the south slices and the notch, whose south edge carries the port.
set north_y [$core yMax]
set south_y [$core yMin]
foreach slice $slices {
  set box [$slice getBBox]
  lassign [[$slice findITerm core_clk] getAvgXY] found x y
  if {$y < ([$box yMin] + [$box yMax]) / 2} {
    set north_y [expr {min($north_y, [$box yMin])}]
  } else {
    set south_y [expr {max($south_y, [$box yMax])}]
  }
}
set west_y [expr {($north_y + $south_y) / 2}]
set east_y [expr {($notch_y + $south_y) / 2}]

# Stations
# One trunk buffer for each column of slice clock pins, chained westward and eastward from a root buffer
# under the port. Slices 0 and 3, and 1 and 4, share a column.
set columns {}
foreach slice $slices {
  lassign [[$slice findITerm core_clk] getAvgXY] found x y
  set column ""
  foreach seen [dict keys $columns] {
    if {abs($seen - $x) < 10 * $dbu} {
      set column $seen
    }
  }
  if {$column eq ""} {
    set column $x
  }
  dict lappend columns $column $slice
}
set root_y [expr {$notch_y - 2 * $dbu}]
set root_net [trunk_buffer clock_trunk BUFx16f_ASAP7_75t_L $root_x $root_y $clock_net]
dict set station_net root $root_net
dict set station_xy root [list $root_x $root_y]
foreach side {west east} {
  if {$side eq "west"} {
    set order [lsort -integer -decreasing [dict keys $columns]]
    set order [lmap x $order {expr {$x < $root_x ? $x : [continue]}}]
    set y $west_y
  } else {
    set order [lsort -integer -increasing [dict keys $columns]]
    set order [lmap x $order {expr {$x > $root_x ? $x : [continue]}}]
    set y $east_y
  }
  set net $root_net
  foreach x $order {
    set net [trunk_buffer clock_trunk BUFx12_ASAP7_75t_L $x $y $net]
    dict set station_net $x $net
    dict set station_xy $x [list $x $y]
  }
}

# Slice taps
# A BUFx4 just outside each slice's clock pin, fed from its column's station, so that the tap balance can
# pad every slice. Run top-12 wired the slices at the ends of the trunk straight to their station, on the
# view that they came latest; once the gated groups and top taps were padded they came earliest instead,
# slices 0, 3 and 7 at 94 to 121 ps before the top flops' mean on the routed top, with no tap to pad.
set slice_taps {}
dict for {column members} $columns {
  foreach slice $members {
    set pin [$slice findITerm core_clk]
    $pin disconnect
    lassign [$pin getAvgXY] found x y
    set box [$slice getBBox]
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMin] - 3 * $dbu}]
    } else {
      set y [expr {[$box yMax] + 3 * $dbu}]
    }
    set tap_net [trunk_buffer clock_tap BUFx4_ASAP7_75t_L $x $y [dict get $station_net $column]]
    $pin connect $tap_net
    lappend slice_taps [list [[$tap_net getFirstOutput] getInst] [get_pins [$slice getName]/core_clk]]
  }
}

# Gates at their taps
# A gate's clock pin switches in every cycle and its gated tree only when the gate is open, so gates stand
# in a block beside their tap. The always-on tap net then stays a few microns long, and the wire out to the
# flops hangs below the gate. Run top-14's tap nets reached 286 gates spread over the hub (43 to 63 um from
# their tap on the two large taps), and the tree builder's buffers on them took 1.22 mW at every load. A
# gate whose enable has less than QSA_GATE_MOVE_SLACK ps of setup slack stays where the placer put it,
# because after the move its enable crosses that distance and its clock arrives earlier than its flops'.
# The tree builder moves the driver of each net that it builds to the centre of its loads, which put every
# moved gate of run top-15 back among its flops, so the gates stay FIRM until the tree is built. In run
# top-15c the moved gates cost more power than they saved and their enables missed setup, so an empty
# QSA_GATE_MOVE_SLACK, the default, leaves every gate in place.
proc move_gates_to_tap {iterms x y} {
  set block [ord::get_db_block]
  set site_w [$::trunk_row getWidth]
  set row_h [$::trunk_row getHeight]
  set core [$block getCoreArea]
  set gates {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[info exists ::env(QSA_GATE_MOVE_SLACK)] && $::env(QSA_GATE_MOVE_SLACK) ne "" && [dict get $::gate_slack [$inst getName]] >= $::env(QSA_GATE_MOVE_SLACK)} {
      lappend gates $inst
    }
  }
  set columns 8
  set index 0
  foreach inst $gates {
    set width [expr {[[$inst getMaster] getWidth] + 2 * $site_w}]
    set column [expr {$index % $columns - $columns / 2}]
    set row [expr {$index / $columns}]
    set row [expr {$row % 2 ? -($row + 1) / 2 - 1 : $row / 2 + 1}]
    set gx [expr {$x + $column * $width}]
    set gy [expr {$y + $row * $row_h}]
    set gx [expr {[$core xMin] + round(($gx - [$core xMin]) / double($site_w)) * $site_w}]
    set gy [expr {[$core yMin] + round(($gy - [$core yMin]) / double($row_h)) * $row_h}]
    $inst setLocation $gx $gy
    $inst setPlacementStatus FIRM
    lappend ::moved_gates [$inst getName]
    incr index
  }
  incr ::gates_moved [llength $gates]
  incr ::gates_kept [expr {[llength $iterms] - [llength $gates]}]
}
set ::gates_moved 0
set ::gates_kept 0
set ::moved_gates {}

# Gate whose flops take an ingress port through buffers alone
proc ingress_gate {gated} {
  foreach leaf [$gated getITerms] {
    if {![$leaf isInputSignal]} {
      continue
    }
    set data [[$leaf getInst] findITerm D]
    set net [expr {$data ne "NULL" ? [$data getNet] : "NULL"}]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[string match ing* [$bterm getName]]} {
          return 1
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return 0
}

# Top taps
# Each top sink joins the station nearest to it. Clock gates and flops get separate tap nets, so that
# the gated flops, a gate later than the others, can be brought level by padding their tap. The tap
# buffers stand at their station, which keeps the trunk's own nets short.
set groups {}
foreach iterm $top_sinks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  dict for {station xy} $station_xy {
    lassign $xy sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $station
      set best_distance $distance
    }
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "flop"}]
  dict lappend groups [list $best $kind] $iterm
}
set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  dict set clock_pins [string map {\\ {}} [get_full_name $pin]] $pin
}
set top_taps {}
set gated_nets {}
set ::clock_gates {}
dict for {key iterms} $groups {
  lassign $key station kind
  lassign [dict get $station_xy $station] x y
  set y [expr {$y + ($kind eq "flop" ? 2 : -2) * $dbu}]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set tap_net [trunk_buffer clock_tap BUFx12_ASAP7_75t_L $x $y [dict get $station_net $station]]
  if {$kind eq "gate"} {
    move_gates_to_tap $iterms $x $y
  }
  set leaves {}
  foreach iterm $iterms {
    $iterm connect $tap_net
    set inst [$iterm getInst]
    if {$kind eq "flop"} {
      lappend leaves [dict get $clock_pins [string map {\\ {}} [$inst getName]/CLK]]
    } else {
      set gated [[$inst findITerm GCLK] getNet]
      lappend gated_nets [$gated getName]
      set gated_leaves {}
      foreach leaf [$gated getITerms] {
        if {[$leaf isInputSignal]} {
          lappend gated_leaves [dict get $clock_pins [string map {\\ {}} [[$leaf getInst] getName]/CLK]]
        }
      }
      lappend leaves {*}$gated_leaves
      set lead [expr {[ingress_gate $gated] ? $::env(QSA_INGRESS_CLOCK_LEAD) : 0.0}]
      lappend ::clock_gates [list [$gated getName] $gated_leaves [$tap_net getName] $lead]
    }
  }
  lappend top_taps [list [[$tap_net getFirstOutput] getInst] $leaves [$tap_net getName]]
}
puts "clock_trunk: [dict size $station_net] stations, [llength $slice_taps] slice taps, [llength $top_taps] top taps"
puts "clock_trunk: $::gates_moved gates moved to their taps, $::gates_kept kept in place for their enable slack"

# Tree builder arguments
# The tree builder buffers only the nets listed, so every clock gate's output is listed with the taps
# and reg_clk. CTS_ARGS replaces the flow's own arguments, so those are repeated.
set clock_nets [lmap tap $top_taps {lindex $tap 2}]
lappend clock_nets {*}$gated_nets reg_clk
foreach iterm [[$block findNet reg_clk] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend clock_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets $clock_nets]

# Slice clock latency
# The slow view's late clock-tree path from core_clk to the slice's registers
set view [open $::env(SLICE_LIB_SLOW)]
set text [read $view]
close $view
if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> slice_latency]} {
  error "clock_trunk.tcl: no max_clock_tree_path for core_clk in $::env(SLICE_LIB_SLOW)"
}

# Taps to balance once the tree is built
set ::clock_taps {}
foreach tap $top_taps {
  lappend ::clock_taps [list [[lindex $tap 0] getName] [lindex $tap 1] 0.0]
}
foreach tap $slice_taps {
  lassign $tap inst pin
  lappend ::clock_taps [list [expr {$inst eq "" ? "" : [$inst getName]}] [list $pin] $slice_latency]
}

# Tap balance
# POST_CTS_TCL calls this first. The tree builder stops with CTS-0065 when it runs a second time in one
# session, so the taps are balanced against the built trees afterwards. Pads go in front of each top tap
# until its registers' mean arrival at SS reaches the latest tap's, and in front of each slice tap until
# its pin plus the slice latency does. Pads can only be added, so the first round aims short and later
# rounds use the delay measured per pad.
proc balance_clock_taps {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target 0.0
  foreach tap $::clock_taps {
    lassign $tap name pins offset
    set target [expr {max($target, [mean_arrival $pins] + $offset)}]
  }
  set pad_delay [dict create]
  set last [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set arrivals {}
    foreach tap $::clock_taps {
      lassign $tap name pins offset
      if {$name ne ""} {
        dict set arrivals $name [expr {[mean_arrival $pins] + $offset}]
      }
    }

    # Arrivals are read before any pad goes in, since a new buffer leaves the timing stale until the
    # next estimate.
    set added 0
    set worst 0.0
    set typical ""
    if {[dict size $pad_delay]} {
      set typical [expr {[tcl::mathop::+ {*}[dict values $pad_delay]] / [dict size $pad_delay]}]
    }
    dict for {name arrival} $arrivals {
      set worst [expr {max($worst, $target - $arrival)}]
      if {[dict exists $last $name]} {
        lassign [dict get $last $name] last_arrival last_count
        if {$last_count > 0 && $arrival > $last_arrival} {
          dict set pad_delay $name [expr {($arrival - $last_arrival) / $last_count}]
        }
      }
      if {[dict exists $pad_delay $name]} {
        set count [expr {int(floor(($target - $arrival) / [dict get $pad_delay $name] + 0.5))}]
      } elseif {$typical ne ""} {
        set count [expr {int(floor(($target - $arrival) / $typical + 0.5))}]
      } else {
        set count [expr {int(floor(($target - $arrival) / 40.0))}]
      }
      set count [expr {max($count, 0)}]
      for {set i 0} {$i < $count} {incr i} {
        pad_tap [$block findInst $name]
      }
      dict set last $name [list $arrival $count]
      incr added $count
    }
    puts [format "clock_trunk: round %d, target %.1f ps, widest gap %.1f ps, %d pads added" $round $target $worst $added]
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# Gated groups
# The tree builder builds each gate's tree on its own and does not balance them: a gate with a single flop
# gets no buffer and one with a few flops a single level, so those flops are clocked one or two buffers
# ahead of the flops of large gates (125 lone flops about 75 ps early in run top-9, vrd_valid among them,
# which set the top's skew and the verdict port's skew). POST_CTS_TCL calls this before the tap balance.
# Buffers go between each early gate and its loads until its flops reach the latest gate of the same tap
# at SS, to within half a buffer. The tap balance then moves each tap as a whole, so any spread left
# inside a tap stays in the top's skew. Aiming at the mean of all top flops instead left the flops of
# large gates, whose trees carry an extra split level, up to 80 ps after that mean on the final RTL.
# The gates of ingress port registers aim QSA_INGRESS_CLOCK_LEAD ps short of that target. An ingress hold
# path counts from the reference register's early clock and gets no common-path credit, so in run top-14
# the input port paths took 2,582 hold buffers, about eight a bit, at 20 to 60 ps of offset.
proc balance_gated_groups {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set groups $::clock_gates
  set targets [dict create]
  foreach gate $groups {
    lassign $gate name pins tap lead
    set arrival [expr {[mean_arrival $pins] + $lead}]
    if {![dict exists $targets $tap] || $arrival > [dict get $targets $tap]} {
      dict set targets $tap $arrival
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $targets]]

  set pad_delay 25.0
  set last [dict create]
  set next {}
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    set added 0
    set worst 0.0
    foreach gate $groups {
      lassign $gate name pins tap lead
      set target [expr {[dict get $targets $tap] - $lead}]
      set arrival [mean_arrival $pins]
      set worst [expr {max($worst, $target - $arrival)}]
      if {[dict exists $last $name]} {
        lassign [dict get $last $name] last_arrival last_count
        if {$last_count > 0 && $arrival > $last_arrival} {
          set pad_delay [expr {($arrival - $last_arrival) / $last_count}]
        }
      }
      set pads [expr {max(0, int(floor(($target - $arrival) / $pad_delay + 0.5)))}]
      for {set i 0} {$i < $pads} {incr i} {
        set net [$block findNet $name]
        set loads {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
          }
        }
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        foreach iterm $loads {
          $iterm disconnect
        }
        set output [trunk_buffer clock_gate_pad BUFx4_ASAP7_75t_L $x $y $net]
        foreach iterm $loads {
          $iterm connect $output
        }
        set name [$output getName]
      }
      dict set last $name [list $arrival $pads]
      if {$pads} {
        set gate [list $name $pins $tap $lead]
      }
      lappend next $gate
      incr added $pads
    }
    set groups $next
    set next {}
    incr count $added
    puts [format "clock_trunk: gated groups, round %d, target %.1f ps, widest gap %.1f ps, %d buffers added" \
      $round $target $worst $added]
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
  puts "clock_trunk: [llength $groups] gated groups, $count buffers in all"
}

# Long clock nets
# The tree builder's leaf and gate nets reach up to 140 um where the spread placement leaves a gate's
# flops or a tap's gates far apart, and their far pins see clock slews over the 60 ps allowed at TT (81 ps
# on a 71 um leaf net with 18 gates); its sink clustering limits change nothing there. POST_CTS_TCL calls
# this first. The loads of every such net that drives only flops and gates are cut in halves across their
# longer side until each part spans at most half the limit, and each part gets a buffer at its centre.
# Nets that drive the tree's own buffers are left alone, since a buffer on every level of a path added up
# to five (run top-10b).
proc split_clock_loads {loads limit} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign $load iterm x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || $dx + $dy <= $limit} {
    return [list $loads]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_clock_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_clock_loads [lrange $sorted $half end] $limit]]
}

# The tree builder hangs buffers with an open output on some leaf nets to even out their load, and these
# count as leaf loads. A 141 um leaf net of seven clear_rows flops also drove one, so it was left whole,
# with 100 ps of clock slew at TT.
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Dummy loads
# The tree builder's dummy loads even out its own leaf loads only. In run top-12 its 708 of them took
# 0.13 mW in every cycle, at idle too, and every arrival that they shaped is balanced again afterwards
# (gated groups, taps), so POST_CTS_TCL removes them before that.
proc remove_dummy_loads {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match clkload* [$inst getName]] && [dummy_load $inst]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "clock_trunk: $removed dummy loads removed"
}

proc split_long_clock_nets {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set long {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$load getMaster] isSequential]
          && ![string match ICG* [[$load getMaster] getName]] && ![dummy_load $load]} {
        set leaf 0
      }
    }
    set box [$net getTermBBox]
    if {$leaf && [$box dx] + [$box dy] > $limit * $dbu} {
      lappend long $net
    }
  }
  set count 0
  foreach net $long {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    foreach part [split_clock_loads $loads [expr {$limit * $dbu / 2}]] {
      set sum_x 0
      set sum_y 0
      foreach load $part {
        lassign $load iterm x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
      }
      set x [expr {$sum_x / [llength $part]}]
      set y [expr {$sum_y / [llength $part]}]
      # Below a tree buffer, the buffer is copied for each part, so that every part keeps its level. A BUFx4
      # hung below it put 20 of the 72 flops of one ingress gate 36 ps behind the other 52 at SS in run top-14.
      set driver [[$net getFirstOutput] getInst]
      if {[string match clkbuf* [$driver getName]]} {
        set output [trunk_buffer clock_split [[$driver getMaster] getName] $x $y [[$driver findITerm A] getNet]]
      } else {
        set output [trunk_buffer clock_split BUFx4_ASAP7_75t_L $x $y $net]
      }
      foreach load $part {
        [lindex $load 0] connect $output
      }
      incr count
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match clkbuf* [$driver getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  puts "clock_trunk: [llength $long] clock nets over $limit um split with $count buffers"
}
