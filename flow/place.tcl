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

# Fence superlayer B between the two template rows
# In run route-14 global placement put part of bank A's tiles 3 to 6 above
# bank A's template row, so their clock and broadcast nets crossed the row
# through its channels and set the worst setup paths. The placer keeps every
# cell outside a fence out of it, so bank A stays below its row. The fence
# holds for global placement only, and later stages legalize clock and repair
# buffers without it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match u_core.u_templates_a.* [$inst getName]]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } elseif {[string match u_core.u_templates_b.* [$inst getName]]} {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
if {$band_bottom == [$core yMin] || $band_top == [$core yMax]} {
  utl::error FLW 95 "Template rows of both superlayers not found for the fence."
}

# Seed the fence with the registers of superlayer B's units
# Synthesis keeps hierarchical names on registers and macros only. Arbiter B
# stays outside: the placer puts it beside the pairing unit, and fenced in
# the band its history paths failed by 0.46 ns at global routing (run route-16).
set superlayer_b {u_core.u_align_b.* u_core.u_bank_b.* u_core.u_templates_b.*}
set unit [dict create]
set open {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string first . $name] < 0} {
    lappend open $inst
    continue
  }
  set side other
  foreach pattern $superlayer_b {
    if {[string match $pattern $name]} {
      set side b
      break
    }
  }
  dict set unit $name $side
}

# Give each unnamed cell the side of most of its neighbours
# Nets with more than 16 pins (clock, reset, scan enable, broadcasts) are
# left out of the vote. A cell that no named cell reaches stays outside.
set neighbours [dict create]
foreach inst $open {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name ne [$inst getName]} {
        lappend names $other_name
      }
    }
  }
  dict set neighbours [$inst getName] $names
}
for {set pass 1} {$pass <= 30} {incr pass} {
  set changed 0
  dict for {name names} $neighbours {
    if {[dict exists $unit $name]} {
      continue
    }
    set votes_b 0
    set votes_other 0
    foreach other $names {
      if {[dict exists $unit $other]} {
        if {[dict get $unit $other] eq "b"} {
          incr votes_b
        } else {
          incr votes_other
        }
      }
    }
    if {$votes_b + $votes_other > 0} {
      dict set unit $name [expr {$votes_b > $votes_other ? "b" : "other"}]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}

# Fence the cells of superlayer B
set region [odb::dbRegion_create $block superlayer_b]
odb::dbBox_create $region [$core xMin] $band_bottom [$core xMax] $band_top
set group [odb::dbGroup_create $region superlayer_b]
set fenced 0
set fenced_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || ![dict exists $unit $name] || [dict get $unit $name] ne "b"} {
    continue
  }
  $group addInst $inst
  incr fenced
  set fenced_area [expr {$fenced_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
utl::info FLW 94 [format "%d cells of superlayer B (%.0f um2) fenced between y = %.1f and %.1f um, after %d passes" \
  $fenced [expr {$fenced_area / 1e6}] [$block dbuToMicrons $band_bottom] [$block dbuToMicrons $band_top] $pass]

# Pad every cell by one site on each side while placing globally
# Without it the rows beside the template SRAM pins filled to 85-93% once
# repair and the tree had added their cells, and global routing detoured
# nets there up to ten times their length (trial of commit e4ffbb2). The
# padding spreads the logic before those cells arrive and is dropped again
# for legalization.
global_placement -density 0.6 -routability_driven -pad_left 1 -pad_right 1

# Release the fence
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Repair slew, capacitance and fanout on the placed wires
# The func constraints hold scan_en and test_mode constant, and repair skips constant
# nets, so the two are freed while the scan enable tree is buffered.
if {[info exists ::env(PNR_SDC)] && $::env(PNR_SDC) ne ""} {
  read_sdc $::env(PNR_SDC)
  source flow/wire_rc.tcl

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
