# Useful skew and resize fitting for the ECO stage

# Delay the clocks of capture registers that miss setup
# A register whose D input is short of setup, but whose own outgoing paths
# and functional hold checks have room, takes a buffer or delay cell in
# front of its clock pin alone. The cell is the smallest of the ladder whose
# slow-corner delay covers the miss, and no larger than the room allows: the
# capture edge moves by the cell's delay times the early derate, the
# register's launch by its delay times the late derate, and the hold checks
# at D and the reset pin lose its fast-corner delay times the late derate.
# The register's insertion also stays under a cap: the specification's
# skew limit above the earliest register and its insertion limit, each less
# a guard for the wire to the cell once it is legalized and routed, 40 ps.
# Route-35 had no cap, and three registers behind sg13g2_dlygate4sd3_1 and
# 50 um of wire reached 3.597 ns, a skew of 0.792 ns. Each pick is timed
# again in place, stepped down while a check falls under the margin and up
# while setup is short. Where the largest single cell that fits leaves
# setup short, an sg13g2_buf_1 in front of it adds about 0.1 ns. The scan
# input is held by the chain's previous register, about 0.2 ns at the fast
# corner, with 7 ns of setup to spare in shift and capture, so it takes a
# delay cell of its own where the clock cell leaves it short. Returns the
# number of registers delayed.
proc skew_capture_clocks {margin skew_limit insertion_limit guard} {
  set block [ord::get_db_block]
  # Delay into one pin at the slow and fast corners, from the Liberty tables
  set ladder {
    sg13g2_buf_1 0.13 0.07
    sg13g2_dlygate4sd1_1 0.24 0.11
    sg13g2_dlygate4sd2_1 0.32 0.16
    sg13g2_dlygate4sd3_1 0.60 0.29
  }
  set early 0.95
  set late 1.05

  # Collect the failing endpoints before any edit
  # The odb name escapes the brackets that the timer's name shows, so the
  # instance is found through the pin object.
  set misses {}
  set pins {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    set name [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
      dict set misses $name $slack
      dict set pins $name [$path pin]
    }
  }

  # Cap the insertion
  # The SRAMs' clock pins are left out, as in the clock report's skew: they
  # run about 0.3 ns ahead of the registers by design.
  set earliest 1e30
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set insertion [clock_insertion $pin]
    if {$insertion ne ""} {
      set earliest [expr {min($earliest, $insertion)}]
    }
  }
  set cap [expr {min($earliest + $skew_limit, $insertion_limit) - $guard}]
  utl::info FLW 115 [format "Clock insertion cap %.3f ns, the earliest register at %.3f ns." $cap $earliest]

  set skewed 0
  set scan_pads 0
  set done {}
  dict for {name slack} $misses {
    set iterm [sta::sta_to_db_pin [dict get $pins $name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set clock_iterm [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $clock_iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D" || [$inst getName] in $done} {
      continue
    }
    lappend done [$inst getName]
    set clock_pin [get_pins [$clock_iterm getName]]
    set data_pin [get_pins [$iterm getName]]

    # Room on every side
    lassign [register_room $inst] outgoing hold scan_hold
    set insertion [clock_insertion $clock_pin]
    set need [expr {($margin - $slack) / $early}]
    set pick ""
    foreach {cell slow fast} $ladder {
      if {$slow * $late > $outgoing - $margin || $fast * $late > $hold - $margin || $slow * $late > $cap - $insertion} {
        break
      }
      set pick $cell
      if {$slow >= $need} {
        break
      }
    }
    if {$pick eq ""} {
      utl::warn FLW 109 [format "Register %s misses setup by %.3f ns with %.3f ns out, %.3f ns of hold and %.3f ns of insertion, clock not delayed." \
        [$inst getName] $slack $outgoing $hold $insertion]
      continue
    }

    # Insert beside the clock pin
    # The cell is found as the clock pin's new driver, since insert_buffer
    # may add a number to the names that it is given.
    insert_buffer -buffer_cell $pick -load_pins $clock_pin -location [pin_location $clock_iterm] \
      -buffer_name clk_skew_$skewed -net_name clk_skew_net_$skewed
    set cell [[[$clock_iterm getNet] getFirstOutput] getInst]
    incr skewed

    # Step down while a check falls under the margin
    while {![register_fits $inst $clock_pin $margin $cap]} {
      set index [lsearch -exact $ladder [[$cell getMaster] getName]]
      if {$index == 0} {
        utl::warn FLW 110 [format "Register %s keeps %s over a margin." [$inst getName] [[$cell getMaster] getName]]
        break
      }
      $cell swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index - 3}]]]
    }

    # Step up while setup is short and the room allows
    # The ladder's delays are for a 100 ps edge, and a sharp clock edge into
    # one pin gives about a quarter less.
    while {[data_setup $data_pin] < $margin} {
      set index [lsearch -exact $ladder [[$cell getMaster] getName]]
      if {$index == [llength $ladder] - 3} {
        break
      }
      $cell swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 3}]]]
      if {![register_fits $inst $clock_pin $margin $cap]} {
        $cell swapMaster [[ord::get_db] findMaster [lindex $ladder $index]]
        break
      }
    }

    # Add a buffer in front where setup is still short and the room allows
    # A cell that then breaks a check steps down. The resizer keeps its own
    # list of the buffers that it inserted, so none is taken out again.
    set cells [[$cell getMaster] getName]
    lassign [register_room $inst] outgoing hold scan_hold
    set front_slow [expr {$late * [lindex $ladder 1]}]
    set front_fast [expr {$late * [lindex $ladder 2]}]
    if {[data_setup $data_pin] < $margin && $outgoing - $front_slow >= $margin && $hold - $front_fast >= $margin
        && [clock_insertion $clock_pin] + $front_slow <= $cap} {
      set input_iterm [$cell findITerm A]
      insert_buffer -buffer_cell [lindex $ladder 0] -load_pins [get_pins [$input_iterm getName]] \
        -location [pin_location $clock_iterm] -buffer_name clk_skew_$skewed -net_name clk_skew_net_$skewed
      while {![register_fits $inst $clock_pin $margin $cap]} {
        set index [lsearch -exact $ladder [[$cell getMaster] getName]]
        if {$index == 0} {
          utl::warn FLW 110 [format "Register %s keeps two buffers over a margin." [$inst getName]]
          break
        }
        $cell swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index - 3}]]]
      }
      set cells "sg13g2_buf_1 and [[$cell getMaster] getName]"
    }

    # Pad the scan input, stepping up until its hold is met
    lassign [register_room $inst] outgoing hold scan_hold
    set scan_iterm [$inst findITerm SCD]
    if {$scan_hold < $margin && $scan_iterm ne "NULL" && [$scan_iterm getNet] ne "NULL"} {
      insert_buffer -buffer_cell [lindex $ladder 3] -load_pins [get_pins [$scan_iterm getName]] \
        -location [pin_location $scan_iterm] -buffer_name scan_pad_$scan_pads -net_name scan_pad_net_$scan_pads
      set pad [[[$scan_iterm getNet] getFirstOutput] getInst]
      incr scan_pads
      while {1} {
        lassign [register_room $inst] outgoing hold scan_hold
        set index [lsearch -exact $ladder [[$pad getMaster] getName]]
        if {$scan_hold >= $margin || $index == [llength $ladder] - 3} {
          break
        }
        $pad swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 3}]]]
      }
      utl::info FLW 113 [format "Padded the scan input of %s with %s, hold %.3f ns." \
        [$inst getName] [[$pad getMaster] getName] $scan_hold]
    }

    lassign [register_room $inst] outgoing hold scan_hold
    utl::info FLW 108 [format "Delayed the clock of %s by %s: setup from %.3f to %.3f ns, %.3f ns out, %.3f ns of hold, insertion %.3f to %.3f ns." \
      [$inst getName] $cells $slack [data_setup $data_pin] $outgoing $hold $insertion [clock_insertion $clock_pin]]
  }
  utl::info FLW 114 "Padded $scan_pads scan inputs behind delayed clocks."
  return $skewed
}

