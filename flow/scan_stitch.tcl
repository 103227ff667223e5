# Scan chain stitching

read_db $::env(PNR_DIR)/place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set chain_count 8
set scan_ins {hit_a[0] hit_a[1] hit_a[2] hit_a[3] hit_b[0] hit_b[1] hit_b[2] hit_b[3]}
set scan_outs {trk_out[0] trk_out[1] trk_out[2] trk_out[3] trk_out[4] trk_out[5] trk_out[6] trk_out[7]}
set scan_out_buffer u_core/u_track/u_scan_out_%d

proc find_inst {path} {
  set block [ord::get_db_block]
  foreach name [list $path [string map {/ .} $path] [string map {/ \\/} $path]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 40 "No instance $path."
}

proc pad_core_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
      return [[$pad findITerm p2c] getNet]
    }
  }
  utl::error FLW 41 "No pad behind $port."
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Trace a clock pin back to its pad
# Returns the port, whether the clock arrives inverted, and the nearest
# clock gate. Buffers and inverters are passed through.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gate ""
  set inverted 0
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted $gate]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isPad]} {
      foreach pad_iterm [$inst getITerms] {
        if {[[$pad_iterm getMTerm] getName] eq "pad"} {
          return [list [[lindex [[$pad_iterm getNet] getBTerms] 0] getName] $inverted $gate]
        }
      }
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      if {[string match *inv* [$master getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list "logic:[$inst getName]" $inverted $gate]
    }
  }
  return [list [$net getName] $inverted $gate]
}

set core [$block getCoreArea]
source [file join [file dirname [info script]] macro_rows.tcl]

# Split a group of clock pins at a macro row or in half
# A group is cut at any macro row that lies across it, then halved along its
# longer side while it spans more than split_span and holds enough pins.
set split_span [expr {round(300.0 * $dbu)}]
set split_count 8
proc pin_xy {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  return [$inst getLocation]
}
proc split_group {members} {
  global strips split_span split_count
  set xs {}
  set ys {}
  foreach iterm $members {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach strip $strips {
    lassign $strip cut spans
    if {$cut <= $y0 || $cut >= $y1} {
      continue
    }
    set covered 0
    foreach span $spans {
      incr covered [expr {max(0, min($x1, [lindex $span 1]) - max($x0, [lindex $span 0]))}]
    }
    if {$covered > 0.5 * ($x1 - $x0)} {
      set below {}
      set above {}
      foreach iterm $members y $ys {
        if {$y < $cut} {
          lappend below $iterm
        } else {
          lappend above $iterm
        }
      }
      return [concat [split_group $below] [split_group $above]]
    }
  }
  if {($x1 - $x0) + ($y1 - $y0) <= $split_span || [llength $members] < $split_count} {
    return [list $members]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted {}
  foreach iterm $members x $xs y $ys {
    lappend sorted [list [expr {$axis == 0 ? $x : $y}] $iterm]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set half [expr {[llength $sorted] / 2}]
  set first {}
  set second {}
  foreach item [lrange $sorted 0 [expr {$half - 1}]] {
    lappend first [lindex $item 1]
  }
  foreach item [lrange $sorted $half end] {
    lappend second [lindex $item 1]
  }
  return [concat [split_group $first] [split_group $second]]
}

# Clone clock gates over spread registers
# A gate whose registers lie on both sides of a macro row, or far apart, gets
# a copy for each local group, placed at the group's centre with the same
# enable and test enable. In run route-12e the entry gates of bank A's tiles
# 3 to 6 each held about 16 registers split by the template row, and their
# trees ended 1 ns later than the median. Cloning comes before the chains are
# cut, so that each copy counts as a clock branch of its own.
set clones 0
set cloned_gates 0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set gated_net [$gated getNet]
  set members {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend members $iterm
    }
  }
  if {[llength $members] == 0} {
    continue
  }
  set groups [split_group $members]
  if {[llength $groups] < 2} {
    continue
  }
  incr cloned_gates
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [pin_xy $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
    } else {
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$index"]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial]} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation [expr {int($x)}] [expr {int($y)}]
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
}
utl::info FLW 46 "Cloned $cloned_gates clock gates into $clones copies."

# Place each synchroniser's second stage beside its first
# The pair is stitched without a latch between the two stages, so both must
# sit on one clock branch. Global placement left the pairs of the BIST
# request synchronisers on both sides of the core's east-west centre. The
# second stage goes one cell further from the centre lines than the first,
# on the same row, and detailed placement legalizes it there.
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![regexp {^(.*)stage_1\$} [$inst getName] -> prefix]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "D" || [string first $prefix [$load getName]] != 0 || [$load isFixed]} {
      continue
    }
    if {$x < $center_x} {
      set load_x [expr {$x - [[$load getMaster] getWidth]}]
    } else {
      set load_x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    $load setLocation $load_x $y
    incr moved
  }
}
utl::info FLW 45 "Placed $moved synchroniser second stages beside their first."

