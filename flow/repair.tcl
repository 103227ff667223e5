# Timing repair after the clock tree

read_db $::env(REPAIR_INPUT)

# Delay rst_n into the reset synchroniser
# In shift and capture rst_n is an input with 2 ns of hold, and the
# synchroniser's flops sit at the end of the 2.9 ns clock tree, so removal at
# their reset pins fails by about 0.9 ns after the clock tree. The hold repair
# closed it only to its margin, and sign-off found it 3 ps short in route-20.
# Two delay cells ahead of those pins give about 1.2 ns at the slow corner.
set block [ord::get_db_block]
set sync_pins {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {[string match {u_core.u_reset_sync.stage_*} [$inst getName]] && $pin ne "NULL"} {
    lappend sync_pins $pin
  }
}
if {[llength $sync_pins] != 2} {
  utl::error FLW 85 "Found [llength $sync_pins] reset pins in the reset synchroniser, expected 2."
}
set x 0
set y 0
foreach pin $sync_pins {
  lassign [[$pin getInst] getLocation] pin_x pin_y
  incr x [expr {$pin_x / 2}]
  incr y [expr {$pin_y / 2}]
}
set delayed_net [[lindex $sync_pins 0] getNet]
foreach step {1 2} {
  set input_net $delayed_net
  set delayed_net [odb::dbNet_create $block rst_n_sync_delay_${step}_net]
  set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] rst_n_sync_delay_$step]
  [$delay_cell findITerm A] connect $input_net
  [$delay_cell findITerm X] connect $delayed_net
  $delay_cell setLocation $x $y
  $delay_cell setPlacementStatus PLACED
}
foreach pin $sync_pins {
  $pin disconnect
  $pin connect $delayed_net
}

# Load the slow and fast views
# The SRAMs are characterised at -55 C for the fast corner, the cells and pads at -40 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
foreach {corner cell_view pad_view sram_view} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  set views($corner) [list $::env(PLATFORM_DIR)/lib/$cell_view.lib $kit/sg13g2_io/lib/$pad_view.lib]
  foreach sram $srams {
    lappend views($corner) $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
  }
  foreach view $views($corner) {
    read_liberty $view
  }
}

# Read each mode's constraints into a mode of its own
# One mode at a time, each repair undid the last: in route-19 func went from
# -0.36 ns after its own repair to -1.36 ns after those of bist and tap.
# With every mode loaded, each move is timed in all of them.
set ::clock_tree_built 1
set modes [split $::env(REPAIR_MODES)]
foreach mode $modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $views($corner)
  }
}

# Set the layer RC after the scenes
# The resizer aborts when it estimates a net for a scene defined after the RC.
source flow/wire_rc.tcl
source flow/route_rc.tcl

# Estimate clock wires on Metal4 and Metal5, where the route stage puts them
set_wire_rc -clock -layers {Metal4 Metal5}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Hold data slew to 0.75 ns, as at placement
set_max_transition 0.75 [current_design]

estimate_parasitics -placement

# Report every mode at both corners
proc report_modes {stage} {
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene [sta::find_scene ${mode}_$corner]
      puts [format "repair: %-6s %-7s %-4s setup %8s tns %9s   hold %8s tns %8s" $stage $mode $corner \
        [sta::format_time [sta::worst_slack_scene $scene max] 3] [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 2] \
        [sta::format_time [sta::worst_slack_scene $scene min] 3] [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 2]]
    }
  }
}
report_modes before

# Repair slew, capacitance and fanout
# scan_en, for one, is a constant in func and shift and only capture times
# its fanout. The margins cover the detours of routed wires, which left the
# template SRAMs' data pins at up to 1.31 ns against their limit of 0.595 ns
# in route-15.
repair_design -slew_margin 20 -cap_margin 20

# Repair setup
# The setup margin covers part of the loss from placement estimates to routed wires.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 10

# Take out chains of rebuffer cells and repair setup again
# With every scene loaded, the repair strings sg13g2_buf_1 rebuffer cells in
# series. In route-26 one chain of eight added 1.2 ns to the worst path of
# bank B, and 68 cells stood in chains of three or more. Removed and
# repaired again, the stage went from -0.149 ns to +0.104 ns.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set driver [$input_net getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] && [$input_net getITermCount] == 2} {
    continue
  }
  set chain [list [$inst getName]]
  set cell $inst
  while {1} {
    set output_net [[$cell findITerm X] getNet]
    set next ""
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [$output_net getITermCount] != 2} {
      break
    }
    set cell $next
    lappend chain [$cell getName]
  }
  if {[llength $chain] >= 3} {
    lappend chained {*}$chain
  }
}
utl::info FLW 101 "Removing [llength $chained] rebuffer cells that stand in chains of three or more."
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 10
}

# Repair hold at both corners
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -max_buffer_percent 10

# Legalize the new cells
# A long-wire buffer can land on an SRAM row, up to 140 um from the nearest
# row of sites (the next-chamber block with its halos), so the vertical
# window reaches 200 um.
detailed_placement -max_displacement {300 200}
check_placement
estimate_parasitics -placement

report_modes after
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(REPAIR_OUTPUT)
