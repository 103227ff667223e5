# Timing repair after the clock tree

set mode $::env(REPAIR_MODE)
read_db $::env(REPAIR_INPUT)

# Load the slow and fast views
# The SRAMs are characterised at -55 C for the fast corner, the cells and pads at -40 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
define_corners slow fast
foreach {corner cell_view pad_view sram_view} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$cell_view.lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/$pad_view.lib
  foreach sram $srams {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
  }
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on Metal4 and Metal5, where the route stage puts them
set_wire_rc -clock -layers {Metal4 Metal5}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Hold data slew to 0.75 ns, as at placement
set_max_transition 0.75 [current_design]

estimate_parasitics -placement

puts "repair: mode $mode before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew, capacitance and fanout
# Each mode sees different nets: scan_en, for one, is a constant in func and
# shift and only capture times its fanout. The margins cover the detours of
# routed wires, which left the template SRAMs' data pins at up to 1.31 ns
# against their limit of 0.595 ns in route-15.
repair_design -slew_margin 20 -cap_margin 20

# Repair setup where the mode has a fast clock
# Shift and capture run at 40 ns, so only hold binds there.
# The setup margin covers part of the loss from placement estimates to routed wires.
set setup_margin 0.2
set hold_margin 0.1

if {$mode in {func bist tap}} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
}

# Repair hold at both corners
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -max_buffer_percent 10

# Legalize the new cells
# A long-wire buffer can land on an SRAM row, up to 140 um from the nearest
# row of sites (the next-chamber block with its halos), so the vertical
# window reaches 200 um.
detailed_placement -max_displacement {300 200}
check_placement
estimate_parasitics -placement

puts "repair: mode $mode after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(REPAIR_OUTPUT)
