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
# 100 um bands with alternating direction. Within each 200 um tile of a band,
# cells of one branch key stay together, which bounds both the lockup count
# and the detours between cells.
set band [expr {100 * $dbu}]
set tile [expr {200 * $dbu}]
set quadrant_rank {SW 0 NW 1 NE 2 SE 3}
proc path_position {cells inst} {
  global band quadrant_rank center_x center_y core
  set cell [dict get $cells $inst]
  set x [dict get $cell x]
  set y [dict get $cell y]
  set quadrant [dict get $cell quadrant]
  if {[string index $quadrant 1] eq "W"} {
    set row [expr {($y - [$core yMin]) / $band}]
  } else {
    set row [expr {([$core yMax] - $y) / $band}]
  }
  set along [expr {$row % 2 ? -$x : $x}]
  return [list [dict get $quadrant_rank $quadrant] $row $along]
}

set tck_cells {}
set core_cells {}
dict for {inst cell} $cells {
  if {[dict get $cell root] eq "tck"} {
    lappend tck_cells $inst
  } else {
    lappend core_cells [list $inst {*}[path_position $cells $inst]]
  }
}
set core_cells [lsort -integer -index 3 $core_cells]
set core_cells [lsort -integer -index 2 $core_cells]
set core_cells [lsort -integer -index 1 $core_cells]
set groups [dict create]
set group_order {}
foreach entry $core_cells {
  lassign $entry inst quadrant row along
  set key [list $quadrant $row [expr {int(floor(double($along) / $tile))}] {*}[branch_key $cells $inst]]
  if {![dict exists $groups $key]} {
    lappend group_order $key
  }
  dict lappend groups $key $inst
}
set sequence {}
foreach key $group_order {
  lappend sequence {*}[dict get $groups $key]
}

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

# Pick the chain that starts in the TAP's clock domain
# The tck segment leads its chain, falling-edge cells first, so that every
# chain ends on a rising-edge core flop and the segment hands over to the
# core cells through one lockup latch. The chain whose start lies nearest
# the tck cells takes it.
lassign [centroid $cells $tck_cells] tck_x tck_y
set tck_chain 0
set best_distance -1
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chunk [toward_output $cells [lrange $sequence $start [expr {$start + [lindex $lengths $chain] - 1}]] $chain]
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
