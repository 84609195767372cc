# ANTENNA REPAIR WITH MARGIN
# Replaces the stock repair after detailed routing. repair_antennas returns
# true here even when it finds nothing, so a round is routed only when it
# added diodes, and the loop ends once check_antennas finds no violation.
proc antenna_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set rounds 0
while {$rounds < 5} {
  set diodes [antenna_diodes]
  repair_antennas -ratio_margin $::env(BRX_ANTENNA_MARGIN)
  set added [expr {[antenna_diodes] - $diodes}]
  if {$added > 0} {
    detailed_route {*}$::all_args
  }
  incr rounds
  set violations [check_antennas]
  puts "Antenna round $rounds: $added diodes added, $violations nets in violation"
  if {$violations == 0} break
}
