# Flat timing of qsa_top with its slice copies, one corner and one mode a session
set start [clock seconds]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set prefix $::env(FLAT_OUT)/${corner}_$mode
set report $prefix.rpt
set problems [open $prefix.problems w]
set table [open $prefix.tsv.partial w]
file delete $prefix.tsv $report

proc problem {text} {
  puts "flat_timing: $text"
  puts $::problems $text
  flush $::problems
}

# Slack in seconds as ps, or inf where nothing is constrained
proc ps {seconds} {
  if {![string is double -strict $seconds] || abs($seconds) >= 1e20} {
    return inf
  }
  format %.1f [expr {$seconds * 1e12}]
}

proc figure {check wns tns count} {
  puts $::table [join [list $::mode $::corner $check $wns $tns $count] \t]
  puts [format "figure %-6s %-5s %-20s %9s %11s %7s" $::mode $::corner $check $wns $tns $count]
}

proc step {text} {
  puts "flat_timing: $text at [expr {[clock seconds] - $::start}] s"
}

proc loaded {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
    }
  }
  $pins finish
  return $found
}

proc heading {text} {
  set file [open $::report a]
  puts $file "\n=== $::mode $::corner: $text\n"
  close $file
}

# Inputs
# A run without the top's SPEF times the top's nets on pin loads alone. It is allowed only when
# asked for, and it still fails, so that such figures can never pass as sign-off.
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC)]
lappend inputs {*}$::env(FLAT_LIBS) {*}$::env(FLAT_SRAM_LIBS)
set top_spef $::env(FLAT_TOP_SPEF)
set missing 0
if {$top_spef ne ""} {
  lappend inputs $top_spef
} elseif {$::env(FLAT_NO_TOP_SPEF) eq "1"} {
  puts "flat_timing: ESTIMATE: TOP WIRES NOT EXTRACTED"
  problem "estimate: top wires not extracted"
} else {
  problem "no top SPEF given (FLAT_TOP_SPEF is empty and FLAT_NO_TOP_SPEF is not 1)"
  incr missing
}
if {![llength $::env(FLAT_LIBS)] || ![llength $::env(FLAT_SRAM_LIBS)]} {
  problem "no Liberty files for corner $corner"
  incr missing
}
foreach file $inputs {
  if {![file readable $file]} {
    problem "missing input $file"
    incr missing
  }
}
if {$missing} {
  exit 1
}

