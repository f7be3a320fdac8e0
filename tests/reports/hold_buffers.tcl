# Hold buffers of the top after the clock tree, by the paths that they delay and the clock offsets behind them

set report_lines {}
proc say {line} {
  puts $line
  lappend ::report_lines $line
}

proc finish {status} {
  if {[info exists ::env(HOLD_REPORT)] && $::env(HOLD_REPORT) ne ""} {
    set file [open $::env(HOLD_REPORT) w]
    puts $file [join $::report_lines \n]
    close $file
  }
  exit $status
}

proc fail {reason} {
  say "HOLD BUFFERS FAIL: $reason"
  finish 1
}

# Inputs
foreach name {RESULTS_DIR HOLD_STAGE HOLD_BEFORE HOLD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name unset"
  }
}
set folder $::env(RESULTS_DIR)
set stage $::env(HOLD_STAGE)
set before $::env(HOLD_BEFORE)
foreach path [list $folder/$stage.odb $folder/$stage.sdc $folder/$before.odb] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}
say "database $folder/$stage.odb, compared with $before.odb"

# Hold buffers of the earlier stage
# Repair names every hold buffer hold<N>. Those that the earlier database already holds are left out, so
# that a routed database can be read against its clock-tree stage as well as against placement.
set earlier_db [odb::dbDatabase_create]
odb::read_db $earlier_db $folder/$before.odb
set earlier [dict create]
foreach inst [[[$earlier_db getChip] getBlock] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set earlier [$inst getName] 1
  }
}
odb::dbDatabase_destroy $earlier_db

# Design with both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[file isfile $folder/$stage.spef]} {
  read_spef $folder/$stage.spef
  say "parasitics from $stage.spef"
} else {
  estimate_parasitics -placement
  say "parasitics estimated from placement"
}
# The graph is built before any arrival is read, since a first read after a SPEF alone has crashed the timer.
report_worst_slack -min -digits 1
if {"fast" ni [sta::scenes]} {
  fail "no fast scene among [sta::scenes]"
}

# Hold buffers
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name] || [dict exists $earlier $name]} continue
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    fail "$name is a [[$inst getMaster] getName], not a buffer"
  }
  lappend buffers $inst
}
if {![llength $buffers]} {
  fail "no hold buffer in $stage.odb beyond those of $before.odb"
}
say "[llength $buffers] hold buffers in $stage.odb ([dict size $earlier] already in $before.odb)"

# Slice registers behind the slice's clock pin
# The fast view's min_clock_tree_path and max_clock_tree_path give the slice's own tree. A slice pin's
# clock is taken at the middle of that range, so that slice and top registers compare directly.
set slice_view ""
foreach lib $::env(FAST_LIB_FILES) {
  if {[string match *qsa_slice* [file tail $lib]]} {
    set slice_view $lib
  }
}
if {$slice_view eq ""} {
  fail "no qsa_slice view among FAST_LIB_FILES"
}
set file [open $slice_view]
set text [read $file]
close $file
set start [string first {pin("core_clk")} $text]
set end [string first "\n    pin(" $text [expr {$start + 1}]]
set latency {}
foreach group [lrange [split [string map [list "timing()" "\x01"] [string range $text $start $end]] "\x01"] 1 end] {
  if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $group -> bound]
      && [regexp {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $group -> value]} {
    dict set latency $bound $value
  }
}
if {$start < 0 || [dict size $latency] != 2} {
  fail "no clock_tree_path values on core_clk in $slice_view"
}
set slice_latency [expr {([dict get $latency min] + [dict get $latency max]) / 2.0}]
say [format "slice registers %.1f ps behind the slice's clock pin at the fast corner" $slice_latency]

# Reference registers of the port budgets
# The SDC counts every port's delay from a reference register's clock pin. The timer gives such a path
# no common-path credit, so a port path sets the reference's early arrival against the register's late one.
set references [dict create]
set file [open $folder/$stage.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^set_(input|output)_delay .* -min .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} \
      $line -> direction reference port]} {
    dict set references $port $reference
  }
}
close $file

# Netlist walks
# Buffers are passed through. Logic is passed through too, up to cone_limit nets, and such buffers are counted.
set cone_limit 2000

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[string map {\[ \\[ \] \\]} [[$iterm getMTerm] getName]]"
}

# Endpoints fed by a net: {kind name} with kind register, slice or port
proc forward_ends {net} {
  set ends {}
  set logic 0
  set queue [list $net]
  set seen [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict size $seen] > $::cone_limit} {
      return [list $ends $logic 1]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "qsa_slice"} {
        lappend ends [list slice [pin_name $iterm]]
      } elseif {[is_register $inst]} {
        lappend ends [list register [pin_name $iterm]]
      } else {
        if {![is_buffer $inst]} {
          set logic 1
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $ends $logic 0]
}