# Legalize before the quadrants are read
# Global placement leaves cells in the macro rows and their halos, and
# legalization can move one across the row that splits north from south. In
# route-22's first placement a register of arbiter B was stitched as north
# and placed 50 um into the south.
detailed_placement -max_displacement {1000 400}

# Collect the scan cells
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set cells {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [clock_source [$inst findITerm CLK]] root inverted gate
  set quadrant [expr {($x < $center_x ? "W" : "E")}]
  set quadrant [expr {($y < $split_y ? "S" : "N")}]$quadrant
  set clock [[[$inst findITerm CLK] getNet] getName]
  dict set cells $inst [dict create x $x y $y root $root inverted $inverted gate $gate clock $clock quadrant $quadrant]
}

# Key each cell by its clock branch
# Consecutive cells with different keys get a lockup latch. The tree is built
# from the core centre, so each quadrant is a top branch of its own.
proc branch_key {cells inst} {
  set cell [dict get $cells $inst]
  return [list [dict get $cell root] [dict get $cell inverted] [dict get $cell gate] [dict get $cell clock] [dict get $cell quadrant]]
}

# Order the core clock cells along the floorplan
# The path runs up the west half, across the north and down the east half, in
# 100 um bands with alternating direction. Each quadrant's cells are grouped
# by branch key and the branches follow the path by their centroids, so that
# a chain leaves each branch once and one lockup latch closes it.
proc centroid {cells insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    set sx [expr {$sx + [dict get $cells $inst x]}]
    set sy [expr {$sy + [dict get $cells $inst y]}]
  }
  set count [expr {max(1, [llength $insts])}]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}
proc distance {cells inst x y} {
  return [expr {abs([dict get $cells $inst x] - $x) + abs([dict get $cells $inst y] - $y)}]
}

set band [expr {100 * $dbu}]
set quadrant_rank {SW 0 NW 1 NE 2 SE 3}
proc path_position {quadrant x y} {
  global band quadrant_rank core
  if {[string index $quadrant 1] eq "W"} {
    set row [expr {($y - [$core yMin]) / $band}]
  } else {
    set row [expr {([$core yMax] - $y) / $band}]
  }
  set along [expr {$row % 2 ? -$x : $x}]
  return [list [dict get $quadrant_rank $quadrant] $row $along]
}

set tck_cells {}
set branches [dict create]
dict for {inst cell} $cells {
  if {[dict get $cell root] eq "tck"} {
    lappend tck_cells $inst
  } else {
    dict lappend branches [branch_key $cells $inst] $inst
  }
}
set branch_order {}
dict for {key members} $branches {
  lassign [centroid $cells $members] x y
  lappend branch_order [list $key {*}[path_position [lindex $key end] $x $y] $x $y]
}
set branch_order [lsort -integer -index 3 $branch_order]
set branch_order [lsort -integer -index 2 $branch_order]
set branch_order [lsort -integer -index 1 $branch_order]