# Worst setup slack at a pin
proc data_setup {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  return [sta::time_sta_ui [$path slack]]
}

# Whether a delayed register keeps every check and the insertion cap
proc register_fits {inst clock_pin margin cap} {
  lassign [register_room $inst] outgoing hold scan_hold
  return [expr {$outgoing >= $margin && $hold >= $margin && [clock_insertion $clock_pin] <= $cap}]
}

# Insertion of a clock pin from the source's rising edge
# A sink behind an inverter sees that edge as its falling one, so the
# earlier of the two arrivals is the insertion, as in the clock report. An
# unclocked pin gives an empty string.
proc clock_insertion {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] && ![string is double -strict $fall]} {
    return ""
  }
  if {![string is double -strict $rise]} {
    return $fall
  }
  if {![string is double -strict $fall]} {
    return $rise
  }
  return [expr {min($rise, $fall)}]
}

# Centre of a pin in microns
proc pin_location {iterm} {
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  return [list [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Worst outgoing setup slack and worst incoming hold slacks of a register
# Hold is taken in every scene, once over the functional inputs (data,
# enable and the reset's removal check) and once over the scan input.
proc register_room {inst} {
  set clock_pin [get_pins [[$inst findITerm CLK] getName]]
  set outgoing 1e30
  foreach path [find_timing_paths -from $clock_pin -path_delay max] {
    set outgoing [expr {min($outgoing, [sta::time_sta_ui [$path slack]])}]
  }
  set hold 1e30
  set scan_hold 1e30
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin_name eq "CLK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach path [find_timing_paths -to [get_pins [$iterm getName]] -path_delay min] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$pin_name eq "SCD"} {
        set scan_hold [expr {min($scan_hold, $slack)}]
      } else {
        set hold [expr {min($hold, $slack)}]
      }
    }
  }
  return [list $outgoing $hold $scan_hold]
}

# Keep only the resizes that fit near their place
# The legalizer puts a resized cell that no longer fits its gap in the
# nearest free one. In route-34's ECO 14 of 27 resizes moved over 10 um,
# the farthest 68.7 um, and a buffer on the worst path moved 35 um: the
# session's repaired +0.024 ns came out at -0.427 ns after the reroute. A
# resized cell that moves further than the limit gets its master and place
# back and is kept from the next round of the resizer. Returns the names
# of the cells taken back.
proc fit_resizes {before limit} {
  set block [ord::get_db_block]
  set orients [dict create]
  foreach inst [$block getInsts] {
    dict set orients [$inst getName] [$inst getOrient]
  }
  set taken_back {}
  for {set round 1} {$round <= 4} {incr round} {
    legalize_patch $before
    set count 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} {
        continue
      }
      lassign [dict get $before $name] place master
      if {[[$inst getMaster] getName] eq $master} {
        continue
      }
      lassign $place x y
      lassign [$inst getLocation] new_x new_y
      if {[$block dbuToMicrons [expr {abs($new_x - $x) + abs($new_y - $y)}]] <= $limit} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient [dict get $orients $name]
      $inst setLocation $x $y
      set_dont_touch [get_cells $name]
      lappend taken_back $name
      incr count
    }
    utl::info FLW 111 "Round $round took back $count resizes that moved over $limit um."
    if {$count == 0} {
      break
    }
  }
  if {$count > 0} {
    legalize_patch $before
  }
  return $taken_back
}
