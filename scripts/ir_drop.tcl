# Static IR drop at the typical corner

set database $::env(IR_DROP_DB)
set out_dir $::env(IR_DROP_DIR)
set stage $::env(IR_DROP_STAGE)
if {$stage ni {power grid}} {
  puts "ir_drop: unknown stage $stage"
  puts "ir_drop: failed"
  exit 1
}
file mkdir $out_dir
puts "ir_drop: $stage stage on $database"
read_db $database
set block [ord::get_db_block]

if {$stage eq "power"} {
  set mode $::env(IR_DROP_MODE)

  # Load the typical views
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
  }

  # Refuse a database without its clock tree
  # Ideal clocks would leave the tree and its slews out of the power. The
  # clock tree step names its buffers clkbuf_*.
  if {[llength [get_cells -quiet clkbuf_*]] == 0} {
    puts "ir_drop: no clock tree in $database"
    puts "ir_drop: failed"
    exit 1
  }

  # Read the mode's constraints with the tree built
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement

  # Choose the activity of the mode
  # No simulation of the final netlist exists, so functional full load gives
  # every register and input random data in every cycle (activity 0.5), more
  # than any crossing loads on average. Shift toggles every flip-flop in every
  # cycle. The wrappers leave A_MEN live in test mode, so every SRAM makes one
  # access per cycle in both modes, a read in func, more than a crossing asks
  # of any bank, and a write in shift, the costlier access.
  switch $mode {
    func {
      set rate 0.5
      set access {A_MEN 1.0 A_REN 1.0 A_WEN 0.0}
    }
    shift {
      set rate 1.0
      set access {A_MEN 1.0 A_REN 0.0 A_WEN 1.0}
    }
  }
  set period 1e30
  foreach clock [all_clocks] {
    set period [expr {min($period, [get_property $clock period])}]
  }
  puts "ir_drop: $mode at [format %.3f $period] ns, registers and inputs at $rate toggles per cycle"

  # Set registers, inputs and SRAM ports
  # -activity counts per cycle of the fastest clock, so the registers of each
  # clock get the rate as a density per ns of their own period.
  set_power_activity -input -activity $rate
  foreach clock [all_clocks] {
    set registers [all_registers -clock $clock -output_pins]
    if {[llength $registers] > 0} {
      set_power_activity -pins $registers -density [expr {$rate / [get_property $clock period]}] -duty 0.5
    }
  }
  set macros [get_cells -hierarchical *u_macro]
  foreach {port duty} [concat $access {A_BIST_MEN 0.0 A_BIST_REN 0.0 A_BIST_WEN 0.0}] {
    set_power_activity -pins [get_pins -of_objects $macros -filter "name==$port"] -activity 0.0 -duty $duty
  }

  # Cap every net at one toggle per cycle
  # The propagation adds up input densities through XOR and mux trees and
  # leaves many nets above one toggle per cycle, which a net without glitches
  # cannot reach. Capping only lowers the densities further down, so one pass
  # is enough. Setting an activity clears the propagated ones, so every pin is
  # read before any is set.
  set capped {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "propagated" && $density * $period * 1e-9 > 1.0} {
      lappend capped $pin $duty
    }
  }
  foreach {pin duty} $capped {
    set_power_activity -pins $pin -activity 1.0 -duty $duty
  }
  puts "ir_drop: [expr {[llength $capped] / 2}] nets capped at one toggle per cycle"
  report_power

  # Write the power of every cell and SRAM
  # The pads draw from their own ring and IO supply, not through the core
  # grid, so they are left out.
  set scene [sta::cmd_scene]
  set totals [dict create CORE 0.0 BLOCK 0.0]
  set out [open $out_dir/power_$mode.txt w]
  puts $out "# $mode power per instance in W, typical corner, from [file tail $database]"
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    set type [[$db_inst getMaster] getType]
    if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set class CORE
    } elseif {$type eq "BLOCK"} {
      set class BLOCK
    } else {
      continue
    }
    set power [lindex [sta::instance_power $inst $scene] 3]
    dict set totals $class [expr {[dict get $totals $class] + $power}]
    puts $out "$class $power $name"
  }
  close $out
  puts [format "ir_drop: %s power %.1f mW in cells, %.1f mW in SRAMs" $mode \
    [expr {1e3 * [dict get $totals CORE]}] [expr {1e3 * [dict get $totals BLOCK]}]]
  exit 0
}

