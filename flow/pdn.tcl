# Power grid

read_db $::env(PNR_DIR)/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
global_connect

# Find the core supply pads
set feeds {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net VDD }
    sg13g2_IOPadVss { set net VSS }
    default { continue }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] <= [$core yMin]} {
    set edge south
  } elseif {[$box yMin] >= [$core yMax]} {
    set edge north
  } elseif {[$box xMax] <= [$core xMin]} {
    set edge west
  } else {
    set edge east
  }
  lappend feeds [list $inst $net $edge $x $y]
}
utl::info FLW 30 "Core supply pads: [llength $feeds]"

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE

# Build the core ring
set ring_width 30.0
set ring_spacing 5.0
set ring_offset 7.5
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset

# Add the cell rails
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Run a spine from each supply pad
# Pads on the south and north feed TopMetal1 columns, pads on the west and
# east feed TopMetal2 rows, each centred on its pad. Every strap here is a
# single one, so its pitch only has to exceed the core.
set spine_width 30.0
set spines {TopMetal1 {} TopMetal2 {}}
set tm1_straps {}
foreach feed $feeds {
  lassign $feed inst net edge x y
  if {$edge in {south north}} {
    set layer TopMetal1
    set offset [expr {$x - $core_x0}]
  } else {
    set layer TopMetal2
    set offset [expr {$y - $core_y0}]
  }
  add_pdn_stripe -grid core_grid -layer $layer -width $spine_width -nets $net \
    -offset $offset -pitch 4000 -number_of_straps 1 -extend_to_core_ring
  dict lappend spines $layer [list $offset $net]
  if {$layer eq "TopMetal1"} {
    lappend tm1_straps [list $offset $net $spine_width]
  }
}

# Fill in the mesh between the spines
# TopMetal1 straps are narrow and close, because each one drops a via stack
# to every rail of its net, and TopMetal2 straps carry the current across the
# core. A strap keeps 5 um from a spine and from the pad stub on its axis.
# A strap that falls on a spine of its own net is left out. One that falls on
# a spine of the other net goes on both sides of it instead, because rails
# can end at an SRAM on either side. Dropped there, it left the VSS rails
# between a VDD spine and an SRAM fed from one end only, and a row of clock
# buffers 15 to 50 um from the last via read 34.8 mV in run route-20.
proc spine_clear {layer place clearance} {
  foreach spine [dict get $::spines $layer] {
    if {abs($place - [lindex $spine 0]) < $clearance} {
      return 0
    }
  }
  return 1
}
set moved 0
foreach {layer span strap_width strap_pitch} [list \
    TopMetal1 [expr {$core_x1 - $core_x0}] 5.0 60.0 \
    TopMetal2 [expr {$core_y1 - $core_y0}] 10.0 80.0] {
  set clearance [expr {($spine_width + $strap_width) / 2.0 + 5.0}]
  foreach {net start} [list VDD 37.5 VSS [expr {37.5 + $strap_pitch / 2.0}]] {
    for {set offset $start} {$offset < $span - $strap_width} {set offset [expr {$offset + $strap_pitch}]} {
      set places [list $offset]
      foreach spine [dict get $spines $layer] {
        lassign $spine spine_offset spine_net
        if {abs($offset - $spine_offset) >= $clearance} {
          continue
        }
        if {$spine_net eq $net} {
          set places {}
          break
        }
        set places {}
        foreach side {-1 1} {
          set place [expr {$spine_offset + $side * $clearance}]
          if {[spine_clear $layer $place $clearance] && $place > 0 && $place < $span - $strap_width} {
            lappend places $place
            incr moved
          }
        }
        break
      }
      foreach place $places {
        add_pdn_stripe -grid core_grid -layer $layer -width $strap_width -nets $net \
          -offset $place -pitch 4000 -number_of_straps 1 -extend_to_core_ring
        if {$layer eq "TopMetal1"} {
          lappend tm1_straps [list $place $net $strap_width]
        }
      }
    }
  }
}
utl::info FLW 33 "Placed $moved straps beside spines of the other net."

