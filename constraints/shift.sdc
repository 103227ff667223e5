# Scan shift mode

# The tester drives clk and tck in phase with one waveform, so the two clocks are timed
# together and every path between them keeps its setup and hold check.
set clk_period 40.0
set tck_period 40.0
source constraints/common.tcl

# Hold the chip in scan shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Check only scan data at the scan cells
# The functional D checks carry the Liberty condition "when not SCE", which
# the timer does not apply, and scan_en is held high here. Without this, hold
# repair in shift padded functional paths to the shift clocks and cost func
# up to 1.7 ns of setup (route-19).
set_disable_timing -from CLK -to D [get_lib_cells {*/sg13g2_sdfrbpq_1 */sg13g2_sdfrbpq_2}]

# Scan data enters on hit_a[3:0] and hit_b[3:0] and leaves on trk_out[7:0], with the
# board budgets of common.tcl. Every board port is single-cycle in this mode, which leaves
# 29 ns from the hit pins to the first scan cells and 27 ns from the last to the track pins.

# Tester inputs
# reset_sync is bypassed in test mode, so rst_n reaches the flops directly and is timed
# against clk like any other tester input.
set_input_delay -clock clk -max 11.0 [get_ports rst_n]
set_input_delay -clock clk -min 2.0 [get_ports rst_n]
set_input_delay -clock tck -max 11.0 [get_ports {trst_n tms tdi}]
set_input_delay -clock tck -min 2.0 [get_ports {trst_n tms tdi}]

# TAP output
# tdo changes on the falling edge of tck, so the tester strobes it late in the cycle
set_output_delay -clock tck -max 5.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]
