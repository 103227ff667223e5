# Timing ECO on the routed database

read_db $::env(PNR_DIR)/route.odb
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_macro_pins.tcl]
source [file join [file dirname [info script]] eco_hold.tcl]
source [file join [file dirname [info script]] eco_skew.tcl]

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
# Read into one mode, the files would pile up their case analysis and
# exceptions, and shift and capture would lose their own clocks.
set ::clock_tree_built 1
set modes {func bist tap shift capture}
foreach mode $modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Extract a saved database and annotate both corners
# Extraction runs in a session of its own, because extract_parasitics
# rewrites the router's wires, and the router then stops on the
# non-orthogonal segments that it leaves (DRT-1010). A second read under
# the same name replaces the parasitics of every scene that uses it.
set ::extract_script [file join [file dirname [info script]] extract.tcl]
proc extract_both {db} {
  set slow_spef [file rootname $db]_slow.spef
  set fast_spef [file rootname $db]_fast.spef
  exec env EXTRACT_DB=$db EXTRACT_SPEF_SLOW=$slow_spef EXTRACT_SPEF_FAST=$fast_spef \
    openroad -no_init -exit -threads [thread_count] $::extract_script >@ stdout 2>@ stderr
  read_spef -name slow $slow_spef
  read_spef -name fast $fast_spef
}

# Read the parasitics
# Sign-off's SPEF is taken when a sign-off run has written it, and the
# router's own extraction otherwise.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/slow_1p08V_125C.spef] && [file exists $spef_dir/fast_1p32V_m40C.spef]} {
  read_spef -name slow $spef_dir/slow_1p08V_125C.spef
  read_spef -name fast $spef_dir/fast_1p32V_m40C.spef
  puts "eco: parasitics from $spef_dir"
} else {
  extract_both $::env(PNR_DIR)/route.odb
  puts "eco: parasitics extracted from the routed database"
}

# Time every mode at both corners
# The output pads' board load (set_load) is not applied in a session with
# modes in this OpenROAD build, so paths to trk_out and tdo are reported
# up to 7 ns early here. Sign-off times them with the load.
foreach mode $modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $views($corner) -spef $corner
  }
}

# Set the layer RC after the scenes
# The RC is kept for each scene, and the resizer aborts when it estimates
# a changed net for a scene that was defined after the RC was set.
source [file join [file dirname [info script]] wire_rc.tcl]
source [file join [file dirname [info script]] route_rc.tcl]

# Report every mode at both corners
# A scene without a single timed path means that its mode did not load,
# so the stage stops there.
proc report_modes {stage} {
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene [sta::find_scene ${mode}_$corner]
      set setup [sta::worst_slack_scene $scene max]
      set hold [sta::worst_slack_scene $scene min]
      if {$setup >= $::sta::float_inf || $hold >= $::sta::float_inf} {
        error "eco: mode $mode has no timed path at the $corner corner"
      }
      puts [format "eco: %-6s %-7s %-4s setup %8s tns %9s   hold %8s tns %8s" $stage $mode $corner \
        [sta::format_time $setup 3] [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 2] \
        [sta::format_time $hold 3] [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 2]]
    }
  }
}

report_modes before
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]

# Record every instance and its place
set block [ord::get_db_block]
set before [snapshot_patch]

# Find the clock drivers to upsize
# Sign-off holds clock pins to 150 ps at the typical corner, about 230 ps
# at the slow one. In route-20 five lockup latches failed it, on leaf nets
# with long wires. A buffer or inverter whose sinks see over 190 ps here
# takes the next drive strength of its kind, after the timing repair,
# because the resizer refuses to start on nets that were changed outside it
# (EST-0104).
set clock_slew_limit 0.19
set clock_upsizes [dict create]
set sinks [concat [all_registers -edge_triggered -cells] [all_registers -level_sensitive -cells]]
foreach pin [get_pins -of_objects $sinks -filter "is_clock"] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $clock_slew_limit} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set name [[$driver getInst] getName]
  if {[dict exists $clock_upsizes $name] || ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[[$driver getInst] getMaster] getName] -> kind size] || $size >= 16} {
    continue
  }
  dict set clock_upsizes $name ${kind}_[expr {$size * 2}]
  utl::info FLW 84 [format "Clock driver %s goes to %s_%d for %.0f ps at %s." $name $kind [expr {$size * 2}] [expr {$slew * 1000}] [get_full_name $pin]]
}

