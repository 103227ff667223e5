# Floorplan and pad ring

set flow_dir [file dirname [info script]]
source $flow_dir/pinout.tcl
source $flow_dir/macros.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(PNR_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PNR_NETLIST)
link_design sandpiper

# Drop the buffers that ABC left in the netlist
# The eight scan-out placeholders are buffers too, and the stitching reconnects
# them later, so they are kept. Repair after placement buffers what needs it.
set block [ord::get_db_block]
set abc_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] && ![string match *u_scan_out_* [$inst getName]]} {
    lappend abc_buffers [$inst getName]
  }
}
utl::info FLW 9 "Removing [llength $abc_buffers] synthesis buffers."
if {[llength $abc_buffers] > 0} {
  remove_buffers {*}$abc_buffers
}

# Size the die and core
# The south row of 25 pads, with a filler beside each supply pad, sets the die.
set die_size 2760.0
set pad_offset 140.0
set pad_height 180.0
set ring_space 80.0
set core_margin [expr {$pad_offset + $pad_height + $ring_space}]
initialize_floorplan \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_margin $core_margin [expr {$die_size - $core_margin}] [expr {$die_size - $core_margin}]] \
  -site CoreSite

# Make routing tracks on the cell grid
# Metal1 to Metal5 get 0.48 um across and 0.42 um up, where the cells' pins lie.
# The platform's own tracks miss them and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Connect the supplies of pads, cells and SRAMs
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Resolve the pad table to instances
set block [ord::get_db_block]
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 1 "Port $port in the pad table is not in the netlist."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      return $inst
    }
  }
  utl::error FLW 2 "Port $port drives no pad."
}

set supply_pool [dict create]
foreach {kind master} $supply_masters {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend insts [$inst getName]
    }
  }
  dict set supply_pool $kind [lsort -dictionary $insts]
}

set rows {south IO_SOUTH west IO_WEST north IO_NORTH east IO_EAST}
set row_pads [dict create]
foreach {edge row} $rows {
  set names {}
  foreach entry [dict get $pad_order $edge] {
    if {[dict exists $supply_pool $entry]} {
      set pool [dict get $supply_pool $entry]
      if {[llength $pool] == 0} {
        utl::error FLW 3 "The netlist has too few $entry pads for the pad table."
      }
      lappend names [lindex $pool 0]
      dict set supply_pool $entry [lrange $pool 1 end]
    } else {
      lappend names [[pad_of_port $block $entry] getName]
    }
  }
  dict set row_pads $row $names
}
dict for {kind pool} $supply_pool {
  if {[llength $pool] > 0} {
    utl::error FLW 4 "Supply pads left out of the pad table: $pool"
  }
}

# Place the pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $pad_offset
dict for {row names} $row_pads {
  place_pads -row $row {*}$names
}
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach {edge row} $rows {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [concat {*}[dict values $row_pads]]

# Move the signal ports down to the bond pads' Metal5
# The bond pad stacks every metal from Metal2 up, so the port keeps its place
# and signals stay on Metal5 and below. Supply ports stay on TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $metal5 {*}$box
    }
    $bpin setPlacementStatus $status
    incr moved
  }
}
utl::info FLW 12 "Moved $moved signal ports to Metal5."
remove_io_rows

# Check that no supply pad abuts another pad
# The kit's supply pads break its rules where they touch a neighbour, so every
# one of them needs an I/O filler on both sides.
set pad_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    lappend pad_boxes [list $inst [$inst getBBox]]
  }
}
foreach first $pad_boxes {
  lassign $first inst box
  if {[[$inst getMaster] getType] ne "PAD_POWER"} {
    continue
  }
  foreach second $pad_boxes {
    lassign $second other other_box
    if {$other eq $inst} {
      continue
    }
    set touch_x [expr {[$box xMax] >= [$other_box xMin] && [$other_box xMax] >= [$box xMin]}]
    set touch_y [expr {[$box yMax] >= [$other_box yMin] && [$other_box yMax] >= [$box yMin]}]
    if {$touch_x && $touch_y} {
      utl::error FLW 5 "Supply pad [$inst getName] abuts [$other getName]."
    }
  }
}
utl::info FLW 6 "Placed [llength $pad_boxes] pads, no supply pad abuts another."

# Place the macros
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {0.48 * $dbu}]
set row_height [expr {3.78 * $dbu}]
foreach {label path x y orient} $macro_table {
  set inst [find_macro $path]
  if {$inst eq "NULL"} {
    utl::error FLW 7 "Macro $label ($path) is not in the netlist."
  }
  set x_dbu [expr {[$core xMin] + round($x * $dbu / $site_width) * $site_width}]
  set y_dbu [expr {[$core yMin] + round($y * $dbu / $row_height) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {int($x_dbu)}] [expr {int($y_dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 8 [format "%-6s %-40s %8.2f %8.2f %s" $label [$inst getName] \
    [expr {($x_dbu - [$core xMin]) / double($dbu)}] [expr {($y_dbu - [$core yMin]) / double($dbu)}] $orient]
}

# Remove rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reserve the routing channels
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach pair $routing_channels {
  lassign $pair left_label right_label
  set left [find_macro [lindex $macro_table [expr {[lsearch -exact $macro_table $left_label] + 1}]]]
  set right [find_macro [lindex $macro_table [expr {[lsearch -exact $macro_table $right_label] + 1}]]]
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set x0 [expr {[$left_box xMax] + $halo_dbu}]
  set x1 [expr {[$right_box xMin] - $halo_dbu}]
  set y0 [expr {min([$left_box yMin], [$right_box yMin]) - $halo_dbu}]
  set y1 [expr {max([$left_box yMax], [$right_box yMax]) + $halo_dbu}]
  if {$x1 <= $x0} {
    utl::error FLW 11 "No channel between $left_label and $right_label."
  }
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  utl::info FLW 10 [format "Channel %s-%s kept for routing: %.1f x %.1f um" $left_label $right_label \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}

# Keep cells back from the template SRAMs' pin edges
# Each template SRAM brings about 290 nets out of its pin edge on Metal2. In
# route-26 the rows just past the halo of superlayer B's template SRAM 1 were
# the densest of the core (68%), and the global router detoured nets there
# once repair had added cells (168 um apart, routed at 157 fF). A soft
# blockage over the next 30 um keeps global placement out of those rows and
# leaves their tracks to the pin nets. Repair buffers may still go in.
set pin_band_dbu [expr {round(30.0 * $dbu)}]
foreach label {TPL_A0 TPL_A1 TPL_B0 TPL_B1} {
  set macro [find_macro [lindex $macro_table [expr {[lsearch -exact $macro_table $label] + 1}]]]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $halo_dbu}]
    set y0 [expr {$y1 - $pin_band_dbu}]
  } else {
    set y0 [expr {[$box yMax] + $halo_dbu}]
    set y1 [expr {$y0 + $pin_band_dbu}]
  }
  set x0 [expr {max([$core xMin], [$box xMin] - $halo_dbu)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo_dbu)}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  utl::info FLW 13 [format "Pin band of %s kept for routing: %.1f to %.1f um" $label \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

report_design_area
write_db $::env(PNR_DIR)/floorplan.odb