# Sweep one branch in bands
# Bands of the given height run along one axis, in alternating direction,
# from the chosen corner of the branch's box.
proc sweep {cells members axis height flip_across flip_along} {
  set across_min ""
  set across_max ""
  foreach inst $members {
    set across [dict get $cells $inst [expr {$axis ? "x" : "y"}]]
    if {$across_min eq "" || $across < $across_min} {
      set across_min $across
    }
    if {$across_max eq "" || $across > $across_max} {
      set across_max $across
    }
  }
  set keyed {}
  foreach inst $members {
    set along [dict get $cells $inst [expr {$axis ? "y" : "x"}]]
    set across [dict get $cells $inst [expr {$axis ? "x" : "y"}]]
    set row [expr {($flip_across ? $across_max - $across : $across - $across_min) / $height}]
    lappend keyed [list $inst $row [expr {($row + $flip_along) % 2 ? -$along : $along}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order {}
  foreach item $keyed {
    lappend order [lindex $item 0]
  }
  return $order
}

# Untangle a branch's path
# A sweep leaves long steps at the ends of its bands and across gaps between
# the cells. Windowed 2-opt reverses every stretch of up to 60 cells that
# shortens the path, with the point before the branch and the point after it
# held in place.
proc untangle {cells order from_x from_y to_x to_y} {
  set xs [list $from_x]
  set ys [list $from_y]
  foreach inst $order {
    lappend xs [dict get $cells $inst x]
    lappend ys [dict get $cells $inst y]
  }
  lappend xs $to_x
  lappend ys $to_y
  set path [list "" {*}$order ""]
  set count [llength $order]
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    for {set first 1} {$first < $count} {incr first} {
      set before_x [lindex $xs [expr {$first - 1}]]
      set before_y [lindex $ys [expr {$first - 1}]]
      set first_x [lindex $xs $first]
      set first_y [lindex $ys $first]
      set end [expr {min($count, $first + 60)}]
      for {set last [expr {$first + 1}]} {$last <= $end} {incr last} {
        set last_x [lindex $xs $last]
        set last_y [lindex $ys $last]
        set after_x [lindex $xs [expr {$last + 1}]]
        set after_y [lindex $ys [expr {$last + 1}]]
        set old [expr {abs($before_x - $first_x) + abs($before_y - $first_y) + abs($last_x - $after_x) + abs($last_y - $after_y)}]
        set new [expr {abs($before_x - $last_x) + abs($before_y - $last_y) + abs($first_x - $after_x) + abs($first_y - $after_y)}]
        if {$new < $old} {
          set xs [lreplace $xs $first $last {*}[lreverse [lrange $xs $first $last]]]
          set ys [lreplace $ys $first $last {*}[lreverse [lrange $ys $first $last]]]
          set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
          set first_x $last_x
          set first_y $last_y
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return [lrange $path 1 end-1]
}

# Pick each branch's sweep
# Band heights of one to 32 rows, both axes and all four starting corners are
# tried. The sweep with the shortest path from the last cell of the branch
# before, through its own cells, to the centroid of the branch after wins.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sweep_heights {1 2 3 4 6 8 12 16 24 32}
set sequence {}
set last_x [$core xMin]
set last_y [$core yMin]
for {set index 0} {$index < [llength $branch_order]} {incr index} {
  set members [dict get $branches [lindex $branch_order $index 0]]
  if {$index + 1 < [llength $branch_order]} {
    lassign [lrange [lindex $branch_order [expr {$index + 1}]] 4 5] next_x next_y
  } else {
    set next_x [$core xMax]
    set next_y [$core yMin]
  }
  set best ""
  set best_cost -1
  foreach axis {0 1} {
    foreach rows $sweep_heights {
      foreach flip_across {0 1} {
        foreach flip_along {0 1} {
          set order [sweep $cells $members $axis [expr {$rows * $row_height}] $flip_across $flip_along]
          set cost [distance $cells [lindex $order 0] $last_x $last_y]
          set previous [lindex $order 0]
          foreach inst [lrange $order 1 end] {
            set cost [expr {$cost + [distance $cells $inst [dict get $cells $previous x] [dict get $cells $previous y]]}]
            set previous $inst
          }
          set cost [expr {$cost + [distance $cells $previous $next_x $next_y]}]
          if {$best_cost < 0 || $cost < $best_cost} {
            set best $order
            set best_cost $cost
          }
        }
      }
    }
  }
  set best [untangle $cells $best $last_x $last_y $next_x $next_y]
  lappend sequence {*}$best
  set last_x [dict get $cells [lindex $best end] x]
  set last_y [dict get $cells [lindex $best end] y]
}
utl::info FLW 47 "Ordered [llength $sequence] core cells in [llength $branch_order] branches."

# Size the chains
set total [expr {[llength $sequence] + [llength $tck_cells]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# Turn a chunk so that it ends near its scan output
proc toward_output {cells chunk chain} {
  global scan_out_buffer
  set buffer [find_inst [format $scan_out_buffer $chain]]
  lassign [$buffer getLocation] target_x target_y
  if {[distance $cells [lindex $chunk 0] $target_x $target_y] < [distance $cells [lindex $chunk end] $target_x $target_y]} {
    return [lreverse $chunk]
  }
  return $chunk
}

# Pick the chain that starts in the TAP's clock domain
# The tck segment leads its chain, falling-edge cells first, so that every
# chain ends on a rising-edge core flop and the segment hands over to the
# core cells through one lockup latch. The chain whose start lies nearest
# the tck cells takes it. Each start is measured on the chunk that the chain
# would hold with the segment, because the shorter chunk can turn the other
# way.
lassign [centroid $cells $tck_cells] tck_x tck_y
set tck_chain 0
set best_distance -1
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {[lindex $lengths $chain] - [llength $tck_cells]}]
  set chunk [toward_output $cells [lrange $sequence $start [expr {$start + $size - 1}]] $chain]
  set gap [distance $cells [lindex $chunk 0] $tck_x $tck_y]
  if {$best_distance < 0 || $gap < $best_distance} {
    set best_distance $gap
    set tck_chain $chain
  }
  incr start [lindex $lengths $chain]
}

# Cut the path into chains
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [lindex $lengths $chain]
  if {$chain == $tck_chain} {
    set size [expr {$size - [llength $tck_cells]}]
  }
  set chunk [toward_output $cells [lrange $sequence $start [expr {$start + $size - 1}]] $chain]
  incr start $size

  # Lead with the tck segment, built by nearest neighbour back from the chunk
  if {$chain == $tck_chain} {
    set last [lindex $chunk 0]
    set segment {}
    foreach edge {0 1} {
      set left {}
      foreach inst $tck_cells {
        if {[dict get $cells $inst inverted] == $edge} {
          lappend left $inst
        }
      }
      while {[llength $left] > 0} {
        set best ""
        foreach inst $left {
          set gap [distance $cells $inst [dict get $cells $last x] [dict get $cells $last y]]
          if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $inst $gap]
          }
        }
        set last [lindex $best 0]
        set segment [linsert $segment 0 $last]
        set left [lsearch -all -inline -not -exact $left $last]
      }
    }
    set chunk [concat $segment $chunk]
  }
  lappend chains $chunk
}

# Follow each synchroniser's first stage with its second
# A first stage may drive nothing but its second stage. A lockup latch or
# another chain cell after it would load a node that can be metastable, so
# the second stage moves next to it and no latch goes between the two.
set second_of [dict create]
dict for {inst cell} $cells {
  if {![regexp {^(.*)stage_1\$} [$inst getName] -> prefix]} {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $cells $load] \
        && [string first $prefix [$load getName]] == 0} {
      dict set second_of $inst $load
    }
  }
}
set seconds [dict values $second_of]
set paired {}
foreach chunk $chains {
  set kept {}
  foreach inst $chunk {
    if {[lsearch -exact $seconds $inst] >= 0} {
      continue
    }
    lappend kept $inst
    if {[dict exists $second_of $inst]} {
      lappend kept [dict get $second_of $inst]
    }
  }
  lappend paired $kept
}
set chains $paired
utl::info FLW 44 "Paired [dict size $second_of] synchroniser stages."

# Keep a synchroniser's first stage off the chain's end
# A cell whose data comes from a flop of another clock is a first stage.
proc captures_crossing {cells inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {![dict exists $cells $source]} {
    return 0
  }
  return [expr {[dict get $cells $source root] ne [dict get $cells $inst root]}]
}
set fixed {}
foreach chunk $chains {
  set position [expr {[llength $chunk] - 1}]
  while {$position > 0 && [captures_crossing $cells [lindex $chunk $position]]} {
    incr position -1
  }
  if {$position < [llength $chunk] - 1} {
    set chunk [concat [lrange $chunk 0 [expr {$position - 1}]] [lrange $chunk [expr {$position + 1}] end] [list [lindex $chunk $position]]]
  }
  lappend fixed $chunk
}
set chains $fixed

# Find a falling-edge to rising-edge step on one clock
# Such a step already holds half a period, and a latch there would open on
# the same edge at which the falling-edge cell launches.
proc half_cycle {cells previous inst} {
  set from [dict get $cells $previous]
  set to [dict get $cells $inst]
  return [expr {[dict get $from root] eq [dict get $to root] && [dict get $from inverted] && ![dict get $to inverted]}]
}

# Stitch the chains
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set description [open $::env(PNR_DIR)/chains.txt w]
puts $description "# Scan chains in shift order, from scan input to scan output."
puts $description "# Cell lines give the position, instance, clock port and top branch (core quadrant)."
puts $description "# A lockup line is a sg13g2_dllrq_1 on the clock of the cell before it."
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chunk [lindex $chains $chain]
  set previous_net [pad_core_net [lindex $scan_ins $chain]]
  set previous ""
  set lockups 0
  set wire 0
  set lines {}
  set position 0
  foreach inst $chunk {
    set scan_in [$inst findITerm SCD]
    set synchroniser [expr {[dict exists $second_of $previous] && [dict get $second_of $previous] eq $inst}]
    if {$previous ne "" && [branch_key $cells $previous] ne [branch_key $cells $inst] && ![half_cycle $cells $previous $inst] && !$synchroniser} {

      # Insert a lockup latch on the launching cell's clock
      set name [format "scan_lockup_%d_%d" $chain $lockups]
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      # Start the latch on its launching cell, a legal spot for the placer
      set x [dict get $cells $previous x]
      set y [dict get $cells $previous y]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
      lappend lines [format "  lockup %s %s" $name [lindex [branch_key $cells $previous] 0]]
    }
    $scan_in disconnect
    $scan_in connect $previous_net
    if {$previous ne ""} {
      set wire [expr {$wire + [distance $cells $inst [dict get $cells $previous x] [dict get $cells $previous y]]}]
    }
    set previous $inst
    set previous_net [[$inst findITerm Q] getNet]
    incr position
    set cell [dict get $cells $inst]
    lappend lines [format "  %5d %s %s %s%s" $position [string map {\\ ""} [$inst getName]] [dict get $cell root] \
      [dict get $cell quadrant] [expr {[dict get $cell inverted] ? " falling" : ""}]]
  }

  # Finish at the placeholder buffer behind the scan output
  set buffer_input [[find_inst [format $scan_out_buffer $chain]] findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $description [format "chain %d scan_in %s scan_out %s cells %d lockups %d" $chain \
    [lindex $scan_ins $chain] [lindex $scan_outs $chain] [llength $chunk] $lockups]
  puts $description [join $lines "\n"]
  puts $description "end"
  utl::info FLW 42 [format "chain %d: %s -> %s, %5d cells, %3d lockups, %6.0f um between cells" $chain \
    [lindex $scan_ins $chain] [lindex $scan_outs $chain] [llength $chunk] $lockups [expr {$wire / double($dbu)}]]
  incr lockup_total $lockups
}
close $description
utl::info FLW 43 "Stitched [dict size $cells] cells into $chain_count chains with $lockup_total lockup latches, tck segment on chain $tck_chain."

global_connect
write_db $::env(PNR_DIR)/stitch.odb
