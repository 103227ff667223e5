# Clocks and board interface

# Clocks
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name tck -period $tck_period -waveform [list 0 [expr {$tck_period / 2.0}]] [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
# Limit slew on the clock network only. A design-wide limit would also bind the output
# ports, where the pads drive the 10 pF board load, and data pins keep their Liberty limits.
set_max_fanout 8 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]

# Board drive and load (pF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TAP output load
# tdo drives the next device's tdi or a tester channel, never the backplane.
# The tri-state pads' tables end at 10 pF, below the board load plus the bond pad.
set_load 5.0 [get_ports tdo]

# Board budgets count from the clock pad edge (pin timing), so the delays below name
# the clock alone and no reference register.

# Hit and next-chamber inputs
set_input_delay -clock clk -max 11.0 [get_ports {hit_a[*] hit_b[*]}]
set_input_delay -clock clk -min 2.0 [get_ports {hit_a[*] hit_b[*]}]
set_input_delay -clock clk -max 13.0 [get_ports {nc_in[*]}]
set_input_delay -clock clk -min 2.0 [get_ports {nc_in[*]}]

# Crossing strobe
set_input_delay -clock clk -max 4.0 [get_ports bx_strobe]
set_input_delay -clock clk -min 1.0 [get_ports bx_strobe]

# Track outputs
set_output_delay -clock clk -max 13.0 [get_ports {trk_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {trk_out[*]}]
