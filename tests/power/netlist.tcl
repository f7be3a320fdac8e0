# Netlist under the database's names, for the activity simulation
read_db $::env(POWER_ODB)

# Physical-only cells
# Fillers, decaps and taps have no signal pin and no simulation model, so they are dropped from the
# session's copy of the database before it is written. The database file is not changed.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "netlist: $removed physical-only instances left out"

write_verilog $::env(POWER_NETLIST)
