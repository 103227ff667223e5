# Hand-off view readback

set step $::env(READ_STEP)
set views $::env(VIEW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

proc fail {message} {
  puts "read_views: $message"
  exit 1
}

# Return the path of a view, which must exist and hold something
proc view_file {name} {
  set path $::views/$name
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name is missing or empty"
  }
  return $path
}

# Load the kit's LEFs, and one corner's Liberty if a corner is given
proc read_kit {corner} {
  set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) {*}$::env(SRAM_LEFS)] {
    read_lef $lef
  }
  if {$corner eq ""} {
    return
  }
  lassign [dict get $libraries $corner] cell_view pad_view sram_view
  read_liberty $::env(PLATFORM_DIR)/lib/$cell_view.lib
  read_liberty $::kit/sg13g2_io/lib/$pad_view.lib
  foreach sram $::srams {
    read_liberty $::kit/sg13g2_sram/lib/${sram}_$sram_view.lib
  }
}

# Check that every linked cell with a function has a Liberty cell
# The kit has no Liberty for the pad fillers, the pad corners and the bond
# pads, so the link warns about each of them. That warning is suppressed and
# the same test is made here for every other master.
suppress_message ORD 2011
proc check_liberty {block} {
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] [$master getType]
  }
  set missing {}
  dict for {name type} $masters {
    if {$type ni {PAD_SPACER COVER} && [get_lib_cells -quiet $name] eq ""} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    fail "no Liberty cell for $missing"
  }
}

# Read a netlist and link the top
proc read_netlist {name} {
  read_verilog [view_file $name]
  link_design sandpiper
  set block [ord::get_db_block]
  set ports [llength [$block getBTerms]]
  set instances [llength [$block getInsts]]
  set nets [llength [$block getNets]]
  puts "read_views: $name: top sandpiper linked, $ports ports, $instances instances, $nets nets"
  return $block
}

# Abstract and timing models
# Every pin of the LEF must be a pin of each Liberty cell and the
# other way round, so a pin lost from either view fails here.
if {$step eq "abstract"} {
  read_lef $::env(TECH_LEF)
  read_lef [view_file sandpiper.lef]
  set master [[ord::get_db] findMaster sandpiper]
  if {$master eq "NULL"} {
    fail "sandpiper.lef has no macro sandpiper"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set lef_pins {}
  set power_pins 0
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
      fail "sandpiper.lef pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      incr power_pins
    }
    lappend lef_pins [$mterm getName]
  }
  set obstruction_layers {}
  foreach box [$master getObstructions] {
    dict incr obstruction_layers [[$box getTechLayer] getName]
  }
  puts [format "read_views: sandpiper.lef: macro sandpiper %.1f x %.1f um, %d signal and %d power pins, obstructions on %d layers" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [expr {[llength $lef_pins] - $power_pins}] $power_pins [dict size $obstruction_layers]]
  if {[llength $lef_pins] == $power_pins} {
    fail "sandpiper.lef has no signal pin"
  }

  foreach corner $::env(VIEW_CORNERS) {
    set name sandpiper_$corner.lib
    read_liberty [view_file $name]
    set cell [get_lib_cells -quiet sandpiper_$corner/sandpiper]
    if {$cell eq ""} {
      fail "$name has no cell sandpiper in library sandpiper_$corner"
    }
    set lib_pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend lib_pins [[$members next] bus_name]
        }
        $members finish
      } else {
        lappend lib_pins [$port bus_name]
      }
    }
    $ports finish
    set arc_sets [$cell timing_arc_sets]
    set arcs 0
    foreach arc_set $arc_sets {
      incr arcs [llength [$arc_set timing_arcs]]
    }
    puts "read_views: $name: cell sandpiper, [llength $lib_pins] pins, [llength $arc_sets] arc sets with $arcs arcs"
    set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    if {[llength $only_lef] > 0} {
      fail "$name lacks the LEF pins [lrange $only_lef 0 9]"
    }
    if {[llength $only_lib] > 0} {
      fail "sandpiper.lef lacks the $name pins [lrange $only_lib 0 9]"
    }
    if {$arcs == 0} {
      fail "$name has no timing arc"
    }
  }
}

