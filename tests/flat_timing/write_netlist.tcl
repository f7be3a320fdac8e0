# Netlist of a top database for flat timing before the final one exists
read_db $::env(FLAT_NETLIST_ODB)

# Taps, fillers and other cells with supply pins alone have no Liberty cell
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST_OUT)
