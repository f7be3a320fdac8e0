# Timing view of one corner and the abstract of a placed or finished block
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)

# Constraints without the clock port's driver
set ::env(QSA_VIEWS) 1
set ::clock_tree_built [expr {[string index $::env(VIEW_SOURCE) 0] >= 4}]
read_sdc $::env(QSA_SDC)
if {[file exists $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}

# The view carries no source latency.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $::env(CORNERS) $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef

# Outline of a rectilinear die
# The bloated abstract covers each occupied layer over the die's bounding box, which at the top would also
# block the decode block's notch. Each such rectangle is replaced by the die's own rectangles.
source [file join [file dirname [info script]] outline.tcl]
set outline {}
if {[info exists ::env(DIE_AREA)]} {
  set outline [die_rectangles $::env(DIE_AREA)]
}
if {[llength $outline] > 1} {
  set lef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  set lef [open $lef_file]
  set lines [split [read $lef] \n]
  close $lef
  set bounds [outline_bounds $::env(DIE_AREA)]
  set rewritten {}
  set replaced 0
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
        && [same_box [list $x1 $y1 $x2 $y2] $bounds]} {
      foreach box $outline {
        lappend rewritten "${indent}RECT [join $box { }] ;"
      }
      incr replaced
    } else {
      lappend rewritten $line
    }
  }
  set lef [open $lef_file w]
  puts -nonewline $lef [join $rewritten \n]
  close $lef
  puts "abstract: $replaced obstructions cut to the die's [llength $outline] rectangles"
}
