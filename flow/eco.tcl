# Timing ECO on the routed database

read_db $::env(PNR_DIR)/route.odb
source [file join [file dirname [info script]] antennas.tcl]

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
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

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

# Patch only when a path or a clock pin fails
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && [dict size $clock_upsizes] == 0} {
  puts "eco: no violation, the database is passed on unchanged"
  write_db $::env(PNR_DIR)/eco.odb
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

  # Resize for setup
  # The resizer has no estimate of its own behind the SPEF, so it cannot
  # time a net that it splits, joins or swaps pins on. A swapped pin kept no
  # wire of its net and timed short: route-20's ECO read -0.51 ns in its own
  # session and -1.19 ns once extracted again. A resize keeps the net's
  # annotation, so setup is repaired by resizing alone.
  if {$setup_slack < 0.0} {
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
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

  # Legalize the new and resized cells alone
  # Unchanged cells are locked around the placer, so that only the patch
  # moves, and a resize that no longer fits its gap is placed further away.
  # Two other ways lost more on route-23's patch: taking back the 275
  # resizes placed over 10 um away took the ECO's session from -0.70 ns to
  # -1.66 ns, and freeing the patch's row neighbours moved 637 cells over
  # 10 um, gave a reroute of 3,485 nets and stopped the router on a broken
  # net (DRT-0206). A buffer can land on an SRAM row, so the vertical window
  # is as wide as in the repair stage.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {300 200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Report how far the legalizer moved the patch
  set moved 0
  set far 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [lindex [dict get $before $name] 0] x y
    lassign [$inst getLocation] new_x new_y
    set distance [$block dbuToMicrons [expr {abs($new_x - $x) + abs($new_y - $y)}]]
    if {$distance > 0} {
      incr moved
      if {$distance > 10.0} {
        incr far
      }
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  utl::info FLW 82 [format "Legalization moved %d cells of the patch, %d of them over 10 um, the farthest %.1f um." $moved $far $farthest]

  # Destroy the wires of every net whose pins changed or moved
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  utl::info FLW 80 "Rerouting $touched nets of the patch."

  # Guide every unrouted net
  # A global route of the whole design keeps every detailed wire and guides
  # only the nets without one, in seconds, not timing-driven, because with
  # ten scenes loaded the maze router's slack queries ran for over 20
  # minutes in route-21c. Its guides detour nets around the gcells that the
  # detailed wires fill: a patch net with pins 31 um apart was guided around
  # bank B and extracted at 194 fF against 7 fF before. A net whose pins'
  # box, one gcell wider, clears every macro is therefore guided over that
  # box on Metal2 to Metal5 instead, which keeps it local. Over a macro the
  # global route's guides stay, since route-22's reroute with box guides
  # there shorted 1,052 times to the SRAMs' Metal4 supply pins and the
  # grid's Metal5 straps.
  proc guide_unrouted {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
    set die [$block getDieArea]
    set pin_layer [$tech findLayer Metal1]
    set layers {}
    foreach name {Metal2 Metal3 Metal4 Metal5} {
      lappend layers [$tech findLayer $name]
    }
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
      }
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    global_route -allow_congestion -critical_nets_percentage 0
    set guided 0
    set kept 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getTermCount] < 2} {
        continue
      }
      set boxes {}
      foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
      }
      foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
      }
      set x_min [$die xMax]
      set y_min [$die yMax]
      set x_max [$die xMin]
      set y_max [$die yMin]
      foreach box $boxes {
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
      }
      set x_min [expr {max([$die xMin], ($x_min / $grid - 1) * $grid)}]
      set y_min [expr {max([$die yMin], ($y_min / $grid - 1) * $grid)}]
      set x_max [expr {min([$die xMax], ($x_max / $grid + 2) * $grid)}]
      set y_max [expr {min([$die yMax], ($y_max / $grid + 2) * $grid)}]
      set clear 1
      foreach macro $macros {
        if {[$macro xMin] < $x_max && [$macro xMax] > $x_min && [$macro yMin] < $y_max && [$macro yMax] > $y_min} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        if {[llength [$net getGuides]] == 0} {
          utl::error FLW 89 "Net [$net getName] has no guide."
        }
        incr kept
        continue
      }
      $net clearGuides
      foreach box $boxes {
        set pin_box [odb::new_Rect [expr {[$box xMin] / $grid * $grid}] [expr {[$box yMin] / $grid * $grid}] \
          [expr {([$box xMax] / $grid + 1) * $grid}] [expr {([$box yMax] / $grid + 1) * $grid}]]
        set guide [odb::dbGuide_create $net $pin_layer [lindex $layers 0] $pin_box 0]
        $guide setIsConnectedToTerm 1
      }
      foreach layer $layers upper [concat [lrange $layers 1 end] [lindex $layers end]] {
        odb::dbGuide_create $net $layer $upper [odb::new_Rect $x_min $y_min $x_max $y_max] 0
      }
      incr guided
    }
    utl::info FLW 86 "Guided $guided unrouted nets by their pins' boxes, $kept over macros by the global route."
  }
  guide_unrouted
  set end_iteration [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 20}]

  # Hold the clock trunk's wires
  # The detailed router rips up and reroutes the parts of any net that cross
  # a region with violations, the trunk's non-default wires too, whatever
  # their wire type or dont_touch. In route-21c that left clk_trunk_0 and
  # clk_trunk_3 open at a pin with no violation reported. Each routed net
  # with a non-default rule is therefore made special for the ECO's routes,
  # with its shapes copied as special wires that the router keeps as fixed,
  # and its own wire is attached again before the database is written. Its
  # guides go, because the router stops on the guides of a net that it does
  # not route (DRT-0218).
  set held {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          odb::dbSBox_create $special [$shape getTechVia] [$point x] [$point y] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $wire $special
  }
  utl::info FLW 87 "Holding [expr {[llength $held] / 3}] clock trunk nets as fixed wires."

  # Route the patch in detail
  # The router can stop on a net that it left open (DRT-0206), which is
  # then routed again from its guides. A pin of the patch can find every
  # access point taken by old wires (DRT-1231). The wires of every net within 2 um of its cell are then
  # destroyed and the route runs again. A resized cell gets its old master
  # back only when its pin fails a second time, because the master is
  # usually the fix.
  set failed_pins {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(PNR_DIR)/eco_drc.rpt -droute_end_iter $end_iteration -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    set broken [regexp -all -inline {checkConnectivity break, net (\S+)} $route_log]
    if {($pins eq "" && $broken eq "") || $attempt == 4} {
      error "eco: detailed route failed: $message"
    }
    foreach {line name} $broken {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 99 "Net $name left open by the router, routing it again."
    }
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set name [$inst getName]
      if {$pin in $failed_pins && [dict exists $before $name] && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 1]} {
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before $name] 1]]
        utl::info FLW 83 "Restored the master of $name."
      }
      lappend failed_pins $pin
      set box [$inst getBBox]
      set margin [expr {2 * [$block getDbUnitsPerMicron]}]
      set cleared 0
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin ||
            [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
          }
        }
      }
      utl::info FLW 81 "No access point on $pin, rerouting $cleared nets around it."
    }
    guide_unrouted
  }

  # Repair antennas on the rerouted nets
  # The patch's reroute left 52 nets over the ratio in route-12e. The nets
  # that the diode repair unroutes are guided again by their pins, since
  # the repair's own guides are marked congested and the detailed router
  # refuses them (DRT-0352, route-21c).
  check_antennas
  for {set round 1} {$round <= 3 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas_released -iterations 1 -ratio_margin 10
    guide_unrouted
    detailed_route -output_drc $::env(PNR_DIR)/eco_drc.rpt -droute_end_iter $end_iteration -verbose 1
    check_antennas
  }

  # Attach the trunk's own wires again
  foreach {net wire special} $held {
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
  write_db $::env(PNR_DIR)/eco.odb

  extract_both $::env(PNR_DIR)/eco.odb
  report_modes after
}