# Start points that drive a net: {kind name} with kind register, slice, port or constant
proc backward_starts {net} {
  set starts {}
  set logic 0
  set queue [list $net]
  set seen [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict size $seen] > $::cone_limit} {
      return [list $starts $logic 1]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend starts [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "qsa_slice"} {
        lappend starts [list slice [pin_name $iterm]]
      } elseif {[is_register $inst]} {
        lappend starts [list register [pin_name $iterm]]
      } elseif {[string match TIE* $master]} {
        lappend starts [list constant [pin_name $iterm]]
      } else {
        if {![is_buffer $inst]} {
          set logic 1
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  return [list $starts $logic 0]
}

# Classes in order of precedence
# A buffer whose cones meet more than one class goes to the first, and is counted as mixed.
set classes {scan input output slice register}
set class_title [dict create scan "scan link" input "from an input port" output "to an output port" \
  slice "into or out of a slice" register "register to register" unclassified "unclassified"]

proc scan_pin {kind name} {
  set pin [lindex [split $name /] end]
  if {$kind eq "port"} {
    return [regexp {^test_scan_(in|out)} $name]
  }
  return [expr {($kind eq "register" && $pin eq "SI") || ($kind eq "slice" && [string match test_scan_* $pin])}]
}

proc classes_of {starts ends} {
  set found {}
  foreach item [concat $starts $ends] {
    if {[scan_pin {*}$item]} {
      dict set found scan 1
    }
  }
  foreach item $starts {
    lassign $item kind name
    if {[scan_pin $kind $name]} continue
    if {$kind eq "port"} {
      dict set found input 1
    } elseif {$kind eq "slice"} {
      dict set found slice 1
    }
  }
  foreach item $ends {
    lassign $item kind name
    if {[scan_pin $kind $name]} continue
    if {$kind eq "port"} {
      dict set found output 1
    } elseif {$kind eq "slice"} {
      dict set found slice 1
    } elseif {$kind eq "register" && [lsearch -index 0 $starts register] >= 0} {
      dict set found register 1
    }
  }
  return [lmap class $::classes {expr {[dict exists $found $class] ? $class : [continue]}}]
}

# Clock arrival and structure
# Arrivals are the fast corner's, early or late, rising, with the constraints' derates.
proc clock_arrival {name side} {
  if {[dict exists $::arrival_cache $name $side]} {
    return [dict get $::arrival_cache $name $side]
  }
  set found [dict create]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ fast \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $found $clock] || ($side eq "max") == ($time > [dict get $found $clock])} {
          dict set found $clock $time
        }
      }
    }
    $paths finish
  }
  dict set ::arrival_cache $name $side $found
  return $found
}
set arrival_cache [dict create]

