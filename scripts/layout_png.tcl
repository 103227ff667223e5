# Layout picture shapes

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_SHAPES) w]

proc box_um {box} {
  global dbu
  return [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"

# Name the unit of every register and SRAM
# A unit is the instance below u_core, so u_core.u_bank_a.g_tile[3].x is in u_bank_a.
set unit [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {CORE CORE_ANTENNACELL BLOCK}} {
    continue
  }
  if {([$master isSequential] || $type eq "BLOCK") && [regexp {^u_core\.([^.]+)\.} [$inst getName] -> name]} {
    dict set unit [$inst getId] $name
  } elseif {$type ne "BLOCK"} {
    lappend logic $inst
  }
}
puts "layout_png: [dict size $unit] registers and SRAMs named by unit"

# Give the other cells the unit of most of their neighbours
# Each pass sees only the units of the pass before, so that the result does
# not depend on the order of the instances. Nets of more than 32 pins (reset,
# scan enable, test mode) are left out, because they would pull every cell
# on them into one unit.
for {set pass 1} {$pass <= 8} {incr pass} {
  set found {}
  set rest {}
  foreach inst $logic {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 32} {
        continue
      }
      foreach other $pins {
        set id [[$other getInst] getId]
        if {[dict exists $unit $id]} {
          dict incr votes [dict get $unit $id]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend rest $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    lappend found [$inst getId] $best
  }
  set unit [dict merge $unit $found]
  set logic $rest
  puts "layout_png: pass $pass named [expr {[llength $found] / 2}] cells, [llength $logic] left"
  if {[llength $found] == 0} {
    break
  }
}

# Write the cells, SRAMs and pads
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  set box [box_um [$inst getBBox]]
  set name [expr {[dict exists $unit [$inst getId]] ? [dict get $unit [$inst getId]] : "-"}]
  switch -glob $type {
    CORE - CORE_ANTENNACELL { puts $out "cell $name $box" }
    BLOCK { puts $out "macro $name $box" }
    COVER { puts $out "bondpad $box" }
    PAD* { puts $out "pad $box" }
  }
}

# Write the top metal straps of the grid
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        puts $out "strap [[$box getTechLayer] getName] [box_um $box]"
      }
    }
  }
}
close $out
puts "layout_png: wrote $::env(LAYOUT_SHAPES)"