set finished 0
if {[catch {

  # Design
  foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_SRAM_LIBS)] {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  if {![link_design -no_black_boxes qsa_top]} {
    error "qsa_top does not link"
  }
  set slices {}
  foreach instance [get_cells u_slice_*] {
    if {[get_property $instance ref_name] eq "qsa_slice"} {
      lappend slices [get_full_name $instance]
    }
  }
  set slices [lsort -dictionary $slices]
  if {$slices ne $::env(FLAT_SLICES)} {
    problem "slice instances are {$slices}, expected {$::env(FLAT_SLICES)}"
  }

  step "design linked"

  # Parasitics
  if {$top_spef ne ""} {
    if {![read_spef $top_spef]} {
      problem "top SPEF $top_spef was not read"
    }
  }
  foreach instance $slices {
    if {![read_spef -path $instance $::env(FLAT_SLICE_SPEF)]} {
      problem "slice SPEF was not read for $instance"
    }
  }

  step "parasitics read"

  # Nets without parasitics
  # The report lists each bare driver, and under a partly annotated one its bare loads. Drivers
  # without loads (the tree's dummy loads, unused input bits) are left out. Slices and top are counted apart, because
  # a run without the top's SPEF leaves every top net bare and must still hold the slices.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set file [open $prefix.annotation w]
  puts $file $annotation
  close $file
  set bare_slice 0
  set bare_top 0
  set dangling 0
  set listed 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    incr listed
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ![loaded $pin]} {
      incr dangling
    } elseif {[string match u_slice_*/* $name]} {
      incr bare_slice
    } else {
      incr bare_top
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    problem "report_parasitic_annotation gave no counts"
  } elseif {$listed != $unannotated + $partial} {
    problem "parsed $listed unannotated drivers of [expr {$unannotated + $partial}] reported"
  }
  puts "flat_timing: drivers without parasitics: $bare_slice in slices, $bare_top in the top, $dangling without loads"
  set limit $::env(FLAT_UNANNOTATED_LIMIT)
  if {$bare_slice > $limit} {
    problem "$bare_slice drivers inside the slices have no parasitics (limit $limit)"
  }
  if {$top_spef ne "" && $bare_top > $limit} {
    problem "$bare_top top drivers have no parasitics (limit $limit)"
  }

  # Derates
  # The SRAM has a typical view only, so it gets twice the cell derate of the kit's cells at
  # each corner. Both are set ahead of the constraints, which measure the mean clock arrival.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

  # Constraints
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) [dict get {slow SS typical TT fast FF} $corner]
  set ::env(SIGNOFF_ROLE) $corner
  set ::clock_tree_built 1

  # Port budgets count from the mean clock arrival at the top's own registers, as in sign-off, which
  # reads each slice by its Liberty view. Flat, the slices' 31,000 registers would join that mean and
  # move the reference to an earlier slice register (10 ps at SS on the top-9 layout, so that every
  # input port's hold read worse than sign-off's). Their clock pins are left out of the measurement.
  # The constraints source the measuring procedures themselves, so the filter goes in as soon as that
  # file has been read.
  proc top_registers_only {args} {
    if {[info procs ::clock_arrival::latencies] eq ""
        || [string match *u_slice_* [info body ::clock_arrival::latencies]]} {
      return
    }
    catch {rename ::clock_arrival::all_latencies {}}
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
          if {![string match u_slice_*/* [sta::get_full_name $pin]]} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
  trace add execution source leave top_registers_only
  source $::env(FLAT_SDC)
  trace remove execution source leave top_registers_only
  if {![string match *u_slice_* [info body ::clock_arrival::latencies]]} {
    problem "port delays were measured over the slices' registers too"
  }
  foreach {name pin} [array get ::clock_arrival::chosen] {
    puts "flat_timing: port delays of [lindex [split $name ,] 0] refer to [get_full_name $pin]"
  }

  step "constraints read"

  # Clock gates in test
  # OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, which
  # leaves every register behind it unclocked in shift. Such a test enable is set to 0 in the
  # timer alone. The clock arc through the gate is the same, and its enable stays free.
  set held_gates {}
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    set pin [sta::find_pin [get_full_name $gate]/SE]
    if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_gates $pin
    }
  }
  puts "flat_timing: [llength $held_gates] clock gates with the test enable held at 1"
  if {[llength $held_gates]} {
    suppress_msg 1521
    set_case_analysis 0 $held_gates
  }

  # Clocks
  if {![llength [all_clocks]]} {
    problem "mode $mode has no clock"
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      problem "clock [get_name $clock] is not propagated"
    }
  }
  with_output_to_variable unclocked { check_setup -verbose -no_clock }
  set file [open $prefix.unclocked w]
  puts $file $unclocked
  close $file
  set count 0
  regexp {There (?:is|are) (\d+) unclocked} $unclocked -> count
  if {$count} {
    problem "$count register clock pins receive no clock (listed in $prefix.unclocked)"
  }
  set core_registers [all_registers -clock core_clk -edge_triggered]
  foreach instance $slices {
    set clocked 0
    foreach register $core_registers {
      if {[string match $instance/* [get_full_name $register]]} {
        incr clocked
      }
    }
    if {!$clocked} {
      problem "core_clk reaches no register in $instance"
    }
  }
  puts "flat_timing: [llength $core_registers] registers on core_clk, $count clock pins unclocked"

  # Whole design
  foreach {check side} {setup max hold min} {
    set wns [ps [sta::time_ui_sta [worst_slack -$side]]]
    set tns [ps [sta::time_ui_sta [total_negative_slack -$side]]]
    set count [sta::endpoint_violation_count $side]
    if {$wns eq "inf"} {
      problem "no constrained $check path"
    }
    figure $check $wns $tns $count
    heading "$check, worst paths of each path group"
    report_checks -path_delay $side -group_path_count $::env(FLAT_PATHS) -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  }

  step "whole design timed"

  # Slice boundaries
  # Paths into a slice pass one of its input pins and paths out of it one of its outputs.
  # A path out of one slice into another counts in both directions.
  set slice_in {}
  set slice_out {}
  foreach instance $slices {
    lappend slice_in {*}[get_pins $instance/* -filter "direction == input"]
    lappend slice_out {*}[get_pins $instance/* -filter "direction == output"]
  }
  foreach {check side} {setup max hold min} {
    foreach {direction pins} [list into_slice $slice_in out_of_slice $slice_out] {
      set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
      set wns 1e30
      set tns 0
      set count 0
      foreach end $ends {
        set slack [$end slack]
        set wns [expr {min($wns, $slack)}]
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr count
        }
      }
      if {![llength $ends]} {
        problem "no $check path $direction"
      }
      figure ${check}_$direction [ps $wns] [ps $tns] $count
      heading "$check, worst paths $direction"
      sta::redirect_file_append_begin $report
      sta::report_path_ends [lrange $ends 0 [expr {$::env(FLAT_PATHS) - 1}]]
      sta::redirect_file_end
    }
  }
  step "slice boundaries timed"
  set finished 1

} message]} {
  problem "sta error: [lindex [split $message \n] 0]"
  puts $::errorInfo
}

close $table
if {$finished} {
  file rename -force $prefix.tsv.partial $prefix.tsv
}
close $problems