# Feed the row ends at the macro halos
# A row that ends at a halo gets its rails fed only from the first strap of
# each net inside it, up to 60 um away and from one side. In route-28 a
# clock buffer and 15 wire buffers at the west end of the rows between
# superlayer B's template SRAMs, 51 um from the nearest VDD strap, read
# 30.2 mV of drop against 24 mV. Every end of a row at least 60 um long
# without a strap of a net within 14 um gets one of its own, 2 um in from
# the end for VDD and 10 um for VSS, moved further in when it would come
# within 5 um of another strap, as the mesh keeps from the spines. Where
# that leaves no room within 30 um, the row end keeps the straps that it
# has. Shorter rows, between two halos, keep whatever strap
# crosses them: in a trial a strap at the end of a 20 um row found no room
# for its TopVia2 to the TopMetal2 straps and was trimmed there.
set end_reach 14.0
set end_strap_width 5.0
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $core_x0}]
  set x1 [expr {[$box xMax] / double($dbu) - $core_x0}]
  if {$x1 - $x0 < 60.0} {
    continue
  }
  if {$x0 > 1.0} {
    lappend row_ends [list [format %.2f $x0] 1]
  }
  if {$x1 < $core_x1 - $core_x0 - 1.0} {
    lappend row_ends [list [format %.2f $x1] -1]
  }
}
set row_ends [lsort -unique $row_ends]
proc strap_near {place net direction reach} {
  foreach strap $::tm1_straps {
    lassign $strap offset strap_net strap_width
    set depth [expr {($offset - $place) * $direction}]
    if {$strap_net eq $net && $depth + $strap_width / 2.0 > 0.0 && $depth - $strap_width / 2.0 <= $reach} {
      return 1
    }
  }
  return 0
}
proc strap_clear {place width} {
  foreach strap $::tm1_straps {
    lassign $strap offset strap_net strap_width
    if {abs($place - $offset) < ($width + $strap_width) / 2.0 + 5.0} {
      return 0
    }
  }
  return 1
}
set fed 0
foreach end $row_ends {
  lassign $end place direction
  foreach {net inset} {VDD 4.5 VSS 12.5} {
    if {[strap_near $place $net $direction $end_reach]} {
      continue
    }
    set offset [expr {$place + $direction * $inset}]
    while {![strap_clear $offset $end_strap_width] && abs($offset - $place) < 30.0} {
      set offset [expr {$offset + $direction * 0.5}]
    }
    if {![strap_clear $offset $end_strap_width]} {
      utl::warn FLW 35 "No room for a $net strap at the row end $place um, between the straps beside it."
      continue
    }
    add_pdn_stripe -grid core_grid -layer TopMetal1 -width $end_strap_width -nets $net \
      -offset $offset -pitch 4000 -number_of_straps 1 -extend_to_core_ring
    lappend tm1_straps [list $offset $net $end_strap_width]
    incr fed
  }
}
utl::info FLW 34 "Placed $fed straps at [llength $row_ends] row ends beside macro halos."

# Connect the layers
# A stack down to a rail is cut to 8 columns (3.3 um) under every strap, spine
# and ring side. A full-width stack under a 30 um spine cut every Metal2 and
# Metal4 track across it at each rail of its net, and the pins of the cells
# below could not escape (5,160 of 7,700 supply shorts in the detailed route).
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 8

# Strap the SRAMs on Metal5
# Metal5 rows cross the Metal4 pins VDD!, VDDARRAY! and VSS! at a pitch that
# puts a VDD row inside the 38.8 um periphery pin band in R0 and in MX.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -orient {R0 MX} -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -spacing 9.0 -pitch 24.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Join each pad pin to its spine
# A VDD pad carries a TopMetal2 pin on its core side, 65 um long, which runs
# straight into a west or east TopMetal2 spine, or joins the outer TopMetal2
# ring on the south and north, which must be VDD. Each join is a 30 um band
# across the middle of the pin, as wide as the spine: the kit's rules want a
# slit in any TopMetal2 wider than 30 um (Slt.c.TM2 among its extra rules),
# and a join as wide as the pin is 65 um by 38 um or more. A VSS pad has TopMetal2 only at its bond
# edge, across its own IOVSS and IOVDD strips, so it is fed from its TopMetal1
# strip nearest the core: through a TopVia2 array into a west or east spine,
# or by a TopMetal1 bus under the outer ring to a south or north spine.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set via [[ord::get_db_tech] findVia TopVia2EWNS]
set ring_outer [expr {$ring_offset + 2 * $ring_width + $ring_spacing}]

# Add wires and vias to a supply's special net
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc add_box {net layer x0 y0 x1 y1} {
  set swire [lindex [[[ord::get_db_block] findNet $net] getSWires] 0]
  odb::dbSBox_create $swire $layer [um [expr {min($x0, $x1)}]] [um [expr {min($y0, $y1)}]] \
    [um [expr {max($x0, $x1)}]] [um [expr {max($y0, $y1)}]] STRIPE
}
proc add_vias {net via x0 y0 x1 y1} {
  set swire [lindex [[[ord::get_db_block] findNet $net] getSWires] 0]
  set pitch 2.0
  for {set x [expr {min($x0, $x1) + 1.5}]} {$x <= max($x0, $x1) - 1.5} {set x [expr {$x + $pitch}]} {
    for {set y [expr {min($y0, $y1) + 1.5}]} {$y <= max($y0, $y1) - 1.5} {set y [expr {$y + $pitch}]} {
      odb::dbSBox_create $swire $via [um $x] [um $y] STRIPE
    }
  }
}

