# Register-port capture in the core: every access register takes the host's bit only behind the request synchronizer
set failures 0
proc verdict {name ok detail} {
  puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "REGISTER PORT CHECK FAIL: $::failures items"
    exit 1
  }
  puts "REGISTER PORT CHECK PASS"
  exit 0
}

# Inputs
set missing {}
foreach name {REGISTER_PORT_LIBS REGISTER_PORT_ODB REGISTER_PORT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing "$name unset"
  }
}
if {![llength $missing]} {
  foreach path [list {*}$::env(REGISTER_PORT_LIBS) $::env(REGISTER_PORT_ODB) $::env(REGISTER_PORT_SDC)] {
    if {![file isfile $path]} {
      lappend missing "no file $path"
    }
  }
}
if {[llength $missing]} {
  foreach line $missing {
    verdict inputs 0 $line
  }
  finish
}

foreach lib $::env(REGISTER_PORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REGISTER_PORT_ODB)
read_sdc $::env(REGISTER_PORT_SDC)
set block [ord::get_db_block]

# Clock of a flop, from the constraints
proc flop_clocks {inst_name} {
  set pin [get_pins -quiet "$inst_name/CLK"]
  if {$pin eq ""} {
    return {}
  }
  return [lmap clock [get_property $pin clocks] {get_full_name $clock}]
}

# Enable pins of the clock gates ahead of a flop, up its clock net through buffers
proc clock_gate_enables {inst} {
  set enables {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      lappend enables [get_pins "[$gate getName]/ENA"]
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      break
    }
  }
  return $enables
}

set synchronizer {u_csr_core.request_sync$_DFF_P_}
if {[$block findInst $synchronizer] eq "NULL"} {
  verdict synchronizer 0 "no instance $synchronizer"
  finish
}

# Access registers and the host bit each must take
set captures {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_csr_core\.access_(we|addr|data)(\\?\[\d+\\?\])?\$_DFF_P_$} $name -> field bit]} {
    set port [dict get {we csr_we addr csr_addr data csr_wdata} $field][string map {\\ {}} $bit]
    lappend captures [list $name $port]
  }
}
verdict captures [expr {[llength $captures] == 43}] "[llength $captures] access registers found, 43 expected (1 write flag, 10 address and 32 data bits)"

# Fan-in of each capture
# The load enable may sit in the data path or on a clock gate's enable. The host's pins count from
# reg_clk, so each capture must see its own pin, the synchronizer's output and no other host pin or
# reg_clk register.
set host_ports [lmap port [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}] {get_full_name $port}]
set bad {}
foreach entry $captures {
  lassign $entry name port
  set sources [get_fanin -to [get_pins "$name/D"] -flat -startpoints_only]
  set gate_enables [clock_gate_enables [$block findInst $name]]
  if {[llength $gate_enables]} {
    set sources [concat $sources [get_fanin -to $gate_enables -flat -startpoints_only]]
  }
  set own 0
  set qualified 0
  set strays {}
  foreach source $sources {
    set source_name [get_full_name $source]
    if {[get_ports -quiet $source_name] ne ""} {
      if {$source_name eq $port} {
        set own 1
      } elseif {[lsearch -exact $host_ports $source_name] >= 0} {
        lappend strays $source_name
      }
      continue
    }
    set inst_name [regsub {/[^/]+$} $source_name {}]
    if {$inst_name eq $synchronizer} {
      set qualified 1
    } elseif {"reg_clk" in [flop_clocks $inst_name]} {
      lappend strays $inst_name
    }
  }
  if {!$own || !$qualified || [llength $strays]} {
    lappend bad [format "%s (own pin %s, synchronizer %s, others {%s})" $name \
      [expr {$own ? "yes" : "no"}] [expr {$qualified ? "yes" : "no"}] [lrange $strays 0 3]]
  }
}
verdict qualified [expr {[llength $captures] && ![llength $bad]}] \
  "[expr {[llength $captures] - [llength $bad]}] of [llength $captures] take their own host pin behind $synchronizer alone; [lrange $bad 0 2]"
finish