# Read both scenarios
# Lines that do not parse stop the check.
set powers [dict create]
foreach mode {func shift} {
  if {![file readable $out_dir/power_$mode.txt]} {
    puts "ir_drop: no power_$mode.txt in $out_dir, so the $mode scenario did not run"
    puts "ir_drop: failed"
    exit 1
  }
  set totals [dict create CORE 0.0 BLOCK 0.0]
  set table [dict create]
  set file [open $out_dir/power_$mode.txt]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {![regexp {^(CORE|BLOCK) (\S+) (\S+)$} $line -> class power name] || ![string is double -strict $power]} {
      puts "ir_drop: cannot read '$line' in power_$mode.txt"
      puts "ir_drop: failed"
      exit 1
    }
    dict set table $name $power
    dict set totals $class [expr {[dict get $totals $class] + $power}]
  }
  close $file
  if {[dict size $table] == 0} {
    puts "ir_drop: power_$mode.txt lists no instances"
    puts "ir_drop: failed"
    exit 1
  }
  dict set powers $mode table $table
  dict set powers $mode cells [dict get $totals CORE]
  dict set powers $mode srams [dict get $totals BLOCK]
  dict set powers $mode total [expr {[dict get $totals CORE] + [dict get $totals BLOCK]}]
}

# Scale both maps to the higher total with its margin
# Each scenario keeps its own spread of power over the die, and both are
# solved at the same total, so a map that puts more of the current on a few
# rails is not hidden behind a higher but flatter one.
set margin 1.25
set bound func
if {[dict get $powers shift total] > [dict get $powers func total]} {
  set bound shift
}
set load [expr {$margin * [dict get $powers $bound total]}]
puts ""
puts [format "%-8s %12s %12s %12s %12s" Scenario "Cells (mW)" "SRAMs (mW)" "Total (mW)" "Solved (mW)"]
foreach mode {func shift} {
  puts [format "%-8s %12.1f %12.1f %12.1f %12.1f" $mode \
    [expr {1e3 * [dict get $powers $mode cells]}] [expr {1e3 * [dict get $powers $mode srams]}] \
    [expr {1e3 * [dict get $powers $mode total]}] [expr {1e3 * $load}]]
}
puts "Higher total: $bound, solved at $margin times it in both scenarios"
puts ""

# Connect the supply pins of late cells
# Clock tree and repair cells reach the rails by abutment, but their supply
# pins stay off the nets until finish, and the solver loads only instances on
# the net. The database on disk is left as it is.
global_connect

# Check that both maps name the same instances
# The shift map must replace every power that the func map set.
foreach mode {func shift} {
  dict for {name power} [dict get $powers $mode table] {
    if {[$block findInst $name] eq "NULL"} {
      puts "ir_drop: $name of power_$mode.txt is not in $database"
      puts "ir_drop: failed"
      exit 1
    }
  }
}
set names [lsort [dict keys [dict get $powers func table]]]
if {$names ne [lsort [dict keys [dict get $powers shift table]]]} {
  puts "ir_drop: power_func.txt and power_shift.txt list other instances"
  puts "ir_drop: failed"
  exit 1
}

# Set the limit at 2 % of the supply
set supply 1.2
set limit [expr {0.02 * $supply}]

# Tighten the limit on request
# IR_DROP_LIMIT_MV can only lower the limit, so that the check can be seen to
# fail on a good grid.
if {[info exists ::env(IR_DROP_LIMIT_MV)]} {
  set asked $::env(IR_DROP_LIMIT_MV)
  if {![string is double -strict $asked] || $asked <= 0} {
    puts "ir_drop: cannot read IR_DROP_LIMIT_MV '$asked'"
    puts "ir_drop: failed"
    exit 1
  }
  set limit [expr {min($limit, 1e-3 * $asked)}]
  puts [format "ir_drop: limit lowered to %.1f mV by IR_DROP_LIMIT_MV" [expr {1e3 * $limit}]]
}