# Instances from a clock pin back to its port, nearest first
proc clock_chain {name} {
  set parts [split $name /]
  set inst [$::block findInst [join [lrange $parts 0 end-1] /]]
  set chain {}
  if {$inst eq "NULL"} {
    return $chain
  }
  set net [[$inst findITerm [lindex $parts end]] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend chain $inst
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

# Tap, gate and the balance buffers on the way, for example "tap 25, gate _107566_ +4 pads"
proc clock_label {name} {
  set tap ""
  set gate ""
  set gate_pads 0
  set tap_pads 0
  set splits 0
  foreach inst [clock_chain $name] {
    set inst_name [$inst getName]
    if {$tap eq "" && [regexp {^clock_tap_([0-9]+)$} $inst_name -> number]} {
      set tap "tap $number"
    } elseif {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst_name
    } elseif {[string match clock_gate_pad_* $inst_name]} {
      incr gate_pads
    } elseif {[string match clock_pad_* $inst_name]} {
      incr tap_pads
    } elseif {[string match clock_split_* $inst_name]} {
      incr splits
    }
  }
  if {$tap eq ""} {
    set tap "no tap"
    set root [lindex [clock_chain $name] end]
    if {$root ne ""} {
      set input [$root findITerm CLK]
      if {$input eq "NULL"} {
        set input [$root findITerm A]
      }
      foreach bterm [[$input getNet] getBTerms] {
        set tap "[$bterm getName], no tap"
      }
    }
  }
  set label [expr {[string match */core_clk $name] ? "slice $tap" : $tap}]
  if {$tap_pads} {
    append label " +$tap_pads tap pads"
  }
  if {$gate ne ""} {
    append label ", gate $gate +$gate_pads pads"
  }
  if {$splits} {
    append label ", $splits splits"
  }
  return $label
}

# Clock pin of a start or end point; reference register for a port
proc clock_pin {name direction} {
  if {[string first / $name] < 0} {
    if {[dict exists $::references $name]} {
      return [list [string map {\[ \\[ \] \\]} [dict get $::references $name]] 1]
    }
    return {}
  }
  set inst_name [join [lrange [split $name /] 0 end-1] /]
  set inst [$::block findInst [string map {\[ \\[ \] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    return {}
  }
  set pin [expr {[[$inst getMaster] getName] eq "qsa_slice" ? "core_clk" : "CLK"}]
  return [list "[$inst getName]/$pin" 0]
}

# Capture minus launch as the hold check sees it: late capture, early launch, less the common-path credit
proc clock_offset {launch capture} {
  lassign $launch launch_pin launch_reference
  lassign $capture capture_pin capture_reference
  set early [clock_arrival $launch_pin min]
  set late [clock_arrival $capture_pin max]
  set clock [lsearch -inline [dict keys $early] [lindex [dict keys $late] 0]]
  if {$clock eq ""} {
    return ""
  }
  set offset [expr {[dict get $late $clock] - [dict get $early $clock]}]
  foreach pin [list $launch_pin $capture_pin] sign {-1 1} {
    if {[string match */core_clk $pin]} {
      set offset [expr {$offset + $sign * $::slice_latency}]
    }
  }
  if {$launch_reference || $capture_reference} {
    return $offset
  }
  set launch_chain [clock_chain $launch_pin]
  foreach inst [clock_chain $capture_pin] {
    if {[lsearch -exact $launch_chain $inst] >= 0} {
      set late [clock_arrival [pin_name [$inst getFirstOutput]] max]
      set early [clock_arrival [pin_name [$inst getFirstOutput]] min]
      if {[dict exists $late $clock] && [dict exists $early $clock]} {
        set offset [expr {$offset - [dict get $late $clock] + [dict get $early $clock]}]
      }
      return $offset
    }
  }
  return $offset
}

# Worst hold path at the fast corner: {slack startpoint endpoint pins}
# A path end lasts only until the next search, so its figures are copied out at once.
proc path_summary {path_ends} {
  set path_end [lindex $path_ends 0]
  if {$path_end eq ""} {
    return {}
  }
  set pins [dict create]
  foreach pin [[$path_end path] pins] {
    dict set pins [get_full_name $pin] 1
  }
  return [list [$path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] $pins]
}

proc worst_path {kind name} {
  if {![dict exists $::path_cache $name]} {
    if {$kind eq "port"} {
      set target [get_ports -quiet [string map {\[ \\[ \] \\]} $name]]
    } else {
      set target [get_pins -quiet $name]
    }
    set summary {}
    if {$target ne ""} {
      set summary [path_summary [find_timing_paths -to $target -path_delay min -scenes fast]]
    }
    dict set ::path_cache $name $summary
  }
  return [dict get $::path_cache $name]
}
set path_cache [dict create]

# Classification
set counts [dict create]
set port_groups [dict create]
set mixed [dict create]
set through_logic 0
set truncated 0
set through_queries 0
set unresolved [dict create]
set offsets [dict create]
set pairs [dict create]
set unclassified {}
set start_time [clock seconds]
foreach inst $buffers {
  set name [$inst getName]
  lassign [forward_ends [[$inst findITerm Y] getNet]] ends forward_logic forward_cut
  lassign [backward_starts [[$inst findITerm A] getNet]] starts backward_logic backward_cut
  set found [classes_of $starts $ends]
  set class [expr {[llength $found] ? [lindex $found 0] : "unclassified"}]
  dict incr counts $class
  if {[llength $found] > 1} {
    dict incr mixed [join $found +]
  }
  if {$forward_logic || $backward_logic} {
    incr through_logic
  }
  if {$forward_cut || $backward_cut} {
    incr truncated
  }
  if {$class eq "unclassified"} {
    lappend unclassified "$name (starts {[lrange $starts 0 2]}, ends {[lrange $ends 0 2]})"
    continue
  }
  if {$class eq "scan"} {
    set stitch 0
    foreach item [concat $starts $ends] {
      if {[lindex $item 0] ne "register" && [scan_pin {*}$item]} {
        set stitch 1
      }
    }
    dict incr port_groups [expr {$stitch ? "scan chain stitch" : "scan flop to flop"}]
  }
  if {$class in {input output}} {
    foreach item [expr {$class eq "input" ? $starts : $ends}] {
      lassign $item kind item_name
      if {$kind eq "port"} {
        regsub {\[[0-9]+\]$} $item_name {} group
        regsub {^ing[0-9]_} $group {ing*_} group
        dict incr port_groups "$class $group"
        break
      }
    }
  }

  # Worst path through the buffer, from its ends' worst paths or else from a search through its output
  set output [string map {\\ {}} "$name/Y"]
  set best {}
  foreach item $ends {
    set path [worst_path {*}$item]
    if {[llength $path] && [dict exists [lindex $path 3] $output]
        && (![llength $best] || [lindex $path 0] < [lindex $best 0])} {
      set best $path
    }
  }
  if {![llength $best]} {
    incr through_queries
    set best [path_summary [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes fast]]
  }
  if {![llength $best]} {
    dict incr unresolved $class
    continue
  }
  set launch [clock_pin [lindex $best 1] launch]
  set capture [clock_pin [lindex $best 2] capture]
  if {![llength $launch] || ![llength $capture]} {
    dict incr unresolved $class
    continue
  }
  set offset [clock_offset $launch $capture]
  if {$offset eq ""} {
    dict incr unresolved $class
    continue
  }
  dict lappend offsets $class $offset
  set key [list $class [clock_label [lindex $launch 0]] [clock_label [lindex $capture 0]]]
  dict lappend pairs $key $offset
}
say "classified in [expr {[clock seconds] - $start_time}] s"

# Table
set total [llength $buffers]
say ""
say [format "%-24s %7s %7s" class count share]
foreach class [concat $classes unclassified] {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  say [format "%-24s %7d %6.1f%%" [dict get $class_title $class] $count [expr {100.0 * $count / $total}]]
  if {$class in {scan input output}} {
    foreach key [lsort [dict keys $port_groups "$class *"]] {
      say [format "  %-22s %7d" [lrange $key 1 end] [dict get $port_groups $key]]
    }
  }
}
say [format "%-24s %7d" total $total]
say "Buffers whose cones reach more than one class count under the first: [dict size $mixed] kinds,\
  [tcl::mathop::+ 0 {*}[dict values $mixed]] buffers ($mixed)"
say "$through_logic buffers pass through logic, $truncated had a cone cut at $cone_limit nets,\
  $through_queries needed a search through the buffer"

# Offset bins
set edges {-40 -20 0 20 40 60 80 100 120}
say ""
say "Clock offset of the worst hold path through each buffer (capture minus launch, fast corner, ps)"
set header [format "%-12s" bin]
foreach class $classes {
  append header [format " %9s" $class]
}
say $header
for {set bin 0} {$bin <= [llength $edges]} {incr bin} {
  set low [expr {$bin ? [lindex $edges [expr {$bin - 1}]] : ""}]
  set high [expr {$bin < [llength $edges] ? [lindex $edges $bin] : ""}]
  set line [format "%-12s" [expr {$low eq "" ? "< $high" : ($high eq "" ? ">= $low" : "$low to $high")}]]
  foreach class $classes {
    set count 0
    if {[dict exists $offsets $class]} {
      foreach offset [dict get $offsets $class] {
        if {($low eq "" || $offset >= $low) && ($high eq "" || $offset < $high)} {
          incr count
        }
      }
    }
    append line [format " %9d" $count]
  }
  say $line
}
set line [format "%-12s" "no offset"]
foreach class $classes {
  append line [format " %9d" [expr {[dict exists $unresolved $class] ? [dict get $unresolved $class] : 0}]]
}
say $line

# Clock structures
# Launch and capture clocks of each class's most frequent pairs; a port path starts or ends at its reference register.
set ranked {}
dict for {key values} $pairs {
  lappend ranked [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] {*}$key]
}
set ranked [lsort -integer -decreasing -index 0 $ranked]
say ""
say "Launch and capture clocks with the most buffers (buffers, mean offset in ps)"
foreach class $classes {
  foreach entry [lrange [lsearch -all -inline -index 2 -exact $ranked $class] 0 5] {
    lassign $entry count mean class launch capture
    say [format "%-9s %6d %6.1f  %s -> %s" $class $count $mean $launch $capture]
  }
}

# Verdict
if {[llength $unclassified]} {
  foreach line [lrange $unclassified 0 9] {
    say "unclassified: $line"
  }
  fail "[llength $unclassified] of $total hold buffers unclassified"
}
say "HOLD BUFFERS PASS: $total hold buffers classified"
finish 0
