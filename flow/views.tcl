# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set started [clock seconds]
proc step_done {what} {
  global corner started
  set now [clock seconds]
  puts "views: $corner $what in [expr {$now - $started}] s"
  set started $now
}

read_db $::env(PNR_DIR)/final.odb

# Load the corner's views
# The SRAMs are characterised at -55 C for the fast corner, the cells and pads at -40 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view pad_view sram_view
read_liberty $::env(PLATFORM_DIR)/lib/$cell_view.lib
read_liberty $kit/sg13g2_io/lib/$pad_view.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
step_done "database and libraries read"

# Extract the wires
# The rules are nominal only, so the slow and fast corners take their
# capacitance times 1.12 and 0.88, as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set rc_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $rc_scale -gndc_factor $rc_scale
write_spef $out/sandpiper_$corner.spef
read_spef $out/sandpiper_$corner.spef
step_done "SPEF written"

# Write the timing model
# Each corner runs in a session of its own, so that no view carries another
# corner's delays.
write_timing_model -library_name sandpiper_$corner $out/sandpiper_$corner.lib
step_done "Liberty written"

# Write the abstract and the netlists once
# Fill cells carry no signal and no device, so both netlists leave them out,
# as the finish stage does.
if {$corner eq "typ"} {
  write_abstract_lef $out/sandpiper.lef
  step_done "LEF written"
  set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  write_verilog -remove_cells $fill_masters $out/sandpiper.v
  write_verilog -include_pwr_gnd -remove_cells $fill_masters $out/sandpiper_power.v
  step_done "netlists written"
}
utl::info FLW 95 "Wrote the $corner views into $out"
