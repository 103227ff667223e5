# Detailed routing

read_db $::env(PNR_DIR)/groute.odb
source [file join [file dirname [info script]] antennas.tcl]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Route in detail
# The iteration cap stops a route that is not converging. The violation report
# is rewritten after every iteration, so a stopped run can still be read.
set drc_report $::env(PNR_DIR)/route_drc.rpt
set end_iteration [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 40}]
detailed_route -output_drc $drc_report -drc_report_iter_step 1 \
  -droute_end_iter $end_iteration -verbose 1

# Repair antennas left after detailed routing
# Each reroute around new diodes can lengthen other nets, so repair and route
# repeat until none is left. One round left 8 nets over the ratio in route-12e.
check_antennas
for {set round 1} {$round <= 3 && [ant::antenna_violation_count] > 0} {incr round} {
  repair_antennas_released -iterations 1 -ratio_margin 10
  detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
  check_antennas
}

write_db $::env(PNR_DIR)/route.odb

# Fail on remaining violations
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
utl::info FLW 71 "Detailed route ends with $violations violations."
if {$violations > 0} {
  utl::error FLW 72 "Detailed route left $violations violations, see $drc_report."
}