# Turn a pin box of the master into die coordinates
proc placed_box {inst x0 y0 x1 y1} {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set corners {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch [$inst getOrient] {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr {$h - $y}] $x }
      R180 { lappend corners [expr {$w - $x}] [expr {$h - $y}] }
      R270 { lappend corners $y [expr {$w - $x}] }
      MY { lappend corners [expr {$w - $x}] $y }
      MX { lappend corners $x [expr {$h - $y}] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {$h - $y}] [expr {$w - $x}] }
    }
  }
  lassign $corners ax ay bx by
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + min($ax, $bx)) / double($dbu)}] [expr {([$box yMin] + min($ay, $by)) / double($dbu)}] \
    [expr {([$box xMin] + max($ax, $bx)) / double($dbu)}] [expr {([$box yMin] + max($ay, $by)) / double($dbu)}]]
}

# Find the net of the outer ring line on the south or north
proc outer_ring_net {edge band} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band [expr {round($band * [$block getDbUnitsPerMicron])}]
  set best ""
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        if {$edge eq "south" && [$box yMax] <= [$core yMin] && [$box yMin] >= [$core yMin] - $band} {
          set distance [$box yMin]
        } elseif {$edge eq "north" && [$box yMin] >= [$core yMax] && [$box yMax] <= [$core yMax] + $band} {
          set distance [expr {-[$box yMax]}]
        } else {
          continue
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
  }
  return [lindex $best 1]
}

set outer_net [dict create south [outer_ring_net south $ring_outer] north [outer_ring_net north $ring_outer]]
if {[dict values $outer_net] ne {VDD VDD}} {
  utl::error FLW 32 "The outer ring must be VDD on the south and north, found $outer_net."
}
foreach feed $feeds {
  lassign $feed inst net edge x y
  set pin_layer [expr {$net eq "VSS" ? "TopMetal1" : "TopMetal2"}]
  set depth -1
  foreach mpin [[[$inst getMaster] findMTerm [string tolower $net]] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] eq $pin_layer && [$geometry yMax] > $depth} {
        set depth [$geometry yMax]
        set pin [placed_box $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
  }
  lassign $pin px0 py0 px1 py1
  set pad_box [$inst getBBox]
  set half [expr {$spine_width / 2.0}]
  switch $edge {
    west - east {
      if {$edge eq "west"} {
        set pad_edge [expr {[$pad_box xMax] / double($dbu)}]
        set core_edge [expr {$core_x0 + 1.0}]
      } else {
        set pad_edge [expr {[$pad_box xMin] / double($dbu)}]
        set core_edge [expr {$core_x1 - 1.0}]
      }
      if {$net eq "VSS"} {
        set strip_near [expr {$edge eq "west" ? $px0 : $px1}]
        add_box $net $tm2 $strip_near [expr {$y - $half}] $core_edge [expr {$y + $half}]
        add_vias $net $via $px0 [expr {$y - $half}] $px1 [expr {$y + $half}]
      } else {
        add_box $net $tm2 [expr {$edge eq "west" ? $px0 : $px1}] [expr {$y - $half}] $core_edge [expr {$y + $half}]
      }
    }
    south - north {
      if {$edge eq "south"} {
        set pad_edge [expr {[$pad_box yMax] / double($dbu)}]
        set ring_edge [expr {$core_y0 - $ring_outer}]
        set inward 1.0
        set pin_near $py0
      } else {
        set pad_edge [expr {[$pad_box yMin] / double($dbu)}]
        set ring_edge [expr {$core_y1 + $ring_outer}]
        set inward -1.0
        set pin_near $py1
      }
      if {$net eq [dict get $outer_net $edge]} {
        add_box $net $tm2 [expr {$x - $half}] $pin_near [expr {$x + $half}] [expr {$ring_edge + $inward * $ring_width}]
      } else {
        add_box $net $tm1 [expr {$x - $half}] $pin_near [expr {$x + $half}] \
          [expr {$ring_edge + $inward * ($ring_width + $ring_spacing + 1.0)}]
      }
    }
  }
  utl::info FLW 31 [format "%s pad %s on the %s edge feeds its %.0f um spine" $net [$inst getName] $edge $spine_width]
}

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PNR_DIR)/pdn.odb
