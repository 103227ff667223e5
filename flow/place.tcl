# Global placement

read_db $::env(PNR_DIR)/pdn.odb
foreach lib $::env(PNR_LIBS) {
  read_liberty $lib
}

# Keep signals on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Give every tie load its own tie cell
# Synthesis shares one tie cell per constant, and repair skips tie nets, so in
# run route-12d a single sg13g2_tiehi drove 849 SRAM mask pins at 11 ns of slew.
repair_tie_fanout -separation 5.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5.0 sg13g2_tielo/L_LO

# Spread the cells
# A target of 0.6 keeps each unit compact where the pad ring leaves room. When
# the cells need more, the placer raises it to the smallest feasible density.
# Placement is routability-driven only. With timing-driven net weights the
# banks' critical nets pulled their cells together and the quick global route
# overflowed by 10,400 track units, against 1,600 without. The setup that this
# costs is repaired below and after the clock tree.
global_placement -density 0.6 -routability_driven

# Repair slew, capacitance and fanout on the placed wires
# The func constraints hold scan_en and test_mode constant, and repair skips constant
# nets, so the two are freed while the scan enable tree is buffered.
if {[info exists ::env(PNR_SDC)] && $::env(PNR_SDC) ne ""} {
  read_sdc $::env(PNR_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Hold data slew to 0.75 ns
  # With the Liberty limit of 2.5 ns, repair chained sg13g2_buf_1 cells on the
  # template broadcast and the reset tree, at up to 1.6 ns of slew and 1.4 ns a
  # stage in run route-12e. The limit is the flow's own and stays out of the
  # constraints, because the output pads drive the board's 10 pF far slower.
  set_max_transition 0.75 [current_design]

  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

  # Repair setup on the placed wires, with ideal clocks
  repair_timing -setup -setup_margin 0.1
}

report_design_area
write_db $::env(PNR_DIR)/place.odb