# Place the sources on the supply pads
# Each rail is fed only at its core supply pads, on the pad's TopMetal2 pin
# nearest the core, where the grid's stub joins it. A VSS pad has TopMetal2
# only on its bond side. The pin is covered with squares as wide as the pin.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach {net master term voltage} [list VDD sg13g2_IOPadVdd vdd $supply VSS sg13g2_IOPadVss vss 0.0] {
  set pads 0
  set out [open $out_dir/$net.vsrc w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set pin {}
    foreach geometry [[$inst findITerm $term] getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "TopMetal2"} {
        continue
      }
      set distance [expr {hypot(([$rect xMin] + [$rect xMax]) / 2.0 - $core_x, ([$rect yMin] + [$rect yMax]) / 2.0 - $core_y)}]
      if {$pin eq "" || $distance < [lindex $pin 0]} {
        set pin [list $distance [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    if {$pin eq ""} {
      puts "ir_drop: [$inst getName] has no TopMetal2 pin on $term"
      puts "ir_drop: failed"
      exit 1
    }
    lassign $pin distance x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set size [expr {min($width, $height)}]
    set count [expr {max(1, int(max($width, $height) / $size))}]
    for {set i 0} {$i < $count} {incr i} {
      if {$width >= $height} {
        set x [expr {$x0 + ($i + 0.5) * $width / $count}]
        set y [expr {($y0 + $y1) / 2.0}]
      } else {
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {$y0 + ($i + 0.5) * $height / $count}]
      }
      puts $out [format "%.3f,%.3f,%.3f,%.2f" [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$size / $dbu}] $voltage]
    }
    incr pads
  }
  close $out
  if {$pads == 0} {
    puts "ir_drop: no $master pads, so $net has no source"
    puts "ir_drop: failed"
    exit 1
  }
  puts "ir_drop: $net fed at $pads pads"
}

# Solve each rail in each scenario
# The Liberty files stay unread in this session. The solver adds the STA power
# of an instance to any power set here, so with them it would count it twice.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set results [dict create]
foreach mode {func shift} {
  set scale [expr {$load / [dict get $powers $mode total]}]
  puts [format "ir_drop: loading the %s map, scaled by %.3f" $mode $scale]
  dict for {name power} [dict get $powers $mode table] {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
  }

  foreach net {VDD VSS} {
    puts "ir_drop: solving $net in $mode"
    set prefix $out_dir/${mode}_$net
    utl::teeStringBegin
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file ${prefix}_voltage.csv \
      -error_file ${prefix}_errors.rpt
    set report [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop: *([-+0-9.eE]+) V} $report -> drop] || ![regexp {Total power *: *([-+0-9.eE]+) W} $report -> loaded]} {
      puts "ir_drop: no worst drop or total power in the $net report of $mode"
      puts "ir_drop: failed"
      exit 1
    }

    # Check that the solver took the whole load
    # The report prints three digits, so it is compared to within 1 %.
    if {abs($loaded - $load) > 0.01 * $load} {
      puts [format "ir_drop: the solver loaded %.1f mW on %s in %s of %.1f mW" [expr {1e3 * $loaded}] $net $mode [expr {1e3 * $load}]]
      puts "ir_drop: failed"
      exit 1
    }
    dict set results $mode $net $drop

    # List the worst cell pins
    set nodes {}
    set file [open ${prefix}_voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
      lassign [split $line ,] inst pin layer x y voltage
      lappend nodes [list [expr {$net eq "VDD" ? $supply - $voltage : $voltage}] $inst $x $y]
    }
    close $file
    set out [open ${prefix}_worst.txt w]
    puts $out [format "%-60s %10s %10s %10s" Instance "X (um)" "Y (um)" "Drop (mV)"]
    foreach node [lrange [lsort -real -decreasing -index 0 $nodes] 0 19] {
      lassign $node node_drop inst x y
      puts $out [format "%-60s %10.1f %10.1f %10.2f" $inst $x $y [expr {1e3 * $node_drop}]]
    }
    close $out
  }
}

# Judge each rail in each scenario
# A scenario or rail without a figure fails, as one over the limit does.
puts ""
puts [format "%-8s %-6s %10s %10s %12s %8s" Scenario Rail "Drop (mV)" "Drop (%)" "Limit (mV)" Result]
set failed 0
foreach mode {func shift} {
  foreach net {VDD VSS} {
    if {![dict exists $results $mode $net]} {
      puts [format "%-8s %-6s %10s %10s %12.1f %8s" $mode $net - - [expr {1e3 * $limit}] missing]
      set failed 1
      continue
    }
    set drop [dict get $results $mode $net]
    set result pass
    if {$drop >= $limit} {
      set result fail
      set failed 1
    }
    puts [format "%-8s %-6s %10.1f %10.2f %12.1f %8s" $mode $net [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] \
      [expr {1e3 * $limit}] $result]
  }
}
puts "Worst cell pins are in $out_dir/MODE_NET_worst.txt"
if {$failed} {
  puts "ir_drop: failed"
  exit 1
}
puts "ir_drop: passed"
