# Placed timing

read_db $::env(PNR_DIR)/dplace.odb
foreach lib $::env(PNR_LIBS) {
  read_liberty $lib
}
read_sdc $::env(PNR_SDC)
source flow/wire_rc.tcl

# Estimate wires from the placement with ideal clocks
estimate_parasitics -placement

# Report the worst paths of each group
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 12 -format full_clock_expanded -fields {fanout cap slew}
report_design_area