# Find the SRAM pins within 10% of their slew or capacitance limits
# Routed wires moved by the patch and sign-off's own extraction have read
# up to 3 ps and 1.4 fF above the ECO's view of such a pin (route-27).
set macro_scenes {func_slow bist_slow}
set near_pins [macro_pins_near_limits $macro_scenes 0.9]
foreach item $near_pins {
  puts [format "eco: SRAM pin %s %s %.4f against %.4f" {*}$item]
}

# Patch only when a path, a clock pin or an SRAM pin fails
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && [dict size $clock_upsizes] == 0 && [llength $near_pins] == 0} {
  puts "eco: no violation, the database is passed on unchanged"
  write_db $::env(PNR_DIR)/eco_patch.odb
} else {
  # Repair slew, capacitance and fanout
  # The resizer sees every scene, so a hold buffer for shift or capture is
  # kept off paths that are short of setup in func, bist or tap. No
  # incremental global route runs beside it: on a routed database that
  # destroys the wires of every net that it routes again, and route-21's
  # reroute then started from 63,233 violations. Note that repair_timing
  # must not come first. Run on the SPEF alone, its first resize stopped
  # with a segmentation fault in the global router's callback
  # (grt::GlobalRouter::addDirtyNet) on route-23's database, and behind
  # repair_design it ran clean.
  repair_design -slew_margin 10 -cap_margin 10
  set macro_buffers [repair_macro_pins $macro_scenes 0.9]
  utl::info FLW 103 "Inserted $macro_buffers buffers at SRAM pins."

  # Size the new buffers for their wires
  # A net that repair_design splits has no parasitics (EST-0027), so its
  # buffers are sized for their pins alone. In route-22's ECO one such
  # sg13g2_buf_1 drove 246 fF with a 1.53 ns edge and set the worst path.
  # Each new buffer takes at least the size that its load needs, counted as
  # 0.2 fF/um over its pins' box and 5 fF a pin.
  set buffer_sizes 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set box [$net getTermBBox]
    set load [expr {0.2 * [$block dbuToMicrons [expr {[$box dx] + [$box dy]}]] + 5.0 * ([$net getITermCount] - 1)}]
    set needed [expr {$load < 60.0 ? 2 : ($load < 200.0 ? 4 : 8)}]
    if {$needed > $size} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$needed]
      incr buffer_sizes
    }
  }
  utl::info FLW 96 "Upsized $buffer_sizes new buffers for their estimated load."

  # Delay capture clocks, then resize for setup
  # Registers that miss setup with room on their other side take a delay
  # cell at their clock pin first (eco_skew.tcl). The resizer has no
  # estimate of its own behind the SPEF, so it cannot time a net that it
  # splits, joins or swaps pins on. A swapped pin kept no wire of its net
  # and timed short: route-20's ECO read -0.51 ns in its own session and
  # -1.19 ns once extracted again. A resize keeps the net's annotation, so
  # setup is then repaired by resizing alone. Resizes that the legalizer
  # would move over 6 um are taken back, and the resizer runs again without
  # them, up to three rounds.
  if {$setup_slack < 0.0} {
    set skewed [skew_capture_clocks 0.05 0.6 3.5 0.04]
    utl::info FLW 112 "Delayed the clocks of $skewed capture registers."
    report_modes skewed
    set kept_back {}
    for {set round 1} {$round <= 3 && [sta::worst_slack_cmd max] < 0.05} {incr round} {
      repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
      set taken_back [fit_resizes $before 6.0]
      lappend kept_back {*}$taken_back
      if {[llength $taken_back] == 0} {
        break
      }
    }
    if {[llength $kept_back] > 0} {
      unset_dont_touch [get_cells $kept_back]
    }
    report_modes resized
  }

  # Repair hold
  if {$hold_slack < 0.0} {
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
  }

  # Upsize the clock drivers
  dict for {name master} $clock_upsizes {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  report_parasitic_annotation
  report_modes repaired

  legalize_patch $before
  reroute_patch $before
  write_db $::env(PNR_DIR)/eco_patch.odb

  extract_both $::env(PNR_DIR)/eco_patch.odb
  report_modes after

  # Pad the hold misses that the reroute left
  # The reroute changes wires that the hold repair timed. In route-28 one
  # SRAM data input came out 10 ps short at the fast corner after it, in
  # this session and at sign-off alike.
  set before [snapshot_patch]
  set padded [pad_hold_endpoints 0.01 1.0]
  utl::info FLW 104 "Padded $padded hold endpoints after the reroute."
  if {$padded > 0} {
    legalize_patch $before
    reroute_patch $before
    write_db $::env(PNR_DIR)/eco_patch.odb
    extract_both $::env(PNR_DIR)/eco_patch.odb
    report_modes padded
  }
}