# Netlist with power pins
# The kit's cell Liberty has no power pins, so this netlist is linked on the
# LEFs alone. Every power and ground pin of every instance must reach a net, and every
# such net must be a port of the top.
if {$step eq "power"} {
  read_kit ""
  set block [read_netlist sandpiper_power.v]
  set supplied 0
  set open_pins {}
  set supplies {}
  foreach inst [$block getInsts] {
    set supply_pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
      } else {
        dict incr supplies [$net getName]
      }
    }
    if {$supply_pins > 0} {
      incr supplied
    }
  }
  puts "read_views: sandpiper_power.v: $supplied instances with supply pins, on [join [lmap {net count} $supplies {format "%s %d" $net $count}] {, }]"
  if {[llength $open_pins] > 0} {
    fail "sandpiper_power.v leaves [llength $open_pins] supply pins open, e.g. [lrange $open_pins 0 4]"
  }
  if {[dict size $supplies] == 0} {
    fail "sandpiper_power.v connects no supply pin"
  }
  foreach net [dict keys $supplies] {
    if {[$block findBTerm $net] eq "NULL"} {
      fail "sandpiper_power.v supply net $net is no port of sandpiper"
    }
  }
}

# Parasitics of one corner on the netlist
# Extraction writes no net without wires. A driver may stay unannotated only
# where its net reaches no cell but pads and bond pads, which connect by
# abutment, or no load at all (the clock tree's dummy loads).
if {$step eq "spef"} {
  set corner $::env(READ_CORNER)
  read_kit $corner
  set block [read_netlist sandpiper.v]
  check_liberty $block
  set name sandpiper_$corner.spef
  read_spef [view_file $name]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $report -> unannotated listing partial]} {
    fail "$name: unparsed annotation report: [string range $report 0 200]"
  }

  # Sort the unannotated drivers by what their nets reach
  set unloaded 0
  set pad_ring 0
  set wired {}
  foreach driver [split [string trim $listing] \n] {
    set driver [string trim $driver]
    if {[regexp {^(.*)/([^/]+)$} $driver -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
        fail "$name: unparsed driver $driver"
      }
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $driver]
      if {$bterm eq "NULL"} {
        fail "$name: unparsed driver $driver"
      }
      set iterm NULL
      set net [$bterm getNet]
    }
    set loads 0
    set cell_loads 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {$iterm ne "NULL" && [$other getId] == [$iterm getId]} {
          continue
        }
        incr loads
        if {[[[$other getInst] getMaster] getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT COVER}} {
          incr cell_loads
        }
      }
    }
    if {$loads == 0} {
      incr unloaded
    } elseif {$cell_loads == 0} {
      incr pad_ring
    } else {
      lappend wired $driver
    }
  }
  puts "read_views: $name: $partial partially annotated drivers, $unannotated unannotated ($pad_ring in the pad ring, $unloaded without a load, [llength $wired] other)"
  if {$partial > 0} {
    fail "$name leaves parts of $partial nets without parasitics"
  }
  if {[llength $wired] > 0} {
    fail "$name has no parasitics for [llength $wired] nets with loads, e.g. [lrange $wired 0 4]"
  }
}

# Constraints of one mode on the netlist
# Read from the views folder, because each SDC sources constraints/common.tcl
# by that relative path. The clocks are propagated, as after clock insertion.
if {$step eq "sdc"} {
  set mode $::env(READ_MODE)
  read_kit typ
  check_liberty [read_netlist sandpiper.v]
  cd $views
  set name constraints/$mode.sdc
  view_file constraints/common.tcl
  set ::clock_tree_built 1
  read_sdc [view_file $name]
  set clocks [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}]
  puts "read_views: $name: [llength $clocks] clocks ([join $clocks {, }])"
  if {[llength $clocks] == 0} {
    fail "$name defines no clock"
  }
}

puts "read_views: $step read"
