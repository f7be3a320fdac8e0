# M8 and M9 resistance
# The platform leaves the supply-only layers without resistance, which stops the drop analysis of the
# final report; the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Obstructions of the L outline
# The final report deletes every routing obstruction before writing the DEF. OpenROAD reserves the
# notch outside the rectilinear die with system obstructions, which it refuses to delete (ODB-1111),
# so only the others are deleted.
if {[info commands odb::qsa_stock_obstruction_destroy] eq ""} {
  rename odb::dbObstruction_destroy odb::qsa_stock_obstruction_destroy
  proc odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      odb::qsa_stock_obstruction_destroy $obstruction
    }
  }
}

# Timing ECO in place (QSA_FINAL_ECO)
source [file join [file dirname [info script]] final_eco.tcl]
