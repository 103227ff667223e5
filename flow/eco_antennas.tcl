# Antenna repair after the timing ECO

read_db $::env(PNR_DIR)/eco_patch.odb
source [file join [file dirname [info script]] antennas.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# Repair antennas on the rerouted nets
# The patch's reroute left 52 nets over the ratio in route-12e. The nets
# that the diode repair unroutes are guided again by their pins, since
# the repair's own guides are marked congested and the detailed router
# refuses them (DRT-0352, route-21c). The rounds run in a session of their
# own, from the patch's saved database, because route-24's first round
# stopped with a C++ exception in the detailed router of the ECO's session
# and lost the whole patch.
set end_iteration [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 20}]
check_antennas
if {[ant::antenna_violation_count] > 0} {
  set held [hold_trunk_nets]
  for {set round 1} {$round <= 3 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas_released -iterations 1 -ratio_margin 10
    guide_unrouted
    detailed_route -output_drc $::env(PNR_DIR)/eco_drc.rpt -droute_end_iter $end_iteration -verbose 1
    check_antennas
  }
  release_trunk_nets $held
}
utl::info FLW 100 "[ant::antenna_violation_count] nets over the antenna ratio after the ECO."
write_db $::env(PNR_DIR)/eco.odb
