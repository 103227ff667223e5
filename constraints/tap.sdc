# TAP access mode

set clk_period 8.333
set tck_period 100.0
source constraints/common.tcl

# Hold the test pins at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Check scan data only in the scan modes
# The scan cells' SCD checks carry the Liberty condition "when SCE", which the
# timer does not apply, and scan_en is held low here. Without this, the scan
# input pad that leads the chain with the tck segment would be bounded as a
# clk-to-tck crossing into that segment's first cell.
set_disable_timing -from CLK -to SCD [get_lib_cells {*/sg13g2_sdfrbpq_1 */sg13g2_sdfrbpq_2}]

# SRAM port select
# A_BIST_EN has neither an arc nor a check in the SRAM Liberty, so no path ends
# on it and a bound there would match no endpoint. mbist switches it from a clk
# register only in the quiet cycle kept around a switch, with A_MEN and
# A_BIST_MEN low, which the wrapper's assertion checks in every bench run.

# TAP port
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 2.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 20.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# Board transfers
# Port registers load only when capture is high, at the edge that ends phase 2, so a word
# on the hit or next-chamber pins has three core cycles to arrive (align_buffer asserts it).
set_multicycle_path 3 -setup -from [get_ports {hit_a[*] hit_b[*] nc_in[*]}]
# Keep the input hold check at the launch edge of the three-cycle transfer
set_multicycle_path 2 -hold -from [get_ports {hit_a[*] hit_b[*] nc_in[*]}]
# Track words change only at the first edge of a crossing and are held for three core
# cycles (track_out asserts it).
set_multicycle_path 3 -setup -to [get_ports {trk_out[*]}]
# Keep the output hold check at the launch edge of the three-cycle transfer
set_multicycle_path 2 -hold -to [get_ports {trk_out[*]}]

# Resets
# Start the reset bounds at the pins. The set_max_delay below replaces the clock check.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock tck 0.0 [get_ports trst_n]
# rst_n asserts asynchronously and is released through reset_sync, so its paths are only
# bounded to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n is synchronised in clk, so no hold check applies
set_false_path -hold -from [get_ports rst_n]
# trst_n resets the TAP asynchronously, so its paths are only bounded to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_ports trst_n]
# trst_n is asynchronous to tck, so no hold check applies
set_false_path -hold -from [get_ports trst_n]

# Clock crossings
# clk and tck are asynchronous. The status word is frozen in clk before the TAP captures
# it, and TAP requests reach clk through sync_2ff, so both directions are only bounded to
# one core period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Bound the TAP requests into sync_2ff to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# No hold check applies from clk to the asynchronous tck
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# No hold check applies from tck to the asynchronous clk
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
