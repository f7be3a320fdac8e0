# Read-back of a level's Liberty view, or of its netlist with SPEF and one mode's SDC, in sta
set design $::env(VIEWS_DESIGN)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set failures 0

proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  exit [expr {$::failures ? 1 : 0}]
}

# Pins of the LEF view, as the abstract step found them
# The supply pins are Liberty pg_pins and not netlist ports, so they are kept apart.
set lef_pins [dict create]
set supplies {}
if {[catch {
  set file [open $::env(VIEWS_CHECK_OUT)/$design.pins]
  foreach line [split [string trim [read $file]] \n] {
    if {[lindex $line 1] eq "supply"} {
      lappend supplies [lindex $line 0]
    } else {
      dict set lef_pins [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
}] || ![dict size $lef_pins]} {
  verdict 0 "$corner: no pin list from the LEF step"
  finish
}

# Liberty view
# The cell must have every signal pin of the LEF with its direction, no pin that the LEF lacks, and timing arcs.
if {$::env(VIEWS_STEP) eq "liberty"} {
  set lib_file $views/${design}_$corner.lib
  if {[catch {read_liberty $lib_file} message]} {
    verdict 0 "${design}_$corner.lib does not read: [lindex [split $message \n] 0]"
    finish
  }
  set cell [get_lib_cells -quiet */$design]
  if {[llength $cell] != 1} {
    verdict 0 "${design}_$corner.lib has [llength $cell] cells named $design"
    finish
  }
  set library [lindex [split [get_full_name $cell] /] 0]
  set wrong {}
  dict for {pin direction} $lef_pins {
    set port [get_lib_pins -quiet $library/$design/$pin]
    if {![llength $port] || [get_property $port direction] ne $direction} {
      lappend wrong $pin
    }
  }
  set extra {}
  foreach port [get_lib_pins $library/$design/*] {
    set name [get_name $port]
    if {![dict exists $lef_pins $name] && ![llength [dict keys $lef_pins "$name\\\[*"]] && $name ni $supplies} {
      lappend extra $name
    }
  }
  set arcs [llength [$cell timing_arc_sets]]
  verdict [expr {![llength $wrong] && ![llength $extra] && $arcs > 0}] \
    "${design}_$corner.lib: [dict size $lef_pins] LEF pins, [llength $wrong] missing or turned {[lrange $wrong 0 3]}, [llength $extra] not in the LEF {[lrange $extra 0 3]}, $arcs timing arc sets"
  finish
}

# Netlist and parasitics
foreach lib $::env(VIEWS_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    verdict 0 "$corner: Liberty $lib does not read: [lindex [split $message \n] 0]"
    finish
  }
}
if {[catch {
  read_verilog $views/$design.v
  link_design -no_black_boxes $design
} message]} {
  verdict 0 "$design.v does not link at $corner: [lindex [split $message \n] 0]"
  finish
}
set missing {}
dict for {pin direction} $lef_pins {
  set port [get_ports -quiet $pin]
  if {![llength $port] || [get_property $port direction] ne $direction} {
    lappend missing $pin
  }
}
set ports [llength [get_ports *]]
verdict [expr {![llength $missing] && $ports == [dict size $lef_pins]}] \
  "$design.v links at $corner with [llength [get_cells *]] instances, $ports ports, [llength $missing] LEF pins missing or turned {[lrange $missing 0 3]}"

# Only drivers with a load must be annotated; the tree's dummy loads and unread input bits have none.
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
if {[catch {read_spef $views/$design.spef} message] || !$message} {
  verdict 0 "$design.spef does not read at $corner: [lindex [split $message \n] 0]"
  finish
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  verdict 0 "$design.spef: report_parasitic_annotation gave no counts"
  finish
}
set bare 0
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    incr listed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [loaded $pin]} {
      incr bare
    }
  }
}
verdict [expr {$listed == $unannotated + $partial && $bare == 0}] \
  "$design.spef at $corner: $bare loaded drivers without parasitics, [expr {$listed - $bare}] unloaded ones left out"

# Constraints of one mode
# Each mode must give its clocks their periods and hold the scan enable as that mode does.
if {$::env(VIEWS_MODE) eq ""} {
  finish
}
set mode $::env(VIEWS_MODE)
set sdc $views/${design}_$mode.sdc
if {[catch {read_sdc $sdc} message]} {
  verdict 0 "${design}_$mode.sdc does not read: [lindex [split $message \n] 0]"
  finish
}
set core_period [expr {$mode eq "shift" ? 10000.0 : 1176.0}]
set expected [dict create core_clk $core_period]
if {$design eq "qsa_top"} {
  dict set expected reg_clk 10000.0
}
set clocks [dict create]
foreach clock [all_clocks] {
  dict set clocks [get_name $clock] [get_property $clock period]
}
set clocks_ok [expr {[lsort [dict keys $clocks]] eq [lsort [dict keys $expected]]}]
dict for {name period} $expected {
  if {![dict exists $clocks $name] || abs([dict get $clocks $name] - $period) > 0.5} {
    set clocks_ok 0
  }
}
set scan_enable [sta::pin_sim_logic_value [sta::find_pin test_scan_en]]
set scan_ok [expr {$scan_enable eq ($mode eq "shift" ? "1" : "0")}]
set setup [sta::time_ui_sta [worst_slack -max]]
set hold [sta::time_ui_sta [worst_slack -min]]
set timed [expr {abs($setup) < 1e-3 && abs($hold) < 1e-3}]
verdict [expr {$clocks_ok && $scan_ok && $timed}] [format \
  "%s_%s.sdc at %s: clocks {%s}, test_scan_en %s, worst setup %.1f ps and hold %.1f ps (figures only)" \
  $design $mode $corner $clocks $scan_enable [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
finish
